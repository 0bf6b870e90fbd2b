Tile first synthesis
====================

The tile was synthesized alone at SS with LVT and SLVT cells, clock gating on
the ICG cell, kept registers and the scan-twin flop only, against a 943 ps
clock with 30 ps uncertainty and 5% derate.

.. list-table::
   :header-rows: 1

   * - ``NFA_STATES``
     - Cells
     - Registers
     - Cell area
     - Path report slack
     - SLVT
   * - 64
     - 46,580
     - 5,699
     - 6,241 um2
     - -43.0 ps
     - 12.5%
   * - 48
     - 35,676
     - 4,643
     - 4,855 um2
     - -22.3 ps
     - 10.6%

By module at 64 states, the NFA took 36,765 cells, the tables 7,140, field
selection 1,387, the two classifiers 1,266 and the two reach lookups 1,131.
The NFA costs about 570 cells a state, against the plan's estimate of 300,
because each state carries three 12-bit offsets (the match start was added
for the leftmost-greedy fix) and chooses among up to four candidates twice a
cycle.

``NFA_STATES`` was set to 48, the accepted size nearest the planned 25,000
cells. The tile remains 43% over the estimate. The function was neither cut
nor padded to meet it, and the figure is reported as it stands.

The worst paths start at a structure-flag register of the tables that drives
16 to 28 pins unbuffered and run through both byte steps into the tags. The
synthesis tool's layout estimate met the clock by 1 to 2 ps. Placement
buffering was expected to clear the path report's miss, and it did (see the
tile's routed run).
