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
facing them. The middle channel carries the nets between the west and east
groups of units. Global placement runs at a target density of 0.55 without
unit fences, and placement draws the distributor and the crossbar toward
their stream pins. The streams enter and leave in the band between the upper
and lower SRAMs (y = 86.2 to 133.9 um), which holds the middle channel:
``s_axis_*``, ``clk`` and ``rst_n`` on the west edge and ``m_axis_*`` on the
east edge. AHB-Lite, ``hclk`` and ``hresetn`` are on the south edge and the
scan ports on the north edge. Side pins use M4 and M6 and the others M5.

The flow can also keep three kinds of unit in fences during global placement,
behind the ``unit_fences`` setting, and the place stage then removes the
fences before repair:

* each pair of line buffers whose SRAMs share a corner of the array, in the
  end of the strip next to those SRAMs, so that the SRAM's read data reaches
  its registers within the corner
* each group read port, in the band between the upper and lower SRAMs at its
  end of the die
* the registers of the cross-die stages (``u_write_mid`` and
  ``u_read_stage_west``), in the middle channel at the middle of the die, so
  that both halves of a crossing bus have the same length

Each fence is sized from its cells, with flops counted as their scan twins,
at a density of 0.48. The setting is off. With the line buffers fenced,
placement of the frozen RTL met setup, but packing 7,000 to 8,000 cells a
pair into the strip ends overflowed both ends of both strips in global
routing. Fences for the read ports crowd the band between the SRAM rows,
where the stream pins are too.

Top signals use M1 to M7, and M8 and M9 carry power only. Over a tile the
top's wires take M6 east and west, between the tile's supply straps, and M7
north and south. The tile's abstract blocks M6 over its keep-out, so the
keep-outs stay free of top wires below M7. The top's floorplan check
confirms this on the final database. The gaps between SRAM columns and
between the inner column and the array hold no rows. They carry only the SRAM
pin wires, which leave on M4 and climb to M5 and M6, and M6 crosses the inner
SRAM column for the outer one. The channels between tiles hold no cells,
because the wires between the strips and the middle channel need their
vertical tracks.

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

The global route of the revised top's placement has 10% of the die over
capacity, with 4,169 tracks over 115%, no gcell edge short and the worst
gcell (178%) at (508.4, 95.8) um. The detailed route stopped at its one-hour
limit with 1,155 violations, so the revised top has no final database.

.. list-table::
   :header-rows: 1

   * - Violation
     - Layer
     - Count
   * - End-of-line keep-out
     - M2
     - 270
   * - Short
     - M7
     - 239
   * - End-of-line spacing
     - M2
     - 95
   * - Cut spacing
     - V6
     - 83
   * - Other kinds and layers
     -
     - 468

Most of them lie in the east half of the middle channel (x = 440 to 640 um,
y = 100 to 120 um), where the east group's read port and the crossbar sit
and where the wires to the east buffers in both strips cross a tile row.
Over a tile those north-south wires can take only M7 between the grid's
straps. A floorplan that brings each group's read port and its buffers to
one side of a tile row, or a grid with fewer M7 straps over the east half of
the channel, would reduce that crossing. Neither has been tried (run record:
Top RTL freeze and route).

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
only in the gaps between the columns, and M8 runs under the landings. Every
via array of the grid, the joins from the M2 rails to M7 included, takes the
largest cut pitch of the DRC deck among the layers that it stacks. The
upright SRAMs' M4 supply pins run east and west under the M7 straps and are
joined to them by stacked vias.

IR drop budget
--------------

The limit is 3% per rail at 1.25 times the peak power, so the drop at peak
power must stay within 3% / 1.25 = 2.4%. The drops of the two levels add, so
the tile is given 0.8% and the top 1.6%. The peak workload is the power-virus
run of the testbench, and each SRAM counts at 3 mW, so every figure that
includes the SRAMs is an estimate. The worst drop of each instance is the
top's worst drop at that instance's supply pins plus the tile's own worst
drop, for each rail of each of the eight instances.
