Release 1.1: clean make signoff and the top's last runs
========================================================

Clean make signoff at 7f23055
-----------------------------

``make -k -j 2 signoff`` ran in a clean clone at commit 7f23055 from an empty
build folder, from 22:35 to 00:11 on 21 and 22 December 2026 (about 96
minutes, both levels built side by side at 8 threads a stage). The top's
databases came out byte for byte the same as those of run U and its repair
(record: Top route: regions and grid), stage by stage from synthesis to the
final database, which shows that the flow repeats at its pinned thread
count.

The tile ended SIGNOFF PASS:

.. code-block:: text

   figures: bench_throughput_bytes_per_cycle=15.879 bench_cycles=6882 bench_burst_bytes_per_cycle=5.687
     synth_cells=42281 die_area_um2=10787 core_area_um2=10316 cell_area_um2=6286.2 wire_length_um=3.489e+05
     power_mw=5.6701 period_ns=0.943 setup_slack_ns=0.049171 hold_slack_ns=0.007773 timed_endpoints=19304
   SIGNOFF PASS lfx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top ended SIGNOFF FAIL with 24 checks passing (lock, size, design,
structure, bench, grid, placement, coverage, equiv, rtl, lvs, macros, power,
gatesim, electrical, parasitics, mutants, corners, crossings, clocks, sdc,
constrained, exceptions, levels):

.. code-block:: text

   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.000119 ns (at least 0), u_read_east.read_pointer[0]$_SDFFE_PP0P_/QN
              to u_lbuf_3.clockgate$_46/ENA; 1 of 80750 endpoints miss
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row lfx_top:drc: remove the row
   FAIL  routing      5 of 6 items passed
         fail pending/*: nothing fails under the pending row lfx_top:routing: remove the row
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.3137 % (at most 1.6), 23.2 mV at hold79006 (39.609, 204.39)
         fail drop/VSS: 3.5213 % (at most 1.6), 24.6 mV at load_slew116215 (40.419, 22.14)
   OPEN  goals        1 of 2 items passed
         fail bench_min_throughput_bytes_per_cycle: 12.087 (at least 14)
   OPEN  record       0 of 1 items passed
   figures: synth_cells=99806 die_area_um2=1.5255e+05 core_area_um2=1.4864e+05 cell_area_um2=31583
     wire_length_um=2.7933e+06 power_mw=127.64 period_ns=0.943 setup_slack_ns=-0.000119
     hold_slack_ns=0.008374 timed_endpoints=1.6214e+05
   SIGNOFF FAIL lfx_top (not signed off): 24 passed; failed: routing, ir, drc; open: slack, goals, record

The routed top has no DRC marker of its own: the deck's classes that a
stock block also breaks are not judged, and the routing and DRC checks
failed only because their pending rows no longer had anything under them.
The electrical check passed, so the scripted repair after the ECO cleared
the scan enable tree's 76 slew pins.

The project's checks that followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result at 7f23055
     - Then
   * - Scan shift through every chain, both levels' final netlists
     - pass: 4 tile chains of 1,161 flops, 67 top chains and 76,163 flops
     -
   * - Four-state reset run, final netlists
     - pass, four cases
     -
   * - Four-state reset run, RTL
     - fail: the distributor's ring and credit assertions fired on
       registers that no reset had cleared yet
     - commit 2925140 holds the design's assertions off until ``rst_n``
       has acted; all four cases pass
   * - Vt mix
     - pass: top SLVT 6.7%, tile 14.6%
     -
   * - Routed keep-outs and floorplan (``make top-check-routed``)
     - pass: 222,084 routed nets read, no top wire below M7 in a keep-out
     -
   * - Flat timing
     - stopped: the script read the tile's parasitics into the clock tree's
       trim buffers ``u_tile_N_clock_trim*``
     - commit 21b950f matches the tiles by master; on the same layout func
       at SS misses by 9.6 ps over the whole design (+33.6 ps across the
       tile boundary), hold at FF +7.8 ps, shift passes
   * - Power and drop of each tile instance
     - stopped: 16 instance names matched ``u_tile_*``
     - with commit 21b950f: pass, worst ``u_tile_7`` VSS at 1.291% at peak
       (0.889% the top's share) and 1.614% at 1.25 times (estimates)

The top's drop failed where the rails end beside the SRAM columns (x about
40 um and 620 to 680 um), with the rails joined to M7 under every third
strap pair; the average drop was 2.7 mV (0.39%). The one setup miss is a
line buffer's clock gate enable, which stands near the root of its branch.

Whole run at 1cba4bf
--------------------

Commit 1cba4bf joins the rails to M7 under every strap pair, and with commit
7d52962's SLVT swaps after the ECO the top was rebuilt from its grid stage
on (run R2 of the record Top route: regions and grid) and judged by a whole
sign-off run with ``--record``:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        39 of 42 items passed
         fail setup/func/SS: -0.020758 ns (at least 0), u_lbuf_7.stream_words[1]$_DFFE_PP_/QN
              to u_lbuf_7.clockgate$_53/ENA; 5 of 80750 endpoints miss, by 0.03715 ns in all
         fail hold/func/FF: -0.002538 ns (at least 0), u_crossbar.g_lane[1].u_lane.read_data[8]$_DFFE_PP_/QN
              to u_crossbar.g_lane[1].u_lane.queue_data[2][8]$_DFFE_PP_/D; 1 of 80713 endpoints miss
   PASS  ir           2 of 2 items passed
         (VDD 1.35%, VSS 1.05% at their worst cells)
   PASS  routing      5 of 5 items passed
   FAIL  levels       0 of 1 items passed
         fail lfx_tile: no run of its own has judged this GDS
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=99806 die_area_um2=1.5255e+05 cell_area_um2=29666 wire_length_um=2.8069e+06
     power_mw=81.565 period_ns=0.943 setup_slack_ns=-0.020758 hold_slack_ns=-0.002538
   SIGNOFF FAIL lfx_top (not signed off): 26 passed; failed: slack, levels; open: goals

Every other check passed as well (lock, size, design, structure, bench,
placement, coverage, equiv, crossings, mutants, grid, rtl, lvs, gatesim,
macros, power, parasitics, corners, exceptions, clocks, constrained, sdc).
The levels check failed because this run's build folder held a tile GDS
that the GDS merge had written again (its file carries a date) and that no
tile run in that folder had judged; in the clean run, where the tile's own
run judged its GDS, levels passed. The run wrote the top's 16 figures, which
were not committed: they hold a failing setup and hold slack, and the record
is kept for a run whose other checks pass, so ``runs/signoff.csv`` has no
row for the top.

``make check-ir`` on this run's power and drop gave:

.. code-block:: text

   instance   rail  top mV   top % tile %  peak % x1.25 %  verdict
   u_tile_0   VDD     0.60  0.086*  0.318  0.404*  0.505*  pass
   u_tile_3   VSS     0.52  0.074*  0.402  0.476*  0.595*  pass
   u_tile_7   VSS     0.57  0.081*  0.402  0.483*  0.603*  pass
   * an estimate: it rests on the SRAM's 3 mW and its typical-only model
   power and ir per instance: PASS, worst 0.483% (at most 2.4% at peak, 3% at 1.25 times)

(three of its sixteen rows; Integration, section Supplies and layers, has
all of them). The top's power read 81.6 mW here and 127.6 mW at 7f23055 on
the same netlist and workload; the cause of the difference was not
examined.

Last repair stage at 0238d32
----------------------------

Commit 0238d32 widens the stage after the ECO (record: Top route: regions and
grid, section Rail joins and the last repairs). On its layout, built from the
same routed database, the sign-off command's slack and electrical checks
(``signoff run signoff/lfx_top.toml --only slack,electrical``) read:

.. code-block:: text

   func SS  setup -0.3 ps  u_lbuf_2.u_ram.u_sram to u_lbuf_2.head_next[7]; 1 endpoint
   func FF  hold  +9.4 ps
   shift    setup +183.8 ps, hold +9.4 ps
   slew, capacitance: no pin over its limit at any corner

On the same layout the project's checks gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result at 0238d32
   * - Scan shift through every chain of both final netlists
     - pass: 67 top chains, 76,163 flops
   * - Four-state reset run, RTL and final netlists
     - pass, four cases each
   * - Vt mix
     - pass: top SLVT 6.2%, tile 14.6%
   * - Routed keep-outs and floorplan
     - pass: 210,175 routed nets read
   * - Flat timing (the slack and electrical run's parasitics)
     - func at SS: -17.8 ps over the whole design, +118.9 ps across the
       tile boundary; hold at FF +7.8 ps; shift passes
   * - ``make handoff``
     - built all nine views of each level

Commit ba7f6d5 then gives the 13 registers that capture SRAM reads within
20 ps of setup their SLVT twins. The same slack and electrical checks on its
layout read:

.. code-block:: text

   func SS  setup +0.4 ps  u_lbuf_7.stream_words[1] to u_lbuf_7.clockgate$_53 (ENA)
            next +3.3 ps   u_lbuf_2.u_ram.u_sram to u_lbuf_2.head_next[7]
   func FF  hold  +9.4 ps
   shift    setup +183.8 ps, hold +9.4 ps
   slew, capacitance: no pin over its limit at any corner
   figures: period_ns=0.943 setup_slack_ns=0.000356 hold_slack_ns=0.009447

That run's slack check still failed on the pending list, whose row for the
top's slack had nothing under it any more; commit e08866c removes the row.

No whole sign-off run of ba7f6d5 (or of 0238d32) was made, so release 1.1
has no SIGNOFF verdict for the top at its last commit; the figures of the
project's checks above are those of the layout of 0238d32.
