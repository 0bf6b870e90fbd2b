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
     - Ring of 256 words holding lines with their result words, write
       queue, streamer, port arbitration
   * - ``lfx_line_ram``
     - ``u_ram`` in each line buffer
     - Wrapper around ``fakeram_256x128``
   * - ``lfx_order_queue``
     - ``u_order``
     - Tile numbers in line order, beside the crossbar
   * - ``lfx_write_stage``
     - ``u_write_mid``
     - Register stage near the middle of the die on the far buffers' write
       path and the line-order pushes, both ways
   * - ``lfx_byte_packer``
     - ``u_packer`` in the distributor
     - Packs partial input beats into words
   * - ``lfx_tile_chooser``
     - ``u_chooser`` in the distributor
     - Tile with room whose queued bytes end first
   * - ``lfx_read_port``
     - ``u_read_west``, ``u_read_east``
     - Request queue, local read grant, release and head select of one
       group of four buffers
   * - ``lfx_read_stage``
     - ``u_read_stage_west``
     - Register stage near the middle of the die on the west group's read
       path, both ways
   * - ``lfx_crossbar``
     - ``u_crossbar``
     - Field order, two fetch lanes, request credits, byte slicing and packer
   * - ``lfx_fetch_lane``
     - ``u_lane`` twice, inside the crossbar
     - Word fetch of one line, flight queue, word queue and converter
   * - ``lfx_value_converter``
     - ``u_converter`` in each fetch lane
     - Decimal and hex digits to binary, one field per cycle, and the
       values waiting for the compactor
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

The distributor sends one entry a cycle from its send register at the west
end. Entries for buffers 2, 3, 6 and 7 and the line-order pushes pass
``lfx_write_stage`` near the middle of the die, and the buffers' credits and
ring pointers come back through the same stage. Signals of buffer *t* carry
the suffix ``[t]`` as flattened vectors.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``wr_valid``
     - distributor
     - An entry for this buffer's write queue
   * - ``wr_word``
     - distributor
     - The entry holds a data word (``wr_data``, 128 bits, byte 0 first)
   * - ``wr_first``
     - distributor
     - First entry of a line or chunk. The buffer reserves the two result
       words ahead of its first data word.
   * - ``wr_chunk``
     - distributor
     - Comes with ``wr_first`` and marks a continuation chunk, which is never
       streamed
   * - ``wr_end``, ``wr_length`` (12), ``wr_flags`` (4)
     - distributor
     - The line or chunk is complete, with its length (0 to 2048) and flags
       (0 overlong head, 1 continuation chunk, 2 last chunk of an overlong
       line, 3 ended by ``s_axis_tlast``). The buffer writes them into the
       line's first result word, with the line's count of 16-byte words
       in its top byte.
   * - ``wr_credit``
     - buffer
     - An entry has left the write queue
   * - ``free_at`` (9)
     - buffer
     - Ring pointer of the oldest word still held
   * - ``stream_at`` (9)
     - buffer
     - Ring pointer of the streamer's next word

The byte packer collects the bytes of partial beats into words. A partial
word that holds a new line end goes out at once as a short word and is kept,
and so do the bytes left over after a full word when they hold a line end.
The word sent once later bytes fill it repeats those bytes. The
distributor resumes after the last line end that it has taken, so no line
end waits for later input.

Each line takes two result words and then its bytes from a fresh word, so
the number of lines that a ring holds is bounded by its 256 words alone. The
distributor counts the words that it has sent to each ring against the
returned ``free_at``. It opens a line in a ring with at least three free
words and sends a word only while its ring has room, so ``s_axis_tready``
falls in mid-line when the ring is full. It sends an entry only against a
credit for the buffer's write queue. The near buffers' queues hold 6 entries
and the far buffers' 8, which is each credit loop (4 and 6 cycles) plus two,
so a line is written at one word per cycle to any buffer.

A new line goes to the tile with room whose queued bytes (written and not
yet streamed) end first, in rotation after the last tile on ties. The
chunks of an overlong line take the tiles after its head in strict rotation.
The streamer streams heads and normal lines and skips continuation chunks.
It ends an overlong head early, and its result is dropped. It streams a line
while it is being written, and never sends a word before the next one is
written, or the last word before the line is complete. It sends a line's
last word only when the previous line's result is in its ring words, so the
tile holds one result at a time and its result register is never
overwritten.

The buffer's single SRAM port has five users, in this order: the streamer,
the result write, the head read for the crossbar, the distributor's writes
and the crossbar's reads. The streamer holds one word and reads the next
when three of its eight byte pairs are left, one read every eight cycles,
and the word arrives as the last pair leaves. While the ring holds more than
126 words, so that it has no room for a longest line and its result words,
the crossbar's reads go ahead of the distributor's writes, because the line
being written may then wait for the oldest line's release.

Line buffers to crossbar
------------------------

Each buffer drives the signals below. The buffers sit in two groups, west
(tiles 0, 1, 4 and 5) and east (tiles 2, 3, 6 and 7), and each group has a
read port (``lfx_read_port``) placed beside its buffers. The port drives the
buffers' ``rd_req``, ``rd_addr`` and ``release`` and takes their ``rd_gnt``
in the same cycle, so no grant leaves the group. Its own signals to the
crossbar are described in the next section.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``head_valid``
     - buffer
     - The oldest line in the ring is complete, with all its bytes written
       and its result in, or with no result needed (overlong head, chunk)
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
     - read port
     - Read a ring word. Held until granted.
   * - ``rd_gnt``
     - buffer
     - The read was taken this cycle
   * - ``rd_valid``, ``rd_data`` (128)
     - buffer
     - Read data, exactly two cycles after ``rd_gnt``. ``rd_data`` is the
       SRAM's output and holds only while ``rd_valid`` is high.
   * - ``release``
     - read port
     - One-cycle pulse. The oldest line is done and its words are free.

Group read ports to crossbar
----------------------------

The crossbar sends each read request, and the release that follows a line's
last read, to the port of the tile's group. A request names the buffer (2),
the ring address (8), whether a word is read, whether the line is released,
and a tag (5) that names the fetch lane and the item's entry in that lane's
flight queue. The port queues it, presents the oldest request to its buffer,
and removes it when the buffer grants the read, or at once for a release
alone. Requests of both lanes share the queue, so each lane's requests leave
in the order sent. A release reaches the buffer two cycles after its grant,
with the last word's read data, and the port reports it on ``released`` one
cycle later.

Every cycle in which a request leaves the queue, the port returns one credit.
The crossbar sends a request only while it holds a credit for that port, and
starts with as many credits as the queue has entries. Read data returns
with its tag, registered in the port, and each lane writes it into the entry
that the tag names. Items leave the flight queue in the order they were
sent, so words from the two groups, which return after different delays,
reach the word queue and the converters in line order.

The port also registers the head of the buffer that ``head_select`` names
and all four ``head_valid`` flags. The west group's requests, head select,
credits, read data and heads pass through ``lfx_read_stage`` near the middle
of the die, and both groups' read data and heads are registered once more
beside the crossbar.

.. list-table::
   :header-rows: 1

   * - Path, in cycles
     - West group
     - East group
   * - Request sent to its grant, with the queue empty and the buffer free
     - 3
     - 2
   * - Grant to the word in the lane's flight queue
     - 5
     - 4
   * - Credit used to credit usable again, with the buffer free
     - 6
     - 4
   * - ``head_select`` changed to the head at the planner
     - 4
     - 2
   * - Word loaded into a lane's issue slot to its word queue place free
       again, with the buffer free and the output taking every word
     - 13
     - 11

The port queue holds 8 requests, the west loop's 6 cycles plus two, so either
lane can read one word per cycle from the far group. Each lane's flight queue
holds 14 items, of which 13 may be in flight against the west group's read
loop of 13 cycles, and its word queue 16 entries. A word's place in the word
queue is counted from the cycle the word enters the issue slot, so 16 entries
cover the west group's 13-cycle loop and the compactor's three stages, and a
lane reads one word per cycle from the far group while the output takes its
words.

The planner copies each head as it arrives, so the next line's
``head_select`` goes out in the same cycle. A west line then occupies the
select for 5 cycles and an east line for 3, and the comparisons and the
order of the copied head take 3 more cycles beside the next select. The plan
waits in registers until its lane takes it, so the planner holds up to three
lines.

Each lane's converter takes the words that hold integer digits from the
flight queue's output, beside the word queue. It regroups a field's digits
into chunks of 16 that end at the field's last digit, and converts a chunk
in five pipeline stages: groups of four digits, the multiply of every other
group by 10,000, its add, the multiply by 10\ :sup:`8` and its add. Each
multiply by a constant has a stage of its own ahead of its add, to meet the
clock. The chunk is then added to the value, scaled by 10\ :sup:`16`, in
one cycle. A hex value is its last chunk, and any earlier nonzero digit is an
overflow. Values wait in a queue of 4 until the compactor takes them, and a
field's place in that queue is counted from the issue of its last word, so
the converter never holds a word back.

Distributor to order queue to crossbar
--------------------------------------

The distributor pushes (``push``, ``push_tile`` (3), ``push_chunk``) as it
opens each line or chunk, through the middle write stage. The queue sits
beside the crossbar and holds 128 entries. The distributor counts its
entries and frees them as pops return through the middle stage, and opens no
line while it counts the queue full, so the queue never overflows. The
crossbar sees the first entry (``valid``, ``tile``) and pops it.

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

``RUNNING`` is ``ENABLE`` high or the distributor's staged ``idle`` bit low.
The distributor is idle once its input has stopped and every line taken
before the stop has been sent and has left its buffer's write queue, so the
bytes that it holds after the stop leave it idle.
``DRAINED`` is ``ENABLE`` low and every staged ``idle`` bit high. The idle
bits share one stage, so a line that passes from one unit to the next is seen
in one of them in every cycle. ``ENABLE`` takes one stage to the distributor
and its idle bit one stage back, a loop of four cycles with the distributor's
own registers, so ``DRAINED`` also waits until ``ENABLE`` has been low for
four cycles. ``RECORDS`` counts the staged ``record_done`` pulses, which
arrive no later than the crossbar's idle bit.

``lfx_cfg_bus`` carries table accesses from ``lfx_csr`` to the tiles. Its
entry stage feeds the column registers of columns 1 and 2
directly and those of columns 0 and 3 through a west and an east stage.
Each column register drives the ``cfg_`` pins of the two tiles of its
column, tile *c* and tile *c* + 4, which face the strips north and south of
the array. Read data is registered where it leaves each tile, and that of the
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
