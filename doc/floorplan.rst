Floorplan and power
===================

The block places eight copies of the hardened tile in two rows of four, with
the line buffer SRAMs standing in columns at both ends and the top's own
logic in strips beside the tile rows. Supply comes only from bumps over the
whole block, through a grid that the top and the tile each draw for
themselves.

Tile
----

The tile is a 2:1 rectangle, twice as wide as it is high. Its core is sized
from the cell area after scan insertion, *A*, so that the cells fill 58% of
the core less the 100 um\ :sup:`2` keep-out:

   *W* x *H* = *A* / 0.58 + 100, with *W* = 2\ *H*

The outline was derived at the first RTL freeze, 146.880 by 73.440 um, and is
held from then on. Later netlists change the utilization, not the outline.

The 10 by 10 um keep-out for the thermal and process monitor sits at the
south-west corner. It has a placement blockage and routing obstructions on M1
to M6, so it holds no cell and no tile wire. All signal pins lie on the north
edge in groups by interface (``line_``, ``res_``, ``cfg_``, ``scan_``, clock
and reset). Inside, the classifier sits near the pins, the reach table and the
NFA in the middle, and the field selection beside the result pins.

Tile signals use M2 to M5, inside the M1 to M6 that the tile may take, so
that M6 over the tile holds only the supply straps and is left to the top's
east-west wires. The tile's grid has M1 and M2 rails and M5 and M6 straps,
and its supply pins are on M6. The tile's abstract blocks M1 to M5 over the
whole tile and M6 only over the keep-out, and the step that writes it fails
if a tile signal is routed on M6. Around the keep-out the straps stop at
its edge and are joined on both sides.

Top
---

The eight tiles sit in two rows of four. The top row is placed R0 and the
bottom row is mirrored (MX), so every tile faces outward and every keep-out
lies on the middle channel. The line buffer SRAMs stand upright in two columns
at each end of the tile array, four at the west end for tiles 0, 1, 4 and 5
and four at the east end for tiles 2, 3, 6 and 7. The SRAMs of the top row's
tiles fill the upper half of an end and those of the bottom row's tiles the
lower half, and the tiles of the outer array columns (0, 3, 4 and 7) take the
inner SRAM column. Every SRAM turns its pin edge toward the array, so the west
SRAMs are mirrored (MY) and the east ones are placed R0. The SRAM's signal
pins are M4 squares on its west edge inside an obstruction of M1 to M4 over
the whole macro, and only an upright SRAM lets horizontal M4 reach them.

A strip north of the top row and one south of the bottom row hold the line
buffer controllers, with each tile's ``line_``, ``res_`` and ``cfg_`` pins
facing them, and most of the distributor and the crossbar. The middle
channel carries the nets between the west and east groups of units. The
streams enter and leave in the band between the upper and lower SRAMs
(y = 86.2 to 133.9 um), which holds the middle channel: ``s_axis_*`` and
``rst_n`` on the west edge and ``m_axis_*`` on the east edge. AHB-Lite,
``hclk`` and ``hresetn`` are on the south edge and the scan ports on the
north edge, where ``clk`` stands at the middle (x = 344.5 um), above the
channel between the middle tiles, so that the clock tree's first split lies
at the die's centre. Side pins use M4 and M6 and the others M5.

Regions
~~~~~~~

Every unit of the top has a region, placed from the data flow and sized from
its cells, with flops counted as their scan twins, at 60% of the row area
inside it. A strip region takes the whole height of its strip and starts at
the end named below, after the regions listed before it at that end. A band
region takes the band between the SRAM rows at its end of the die, and the
cross-die stages stand at the middle of the middle channel. Cells and density
below are those of commit d9fd551 (run record: Top route: regions and grid,
section Regions).

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Place
     - Cells
     - Density
   * - ``line_buffers_nw``
     - ``u_lbuf_0``, ``u_lbuf_1``
     - North strip, west end
     - 7,031
     - 60%
   * - ``distributor``
     - ``u_distributor`` less ``u_input`` and ``u_packer``
     - North strip, west end
     - 6,229
     - 60%
   * - ``line_buffers_sw``
     - ``u_lbuf_4``, ``u_lbuf_5``
     - South strip, west end
     - 7,023
     - 60%
   * - ``line_buffers_ne``
     - ``u_lbuf_2``, ``u_lbuf_3``
     - North strip, east end
     - 7,944
     - 60%
   * - ``planner``
     - ``u_crossbar.u_planner``, ``u_order`` and the crossbar's own
       registers
     - North strip, east end
     - 6,985
     - 60%
   * - ``line_buffers_se``
     - ``u_lbuf_6``, ``u_lbuf_7``
     - South strip, east end
     - 7,938
     - 60%
   * - ``compactor``
     - ``u_crossbar.u_compactor`` and both lanes' output queues
     - South strip, east end
     - 13,067
     - 60%
   * - ``lane_0``
     - ``u_crossbar.g_lane[0]`` less its output queues
     - North strip, east end
     - 15,145
     - 60%
   * - ``lane_1``
     - ``u_crossbar.g_lane[1]`` less its output queues
     - South strip, east end
     - 15,109
     - 60%
   * - ``port_west``
     - ``u_read_west``, the distributor's input register and byte packer,
       the west reset copy
     - West band
     - 2,680
     - 31%
   * - ``port_east``
     - ``u_read_east``, ``u_crossbar.u_packer``, the east reset copy
     - East band
     - 4,167
     - 45%
   * - ``cross_die_stages``
     - ``u_write_mid``, ``u_read_stage_west``, the root and middle reset
       copies
     - Middle of the middle channel
     - 1,110
     - 60%

The crossbar's regions reach west to x = 286 um in the north strip and
x = 147 um in the south strip. The compactor reads every entry of both
lanes' output queues, about 3,400 wires a lane, so the queues stand in the
compactor's region and only their write buses (about 210 wires a lane) leave
the lanes. With the queues in the lanes, one lane in each strip, 3,427
wires would have crossed a tile row into a region 57 um wide.

The floorplan step prints the region table at every run. For each region
edge it gives the wires that leave through it against the tracks left there.
Tracks are counted on the layers that cross the edge in their preferred
direction, only M6 and M7 over a tile and M5 to M7 over an SRAM, less the
router's layer adjustment, the M7 straps and the rail joins. A wire counts
against the edge that faces its other pins. The table also counts the wires
that pass the upper and lower half of each end column between its strip and
the band, and marks every edge and column over 70% of its tracks. The
estimate is coarse, because the router's path is not known and cells outside
any region are not counted. At commit d9fd551 it marks the edges below (same
run record and section).

.. list-table::
   :header-rows: 1

   * - Edge
     - Wires
     - Tracks
     - Share
   * - ``line_buffers_nw``, south (tile)
     - 882
     - 1,018
     - 87%
   * - ``distributor``, south (tile)
     - 751
     - 607
     - 124%
   * - ``line_buffers_sw``, north (tile)
     - 923
     - 1,018
     - 91%
   * - ``line_buffers_ne``, south (tile)
     - 921
     - 1,183
     - 78%
   * - ``planner``, south (tile)
     - 918
     - 694
     - 132%
   * - ``line_buffers_se``, north (tile)
     - 918
     - 1,183
     - 78%
   * - West end column, upper half
     - 1,325
     - 1,172
     - 113%
   * - East end column, lower half
     - 997
     - 1,172
     - 85%

The regions are not made fences (``region_fences`` is 0). Fenced as listed,
the top placed at -341.2 ps, because each line buffer's grant and valid
logic into its group read port is about 20 cells deep and the port in the
band is about 100 um from the buffers in the strips. The fences also put
each unit's whole traffic through the edges above, and the global route
found 65% of the die over capacity. With the read ports moved into the
middle channel the top placed at -250.3 ps, and with only the crossbar's
units and the cross-die stages fenced at -101.4 ps, inside a lane stretched
along 184 um of strip. Global placement therefore runs without fences at a
target density of 0.55, and the placer keeps each group's buffers and read
port together near its end. The region table is still printed and judged at
every floorplan, against the global route that follows. With
``region_fences`` set, each region becomes a fence for global placement and
the middle channel outside its regions is held to 25% density.

Top signals are routed on M2 to M7. M1 and M2 carry the rails, and M8 and M9
carry power only. Over a tile the top's wires take M6 east and west, between
the tile's supply straps, and M7 north and south. The tile's abstract blocks
M6 over its keep-out, so the keep-outs stay free of top wires below M7. The
top's floorplan check confirms this on the final database. The gaps between
SRAM columns and between the inner column and the array hold no rows. They
carry only the SRAM pin wires, which leave on M4 and climb to M5 and M6, and
M6 crosses the inner SRAM column for the outer one. The channels between
tiles hold no cells, because the wires between the strips and the middle
channel need their vertical tracks.

Sizes
~~~~~

The floorplan script derives every size from the netlist and the macros. Every
east-west wire passes the tile rows in the strips or the middle channel, so
the outline gives them all the height that 52% utilization leaves. The outline
is derived at each RTL freeze and then held, so later netlists change the
utilization and not the die. Top utilization is the top's cells (flops counted
as their scan twins) and the SRAMs over the core less the tile footprints.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Size
     - Rule
     - Value
   * - Tile pitch
     - Tile width plus a channel of 5 to 12 um, a whole number of M7 strap
       pitches, nearest a 6 um channel
     - 153.360 um (channel 6.480 um)
   * - SRAM end columns
     - Two SRAMs and two gaps of at least 2.7 um for their pin wires, in
       steps of the 0.432 um tile grid
     - 38.880 um (gaps 2.720 um)
   * - Middle channel
     - The channel limit of 12 um, in whole rows
     - 11.880 um
   * - Strips
     - Half the core height that 52% utilization gives, less the tile rows
       and the middle channel, in whole rows. An SRAM must fit beside a tile
       row and its strip.
     - 29.160 um
   * - Core
     - Array width plus both ends, by two tile rows, two strips and the
       middle channel, 2.16 um inside the die
     - 684.720 x 217.080 um
   * - Die
     - Core plus 2.16 um on each side
     - 689.040 x 221.400 um

The revised RTL needs about twice the first freeze's cell area, which would
have filled the first outline (strips of 13.230 um) to 78%, so the outline
was derived again at 52%. A netlist from before the freeze gave a core of
684.720 x 214.920 um with strips of 28.080 um. The frozen netlist gives the
sizes above at 51.9% utilization, and they are held from then on. The core
less the tile footprints is 62,344 um\ :sup:`2`, of which the SRAMs take
11,236 um\ :sup:`2`.

Routing capacity
~~~~~~~~~~~~~~~~

The strips and the middle channel together are 70.2 um high, against
38.3 um on the first freeze's outline. M6 over the two tile rows adds about
2,290 east-west tracks at its 64 nm pitch, less the tile's supply straps
(0.288 um every 5.4 um). On the first freeze the strips and the middle
channel alone overflowed the global route by about 51,000 tracks, and with
M6 over the tiles it left a few crowded places at the west SRAM columns,
which the detailed route cleared (run record: Top routed over the tile
rows).

The run record Top route: regions and grid (section Grid) compares the two
grids on the frozen RTL. With the earlier grid (three M7 strap pairs in
every pitch and a rail join under every strap), the global route had 10% of
the die over capacity, with 4,169 tracks over 115% and the worst gcell
(178%) at (508.4, 95.8) um, and the detailed route stopped at its one-hour
limit with about 1,000 to 1,400 violations in the east half of the middle
channel. With the present grid and no fences (run U, commit d9fd551), the
global route is one gcell edge short of tracks, and the detailed route went
from 20,024 violations in its first iteration to none in its sixth.

The table gives the signal usage over the tracks left free in four regions,
from ``make top-regions`` on the clock tree database of
each layout (earlier grid at 1c98dd2 / present grid at d9fd551; run record:
Top route: regions and grid, section Before and after, by region).

.. list-table::
   :header-rows: 1

   * - Region
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Middle channel, east half
     - 88% / 80%
     - 66% / 38%
     - 89% / 86%
     - 61% / 32%
     - 92% / 89%
     - 65% / 36%
   * - South strip, east part
     - 83% / 71%
     - 69% / 35%
     - 86% / 82%
     - 65% / 31%
     - 84% / 85%
     - 53% / 28%
   * - Channel between tiles 0 and 1
     - 3% / 1%
     - 94% / 52%
     - 9% / 5%
     - 91% / 52%
     - 22% / 13%
     - 89% / 50%
   * - Channel between tiles 6 and 7
     - 7% / 3%
     - 87% / 70%
     - 15% / 11%
     - 83% / 67%
     - 31% / 27%
     - 84% / 69%

The vertical layers gained most, because M3 and M5 are no longer cut under
every strap and M7 keeps 88% of its tracks. M4 and M6 stay the busiest in
the middle channel's east half and the south strip, but each of their tracks
now meets a rail join only at every third strap column, which a wire passes
with a short jog, and the detailed router cleared them.

After the route, the ECO repairs timing on the extracted layout, and a
scripted stage after it (``8_fix``) repairs the slew of the scan enable
tree alone. The figures of both are in the same run record, section Repair
on the routed top. The sign-off command's timing and electrical checks have
not been recorded on the layout after ``8_fix``.

Power grid
----------

VDD and VSS bumps alternate on a 50 um checkerboard over the whole die,
starting 10 um in from its lower-left corner. The grid script derives the
rows and columns from the die, which gives five rows (y = 10 to 210 um) and
14 columns (x = 10 to 660 um). M9 may be at most 2 um wide, so
each bump lands on six parallel M9 stripes, 1.8 um wide and 1.04 um apart
(16 um across), which feed the straps under them. Each row of tiles lies
under one bump row (y = 160 um over the top row and y = 60 um over the
bottom row), and the rows at y = 10, 110 and 210 um lie over the strips and
the middle channel. The drop per instance is reported with the bumps over
it.

The top grid is M9 (vertical) and M8 (horizontal) from the bumps, and M7
(vertical) down to the tiles' M6 supply pins and the top's own cell rails.
Every bump column alternates VDD and VSS landings, so the M9 straps stand
only in the gaps between the columns, and M8 runs under the landings.

M7 has one VDD and VSS pair of 0.544 um straps in every 10.224 um strap
pitch, with a pair in the middle of every channel between tiles. That gives
about 14 pairs over each tile, each joined to the tile's M6 pins by its own
via array, and they carry the tile's current (about 8 mA at peak). Three pairs
in every pitch, as the grid had before, took about a third of M7 over the
tile rows.

The M1 and M2 rails carry only the top's own cells, spread over some
158,000 um of row, so they join M7 through a via stack only under every
third strap pair (``rail_join_every``). The grid step removes the stacks of
the other strap columns after the grid is drawn, except over the tiles and
the SRAMs. On the frozen netlist 46 strap columns keep their stacks and
73,920 stack shapes are removed (run record: Top route: regions and grid,
section Grid). A stack under every strap in every row took the M3 and M5
tracks under the straps and a horizontal M4 and M6 track at every rail
across the strips. Every via array of the grid, the rail joins
included, takes the largest cut pitch of the DRC deck among the layers that
it stacks. The upright SRAMs' M4 supply pins run east and west under the M7
straps and are joined to them by stacked vias.

The table gives the share of each layer's track length that the grid takes
in the strips, and in brackets the share of tracks that it cuts at least
once (run record: Top route: regions and grid, section Before and after, by
region).

.. list-table::
   :header-rows: 1

   * - Grid
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Three pairs, stacks under every strap (1c98dd2)
     - 13.8% (14%)
     - 1.9% (32%)
     - 4.9% (32%)
     - 3.3% (34%)
     - 8.2% (54%)
     - 37.4% (38%)
   * - One pair, stacks under every third (d9fd551)
     - 13.8% (14%)
     - 0.2% (3%)
     - 0.5% (32%)
     - 0.3% (3%)
     - 0.8% (54%)
     - 12.3% (12%)

IR drop budget
--------------

The limit is 3% per rail at 1.25 times the peak power, so the drop at peak
power must stay within 3% / 1.25 = 2.4%. The drops of the two levels add, so
the tile is given 0.8% and the top 1.6%. The peak workload is the power-virus
run of the testbench, and each SRAM counts at 3 mW, so every figure that
includes the SRAMs is an estimate. The worst drop of each instance is the
top's worst drop at that instance's supply pins plus the tile's own worst
drop, for each rail of each of the eight instances.

No per-instance drop of the present grid has been recorded. On the first
freeze's routed top, with 49,803 cells and three strap pairs in every pitch,
the worst instance was ``u_tile_7`` on VSS at 0.868% at peak and 1.085% at
1.25 times peak, an estimate (run record: Top whole sign-off on a clean
route). The present grid is judged by the same table on the routed top.
