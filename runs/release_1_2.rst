Release 1.2: clean make signoff with the top's record
=====================================================

Clean make signoff at 19cce91
-----------------------------

``make -k -j 2 signoff SIGNOFF_TOP_FLAGS=--record`` ran in a clean clone at
commit 19cce91 from an empty build folder, from 02:45 to 04:45 on 22
December 2026 (two hours: the tile to GDS and views in 2 minutes, the top
flow from synthesis to GDS in 27 minutes, the tile's sign-off run in 31
minutes beside it, then the top's sign-off run in 86 minutes, then the
project checks). The top now waits for the tile's run (commit 596c85b),
because its power counts each tile with that run's figure and its levels
check reads that run's verdict. The top's final netlist, DEF and databases
came out byte for byte the same as those of run R6 (commit ba7f6d5), whose
flow inputs are the same; only the GDS files differ, by their dates.

The tile ended SIGNOFF PASS:

.. code-block:: text

   figures: bench_throughput_bytes_per_cycle=15.879 bench_cycles=6882 bench_burst_bytes_per_cycle=5.687
     synth_cells=42281 die_area_um2=10787 core_area_um2=10316 cell_area_um2=6286.2 wire_length_um=3.489e+05
     power_mw=5.6701 period_ns=0.943 setup_slack_ns=0.049171 hold_slack_ns=0.007773 timed_endpoints=19304
   SIGNOFF PASS lfx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top ended SIGNOFF OPEN, with the throughput goal as its only open item,
and wrote its 16 figures to ``runs/signoff.csv`` (commit e5cc6f0):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
         note: each lfx_tile counts with the 5.67 mW of its own run
   PASS  drc          3 of 3 items passed
         note: the deck ran on 318 of the die's 1587 windows; --seed draws others
         note: 517107 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        1 of 2 items passed
         fail bench_min_throughput_bytes_per_cycle: 12.087 (at least 14) [open: ...]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=30402 wire_length_um=2.8208e+06 power_mw=103.11 period_ns=0.943
     setup_slack_ns=0.000356 hold_slack_ns=0.009447 timed_endpoints=1.6214e+05 exceptions=16
   SIGNOFF OPEN lfx_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The 28 passed checks are lock, size, design, structure, bench, placement,
coverage, crossings, equiv, rtl, lvs, gatesim, grid, mutants, electrical,
parasitics, slack, corners, power, drc, macros, ir, exceptions,
constrained, clocks, sdc, routing and levels. Their main items:

.. code-block:: text

   setup/func/SS   +0.356 ps, on a line buffer's clock gate enable
   hold/func/FF    +9.447 ps
   ir              drop/VDD: 1.213 % (at most 1.6), 8.49 mV at hold82169 (649.431, 29.97)
                   drop/VSS: 0.917 % (at most 1.6), 6.42 mV at clkbuf_0_u_crossbar_u_compactor__00501_ (649.782, 87.48)
   power           total: 103.1 mW on the run test=workload, mode func, corner TT
   lvs             0 shorts; asap7 has no LVS deck: metal and vias traced to the cells' pins
   routing         0 of 210299 signal nets open, 0 violations, 0 shorts
   clocks          port_skew/func/SS/clk 28.1 ps (at most 47.15); clock pin slew 33.8 ps (at most 60)
   mutants         27 of 30 caught, control 17 of 20
   coverage        lines 100 % (1780 of 1780), branches 99.868 % (759 of 760)
   equiv           not a full proof: 65 of 118964 compare points rest on 20000 random cycles

The drc check judged a sample of the top's windows, as its note says; the
whole die was not run through the deck.

Project checks
--------------

``make signoff`` ran the project checks on the same build after both
sign-off runs:

.. code-block:: text

   scan shift: PASS, 4 chains of lfx_tile, 4644 flops
   scan shift: PASS, 67 chains of lfx_top, 76163 flops
   reset check: PASS, 4 cases        (RTL, and the final netlists of both levels)
   vt mix: PASS                      (tile SLVT 14.6%, top 6.2%, at most 32%)
   power and ir per instance: PASS, worst 1.268% (at most 2.4% at peak, 3% at 1.25 times)
   check_top_floorplan: pass         (210175 routed nets read, no top wire below M7 in a keep-out)
   flat timing, func at slow: FAIL, setup slack is negative
      setup: worst slack 118.9 ps across the tile boundary, -17.8 ps over the whole design

The flat timing script at 19cce91 counted the stream outputs' budgets from
their reference register's early clock arrival, where sign-off counts the
late one (record: Flat timing against the sign-off's port budgets). The
fixed script (commit bc6cf99), run by hand on this build's sign-off
folders with ``make check-flat`` at four threads, reads:

.. code-block:: text

   func,  slow: setup 121.0 ps across the tile boundary, -0.3 ps over the whole design; hold 51.8 and 22.9 ps
   func,  fast: setup 372.9 and 178.2 ps; hold 17.8 and 7.8 ps
   shift, slow: setup 6526.3 and 183.8 ps; hold 51.8 and 22.9 ps
   shift, fast: setup 6712.8 and 510.7 ps; hold 17.8 and 7.8 ps
   flat timing, func at slow: FAIL, setup slack is negative

The -0.3 ps is the line buffer clock gate enable that sign-off meets by
0.356 ps; it stays listed in ``signoff/pending``. ``make power-breakdown``
was added after 19cce91 and was run by hand on this build's sign-off
folders (record: Top peak power).

Per-instance drop
-----------------

.. code-block:: text

   power at TT on the run test=workload: top 103.1 mW* in all, each tile at its own run's 5.670 mW
   supply 0.7 V; the tile's own worst drop: VDD 0.318%, VSS 0.402%
   instance   rail  top mV   top % tile %  peak % x1.25 %  verdict
   u_tile_0   VDD     5.44  0.777*  0.318  1.095*  1.369*  pass
   u_tile_3   VSS     5.96  0.851*  0.402  1.253*  1.566*  pass
   u_tile_5   VSS     5.88  0.841*  0.402  1.242*  1.553*  pass
   u_tile_7   VDD     5.36  0.766*  0.318  1.083*  1.354*  pass
   u_tile_7   VSS     6.06  0.866*  0.402  1.268*  1.584*  pass
   * an estimate: it rests on the SRAM's 3 mW and its typical-only model

The whole table is in Integration, section Supplies and layers.

Open
----

* Throughput goal (``signoff/pending``): lowest 12.087 against 14.0.
* Flat timing (``signoff/pending``, key ``flat_timing``): -0.3 ps in func at
  SS on the clock gate enable above.
* Clock skew (``signoff/pending``, key ``clock_skew``): the tree misses 30 ps
  between registers that exchange data (record: Top clock tree as built and
  as routed).

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of 2295d99, the commit that states
release 1.2, with an empty home folder, in 782 seconds (exit 0), while
another sign-off run used the machine.
