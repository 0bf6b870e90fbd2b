Top whole sign-off on a clean route
===================================

The sign-off command ran whole on the top of the record Top routed over the
tile rows, at commit 1b2b38f, beside the tile's passing run at b04a1f4. The
route is clean and its extraction reads, so every check could judge the
layout for the first time. The verdict was SIGNOFF FAIL:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 84 s
   PASS  structure    7 of 7 items passed, 124 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  placement    4 of 4 items passed, 126 s
   PASS  grid         7 of 7 items passed, 226 s
   PASS  bench        16 of 16 items passed, 242 s
   PASS  macros       11 of 11 items passed, 276 s
   PASS  crossings    7 of 7 items passed, 317 s
   PASS  coverage     3 of 3 items passed, 344 s
   PASS  equiv        6 of 6 items passed, 351 s
   PASS  gatesim      24 of 24 items passed, 1341 s
   FAIL  parasitics   3 of 4 items passed, 1394 s
   OPEN  electrical   6 of 13 items passed, 1395 s
   OPEN  slack        41 of 42 items passed, 1407 s
   FAIL  corners      11 of 12 items passed, 1411 s
   PASS  mutants      2 of 2 items passed, 1415 s
   FAIL  lvs          7 of 8 items passed, 1757 s
   PASS  rtl          7 of 7 items passed, 1764 s
   FAIL  power        4 of 5 items passed, 1776 s
   FAIL  ir           2 of 3 items passed, 2454 s
   PASS  exceptions   3 of 3 items passed, 2854 s
   FAIL  clocks       16 of 17 items passed, 2856 s
   PASS  constrained  19 of 19 items passed, 2856 s
   PASS  sdc          21 of 21 items passed, 2857 s
   FAIL  routing      5 of 6 items passed, 3048 s
   OPEN  drc          3 of 5 items passed, 3799 s
   FAIL  levels       1 of 2 items passed, 0 s
   OPEN  goals        0 of 1 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL lfx_top (not signed off): 16 passed; failed: routing, power, ir, lvs, corners, parasitics, clocks, levels; open: size, drc, slack, electrical, goals, record

Each check marked FAIL failed only on its own row in ``signoff/pending``,
which named a miss of the earlier layout: every other item of parasitics,
corners, LVS, power, IR, clocks, routing and levels passed. Those rows are
gone. The open checks are these:

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Cause
   * - slack
     - setup/func/SS -87.8 ps, 66 of 37,236 endpoints, 2.12 ns in all;
       hold passes at every corner (+0.4 ps at FF)
     - The west group's read and head registers drive the crossbar's
       converters and planner across the die. The wire takes about 360 ps
       through five small buffers along the south strip, and the capture
       clock arrives 76 ps before the launch clock.
   * - electrical
     - 562 pins over the slew limit at SS, worst 0.888 ns against 0.32 ns at
       ``read_west[65]/SE``; 35 ports meet logic with no buffer
       (``ahb_haddr`` and others)
     - The functional constraints hold ``scan_en`` at 0, so no repair saw its
       tree. No stage buffered the ports.
   * - drc
     - V6.S.1-2-3: 111,801 markers; M9.W.5: 21 markers
     - Every V6 marker lies on a row's rail, where the grid joins the M2
       rails to M7 with via arrays at the default cut pitch. The M9 markers
       are the 16 um bump landings, over the 2 um width limit of M9.
   * - size
     - 49,686 cells against 42,000
     - The line slots and the crossbar's converters (see ``signoff/pending``)
   * - goals
     - 5.765 bytes per cycle against 14
     - See ``signoff/pending``
   * - record
     - no row for the top in ``runs/signoff.csv``
     - Written only by a whole run that passes its other checks

The other figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power at TT, power-virus workload
     - 116.7 mW (each tile at its own run's 5.63 mW; SRAM power from its
       Liberty and the 3 mW of the configuration, so an estimate)
   * - IR drop of the top, VDD and VSS
     - 0.506% and 0.504% (limit 1.6%)
   * - Routing
     - 0 of 92,279 nets open, no short, no violation, no net above M7
   * - LVS
     - 0 shorts, 0 of 92,281 nets open, 540 ports labelled
   * - Cells, wire
     - 13,473 um2 of cells, 1.909 m of wire

The per-instance IR script then read the top's drops at each tile's pins
and added the tile's own (0.317% VDD, 0.401% VSS): the worst instance is
``u_tile_7`` on VSS at 0.868%, 1.085% at 1.25 times peak, against 2.4% and
3%. The flat timing script read both levels' netlists and sign-off
parasitics in every mode and corner:

.. code-block:: text

   func  slow  setup: -28.0 ps across the tile boundary, -88.1 ps over the whole design
               hold:   +5.9 ps across the tile boundary,  +2.6 ps over the whole design
   func  fast  setup: +326.0 ps across the tile boundary, +125.9 ps over the whole design
               hold:   -2.7 ps across the tile boundary,  -2.7 ps over the whole design
   shift slow  setup and hold pass; 7 pins over the slew limit
   shift fast  hold:   -2.7 ps across the tile boundary

The hold miss lies at the tiles' result ports into the line buffers' slots
(``u_tile_2/res_start[35]`` to ``u_lbuf_2.slot_start[0][35]``), where the
top's own timing with the tile's view gave +0.4 ps. The ECO stage now
buffers the ports, repairs the scan enable's tree with its case analysis
lifted, and keeps 12 ps of hold in hand. The grid's two rule breaks need
the grid drawn again: a cut pitch of 0.078 um on the M2 to M7 connection,
as the tile's grid has, and landings made of strips no wider than 2 um.

Second run
----------

The ECO stage then buffered the ports (25 inputs and 288 outputs got a
buffer), repaired the scan enable's tree with its case analysis lifted, and
kept 12 ps of hold in hand. Its rounds ended at -92.4 ps of setup and
+6.7 ps of hold in the flow's own extraction. The sign-off command ran whole
again on that layout, at commit d6f4435:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1448 s
   PASS  parasitics   3 of 3 items passed, 1455 s
   OPEN  slack        41 of 42 items passed, 1473 s
   PASS  corners      11 of 11 items passed, 1473 s
   PASS  power        4 of 4 items passed, 1644 s
   PASS  lvs          7 of 7 items passed, 1749 s
   PASS  ir           2 of 2 items passed, 2387 s
   PASS  clocks       16 of 16 items passed, 2662 s
   PASS  routing      5 of 5 items passed, 2671 s
   OPEN  drc          3 of 5 items passed, 3354 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN lfx_top (not signed off): 24 passed; open: size, drc, slack, electrical, goals, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (1b2b38f)
     - Second run (d6f4435)
   * - Setup at SS, func
     - -87.8 ps, 66 endpoints, -2.12 ns
     - -90.2 ps, 74 endpoints, -2.28 ns
   * - Hold, worst corner
     - +0.4 ps
     - +4.7 ps
   * - Pins over the slew limit at SS
     - 562 (scan enable)
     - 9 (a tile's result port into its buffer's three slots,
       worst 0.412 ns)
   * - Ports with no buffer
     - 35
     - 0
   * - V6 and M9 rule markers
     - 111,801 and 21
     - 111,836 and 21
   * - Power at TT, power-virus workload
     - 116.7 mW
     - 116.8 mW
   * - Cell area
     - 13,473 um2
     - 13,685 um2

The per-instance IR drop was unchanged: worst ``u_tile_7`` on VSS at 0.868%,
1.085% at 1.25 times peak. The check was also run on a copy of the top's
voltages with one pin of ``u_tile_3`` 4% low, and failed there (4.664% on
VDD). Flat timing on the new layout:

.. code-block:: text

   func  slow  setup: -27.8 ps across the tile boundary, -90.5 ps over the whole design
               hold:  +21.9 ps across the tile boundary, +10.3 ps over the whole design
   func  fast  setup: +326.1 ps, +116.1 ps; hold: +3.8 ps, +3.8 ps; 3 pins over the slew limit
   shift slow  setup and hold pass; 4 pins over the slew limit
   shift fast  hold: +3.8 ps; 3 pins over the slew limit

Hold now holds in flat timing too. Setup and the few slew misses remain.
