Top routed with overflow
========================

The top was built from the frozen RTL on the new outline: 49,947 cells at
synthesis, a die of 689.04 by 189.54 um, 13.23 um strips and an 11.88 um
middle channel at 52.1%. Placement met 943 ps within -78.3 ps (TNS -0.63 ns),
with the crossbar's planner and fetcher on the worst paths. The clock tree
and its repair left -38.6 ps of setup at SS and +5.3 ps of hold at FF in the
flow's timing, with a latency of 405 to 664 ps over 17,578 flops, 8 tiles and
8 SRAMs.

The global route overflowed by about 51,000 tracks at a 15% reserve. The
first route repaired timing on those global routes, and the detours led
``repair_design`` to size 41,678 cells and add 70,598 buffers, with setup at
-1,290 ps on the estimates. That repair was dropped, and the routes go to the
detailed router as the tree left them. The router was bounded in time, and
the stage ends without the checks that every net is routed and that no
violation is left.

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Time
     - Violations left
     - Ending
   * - First
     - 40 min
     - 145,101 (1,083 opens)
     - the router rested; the count fell from 229,566 to 216,027 in 10
       passes, and the stage's check that every net is routed removed the
       database
   * - Second
     - 20 min
     - 185,889
     - time limit; kept as the routed top

Most violations are shorts on M2, M4 and M6 and end-of-line keep-outs on M2
and M4, the horizontal layers. The densest places are the mouths of the SRAM
columns, where the strips and the middle channel meet the SRAMs' pins (4,245
violations at x = 40 um, y = 99 um, where an obstruction takes the tracks).
The final stage's check counted 181,187 violations. Extraction refuses the
layout (RCX-0577: 23,483 faults, nets touching the metal of others), so the
final stage writes only the database, the DEF and the netlist, and the GDS
is merged from them.

The final netlists pass the project's scan shift check (35 chains at the
top, 54,728 flops with the tiles') and its four-state reset check (all four
cases), and 13.2% of the top's cells are SLVT in the netlist after global placement.
