Top clock tree as built and as routed
=====================================

The top's clock tree is the one that the tree builder makes unguided. The clock
tree stage builds it from the ``clk`` pin on the west edge with BUFx4, BUFx8
and BUFx12 cells under a 25 ps skew target, then hangs each SRAM clock pin on the register tree
through a buffer of its own and puts one trim buffer ahead of each tile's
clock pin. This record measures that tree on the layout of run R6 (commit
ba7f6d5, whose layout the head of main shares): the clock tree database on
placement estimates, the routed database before any repair, and the final
database with the parasitics of the sign-off slack run on that layout at SS,
TT and FF.

``make top-clock-branches`` runs ``scripts/clock_tree_branches.tcl`` on each
database, and ``scripts/clock_tree_report.tcl`` on the first and the last. The
routed database is extracted in the session with the kit's rules, and the
final one is read with the flow's own extraction as well as the sign-off
run's, so that the route and the repairs are compared under one extractor.
An arrival is the latest rising arrival with the 5% late derate, as the
timing checks see it. A tile counts as the arrival at its pin plus the middle
of its insertion delay, which the tile's SS view gives as 193 to 225 ps. The
target ran in 78 seconds at four threads, with ``TOP``, ``TILE`` and
``FLAT_TOP`` set to run R6's build and its slack run.

The tree as it stands
---------------------

At SS the clock reaches the top's ungated registers 770.2 ps after the pin on
average, 82% of the 943 ps period, through 15 to 19 buffers (17 for most
registers). The trunk runs east along the middle channel through three BUFx12
to the first split at x = 285 um (the middle of the die is at 344.5 um), and
the two cells below the split see the clock at 192 ps (west) and 208 ps
(east). Of the tree's 10,006 cells, 6,330 are BUFx4, 1,118 BUFx8, 1,415 BUFx12 and 1,143
clock gates. No register has more than one gate above it. The gates sit 10 to
18 levels down, where the clock arrives between 466 and 741 ps, and from a
gate's clock pin to the mean arrival of its registers takes 55 to 328 ps
(114 ps on average).

.. list-table::
   :header-rows: 1

   * - Final top
     - Ungated registers, mean
     - Gated registers, mean
     - Ungated span
     - Gated span
     - Tile registers, mean
   * - SS
     - 770.2 ps
     - 783.5 ps
     - 55.4 ps
     - 99.5 ps
     - 781.2 ps
   * - TT
     - 577.9 ps
     - 589.5 ps
     - 61.4 ps
     - 89.5 ps
     - 588.3 ps
   * - FF
     - 467.6 ps
     - 478.3 ps
     - 63.9 ps
     - 82.2 ps
     - 478.1 ps

The registers by place, at SS on the tree builder's estimate and on the final
top. The buffers are counted from the pin to each register.

.. list-table::
   :header-rows: 1

   * - Place
     - Registers
     - Buffers
     - Mean, estimate
     - Mean, final
     - Span, estimate
     - Span, final
   * - North strip, east half
     - 7,413
     - 16 to 18
     - 767.4 ps
     - 796.5 ps
     - 28.6 ps
     - 83.1 ps
   * - East end
     - 1,680
     - 15 to 18
     - 767.4 ps
     - 795.0 ps
     - 28.1 ps
     - 41.0 ps
   * - Middle channel, east half
     - 2,220
     - 15 to 19
     - 767.2 ps
     - 793.7 ps
     - 34.3 ps
     - 82.7 ps
   * - South strip, east half
     - 8,251
     - 15 to 18
     - 765.9 ps
     - 787.7 ps
     - 34.8 ps
     - 83.1 ps
   * - Middle channel, west half
     - 2,423
     - 15 to 19
     - 768.1 ps
     - 774.4 ps
     - 31.1 ps
     - 77.5 ps
   * - South strip, west half
     - 7,635
     - 15 to 18
     - 765.7 ps
     - 771.4 ps
     - 31.0 ps
     - 55.3 ps
   * - North strip, west half
     - 7,750
     - 15 to 18
     - 765.5 ps
     - 769.6 ps
     - 29.9 ps
     - 64.5 ps
   * - West end
     - 1,547
     - 16 to 18
     - 765.1 ps
     - 767.4 ps
     - 30.2 ps
     - 28.9 ps

By unit the same split shows: the compactor (+30.8 ps), the packer (+26.3 ps),
the east line buffers ``u_lbuf_2``, ``u_lbuf_3``, ``u_lbuf_6`` and ``u_lbuf_7``
(+17.8 to +22.1 ps) and both crossbar lanes (+20.7 and +21.7 ps) came later
than the estimate, while the west line buffers, the distributor and
``u_write_mid`` moved by less than 3 ps. The tiles are reached through 12 or
13 buffers, one of them a trim buffer.

.. list-table::
   :header-rows: 1

   * - Tile
     - Pin, final
     - Registers, estimate
     - Registers, final
   * - ``u_tile_0``
     - 572.9 ps
     - 778.7 ps
     - 781.8 ps
   * - ``u_tile_1``
     - 569.5 ps
     - 773.8 ps
     - 778.5 ps
   * - ``u_tile_2``
     - 564.2 ps
     - 761.6 ps
     - 773.2 ps
   * - ``u_tile_3``
     - 595.0 ps
     - 773.2 ps
     - 804.0 ps
   * - ``u_tile_4``
     - 554.2 ps
     - 763.5 ps
     - 763.2 ps
   * - ``u_tile_5``
     - 553.5 ps
     - 759.2 ps
     - 762.4 ps
   * - ``u_tile_6``
     - 573.0 ps
     - 774.4 ps
     - 781.8 ps
   * - ``u_tile_7``
     - 595.7 ps
     - 772.6 ps
     - 804.7 ps

The SRAM clock pins, 16 to 18 buffers down, arrive between 748.7 and 794.1 ps
on the final top. The east SRAMs of the upper row came 18 and 28 ps later
than estimated, and the two of the lower row 26 and 29 ps later.

Clock wires
-----------

The final top's 10,007 clock nets hold 215,651 um of wire and 203,915 vias,
1.034 times the rectilinear spanning length of their pins at the clock tree
stage (208,489 um).

.. list-table::
   :header-rows: 1

   * - Layer
     - Clock wire
     - Share
   * - M2
     - 16,869 um
     - 7.8%
   * - M3
     - 28,702 um
     - 13.3%
   * - M4
     - 44,373 um
     - 20.6%
   * - M5
     - 18,594 um
     - 8.6%
   * - M6
     - 59,617 um
     - 27.6%
   * - M7
     - 47,495 um
     - 22.0%

The 395 nets whose pins span 100 um or more carry 60,054 um, 1.074 times
their span, 90% of it on M6 and M7. Of these, 24 were routed at more than
1.25 times their span. The 5,725 leaf nets, which feed no tree cell, put
56% of their wire on M2 and M3, below the M4 to M7 that the flow names for
clocks, and are no longer than their span.

Where the arrivals spread
-------------------------

The whole loss came at the route. On the routed database before any repair
the spans are those of the final top, and the two repair stages and the last
stage changed the median register's arrival by +0.4 ps under the same
extractor.

.. list-table::
   :header-rows: 1

   * - Database, parasitics
     - Ungated mean
     - Ungated span
     - Gated span
     - Tile registers span
   * - Clock tree, placement estimate
     - 763.8 ps
     - 23.0 ps
     - 34.8 ps
     - 19.5 ps
   * - Routed, kit's rules
     - 764.3 ps
     - 54.3 ps
     - 100.1 ps
     - 42.9 ps
   * - Final, kit's rules
     - 764.7 ps
     - 54.1 ps
     - 100.1 ps
     - 42.9 ps
   * - Final, sign-off SS
     - 770.2 ps
     - 55.4 ps
     - 99.5 ps
     - 42.3 ps

The arrival and skew report gives, against the plan's 30 ps between registers
that exchange data:

.. code-block:: text

   clock tree, placement estimate
   boundary paths (max): 3240, skew -18.9 to 22.4 ps, 0 over 30 ps
   cross paths (max): 9470, skew -55.1 to 57.0 ps, 174 over 30 ps
     worst 57.0 ps from u_lbuf_3.u_ram.u_sram/rd_out[108] to u_lbuf_3.head_next[0]$_DFFE_PP_/D
   final, sign-off SS
   boundary paths (max): 3240, skew -43.8 to 44.9 ps, 235 over 30 ps
     worst 44.9 ps from u_lbuf_3.line_count[0]$_SDFF_PP0_/QN to u_tile_3/line_count[0]
   cross paths (max): 9913, skew -56.6 to 84.1 ps, 3026 over 30 ps
     worst 84.1 ps from u_write_mid.send_out[104]$_DFFE_PP_/QN to u_lbuf_2.queue_entry[5][88]$_DFFE_PP_/D

The estimate met 30 ps at the tile boundary, but 174 cross-die paths were
already over it, the worst of them an SRAM read, and the SRAM clock pins
spread 66 ps on the estimate.

The script splits each register's change of arrival along its path, into
each cell's change of delay and the change on each net from its driver to
the next cell, a net counting as long where its pins spanned 100 um or more
at the clock tree stage. The mean parts, final top at SS against the
estimate:

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Long nets
     - Short nets
     - Buffers
     - Gates
   * - All registers
     - +15.3 ps
     - +15.8 ps
     - +1.6 ps
     - -1.7 ps
     - -0.5 ps
   * - North strip, east half
     - +29.1 ps
     - +21.5 ps
     - +3.8 ps
     - +4.3 ps
     - -0.5 ps
   * - East end
     - +27.6 ps
     - +19.1 ps
     - +5.7 ps
     - +3.3 ps
     - -0.5 ps
   * - South strip, east half
     - +21.9 ps
     - +16.6 ps
     - +3.7 ps
     - +2.2 ps
     - -0.7 ps
   * - North strip, west half
     - +4.1 ps
     - +12.7 ps
     - -1.1 ps
     - -7.0 ps
     - -0.4 ps
   * - West end
     - +2.2 ps
     - +11.4 ps
     - -1.3 ps
     - -7.6 ps
     - -0.2 ps

Three causes show in the report. The first is the east half of the trunk.
The nets below the first split run along the middle channel, whose
horizontal tracks also carry the shared buses, and the router took the east
ones up over the top tile row on M7 and along M6. ``clknet_3_1_0_clk`` spans
163 um and was routed at 226 um, and ``clknet_4_3_0_clk``, whose three pins
all lie in the channel at y = 115 um, spans 52 um and was routed at 102 um
through y = 137 um over tile 3. Buffers whose input slew grew then add
their share, so every register east of the middle arrives 20 to 29 ps later
than estimated while the west moves by 2 to 6 ps. This gradient alone puts
20 to 26 ps between the cross-die stage ``u_write_mid`` (mean 763.0 ps) and
the east line buffers that it feeds (783.3 to 788.8 ps), and it makes tiles 3
and 7 about 31 ps later than estimated.

.. list-table::
   :header-rows: 1

   * - Trunk cell (level)
     - Input, estimate
     - Input, final
     - Net span
     - Net routed
     - Wire, estimate
     - Wire, final
   * - ``clkbuf_2_0_0_clk`` (3)
     - 136.9 ps
     - 137.8 ps
     - 122.1 um
     - 132.9 um
     - 17.5 ps
     - 20.2 ps
   * - ``clkbuf_3_0_0_clk`` (4, west)
     - 190.4 ps
     - 192.2 ps
     - 157.2 um
     - 203.2 um
     - 5.1 ps
     - 6.2 ps
   * - ``clkbuf_3_1_0_clk`` (4, east)
     - 201.8 ps
     - 207.5 ps
     - 157.2 um
     - 203.2 um
     - 16.6 ps
     - 21.5 ps
   * - ``clkbuf_4_0_0_clk`` (5, west)
     - 252.2 ps
     - 253.8 ps
     - 199.3 um
     - 233.8 um
     - 15.4 ps
     - 16.5 ps
   * - ``clkbuf_4_3_0_clk`` (5, east)
     - 266.9 ps
     - 278.0 ps
     - 162.6 um
     - 226.2 um
     - 16.2 ps
     - 21.1 ps
   * - ``clkbuf_5_3_0_clk`` (6, east)
     - 313.4 ps
     - 335.3 ps
     - 51.7 um
     - 101.6 um
     - 5.2 ps
     - 12.6 ps

The second is long nets below the clock gates, which set the late tail and
most of the spread within each place. Of the 1,143 gates, 354 drive
registers spread over 100 um or more and 176 over 200 um. The widest,
``u_lbuf_7.clockgate$_49``, drives 28 registers from ``head_next`` at
x = 253 um in the north strip to ``head_start`` at x = 593 um in the south
strip (521 um), and the tree builder balanced such groups by feeding their
gates as early as 466 ps and buffering below them for up to 328 ps. The top
nets of such groups cross one tile row or both on M7, and on them a route 22
to 58% longer than the span gave two to four times the estimated wire delay:

.. code-block:: text

   nets by change of wire delay                   level loads  span um routed um  then ps   now ps  change  main layers, um
   clknet_0_u_crossbar_g_lane_1__u_lane__03784_      14     2    170.3     269.8      9.6     36.7   +27.1  M7 185, M6 84
   clknet_0_u_crossbar_g_lane_1__u_lane__03742_      14     2    204.1     288.9     12.9     38.1   +25.3  M7 210, M6 72
   clknet_0_u_lbuf_4__1273_                          16     2    199.7     285.0     12.5     32.3   +19.8  M7 207, M6 76
   clknet_0_u_crossbar_g_lane_1__u_lane__03780_      15     3    184.1     224.4      9.7     26.0   +16.2  M7 101, M6 99
   clknet_0_u_crossbar_g_lane_0__u_lane__03820_      14     2    194.7     238.0     11.8     27.3   +15.4  M7 171, M6 64
   clknet_2_1__f_u_lbuf_2__1587_                     16     4    194.6     259.5     11.4     25.7   +14.3  M7 141, M6 116

The capacitance of the clock nets agrees with the estimate in total
(32,002 fF estimated, 31,845 fF extracted), so the added delay comes from
the longer routes and not from the layers' capacitance.

The third is the repair after the ECO. The repair stages added no cell to the
tree and resized none of its buffers. They moved 38 tree cells by at most
1.35 um, and the clock wire grew by 197 um in all (215,454 to 215,651 um).
What they did change is 26 clock gates of the east line buffers and the
crossbar, which took their SLVT twins for their short enables and now pass
the clock 9.6 to 15.9 ps sooner. Against the routed database under the same
extractor, the 780 registers behind them moved 6.7 to 18.9 ps earlier,
while the other 38,139 moved by -1.0 to +11.8 ps (+0.6 ps on average).
Load changed little: 13 registers took SLVT flops, and the pin load changed
on 30 nets by at most 0.43 fF.

What a designed tree would change
---------------------------------

These facts from the report bear on a redesign of the tree:

* The pin sits at the west end of a 689 um die, so 192 to 208 ps of every
  arrival and three BUFx12 lie before the first split, which the tree
  builder placed near the die's middle.
* The trunk below the split shares the middle channel with the shared buses
  and left it on the east side. A trunk or spine on reserved tracks, under a
  non-default rule, would hold its routed length near its span, which the
  estimate assumed.
* Insertion is 82% of the period at SS through 15 to 19 buffers, and 6,330
  of the tree's 8,863 buffers are BUFx4.
* A third of the gates drive registers spread over 100 um, and the tree
  builder feeds them early and buffers far below them. Gates cloned by place,
  or placed with their registers, would remove the long nets below them that
  lost most.
* The repair stages touched the tree only through the 26 gate swaps, which
  moved their 780 registers 7 to 19 ps earlier and no other register by
  more than 12 ps.

Not checked
-----------

The per-net length that the routes are held to is the rectilinear spanning
length of the pins, a little longer than the Steiner length that the
estimate uses. The routed database was extracted with the kit's rules
without the sign-off run's via resistances, which read the final top's
ungated mean 5.5 ps earlier than the sign-off parasitics (764.7 against
770.2 ps). TT and FF were measured for insertion on the final top only, and
``hclk`` was not measured. No change to the tree was tried, and no timing
check was run on the skew figures beyond the arrival and skew report.
