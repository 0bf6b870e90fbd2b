Top first placement and clock tree
==================================

The first top synthesis counted 68,515 cells and 19,850 flops, against the
plan's 14,000. Most were the line buffers: each held four line slots with a
200-bit result, a two-word write queue and its own read-data register. The
line buffers were reworked (one shared write register in the distributor,
three line slots, no per-buffer read register), and the next synthesis
counted 41,136 cells and 13,375 registers.

The first placement missed by 189.6 ps on ``hresetn``. The clock-to-clock
bound from ``hclk`` to ``clk`` took in the port's 1,100 ps input delay on its
way to the main domain's synchronizer. That path now has its own bound, the
bus budget plus one main clock period, and the rest of the design then
missed by 31 ps.

With the reworked RTL, placement missed by 314 ps and the clock tree by 333
ps. The worst paths ran from a line buffer's oldest-slot pointer through the
head select into the crossbar's planner, a combinational path across the
die. The clock tree balanced the three groups of sinks: the tiles' registers
arrived at about 710 to 735 ps (pin arrival plus the view's insertion), the
SRAMs at 729 to 737 ps and the top's registers at 711 to 725 ps for 90% of
them.

Global routing failed. 56% of the die was over capacity, with a peak of 968%
at the edge of tile column 2, where the router counted 4,908 nets against
3,095 tracks. M7 runs north and south, so nothing crosses the tile rows, and
the crossbar took every buffer's read data and head separately. The router
also found no access to any SRAM pin (DRT-0073 on all 2,136 pins): the
macro's pins are M4 squares on one vertical edge inside a full M4
obstruction, so the rotated SRAMs of the plan cannot be reached.

Both faults need a new floorplan with upright SRAMs and shared read and head
buses per group of buffers.
