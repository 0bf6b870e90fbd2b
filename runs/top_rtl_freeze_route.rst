Top RTL freeze and route
========================

The revised top's first placement, at commit 1a70f2c on the fenced
floorplan, missed setup by -107.0 ps. Three paths set it, each inside one
unit. The distributor's output head chose its tile's write credit through an
8:1 compare into the pop, which fed a 4-bit add into every credit. The
packer's read slot drove all 217 output selects through about 270 ps of
buffers ahead of the stream outputs' 470 ps budget. The value converter's
multiply by 10,000 and its add shared one stage.

.. code-block:: text

   Startpoint: u_distributor.u_output.head_data[148]$_DFFE_PP_
   Endpoint: u_distributor.credit[0][3]$_SDFF_PP0_
                     -107.0   slack (VIOLATED)
   Endpoint: u_crossbar.g_lane[1].u_lane.u_converter.octets[26]$_DFFE_PP_
                      -76.9   slack (VIOLATED)
   Endpoint: m_axis_tuser[66] (output port clocked by clk)
                      -66.8   slack (VIOLATED)

Commits bb8a1f2, 1183a78 and f90ac50 fix each at its cause: a nonzero flag
beside each credit with both next counts formed ahead of the pop, fourteen
copies of the read slot that each select 16 output bits, and a stage of its
own for each constant multiply of the converter. Commit 8283757 widens the
scan ports to 67, for 34 top ``clk`` chains of 1,144 and 1,145 flops beside
the tiles' 1,161. All twelve bench runs pass, and ``tputmix`` moved from
12.246 to 12.087 bytes per cycle with the converter's two added cycles.
Synthesis gives 99,822 cells with 39,013 registers. Commit 8283757 is the
RTL freeze. Later RTL commits add simulation assertions and elaboration
checks alone, and the top's synthesized netlist after them is byte for byte
the same.

Placement and global route
--------------------------

At the freeze the floorplan derived a core of 684.720 x 217.080 um at 52%
(strips 29.160 um), which the settings now hold. The trials below ran at 8
threads unless marked, the variants of the second to fifth row on the
outline held before (684.720 x 214.920 um) at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS
     - Clock tree WNS, hold
     - Global route
     - Detailed route
   * - 1a70f2c, unit fences, density 0.55
     - -107.0 ps
     - -123.9 ps, +5.0 ps
     - 28% of the die over, 36,805 tracks over 115%, 1,010 edges short
     - not run
   * - 8283757, unit fences, density 0.68
     - +20.8 ps
     - -2.1 ps, +5.3 ps
     - 24%, 36,185 tracks, 1,332 edges short, 207% at the south-east fence
     - not run
   * - 8283757, no line buffer fences (4 threads)
     - -13.1 ps
     - stopped in global route
     -
     -
   * - 8283757, line buffer fences at density 0.30 (4 threads)
     - global placement stops, the room outside the fences needs a density of 0.886
     -
     -
     -
   * - 8283757, no fences, density 0.55 (4 threads)
     - -41.8 ps
     - +6.4 ps, +5.3 ps
     - 11%, 4,528 tracks, 0 edges short, 167%
     - 42,591 after the first iteration (stopped)
   * - 1c98dd2, no fences, density 0.55
     - -3.3 ps
     - -72.9 ps, +5.2 ps
     - 10%, 4,169 tracks, 0 edges short, 178% at (508.4, 95.8)
     - 1,155 at the one-hour limit
   * - 1c98dd2 with read port and middle stage fences
     - +8.7 ps
     - +9.8 ps, +5.5 ps
     - 15%, 14,276 tracks, 187 edges short, 158% at (47.9, 124.3)
     - not run
   * - 1c98dd2 with global route adjustments of 0.5 on M2 and 0.3 on M3
     - -3.3 ps
     - -72.9 ps, +5.2 ps
     - 9%, 7,817 tracks, 25 edges short, 201%
     - 78,034, 27,208, 15,043 (stopped)
   * - 1c98dd2 with the middle channel at density 0.5
     - -242.0 ps
     - not run
     -
     -

The line buffers' fences sit in the strips, which also carry the wires
between the tiles and their buffers, and packing 7,000 to 8,000 cells a pair
there overflowed both ends of both strips. Without fences the congestion
moves to the middle channel. The read port fences at the die's ends crowd
the band between the SRAM rows, where the stream pins are too. Holding the
middle channel at half density pushes the cross-die stages away from the
middle and costs 240 ps. The global route adjustments on M2 and M3 left the
detailed route further behind after three iterations (15,043 against 10,647)
and the run was stopped.

Detailed route
--------------

The unfenced placement of 1c98dd2 went to detailed route. The violations
fell by iteration as 75,655, 27,871, 10,647, 8,266, 2,986, 1,814, 1,636,
1,401, 1,229, 1,190, 1,123, 1,034 and ended at 1,155 when the router's
one-hour limit stopped it. The stage's checks then fail, so no ECO, final
database or GDS was built.

.. code-block:: text

   [INFO LPN-0001] detailed_route: wall 3604.64 s, cpu 16022.65 s, peak 9273 MB
   Check routed: fail, nets are not routed
   Check route_violations: fail, 1155 violation(s) of design rules

Of the 1,155, 270 are end-of-line keep-outs on M2, 239 shorts on M7, 95
end-of-line spacings on M2 and 83 cut spacings on V6. Most lie in the east
half of the middle channel, x = 440 to 640 um and y = 100 to 120 um, where the
east group's read port and the crossbar sit and where the wires to the east
buffers in both strips must cross a tile row. The tile's abstract blocks M1
to M5 over its whole area, and M6 runs east and west, so over a tile those
vertical wires all take M7 between the grid's straps. The
cause is the amount of vertical wiring between the middle channel and the
strips, which no placement setting above removed. A floorplan that brings
each group's read port and its buffers to one side of a tile row, or a grid
with fewer M7 straps over the channel's east half, are the next changes to
judge. Neither was run.

The floorplan check with ``ROUTED=1`` on this routed database reads 182,060
routed nets and passes, and it fails on a copy with one M4 VSS wire in the
keep-out of ``u_tile_0`` (``scripts/keepout_wire_fault.tcl``):

.. code-block:: text

   FAIL 1 top nets have wires below M7 in the keep-out of u_tile_0, first VSS
   Error: stage.tcl, 9 check_top_floorplan: 1 failures

Not run on the revised top: the ECO, the final database and GDS, the
whole sign-off run, flat timing, per-instance IR drop and power, and the
hand-off views.
