Top routed over the tile rows
=============================

The top's global route had overflowed by about 51,000 tracks on every
outline tried (record: Top routed with overflow), because the tile's
abstract blocked M1 to M6 over the whole tile and every east-west wire had
to pass the tile rows in the strips or the middle channel. The congestion
report of that route put 42,221 of its 47,761 tracks of congestion on the
horizontal layers, most of it in the middle channel where the crossbar and
the group buses lie.

The tile now routes its signals on M2 to M5 (record: Tile routed on M2 to
M5), and its abstract leaves M6 free but for the supply straps and the
keep-out. Nothing else changed: the same RTL, outline, placement settings
and clock tree scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - M6 blocked over the tiles
     - M6 free over the tiles
   * - Placed setup WNS at SS
     - -78.3 ps
     - -5.3 ps (TNS -10.0 ps)
   * - After the clock tree, setup / hold (flow's timing)
     - -38.6 / +5.3 ps
     - +2.0 / +5.6 ps
   * - Global route congestion, tracks over capacity
     - 47,761 (42,221 horizontal)
     - 2,758 (1,231 horizontal)
   * - Detailed route
     - 185,889 violations at its 20-minute limit
     - 0 violations after 26 minutes
   * - Wire length
     - 1,734,600 um
     - 1,541,337 um (half-perimeter, after the route)

The crowded places left by the global route lie at the mouth of the west
SRAM columns, where the stream input meets the distributor
(up to 167% near x = 48 um, y = 108 um), and in the south strip between
x = 240 and 520 um. The detailed router cleared both.

Repair on the global routes was tried first, as on the tile. Its setup
repair took the estimated slack from -206.3 to -9.4 ps in four minutes,
but the step after it ran for 25 minutes on one core without a result, in
two runs, and was stopped. The route stage now routes the tree's result
as it stands, and a new ECO stage repairs setup, hold and slew on the
extracted layout in rounds that are routed again and kept only if they
gain.

On global routes the estimate showed a hold miss of -61.6 ps at SS on the
paths from the tiles' result ports into the line buffers' slots, where the
capture clock passes a clock gate and arrives 400 ps after the tile's clock
pin. On the extracted layout that miss was -10.0 ps, and the ECO's rounds
repaired it. The worst setup paths on the extracted layout run from the
west group's read register across the die into the crossbar's converters.
