Tile routed and signed off in part
==================================

The tile at 48 states was taken from synthesis through placement, clock
tree, routing, fill and GDS, with views for the top, at 4 threads in about 6
minutes.

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +6.1 ps
     - +24.8 ps
     - +86 ps
     - +15 ps
     - +131 ps
     - +8.2 ps
   * - shift
     - +3.18 ns
     - +24.8 ps
     - +3.26 ns
     - +15 ps
     - +3.30 ns
     - +8.2 ps

These figures are from the sign-off command's own extraction
(``--only slack,electrical``, both passed). Global routing had no overflow,
the router and its checker found no violation, and the DRC deck passed.
Utilization after routing was 60.3% with 45,290 placed cells, 21.7% of them
SLVT, and 1,583 hold buffers. Clock skew was 17.8 ps with a mean insertion
delay of 229 ps at SS.

The slow-corner setup path ran from ``rst_n`` at the tile's port into the
enable of the NFA's clock gate, which missed by 4 ps with an RVT gate. All
clock gates were swapped to LVT after placement, and the reset was then
registered at the tile boundary like every other tile input, which removes
the path.

The whole sign-off run took 31 minutes and at most about 15 GB. Lock,
placement, size, design, structure, LVS, grid, crossings, equivalence, rtl,
electrical, parasitics, corners, slack, routing, exceptions, constrained,
clocks and DRC passed. The sdc check failed until the scan ports and the
clock had a port budget, and the bench-based checks until the SRAM macro was
named in the configuration. The testbench's ``fields`` run then failed at
this level too, and the figures of this run were not recorded. ASAP7 states
no antenna rule, so the antenna repair had nothing to check.
