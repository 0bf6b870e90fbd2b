Top region demand
=================

The region table measures the top by region before its floorplan is
redesigned. ``make top-regions`` runs ``scripts/region_report.tcl`` (commit
e9712a1) on the placed top, and ``REGIONS_DB`` names a later database. It was
run on 21 December 2026 on the layout of commit 1c98dd2, the frozen RTL on the
held outline of 684.720 x 217.080 um without unit fences (run record: Top RTL
freeze and route). Both the placed database (``6_place.odb``) and the clock
tree database (``7_cts.odb``) of that build were read, on four threads.

The strips are split by tile columns, west over tiles 0 and 4 (x = 41.04 to
191.16 um), middle over tiles 1, 2, 5 and 6 (to 497.88 um) and east over
tiles 3 and 7 (to 648.00 um). The middle channel is split at x = 344.52 um.
Each end of the die holds a band between the SRAM rows (y = 86.16 to 133.92
um) and an upper and a lower SRAM column, and every channel between tiles and
every tile is a region of its own.

The script routes the database globally with the route stage's layer
settings, then reads the router's usage and capacity for every gcell and
layer. That usage also counts blockages and the reserve of the layer
adjustment, so a second route with every signal net left out gives the
blocked part, and the demand below is the signal usage over the tracks left
free. On the clock tree database the script's route put 10% of the die over
capacity, with 4,124 tracks over 115% and the worst gcell (178%) at (508.4,
95.8) um, where the route stage's own route had 4,169 tracks over 115% and the
same worst gcell. On the placed database 1,600 tracks were over 115%.

The run took 79 s on the placed database (61 s of it the global route) and
225 s on the clock tree database (208 s), in up to 3.3 GB.

Density
-------

Density is the cell area, taps included, over the row area. The clock tree
database holds 8,444 clock buffers and 36,199 hold buffers that the placed
one lacks, which raise every region with rows but the east part of the north
strip by 4 to 9 points.

.. list-table::
   :header-rows: 1

   * - Region
     - Placed
     - After the clock tree
   * - North strip, west / middle / east
     - 63.7% / 60.4% / 58.8%
     - 70.1% / 68.6% / 58.7%
   * - South strip, west / middle / east
     - 60.9% / 53.9% / 52.6%
     - 67.0% / 60.7% / 58.8%
   * - Middle channel, west / east
     - 64.8% / 52.8%
     - 68.6% / 56.6%
   * - Bands, west / east
     - 67.1% / 67.1%
     - 75.1% / 75.9%

The line buffer controllers are split across the tile rows. On the clock
tree database ``u_lbuf_4`` and ``u_lbuf_5``, whose tiles are in the bottom
row, have about 1,500 cells each in the north strip, ``u_lbuf_7`` has 1,378
there, ``u_lbuf_6`` has 1,154 in the west half of the middle channel, and
``u_lbuf_0`` to ``u_lbuf_3`` have 644 to 1,172 each in the middle channel. The
line order queue (1,207 cells) lies in the west band, away from the crossbar.

Global route demand
-------------------

The table gives the signal usage over the free tracks on the clock tree
database. The report also gives all usage over all tracks, and the figures
of the placed database.

.. list-table::
   :header-rows: 1

   * - Region
     - M2 (H)
     - M3 (V)
     - M4 (H)
     - M5 (V)
     - M6 (H)
     - M7 (V)
   * - north_west
     - 59%
     - 47%
     - 75%
     - 41%
     - 72%
     - 28%
   * - north_middle
     - 76%
     - 51%
     - 85%
     - 42%
     - 82%
     - 28%
   * - north_east
     - 67%
     - 48%
     - 81%
     - 42%
     - 79%
     - 30%
   * - south_west
     - 75%
     - 66%
     - 86%
     - 64%
     - 82%
     - 53%
   * - south_middle
     - 78%
     - 60%
     - 84%
     - 51%
     - 81%
     - 39%
   * - south_east
     - 83%
     - 69%
     - 86%
     - 65%
     - 84%
     - 53%
   * - middle_west
     - 76%
     - 54%
     - 82%
     - 47%
     - 82%
     - 46%
   * - middle_east
     - 88%
     - 66%
     - 89%
     - 61%
     - 92%
     - 65%
   * - band_west
     - 38%
     - 58%
     - 55%
     - 62%
     - 51%
     - 54%
   * - band_east
     - 32%
     - 59%
     - 43%
     - 61%
     - 38%
     - 54%
   * - channel_0_1
     - 3%
     - 94%
     - 9%
     - 91%
     - 22%
     - 89%
   * - channel_2_3
     - 4%
     - 85%
     - 12%
     - 82%
     - 27%
     - 82%
   * - channel_4_5
     - 3%
     - 76%
     - 8%
     - 71%
     - 21%
     - 66%
   * - channel_6_7
     - 7%
     - 87%
     - 15%
     - 83%
     - 31%
     - 84%
   * - channel_1_2
     - 1%
     - 17%
     - 4%
     - 17%
     - 11%
     - 13%
   * - channel_5_6
     - 2%
     - 19%
     - 6%
     - 23%
     - 15%
     - 15%

Every horizontal layer of every strip part and of both middle channel halves
is at 72% or more of its free tracks, except M2 in the west and east parts of
the north strip. The four outer channels between tiles are over 70% on M3 and
M5, and the two channels at the middle of the rows carry little. Over the
tiles, M7 is at 78%, 71%, 81% and 74% of its free tracks over tiles 0, 3, 4
and 7 and at 42% to 68% over the middle four. The bands and the SRAM columns
stay below 65% on every layer. The five highest entries are these:

.. list-table::
   :header-rows: 1

   * - Placed database
     - Clock tree database
   * - middle_east M4, 90.5%
     - channel_0_1 M3, 93.8%
   * - middle_east M6, 90.0%
     - middle_east M6, 91.5%
   * - middle_east M2, 88.3%
     - channel_0_1 M5, 90.8%
   * - tile_4 M7, 87.8%
     - channel_0_1 M7, 89.1%
   * - south_east M4, 86.8%
     - middle_east M4, 89.1%

Power grid
----------

The grid's share is the blocked track length over all track length, where a
shape blocks every track that would come closer to it than the layer's
spacing. In brackets is the share of tracks that a shape cuts at least once.

.. list-table::
   :header-rows: 1

   * - Region
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Strips
     - 13.8% to 13.9% (14%)
     - 1.9% (32%)
     - 4.9% (32%)
     - 3.3% (34%)
     - 8.2% to 8.3% (54%)
     - 37.4% (38%)
   * - Middle channel
     - 12.0% (12%)
     - 1.7% (32%)
     - 4.2% (28%)
     - 2.8% (34%)
     - 7.2% (47%)
     - 37.5% (38%)
   * - Bands
     - 13.4% to 13.5% (14%)
     - 1.9% (32%)
     - 4.7% to 4.9% (32%)
     - 3.2% to 3.3% (34%)
     - 8.0% to 8.3% (54%)
     - 37.8% to 37.9% (38%)
   * - SRAM columns
     - 0.2% (5%)
     - 0.0% (1%)
     - 3.3% to 3.4% (34% to 35%)
     - 2.1% (30% to 31%)
     - 4.5% to 6.7% (39% to 54%)
     - 37.4% to 37.8% (38%)
   * - Channels between tiles
     - 0
     - 0
     - 0
     - 0
     - 0
     - 39.2% to 39.6% (39% to 40%)
   * - Over the tiles
     - 0
     - 0
     - 0
     - 0
     - 1.1% (7%)
     - 37.5% (37%)

The M7 straps take 37% to 40% of M7 everywhere. In the rows the M2 rails
take 12% to 14% of M2, and the via stacks from the rails to every M7 strap
cut about a third of the M3, M4 and M5 tracks and half of the M6 tracks,
though they cover only 2% to 8% of those tracks' length. A cut track still
serves short wires between the stacks, so the grid's hold on M3 to M6 lies
between the two figures.

Nets crossing the tile rows
---------------------------

A net crosses a row when it has pins at or above the row's north edge and at
or below its south edge, and the middle when it has pins on both sides of x =
344.52 um. The bus is judged from the driver, traced back through buffers,
and from the loads beyond the line, traced forward. Cells that repair rebuilt,
and the top's own gates, count to the unit most common around them. Counts
are from the clock tree database.

.. list-table::
   :header-rows: 1

   * - Bus
     - Top row
     - Bottom row
     - Middle
   * - Write (distributor, middle stage, buffer credits)
     - 130
     - 212
     - 105
   * - Read data and requests
     - 275
     - 449
     - 199
   * - Heads
     - 106
     - 77
     - 153
   * - Lane outputs
     - 52
     - 74
     - 0
   * - Configuration and status
     - 303
     - 301
     - 148
   * - Scan
     - 321
     - 327
     - 212
   * - Reset
     - 10
     - 14
     - 8
   * - Clock
     - 212
     - 178
     - 297
   * - Tile line and result ports
     - 734
     - 130
     - 13
   * - Within one unit
     - 1,019
     - 992
     - 1,112
   * - Other
     - 24
     - 15
     - 6
   * - Total
     - 3,186
     - 2,769
     - 2,253

Of the 3,186 nets that cross the top row, 3,098 have no pin beyond the ends
of the tile array and must pass over a tile or through a channel. The largest
share is nets inside one unit, from the controllers that placement split
across the rows. The 734 tile port nets join tile pins to controller cells on
the other side of the row. The configuration bus sits in the south strip, so
its nets to the top row's tiles cross both rows. The buses between the two
ends of the die (write entries, read data, heads and lane outputs) come to
563 nets on the top row and 812 on the bottom row. All 153 heads that cross
the middle do so inside the south strip. The 45 nets counted as other are
listed in the report by driver and far loads, 24 of them among the crossbar's
own units and 21 between line buffers.

Bad input
---------

``scripts/region_fault.tcl`` writes a copy of the placed database without
the 104 rows above the top tile row, and the report stops on it:

.. code-block:: text

   region_report: region north_west has no rows

Not run
-------

The detailed-routed database of the same build was not read. The clock tree
database was routed with the slow corner only, where the route stage also
holds the fast corner, and its route differs from that stage's by 45 tracks
over 115%. The bus classes rest on names and hierarchy and were checked by
sampling, not net by net. The grid's share uses each layer's least spacing,
so the wide M7 straps are counted a little short. No floorplan, grid or RTL
change was made or tried in this run.
