Top outline and clock gates
===========================

The top with registered group buses placed at -117.8 ps and its global route
had never been tried. Its clock tree then ran on that placement. The tree
builder reported a latency of 468 to 762 ps and 294 ps of skew over 17,049
sinks, and timing repair after the tree started at -669 ps, ended at -202 ps
for setup and left 3,315 hold misses (-117 ps). Synthesis had put a clock
gate on every register of four bits or more: 2,593 gates for 17,130 flops,
each the root of a branch that the tree builder balances only coarsely. The
top now gates registers of 32 bits or more only, which leaves 454 gates.

A global route on each placement measured the strips. Placements were
judged by the router's overflow with a 25% reserve, then by their placed
slack at SS.

.. list-table::
   :header-rows: 1

   * - Placement
     - Placed WNS
     - Overflow (tracks)
     - Where
   * - 10.8 um strips, 7.8 um middle channel, rows in the 12 um gaps beside
       the SRAMs, 2,593 gates
     - -411.9 ps
     - 331,334
     - strips and middle channel over tile columns 0 to 2, channels at the ends
   * - Same, 454 gates
     - -21.4 ps
     -
     -
   * - Same, buffers fenced beside their SRAMs
     - -699.9 ps
     - 839,455
     - where the strips meet the SRAM columns
   * - Same, buffer port logic fenced, result slots free
     - -663.7 ps
     - 1,339,075
     - as above
   * - 12.96 um strips, 11.88 um middle channel, 2.7 um gaps, 454 gates
     - +19.2 ps
     - 164,737
     - middle channel over columns 1 to 3, channels 0/1 and 2/3
   * - Same, cells held to half the middle channel
     - -300.2 ps
     - 217,555
     - both strips instead

Fencing the buffers beside their SRAMs made every tile bus and group bus
pass the narrow mouth between the tile rows at each end of the array, and
the cross-die paths from the east buffers to the distributor missed by
600 ps. The outline that gives all the height beside the tile rows to the
strips and the middle channel was kept. Its clock tree met setup by 2.8 ps
and hold by 5.5 ps in the flow's own timing. The same placement routed with
a 10% reserve left 63,811 tracks of overflow, so no reserve closes the
global route. The top is routed with the overflow that is left, and the
sign-off's layout checks judge the result.

After the tree the port delays count from a register's clock pin, and the
AHB inputs that the slave never reads (``ahb_hburst``, ``ahb_hprot`` and
``ahb_htrans[0]``) then read as unconstrained endpoints. They take no delay.
