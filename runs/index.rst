Runs
====

Each row is a run that decided something. Slack is at SS for setup and at
FF for hold, in the func mode, from the flow's own timing unless the row
says the sign-off command. Cells are placed cells without fill and taps,
except at synthesis.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells, utilization
   * - Tile first synthesis (64 states) (record: Tile first synthesis)
     - tile
     - synthesis
     - -43.0 ps (path report)
     -
     -
     -
     -
     - 46,580
   * - Tile first placement (64 states)
     - tile
     - placement
     - +35.0 ps
     - 0
     -
     -
     -
     - 49,763, 57.5%
   * - Tile at 48 states (record: Tile routed and signed off in part)
     - tile
     - GDS, whole sign-off run
     - +6.1 ps (sign-off)
     - 0
     - +8.2 ps (sign-off)
     - 0
     - 0
     - 45,290, 60.3%
   * - Tile with registered reset (record: Tile whole sign-off run)
     - tile
     - GDS, whole sign-off run
     - +45.9 ps (sign-off)
     - 0
     - +10.1 ps (sign-off)
     - 0
     - 0
     - cell area 6,275 um2
   * - Top first placement (record: Top first placement and clock tree)
     - top
     - placement
     - -189.6 ps (-31.0 without ``hresetn``)
     - -371 ps
     -
     -
     -
     - 68,515 (synthesis)
   * - Top with reworked line buffers, strip floorplan
     - top
     - clock tree, global route failed
     - -333 ps
     - -102.3 ns
     - +5.3 ps
     - 56% of the die over capacity
     -
     - 41,136 (synthesis), 61.0%
   * - Top with upright SRAMs (record: Top upright SRAM floorplan)
     - top
     - global route failed
     - -140.4 to -225.6 ps
     - -42.5 to -63.7 ns
     - +5.0 ps
     - 607,580 tracks, 52% of the die
     -
     - 41,136 (synthesis), 61.5%
   * - Top with the single-pass crossbar
     - top
     - placement
     - -206.8 ps
     - -45.6 ns
     -
     -
     -
     - 47,966 (synthesis), 69.2%
   * - Top with registered group buses (record: Crossbar single pass and registered group buses)
     - top
     - placement
     - -117.8 ps
     - -2.2 ns
     -
     -
     -
     - 49,978 (synthesis), 76.9%
   * - Testbench on the integrated top (record: Testbench on the integrated top)
     - top
     - RTL simulation
     -
     -
     -
     -
     -
     -
   * - Mutant check at both levels (record: Mutants)
     - both
     - RTL simulation
     -
     -
     -
     -
     -
     -
