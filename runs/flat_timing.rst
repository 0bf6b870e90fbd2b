Flat timing against the sign-off's port budgets
===============================================

The flat check links the top's final netlist with the tile's netlist in all
eight instances, reads the tile's parasitics into each instance and the top's
own, and times both modes at both corners in the router's timer. It ran on the
layout of ba7f6d5, which is also the layout of 596c85b. The top's netlist,
parasitics and constraints as read come from the sign-off command's slack and
electrical run of that layout, and the tile's netlist and parasitics from its
whole sign-off run (the tile is the same in every build). In ``func`` at SS
the check read -17.8 ps over the whole design, where the sign-off command
read +0.4 ps on the same layout.

.. code-block:: text

   setup: worst slack 118.9 ps across the tile boundary, -17.8 ps over the whole design
   hold: worst slack 51.8 ps across the tile boundary, 22.9 ps over the whole design
   flat timing, func at slow: FAIL, setup slack is negative

Failing paths
-------------

Every path under +20 ps lies in the top. Clock arrivals are the router's, in
ps after the edge. The capture clock of an output and the launch clock of an
input are those of the port budget's reference register.

.. list-table::
   :header-rows: 1

   * - Path
     - Port
     - Launch clock
     - Capture clock
     - Flat
     - Sign-off
   * - ``u_rst_tree.east_rst_n`` to ``m_axis_tvalid``
     - output
     - 764.3
     - 694.5
     - -17.8 ps
     - +49.8 ps
   * - ``u_rst_tree.east_rst_n`` to ``m_axis_tlast``
     - output
     - 764.3
     - 694.5
     - -16.7 ps
     - +50.9 ps
   * - ``u_lbuf_7.stream_words[1]`` to the enable of ``u_lbuf_7.clockgate$_53``
     -
     - 760.9
     - 414.4
     - -0.3 ps
     - +0.4 ps
   * - ``u_lbuf_2`` SRAM read to ``u_lbuf_2.head_next[7]``
     -
     - 753.8
     - 690.1
     - +3.2 ps
     - +3.3 ps
   * - ``m_axis_tready`` to ``u_crossbar.u_packer.held_count[1]``
     - input
     - 786.7
     - 695.5
     - +3.8 ps
     - +8.3 ps
   * - ``u_lbuf_6`` SRAM read to ``u_lbuf_6.head_next[8]``
     -
     - 791.7
     - 717.1
     - +5.5 ps
     - +5.8 ps
   * - ``u_lbuf_2`` SRAM read to ``u_lbuf_2.head_next[8]``
     -
     - 753.8
     - 690.2
     - +5.9 ps
     - +6.1 ps
   * - ``u_lbuf_5`` SRAM read to ``u_lbuf_5.head_next[8]``
     -
     - 772.5
     - 688.2
     - +7.3 ps
     - +7.4 ps
   * - ``u_lbuf_5`` SRAM read to ``u_lbuf_5.head_next[7]``
     -
     - 772.5
     - 688.1
     - +8.8 ps
     - +8.8 ps
   * - ``u_lbuf_2`` SRAM read to ``u_lbuf_2.head_next[6]``
     -
     - 753.8
     - 690.1
     - +16.0 ps
     - +16.1 ps

Cause
-----

Paths between registers agree with sign-off to within 0.6 ps, so the
difference lies in the port budgets. Each budget counts from the clock
arrival at the register that the SDC's helper picks nearest the mean arrival.
For an output's setup check the router's timer takes that register's early
arrival and adds reconvergence credit for the trunk that it shares with the
launching register. OpenSTA, which the sign-off command runs, takes the late
arrival and gives no credit, and for hold it takes the early one. For
``m_axis_tvalid`` the reference register (``u_lbuf_2.head_end[73]`` in the
flat link) arrives at 694.5 ps early and 786.7 ps late, with 20.3 ps of
credit, so the router's budget ended 71.9 ps sooner. Inputs count from the
late arrival in both timers.

The choice of register moves every budget by a few ps as well. Linked flat,
the 37,152 registers of the tiles count towards the mean, which moves it from
735.3 ps (the top's own registers) to 740.6 ps. Sign-off takes the top's own
registers, with the tiles as blocks, and picked
``u_crossbar.g_lane[1].u_lane.u_fetcher.slot_entry[0][44]``. That accounts
for the last 4.3 ps on ``m_axis_tvalid`` and 4.5 ps on ``m_axis_tready``.
Reconvergence pessimism removal is on in both timers, and the top's
parasitics are the same file in both runs. The two stream outputs do not miss.

OpenSTA itself can't stand in for the flat run. It keeps one parasitic
network for each flat net, so the top's network replaces the tile's on every
net that crosses a tile pin, and a tile's driver there then sees only pin
capacitance (0.5 fF on ``u_tile_1/res_found[4]``, where the router's timer
joins both levels at 3.9 fF). On the same inputs OpenSTA read +152.5 ps
across the boundary against the router's +121.0 ps. It also needed 15 GB and
about 15 minutes for each mode and corner, against 2.6 GB and 17 s.

Fix
---

The check now reads the top's constraints as the sign-off run wrote them for
the mode and corner (``timing/MODE/CORNER/effective.sdc`` in the top's
sign-off folder), so every budget counts from the register that sign-off
chose. Each output budget with a reference register is set from the clock's
edge instead, with that register's late arrival taken off for setup and its
early arrival for hold, which is how sign-off's timer counts it. An output
budget in any other form stops the run. ``FLAT_SDC`` still names other
constraints, which are read unchanged. The module name that the script read
from ``FLAT_TOP``, which the Makefile also uses for the top's sign-off
folder, is now ``FLAT_TOP_MODULE``.

Results
-------

``make check-flat`` with this change, on the same inputs:

.. code-block:: text

   func  slow  setup: worst slack 121.0 ps across the tile boundary, -0.3 ps over the whole design
               hold: worst slack 51.8 ps across the tile boundary, 22.9 ps over the whole design
   func  fast  setup: worst slack 372.9 ps across the tile boundary, 178.2 ps over the whole design
               hold: worst slack 17.8 ps across the tile boundary, 7.8 ps over the whole design
   shift slow  setup: worst slack 6526.3 ps across the tile boundary, 183.8 ps over the whole design
               hold: worst slack 51.8 ps across the tile boundary, 22.9 ps over the whole design
   shift fast  setup: worst slack 6712.8 ps across the tile boundary, 510.7 ps over the whole design
               hold: worst slack 17.8 ps across the tile boundary, 7.8 ps over the whole design

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Sign-off
   * - Setup, func at SS, whole design
     - -17.8 ps
     - -0.3 ps
     - +0.4 ps
   * - Setup, func at SS, tile boundary
     - +118.9 ps
     - +121.0 ps
     -
   * - Setup, func at FF, whole design
     - +138.9 ps
     - +178.2 ps
     - +178.1 ps
   * - Setup, shift at SS and FF, whole design
     - +183.8 ps, +510.7 ps
     - +183.8 ps, +510.7 ps
     - +183.8 ps, +511.6 ps
   * - Hold at FF, whole design
     - +7.8 ps
     - +7.8 ps
     - +9.4 ps (top only)
   * - ``u_rst_tree.east_rst_n`` to ``m_axis_tvalid``
     - -17.8 ps
     - +49.7 ps
     - +49.8 ps
   * - ``m_axis_tready`` to ``u_crossbar.u_packer.held_count[1]``
     - +3.8 ps
     - +8.2 ps
     - +8.3 ps

The check still fails in ``func`` at SS, on the line buffer's clock gate
enable (``u_lbuf_7.stream_words[1]`` to ``u_lbuf_7.clockgate$_53``), which
sign-off meets by 0.4 ps. The two timers differ by 0.6 ps on that path, about
0.5 ps of it because the router's timer takes the inputs of a gate that carry
one signal as switching together, where OpenSTA takes them one by one. The
path needs margin in the layout or the RTL, and the check is left to fail
until it has some. The
worst hold at FF lies inside the tiles (``u_tile_4/position_q[0]`` to the
scan input of ``u_tile_4/line_count_q[0]``), as in the tile's own sign-off
(+7.8 ps).

A tile netlist whose module was renamed stopped the run at the link, and an
output budget moved behind its port in a copy of the constraints stopped it
with ``an output budget ... is in an unknown form``. Both exit with status 2.
