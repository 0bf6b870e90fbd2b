Clean make signoff on the frozen RTL
====================================

``make -k signoff`` ran from an empty build folder in a clean clone at
commit 1e818d9, the frozen RTL with the unfenced top floorplan. The tile was
built to GDS and views once at commit 88a8f9e of the same clone, whose tile
inputs are the same, and its whole sign-off run and the top's layout ran at
1e818d9.

The tile's run ended SIGNOFF FAIL with 26 checks passing. Two failed.

.. code-block:: text

   fail synth/test=tput128: fails from seed1, seed2, ones: %Error: lfx_tb_sink.sv:208:
     Assertion failed in lfx_tb.u_sink: m_axis_tkeep is not contiguous from byte 0
   fail bench_throughput_bytes_per_cycle: 15.879, recorded as 13.581 (within 0.272)
   SIGNOFF FAIL lfx_tile (not signed off): 26 passed; failed: gatesim, record

The gate-level runs start every register at ones or at random. At 0 ns,
before any reset, the top's RTL around the tile's netlist drove
``m_axis_tvalid`` high with a random ``m_axis_tkeep``, and the output sink's
checks, whose window followed a reset model that takes the same random
start, were already on. With that fixed, the design's own assertions (the
value converter's pointers, a fetch lane's queue count) fired at 0 ns for the
same reason. Commits 3fc9573 to ca9a211 hold the sink's checks and the
design's assertions off until ``rst_n`` has acted once, and give the bench's
clocks and reset-tracking flags their start values in their declarations,
so no wait reads a net before its assignment has run. A build with random
register starts then passed ``tput128`` from seeds 1 to 4 and from all ones.

The record check failed because the tile's bench is the top's bench around
the tile, and its figures follow the revised top: the tile's recorded
13.581 bytes per cycle is the first freeze's, and the burst figure is new.
A whole run with ``--record`` writes them.

The top placed and built its clock tree as in the run of commit 1c98dd2,
and its detailed route stopped at the router's one-hour limit with 1,410
violations, against 1,155 when it ran alone. The machine was shared with the
tile's sign-off run, so the router reached fewer iterations in its hour.
make then deleted the unfinished database, and the top's sign-off run and
the project checks did not run.

.. code-block:: text

   Check routed: fail, nets are not routed
   Check route_violations: fail, 1410 violation(s) of design rules
   make: *** Deleting file 'build/lfx_top/8_route.odb'
   make: Target 'signoff' not remade because of errors.

Tile after the fixes
--------------------

The tile's whole sign-off run with ``--record`` on the same build, at commit
ca9a211, ended SIGNOFF PASS with 27 checks passing in 1,113 s on twelve
cores. Its gate-level runs passed from every seed, and it wrote the tile's
figures to ``signoff.csv``: the bench figures of the revised top's bench
(15.879 bytes per cycle, burst 5.687) and 5.670 mW of workload power, with
every layout figure unchanged.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 837 s
   PASS  mutants      2 of 2 items passed, 1046 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lfx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

CI
--

``.ci/run`` ran in a clean clone at commit b129c66 with an empty ``HOME``
and passed in 648 s, and again at commit e3bca8a, after the bench's last
reset fix, in 576 s. It runs the model tests (105), the function checks of both
levels (lock, design, bench, coverage, mutants), the tile through global
placement with its equivalence and floorplan checks, the early constraint
checks of both levels, and the top through placement with its outline,
floorplan and scan check.
