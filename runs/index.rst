Runs
====

Each row is a run that decided something. Slack is at SS for setup and at
FF for hold, in the func mode, from the flow's own timing unless the row
says the sign-off command. Cells are placed cells without fill and taps,
except at synthesis.

The first RTL freeze was commit 1b86fdd, the line buffer and chooser rework.
The revised top (ring-bounded buffers, two crossbar fetch lanes, group read
ports, the reset tree) was frozen at commit 8283757, and later RTL commits
added assertions alone. The second freeze cuts the logic between the line
buffer SRAMs' read data and their capture registers (record: Line buffer
read captures). A later RTL change needs a reason from a report, a review or
a failing test.

``signoff.csv`` is written by the sign-off command (``signoff run --record``)
and holds the main figures of the last recorded whole run of each level. The
record check holds later whole runs to within 2% of it.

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
   * - Top at 2,593 and 454 clock gates, outlines and fences (record: Top outline and clock gates)
     - top
     - placement and global route
     - -699.9 to +19.2 ps
     -
     -
     - 164,737 to 1,339,075 tracks
     -
     - 49,617 (synthesis)
   * - Top with the line buffer and chooser rework (record: Line buffer and chooser timing)
     - top
     - placement, earlier outline
     - -65.3 ps
     - -0.67 ns
     -
     -
     -
     - 50,821 (synthesis)
   * - Crossbar in two lanes, not merged (record: Crossbar in two lanes)
     - top
     - RTL simulation, placement
     - -66 to -295 ps
     -
     -
     -
     -
     - 63,094 (synthesis)
   * - Crossbar lanes and group read ports (record: Crossbar lanes and group read ports)
     - top
     - RTL simulation, synthesis
     - -145.3 ps (synthesis estimate)
     - -6.76 ns (synthesis estimate)
     -
     -
     -
     - 78,473 (synthesis)
   * - Tile rebuilt on eight threads, whole sign-off with record (record: Tile sign-off record)
     - tile
     - GDS, whole sign-off runs
     - +45.9 ps (sign-off)
     - 0
     - +10.1 ps (sign-off)
     - 0
     - 0
     - 42,281 (synthesis), cell area 6,275 um2
   * - Top on the final RTL (record: Top routed with overflow)
     - top
     - GDS, with violations
     - -78.3 ps placed, -38.6 ps after the tree
     - -0.59 ns after the tree
     - +5.3 ps after the tree
     - about 51,000 tracks
     - 185,889 (router)
     - 49,947 (synthesis)
   * - Top whole sign-off run (record: Top whole sign-off run)
     - top
     - whole sign-off run, FAIL
     - not judged (no readable parasitics)
     -
     - not judged
     -
     - 138,743 (router), 138,476 (deck)
     - 87,611 placed, 87.5% of the rows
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
   * - Tile on M2 to M5, whole sign-off with record (record: Tile routed on M2 to M5)
     - tile
     - GDS, whole sign-off run, PASS
     - +49.2 ps (sign-off)
     - 0
     - +7.8 ps (sign-off)
     - 0
     - 0
     - 42,281 (synthesis), cell area 6,286 um2
   * - Top with M6 free over the tiles (record: Top routed over the tile rows)
     - top
     - GDS, clean route, ECO on the extracted layout
     - -5.3 ps placed, +2.0 ps after the tree, -89.9 ps routed and extracted
     - -3.12 ns routed
     - +5.0 ps routed
     - 2,758 tracks
     - 0 (router)
     - 49,947 (synthesis)
   * - Top whole sign-off on the clean route (record: Top whole sign-off on a clean route)
     - top
     - whole sign-off run, FAIL on stale pending rows
     - -87.8 ps (sign-off)
     - -2.12 ns (sign-off)
     - +0.4 ps (sign-off)
     -
     - 0 (router), 111,822 (deck, two grid rules)
     - 49,686 counted, 13,473 um2
   * - Top after the ECO's port buffers and scan enable repair, second whole sign-off (same record)
     - top
     - whole sign-off run, OPEN (24 pass)
     - -90.2 ps (sign-off)
     - -2.28 ns (sign-off)
     - +4.7 ps (sign-off)
     -
     - 0 (router), 111,857 (deck, two grid rules)
     - 49,686 counted, 13,685 um2
   * - Clean make signoff at cfd47e1, grid, clock and scan changes on the first freeze's RTL (record: Top route after the grid, clock and scan changes)
     - top
     - detailed route, stopped in its fifth iteration
     - -20.2 ps (placement), -5.3 ps (clock tree)
     -
     - +4.7 ps (clock tree)
     - 6,478 tracks over 115%, 101 gcell edges short
     - about 5,400 (router, not converging)
     -
   * - Revised RTL before the freeze on the outline derived at 52% (same record)
     - top
     - global route
     - -52.5 ps (placement), -635.7 ps (global route estimate)
     - -404.0 ps (placement)
     -
     - 13,136 tracks over 115%, 60 gcell edges short
     -
     - 98,943 synthesized, 25,153 um2, 59.4%
   * - Tile whole sign-off on the held outline (record: Tile whole sign-off on the held outline)
     - tile
     - whole sign-off run, PASS (27 pass)
     - +49.2 ps (sign-off)
     - 0
     - +7.8 ps (sign-off)
     -
     - 0 (router), deck clean in its 36 windows
     - 42,281 synthesized, 6,286 um2
   * - Top after the merge of reset tree, read ports and ring-bounded buffers (record: Top integration and sustained throughput)
     - top
     - synthesis, tile as a black box
     - -145.2 ps (ideal clocks)
     - -45.8 ns (ideal clocks)
     -
     -
     -
     - 99,030 (synthesis), 38,369 registers
   * - Revised RTL at 1a70f2c on the fenced floorplan (record: Top RTL freeze and route)
     - top
     - global route, stopped
     - -107.0 ps (placement), -123.9 ps (clock tree)
     - -1,573.5 ps (placement)
     - +5.0 ps (clock tree)
     - 36,805 tracks over 115%, 1,010 gcell edges short
     -
     - 100,046 synthesized, 72.2% of rows
   * - RTL freeze 8283757 on the fenced floorplan (same record)
     - top
     - global route, stopped
     - +20.8 ps (placement), -2.1 ps (clock tree)
     - 0 (placement)
     - +5.3 ps (clock tree)
     - 36,185 tracks over 115%, 1,332 gcell edges short
     -
     - 99,822 synthesized, 61.4%
   * - 1c98dd2, held outline 684.720 x 217.080 um, no fences (same record)
     - top
     - detailed route, stopped at its one-hour limit
     - -3.3 ps (placement), -72.9 ps (clock tree)
     - -3.3 ps (placement)
     - +5.2 ps (clock tree)
     - 4,169 tracks over 115%, 0 gcell edges short
     - 1,155 (router)
     - 99,822 synthesized, 59.3%
   * - Mutant check at both levels on the revised RTL, with the repeats case and a chunk in every buffer (record: Mutants)
     - both
     - RTL simulation, top 27 of 30 and 17 of 20, tile 30 of 30 and 18 of 20
     -
     -
     -
     -
     -
     -
   * - Clean make signoff at 1e818d9, empty build folder (record: Clean make signoff on the frozen RTL)
     - both
     - tile whole sign-off run, FAIL (26 pass, gatesim and record fail); top detailed route, stopped at its limit
     - +49.2 ps (tile sign-off), -72.9 ps (top clock tree)
     - 0 (tile)
     - +7.8 ps (tile sign-off), +5.2 ps (top clock tree)
     - top 4,169 tracks over 115%, 0 gcell edges short
     - tile 0 (deck), top 1,410 (router)
     - tile 42,252 counted, top 99,822 synthesized
   * - Tile whole sign-off with --record at ca9a211 (record: Clean make signoff on the frozen RTL)
     - tile
     - whole sign-off run, PASS (27 pass)
     - +49.2 ps (sign-off)
     - 0
     - +7.8 ps (sign-off)
     -
     - 0 (router), deck clean in its 36 windows
     - 42,281 synthesized, 6,286 um2
   * - Region table of the 1c98dd2 layout, placed and clock tree databases (record: Top region demand)
     - top
     - global route, measured by region
     -
     -
     -
     - 4,124 tracks over 115% (clock tree), 1,600 (placed)
     -
     - 99,822 synthesized, strips 58.7% to 70.1% after the clock tree
   * - Fenced regions as planned, A (record: Top route: regions and grid)
     - top
     - clock tree, global route
     - -341.2 ps (placed)
     -
     -
     - 65% of the die over, 705,883 tracks over 115%
     -
     - 99,822 synthesized, regions at 60%
   * - Read ports in the middle channel (B) and only the crossbar fenced (C) (record: Top route: regions and grid)
     - top
     - placement
     - -250.3 ps (B), -101.4 ps (C)
     -
     -
     -
     -
     - 99,822 synthesized
   * - Unfenced on the thinned grid, U, commit d9fd551 (record: Top route: regions and grid)
     - top
     - detailed route, ECO, final
     - -37.7 ps (placed), -59.9 ps (clock tree), -0.02 ps (sign-off's slack check after the ECO)
     - -0.02 ps (sign-off)
     - +9.5 ps (sign-off)
     - one gcell edge short
     - 0 (router)
     - 59.4% after placement
   * - Clock gates and reset copies moved, U2 to U4 (record: Top route: regions and grid)
     - top
     - final
     - -58.6 to -75.8 ps (placed), -101.5 to -132.9 ps (clock tree), -107.3 and -153.3 ps (final, flow)
     -
     -
     -
     - 0 (router)
     - 59.3% to 59.4% after placement
   * - Clean make signoff at 7f23055, empty build folder (record: Release 1.1)
     - both
     - tile whole run PASS (28); top whole run FAIL (24 pass; drop 3.31% and 3.52%, two stale pending rows; setup open)
     - +49.2 ps (tile), -0.12 ps (top, sign-off)
     - -0.12 ps (top)
     - +7.8 ps (tile), +8.4 ps (top)
     - one gcell edge short
     - 0 (router and deck)
     - tile 42,281 and top 99,806 synthesized; top cell area 31,583 um2
   * - Rails joined under every strap pair, R2, commit 1cba4bf (record: Release 1.1)
     - top
     - whole sign-off run, FAIL on slack alone (drop 1.35% and 1.05%)
     - -20.8 ps (sign-off)
     - -37.2 ps (5 endpoints)
     - -2.5 ps (sign-off)
     - 7% of the die over, 1,839 tracks over 115%, no edge short
     - 0 (router and deck)
     - 99,806 synthesized
   * - Last repair stage widened, R5, commit 0238d32 (record: Release 1.1)
     - top
     - slack and electrical checks
     - -0.3 ps (sign-off)
     - -0.3 ps (1 endpoint)
     - +9.4 ps (sign-off)
     - as R2
     - 0 (router)
     - 99,806 synthesized
   * - Registers of SRAM reads to SLVT, R6, commit ba7f6d5 (record: Release 1.1)
     - top
     - slack and electrical checks
     - +0.4 ps (sign-off)
     - 0
     - +9.4 ps (sign-off)
     - as R2
     - 0 (router)
     - 99,806 synthesized
   * - Clean make signoff at 19cce91 with the top's record, empty build folder (record: Release 1.2)
     - both
     - tile whole run PASS (28); top whole run OPEN (28 pass, throughput goal open); drop 1.213% and 0.917% at 103.1 mW
     - +49.2 ps (tile), +0.356 ps (top, sign-off)
     - 0
     - +7.8 ps (tile), +9.4 ps (top)
     - as R2
     - 0 (router and deck)
     - tile 42,281 and top 99,806 synthesized; top cell area 30,402 um2
   * - Peak power by part on the runs at 7f23055, 1cba4bf and 19cce91 (record: Top peak power)
     - top
     - power check read again: tiles left out at 1cba4bf, each SRAM counted twice before 19cce91
     - -
     - -
     - -
     - -
     - -
     - 127.6, 81.6 and 103.1 mW
   * - Clock tree by branch on the layout of ba7f6d5 (record: Top clock tree as built and as routed)
     - top
     - report only: span 23 ps at the tree, 54 ps after the route (ungated); 250 boundary paths over 30 ps
     - -
     - -
     - -
     - -
     - -
     - 10,006 tree cells, 215,651 um of clock wire
   * - Flat timing against sign-off's port budgets, on the clean run at 19cce91 (record: Flat timing against the sign-off's port budgets)
     - both
     - check-flat: func at SS FAIL by 0.3 ps on one clock gate enable; func at FF and shift pass
     - -0.3 ps (flat, router's timer)
     - -
     - +7.8 ps (flat)
     - -
     - -
     - -
   * - Designed clock tree, attempt 1, T1, branch clock-tree-designed 75fc090, kept as runs/clock_tree_attempt1.patch (record: Top clock tree designed from its branch report)
     - top
     - whole sign-off run FAIL on slack alone (6 SRAM read endpoints of u_lbuf_5); 5 boundary paths over 30 ps (at most 33.0 ps)
     - -24.3 ps (sign-off)
     - -83.9 ps (6 endpoints)
     - +3.0 ps (sign-off)
     - -
     - 0 (router and deck)
     - cell area 28,724 um2; 848 cells and 8 gates to SLVT after the route
   * - Second RTL freeze, line buffer read captures, d107a33 (record: Line buffer read captures)
     - top
     - bench, coverage and mutants on the RTL; synthesis
     - -
     - -
     - -
     - -
     - -
     - 100,396 cells synthesized (99,822 at the first freeze)
   * - Designed clock tree, second round, attempt A (record: Top clock tree, second round)
     - top
     - ECO; after the route 7 of 8 SRAMs 53 to 123 ps early on long legs
     - +26.8 ps (flow)
     - 0
     - +12.1 ps (flow)
     - -
     - 0 (router)
     - placed +26.1 ps
   * - Designed clock tree, second round, attempt B, ab737e5 (record: Top clock tree, second round)
     - top
     - sign-off slack and electrical checks pass; 21 boundary and 211 cross-die pairs over 30 ps after the route
     - +33.2 ps (sign-off)
     - 0
     - +10.6 ps (sign-off)
     - -
     - 0 (router)
     - placed +16.9 ps; 949 cells to SLVT after the route
   * - Designed clock tree, second round, attempt C, 83d877e (record: Top clock tree, second round)
     - top
     - whole sign-off run with --record: SIGNOFF OPEN, goals alone; no boundary pair over 30 ps, 63 cross-die pairs over 30 ps, 3 SRAMs over 15 ps off their offsets
     - +33.8 ps (sign-off)
     - 0
     - +11.2 ps (sign-off)
     - -
     - 0 (router and deck)
     - cell area 28,999 um2; 945 cells, no gate and no register to SLVT after the route; 102.0 mW
   * - Third RTL freeze, input path stop and partial words, clean make signoff at 3588eaf (record: Input path stop and partial words)
     - both
     - whole sign-off run with --record from an empty build: tile SIGNOFF PASS, top SIGNOFF OPEN, goals alone
     - +19.6 ps (sign-off)
     - 0
     - +10.5 ps (sign-off)
     - -
     - 0 (router and deck)
     - 100,350 cells synthesized; 101.7 mW
   * - Starve draws and the AHB-Lite bounds, on the RTL of the third freeze (record: AHB-Lite wait states, reset ERROR edges and the starve draws)
     - top
     - testbench in Verilator: 33 draws of the starve run, and the twelve runs with the wait-state check at the derived bounds
     - -
     - -
     - -
     - -
     - -
     - starve lowest 13.368 over 33 draws (committed draw 13.393); all twelve runs pass; two mutants of the AHB-Lite slave fail the check
   * - Final layout, third RTL freeze, clean make signoff at 8ff8406 (record: Final layout checks)
     - both
     - whole sign-off run with --record from an empty build: tile SIGNOFF PASS, top SIGNOFF OPEN, goals alone; every project check passes
     - +19.6 ps (sign-off)
     - 0
     - +10.5 ps (sign-off)
     - -
     - 0 (router and deck)
     - 100,349 cells synthesized; placed -76.8 ps; 101.7 mW; 279 boundary and 2,179 cross-die pairs over 30 ps, 3 SRAMs over 15 ps off their offsets
