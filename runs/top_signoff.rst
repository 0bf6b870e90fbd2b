Top whole sign-off run
======================

The sign-off command ran whole on the routed top at commit f57dfb0, with
the frozen RTL and the layout of the record Top routed with overflow. Its
verdict was SIGNOFF FAIL, with 12 checks passing:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   OPEN  size         1 of 2 items passed, 88 s
   PASS  structure    7 of 7 items passed, 134 s
   PASS  design       14 of 14 items passed, 137 s
   PASS  placement    4 of 4 items passed, 142 s
   PASS  grid         7 of 7 items passed, 232 s
   PASS  bench        16 of 16 items passed, 234 s
   PASS  macros       11 of 11 items passed, 289 s
   FAIL  crossings    1 of 2 items passed, 292 s
   ERROR parasitics   0 of 1 items passed, 359 s
   ERROR slack        0 of 1 items passed, 359 s
   ERROR clocks       0 of 1 items passed, 359 s
   ERROR electrical   0 of 1 items passed, 359 s
   ERROR sdc          0 of 1 items passed, 359 s
   ERROR constrained  0 of 1 items passed, 359 s
   ERROR corners      5 of 6 items passed, 359 s
   ERROR exceptions   0 of 1 items passed, 359 s
   PASS  equiv        6 of 6 items passed, 361 s
   PASS  coverage     3 of 3 items passed, 363 s
   ERROR power        0 of 1 items passed, 1014 s
   ERROR ir           0 of 1 items passed, 1014 s
   PASS  gatesim      24 of 24 items passed, 1238 s
   PASS  mutants      2 of 2 items passed, 1245 s
   PASS  rtl          7 of 7 items passed, 1374 s
   FAIL  lvs          5 of 7 items passed, 1676 s
   FAIL  routing      2 of 43 items passed, 2821 s
   FAIL  drc          3 of 16 items passed, 3344 s
   FAIL  levels       0 of 1 items passed, 1 s
   OPEN  goals        0 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL lfx_top (not signed off): 12 passed; failed: crossings, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, 

The function checks pass on the top as on the tile: all sixteen bench items,
coverage of 100% of lines and branches, 28 of 30 mutants (18 of 20 in
control), the gate-level simulation, RTL against the netlist and the
netlist's equivalence. The floorplan checks pass too: placement, the grid
from the bumps, the macros and the structure of the netlist.

The layout checks fail on the route. The router's own count was 138,743
violations and the deck's 138,476, most of them spacing on M4 and M5 at the
mouths of the SRAM columns; layout versus netlist found 1,731 shorts, VDD to
VSS among them, and 58 open nets. The extraction of that layout wrote a net
with an empty connection section (net 11168 of the SPEF), which the timer
refuses (STA-1670), so parasitics, slack, clocks, electrical, sdc,
constrained, corners, exceptions, power and IR could not be judged and stand
as errors. The design counts 87,611 placed cells and 49,801 logic cells
(size stays open on the locked limit of 42,000), and 87.5% of the rows are
filled.

The crossings check found 1,223 crossings with no entry in the configuration.
Entries for the handshake's synchronizers, both resets and the held request
and response data were added after the run, and the crossings check alone
then passed all 7 items (commit 39b8c62). The levels check failed because
the tile's passing run (Tile sign-off record) had been overwritten in the
build folder by a run that was stopped, so no tile run stood beside the
tile's GDS when the top was judged. The record check has no row for the top,
which gets one only from a run whose other checks pass.
