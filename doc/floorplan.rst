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
buffer controllers beside their tiles, with each tile's ``line_``, ``res_``
and ``cfg_`` pins facing them. The middle channel carries the nets between
the west and east groups of units and holds the distributor and most of the
crossbar. No region holds a unit, and placement draws each toward its
neighbours and its stream pins. The streams enter and leave in the band
between the upper and lower SRAMs, which lines up with the middle channel:
``s_axis_*``, ``clk`` and ``rst_n`` on the west edge and ``m_axis_*`` on the
east edge. AHB-Lite, ``hclk`` and ``hresetn`` are on the south edge and the
scan ports on the north edge. Side pins use M4 and M6 and the others M5.

Top signals use M1 to M7, and M8 and M9 carry power only. Over a tile the
top's wires take M6 east and west, between the tile's supply straps, and M7
north and south. The keep-outs stay free of top wires below M7. The gaps between SRAM columns and
between the inner column and the array hold no rows. They carry only the SRAM
pin wires, which leave on M4 and climb to M5 and M6, and M6 crosses the inner
SRAM column for the outer one. The channels between tiles hold no cells,
because the wires between the strips and the middle channel need their
vertical tracks.

Sizes
~~~~~

The floorplan script derives every size from the netlist and the macros.
Every east-west wire passes the tile rows in the strips or the middle
channel, so the outline gives them all the height that 52% utilization
leaves. Top utilization is the top's cells (flops counted as their scan
twins) and the SRAMs over the core less the tile footprints.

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
     - 13.230 um
   * - Core
     - Array width plus both ends, by two tile rows, two strips and the
       middle channel, 2.16 um inside the die
     - 684.720 x 185.220 um
   * - Die
     - Core plus 2.16 um on each side
     - given in Integration, section Outline

The netlist of the final synthesis has 9,888 um\ :sup:`2` of top cells with
scan flops and 11,236 um\ :sup:`2` of SRAM, which gives 52.1% over the
40,530 um\ :sup:`2` beside the tiles.

Routing capacity
~~~~~~~~~~~~~~~~

The strips and the middle channel together are 38.3 um high. The global
router counts about 2,400 tracks of M2, M4 and M6 across any north-south
cut through the array there before its reserve. M6 over the two tile rows
adds about 2,290 tracks at its 64 nm pitch, less the tile's supply straps
(0.288 um every 5.4 um). With the strips and the middle channel alone the
global route overflowed by about 51,000 tracks, and with M6 over the tiles
it left a few crowded places at the west SRAM columns (run record: Top
routed over the tile rows). An earlier outline with 10.8 um strips and a
7.8 um middle channel, at the same utilization, left 29.4 um for the strips
and the middle channel, and wider gaps beside the SRAMs took the
difference.

Power grid
----------

VDD and VSS bumps alternate on a 50 um checkerboard over the whole die,
starting 10 um in from its lower-left corner. The grid script derives the
rows and columns from the die, which gives four rows (y = 10, 60, 110 and
160 um) and 14 columns (x = 10 to 660 um). Each bump is a 20 um landing on
M9 that feeds the straps under it. The top row of tiles lies under two bump
rows and the bottom row under one, so each bottom tile has half the bumps of
a top tile, and the drop per instance is reported with the bumps over it.
The top grid is M9 (vertical) and M8 (horizontal) from the bumps, and M7
(vertical) down to the tiles' M6 supply pins and the top's own cell rails.
The upright SRAMs' M4 supply pins run east and west under the M7 straps and
are joined to them by stacked vias.

IR drop budget
--------------

The limit is 3% per rail at 1.25 times the peak power, so the drop at peak
power must stay within 3% / 1.25 = 2.4%. The drops of the two levels add, so
the tile is given 0.8% and the top 1.6%. The peak workload is the power-virus
run of the testbench, and each SRAM counts at 3 mW, so every figure that
includes the SRAMs is an estimate. The worst drop of each instance is the
top's worst drop at that instance's supply pins plus the tile's own worst
drop, for each rail of each of the eight instances.
