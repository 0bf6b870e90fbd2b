Final layout checks
===================

The layout of the third RTL freeze (commit 3b50cde) is the final one: no
RTL, constraint or flow file has changed since. This record gives the whole
sign-off run on the testbench as it now stands (the AHB-Lite wait-state
check of commit 5b1c442 among it) and the project's own checks on that
layout, which the whole run of commit 3588eaf (record: Input path stop and
partial words) did not finish.

Runs
----

* A clean clone of commit 8ff8406 with an empty build folder, ``make -k -j
  2 signoff SIGNOFF_TOP_FLAGS=--record``: both levels from RTL to GDS, both
  sign-off runs and the project checks, which all passed. The layout it
  built equals the one of 3588eaf: the sign-off figures of both levels and
  the branch report are the same to the last digit, and ``runs/signoff.csv``
  took the top's figures unchanged.
* In that build: ``make top-clock-branches``, ``make handoff``, ``make
  top-picture`` and the tile's sign-off run again with ``--record``, which
  ended SIGNOFF PASS (27 passed, the record check not applicable as it
  wrote the figures) and wrote the tile's figures to ``runs/signoff.csv``
  from this layout: all as before but the bench's burst rate of the
  ``starve`` run's second case, 5.723 in place of the second freeze's
  5.687.
* An earlier clean clone of commit 4bc7756 ran the same targets up to the
  top's sign-off, which was stopped when the machine ran out of memory while the
  run above worked beside it. Its project checks and branch report gave the
  same figures; none of its verdicts is used.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lfx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_min_throughput_bytes_per_cycle: 12.087 (at least 14) [open: lowest 11.211 on tputmix ...]
   SIGNOFF OPEN lfx_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

   slack setup/func/SS | 0.01959 ns (at least 0), u_distributor.seg_in_beat$_SDFFE_PP0P_/QN to u_distributor.write_at[5][8]$_SDFFE_PP0P_/D
   slack hold/func/FF | 0.010495 ns (at least 0), u_crossbar.g_lane[0].u_lane.flight_data[12][87]$_DFFE_PP_/QN to u_crossbar.g_lane[0].u_lane.flight_data[13][25]$_DFFE_PP_/SI
   drop/VDD | 1.0729 % (at most 1.6), 7.51 mV at clkbuf_16_14__f_clk (674.73, 93.69)
   drop/VSS | 0.90071 % (at most 1.6), 6.3 mV at hold115262 (39.879, 201.96)
   mutants all | 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   mutants control | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The tile's setup is +49.2 ps and its hold +7.8 ps. The top's survivors are
mutants 2, 17 and 19 of all and 91 and 100 of the control mutants, as on
the earlier runs. The lock check passed at both levels.

Project checks
--------------

.. code-block:: text

   scan shift: PASS, 4 chains of lfx_tile, 4644 flops
   scan shift: PASS, 67 chains of lfx_top, 76245 flops
   vt mix: PASS            (SLVT: tile 14.6% of 46,165 cells, top 5.5% of 200,793)
   lfx_top, mode func, corner slow: setup worst slack 98.2 ps across the tile boundary, 19.1 ps over the whole design
   lfx_top, mode func, corner fast: hold worst slack 21.9 ps across the tile boundary, 7.8 ps over the whole design
   power and ir per instance: PASS, worst 1.266% (at most 2.4% at peak, 3% at 1.25 times)
   check_top_floorplan: pass    (routed: every keep-out free of top cells and wires below M7)

The shift mode reads +189.5 ps setup at SS and +7.8 ps hold at FF flat. The
reset checks (RTL and both final netlists) passed. The top's chains on
``clk`` are 34 of 1,147 to 1,148 flops, the tiles' four of 1,161, and the
``hclk`` chain 94.

The power breakdown at TT on the workload run, 101.72 mW in all (estimate:
the SRAMs' figure rests on their 3 mW and typical-only model):

.. code-block:: text

   part                cells  internal  switching  leakage    total  mW
   SRAMs                   8     22.81       0.28     1.03    24.12
   tiles                   8     25.40      18.88     1.08    45.36
   clock tree           5376      5.66       6.97     0.02    12.65
   registers           39095     11.36       0.26     0.11    11.73
   rest of the top    652678      2.50       5.01     0.34     7.85

The worst instance drop is ``u_tile_7`` on VSS, 1.266% at peak and 1.583%
at 1.25 times peak; the worst on VDD ``u_tile_0``, 1.087% and 1.359%
(Integration, section Supplies and layers).

``make handoff`` built all 13 files of each level.

At the floorplan stage the tile's held die is at 57.6% utilization and the
top's held outline at 52.0%. After placement ``make tile-check`` reads
59.3% beside the keep-out and ``make top-check`` 59.1% beside the tiles,
with the middle channel 11.88 um, and both pass.

Placement
---------

The flow's placement stage read -76.8 ps of setup (TNS -1,011 ps), on
reads of crossbar lane 0's ``read_data[49]`` into its value converter's
``chunk`` registers, against the plan's placed target of about -47 ps. The
path runs through five buffers, three gates (AO21, AND4, AND3) whose nets
carry about 14 fF and slew by 190 ps, and four more buffers. The clock tree
stage read -14.2 ps, the route -110.6 ps before the ECO, the ECO +7.4 ps
and the last repair +18.1 ps, and sign-off +19.6 ps. The miss is listed in
Integration, section Limits.


Clock tree
----------

``make top-clock-branches`` read the tree at the clock tree stage on the
placement estimate and on the final database with the sign-off command's
parasitics, at SS, TT and FF. Its arrival and skew report at SS:

.. code-block:: text

   sinks of clk                        count   min ps  mean ps   max ps  span ps
   top registers, ungated               5484    718.8    742.4    777.7     58.9
   top registers, gated                33517    704.0    747.2    775.6     71.6
   SRAM clock pins                         8    708.9    733.3    764.8     56.0
   tile registers (pin + insertion)        8    732.9    741.7    755.6     22.7

   boundary paths (max): 3240, skew -30.7 to 39.3 ps, 279 over 30 ps
     worst 39.3 ps from u_tile_1/res_end[51] to u_lbuf_1.head_end[51]$_DFFE_PP_/D
   cross paths (max): 10732, skew -46.2 to 48.7 ps, 2179 over 30 ps
     worst 48.7 ps from u_crossbar.g_lane[0].u_lane.read_data[95]$_DFFE_PP_/QN to u_crossbar.g_lane[0].u_lane.queue_data[5][95]$_DFFE_PP_/D

   SRAMs off their offset by more than 15 ps: 3 of 8 (worst 56.6 ps, u_lbuf_3.u_ram.u_sram)

At the clock tree stage, on the placement estimate, the spans were 20.8 ps
(ungated) and 32.0 ps (gated), no boundary pair was over 30 ps (at most
15.3 ps) and no cross-die pair either (at most 28.6 ps of 10,032). The
insertion delay, the mean arrival at the ungated registers, is 742.4 ps at
SS, 548.7 ps at TT and 438.3 ps at FF; 14 to 19 buffers reach every
register, and 11 to 13 with a trim buffer reach each tile's clock pin.

The miss comes after the route. The registers' arrivals rose by 16.2 ps on
average (11.7 ps on the long nets, whose routed delay is above the
estimate, and 5.4 ps in the buffers), and unevenly by place:

.. code-block:: text

   place                    registers  mean then  mean now   change  span then  span now
   middle channel east           2844      730.2     755.4    +25.2       31.2      43.6
   south strip east              8553      730.6     754.9    +24.3       27.1      36.6
   south strip west              7528      729.4     751.6    +22.2       22.1      48.1
   middle channel west           2559      730.0     748.2    +18.1       30.2      64.7
   east end                      1687      729.5     746.1    +16.5       16.3      19.7
   north strip east              6328      729.9     744.3    +14.4       29.6      59.3
   west end                      1501      730.0     734.6     +4.6       23.6      31.3
   north strip west              8001      731.2     733.0     +1.8       18.6      49.1

A pair whose two registers lie in places that moved by different amounts
gains that difference as skew.

Each SRAM is tapped from a tree buffer within 50 um at the mean arrival of
its registers plus its offset. The offsets, from the read and write setup
slacks on the placed design at the clock tree stage, are 0 for seven SRAMs
and 14.4 ps for ``u_lbuf_7``, whose write slack there was 30.7 ps. Three
SRAMs found no buffer within 50 um that arrived as late as their registers
and were clocked early at the tree already: ``u_lbuf_1`` by 18.8 ps,
``u_lbuf_2`` by 24.3 ps and ``u_lbuf_3`` by 27.7 ps, with taps 48.3, 49.4
and 41.7 um away. Their short legs then stayed put while their registers
rose, so on the final layout they are 40.3, 38.7 and 56.6 ps early. Their
reads and writes still meet setup at SS and hold at FF (Integration, section
Clocks).

These are listed in ``signoff/pending`` under ``clock_skew``. A trim of the
tree on the extracted layout, which would need a flow change and a new
layout run, was not tried.
