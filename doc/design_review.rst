Design review
=============

The plan was reviewed against the requirements before design work began,
and every finding was fixed in the plan. A second reading of the plan found
six more cases (R1 to R6), and the top's first layout showed two faults of
its floorplan (F1 and F2). After the first full pass through the flow the
plan was revised, and the revised plan was reviewed twice more against the
requirements alone (S1 to S5, then the worked cases from O6 on).

Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. A run in the Covered by column is
a run of the top-level testbench (``+test=NAME``, listed in Verification)
unless it names a make target, a project script or a check of the sign-off
command. The status is one of these:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Status
     - Meaning
   * - fixed
     - The fix is in the design and its test passes.
   * - already handled
     - The design met the case before the finding, and the test named
       shows it.
   * - open
     - The fix or its test is not done, or the test does not pass yet.
   * - wrong
     - The case does not fail, for the reason given.

Review of the plan
------------------

Ordinary operation
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - The crossbar read each field separately, about 10 reads for a
       128-byte line against 9.14 cycles a line at 14 bytes a cycle.
     - high
     - Each word that holds field bytes is read once, in address order.
       Fields leave in start-offset order, and two lines can be in
       progress.
     - ``tput128`` gives 15.879 bytes a cycle.
     - fixed
   * - O2
     - Strict rotation with two fixed slots per tile gave about 10 bytes a
       cycle on lines alternating 512 and 128 bytes.
     - high
     - Each buffer is a ring of whole lines, the tile choice passes over a
       buffer without room, and a line-order queue feeds the crossbar.
     - ``tputalt`` (lines alternating 512 and 128 bytes) gives 14.547 bytes
       a cycle. ``tputmix`` gives 11.211 at the lowest of 32 draws, which B3
       keeps open.
     - fixed
   * - O3
     - A descriptor beat per record used the whole 12.5% margin.
     - medium
     - Descriptors travel in ``m_axis_tuser``, and integers leave in the
       fewest bytes, so a record never exceeds the text of its fields.
     - ``tput128``, whose fields fill the line, gives 15.879 bytes a cycle.
     - fixed
   * - O4
     - Distributor writes outranked the streamer, and a 512-byte burst
       outlasted the streamer's slack.
     - medium
     - The streamer's read takes the port ahead of every other user, and
       writes wait in a queue.
     - ``tputalt`` gives 14.547 bytes a cycle on 512-byte bursts.
     - fixed
   * - O5
     - A tile's next result could overwrite the previous one while the
       crossbar still used it.
     - medium
     - Each line keeps its own result. The line slots that held it are
       replaced by result words in the ring (S1).
     - ``backpressure`` (``m_axis_tready`` low for 12 cycles and more)
       passes.
     - fixed

Limits, errors and mode changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - After ``rst_n`` the main side served a read that the fabric side had
       already failed, and its late acknowledge completed the next read with
       old data.
     - high
     - After either reset neither side acts until it has seen the other
       side's handshake signal low.
     - ``resets`` (``rst_n`` during a read, then a read of another
       register) passes. L6 is the same hazard after ``hresetn``.
     - fixed
   * - L2
     - Both resets reached the logic late through release synchronizers, so
       the stream handshakes kept working inside the reset and the first AHB
       transfer after ``hresetn`` was lost.
     - high
     - The ``rst_n`` synchronizer asserts at once and gates the stream
       handshakes directly. ``hresetn`` is synchronous to ``hclk``.
     - ``resets`` (a beat and a transfer in the cycle the reset asserts and
       in the first cycle after it) passes.
     - fixed
   * - L3
     - Overlong lines held the input while 2 KB drained through one port.
     - high
     - The rest of an overlong line is cut into 2 KB chunks that take the
       next places in the rotation and leave back to back.
     - ``tput2049`` and ``tput4096`` give 14.029 and 15.058 bytes a cycle.
     - fixed
   * - L4
     - Nothing acted on ``s_axis_tlast``, so a stream without a final
       newline never closed its record and disabling never took effect.
     - medium
     - ``s_axis_tlast`` ends an open line. Disabling stops the input at once
       when no line is open, and otherwise after the beat that ends the open
       line (Interface, Enabling and disabling).
     - ``short`` passes.
     - fixed
   * - L5
     - ``rst_n`` during a broadcast table write reached only the near tiles.
     - medium
     - The acknowledge returns only when the farthest tile has the word. A
       write cut by ``rst_n`` ends in ERROR and leaves its word undefined.
     - ``resets`` (readback of every tile) passes.
     - fixed

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - Line-end selection over all 64 states for eight fields was about
       46,800 cells and 57 gates deep.
     - high
     - Each field owns four result slots at fixed state numbers.
     - The tile's first synthesis (35,676 cells at 48 states), and its
       whole sign-off run, which passes (record: Tile whole sign-off on the
       held outline).
     - fixed
   * - B2
     - A 20 um strip over a rotated SRAM had too few east-west tracks for
       the buses, and registering them at every tile cost about 6,300 flops.
     - high
     - Results stay in the line buffers, the configuration bus is
       pipelined, strips are about 22 um, and buses are registered only
       where wire delay needs it.
     - The top's route and its cell count. On the first freeze the
       detailed route ended with no violation (F2). The revised RTL
       synthesizes to 99,822 cells, under the locked limit of 100,000. Its
       global route leaves 10% of the die over capacity (4,169 tracks over
       115%, no gcell edge short, worst 178% at (508.4, 95.8) um), and the
       detailed route stopped at its one-hour limit with 1,155 violations,
       most in the east half of the middle channel.
     - open
   * - B3
     - The output was budgeted only at the input, so 129-byte lines with
       full fields ran at 12.9 bytes a cycle.
     - high
     - As O3 and L3.
     - Every throughput run, whose lowest figure is held to the limit of
       14.0. ``tputmix`` gives 11.211 at the lowest of 32 draws,
       ``tputlong`` 13.428 and the long-then-short case of ``starve``
       13.368 at the lowest of 33 draws, listed in ``signoff/pending`` under goals.
     - open
   * - B4
     - Bumps starting 25 um in left the top tile row with half the bumps.
     - medium
     - The bump lattice starts 10 um in, giving four rows.
     - ``make check-ir`` gave a worst drop of 1.085% at 1.25 times peak
       power on the first freeze's routed top (``u_tile_7``, VSS,
       estimate). The revised die has five bump rows, with one over each
       tile row. Its drop has not been measured, because its route did not
       finish.
     - open
   * - B5
     - Three top chains, one on ``hclk``, could not be balanced together.
     - low
     - Balance is required among chains of one clock only.
     - ``make check-scan``. After stitching, the top's ``clk`` chains hold
       1,144 or 1,145 flops and its ``hclk`` chain 94. Balance across both
       levels is S5.
     - fixed

Second reading
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With results in the ring, a long line's writes and stream reads
       outranked result writes, so a 1024-byte line's result was overwritten
       by the next line's before it reached the ring.
     - high
     - Results are kept in line slots outside the ring, so they never wait
       for the memory port. The revised plan returns results to the ring
       with their writes ranked above the distributor's (S1, O9).
     - ``starve`` checks every record and passes. Its second case gives
       5.723 bytes a cycle, the rate of a finite burst ending on a long
       line.
     - fixed
   * - R2
     - A 2048-byte line took 130 words with its result, so a ring held only
       one, and the rotation left tiles idle on alternating 2048 and
       1920-byte lines (12 to 13 bytes a cycle).
     - high
     - Among buffers with room, the tile with the least parsing queued
       takes the next line, in rotation on ties. With results outside the
       ring a ring holds two 2048-byte lines. With results back in the ring
       (S1) a ring holding one 2048-byte line takes all of the next but its
       last four words, which wait until the crossbar starts on the first.
     - ``tputlong`` gives 13.428 bytes a cycle, listed in
       ``signoff/pending`` under goals.
     - open
   * - R3
     - Ranking by capture start is not leftmost-greedy when a repetition
       precedes the capture (``path=.+/(\w+)`` on ``path=a/b/c`` gave
       ``b``).
     - high
     - Each state also carries the match start. Candidates rank by match
       start, then by the larger capture start, then by the larger capture
       end. The compiler rejects expressions outside the accepted subset.
     - ``fields`` and the reference model's comparison with a backtracking
       matcher pass.
     - fixed
   * - R4
     - A ``rst_n`` pulse shorter than an ``hclk`` period during an access
       could pass unseen by the fabric side and hang the bus.
     - high
     - The main domain keeps a reset flag until the fabric side has
       acknowledged it, and the fabric side ends the access in ERROR.
     - ``resets`` (0.5 ns pulse during a table read) passes.
     - fixed
   * - R5
     - ``hresetn`` was called both asynchronous and synchronous, with no
       synchronizer and no timing budget.
     - medium
     - ``hresetn`` is released synchronously to ``hclk`` and is timed to
       every flop that it resets with the 1.1 ns AHB input delay.
     - The sign-off ``sdc`` and ``constrained`` checks pass in the early
       runs of both levels, and ``resets`` (a transfer in the first cycle
       after ``hresetn``) passes.
     - fixed
   * - R6
     - Disabling in mid-beat left the start of the next line inside the
       block with no defined outcome.
     - medium
     - The bytes after the line end in the beat that ended it, at most 15,
       stay in the distributor unparsed, do not count against draining, and
       begin the first line after enabling again.
     - ``short`` passes.
     - fixed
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
     - On the first freeze ``make top-check`` (orientation and pin edge)
       passed, every SRAM pin was reached and the detailed route ended with
       no violation (record: Top routed over the tile rows). The
       revised floorplan keeps the same SRAM columns and orientations.
     - fixed
   * - F2
     - Global routing of the strip floorplan overflowed over 56% of the die.
       Nothing ran east and west over the tiles, and the crossbar took each
       buffer's read data and head on wires of their own, so 4,908 nets had
       to cross the edge of one tile column against 3,095 tracks.
     - high
     - The west and east groups of buffers each share one read bus and one
       head bus, and the outline gives the strips and the middle channel all
       the height that 52% leaves (38.3 um, was 29.4). Tile signals keep to
       M2 to M5, so M6 over the tile rows carries the top's east-west wires
       between the tile's supply straps (about 2,290 more tracks across the
       array).
     - With M6 over the tiles the global route's congestion fell from 47,761
       to 2,758 tracks over capacity, and the detailed route ended with no
       violation (record: Top routed over the tile rows). The revised top's
       detailed route stopped with 1,155 violations (B2).
     - open

Review of the revised plan
--------------------------

The first full pass through the flow left the lowest sustained throughput at
10.53 bytes a cycle, setup at -90.2 ps from the west buffers across the die
to the crossbar, 111,836 V6 spacing markers at the grid's via arrays, 21 bump
landings over the M9 width limit and two top scan chains of 8,519 flops. The
plan was revised for these, and the revised plan was reviewed against the
requirements alone.

Revision
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Four result registers per buffer bounded the lines that it holds.
       Repeat one 2048-byte line and 40 lines of 128 bytes. Only 28 short
       lines can wait in the other buffers' registers, so the next one waits
       for the long line's 1,031 cycles and the rate is at most 6.95 bytes a
       cycle, although the waiting bytes (about 900 words) fit in the other
       seven rings (1,792 words).
     - high
     - Results return to the ring as two words per line. A tile takes a new
       line whenever its ring has three free words, ``s_axis_tready`` drops
       in mid-line when the ring fills, result writes rank above the
       distributor's writes, and the tile holds its result until it is
       written. The order is a throughput run held to 14 bytes a cycle.
     - ``starve``, whose first case repeats each 2048-byte line and 40
       lines of 128 bytes and gives 13.368 bytes a cycle at the lowest of
       33 draws against 14.0
       (listed in ``signoff/pending`` under goals). Its second case, the
       record check, and ``backpressure`` pass. The rings hold whole lines
       with their result words in the RTL.
     - open
   * - S2
     - A register stage on the cross-die write path makes the distributor's
       credit loop to a far buffer about four cycles long. A two-word queue
       then writes far lines at half a word per cycle, about 10.7 bytes a
       cycle on 128-byte lines.
     - high
     - Each buffer's write queue holds at least the credit loop's length
       plus two words, and the cycle model includes the register stages.
     - The RTL meets the rule. A credit comes back to the distributor 4
       cycles after it is spent for a near buffer (send register, write
       queue, credit register) and 6 cycles for a far one, whose entries and
       credits also pass ``u_write_mid``. The queues hold 6 and 8 entries
       (``NEAR_QUEUE`` and ``FAR_QUEUE`` in ``lfx_top``). ``tput128``
       gives 15.879 bytes a cycle. ``tputmix`` gives 11.211 at the lowest
       of 32 draws, which the line order sets (B3).
     - fixed
   * - S3
     - A bump lattice of ten columns leaves the east 200 um of a 690 um die
       (tiles 3 and 7, the east SRAMs and the crossbar) without bumps.
     - high
     - The grid script derives the columns from the die (14 on this die),
       and each instance's bumps are reported with its IR figures.
     - The grid's bump list for the revised die has 14 columns (x = 10 to
       660 um), with three bumps over each of ``u_tile_3`` and ``u_tile_7``.
       ``make check-ir`` lists the bumps over every instance with its drop.
     - already handled
   * - S4
     - With top wires allowed on M6 over the tiles, nothing kept them off
       the monitor keep-outs, which all lie beside the middle channel where
       the traffic is heaviest.
     - medium
     - The tile's abstract blocks M6 over its keep-out. The top's floorplan
       check holds every instance's keep-out free of top wires below M7.
     - ``make top-check-routed``, one of the project checks, which runs
       ``scripts/check_top_floorplan.tcl`` with ``ROUTED=1`` on the final
       top. On the revised top's routed database, whose detailed route
       stopped with violations, it read 182,060 routed nets and passed. It
       failed on a copy with one M4 VSS wire in the keep-out of
       ``u_tile_0`` (``scripts/keepout_wire_fault.tcl``). The revised top
       has no final database, so its keep-outs are not yet judged.
     - fixed
   * - S5
     - The top's 35 scan ports cannot give chains as short as a tile's.
       With about 24,000 top flops and tile chains of 1,000 to 2,300 flops,
       two top chains each shift about 12,000 flops.
     - medium
     - Chain counts come from each level's flop count at the freeze, every
       ``clk`` chain of both levels is within 10% of one length, and the
       scan port width follows and is frozen with the RTL.
     - ``make check-scan`` (chain report and shift through every chain).
       The scan ports are 67 wide. After stitching, the top's 34 ``clk``
       chains hold 1,145 flops (21 chains) or 1,144 (13), against the
       tiles' 1,161, and its ``hclk`` chain holds 94.
     - fixed

Worked cases
~~~~~~~~~~~~

The second review of the revised plan worked concrete cases through it. Its
findings continue the numbering of the first review by kind, and D1 to D6
are places where the documents disagreed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O6
     - The streamer takes one port cycle in eight ahead of the writes, so
       the distributor's writes reach at most 14 bytes a cycle at full
       input, with no margin.
     - high
     - The streamer takes words that are still in the write queue from the
       queue, without a port cycle.
     - ``tput128``, ``tputlong`` and ``starve``. The bypass is not in the
       RTL, where every stream read takes a port cycle ahead of the writes.
       ``tput128`` gives 15.879 bytes a cycle, but the long cases stay under
       14.0 (``tputlong`` 13.428, the first case of ``starve`` 13.368 at the
       lowest of 33 draws),
       listed in ``signoff/pending`` under goals.
     - open
   * - O7
     - A crossbar lane that takes one line at a time spends the round trip
       through the cross-die register stages on every line and falls behind
       the output.
     - high
     - Each lane takes the next head while it plans the current line, and
       its word queue holds at least the round trip.
     - Every throughput run. The planner sends the next line's head select
       while it plans the current one, and each lane keeps 13 reads in
       flight against the west group's 13-cycle loop. ``tput128`` gives
       15.879 bytes a cycle.
     - fixed
   * - O8
     - Records whose fields cover whole lines cannot reach 14 bytes a cycle
       with 256-word rings on some orders (12 to 13.4 in the cycle model).
     - high
     - None in the design. The specification states the fields that each
       throughput run carries, and the limit holds on those runs.
     - The throughput runs, with their fields given in Verification. The
       fields of these runs cover nearly every byte of their lines, and
       ``tputmix``, ``tputlong`` and the first case of ``starve`` stay under
       14.0 (B3).
     - open
   * - O9
     - A tile's result register can be overwritten by the results of short
       lines before the buffer has written it into the ring, as with seven
       lines of 2048 bytes followed by 40 lines of 1 to 15 bytes.
     - high
     - One result in flight per tile, or a two-entry result queue at the
       buffer.
     - ``starve``, whose third case (``shortburst``) is that order, passes.
       The streamer holds a line's last word until the previous result is
       in its ring words, and an assertion in ``lfx_line_buffer`` fails a
       run when a result arrives before the last one is written.
     - fixed
   * - L6
     - ``hresetn`` during an AHB access in flight lets the next access
       complete on the acknowledge of the withdrawn one.
     - high
     - The fabric side raises no request for four ``hclk`` cycles after
       ``hresetn``, so a late acknowledge of a withdrawn request is seen and
       waited out first. This replaced the toggle tag first proposed.
     - ``resets`` (``hresetn`` at 0 to 11 cycles into the data phase of 16
       reads, each followed by an access in the first cycle after it)
       passes. No run places the reset inside the three ``clk`` cycles in
       which the main side can still take the withdrawn request, so that
       case rests on the argument in Interface, section Resets.
     - fixed
   * - L7
     - A short ``rst_n`` pulse can hang the configuration side.
     - medium
     - The reset flag of R4.
     - ``resets`` (0.5 ns pulse during a read) passes.
     - already handled
   * - L8
     - Sending an overlong line's continuation chunks to the tile with the
       least parsing queued can hold more than 6 KB of input.
     - medium
     - Chunks take the tiles in strict rotation.
     - ``tput2049`` and ``tput4096`` give 14.029 and 15.058 bytes a cycle.
     - fixed
   * - B6
     - Balanced scan chains need more top scan ports (as S5).
     - medium
     - As S5.
     - As S5
     - fixed
   * - B7
     - The end columns for two SRAMs each are tight for their pin wires.
     - medium
     - None. The columns keep two gaps of at least 2.7 um (38.880 um in
       all).
     - ``make top-check``. On the first freeze the global route was crowded
       at the mouth of the west SRAM columns (up to 167%), and the detailed
       route cleared it (record: Top routed over the tile rows). The revised
       top's global route has its worst gcell (178%) over ``u_tile_7``, not
       at the SRAM columns, and its detailed route stopped with violations
       (B2).
     - open
   * - B8
     - The tile's T3 loop margin rests on SLVT.
     - medium
     - None. The tile is signed off at its targets.
     - The tile's whole sign-off run passes all 27 checks with setup at
       +49.2 ps at SS (record: Tile whole sign-off on the held outline), and
       ``make check-vt`` gives SLVT at 6.2% of the tile's cells.
     - already handled
   * - B9
     - The ``m_axis_*`` port registers need a clock latency of about 340 ps
       or less to meet the 470 ps output budget.
     - low
     - None. The port budgets count from the mean clock arrival at the port
       registers, and the block's insertion delay (692 ps at SS on the first
       freeze's routed top) is given to the chip's clock tree in
       Integration. What the block must hold is
       the spread of arrivals at its port registers.
     - The sign-off ``slack``, ``sdc`` and ``clocks`` checks of the top, and
       ``scripts/clock_tree_report.tcl``
     - wrong
   * - D1
     - The documents did not say which reset copy holds each stream
       handshake low.
     - low
     - Interface and Units state it.
     - ``resets`` (both handshakes low while the region copies are
       asserted) passes.
     - fixed
   * - D2
     - The documents did not say what the output shows of a record cut by
       ``rst_n``.
     - low
     - Interface states it.
     - ``resets`` passes.
     - fixed
   * - D3
     - One document left a refused table write's word undefined and
       another left it unchanged.
     - low
     - A write refused with ERROR changes nothing. Only a write cut by
       ``rst_n`` leaves its word undefined.
     - ``short`` (writes while enabled and while draining) and ``resets``
       pass.
     - fixed
   * - D4
     - The configuration bus was placed in the middle channel, while the
       tiles' ``cfg_`` pins face the strips.
     - low
     - The documents say that each column register of the bus drives the
       ``cfg_`` pins of its two tiles, which face the strips.
     - ``make top-check`` (pin sides)
     - fixed
   * - D5
     - ``hresetn`` was described as asynchronous at the pin in one place and
       as asserted and released on ``hclk`` edges in another.
     - low
     - Every document says that ``hresetn`` may be asserted asynchronously
       and is released synchronously to ``hclk``.
     - ``resets``, and the sign-off ``sdc`` and ``constrained`` checks
     - fixed
   * - D6
     - The documents did not say how a decimal field with leading zeros
       converts.
     - low
     - Interface states it.
     - ``fields`` (decimal and hex values with up to 29 leading zeros)
       passes.
     - fixed

Review of the revision for the top's route
------------------------------------------

The frozen top placed within its target, but its detailed route stopped at
its one-hour limit with about 1,000 to 1,400 violations in the east half of
the middle channel. The plan was revised for the route (regions from the
data flow, a grid sized from the IR budget, a corrected account of
throughput) and the revision was read once more against the requirements
and the layout's measured figures. The route was then made by thinning the
grid. The plan's remedies for T1 to T4 were tried as runs A to C or not
made, and none was adopted. The runs named below are recorded in the run
records Top route: regions and grid, Top region demand and Release 1.1.

The grid change is commit 9145578, which leaves one VDD and VSS strap pair
in every M7 pitch, and since commit 1cba4bf the rails join M7 under every
strap pair. On the thinned grid the unfenced top (run U, commit d9fd551)
routed with no violation. With the rails joined under every pair (run R2)
the global route put 7% of the die over capacity (worst 141%, no gcell edge
short of tracks), and the detailed route went from 26,841 violations to none
in 14 iterations. The whole sign-off run at 1cba4bf passed its routing and
DRC checks, the clean ``make signoff`` at 7f23055 found the router and the
deck clean, and the layout of ba7f6d5 keeps the route of R2 with no
violation from the router. The clean ``make signoff`` at 19cce91, whose
top is that layout, passed the routing, drc and lvs checks (record: Release
1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - The crossbar's lanes and other units in the east halves of the
       strips fill them to 78% with the east line buffers, while the
       frozen top failed its route at 52% on average.
     - high
     - The plan's remedy, fenced regions at about 60% with the crossbar's
       regions reaching west to about x = 250 um, was not adopted. Fenced as
       listed, the top placed at -341.2 ps and its global route found 65%
       of the die over capacity (run A). With the read ports in the middle
       channel it placed at -250.3 ps (B), and with only the crossbar's
       units and the cross-die stages fenced at -101.4 ps, inside a lane
       stretched along 184 um of strip (C). The regions are printed at
       every floorplan but not fenced. The failed route came from the
       grid, and the thinned grid removed it.
     - Run U and the whole sign-off run at 1cba4bf, whose routing and DRC
       checks pass. The clean ``make signoff`` at 7f23055 found the router
       and the deck clean.
     - fixed
   * - T2
     - The distributor and the west read port in the west band fill it
       to 90% beside the stream pins.
     - high
     - The plan's split (input register and line-end finder in the band,
       the rest of the distributor at the west end of the north strip)
       stands as regions in the table and was not adopted as fences, for
       the figures under T1. Unfenced, the placer is free to spread the
       distributor, and the band held 67.1% of its rows on the placement
       of 1c98dd2. The routed top has no violation in the band since the
       grid was thinned.
     - Run U and the whole sign-off run at 1cba4bf (routing and DRC
       checks pass).
     - fixed
   * - T3
     - Every cross-die bus in the middle channel needs 600 to 1,400 wires
       at the middle of the die against 762 raw tracks, and the failed
       route's worst gcell lay in tile 7's keep-out.
     - high
     - The plan's remedy, each strip carrying its own row's heads and
       write data through a register stage at mid-strip, needs the write
       stage and read ports split by row. That RTL change was not made.
       The old grid's via stacks took the M3 and M5 tracks under every
       strap and, at every rail, an M4 and an M6 track across each strap
       column. On the thinned grid of run U the middle channel's east half
       used 80%, 86% and 89% of its free M2, M4 and M6 tracks (88%, 89%
       and 92% on the old grid), and the shared buses route there.
     - Run U and the whole sign-off run at 1cba4bf (routing and DRC
       checks pass). ``make top-check-routed`` found no top wire below M7
       in a keep-out at 7f23055 and at 0238d32.
     - fixed
   * - T4
     - Between the east band and the top strip about 1,130 tracks remain
       after straps and SRAM vias. The SRAMs' pin wires, the east read
       port, a lane's output and its read data take 82% of them before
       the far write bus turns there.
     - high
     - The region table counts the SRAM pin wires and the read interfaces
       at each end column. By the regions' own placement, which the
       unfenced placement does not follow, it marks the west column's
       upper half at 113% and the east column's lower half at 85%. The
       plan's other remedy, lane outputs and read data moved into the
       channels between tiles 2 and 3 and between 6 and 7, was not
       adopted. With one strap pair per pitch the columns keep more M7.
     - The floorplan's region table. Run U and the whole sign-off run at
       1cba4bf, whose routes have no violation at the end columns or
       elsewhere.
     - fixed
   * - T5
     - The throughput account named a port conflict that the stated port
       order could not cause and missed the streamer's share.
     - medium
     - The pending list states the RTL's order and both causes: the
       streamer's read in eight cycles, which caps a line written into a
       parsing tile's buffer at 14.03 bytes a cycle before any conflict,
       and dispatch to the tile whose finished line the crossbar is about
       to read.
     - The throughput runs; ``signoff/pending`` under goals.
     - fixed

Review of the revision for the top's clock tree
-----------------------------------------------

The first designed tree (record: Top clock tree designed from its branch
report) met the plan's 30 ps on nearly every register pair but missed setup
at sign-off on six SRAM reads, and the plan was revised for release 1.3: a
trunk from a north ``clk`` pin routed ahead of the signal nets, SRAMs as
scheduled sinks with offsets, and tile branches balanced with buffers. Two
readings of that revision gave the findings below. The round's runs are in
the record Top clock tree, second round, and the RTL change in Line buffer
read captures.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The failing read into ``head_next`` carries about 240 ps of
       typical-only SRAM access and an add and shift, so an early SRAM
       clock rests on an estimate and comes out of the write setup.
     - high
     - The second RTL freeze takes every SRAM read into its capture
       register with no logic between them. The reads still cross up to
       480 um of wire to the head registers in the north strip.
     - Bench, coverage and mutants on the changed RTL; the read paths' setup
       at the clock tree stage of the final layout (59.5 to 236.8 ps) and
       on it at sign-off (the whole run at commit 8ff8406 meets setup; the
       branch report's worst SRAM read 31.2 ps at SS).
     - fixed
   * - C2
     - A fixed 15 ps tolerance on an offset is not tied to the slack it
       protects.
     - high
     - Each SRAM's read and write setup at SS and hold at FF on the final
       layout are reported by ``make top-clock-branches`` and given in
       Integration beside its offset and error.
     - The whole run at commit 8ff8406 and the branch report on its
       parasitics.
     - fixed
   * - C3
     - The SRAM legs and their M4 pin access were left to the signal route.
     - high
     - The SRAM legs are among the nets routed first and kept. They are
       7 to 44 um long, under the 100 um from which the trunk rule applies,
       because longer legs came out 100 ps faster than the tree builder's
       estimate. Their pin access is not counted in the region table.
     - The branch report after the route: no SRAM leg over 10% of its span.
     - open (region table)
   * - C4
     - The capture register ``head_next`` was taken to lie in the crossbar.
     - none
     - It is a register of the line buffer, not of the crossbar. The
       unfenced placement still puts the east buffers' head registers 300
       to 480 um from their SRAMs, in the north strip.
     - Placement of the line buffers' registers (placement draws of this
       round).
     - not a fault
   * - C5
     - Branches of equal depth to the tiles and the strips put each tile's
       registers about 150 ps late, and padding with wire lets the corners
       drift apart.
     - medium
     - The tree builder counts each tile's insertion delay from its view,
       and a trim buffer sized to the registers' mean sits before each
       tile's pin.
     - The branch report at SS and FF: tiles within 1.5 ps of the mean at
       the tree, and within 17 ps of each other on the final layout at SS,
       TT and FF; no boundary pair over 30 ps.
     - fixed
   * - C6
     - Each end's read port captures the reads of four SRAMs, so one common
       branch per end is needed.
     - medium
     - Not built. Each SRAM is tapped on the tree within 50 um of its pin;
       a tap on the branch of its own registers was tried and lay 140 um or
       more away for the east SRAMs.
     - The branch report by end.
     - open
