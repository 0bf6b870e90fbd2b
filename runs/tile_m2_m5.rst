Tile routed on M2 to M5
=======================

The top could not route its east-west wires in the strips and the middle
channel alone (design review F2), and the tile's abstract blocked M1 to M6
over the whole tile. The tile's route used M6 for 52,046 um of its
352,223 um of wire. Its signals now keep to M2 to M5, so M6 over the tile
carries only the supply straps (0.288 um every 5.4 um), and the abstract
blocks M6 only over the keep-out. The step that writes the views fails if a
tile signal net is routed on M6. It failed on the earlier tile's layout:

.. code-block:: text

   Error: stage.tcl, 9 views: a signal net of the tile is routed on M6

The tile was rebuilt from its unchanged netlist with the new layers. It
routed with no violation, and its whole sign-off run at commit b04a1f4
passed every check that applies, writing the new figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 497 s
   PASS  routing      5 of 5 items passed, 743 s
   PASS  drc          3 of 3 items passed, 1062 s
   PASS  power        3 of 3 items passed, 1821 s
   PASS  ir           2 of 2 items passed, 1922 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lfx_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - M2 to M6 (commit 9d4c7f7)
     - M2 to M5 (commit b04a1f4)
   * - Setup slack, SS
     - +45.9 ps
     - +49.2 ps
   * - Hold slack, FF
     - +10.1 ps
     - +7.8 ps
   * - Wire length
     - 352,223 um
     - 348,899 um (M4 103,641, M5 72,822, M6 0)
   * - Power
     - 5.31 mW
     - 5.63 mW
   * - IR drop, VDD and VSS
     - 0.44% (VSS)
     - 0.32% and 0.40%
   * - Cell area
     - 6,275 um2
     - 6,286 um2

The flow's own timing after the route gave +36.4 ps of setup at SS and
+8.2 ps of hold at FF. The mutant survivors are the four of the earlier run.
