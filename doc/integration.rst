Integration
===========

Nefyn-LFX is handed to chip integration as one hard block, ``lfx_top``, with
the eight tiles and the eight line buffer SRAMs inside it. Its ports,
registers and records are specified in Interface, and its floorplan is
derived in Floorplan and power. The outline, bumps, keep-outs and scan
chains below belong to the frozen RTL on its held floorplan. The revised top
has been placed and routed, but its detailed route stopped at its time limit
with design rule violations, so it has no final database. Its clock
insertion delays and hand-off views are therefore not available, and the
delays given are those of the first freeze's routed top.

Outline
-------

The block is a rectangle of 689.040 by 221.400 um. Every coordinate below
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
     - within y = 86.2 to 133.9
     - M4 and M6
   * - East
     - ``m_axis_*`` (219)
     - within y = 86.2 to 133.9
     - M4 and M6
   * - South
     - ``ahb_*`` (97), ``hclk``, ``hresetn``
     - x = 4.0 to 685.0
     - M5
   * - North
     - ``scan_en``, ``scan_in[66:0]``, ``scan_out[66:0]``
     - x = 4.0 to 685.0
     - M5

The streams enter and leave in the band between the lower and upper SRAMs,
which holds the middle channel between the two rows of tiles. The pin order
and places within each edge are in the block's LEF.

Supplies and layers
-------------------

The block takes VDD and VSS from bumps alone, at 0.7 V nominal (0.63 V at
the SS corner). The bumps stand on a 50 um checkerboard that starts at the
origin's corner, with centres at x = 10 + 50\ *i* (*i* = 0 to 13) and y = 10
+ 50\ *j* (*j* = 0 to 4). A bump is VDD where *i* + *j* is even and VSS
where it is odd, which gives 35 bumps of each. Each bump lands on M9 as a
16 by 16 um group of six stripes, 1.8 um wide and 1.04 um apart, drawn as
one VDD or VSS pin in the LEF. The chip's bump array must match these
positions.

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
     - (41.040, 116.640) to (187.920, 190.080)
     - (60, 160), (160, 160)
     - (110, 160)
   * - ``u_tile_1``
     - (194.400, 116.640) to (341.280, 190.080)
     - (260, 160)
     - (210, 160), (310, 160)
   * - ``u_tile_2``
     - (347.760, 116.640) to (494.640, 190.080)
     - (360, 160), (460, 160)
     - (410, 160)
   * - ``u_tile_3``
     - (501.120, 116.640) to (648.000, 190.080)
     - (560, 160)
     - (510, 160), (610, 160)
   * - ``u_tile_4``
     - (41.040, 31.320) to (187.920, 104.760)
     - (60, 60), (160, 60)
     - (110, 60)
   * - ``u_tile_5``
     - (194.400, 31.320) to (341.280, 104.760)
     - (260, 60)
     - (210, 60), (310, 60)
   * - ``u_tile_6``
     - (347.760, 31.320) to (494.640, 104.760)
     - (360, 60), (460, 60)
     - (410, 60)
   * - ``u_tile_7``
     - (501.120, 31.320) to (648.000, 104.760)
     - (560, 60)
     - (510, 60), (610, 60)

Each tile row lies under one bump row, and the rows at y = 10, 110 and
210 um feed the strips and the middle channel. ``make check-ir`` prints this
table with each instance's power and drop.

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
     - (41.040, 116.640) to (51.040, 126.640)
   * - ``u_tile_1``
     - (194.400, 116.640) to (204.400, 126.640)
   * - ``u_tile_2``
     - (347.760, 116.640) to (357.760, 126.640)
   * - ``u_tile_3``
     - (501.120, 116.640) to (511.120, 126.640)
   * - ``u_tile_4``
     - (41.040, 94.760) to (51.040, 104.760)
   * - ``u_tile_5``
     - (194.400, 94.760) to (204.400, 104.760)
   * - ``u_tile_6``
     - (347.760, 94.760) to (357.760, 104.760)
   * - ``u_tile_7``
     - (501.120, 94.760) to (511.120, 104.760)

``make top-check-routed`` holds every keep-out free of top cells and of top
wires and vias below M7 on the final database. On the revised top's routed
database, whose detailed route stopped with violations, it read 182,060
routed nets and passed. No final database of the revised top exists, so its
keep-outs are not yet judged.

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
behind the ports, which the chip's clock tree must allow for. The figures
above were measured on the first freeze's routed top and will change with
the revised top's clock tree. The Liberty views give the range over all
registers as each clock pin's clock tree path. Inside each tile the clock
arrives 217 ps after the tile's own pin at SS (159 ps at TT and 126 ps at
FF), and the top's tree counts that delay at each tile's clock pin.

Resets
------

Both resets are active low. The full rules are in Interface, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Timing at the pin
     - What it does alone
   * - ``rst_n``
     - Asynchronous, any pulse width. The block synchronizes it and copies
       it to every region through a register tree.
     - Resets the main domain from the 3rd ``clk`` edge after the pin falls
       to the 4th after it rises. ``s_axis_tready`` and ``m_axis_tvalid``
       are low while the region copies are asserted. Lines in the block and
       a record in progress are lost, and the tables keep their contents.
       An AHB access in flight ends in ERROR. The fabric domain goes on.
   * - ``hresetn``
     - May be asserted asynchronously. Released synchronously to ``hclk``,
       within the AHB-Lite budget.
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
     - ``clk`` (``scan_in[66]`` and ``scan_out[66]`` on ``hclk``)
     - 283 ps (30% of the ``clk`` period)
   * - ``rst_n``
     - none
     - Bounded by a maximum delay to its synchronizer

In the ``shift`` mode every port has 3 ns (30% of the 10 ns shift clock).

Scan
----

Every flop except the two of the ``rst_n`` synchronizer is a mux-D scan flop
on one of 67 chains. ``scan_en`` high selects shift for the whole block and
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
   * - 32 to 65, top
     - ``clk``
     - 1,145 (21 chains) or 1,144 (13 chains)
   * - 66, top
     - ``hclk``
     - 94

The tiles' chains set the shift time, 1,161 shift cycles (11.6 us at
100 MHz).

Hand-off views
--------------

``make handoff`` builds every view of both levels from their final
databases into ``build/handoff``, one folder for each level, with the
digests of the files in ``contents.sha1``. No view of the revised top has
been built, because it has no final database.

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

The block is not signed off. The limits below stand for the frozen RTL.
Figures that the README's table of targets holds are not repeated here.

.. list-table::
   :header-rows: 1

   * - Limit
     - Cause
     - Run
   * - Sustained throughput falls below 14.0 bytes per cycle on three
       orders: 12.087 on ``tputmix``, 13.428 on ``tputlong`` and 13.393 on a
       2048-byte line followed by 40 lines of 128 bytes.
     - On mixed lengths the input waits for a full ring while the oldest
       line still parses on another tile. On long lines the buffer that
       takes the next line shares its port between that line's writes and
       its oldest line's reads.
     - The twelve testbench runs at the freeze. The causes were measured
       before it (record: Top integration and sustained throughput).
   * - The detailed route of the top stopped at its one-hour limit with
       1,155 violations. The global route leaves 10% of the die over
       capacity, with the worst gcell at 178%.
     - Most violations lie in the east half of the middle channel, where
       the wires to the east buffers in both strips cross a tile row and
       can take only M7 over the tiles.
     - Placement and route of the frozen RTL, without unit fences
   * - Setup after the clock tree misses by 72.9 ps, and placed setup by
       3.3 ps. Hold is met by 5.2 ps.
     - The worst paths end at the clock gate enables of ``u_lbuf_6`` and
       ``u_lbuf_7`` and run from the east copy of ``rst_n`` to
       ``m_axis_tvalid``.
     - Placement and clock tree of the frozen RTL
   * - Routed timing, slew, DRC, LVS, IR drop and the keep-outs' wires of
       a final top are unknown.
     - The revised top has no final database, GDS, whole sign-off run, flat
       timing, per-instance drop or hand-off views. The first freeze's
       routed top missed on setup, slew and two grid rules, which the flow
       has since changed (record: Top whole sign-off on a clean route).
     -
   * - Power, drop and SRAM timing are estimates.
     - The SRAM has a typical-only model and counts at 3 mW.
     -
