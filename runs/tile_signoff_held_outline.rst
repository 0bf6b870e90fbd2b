Tile whole sign-off on the held outline
=======================================

The tile was rebuilt from an empty build folder at commit cfd47e1, with its
floorplan holding the outline of the first freeze (146.880 x 73.440 um) in
place of deriving it. The whole sign-off run with ``--record`` started at
commit 8d37d96, whose tile inputs are the same, and ended SIGNOFF PASS in
5,690 s on four cores. The figures it wrote to ``signoff.csv`` equal the
earlier record line for line, so the file did not change.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 3379 s
   PASS  drc          3 of 3 items passed, 4768 s
   PASS  gatesim      24 of 24 items passed, 5132 s
   PASS  mutants      2 of 2 items passed, 5690 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS lfx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS
     - +49.2 ps
   * - Hold slack at FF
     - +7.8 ps
   * - Synthesized cells
     - 42,281 (as counted by the size check)
   * - Die area
     - 10,787 um2
   * - Power at TT on the workload
     - 5.627 mW
   * - Bench rate
     - 13.581 bytes per cycle (the tile's own bench)

The mutants check passed its bars but four mutants survived, and each still
needs a better test. In the draw of all logic a bit of the skip-against-self
order comparison of one NFA state (``lfx_nfa_state``, ``skip_ce > self_ce``)
stuck at 0 went unseen. In the control draw three stuck conditions in
``lfx_tile`` survived: the result valid register's reset, the ``closed_q``
condition of the result start, and the ``line_valid_q`` condition of the
position counter. The deck ran on 36 of the die's 120 windows, as the DRC
check draws them.
