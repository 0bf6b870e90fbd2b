Top route after the grid, clock and scan changes
================================================

A clean ``make signoff`` was started at commit cfd47e1 with an empty build
folder. It carried the grid's via arrays at each layer's cut pitch, the M9
bump stripes, the result port buffers, the SRAM clock taps chosen by
arrival, the tile clock trims and the scan stitch that follows the
netlist's ports, all on the RTL of the first freeze. The tile rebuilt to
its views without change. The top placed at -20.2 ps and built its clock
tree at -5.3 ps (hold +4.7 ps), but its global route reported congestion
and the detailed route did not converge, so the run was stopped in the
fifth iteration and never reached the sign-off command.

.. code-block:: text

   [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 202% near (46.7, 108.3) um.
   With 6478 tracks over 115% and 101 gcell edges short of free tracks (0.2 tracks a crowded gcell)
   [INFO DRT-0199]   Number of violations = 49828.
   [INFO DRT-0199]   Number of violations = 14445.
   [INFO DRT-0199]   Number of violations = 8999.

Of the last iteration's violations that the router reported, 5,567 of about
6,000 lay at the west end of the middle channel, between x = 0 and 100 um
and y = 50 and 150 um, where the distributor meets the west SRAM columns.

Three runs to global route looked for the cause. The same RTL at commit
07bc09d, before these layout changes, had a far lighter global route and a
detailed route that fell steadily until it was stopped. Putting back the
grid's earlier via arrays, or leaving out the result port buffers, did not
bring the congestion down, so neither is the cause. The clock tree changes
(SRAM taps chosen by arrival, tile trims) were not taken out one by one, so
the cause stays unproven: the revised RTL replaces the distributor and needs
a new outline, and the layout work went there instead.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS
     - Tracks over 115%
     - Gcell edges short
     - Worst gcell
     - Detailed route
   * - 07bc09d, before the layout changes
     - -5.3 ps
     - 1,641
     - 0
     - 167%
     - 2,227, 514, 326, 247, 214, 161, 140 (stopped)
   * - cfd47e1, all layout changes
     - -20.2 ps
     - 6,478
     - 101
     - 202%
     - 49,828, 14,445, 8,999, about 5,400 (stopped)
   * - cfd47e1, earlier grid via arrays
     - -14.2 ps
     - 5,623
     - 68
     - 203%
     - not run
   * - cfd47e1, no result port buffers
     - -79.8 ps
     - 9,183
     - 262
     - 203%
     - not run

The run without result port buffers also shows what they are worth at
placement: the worst path falls from -20.2 to -79.8 ps without them.

Revised RTL on the derived outline
----------------------------------

The revised RTL (two fetch lanes, group read ports, line buffers bounded by
their ring words, the reset tree) was laid out as a trial before its
freeze. Synthesis gave 98,943 cells with 37,633 registers, twice the first
freeze. At the held outline the strips would be 78.4% full and global
placement stops, so the outline was derived again at 52%: core 684.720 x
215.460 um with strips of 28.350 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS
     - Global route WNS
     - Tracks over 115%
     - Gcell edges short
     - Worst gcell
   * - Placement density 0.68
     - -52.5 ps
     - -635.7 ps
     - 13,136
     - 60
     - 201% near (508, 123) um
   * - Placement density 0.55
     - -91.8 ps
     - -303.0 ps
     - 2,035
     - 0
     - 145% near (540, 119) um

At density 0.68 the worst path runs from the SRAM of ``u_lbuf_2`` to its
own ``head_next`` register through 550 ps of buffers: the buffer's
registers lie between x = 176 and 548 um while its SRAM stands at the east
end. The mid-die stages lie off the middle as well (``u_write_mid`` near
x = 183 um, ``u_read_stage_west`` near x = 142 um, on a die 689 um wide),
and the crossbar's 18,851 registers spread over x = 154 to 685 um. The
hot spots are the south strip under the crossbar's lanes and compactor and
the two ends of the middle channel, filled with repair buffers. Spreading
the cells at density 0.55 relieves the route but loses 39 ps at placement,
so the cure is to place each unit where the plan puts it rather than to
spread. No detailed route was run on either trial.
