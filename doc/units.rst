Units
=====

Module list
-----------

.. list-table::
   :header-rows: 1

   * - Module
     - Instances in ``lfx_top``
     - Work
   * - ``lfx_tile``
     - ``u_tile_0`` to ``u_tile_7``
     - Classifier, reach table, NFA, field selection, tables
   * - ``lfx_distributor``
     - ``u_distributor``
     - Input register, newline finder, rotator, tile choice, overlong chunks
   * - ``lfx_line_buffer``
     - ``u_lbuf_0`` to ``u_lbuf_7``
     - Ring of 256 words, write queue, streamer, port arbitration, line
       descriptors and results
   * - ``lfx_line_ram``
     - ``u_ram`` in each line buffer
     - Wrapper around ``fakeram_256x128``
   * - ``lfx_order_queue``
     - ``u_order``
     - Tile numbers in line order
   * - ``lfx_crossbar``
     - ``u_crossbar``
     - Field order, word fetch, byte slicing, converters and packer
   * - ``lfx_dec_converter``, ``lfx_hex_converter``
     - inside the crossbar
     - Digit strings to binary
   * - ``lfx_ahb_slave``
     - ``u_ahb``
     - AHB-Lite slave and the fabric side of the handshake
   * - ``lfx_csr``
     - ``u_csr``
     - Main side of the handshake, registers, table access
   * - ``lfx_cfg_bus``
     - ``u_cfg_bus``
     - Pipelined table bus to the eight tiles
   * - ``lfx_reset_sync``
     - ``u_rst_sync``
     - ``rst_n`` synchronizer, asserts at once, releases after two edges
   * - ``lfx_sync``
     - several
     - Two-flop synchronizer wrapper
   * - ``lfx_clock_gate``
     - several
     - Wrapper around ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``

Distributor to line buffers
---------------------------

Signals of buffer *t* carry the suffix ``[t]`` as unpacked arrays or
flattened vectors.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``room``
     - buffer
     - The buffer can take a new line: 128 free ring words and a free line
       slot. It lags the buffer's state by two cycles, and the chooser
       applies it one cycle after the other inputs of a choice.
   * - ``stream_left`` (16)
     - buffer
     - Bytes written and not yet streamed to the tile
   * - ``wr_ready``
     - buffer
     - The buffer takes the word offered this cycle. It depends only on the
       buffer's registers.
   * - ``wr_valid``
     - distributor
     - A word of the current line or chunk is offered
   * - ``wr_data`` (128)
     - distributor
     - The distributor's shared write register, byte 0 first, valid in the
       cycle after ``wr_valid`` and ``wr_ready`` and written to the SRAM then
   * - ``wr_first``
     - distributor
     - First word of a line or chunk. It opens a line slot.
   * - ``wr_chunk``
     - distributor
     - Comes with ``wr_first`` and marks a continuation chunk, which is never
       streamed
   * - ``end_valid``
     - distributor
     - The open line or chunk is complete. May come with or after its last
       word, and for an empty line with no word at all.
   * - ``end_length`` (12)
     - distributor
     - Bytes in the line or chunk, 0 to 2048
   * - ``end_flags`` (4)
     - distributor
     - 0 overlong head, 1 continuation chunk, 2 last chunk of an overlong
       line, 3 ended by ``s_axis_tlast``

An empty line opens and closes its slot with ``wr_first`` and ``end_valid`` in
one cycle and no ``wr_valid``. A line slot holds its descriptor (first word,
length, flags) and its result. The streamer streams heads and normal lines and
skips continuation chunks. It ends an overlong head early, and its result is
dropped. It streams a line while it is being written, and never sends the word
that it has not yet seen written, or the last word before ``end_valid``.

Line buffers to crossbar
------------------------

Each buffer drives the signals below. The buffers sit in two groups, west
(tiles 0, 1, 4 and 5) and east (tiles 2, 3, 6 and 7). Because the crossbar
reads one word per cycle and takes one head at a time, each group ORs its
buffers' read data (zero while a buffer's ``rd_valid`` is low) and selects
the head of the buffer that the crossbar names with ``head_select``, so one
read bus and one head bus of each group reach the crossbar. Both are
registered once near the crossbar, so the crossbar sees read data three
cycles after ``rd_gnt``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``head_valid``
     - buffer
     - The oldest line slot is complete: all bytes written and its result
       in, or no result needed (overlong head, chunk)
   * - ``head_first`` (8)
     - buffer
     - Ring address of the line's first word
   * - ``head_length`` (12), ``head_flags`` (4)
     - buffer
     - As written by the distributor
   * - ``head_found`` (8), ``head_start`` (96), ``head_end`` (96)
     - buffer
     - The tile's result for the line
   * - ``rd_req``, ``rd_addr`` (8)
     - crossbar
     - Read a ring word. Held until granted.
   * - ``rd_gnt``
     - buffer
     - The read was taken this cycle
   * - ``rd_valid``, ``rd_data`` (128)
     - buffer
     - Read data, exactly two cycles after ``rd_gnt``. ``rd_data`` is the
       SRAM's output and holds only while ``rd_valid`` is high.
   * - ``release``
     - crossbar
     - One-cycle pulse. The oldest line slot is done and its words are free.

Distributor to order queue to crossbar
--------------------------------------

The distributor pushes (``push``, ``push_tile`` (3), ``push_chunk``) with each
``wr_first``. The queue holds 64 entries, more than the line slots of all
buffers, so it never overflows. The crossbar sees the first two entries
(``valid``, ``tile``, ``chunk`` for each) and pops them.

Control and status
------------------

``lfx_csr`` sits at the south edge near the middle of the die, and the units
that it controls sit at its ends. Every control and status signal between
them passes one register stage in ``lfx_top``, with only wire before and
after it, so that the stage can be placed near the middle.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Stage register
   * - ``enable``
     - ``lfx_csr``
     - distributor
     - ``enable_q``
   * - ``field_type`` (16)
     - ``lfx_csr``
     - crossbar
     - ``field_type_q``
   * - ``idle``
     - distributor, each line buffer, line-order queue, crossbar
     - ``lfx_csr``
     - ``distributor_idle_q``, ``buffer_idle_q``, ``order_idle_q``,
       ``crossbar_idle_q``
   * - ``record_done``
     - crossbar
     - ``lfx_csr``
     - ``record_done``

``DRAINED`` is ``ENABLE`` low and every staged ``idle`` bit high. The idle
bits share one stage, so a line that passes from one unit to the next is seen
in one of them in every cycle. ``ENABLE`` takes one stage to the distributor
and its idle bit one stage back, a loop of four cycles with the distributor's
own registers, so ``DRAINED`` also waits until ``ENABLE`` has been low for
four cycles. ``RECORDS`` counts the staged ``record_done`` pulses, which
arrive no later than the crossbar's idle bit.

``lfx_cfg_bus`` carries table accesses to the tiles along the middle
channel. Its entry stage feeds the column registers of columns 1 and 2
directly and those of columns 0 and 3 through a west and an east stage.
Each column register drives the two tiles of its column, tile *c* and tile
*c* + 4. Read data is registered where it leaves each tile, and that of the
outer columns passes one more stage on its way back. Every access ends seven
cycles after its request, when the tiles of the outer columns have the word
and their read data is back.

``rst_n`` reaches the units through a register tree (``u_rst_tree``) of
equal depth to every region: one register (``root_rst_n``) beside the
synchronizer ``u_rst_sync``, then one register for each region. The tree
registers are scan flops without reset. The cycles are given in Interface,
under Resets.

.. list-table::
   :header-rows: 1

   * - Copy
     - Resets
     - Also holds low
   * - ``west_rst_n``
     - ``u_distributor``, ``u_lbuf_0``, ``u_lbuf_1``, ``u_lbuf_4``,
       ``u_lbuf_5``
     - ``s_axis_tready``
   * - ``east_rst_n``
     - ``u_crossbar``, ``u_lbuf_2``, ``u_lbuf_3``, ``u_lbuf_6``,
       ``u_lbuf_7``
     - ``m_axis_tvalid``
   * - ``middle_rst_n``
     - ``u_csr`` (with its reset flag to the fabric side), ``u_cfg_bus``,
       ``u_order``
     -
   * - ``tile_rst_n[t]``
     - ``u_tile_t``
     -
