Tile sign-off record
====================

The tile was rebuilt from its unchanged RTL after the synthesis script
changed for the top, with the layout flow on eight threads. It came out with
the same 45,349 placed cells. Its whole sign-off run then passed every check
but the record, which it wrote to ``runs/signoff.csv``, and the run after
it, at commit 9d4c7f7 with the testbench's new cases, passed all 27 checks
that apply:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  structure    6 of 6 items passed, 87 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  crossings    2 of 2 items passed, 189 s
   PASS  bench        15 of 15 items passed, 241 s
   PASS  equiv        5 of 5 items passed, 241 s
   PASS  coverage     3 of 3 items passed, 258 s
   PASS  rtl          5 of 5 items passed, 389 s
   PASS  lvs          7 of 7 items passed, 443 s
   PASS  parasitics   3 of 3 items passed, 486 s
   PASS  electrical   13 of 13 items passed, 486 s
   PASS  corners      11 of 11 items passed, 488 s
   PASS  slack        30 of 30 items passed, 488 s
   PASS  routing      5 of 5 items passed, 548 s
   PASS  drc          3 of 3 items passed, 953 s
   PASS  gatesim      24 of 24 items passed, 1426 s
   PASS  mutants      2 of 2 items passed, 1600 s
   PASS  exceptions   3 of 3 items passed, 1755 s
   PASS  constrained  19 of 19 items passed, 1755 s
   PASS  clocks       10 of 10 items passed, 1755 s
   PASS  sdc          20 of 20 items passed, 1756 s
   PASS  power        3 of 3 items passed, 1929 s
   PASS  ir           2 of 2 items passed, 2023 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lfx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous whole run
     - This run
   * - Setup slack, SS
     - +45.9 ps
     - +45.9 ps
   * - Hold slack, FF
     - +10.1 ps
     - +10.1 ps
   * - Static IR drop (worst rail)
     - 0.44%
     - 0.44% (VSS, 3.06 mV; VDD 0.39%)
   * - Power (workload, TT)
     - 5.31 mW
     - 5.31 mW
   * - Port register skew at SS
     -
     - 9.6 ps (limit 47.2 ps)
   * - Mutants, all and control
     - 15 of 30, 17 of 20
     - 29 of 30, 17 of 20

The layout checks ran their decks on sampled windows of the die (36 of 120
for DRC), as the sign-off command does at this size, so a rule broken only
outside those windows would not have been seen.
