Top upright SRAM floorplan
==========================

The SRAMs were moved upright into two columns of two at each end of the tile
array: MY at the west end with their pins facing east, R0 at the east end
with their pins facing west. Each SRAM spans a tile row and its strip. The
tiles keep their two rows of four, top row R0 and bottom row MX, with every
keep-out on the middle channel. The die came to 685.9 by 184.7 um, the
channels between tiles to 6.2 um, the strips to 11.1 um and the middle
channel to 11.9 um. Starting utilization was 51.9%.

A pin-access pass found access points for every SRAM pin, where the rotated
SRAMs had none. Global routing still failed.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS
     - Placed TNS
     - Overflow (tracks)
     - Die over capacity
   * - Cells allowed in the channels
     - -231.4 ps
     - -43.8 ns
     - 735,293
     - 51%
   * - Channels free of rows
     - -140.4 ps
     - -42.5 ns
     - 616,538
     - 53%
   * - SRAMs on the placement grid, pins fixed
     - -225.6 ps
     - -63.7 ns
     - 607,580
     - 52%
   * - Same, six of eight crossbar buses left out of routing
     -
     -
     - 234,020
     - 27%

Almost all the overflow is horizontal, in the strips and the middle channel.
M7 runs north and south, so nothing crosses over a tile, and every east-west
cut has about 34 um of channel, about 2,600 tracks. 1,626 nets crossed
between the west and east halves, most of them the crossbar's separate read
and head buses. The last row estimated the gain of one shared read bus and
head bus per group: 61% less overflow, but not zero. Each tile also sends
297 wires to its buffer at the end of its row (201 of them ``res_``), which
11 um strips cannot carry at 52% utilization. The shared buses were then
built into the RTL. The result path and the strip height remain open.
