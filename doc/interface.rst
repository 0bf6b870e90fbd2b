Interface
=========

Nefyn-LFX has two clock domains. The main domain (``clk``, 943 ps) carries
both streams, the line buffers, the tiles and the crossbar. The fabric domain
(``hclk``, 2.5 ns, asynchronous to ``clk``) carries the AHB-Lite slave. Scan
shift drives both clock ports at 10 ns.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Main clock, on the middle of the north edge of the top
   * - ``rst_n``
     - in
     - 1
     - async
     - Main reset, active low, asynchronous at the pin
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low, may be asserted asynchronously, released
       synchronously to ``hclk``. Low at two rising edges of ``hclk`` at
       least, or at one when asserted synchronously (Resets).
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - Input bytes, byte 0 in bits 7:0 and first in stream order
   * - ``s_axis_tkeep``
     - in
     - 16
     - ``clk``
     - Valid input bytes. The valid bytes of a beat must be contiguous from
       byte 0. A beat with no valid byte is allowed.
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - End of a stream. An open line ends after the last valid byte.
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - Output bytes, packed from byte 0
   * - ``m_axis_tkeep``
     - out
     - 16
     - ``clk``
     - Valid output bytes, contiguous from byte 0
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a record
   * - ``m_axis_tuser``
     - out
     - 72
     - ``clk``
     - Column and start mark of each byte lane, record flags on the last beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``ahb_hsel`` ... ``ahb_hresp``
     -
     -
     - ``hclk``
     - AHB-Lite slave (``haddr[15:0]``, ``hwdata``/``hrdata[31:0]``)
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 67
     -
     - Chains 0 to 31 are the tiles' (tile *t* owns chains 4\ *t* to
       4\ *t*\ +3), chains 32 to 65 are the top's ``clk`` chains and chain 66
       is the top's ``hclk`` chain. The outputs are tied low in the RTL.

Input stream
------------

A line is the bytes between two newline bytes (0x0A). The newline is not part
of either line. A line is open at the input from its first byte until its
end. ``s_axis_tlast`` also ends an open line, after the last valid byte of
its beat, and the record of such a line carries the flag ``TLAST``. A beat
with ``s_axis_tlast`` and no open line ends nothing, so a beat whose last
valid byte is a newline gives no empty record for its ``s_axis_tlast``.
Empty lines are records too.

A record never waits for later input. A line end in a beat of fewer than 16
bytes without ``s_axis_tlast`` is passed on at once, and the bytes after it
wait for the rest of their line.

Beats wait in input buffers while the distributor works through their line
ends. From idle, the input takes at least four beats in consecutive cycles
whatever their line ends, so the beat that follows one with any number of
line ends (0 to 16) is taken in the next cycle. The distributor then starts
at most one line every three cycles. In a run of full beats of lines of 0 to
15 bytes, the block takes one line every 2.7 to 3.3 cycles over the first 60
beats from idle. After that it takes lines at the rate at which their records
leave, which falls as more fields are found in a line: once the input
buffers have filled, one line every 4.0 to 4.1 cycles with up to three
fields found in each line, and more slowly with more. Once the input
buffers are full, ``s_axis_tready`` is held low, and no line is lost.

A line longer than 2048 bytes is overlong. Its record holds the line's raw
bytes, as one string in column 0, with the flag ``OVERLONG``. The line is not
parsed.

Output records
--------------

Each line gives exactly one record, in line order. A record is one or more
beats, and ``m_axis_tlast`` marks its last beat.

Found fields leave in the order of their capture start offsets. Fields with
equal start offsets leave in field order. The bytes of the fields are packed
without gaps from byte 0 of the record's first beat. Every beat but the last
is full, and the last beat holds at least one byte, unless the record has no
byte at all. A record with no byte is one beat with ``m_axis_tkeep`` zero.

A field of type string leaves as its captured bytes. A field of type decimal
or hex leaves as the binary value of its digits, little endian, in the fewest
bytes that hold the value and at least one byte.

* Decimal digits are ``0`` to ``9``. Hex digits are ``0`` to ``9``, ``a`` to
  ``f`` and ``A`` to ``F``.
* The value is the digits read most significant first, modulo 2\ :sup:`64`,
  so an integer field is at most 8 bytes.
* Leading zeros add nothing to the value and are not counted against the
  overflow, so ``007`` leaves as the single byte 0x07.
* A byte that is not a digit counts as digit 0 and sets the record's
  ``CONVERT`` flag. A value of 2\ :sup:`64` or more also sets it.
* The result is never longer than the field's text, because a value of
  *d* digits needs at most *d* bytes.

Fields may overlap in the line. Each field's bytes are then sent once for
each field, so a record can hold up to eight times the bytes of its line.

``m_axis_tuser`` layout:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 4\ *i*\ +2 to 4\ *i*
     - ``COLUMN``
     - Field number of byte lane *i* (0 where the lane is not valid)
   * - 4\ *i*\ +3
     - ``START``
     - Byte lane *i* holds the first byte of its field
   * - 64
     - ``OVERLONG``
     - Last beat only. The line was longer than 2048 bytes.
   * - 65
     - ``CONVERT``
     - Last beat only. A decimal or hex field held a non-digit or overflowed.
   * - 66
     - ``TLAST``
     - Last beat only. The line was ended by ``s_axis_tlast``.
   * - 71 to 67
     -
     - Zero

Bits 64 to 71 are zero on every beat but the last.

Registers
---------

All registers are 32 bits wide and lie in the main domain. Only word
accesses (``hsize`` = 2) to word-aligned addresses are accepted. Any other
access, an address not listed, or a write to a read-only register gets an
ERROR response and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE``. Reset value 0.
   * - 0x0004
     - ``STATUS``
     - RO
     - bit 0 ``RUNNING`` (``ENABLE`` is set, or the input still takes the
       beats of an open line, or the distributor still holds a line accepted
       before the stop, not counting the bytes held after it), bit 1
       ``DRAINED`` (the input has stopped, and no line accepted before the
       stop is left in the distributor, the line buffers, the tiles, the
       line-order queue or the crossbar)
   * - 0x0008
     - ``FIELD_TYPE``
     - RW, drained only
     - bits 2\ *f*\ +1 to 2\ *f*: type of field *f* (0 string, 1 decimal,
       2 hex, 3 string). No reset, like the tables, so it must be written
       before the first enable.
   * - 0x000C
     - ``TILE_SEL``
     - RW
     - bits 2 to 0: the tile whose tables are read at ``TABLE``. Reset
       value 0.
   * - 0x0010
     - ``RECORDS``
     - RO
     - Records sent since ``rst_n``, modulo 2\ :sup:`32`. A read counts
       every record whose last beat was taken before its address phase.
   * - 0x0014
     - ``CONFIG``
     - RO
     - bits 7 to 0 ``NFA_STATES``, bits 11 to 8 the number of tiles (8)
   * - 0x1000 to 0x17FC
     - ``TABLE``
     - RW, write drained only
     - Tile table word (address - 0x1000) / 4. A write goes to all eight
       tiles. A read returns the word of the tile in ``TILE_SEL``.

Bits that the table does not list in ``CTRL``, ``STATUS``, ``FIELD_TYPE``,
``TILE_SEL`` and ``CONFIG`` read as 0 and ignore writes.

Writes to ``FIELD_TYPE`` and ``TABLE`` are accepted only while ``ENABLE`` is 0
and ``DRAINED`` is 1. Otherwise they get an ERROR response and change
nothing, and this holds for every word of the ``TABLE`` window, listed in
Tile tables or not. A table write that ends in ERROR because of ``rst_n``
leaves its word undefined in every tile, and such a ``FIELD_TYPE`` write
leaves either the old or the new value.

Enabling and disabling
----------------------

After ``rst_n``, ``ENABLE`` is 0 and ``s_axis_tready`` is low. Writing 1
lets lines in, and beats are taken while ``ENABLE`` is 1. Writing 0 stops the
input:

* With no line open (every byte taken so far belongs to a line that has
  ended), the input stops at once. ``s_axis_tready`` is low from the second
  ``clk`` edge after ``ENABLE`` falls, and no further beat is taken. Beats
  taken on the first two edges after ``ENABLE`` falls count as taken before
  the write.
* With a line open, the input takes beats one at a time, with
  ``s_axis_tready`` low for at least one cycle between them, until a beat
  that ends that line (a newline in it, or ``s_axis_tlast``). After that
  beat ``s_axis_tready`` stays low.

The bytes that follow the line's end in the beat that ended it, at most 15
bytes and all from that beat, stay in the distributor and are not parsed,
even where they hold further newlines or an ``s_axis_tlast`` end. They begin
the first line after ``ENABLE`` is set again and are parsed with the tables
then in force. No other byte is held.

The lines accepted before the stop are those of the beats taken while
``ENABLE`` was 1 and the open line that the last beat ended. Each of them
leaves as a record before ``DRAINED`` rises, and ``DRAINED`` never rises
while the input still takes beats.

AHB-Lite slave
--------------

Every access to the main domain crosses through a four-phase request and
acknowledge handshake, so each access has wait states. ``ahb_hresp`` is OKAY
or ERROR, and ERROR is the usual two-cycle response. ``ahb_hburst`` and
``ahb_hprot`` are ignored, and IDLE and BUSY transfers get a zero-wait OKAY.

A register access has at most 7 wait states, and at most 6 at the rated
clocks. A ``TABLE`` access has at most 9. The first two accesses whose
address phases follow the release of either reset, however late, have at
most 8 and 10, and so has an access whose address phase falls while
``rst_n`` is low, which ends in ERROR. An access that ends in ERROR gets its
response after no more wait states than these bounds allow it. An access
that waits longer than its bound has hung.

The bounds follow from the synchronizer edges of the handshake. Counted in
``hclk`` edges from the address phase, the request rises on the 2nd edge at
the earliest. The registers see it on the 2nd ``clk`` edge after it rises and
acknowledge a register access on the next, 2 to 3 ``clk`` periods after the
request, and a ``TABLE`` access seven ``clk`` cycles later, 9 to 10 periods
after it. The fabric side sees the acknowledge on the 2nd ``hclk`` edge after
it rises and raises ``ahb_hreadyout`` on the next, the edge of the last wait
state. With the ``hclk`` period at
least 2.65 times the ``clk`` period, 3 ``clk`` periods end at most two
``hclk`` edges after the request and 10 at most four, which gives 6 and 8
wait states. A request waits until the fabric side has seen the previous
access's acknowledge low, which takes one more edge when 3 ``clk`` periods
reach past the next ``hclk`` edge, so 7 and 9. At the rated clocks the
phases that make a register access take that edge and the second edge of its
own return exclude each other, so it has at most 6. After a reset the request
waits at most two edges: after ``rst_n`` until the fabric side has seen the
registers' reset flag fall and its own acknowledge of the flag fall after it
(Resets), and after ``hresetn`` for its first four edges. An access whose
request waits in this way has its address phase on the edge on which the
flag's fall is seen or the one before, or on the first edge after
``hresetn``. Each access between the release and that edge ends in ERROR
and takes four edges, and the flag's fall is seen by the 8th edge after
``rst_n`` rises, so at most one comes before it. This gives 8 and 10.

The handshake, these wait states and the ``hclk`` edges counted in Resets
hold for a ``clk`` period of 943 ps or more and an ``hclk`` period of 2.5 ns
or more, with the ``hclk`` period at least 2.65 times the ``clk`` period, as
at the rated clocks. ``hclk`` may stop between accesses, and extraction goes
on while it is stopped. The ``hclk`` edges counted after ``rst_n`` rises are
edges that ``hclk`` gives, so with ``hclk`` stopped they follow its restart.

Resets
------

``rst_n`` alone resets the main domain. It passes through one synchronizer,
which asserts as soon as the pin falls and releases two ``clk`` edges after
the pin rises, and then through two levels of registers to one copy for
each region of the block: west (the distributor and the buffers of tiles 0,
1, 4 and 5), east (the crossbar and the buffers of tiles 2, 3, 6 and 7),
middle (the registers, the table bus and the line-order queue) and each
tile. Every copy lies at the same depth, so the whole main domain enters and
leaves reset on the same edges. Counted in rising ``clk`` edges from the
pin:

.. list-table::
   :header-rows: 1

   * - Event
     - Rising ``clk`` edge
   * - The region copies fall
     - 2nd after ``rst_n`` falls
   * - First edge on which the logic is reset
     - 3rd after ``rst_n`` falls
   * - The region copies rise
     - 4th after ``rst_n`` rises
   * - First edge on which the logic runs again
     - 5th after ``rst_n`` rises

A pulse shorter than a ``clk`` period still resets the logic on two edges.
An edge of ``rst_n`` close to a ``clk`` edge can move these by one edge.
Each tile registers its copy at its boundary like its other inputs, so the
tile's own logic follows one edge later. No line reaches a tile before
``ENABLE`` is set, so the later edge cannot be seen at the ports.

``s_axis_tready`` is held low by the west copy and ``m_axis_tvalid`` by the
east copy, so neither port passes a beat while the logic behind it is in
reset. A beat can still pass on the edges before the copies fall. Lines in
the block, beats taken on those edges among them, and a record in progress
are lost. A record cut in this way has no ``m_axis_tlast`` beat, and the
first record after the reset follows its last beat directly, so the receiver
of ``m_axis_*`` must be reset with the block or discard the partial record.
Tables and ``FIELD_TYPE`` keep their contents.

An AHB access that is in flight when the registers are reset, or that starts
while they are in reset, ends in ERROR. The registers keep a flag set from
their reset until the fabric side has seen it, so even a pulse shorter than
an ``hclk`` period ends the access in flight. An access that the registers
acknowledged before they were reset can still end OKAY. Because the fabric
side sees the flag through synchronizers, an access whose address phase falls
on one of the first six ``hclk`` edges after ``rst_n`` rises can still end in
ERROR, and on one of the first five at the rated clocks. The flag rises on
the 3rd ``clk`` edge after ``rst_n`` falls, which after a pulse shorter than
a ``clk`` period can be nearly three ``clk`` periods after ``rst_n`` rises.
The fabric side sees it on the 2nd ``hclk`` edge after that and acknowledges
it on the next; the registers clear the flag on the 3rd ``clk`` edge after
the acknowledge rises, and the fabric side sees the flag low on the 2nd
``hclk`` edge after that. An access whose data phase reaches its request
edge by then ends in ERROR. Software retries such an access.

``hresetn`` alone resets the fabric domain. It may be asserted
asynchronously, and must be released synchronously to ``hclk``, so the
transfer in the first cycle after it is taken. An access that the main
domain has started completes there, and its response is dropped.
``ahb_hreadyout`` is high from the first ``hclk`` edge with ``hresetn`` low.

``hresetn`` must be low at two rising edges of ``hclk`` at least, or for one
cycle when it is asserted synchronously within the AHB-Lite input budget.
An assertion that meets a single edge inside its setup window can reset only
some of the fabric registers. Those left running can skip the wait below, so
that a late acknowledge of the withdrawn access completes the next one.

After either reset, the main side serves no request until it has seen the
request low, and the fabric side raises none until it has seen the
acknowledge low. The main side can still accept a request that ``hresetn``
withdrew for up to three ``clk`` cycles, so the fabric side raises no request
for four ``hclk`` cycles after ``hresetn`` and waits out such an
acknowledge first. An access in the first cycle after ``hresetn`` is taken
and completes after that wait.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Line buffer port
     - stream read, result write, head read, distributor write, crossbar
       read
     - The stream read wins, then the result write, then the head read for
       the crossbar, then the distributor's write, then the crossbar's read.
       While the ring holds more than 126 words, the crossbar's read goes
       ahead of the distributor's write. The streamer holds one word and
       reads the next when three of its eight byte pairs are left, so it
       reads at most once every eight cycles.
   * - ``TABLE`` word
     - AHB write, tile read by the NFA
     - A write is accepted only while drained, when no line is in a tile.
   * - ``TABLE`` word
     - AHB write, AHB read
     - AHB accesses are served one at a time in order.
   * - Stream input
     - beat offered while the input is stopped, ``TABLE`` or
       ``FIELD_TYPE`` write
     - The beat waits with ``s_axis_tready`` low, and the write is
       accepted once drained.
   * - Main domain
     - ``rst_n``, AHB access in flight
     - The access ends in ERROR.
   * - Main domain
     - ``rst_n``, beat offered as it falls
     - The beat is taken only before the region copies fall, and is then
       lost with the other lines in the block.
   * - Fabric domain
     - ``hresetn``, access in flight
     - The access is dropped. The main domain may still complete it, and its
       acknowledge never completes the next access.

Tile ports
----------

Every tile port is registered on both sides of the tile boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Main clock and the synchronized main reset
   * - ``line_valid``
     - in
     - 1
     - A word of the current line
   * - ``line_data``
     - in
     - 16
     - Two bytes, the first in bits 7:0
   * - ``line_count``
     - in
     - 2
     - Valid bytes in the word (0, 1 or 2). 0 only in the last word of an
       empty line.
   * - ``line_last``
     - in
     - 1
     - Last word of the line
   * - ``res_valid``
     - out
     - 1
     - One-cycle pulse with the line's result, at most 8 cycles after the
       last word is registered in the tile
   * - ``res_found``
     - out
     - 8
     - Field *f* was found
   * - ``res_start``
     - out
     - 96
     - Capture start offset of field *f* in bits 12\ *f*\ +11 to 12\ *f*
   * - ``res_end``
     - out
     - 96
     - Capture end offset (one past the last byte) of field *f*
   * - ``cfg_valid``
     - in
     - 1
     - Table access
   * - ``cfg_write``
     - in
     - 1
     - Write, else read
   * - ``cfg_addr``
     - in
     - 9
     - Table word address
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_rvalid``
     - out
     - 1
     - Read data valid, exactly 2 cycles after ``cfg_valid``
   * - ``cfg_rdata``
     - out
     - 32
     - Read data
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan, outputs tied low in the RTL

After a ``line_last`` word with ``line_count`` of 2, the next cycle must have
``line_valid`` low. The tile uses that cycle to close the line. A table read
in the cycle after a write of the same word returns the new word.

The top holds a tile's ``rst_n`` low for at least two cycles. ``line_valid``
is low from the cycle after ``rst_n`` falls, and no line reaches the tile
before ``ENABLE`` is set again.

Tile tables
-----------

Table words are addressed in 32-bit words. Bits for states at or beyond
``NFA_STATES``, and every word of the window that the table below does not
list, read as 0 and ignore writes. A read of such a word gets OKAY, and a
write gets OKAY only while drained, like every ``TABLE`` write (section
Registers). The tables have no reset.

.. list-table::
   :header-rows: 1

   * - Word address
     - Table
     - Layout
   * - 0x000 to 0x01F
     - Classifier
     - Word *w*, bits 4\ *k*\ +3 to 4\ *k*: class of byte value 8\ *w*\ +\ *k*
   * - 0x040 to 0x07F
     - Reach
     - Word 0x040 + 4\ *c* + *j*, bit *b*: class *c* reaches state
       32\ *j* + *b*
   * - 0x100 to 0x11F
     - Structure
     - Word 0x100 + *s*/4, bits 8(*s* mod 4)+7 to 8(*s* mod 4): flags of state
       *s*
   * - 0x180
     - Result slots
     - Bit 4\ *f* + *k*: slot *k* of field *f* is in use

The structure flags of a state are:

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Meaning
   * - 0
     - ``PREV``
     - Entered from state *s* - 1
   * - 1
     - ``SELF``
     - Repeats
   * - 2
     - ``SKIP``
     - Entered from state *s* - 2
   * - 3
     - ``ENTRY``
     - Starts a match
   * - 4
     - ``ANCHOR_START``
     - ``ENTRY`` only at offset 0
   * - 5
     - ``ANCHOR_END``
     - A result state that takes ``PREV`` and ``SKIP`` only when the line
       closes
   * - 6
     - ``CAP_OPEN``
     - The capture opens here
   * - 7
     - ``CAP_IN``
     - Inside the capture

The matching rules are given in Matching.
