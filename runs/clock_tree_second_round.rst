Top clock tree, second round
============================

The second round builds the clock tree of the plan's revision for release
1.3 from the first designed tree (record: Top clock tree designed from its
branch report, attempt 1). It runs on the second RTL freeze (record: Line
buffer read captures), which took the add and shift off the SRAM reads that
failed run T1. Every stage ran with eight threads in one build folder, and
each attempt was judged at the clock tree and after the route by
``make top-clock-branches`` (``scripts/clock_tree_branches.tcl`` and
``scripts/clock_tree_report.tcl``, whose SRAM table and register-pair rule
are new in this round) and by the flow's own timing.

Clock pin
---------

``clk`` stands at the middle of the north edge (344.508, 221.358 um, M5),
fixed by the floorplan, and global placement needs no pin handling of its
own. The first designed tree had kept it west until global placement had
ended, because one placement with the pin north read -183.6 ps. That figure
and R6's -23.4 ps are single draws. The ``clk`` net (6,563 pins) is part of
the placer's wire length, so the placer does see the pin, but moving it
shifts the cells less than a new random seed does, and the placed slack
spreads by about 170 ps from draw to draw on either edge:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``clk`` during global placement
     - Draws
     - Median WNS at placement
     - Range
   * - first freeze
     - west
     - 10
     - -35 ps
     - -133 to +14 ps
   * - first freeze
     - north
     - 10
     - -71 ps
     - -184 to -20 ps
   * - second freeze
     - west
     - 16
     - -27 ps
     - -121 to +50 ps
   * - second freeze
     - north
     - 16
     - -14 ps
     - -209 to +54 ps

.. list-table::
   :header-rows: 1

   * - Comparison from one scan database
     - Median cell move
   * - wire length only, pin west against north
     - 5.9 um
   * - wire length only, seed 1 against seed 2
     - 22.6 um
   * - whole placement, pin west against north
     - 13.3 um
   * - whole placement, seed 1 against seed 2
     - 60.1 um

On the second freeze the two edges do not differ (rank test, p = 0.54).
Before the tree the clock is ideal, no virtual tree is timed, and moving
the pin alone with the other pins of either flow did not reproduce the
difference, so neither a timing setting nor the pin placer is the cause.
The cause is placement noise: the top's units are not fenced, and each draw
splits them differently over the strips and the middle channel. The draws
were made with ``global_placement -random_seed`` in scratch copies at four
threads; the flow itself uses no seed. The placement of this round reads
+16.9 ps at the placement stage.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Judged at
     - Result
   * - A
     - Gate copies and trunk rule as in attempt 1; each SRAM tapped on a
       tree buffer above the gates of its own registers (registers that
       launch its address, data and enables or capture its reads, within
       six cells of logic) at their mean arrival plus an offset; output
       budgets counted as sign-off counts them; the tree's nets down to the
       gates, tiles and SRAMs routed first and kept
     - the tree and the route
     - at the tree every SRAM within 7.8 ps of its aim and no register pair
       over 30 ps; after the route 7 of 8 SRAMs were 53 to 123 ps early:
       their legs spanned up to 183 um, were priced at 189 ps on the tree
       builder's M5 estimate and came out at 75 ps on M6 and M7 under the
       trunk rule. Not finished.
   * - B
     - ``clk`` fixed north from the floorplan; SRAM taps sought within
       50 um among all tree buffers above the gates, with the SRAM's
       buffer sized to its aim
     - the tree, the route, the final layout and the sign-off command's
       slack and electrical checks
     - legs of 7 to 44 um; after the route 4 of 8 SRAMs over 15 ps (worst
       26.2 ps), 21 boundary paths over 30 ps (at most 30.9 ps) and 211
       cross-die paths (at most 44.4 ps), the east half 10 to 14 ps late;
       sign-off setup +33.2 ps, hold +10.6 ps
   * - C
     - the other clock nets held to M4 and M5, where the tree builder
       prices its wires (51.7% of the leaf wire had gone to M2 and M3),
       and each tile's trim buffer sized to the registers' mean
     - the tree, the route, the final layout and the whole sign-off run
     - see below

Attempt C, whole run
--------------------

Attempt C is commit 83d877e. Its flow ran from the floorplan to the GDS in
about fifteen minutes, and the top's whole sign-off run with ``--record``
(``make -o signoff-tile signoff-top SIGNOFF_TOP_FLAGS=--record``, beside the
tile's run of the same build folder, which gave SIGNOFF PASS with 28 checks)
ended:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing, lvs, electrical, power, ir, clocks, levels and 21 more
   SIGNOFF OPEN lfx_top (not signed off): 28 passed; open: goals
   figures: setup_slack_ns=0.033776 hold_slack_ns=0.01115 power_mw=102 synth_cells=1.0038e+05

   setup func SS  +33.8 ps  u_lbuf_6.u_ram.u_sram/rd_out[121] to u_lbuf_6.stream_words[1]
   hold  func FF  +11.2 ps  u_lbuf_2.head_start[50] to u_lbuf_2.head_end[75] (SI)
   output setup func SS +55.9 ps  u_rst_tree.east_rst_n to m_axis_tlast

The tree as ``make top-clock-branches`` reads it (its sessions run by hand
on copies of the databases, with the sign-off command's parasitics for the
final layout):

.. list-table::
   :header-rows: 1

   * - Measure (SS)
     - Release 1.2 (19cce91)
     - Run T1 (attempt 1)
     - This round (83d877e)
   * - Insertion delay, ungated registers' mean
     - 770 ps
     - 680 ps
     - 572 ps (TT 430, FF 349)
   * - Arrival span, ungated and gated registers
     - 54 and 100 ps
     - 45.2 and 63.1 ps
     - 39.3 and 54.3 ps
   * - Boundary pairs over 30 ps
     - 250 of 3,240 (at most 48.9 ps)
     - 5 (at most 33.0 ps)
     - 0 of 3,240 (at most 26.5 ps)
   * - Cross-die register pairs over 30 ps
     - 3,221 of 9,961 (at most 82.9 ps)
     - 933 (at most 67.2 ps)
     - 63 of 11,189 (at most 39.8 ps), SRAMs left out
   * - SRAMs more than 15 ps off their offsets
     - not measured
     - not measured
     - 3 of 8 (at most 27.2 ps early)
   * - Sign-off setup and hold
     - +0.356 and +9.4 ps
     - -24.3 and +3.0 ps
     - +33.8 and +11.2 ps
   * - SLVT swaps after the route (cells, gates, registers)
     - 1,284, 26, 13
     - 848, 8, 12
     - 945, 0, 0
   * - SLVT share of the top's cells
     - 6.2%
     - not measured
     - 6.7%
   * - Clock tree's share of peak power
     - 13.66 mW of 103.1 mW
     - not measured
     - 13.24 mW of 102.0 mW
   * - Flat timing, func setup at SS and hold at FF
     - -0.3 and +7.8 ps
     - -31.6 ps (old script)
     - +33.9 and +7.8 ps

The output budgets in the repair stages now count from the reference
register's late arrival for setup and its early arrival for hold, as
sign-off does. That moved the stream outputs' setup slack in the repairs'
view by 43 to 63 ps at each reading (for example -26.4 to +17.5 ps at the
clock tree and -24.8 to +31.7 ps in the ECO's last round). The 66 idle scan
outputs whose hold budget would have lain over their setup budget in a
session that holds both corners kept their reference in attempt A; with the
north pin's shorter tree none did.

On the same layout: scan shift through all 67 chains of the top (76,227
flops, those behind the gate copies included) and the tile's 4 chains
passes, the four-state reset run passes on the RTL and on both final
netlists, the Vt mix passes (top 6.7% SLVT), the routed keep-out check
passes, flat timing passes in both modes at both corners (func SS setup
+33.9 ps, +131.0 ps across the tile boundary; func FF hold +7.8 ps; shift
SS +270.1 ps, shift FF hold +7.8 ps), the per-instance drop table passes
(worst ``u_tile_7`` VSS 1.264% at peak and 1.579% at 1.25 times, an
estimate on the SRAM's model) and the top's own drop is 1.236% VDD and
1.201% VSS.

What failed or went unchecked
-----------------------------

* Three SRAMs are 17.0 to 27.2 ps early on their offsets at SS
  (``u_lbuf_3``, ``u_lbuf_7``, ``u_lbuf_2``), 2 of 8 at FF and 1 at TT. The
  registers' gated branches came out 3 to 11 ps later after the route than
  the tree builder's estimate, and the SRAMs' short legs, which hang on the
  ungated tree, did not follow. Every SRAM read and write meets setup and
  hold. A trim of the SRAMs' clock buffers on the extracted layout is the
  next step.
* 63 cross-die register pairs are over 30 ps, at most 39.8 ps, mostly
  within the east crossbar lane and into ``u_lbuf_7`` from ``u_write_mid``.
* 46 of the nets routed first that span 10 um or more came out more than
  10% over their span (at most 40%), among them the trunk nets
  ``clknet_1_0_0_clk`` (22%) and ``clknet_5_3__f_clk`` (21.5%); 21 shorter
  nets are over 10% by under a micron. The router keeps a net's greatest
  length only as far as it can.
* The SRAMs hang on tree buffers within 50 um of their pins, not on one
  common branch for each end with their registers and read port (review
  finding C6), and the SRAM legs' pin access is not counted in the region
  table (C3).
* ``ram_registers`` counts repair buffers as cells of logic, so on the
  final layout it finds only 13 registers of ``u_lbuf_2`` where the tree
  stage found 97; the mean arrival moves by under 1 ps.
* The gate copies' placement was not judged over several placement draws;
  this round's placement is one draw.
* No clean ``make signoff`` from an empty build folder was made at this
  commit, so release 1.3 is not made.

``make handoff`` built all nine views of each level from this layout.
``.ci/run`` passed on a clean clone of 2c29b6b with an empty home folder in
532 s.
