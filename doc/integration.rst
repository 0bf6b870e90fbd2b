Integration
===========

Nefyn-LFX is handed to chip integration as one hard block, ``lfx_top``, with
the eight tiles and the eight line buffer SRAMs inside it. Its ports,
registers and records are specified in Interface, and its floorplan is
derived in Floorplan and power. The outline, bumps, keep-outs and scan
chains below belong to the RTL of the third freeze (commit 3b50cde) on its
held floorplan. The top is routed to a final database, and its figures below
come from that layout and its whole sign-off run, a clean ``make -k -j 2
signoff`` at commit 8ff8406 (record: Final layout checks), unless marked. It
is not signed off: the open items are in Limits.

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
     - ``s_axis_*`` (147), ``rst_n``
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
     - ``clk`` at x = 344.5 (fixed), ``scan_en``, ``scan_in[66:0]``,
       ``scan_out[66:0]``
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

Signals of the block use M2 to M7, M1 and M2 carry the rails, and M8 and M9
carry only its grid from the bumps, so every layer over the block is taken by
the block.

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

On the whole sign-off run at commit 8ff8406, at the peak power of 101.7 mW,
the table read as below. The
top's share is its drop at the instance's pins, the tile's share the tile's
own worst drop, and the limit is 2.4% at peak and 3% at 1.25 times peak on
each rail. Every figure marked * rests on the SRAM's 3 mW and its
typical-only model and is an estimate.

.. code-block:: text

   instance   rail  top mV   top % tile %  peak % x1.25 %  verdict
   u_tile_0   VDD     5.39  0.770*  0.318  1.087*  1.359*  pass
   u_tile_0   VSS     5.50  0.785*  0.402  1.187*  1.483*  pass
   u_tile_1   VDD     5.04  0.720*  0.318  1.038*  1.297*  pass
   u_tile_1   VSS     5.89  0.842*  0.402  1.243*  1.554*  pass
   u_tile_2   VDD     5.36  0.765*  0.318  1.083*  1.353*  pass
   u_tile_2   VSS     5.37  0.767*  0.402  1.169*  1.461*  pass
   u_tile_3   VDD     5.19  0.741*  0.318  1.058*  1.323*  pass
   u_tile_3   VSS     5.91  0.844*  0.402  1.246*  1.557*  pass
   u_tile_4   VDD     5.26  0.751*  0.318  1.068*  1.336*  pass
   u_tile_4   VSS     5.38  0.769*  0.402  1.171*  1.464*  pass
   u_tile_5   VDD     5.14  0.735*  0.318  1.052*  1.316*  pass
   u_tile_5   VSS     5.86  0.837*  0.402  1.239*  1.548*  pass
   u_tile_6   VDD     5.38  0.768*  0.318  1.086*  1.357*  pass
   u_tile_6   VSS     5.33  0.762*  0.402  1.164*  1.455*  pass
   u_tile_7   VDD     5.36  0.766*  0.318  1.084*  1.354*  pass
   u_tile_7   VSS     6.05  0.865*  0.402  1.266*  1.583*  pass

The top's own cells dropped at most 1.073% on VDD and 0.901% on VSS in the
same run, against 1.6%. Each tile draws 5.67 mW, its own run's figure, and
each SRAM 3.0 mW by its Liberty view (record: Top peak power).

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
wires and vias below M7 on the final database. It passed on the final
layout.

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
     - 742, 549 and 438 ps
     - 30 ps setup and 8 ps hold uncertainty
   * - ``hclk``
     - 2.5 ns
     - 157, 113 and 88 ps
     - Asynchronous to ``clk``
   * - Both, shift mode
     - 10 ns
     - as above
     - While ``scan_en`` is high

``hclk`` may run at any period of 2.5 ns or more that is at least 2.65
times the ``clk`` period, and may stop between accesses while extraction
runs. The handshake between the domains and its cycle counts are given for
these clocks (Interface, section AHB-Lite slave).

The insertion delay is the mean clock arrival from the pin at the top's
ungated registers, which the chip's clock tree must allow for. The ``clk``
figures come from the final layout with the sign-off command's parasitics
(``make top-clock-branches``, record: Final layout checks); the ``hclk``
figures were measured on the first freeze's routed top. Inside each tile the
clock arrives 191 to 229 ps after the tile's own pin at SS, and the top's
tree counts the middle of that range at each tile's clock pin.

``clk`` enters at the middle of the north edge. A buffered trunk runs from
it to the die's centre and splits west and east along the middle channel,
and 14 to 19 buffers reach every register (11 to 13 and a trim buffer to
the tiles' pins, whose own trees make up the rest). Every clock gate sits among its
registers, and a gate whose registers lie more than 60 um apart or 30 um
across has a copy (``<gate>_clone_N``) for each group of them. The tree's
nets that span 100 um or more take a rule of double width and spacing on
M6 and M7. The nets from the pin down to the clock gates, the tiles' pins
and the SRAMs' pins are routed ahead of the signal nets and kept, and the
nets below them keep to M4 and M5. Each tile's clock pin takes a trim
buffer sized to bring its registers to the mean of the top's.

Across the top's registers the arrivals at SS span 59 ps (ungated) and
72 ps (gated). 279 of 3,240 register pairs across the tile boundary see more
than 30 ps of skew (at most 39.3 ps), and 2,179 of 10,732 pairs along the
cross-die register stages (at most 48.7 ps), against the plan's 30 ps; the
timing checks include that skew. On the tree builder's placement estimate
the spans were 21 and 32 ps and no pair was over 30 ps: after the route the
registers' arrivals rose by 1.8 to 25.2 ps, depending on where they lie
(Limits).

Each line buffer SRAM is a sink of its own, clocked by a buffer fed from a
tree buffer within 50 um of it at the mean arrival of its own registers
(those that launch its address, data and enables and those that capture its
reads) plus an offset. The offset balances the worst setup slack of the
SRAM's reads against that of its writes on the placed design at the clock
tree stage, where the worse of the two is under 60 ps, and is at most 40 ps.
The table gives the derivation and the result on the final layout, where
the SRAM's error is its arrival less its registers' mean and its offset.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Read and write setup at the clock tree stage
     - Offset
     - Error at SS, final
     - Read and write setup at SS, final
     - Read and write hold at FF, final
   * - ``u_lbuf_0``
     - 161.9, 657.2 ps
     - 0
     - -3.7 ps
     - 177.5, 579.8 ps
     - 128.8, 19.2 ps
   * - ``u_lbuf_1``
     - 236.8, 450.3 ps
     - 0
     - -40.3 ps
     - 179.1, 393.7 ps
     - 134.7, 22.7 ps
   * - ``u_lbuf_2``
     - 87.8, 191.7 ps
     - 0
     - -38.7 ps
     - 31.2, 183.9 ps
     - 282.5, 55.6 ps
   * - ``u_lbuf_3``
     - 158.2, 243.3 ps
     - 0
     - -56.6 ps
     - 42.7, 156.2 ps
     - 160.0, 45.4 ps
   * - ``u_lbuf_4``
     - 158.3, 535.4 ps
     - 0
     - -3.9 ps
     - 102.8, 492.3 ps
     - 161.7, 10.8 ps
   * - ``u_lbuf_5``
     - 139.0, 533.6 ps
     - 0
     - -5.6 ps
     - 116.3, 495.8 ps
     - 164.7, 16.6 ps
   * - ``u_lbuf_6``
     - 73.2, 134.3 ps
     - 0
     - -2.7 ps
     - 35.8, 85.0 ps
     - 229.2, 47.2 ps
   * - ``u_lbuf_7``
     - 59.5, 30.7 ps
     - +14.4 ps
     - -6.7 ps
     - 42.3, 52.5 ps
     - 180.5, 32.0 ps

Three SRAMs are more than 15 ps early on their offsets at SS, by up to
56.6 ps (``u_lbuf_3``). They found no tree buffer within 50 um that arrived
as late as their registers and were 19 to 28 ps early at the tree already,
and after the route their registers' arrivals rose while the SRAMs' short
legs did not. Every read and write meets setup and hold.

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
       within the AHB-Lite budget. Low for at least two rising ``hclk``
       edges, or one cycle when asserted within that budget.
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
digests of the files in ``contents.sha1``. On the final layout it built all
13 files of each level: the GDS, LEF, netlist and SPEF, three Liberty views
and six constraint files.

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
     - The ``func`` and ``shift`` constraints at each of SS, TT and FF
       (``lfx_top_func_ss.sdc`` and so on), written from the final layout
       with every port budget resolved to the register whose clock arrival
       is nearest the mean at that corner, as sign-off applies it. They
       source no script and stand alone.

The SRAMs have a typical-only model, so every timing, power and drop figure
that includes them is an estimate.

Loading tables
--------------

The tables have no reset, so they must be loaded after power-up and before
extraction is enabled:

1. Write 0 to ``CTRL``.
2. Poll ``STATUS`` until ``DRAINED`` is 1. With no line open at the input,
   this ends without further input. With a line open, the input must first
   deliver the beats up to that line's end.
3. Write every ``TABLE`` word and ``FIELD_TYPE``, in any order. Each
   ``TABLE`` write goes to all eight tiles.
4. Optionally, read words back from each tile after writing its number to
   ``TILE_SEL``.
5. Write 1 to ``CTRL``.

The expression compiler of the reference model prints step 3 as a list of
addresses and data. The responses to other accesses are given in Interface.

Limits
------

The block is not signed off. The limits below stand for the third freeze's
RTL on the final layout, whose whole sign-off run was a clean ``make -k -j 2
signoff`` at commit 8ff8406, unless a row names another run. Figures that the
README's table of targets holds are not repeated here.

.. list-table::
   :header-rows: 1

   * - Limit
     - Cause
     - Run
   * - Sustained throughput falls below 14.0 bytes per cycle on three
       orders: 11.211 on ``tputmix`` (the lowest of 32 draws of its
       definition), 13.428 on ``tputlong`` and 13.368 on a 2048-byte line
       followed by 40 lines of 128 bytes (the lowest of 33 draws of the
       first case of ``starve``).
     - While a tile parses, its streamer takes one port cycle in eight, so
       a line written into that buffer enters at seven words in eight once
       its write queue is full. Dispatch by earliest parse end sends the
       next line to the tile whose finished line the crossbar is about to
       read, so writes and reads meet on one port.
     - The twelve testbench runs on the third freeze's RTL, in the whole
       sign-off run and in Verilator (records: Top integration and
       sustained throughput, Input path stop and partial words), and the
       32 draws of ``tputmix`` and the 33 of ``starve`` (Verification,
       Sustained throughput).
   * - 279 of 3,240 register pairs across the tile boundary and 2,179 of
       10,732 along the cross-die stages see more than 30 ps of skew (at
       most 39.3 and 48.7 ps). Three line buffer SRAMs are 38.7 to 56.6 ps
       early on their offsets, and every read and write of theirs meets
       setup and hold.
     - On the tree builder's placement estimate no pair was over 30 ps.
       After the route the registers' arrivals rose by 16.2 ps on average,
       by 1.8 ps in the north strip's west half and by up to 25.2 ps in the
       middle channel's east half, mostly on the long nets. The three SRAMs
       were 19 to 28 ps early at the tree already, with no tree buffer
       within 50 um that arrived as late as their registers, and their
       short legs did not follow the registers' rise.
     - ``make top-clock-branches`` on the final layout with the sign-off
       command's parasitics (record: Final layout checks)
   * - The placed top misses the plan's placed setup of about -47 ps: the
       placement stage reads -76.8 ps, on reads of crossbar lane 0's read
       data into its value converter's chunk registers.
     - The read data reaches the converter through a chain of five
       buffers, then three gates (AO21, AND4, AND3) whose nets carry about 14 fF each and
       whose outputs slew by 190 ps, then four more buffers. The top's units
       are not fenced, so each placement splits them differently (record:
       Top clock tree, second round). The clock tree stage reads -14.2 ps
       and the final layout +19.6 ps at sign-off.
     - The flow's placement stage of the final layout (record: Final
       layout checks)
