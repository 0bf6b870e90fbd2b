Integration
===========

Nefyn-LFX is handed to chip integration as one hard block, ``lfx_top``, with
the eight tiles and the eight line buffer SRAMs inside it. Its ports,
registers and records are specified in Interface, and its floorplan is
derived in Floorplan and power. This document gives what the chip needs to
place, feed, clock and time the block, as built by the current routed top.
The figures come from the top's layout and its sign-off runs named in the
last section.

Outline
-------

The block is a rectangle of 689.040 by 189.540 um. Every coordinate below
is in um from its lower-left corner, which is the origin of its LEF and GDS.
The core lies 2.16 um inside the outline. The block has no pads, and every
signal pin lies on its edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span along the edge
     - Layers
   * - West
     - ``s_axis_*`` (147), ``clk``, ``rst_n``
     - y = 88.8 to 100.7
     - M4 and M6
   * - East
     - ``m_axis_*`` (219)
     - y = 88.8 to 100.3
     - M4 and M6
   * - South
     - ``ahb_*`` (97), ``hclk``, ``hresetn``
     - x = 4.0 to 685.0
     - M5
   * - North
     - ``scan_en``, ``scan_in[34:0]``, ``scan_out[34:0]``
     - x = 4.0 to 685.0
     - M5

The streams enter and leave in the band of the middle channel, between the
two rows of tiles. The pin order within each edge is in the block's LEF.

Supplies and layers
-------------------

The block takes VDD and VSS from bumps alone, at 0.7 V nominal (0.63 V at
the SS corner). The bumps stand on a 50 um checkerboard that starts at the
origin's corner, with centres at x = 10 + 50\ *i* (*i* = 0 to 13) and y = 10
+ 50\ *j* (*j* = 0 to 3). A bump is VDD where *i* + *j* is even and VSS
where it is odd, which gives 28 bumps of each. Each bump is a 20 by 20 um
landing on M9, drawn as a VDD or VSS pin shape in the LEF. The chip's bump
array must match these positions.

Signals of the block use M1 to M7, and M8 and M9 carry only its grid from
the bumps, so every layer over the block is taken by the block.

The tile pitch (153.36 um) is not a multiple of the bump pitch, so each tile
instance has bumps at other places over it. The bumps whose centres lie over
each instance are these:

.. list-table::
   :header-rows: 1

   * - Instance
     - Box
     - VDD bumps
     - VSS bumps
   * - ``u_tile_0``
     - (41.040, 100.710) to (187.920, 174.150)
     - (60, 160), (110, 110), (160, 160)
     - (60, 110), (110, 160), (160, 110)
   * - ``u_tile_1``
     - (194.400, 100.710) to (341.280, 174.150)
     - (210, 110), (260, 160), (310, 110)
     - (210, 160), (260, 110), (310, 160)
   * - ``u_tile_2``
     - (347.760, 100.710) to (494.640, 174.150)
     - (360, 160), (410, 110), (460, 160)
     - (360, 110), (410, 160), (460, 110)
   * - ``u_tile_3``
     - (501.120, 100.710) to (648.000, 174.150)
     - (510, 110), (560, 160), (610, 110)
     - (510, 160), (560, 110), (610, 160)
   * - ``u_tile_4``
     - (41.040, 15.390) to (187.920, 88.830)
     - (60, 60), (160, 60)
     - (110, 60)
   * - ``u_tile_5``
     - (194.400, 15.390) to (341.280, 88.830)
     - (260, 60)
     - (210, 60), (310, 60)
   * - ``u_tile_6``
     - (347.760, 15.390) to (494.640, 88.830)
     - (360, 60), (460, 60)
     - (410, 60)
   * - ``u_tile_7``
     - (501.120, 15.390) to (648.000, 88.830)
     - (560, 60)
     - (510, 60), (610, 60)

The bottom row has half the bumps of the top row over its tiles, because its
tiles lie between the bump rows at y = 10 and y = 110 with only the row at
y = 60 over them. ``make check-ir`` prints this table with each instance's
power and drop.

Monitor keep-outs
-----------------

The thermal and process monitor of each tile goes into a 10 by 10 um
keep-out at the tile's south-west corner. The bottom row is mirrored, so its
keep-outs lie at the north-west corner of each tile, and all eight face the
middle channel. A keep-out holds no cell of the block and no wire of the tile
or the top below M7, so the monitor has M1 to M6 there. The top's wires and
straps on M7 to M9 may cross it.

.. list-table::
   :header-rows: 1

   * - Instance
     - Keep-out
   * - ``u_tile_0``
     - (41.040, 100.710) to (51.040, 110.710)
   * - ``u_tile_1``
     - (194.400, 100.710) to (204.400, 110.710)
   * - ``u_tile_2``
     - (347.760, 100.710) to (357.760, 110.710)
   * - ``u_tile_3``
     - (501.120, 100.710) to (511.120, 110.710)
   * - ``u_tile_4``
     - (41.040, 78.830) to (51.040, 88.830)
   * - ``u_tile_5``
     - (194.400, 78.830) to (204.400, 88.830)
   * - ``u_tile_6``
     - (347.760, 78.830) to (357.760, 88.830)
   * - ``u_tile_7``
     - (501.120, 78.830) to (511.120, 88.830)

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion delay at SS, TT, FF
     - Notes
   * - ``clk``
     - 943 ps
     - 692, 520 and 421 ps
     - 30 ps setup and 8 ps hold uncertainty
   * - ``hclk``
     - 2.5 ns
     - 157, 113 and 88 ps
     - Asynchronous to ``clk``
   * - Both, shift mode
     - 10 ns
     - as above
     - While ``scan_en`` is high

The insertion delay is the mean clock arrival from the pin at the registers
behind the ports, which the chip's clock tree must allow for. The Liberty
views give the range over all registers as each clock pin's clock tree
path. Inside each tile the clock arrives 217 ps after the tile's own pin at
SS (159 ps at TT and 126 ps at FF), and the top's tree counts that delay at
each tile's clock pin.

Resets
------

Both resets are active low. The full rules are in Interface, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Timing at the pin
     - What it does alone
   * - ``rst_n``
     - Asynchronous, any pulse width. The block synchronizes its release,
       which takes two ``clk`` edges.
     - Resets the main domain. ``s_axis_tready`` and ``m_axis_tvalid`` are
       low from the moment the pin falls. Lines in the block and a record in
       progress are lost, and the tables keep their contents. An AHB access
       in flight ends in ERROR. The fabric domain goes on.
   * - ``hresetn``
     - Asserted and released on ``hclk`` edges, as an AHB-Lite fabric
       provides it, within the AHB-Lite budget
     - Resets the AHB-Lite slave. The transfer in the first cycle after
       the release is taken. An access that the main domain has started
       completes there, and its response is dropped. Extraction goes on.

A record cut by ``rst_n`` leaves the output stream without its
``m_axis_tlast``, so the receiver of ``m_axis_*`` must be reset with the
block or discard the partial record. The tables have no reset and must be
loaded after power-up (see Loading tables).

Port budgets
------------

Each budget is the share of the clock period that the chip uses outside the
block, for inputs and outputs alike. The timing views assume that every port
is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in ``func``
   * - ``s_axis_*``
     - ``clk``
     - 400 ps
   * - ``m_axis_*``
     - ``clk``
     - 470 ps
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1.1 ns
   * - ``scan_*``
     - ``clk`` (``scan_in[34]`` and ``scan_out[34]`` on ``hclk``)
     - 283 ps (30% of the ``clk`` period)
   * - ``rst_n``
     - none
     - Bounded by a maximum delay to its synchronizer

In the ``shift`` mode every port has 3 ns (30% of the 10 ns shift clock).

Scan
----

Every flop except the two of the ``rst_n`` synchronizer is a mux-D scan flop
on one of 35 chains. ``scan_en`` high selects shift for the whole block and
turns on every clock gate. Chains are stitched by placement, and no chain
mixes clocks.

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in`` and ``scan_out`` bit)
     - Clock
     - Flops
   * - 0 to 31, four in each tile (``u_tile_t`` has 4\ *t* to 4\ *t*\ +3)
     - ``clk``
     - 1,161 each
   * - 32 and 33, top
     - ``clk``
     - 8,743 each
   * - 34, top
     - ``hclk``
     - 90

The top's two ``clk`` chains set the shift time, 8,743 shift cycles
(87.4 us at 100 MHz).

Hand-off views
--------------

``make handoff`` builds every view of both levels from their final
databases into ``build/handoff``, one folder for each level, with the
digests of the files in ``contents.sha1``.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
   * - GDS
     - ``lfx_top.gds`` holds the top with the tiles merged in. The kit has no
       SRAM layout, so ``fakeram_256x128`` stays an empty cell of its own
       name.
   * - LEF
     - Outline, pins, obstructions and, at the top, the bump landings
   * - Liberty
     - One timing view each at SS (0.63 V, 100 C), TT and FF
   * - Netlist
     - The routed netlist with the scan chains stitched
   * - SPEF
     - The parasitics of the final layout. The kit's extraction rules hold
       one corner, which serves SS, TT and FF alike.
   * - SDC
     - The ``func`` and ``shift`` constraints

The SRAMs have a typical-only model, so every timing, power and drop figure
that includes them is an estimate.

Loading tables
--------------

The tables have no reset, so they must be loaded after power-up and before
extraction is enabled:

1. Write 0 to ``CTRL``.
2. Poll ``STATUS`` until ``DRAINED`` is 1.
3. Write every ``TABLE`` word and ``FIELD_TYPE``, in any order. Each
   ``TABLE`` write goes to all eight tiles.
4. Optionally, read words back from each tile after writing its number to
   ``TILE_SEL``.
5. Write 1 to ``CTRL``.

The expression compiler of the reference model prints step 3 as a list of
addresses and data. The responses to other accesses are given in Interface.

Limits
------

The block is not signed off. These limits of the current routed top were
measured by the runs named, which are recorded in ``runs/``, and each stands
in ``signoff/pending`` until it is closed. Figures that the README's table of
targets holds are not repeated here.

.. list-table::
   :header-rows: 1

   * - Limit
     - Cause
     - Run
   * - Setup at SS misses the 943 ps period on 74 endpoints.
     - The west group's read and head registers drive the crossbar's
       converters across the die, about 360 ps of wire, and the capture
       clock arrives about 76 ps before the launch clock.
     - Top whole sign-off on a clean route, second run
   * - Nine pins are over the 320 ps slew limit at SS (worst 412 ps).
     - A tile's result port drives its line buffer's three result slots.
     - Top whole sign-off on a clean route, second run
   * - The DRC deck finds 111,836 V6 spacing markers and 21 M9 width
       markers.
     - The grid joins the M2 rails to M7 with via arrays at the default cut
       pitch, and each bump landing is wider than the 2 um limit of M9.
     - Top whole sign-off on a clean route
   * - Throughput falls below 14 bytes per cycle on several orders of
       lines.
     - The crossbar reads one word per cycle, records wait in line order
       for a long line's parse, and each buffer has three line slots.
     - Testbench on the integrated top, Crossbar in two lanes (not merged)
   * - Scan shift takes 8,743 cycles, not about 1,200.
     - The top's flops form two ``clk`` chains, each over seven times a
       tile chain, so the scan ports are too few for chains of one length.
     - Top routed over the tile rows
   * - Power, drop and SRAM timing are estimates.
     - The SRAM has a typical-only model and counts at 3 mW.
     - Top whole sign-off on a clean route
