Integration
===========

Nefyn-LFX is handed to chip integration as one hard block, ``lfx_top``, with
the eight tiles placed inside it. Its ports, registers and record format are
given in Interface, and its outline, grid and keep-outs in Floorplan and
power.

Hand-off views
--------------

The Makefile builds every view from the routed databases of both levels.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The top with the tiles and SRAMs merged in
   * - LEF
     - Outline, pins, obstructions and the VDD and VSS bump pins on M9
   * - Liberty
     - One timing view per corner, slow (SS, 0.63 V, 100 C) and fast (FF)
   * - Netlist
     - The routed top and tile netlists with scan stitched
   * - SPEF
     - Parasitics of the top and of the tile, per corner
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes

The SRAMs have a typical-only timing view, so every timing and power figure
that includes them is an estimate.

What the chip provides
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Supply
     - VDD and VSS bumps alternating on a 50 um checkerboard over the whole
       block, starting 10 um in from its lower-left corner, each a 20 um
       landing on M9. The block takes supply from no other place.
   * - ``clk``
     - 943 ps (1.06 GHz), 30 ps setup and 8 ps hold uncertainty
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
   * - Shift clock
     - 10 ns (100 MHz) on both ``clk`` and ``hclk`` while ``scan_en`` is high
   * - ``hresetn``
     - Asserted and released synchronously to ``hclk``, as an AHB-Lite
       fabric provides it
   * - ``rst_n``
     - Asynchronous, with any pulse width. The block synchronizes its
       release.
   * - Stream input
     - At most 400 ps of the ``clk`` period used outside the block
   * - Stream output
     - At most 470 ps of the ``clk`` period used outside the block
   * - AHB-Lite
     - At most 1.1 ns of the ``hclk`` period used outside the block, for
       inputs, outputs and ``hresetn``
   * - Monitor keep-out
     - The thermal and process monitor is placed in the 10 by 10 um
       keep-out at the south-west corner of each tile. The bottom row of
       tiles is mirrored, so all eight keep-outs lie on the middle channel.
       A keep-out holds no cell of the block and no wire of the tile or the
       top on M1 to M6.

The timing views assume that every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. The top routes signals up to M7,
and M8 and M9 carry only the grid from the bumps.

Loading tables
--------------

The tables have no reset, so they must be loaded after power-up before
extraction is enabled. Tables are loaded as follows:

1. Write 0 to ``CTRL``.
2. Poll ``STATUS`` until ``DRAINED`` is 1.
3. Write every ``TABLE`` word and ``FIELD_TYPE``, in any order. Each
   ``TABLE`` write goes to all eight tiles.
4. Optionally, read words back from each tile after writing its number to
   ``TILE_SEL``.
5. Write 1 to ``CTRL``.

Disabling takes effect only at the next line end or ``s_axis_tlast``, so
``DRAINED`` does not rise while the input stream stops inside a line. The
expression compiler of the reference model prints step 3 as a list of
addresses and data.

Error responses
---------------

An access that gets an ERROR response changes nothing, except where noted.

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - Not a word access, or not word-aligned
     - ERROR
   * - Address not in the register map
     - ERROR
   * - Write to ``STATUS``, ``RECORDS`` or ``CONFIG``
     - ERROR
   * - Write to ``FIELD_TYPE`` or ``TABLE`` while ``ENABLE`` is 1 or
       ``DRAINED`` is 0
     - ERROR
   * - Any access in flight when ``rst_n`` is asserted, or started while
       the main domain is in reset
     - ERROR. A ``TABLE`` write ended this way leaves its word undefined in
       every tile, so it must be written again.
   * - Any access in flight when ``hresetn`` is asserted
     - No response. The main domain completes the access.
   * - IDLE or BUSY transfer
     - OKAY with no wait state

Resets
------

The two resets act on their own domains alone, and traffic in the other
domain goes on. All registers lie in the main domain.

.. list-table::
   :header-rows: 1

   * - State
     - ``rst_n``
     - ``hresetn``
   * - Tables and ``FIELD_TYPE``
     - Kept
     - Kept
   * - ``CTRL``
     - ``ENABLE`` cleared
     - Kept
   * - ``RECORDS``
     - Cleared
     - Kept
   * - Lines in the block and a record in progress
     - Lost
     - Kept, extraction goes on
   * - Stream handshakes
     - ``s_axis_tready`` and ``m_axis_tvalid`` low from the moment the pin
       falls
     - Unchanged
   * - AHB access in flight
     - ERROR
     - Dropped

A record cut by ``rst_n`` leaves the output stream without its
``m_axis_tlast``, so the receiver of ``m_axis_*`` must be reset with the
block or discard the partial record. After ``rst_n`` the tables are still
loaded, and extraction resumes when 1 is written to ``CTRL``.
