Floorplan and power
===================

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

Tile signals use M1 to M6. The tile's grid has M1 and M2 rails and M5 and M6
straps, and its supply pins are on M6. Around the keep-out the straps stop at
its edge and are joined on both sides.

Top
---

The eight tiles sit in two rows of four. The top row is placed R0 and the
bottom row is mirrored (MX), so every tile faces outward and every keep-out
lies on the middle channel. North of the top row and south of the bottom row
a strip holds each tile's SRAM, rotated so that its pin edge faces the tile,
with the line buffer controllers in the gaps between SRAMs. The configuration
bus runs in the middle channel. The distributor sits at the west edge with
``s_axis_*``, the crossbar at the east edge with ``m_axis_*`` and the AHB
slave at the south edge with ``ahb_*``.

Channels between tiles are at most 12 um wide. Top signals use M1 to M7, and
M8 and M9 carry power only. Top utilization is its own cells and the SRAMs
over its core less the tile footprints, and 52% sets the outline.

Power grid
----------

VDD and VSS bumps alternate on a 50 um checkerboard over the whole die,
starting 10 um in from its lower-left corner, so four rows (y = 10, 60, 110
and 160 um) and ten columns cover it and both tile rows lie between two bump
rows. Each bump is a 20 um landing on M9 that feeds the straps under it. The
top grid is M9 (vertical) and M8 (horizontal) from the bumps, and M7
(vertical) down to the tiles' M6 supply pins and the top's own cell rails.

IR drop budget
--------------

The limit is 3% per rail at 1.25 times the peak power, so the drop at peak
power must stay within 3% / 1.25 = 2.4%. The drops of the two levels add, so
the tile is given 0.8% and the top 1.6%. The peak workload is the power-virus
run of the testbench, and each SRAM counts at 3 mW, so every figure that
includes the SRAMs is an estimate. The worst drop of each instance is the
top's worst drop at that instance's supply pins plus the tile's own worst
drop, for each rail of each of the eight instances.
