Line buffer and chooser timing
==============================

With the registered group buses the top placed at -117.8 ps, and the worst
paths started and ended inside the line buffers and the distributor: a
buffer's allocation pointer into its ``room`` flag, the oldest-slot pointer
into ``room`` and ``head_valid``, and the chooser's pair keys into its best
tile. Each compared wrapping pointers and then chose through a mux.

The buffers now count slots in use and slots waiting for the streamer, so
``room`` and the streamer's start need no pointer compare, and ``room`` is
registered in two stages. A per-slot flag beside each descriptor takes the
descriptor's mux off the read grant, and the head bus is selected by copies
of a one-hot oldest-slot register. The chooser orders every pair of tiles in
one cycle and picks the first eligible one in the next, applying room one
cycle later and pending one cycle earlier, so its choice rests on the same
data as before. The distributor prepares both ``s_axis_tready`` values ahead
of ``s_axis_tvalid``, and the packer finds newlines before its rotation.

.. list-table::
   :header-rows: 1

   * - Path (placed, SS, earlier outline)
     - Before
     - After
   * - ``u_lbuf_*.alloc_ptr`` to ``room``
     - -117.8 ps
     - +292.2 ps
   * - ``u_lbuf_*.alloc_ptr`` to ``head_valid``
     - -81.5 ps
     - +249.4 ps
   * - ``u_chooser.pair_key_seen`` to ``best_tile``
     - -87.6 ps
     - +202.2 ps
   * - ``u_lbuf_*`` to ``stream_left``
     - -20.2 ps
     - +287.5 ps
   * - ``u_rst_sync`` to ``m_axis_tvalid``
     - -71.8 ps
     - -24.7 ps

The whole top placed at -65.3 ps with these changes on the earlier outline,
with the crossbar's planner behind the worst paths. Every bench run passes
with the same throughput figures, and the top's mutant check caught 28 of 30
and 18 of 20. Four assertions on the new counters and flags were run in a
copy of the RTL, because synthesis stops on assertions, and were each seen to
fail on a mutated chooser or read address. They are not in the project.
Synthesis warns that the three-entry slot arrays are read with two-bit
indices that could reach 3. The indices are slot numbers, but no check or
proof shows that they never reach 3, and the warning stands.

The specification's section on requests that meet puts the distributor's
write ahead of a stream read that has waited fewer than 7 cycles, while the
units document says the streamer goes first when it is down to its last
word. The RTL follows the interface document.
