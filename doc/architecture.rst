Architecture
============

Nefyn-LFX extracts named fields from log lines. Lines arrive on a 128-bit
AXI4-Stream. The distributor cuts the stream into lines and writes each whole
line into the line buffer of one of eight matcher tiles. Each tile runs a
bit-parallel NFA over its line at two bytes per cycle and returns the winning
capture offsets of up to eight fields. The crossbar then slices those fields
out of the line buffers into typed columns on a 128-bit output stream, in line
order. Pattern tables are loaded over a 32-bit AHB-Lite slave.

The design is closed at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with hold
closed at FF, in ASAP7.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Clocks
   * - Tile
     - ``lfx_tile``
     - ``u_tile_0`` to ``u_tile_7``
     - ``clk``
   * - Top
     - ``lfx_top``
     - 1
     - ``clk``, ``hclk``

The tile is hardened once and placed eight times. Its NFA size is the
parameter ``NFA_STATES``, which is 48.

Data flow
---------

The distributor registers each input beat, packs partial beats into words,
finds the newline bytes and rotates each line so that it begins at byte 0 of
a fresh word. Its input buffers take further beats while it works through
the line ends of a beat, and ``s_axis_tready`` falls only when they are full.
A partial word that holds a line end is passed on at once, so no record
waits for later input. ``s_axis_tlast`` also ends an open line. Once
``ENABLE`` is cleared, the distributor takes beats only up to the end of a
line open at the input and holds the rest of that beat (Interface, Enabling
and disabling). A tile is offered a new line whenever its ring has room for
the line's two result words and a first data word. Among those tiles, the
one whose queued parsing ends first (the bytes written to its buffer and not
yet parsed) gets the line, in rotation on ties. The tile number is pushed
into the line-order queue.

Each line buffer holds one ``fakeram_256x128`` used as a ring of 256 words. A
line takes two words for its result and then its bytes, so the number of
lines in a buffer is bounded by its words alone. If the ring fills in
mid-line, ``s_axis_tready`` is held low until the crossbar frees words. This
cannot deadlock, because every line ahead of the one being written is whole
and leaves in line order. The tile holds its result until the buffer has
written it into the line's result words, and the buffer lets no later result
reach the tile's result register before then.

The SRAM port has five users, in this order of priority:

1. The streamer. It holds one word and feeds the tile two bytes per cycle,
   and it reads the next word when three of the eight byte pairs are left,
   so it reads once every eight cycles.
2. The result write, two words for each line.
3. The head read, which fetches the oldest line's result words for the
   crossbar.
4. The distributor's writes, which reach the buffer through a write queue.
5. The crossbar's reads.

While the ring holds more than 126 words, it has no room for a longest line
and its result words, so the line being written may have to wait for the
oldest line's release. The crossbar's reads then go ahead of the
distributor's writes.

Every stream read takes a port cycle, so a line streamed while it is written
gets at most seven port cycles in eight for its writes, which is 14 bytes per
cycle. The write queue hides this on short lines, but not on long ones
(Design review, O6).

The distributor sends a word only against a credit for the write queue. The
credit loop is 4 cycles to a near buffer and 6 to a far one, whose entries
and credits pass the cross-die register stage both ways. Each queue holds
the loop's length plus two words (6 and 8 entries), so a line is written at
one word per cycle to any buffer.

A 128-byte line takes 8 data writes, a descriptor write, 2 result writes,
8 stream reads, up to 3 reads of its result words and at most 10 crossbar
reads, at most 32 of the 65 port cycles that its tile spends on it.

The crossbar has two fetch lanes that take lines in turn. Each lane reads the
words of a line that hold field bytes once each, in address order, and the
two lanes can read two buffers in the same cycle, so the output sets the
rate. A lane takes the next line's head while it plans the current line, and
its word queue holds at least the round trip of a read through the cross-die
register stages, so it does not wait for that round trip between lines.
Fields leave in the order of their start offsets, packed without gaps, and
records leave in line order.

A line longer than 2048 bytes is found at its 2049th byte. Its first 2048
bytes become the head of an overlong record, the streamer ends that line
early and its result is ignored. The rest of the line is cut into chunks of
up to 2048 bytes, which are never streamed. Chunks take the tiles in strict
rotation, not by queued parsing, which could hold more than 6 KB of the
input (Design review, L8). The crossbar sends the head and its chunks back
to back as one record of raw bytes, so the input is never held for it.

Throughput
----------

The input and the output carry 16 bytes per cycle, and the eight tiles
together consume 16 bytes per cycle. A tile spends one extra cycle to close a
line whose last word is full, so a 128-byte line takes 65 cycles and the
tiles' rate on such lines is 8 x 128 / 65 = 15.75 bytes per cycle. The
specification's 14 bytes per cycle on every stream of lines of 128 bytes or
more therefore leaves 11% for line gaps, port conflicts and turnarounds.

The rate is a sustained one. A finite burst that ends on one 2048-byte line
cannot exceed about 7 bytes per cycle with tiles of two bytes per cycle,
because that line alone parses for 1,024 cycles after the bytes before it
have arrived. Such a run checks its records and reports its rate apart from
the throughput figure.

The hardest sustained order is a long line followed by many short ones,
because records leave in line order. While one 2048-byte line parses for
about 1,031 cycles, about 14 bytes per cycle keep arriving, about 900 words
with their result words, and they must wait in the other seven rings, which
hold 1,792 words. A ring bounded by its words alone therefore keeps the input
moving, and the output link, which can send one beat per cycle, recovers the
time lost behind the long line. Records whose fields cover whole lines fall
short of 14 bytes per cycle on some such orders (12 to 13.4 in a cycle model
of the plan), so the limit holds on the fields that Verification gives each
throughput run. On the frozen RTL the mixed-length run, the run of 2048 and
1920-byte lines and the long line followed by short ones stay below 14 bytes
per cycle (Verification, Sustained throughput).

Tile pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - T0
     - ``line_*`` inputs registered at the tile boundary
   * - T1
     - Classifier: both bytes through a 256-entry table of 4-bit classes
   * - T2
     - Reach: both classes through a 16-entry table of ``NFA_STATES``-bit
       masks
   * - T3
     - State and tag update for both bytes in one cycle
   * - T4 and on
     - Line end only: selection among each field's four result slots
   * - last
     - ``res_*`` outputs registered at the tile boundary

T3 is the only loop, and its rules are given in Matching. The result leaves
at most 8 cycles after the line's last word is registered, which is the
specification's limit.

Each state carries three 12-bit offsets (match start, capture start and
capture end), wide enough for an end offset of 2048. The tables are
registers without reset:

* the classifier (1,024 bits)
* the reach table (16 by ``NFA_STATES`` bits)
* eight structure bits per state
* 32 result-slot bits

Each 32-bit table word has its own clock gate, enabled by a write to that
word.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 943 ps
     - Streams, line buffers, tiles, crossbar, registers
   * - ``hclk``
     - 2.5 ns, asynchronous to ``clk``
     - AHB-Lite slave
   * - both, in shift mode
     - 10 ns
     - Scan shift

Register accesses cross from ``hclk`` to ``clk`` through a four-phase request
and acknowledge handshake with two-flop synchronizers, and the address and
data are held stable while the request is up. Table writes are broadcast to
all tiles over a pipelined configuration bus, which reaches each tile's
``cfg_`` pins from the strip beside it. The acknowledge returns only when the
farthest tile has the word.

``rst_n`` is asynchronous at the pin. Its synchronizer asserts at once and
releases after two ``clk`` edges, and a register tree of equal depth copies
it to every region, so the whole main domain leaves reset on one edge. The
west copy holds ``s_axis_tready`` low and the east copy ``m_axis_tvalid``,
so neither port passes a beat while the logic behind it is in reset.
``hresetn`` may be asserted asynchronously
and is released synchronously to ``hclk``. It reaches the fabric flops
directly, so the transfer in the first cycle after it is taken. Every other
register with a reset uses it synchronously, because ASAP7's scan flops have
no asynchronous reset.

Scan
----

Every flop but the two of the ``rst_n`` synchronizer is a mux-D scan flop. No
chain mixes clocks, so no lockup latch is needed. The longest chain sets the
shift time of the whole chip, so the chain counts are set from each level's
flop count at each RTL freeze to bring every ``clk`` chain of both levels
within 10% of one length, and the scan ports take the width that this gives.
At the current freeze each tile has four chains of 1,161 flops on ``clk``.
The top's 39,013 synthesized registers make 34 ``clk`` chains of 1,144 or
1,145 flops and one ``hclk`` chain of 94, so the block has 67 scan ports
(Design review, S5).

The clock gates are ICG cells behind ``lfx_clock_gate``, with their test
enable on ``scan_en``. Synthesis adds gates for registers with an enable, of
four bits or more in the tile and of 32 bits or more at the top. Narrower
gates at the top would give the clock tree hundreds of branches, which it
balances only coarsely.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate in the requirements
     - Synthesized
     - Locked limit
   * - Tile
     - 25,000 cells
     - 42,281 cells at 48 states
     - 50,000 cells
   * - Top
     - 14,000 cells
     - 99,822 cells, 39,013 of them registers
     - 100,000 cells

``NFA_STATES`` may lie between 48 and 80. It was set after the first
synthesis (35,676 cells at 48 states) to the size that brings the tile
nearest 25,000 cells, which is 48. The signed-off tile counts 42,281 cells in
the sign-off size check. The NFA takes about 570 cells a state rather than
the 300 first estimated, because each state carries the match start that
leftmost-greedy needs beside its capture offsets. The top holds the line
buffers' control and the crossbar's converters, which the estimate did not
foresee. The revised top doubled the first freeze's 49,803 cells with its
two fetch lanes, the group read ports and the rings that hold their lines'
results. Both levels are reported at their synthesized size with their
function whole, and no logic was removed or added to meet an estimate.

The top's standard cells by unit are listed below. Tiles and SRAMs are
macros and are not counted. Flops and clock gates are counted apart, and the
area is the sum of the kit's LEF sizes of the masters. The table is generated
by ``scripts/cells_by_unit.py`` from the synthesized netlist of the frozen
RTL (commit 8283757 with the assertion-only commits after it). Synthesis of
commit 45cfc9a gave the same netlist, byte for byte. The flop total is the
synthesized register count, and the netlist holds the plain ``DFFHQNx1``
flops that the scan swap replaces later. With every one of them swapped for
``SDFHx1`` the top's cells come to about 21,150 um2. The table is
regenerated from the top's synthesis with:

.. code-block:: sh

   python3 scripts/cells_by_unit.py build/lfx_top/synth/lfx_top.v

The script exits non-zero on a master that the kit's LEF does not hold, on a
missing LEF and on any count of macros other than sixteen. A netlist with
one flop renamed to the missing master ``DFFHQNx9_ASAP7_75t_L`` failed, and
so did a LEF folder without its SLVT file.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
     - Share of area
   * - ``u_crossbar.g_lane[*]``
     - 37,080
     - 17,116
     - 576
     - 7,430.0
     - 40.6%
   * - ``u_lbuf_*``
     - 29,936
     - 13,952
     - 408
     - 5,982.0
     - 32.7%
   * - ``u_crossbar.u_compactor``
     - 6,241
     - 697
     - 23
     - 908.9
     - 5.0%
   * - ``u_crossbar.u_planner``
     - 4,564
     - 1,037
     - 33
     - 706.3
     - 3.9%
   * - top level (bus registers and glue)
     - 3,793
     - 747
     - 10
     - 432.0
     - 2.4%
   * - ``u_distributor``
     - 3,125
     - 609
     - 9
     - 398.6
     - 2.2%
   * - ``u_crossbar.u_packer``
     - 2,390
     - 677
     - 14
     - 387.8
     - 2.1%
   * - ``u_read_east``
     - 1,776
     - 530
     - 5
     - 298.1
     - 1.6%
   * - ``u_read_west``
     - 1,746
     - 530
     - 5
     - 297.4
     - 1.6%
   * - ``u_distributor.u_output``
     - 1,518
     - 304
     - 10
     - 222.1
     - 1.2%
   * - ``u_cfg_bus``
     - 944
     - 641
     - 20
     - 215.9
     - 1.2%
   * - ``u_order``
     - 1,424
     - 407
     - 0
     - 203.0
     - 1.1%
   * - ``u_distributor.u_beat``
     - 798
     - 302
     - 10
     - 134.9
     - 0.7%
   * - ``u_read_stage_west``
     - 785
     - 389
     - 5
     - 133.9
     - 0.7%
   * - ``u_distributor.u_chooser``
     - 788
     - 147
     - 0
     - 112.7
     - 0.6%
   * - ``u_distributor.u_input``
     - 601
     - 292
     - 10
     - 112.0
     - 0.6%
   * - ``u_crossbar``
     - 997
     - 46
     - 0
     - 85.2
     - 0.5%
   * - ``u_write_mid``
     - 323
     - 233
     - 5
     - 76.7
     - 0.4%
   * - ``u_csr``
     - 451
     - 101
     - 0
     - 67.9
     - 0.4%
   * - ``u_distributor.u_packer``
     - 332
     - 148
     - 0
     - 63.0
     - 0.3%
   * - ``u_ahb``
     - 176
     - 94
     - 2
     - 34.4
     - 0.2%
   * - ``u_rst_tree``
     - 14
     - 12
     - 0
     - 3.6
     - 0.0%
   * - ``u_rst_sync``
     - 4
     - 2
     - 0
     - 0.8
     - 0.0%
   * - Total
     - 99,806
     - 39,013
     - 1,145
     - 18,307.2
     - 100%
