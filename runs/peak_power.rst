Top peak power: tiles left out and SRAMs counted twice
======================================================

Three top runs on the same frozen netlist and the same power-virus workload
(``test=workload``, 6,882 cycles, clk at 0.944 ns, TT) gave three totals.
``scripts/power_breakdown.py`` (``make power-breakdown``) splits each run's
``power/instances.tsv`` by part and reads the tiles' share from the run's
own note. Every pin's activity came from the workload in all three runs
(the power check's ``annotated`` item: 100%, and ``unannotated.txt`` empty).

.. code-block:: text

   run                      7f23055 clean   1cba4bf dev (R2)   19cce91 clean
   SRAMs, Liberty                24.11            24.18             24.18
   tiles                         45.36             0.00             45.36
   clock tree                    13.52            13.63             13.66
   registers                     11.63            11.65             11.65
   rest of the top                9.02             8.10              8.26
   power.macro_mw                24.00            24.00              0.00
   total, mW                    127.64            81.57            103.11

The cells of the top agree within 1 mW across the three runs (58.3, 57.6
and 57.8 mW), so neither the netlist, the corner nor the activity source
differs, and no annotation was lost to the repair stages' renames. Two
things made the totals wrong:

* The tiles. At the top, each tile instance counts with the power of the
  tile's own sign-off run under ``build/signoff`` ('signoff help levels');
  Liberty gives the tile no power. Run R2 was made in a development build
  folder in which no tile run had been made, so its eight tiles counted
  nothing, and its note reads "the power of fakeram_256x128, lfx_tile is
  only what Liberty and power.macro_mw state". The clean runs judge the
  tile first in the same folder, and their note reads "each lfx_tile counts
  with the 5.67 mW of its own run". ``make signoff`` ran both levels side
  by side, so only the top flow's longer run put the tile's report ahead of
  the top's power step; ``signoff-top`` now waits for ``signoff-tile``
  (commit 596c85b).
* The SRAMs. ``power.macro_mw`` is added to an instance's Liberty power. The
  SRAM's Liberty view alone gives 3.01 to 3.02 mW an instance on this
  workload (2.85 mW internal, 0.13 mW leakage), which is the plan's 3 mW
  (Power grid and IR drop), and the 3.0 mW set under ``[power]`` counted each
  SRAM a second time, 24 mW over the die. The setting is gone (commit
  19cce91).

The corrected peak is 103.1 mW, from the whole sign-off run of the top in
the clean ``make signoff`` at 19cce91 (record: Release 1.2).

Report lines, before and after:

.. code-block:: text

   7f23055  power  total: 127.6 mW on the run test=workload, mode func, corner TT
                   note: each lfx_tile counts with the 5.67 mW of its own run
            ir     drop/VDD: 3.3137 % (at most 1.6), 23.2 mV at hold79006 (39.609, 204.39)
   1cba4bf  power  total: 81.57 mW on the run test=workload, mode func, corner TT
                   note: the power of fakeram_256x128, lfx_tile is only what Liberty and
                         power.macro_mw state, if anything, so power and IR drop are estimates
            ir     drop/VDD: 1.3476 % (at most 1.6), 9.43 mV at clkbuf_0_u_crossbar_u_compactor__00508_ (654.966, 87.75)
                   drop/VSS: 1.046 % (at most 1.6), 7.32 mV at clkbuf_0_u_crossbar_u_compactor__00501_ (649.782, 87.48)
   19cce91  power  total: 103.1 mW on the run test=workload, mode func, corner TT
                   note: each lfx_tile counts with the 5.67 mW of its own run
            ir     drop/VDD: 1.213 % (at most 1.6), 8.49 mV at hold82169 (649.431, 29.97)
                   drop/VSS: 0.917 % (at most 1.6), 6.42 mV at clkbuf_0_u_crossbar_u_compactor__00501_ (649.782, 87.48)

The drop at 1cba4bf was judged with no current in the tiles and 6 mW in each
SRAM. At 103.1 mW, with the tiles' 45.4 mW in place and the SRAMs at 3 mW,
the top's own drop is 1.213% on VDD and 0.917% on VSS against 1.6%, on the
grid of 1cba4bf, which later commits keep; the grid needed no change. The
worst cells still sit at the east end (x = 649 um), beside the east SRAM
column. The per-instance table (``make check-ir``) on the same run gives the
worst tile ``u_tile_7`` at 1.268% on VSS at peak and 1.584% at 1.25 times
peak, and the worst on VDD ``u_tile_0`` at 1.095% and 1.369%, against 2.4%
and 3% (estimates: they rest on the SRAM's typical-only model). At 1cba4bf
that table had read 0.483% and 0.404%, since the tiles then drew nothing.
