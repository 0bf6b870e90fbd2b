Design review
=============

The plan was reviewed against the requirements before design work, and the
findings were fixed in the plan. A second reading of the plan found six more
cases (R1 to R6), and the top's first layout showed two faults of its
floorplan (F1 and F2). The table keeps each failing case, its severity, the fix or
the reason for none, and the test or run that covers it. A run named in the
last column is a run of the top-level testbench (``+test=NAME``) unless it
names a flow stage or a check of the sign-off command.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The crossbar read each field separately, about 10 reads for a 128-byte
       line against 9.14 cycles a line at 14 bytes a cycle.
     - high
     - Each word that holds field bytes is read once, in address order.
       Fields leave in start-offset order, and two lines can be in progress.
     - ``tput128``
       Open: 13.58 bytes a cycle.
   * - O2
     - Strict rotation with two fixed slots per tile gave about 10 bytes a
       cycle on lines alternating 512 and 128 bytes.
     - high
     - Each buffer is a ring of whole lines, the tile choice passes over a
       buffer without room, and a line-order queue feeds the crossbar.
     - ``tputmix``, ``tputalt``
       Open: 10.56 and 10.53 bytes a cycle.
   * - O3
     - A descriptor beat per record used the whole 12.5% margin.
     - medium
     - Descriptors travel in ``m_axis_tuser``, and integers leave in the
       fewest bytes, so a record never exceeds the text of its fields.
     - ``tput128`` with fields that fill the line
       Open: 13.58 bytes a cycle.
   * - O4
     - Distributor writes outranked the streamer, and a 512-byte burst
       outlasted the streamer's slack.
     - medium
     - The streamer takes the port first when down to its last word, and
       writes wait in a two-word queue.
     - ``tputmix``
       Open: 10.56 bytes a cycle.
   * - O5
     - A tile's next result could overwrite the previous one while the
       crossbar still used it.
     - medium
     - Each line slot keeps its own result.
     - ``backpressure`` (``m_axis_tready`` low for 12 cycles and more)
       Passes.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - After ``rst_n`` the main side served a read that the fabric side had
       already failed, and its late acknowledge completed the next read with
       old data.
     - high
     - After either reset neither side acts until it has seen the other
       side's handshake signal low.
     - ``resets`` (``rst_n`` during a read, then a read of another register)
       Passes.
   * - L2
     - Both resets reached the logic late through release synchronizers, so
       the stream handshakes kept working inside the reset and the first AHB
       transfer after ``hresetn`` was lost.
     - high
     - The ``rst_n`` synchronizer asserts at once and gates the stream
       handshakes directly. ``hresetn`` is synchronous to ``hclk``.
     - ``resets`` (a beat and a transfer in the cycle the reset asserts and
       in the first cycle after it)
       Passes.
   * - L3
     - Overlong lines held the input while 2 KB drained through one port.
     - high
     - The rest of an overlong line is cut into 2 KB chunks that take the
       next places in the rotation and leave back to back.
     - ``tput2049``, ``tput4096``
       Passes: 14.63 and 15.40 bytes a cycle.
   * - L4
     - Nothing acted on ``s_axis_tlast``, so a stream without a final
       newline never closed its record and disabling never took effect.
     - medium
     - ``s_axis_tlast`` ends an open line, and disabling takes effect at the
       next line end or ``s_axis_tlast``.
     - ``short``
       Passes.
   * - L5
     - ``rst_n`` during a broadcast table write reached only the near tiles.
     - medium
     - The acknowledge returns only when the farthest tile has the word. A
       write that ends in ERROR leaves its word undefined.
     - ``resets`` (readback of every tile)
       Passes.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Line-end selection over all 64 states for eight fields was about
       46,800 cells and 57 gates deep.
     - high
     - Each field owns four result slots at fixed state numbers.
     - First synthesis cell count by module, placed timing of the tile
       35,676 cells at 48 states; the tile meets timing after routing.
   * - B2
     - A 20 um strip over a rotated SRAM had too few east-west tracks for
       the buses, and registering them at every tile cost about 6,300 flops.
     - high
     - Results stay in the line buffers, the configuration bus runs in the
       middle channel, strips are about 22 um, and buses are registered only
       where wire delay needs it.
     - Top global route (overflow) and cell count
       The global route leaves 2,758 tracks of congestion, which the
       detailed route clears with no violation, once M6 over the tiles
       carries east-west wires (see F2). The cell count stays open: 49,686
       cells counted by the sign-off command.
   * - B3
     - The output was budgeted only at the input, so 129-byte lines with
       full fields ran at 12.9 bytes a cycle.
     - high
     - As O3 and L3.
     - Every throughput run, whose lowest figure is the goal
       Open: the lowest figure is 5.77 (starve).
   * - B4
     - Bumps starting 25 um in left the top tile row with half the bumps.
     - medium
     - The bump lattice starts 10 um in, giving four rows.
     - Per-instance IR report
       Not run yet.
   * - B5
     - Three top chains, one on ``hclk``, could not be balanced together.
     - low
     - Balance is required among chains of one clock only.
     - Chain report of the scan script
       Passes: 8,519 and 8,519 flops on clk, 90 on hclk.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With results in the ring, a long line's writes and stream reads
       outranked result writes, so a 1024-byte line's result was overwritten
       by the next line's before it reached the ring.
     - high
     - Results are kept in line slots outside the ring, so they never wait
       for the memory port.
     - ``starve``
       Passes functionally. Its figure is 5.77 bytes a cycle (open).
   * - R2
     - A 2048-byte line took 130 words with its result, so a ring held only
       one, and the rotation left tiles idle on alternating 2048 and
       1920-byte lines (12 to 13 bytes a cycle).
     - high
     - Results outside the ring let a ring hold two 2048-byte lines. Among
       buffers with room, the tile with the fewest bytes left to stream takes
       the next line, in rotation on ties.
     - ``tputlong``
       Passes: 14.65 bytes a cycle.
   * - R3
     - Ranking by capture start is not leftmost-greedy when a repetition
       precedes the capture (``path=.+/(\w+)`` on ``path=a/b/c`` gave ``b``).
     - high
     - Each state also carries the match start. Candidates rank by match
       start, then by the larger capture start, then by the larger capture
       end. The compiler rejects expressions outside the accepted subset.
     - ``fields``, and the reference model's comparison with a backtracking
       matcher
       Passes.
   * - R4
     - A ``rst_n`` pulse shorter than an ``hclk`` period during an access
       could pass unseen by the fabric side and hang the bus.
     - high
     - The main domain keeps a reset flag until the fabric side has
       acknowledged it, and the fabric side ends the access in ERROR.
     - ``resets`` (0.5 ns pulse during a table read)
       Passes.
   * - R5
     - ``hresetn`` was called both asynchronous and synchronous, with no
       synchronizer and no timing budget.
     - medium
     - ``hresetn`` is released synchronously to ``hclk`` and is timed to
       every flop that it resets with the 1.1 ns AHB input delay.
     - Constraints (``sdc`` and ``constrained`` checks), ``resets`` (a
       transfer in the first cycle after ``hresetn``)
       Passes (early runs of both levels and the resets run).
   * - R6
     - Disabling in mid-beat left the start of the next line inside the
       block with no defined outcome.
     - medium
     - Bytes after the line end stay in the distributor's input register,
       do not count against draining, and begin the first line after
       enabling again.
     - ``short``
       Passes.
   * - F1
     - The SRAMs were turned (R90 and MYR90) into strips over their tiles.
       Their pins are M4 squares on the west edge inside an M4 obstruction
       over the whole macro, so turned they lay on a horizontal edge where
       horizontal M4 cannot reach them and no via can land. The router found
       no access to any of the 2,136 SRAM pins.
     - high
     - The SRAMs stand upright in two columns at each end of the tile array,
       pin edge toward the array (MY at the west end, R0 at the east end),
       with gaps free of rows for the pin wires.
     - Top floorplan check (orientation, pin edge), pin access on the placed
       top, the top's detailed route
       Pin access passes. Detailed routing not reached.
   * - F2
     - Global routing of the strip floorplan overflowed over 56% of the die.
       Nothing runs east and west over the tiles, and the crossbar took each
       buffer's read data and head on wires of their own, so 4,908 nets had to
       cross the edge of one tile column against 3,095 tracks.
     - high
     - The west and east groups of buffers each share one read bus and one
       head bus, and the outline gives the strips and the middle channel all
       the height that 52% leaves (38.3 um, was 29.4). Tile signals keep to
       M2 to M5, so M6 over the tile rows carries the top's east-west wires
       between the tile's supply straps (about 2,290 more tracks across the
       array).
     - The top's global and detailed route
       With M6 over the tiles the global route's congestion fell from 47,761
       to 2,758 tracks over capacity, and the detailed route ends with no
       violation (record: Top routed over the tile rows).
