Top route: regions and grid
===========================

The frozen top (RTL at 8283757) placed within its target on the unfenced
floorplan of 1c98dd2, but its detailed route stopped at the one-hour limit
with about 1,000 to 1,400 violations in the east half of the middle channel.
These runs judge the plan's revision for the route: every unit in a region
from the data flow, and a grid sized from the IR budget. All ran at 8
threads on the held outline (die 689.040 x 221.400 um) with the frozen
netlist; the measurements of the old layout are in ``top_region_demand.rst``.

Regions
-------

The floorplan script now prints a table of the regions (``regions.tcl``):
each unit's region sized from its cells with scan flops at 60%, and for each
region edge the wires that leave through it against the tracks that the grid
and the macros leave there, with a mark where they pass 70%. Over a tile
only M6 and M7 are free, over an SRAM M5 to M7. The first table showed one
cause that no placement could meet: the compactor reads every entry of both
lanes' output queues, about 3,400 wires a lane, so with the lanes in two
strips 3,427 wires would cross a tile row into a region 57 um wide. The
queues (``queue_data``, ``queue_lanes``, the converter's ``fifo_*``) were
then given to the compactor's region, and only their write buses leave the
lanes. The table of the regions as the plan lists them, from commit d9fd551:

.. code-block:: text

   region                 cells   area um2   box                               rows um2  density
   line_buffers_nw         7031       1617     41.04 190.08  137.38 219.24       2705      60%
   distributor             6229        968    137.38 190.08  194.83 219.24       1613      60%
   line_buffers_sw         7023       1617     41.04   2.16  137.38  31.32       2705      60%
   line_buffers_ne         7944       1883    536.11 190.08  648.00 219.24       3142      60%
   planner                 6985       1103    470.45 190.08  536.11 219.24       1844      60%
   line_buffers_se         7938       1882    536.11   2.16  648.00  31.32       3142      60%
   compactor              13067       3448    331.34   2.16  536.11  31.32       5750      60%
   lane_0                 15145       3094    286.42 190.08  470.45 219.24       5168      60%
   lane_1                 15109       3095    147.31   2.16  331.34  31.32       5168      60%
   port_west               2680        543      2.16  86.16   41.04 133.92       1737      31%
   port_east               4167        774    648.00  86.16  686.88 133.92       1737      45%
   cross_die_stages        1110        257    322.49 104.76  366.55 116.64        428      60%
   edges over 70% of their tracks:
   line_buffers_nw      south     882    1018    87%   tile
   distributor          south     751     607   124%   tile
   line_buffers_sw      north     923    1018    91%   tile
   line_buffers_ne      south     921    1183    78%   tile
   planner              south     918     694   132%   tile
   line_buffers_se      north     918    1183    78%   tile
   end column west,north    1325    1172   113%   wires past the middle of the tile row beside it
   end column east,south     997    1172    85%   wires past the middle of the tile row beside it

The estimate is coarse: a wire counts against the edge that faces its other
pins, not the path that the router finds, and cells outside any region are
not counted. It was judged against placement and global route below.

.. list-table::
   :header-rows: 1

   * - Run
     - Regions
     - Placed WNS
     - Clock tree WNS, hold
     - Global route
   * - A
     - all fenced as listed, middle channel at 25% outside the
       cross-die stages, density 0.62
     - -341.2 ps (``u_lbuf_6`` grant logic into ``u_read_east``)
     - -101 ps (not kept)
     - 65% of the die over capacity, 705,883 tracks over 115%, up to
       2391% near (41.0, 102.6)
   * - B
     - as A, read ports in the middle channel at their end of the array
     - -250.3 ps (``u_crossbar.u_packer`` read slot into ``m_axis_tdata``,
       ``u_lbuf_2`` into ``u_read_east``)
     - not run
     - not run
   * - C
     - as B, only the crossbar's units and the cross-die stages fenced
     - -101.4 ps (inside ``g_lane[1]``, stretched along 184 um of strip)
     - not run
     - not run
   * - U
     - none fenced, density 0.55
     - -37.7 ps
     - -59.9 ps, +5.9 ps (``east_rst_n`` into ``m_axis_tvalid``)
     - one gcell edge short; detailed route: no violations

Fenced, each line buffer's grant and valid logic into its group read port is
a deep combinational path (about 20 cells), and the port in the band is
about 100 um from the buffers in the strips, so A missed by 341 ps. The
unfenced placer keeps each group's buffers and port together near its end.
In A the global route asked for far more than the die holds: the fences put
each unit's whole traffic through the few edges that the table marks. The
regions are therefore printed and judged at every floorplan but not made
fences (``region_fences 0``).

Grid
----

The old grid had three VDD and VSS pairs of 0.544 um M7 straps in every
10.224 um strap pitch, and a via stack from the M2 rails to M7 under every
strap in every row. The stacks took the M3 and M5 tracks under the straps
and, at each rail, a horizontal M4 and M6 track across every strap column.

Each tile draws about 8 mA at peak, so one VDD and VSS pair per pitch (about
14 pairs over a tile, each with its via array to the tile's M6 pins) carries
it; three pairs took about a third of M7 over the tile rows. The rails
carry only the top's own cells, spread over some 158,000 um of row, so they
need few feeds. The grid now has one pair per pitch, and the rails join M7
only under every third pair (``rail_join_every 3``: 46 strap columns keep
their stacks, 73,920 stack shapes go). The per-instance IR table on the
routed top judges it.

With the grid thinned and no fences (run U, commit d9fd551), the global
route had one gcell edge short of tracks where the old grid had 4,169
tracks over 115% and 10% of the die over capacity (178% at the worst gcell,
508.4, 95.8). The detailed route went from 20,024 violations in its first
iteration to none in its sixth, in a few minutes, where the old grid's
stopped at its one-hour limit.

Clock gates and reset copies
----------------------------

After the clock tree of 1c98dd2 the worst paths were the clock gate enables
of ``u_lbuf_6`` and ``u_lbuf_7`` and the east reset copy into
``m_axis_tvalid`` (-72.9 ps), and 44 clock gates stood under the failed
route's worst places in the middle channel. On the thinned grid unfenced
(run U) the tree's worst path was the reset copy into ``m_axis_tvalid``
(-59.9 ps). Three runs moved cells after global placement, before repair:
each clock gate toward the middle of the registers that it gates, and the
west and east reset copies beside ``s_axis_tready`` and ``m_axis_tvalid``.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock gates moved
     - Placed WNS
     - Clock tree WNS
     - Final WNS at SS (flow's extraction)
   * - U
     - none, reset copies left where placed
     - -37.7 ps
     - -59.9 ps (``east_rst_n`` into ``m_axis_tvalid``)
     - see below
   * - U2
     - all 1,145 to the middle of their registers
     - -72.5 ps
     - -101.5 ps (``u_lbuf_7`` enable into its gate)
     - -107.3 ps, TNS -12.3 ns
   * - U3
     - 701 to within 15 um of it
     - -58.6 ps
     - -110.0 ps (``u_lbuf_7`` enable)
     - stopped after the first repair rounds (-60.8 ps)
   * - U4
     - 341 to within 50 um of it
     - -75.8 ps
     - -132.9 ps (``u_lbuf_2`` SRAM read into ``head_next``)
     - -153.3 ps, TNS -22.3 ns

A gate's enable has less than a cycle from its register to the gate, which
the tree then feeds early, so a gate moved toward its registers lengthened
the enables that the placer had kept short; the reset copies at the ports
left the fan-out of each copy to repair. Every move cost more than it gained,
so the placement keeps neither, and the ECO closes the reset copy's path on
the routed layout instead. The gates' enables would need a register stage of
their own in the line buffer to stand beside their registers, which is an
RTL change.

Before and after, by region
---------------------------

``scripts/region_report.tcl`` read the clock tree database of 1c98dd2 (old
grid, record Top region demand) and of run U (thinned grid, commit d9fd551,
the same netlist and the same unfenced placement settings). Signal usage over
the tracks left free:

.. list-table::
   :header-rows: 1

   * - Region
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - middle channel, east half
     - 88% / 80%
     - 66% / 38%
     - 89% / 86%
     - 61% / 32%
     - 92% / 89%
     - 65% / 36%
   * - south strip, east part
     - 83% / 71%
     - 69% / 35%
     - 86% / 82%
     - 65% / 31%
     - 84% / 85%
     - 53% / 28%
   * - channel between tiles 0 and 1
     - 3% / 1%
     - 94% / 52%
     - 9% / 5%
     - 91% / 52%
     - 22% / 13%
     - 89% / 50%
   * - channel between tiles 6 and 7
     - 7% / 3%
     - 87% / 70%
     - 15% / 11%
     - 83% / 67%
     - 31% / 27%
     - 84% / 69%

Share of each layer's track length that the grid takes in the strips, and in
brackets the share of tracks that it cuts at least once:

.. list-table::
   :header-rows: 1

   * - Grid
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - three pairs, stacks under every strap (1c98dd2)
     - 13.8% (14%)
     - 1.9% (32%)
     - 4.9% (32%)
     - 3.3% (34%)
     - 8.2% (54%)
     - 37.4% (38%)
   * - one pair, stacks under every third (d9fd551)
     - 13.8% (14%)
     - 0.2% (3%)
     - 0.5% (32%)
     - 0.3% (3%)
     - 0.8% (54%)
     - 12.3% (12%)

The vertical layers gained most: M3 and M5 are no longer cut under every
strap, and M7 keeps 88% of its tracks. The horizontal layers stay the
busiest (M4 and M6 at 80% to 89% of their free tracks in the middle channel's
east half and the south strip), but each of their tracks now meets a stack
only every third strap column, which a wire passes with a short jog; the
detailed router cleared them.

Repair on the routed top
------------------------

The ECO stage repairs setup, hold and slew on the extracted layout in rounds
that keep only what gains, first with the functional constraints (hold
margin 12 ps), then with the shift constraints. On run U the functional
rounds ended at +6.3 ps by their own estimate, but the shift round, aiming
at the same 12 ps of hold, found 17 endpoints short of hold, inserted 8,530
hold buffers and resized 3,266 cells; the flow's final extraction then read
functional setup at -137.6 ps on the paths from ``m_axis_tready`` into the
packer, which the new hold buffers lay on. Commit 7f23055 keeps the shift
round to a 3 ps margin and adds a last setup-only round with the functional
constraints. On that layout the flow read -16.6 ps at SS, and the sign-off
command's own extraction and timing (``signoff run --only
slack,electrical``) read:

.. code-block:: text

   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -2.4e-05 ns (at least 0), u_read_east.read_pointer[0]$_SDFFE_PP0P_/QN
              to u_lbuf_3.clockgate$_46/ENA; 1 of 80750 endpoints miss
   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 76 pins over; worst u_tile_3/scan_en 0.3521 ns (at most 0.2046),
              u_crossbar.g_lane[0].u_lane.queue_data[3][38]$_DFFE_PP_/SE 0.4615 ns (at most 0.32)
   figures: period_ns=0.943 setup_slack_ns=-2.4e-05 hold_slack_ns=0.009541

The flow's figure is about 16 ps worse than the sign-off command's on the
stream port paths, whose delays count from the registers' mean clock
arrival in both, so the sign-off figure decides. The 76 slew pins are the
leaves of the scan enable tree: every round reads the functional
constraints, which hold ``scan_en`` at 0, so the rounds' new buffers and
detours lengthened its wires unseen. A second try lifted the case analysis
for a whole round, which then saw 15,910 pins at or over a limit and was
undone for the hold that it cost. The scripted stage ``8_fix``
(``flow/lfx_top/eco_fix.tcl``) now lifts the case analysis with every net
but the 2,827 nets of the scan enable tree marked untouchable, so that
only the tree is repaired: 15,314 pins at or over a limit fell to 14 in
three rounds, the stage's own check found none over, and the flow read
setup at -16.6 ps and hold at +9.6 ps at FF after it.

Rail joins and the last repairs
-------------------------------

The clean make signoff at 7f23055 (record: Release 1.1) passed the routed
top's DRC, LVS and electrical checks, but read the top's own drop at 3.31%
on VDD and 3.52% on VSS against 1.6%, at cells where the rails end beside
the SRAM columns, and one clock gate enable 0.12 ps short. Commit 1cba4bf
joins the rails to M7 under every strap pair of the single set, a third of
the old grid's stacks. On the same netlist (run R2) the global route put 7%
of the die over capacity, with 1,839 tracks over 115% at worst 141% and no
gcell edge short of free tracks, and the detailed route went from 26,841
violations to none in 14 iterations. Placed setup was -23.4 ps and -68.7 ps
after the tree (``u_lbuf_7`` clock gate enable).

The scripted stage after the ECO (``flow/lfx_top/eco_fix.tcl``) then grew
in three steps, each judged by the sign-off command's slack check:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage after the ECO
     - Sign-off slack at SS, hold at FF
   * - R2 (commit 1cba4bf)
     - scan enable tree; 326 cells within 20 ps of setup to SLVT
     - -20.8 ps (``u_lbuf_7`` clock gate enable, 5 endpoints), hold
       -2.5 ps (a lane's ``read_data`` into its queue)
   * - R4
     - as R2, cells within 40 ps (1,284), a swap given back where its
       output keeps under 12 ps of hold (9), and a hold round after
     - not run (the flow read -16.7 ps on the same gate enable)
   * - R5
     - as R4, and the 26 clock gates on those paths to their SLVT twins,
       which need about 20 ps less setup
     - -0.3 ps on one SRAM read path into ``u_lbuf_2.head_next[7]``
       (the gate enables now +0.4 ps), hold +9.4 ps, no pin over a limit
       (slack and electrical checks only, commit 0238d32)

A first try at the last path chose capture registers by the flow's own
extraction in a fresh session, which read the top's worst setup at +62 ps,
far from the sign-off command's figure, and chose none; it was not kept.
Commit ba7f6d5 instead swaps, in the same session as the repair rounds, the
registers at the ends of SRAM read paths within 20 ps of setup: 13 took
SLVT flops, and the slack and electrical checks on that layout (run R6) read
setup at +0.4 ps on a clock gate enable of ``u_lbuf_7``, the SRAM path at
+3.3 ps, hold at +9.4 ps, and no pin over a limit.

Clock tree across the hierarchy
-------------------------------

``scripts/clock_tree_report.tcl`` gives the arrival of ``clk`` at every sink
class, each tile's registers counted as its pin's arrival plus the middle of
its own insertion delay from its timing view, and the skew between
registers that exchange data across the tile boundary and between distant
units. At SS:

.. list-table::
   :header-rows: 1

   * - Database
     - Ungated registers, mean and span
     - Gated registers, mean and span
     - Tiles' registers, mean and span
     - Boundary paths over 30 ps
     - Cross paths over 30 ps
   * - 1c98dd2, after the tree (placement estimate)
     - 766.0 ps, 27.8 ps
     - 770.8 ps, 41.4 ps
     - 771.8 ps, 21.9 ps
     - 0 of 3,240
     - 98 of 10,068
   * - U, after the tree (placement estimate)
     - 717.0 ps, 27.6 ps
     - 718.0 ps, 33.7 ps
     - 718.8 ps, 22.3 ps
     - 0 of 3,240
     - 260 of 9,862
   * - 0238d32, final (extracted)
     - 764.7 ps, 54.1 ps
     - 779.5 ps, 100.1 ps
     - 775.5 ps, 42.9 ps
     - 250 of 3,240 (at most 48.9 ps)
     - 3,221 of 9,961 (at most 82.9 ps)

The tree itself meets the plan's 30 ps between exchanging registers before
routing, but not on the extracted final layout, where the ECO's hold
buffers and repairs and the routed clock wires spread the arrivals. The
timing checks count that skew, and the report's own check fails on it; it
stays listed as a weakness of the tree.
