Verification
============

The design is verified against the reference model, which was written from
this specification before the RTL. The model compiles the field expressions
into tables, runs one tile from those tables alone, splits the input stream
into lines and builds the output records. It writes the vectors of every
testbench run, and the self-checking top-level testbench compares the
block's output with them beat by beat.

Reference model
---------------

The model's own tests run under pytest and must all pass before vectors are
regenerated.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - Comparison with a backtracking matcher
     - The tables of every compiled case, and of 250 random accepted
       expressions, give the same found flag and capture offsets as Python's
       ``re`` module on every line. Each case adds 200 mutated and 200 random
       lines to its own, and each random expression gets 60 random lines.
   * - Leftmost-greedy example
     - ``path=.+/(\w+)`` on ``path=a/b/c`` gives offsets 9 to 10
   * - Broken table
     - A result state with its ``SELF`` flag cleared is reported by the
       comparison, so the comparison can fail
   * - Rejections
     - Every construct outside the accepted subset is rejected with its
       message
   * - Structure and layout
     - Structure flags, the slot formula and the table words at
       ``NFA_STATES`` of 48, 56, 64, 72 and 80, and every case compiles at
       each of them. The workload tables use every state.
   * - Records
     - Conversions, overflow, packing, ``m_axis_tuser``, flags and the order
       of fields with equal starts
   * - Lines
     - Splitting on newlines and ``s_axis_tlast``, empty beats and empty
       lines
   * - Classifier, anchor and repeat cases
     - Flipping any bit of a classifier entry changes the record of that
       byte value's line, dropping ``ANCHOR_END`` changes a record of each
       anchor case, and a tile that takes the skip candidate over the
       repeat changes every record of the ``repeats`` case
   * - Vectors
     - Every committed vector file equals a fresh generation, and a file
       with one changed digit is reported as stale

Test cases
----------

Most cases are log lines with tables from the model's compiler. The NFA's
candidate order, its skip and anchor logic and the classifier need more than
such tables reach, so the ``fields`` run adds cases whose tables are built
for them. Every case is written by the model's case generator, which also
gives every record.

.. list-table::
   :header-rows: 1

   * - Case
     - Tables
     - Lines
   * - ``tags``
     - Compiled. Repeats tied with their predecessors, captures opened at odd
       offsets, late captures in every field.
     - Directed
   * - ``ties``, ``ties2``
     - Compiled, with each alternative pinned to a chosen result slot, so
       that a skip candidate beats its predecessor on the capture end or
       start, a predecessor beats a repeat on the capture start, two
       alternatives of one field match from one start, and a result state
       takes a later capture of the match that it holds, on chosen states in
       both places of a word
     - Drawn from a small alphabet and kept for the comparisons they decide,
       then the same chains from every start offset below 48
   * - ``anchors``, ``anchors2``
     - ``ANCHOR_END`` with ``PREV`` and ``SKIP`` on the state before each
       slot of two fields, and on the slots of four fields
     - Entry bytes at both places of a word, with and without a line end
       after them
   * - ``classes``, ``classes2``
     - Fields 0 to 3 are found when a bit of the class of byte 0 is set, and
       fields 4 to 7 for byte 1. The second case inverts every class.
     - Every byte value but the newline, twice
   * - ``repeats``
     - Four chains, each ending at an in-use slot, in which a repeating
       state holds a capture end one above that of its skip candidate at
       equal starts, because the path that reached it first took one more
       byte into the capture
     - The same line after every padding below 49, so that the choice falls
       in both places of a word
   * - ``random``, ``random2`` to ``random7``
     - Structure flags, capture actions, classes and slots drawn within the
       matching rules
     - Drawn from a small alphabet, up to 200 bytes

The drawn sets after ``random`` are chosen by the comparisons that decide
their records. The generator follows each tag back through the candidate
comparisons that chose it, named by state, byte place in the word, the two
candidates, the first tag that differs and the winner. The comparisons
behind a found field's capture count for its line, as does an edge into a
state that an anchor or a missing flag held back when it would have changed
that state. Each set keeps, out of several draws, the tables and 61 lines
that add the most comparisons to those of the sets before it.

The tests take ``ANCHOR_END`` on a state that is not a result state to hold
back its ``PREV`` and ``SKIP`` candidates outside the close step, as the
model does.

Testbench
---------

The testbench drives ``lfx_top`` with ``clk`` at the period given by
``+period_ns`` (943 ps by default) and ``hclk`` at 2.5 ns, started out of
phase with ``clk``. Each run loads its case from the model's vectors,
programs the tables over AHB-Lite, reads back ``CONFIG`` and table words of
every tile through ``TILE_SEL``, streams the input and compares every output
beat (``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tuser`` and
``m_axis_tlast``) with the model's. It ends by disabling the block, waiting
for ``DRAINED`` and checking ``RECORDS``. Assertions check the reset rules
below and that no stream control output is unknown once a reset has acted.
The design's own assertions and the output stream's rules are held off until
``rst_n`` has acted once, because the gate-level runs start every register
at ones or at random, and a register that no reset has cleared yet can break
a rule that holds after reset. A run passes when it prints ``BENCH PASS`` and no ``BENCH FAIL``. A watchdog
ends a run that hangs as a failure. On the RTL with the reset tree, both
fetch lanes and buffers bounded by their ring words, the twelve runs took
20 s in Verilator, four at a time on four threads (41 s of processor time),
and 39 s one after another in the sign-off command's bench check. With the
``repeats`` case and the 16,461-byte line of the ``short`` run, two bench
checks on the revised RTL gave 30 s and 33 s of simulation on a shared
machine, against 23 s and 29 s without them. On the RTL of the third
freeze, the command's bench check of the top, run alone, gave 59 s at
commit 40d580b and 62 s with the input-from-idle check (d4326db), and the
same two builds gave 48 to 62 s in runs one after another, so the runs miss
the target of 60 s together in some runs.

A run is chosen with ``+test=NAME``. The Findings column names the entries
of Design review that the run covers.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Run
     - Case and stimulus
     - Covers
     - Findings
   * - ``tput128``
     - Log lines of exactly 128 bytes, eight fields
     - Throughput on the shortest lines that the limit covers
     - O1, O3, O6, O7, B3, S2
   * - ``tputmix``
     - Lines with lengths drawn independently and evenly from 128 to 2048
       bytes
     - Throughput on mixed lengths, port priority
     - O2, O8, B3, S2
   * - ``tputalt``
     - Lines alternating between 512 and 128 bytes
     - Throughput with tiles out of step
     - O2, O4, B3
   * - ``tput2049``
     - Overlong lines of 2049 bytes
     - Overlong heads and one-byte chunks at full rate
     - L3, L8, B3
   * - ``tput4096``
     - Overlong lines of 4096 bytes
     - Overlong lines of several chunks
     - L3, L8, B3
   * - ``tputlong``
     - Lines alternating between 2048 and 1920 bytes, one field that
       captures the whole line
     - Two long lines in one ring, tile choice by bytes left
     - R2, O6, O8, B3
   * - ``starve``
     - A 2048-byte line followed by 40 lines of 128 bytes, repeated, as a
       sustained case. Then one 1024-byte line, 55 lines of 128 bytes and
       one of 2048 bytes, as a record check. Then the ``shortburst`` case,
       seven lines of 2048 bytes followed by 40 lines of 1 to 15 bytes,
       twice, as a record check.
     - Short lines waiting in the other rings while a long line is parsed,
       results of short lines while a long line holds its buffer, results
       that a tile gives in quick succession
     - R1, S1, O6, O9
   * - ``workload``
     - 300 lines of 128 bytes of alternating letter and digit runs, with
       tables that use every state and fields that overlap
     - Peak activity for power and IR drop
     -
   * - ``fields``
     - Directed lines for every matching rule, conversion and flag, lines of
       2048 and 2049 bytes, eight times over, disabling in mid-stream with a
       line open (``RUNNING`` must stay set), a table write while drained,
       then the rest of the stream. Then the tag, tie, anchor, repeat and
       classifier cases and seven drawn table sets, each checked record by
       record against the model.
     - Matching and records
     - R3, D6
   * - ``short``
     - 400 short and empty lines, lines split across beats or ended by
       ``s_axis_tlast``, empty beats, input gaps and a random
       ``m_axis_tready``, then overlong lines of 16,461, 4200 and 2100
       bytes ended by ``s_axis_tlast``. Then the ``stop`` cases: line ends
       in partial beats with no beat after them, runs of full beats of
       short lines disabled as their last beat is taken, and a line with
       ``s_axis_tlast`` offered while the input is stopped.
     - Many line ends per beat, ERROR cases, table writes while enabled,
       while draining and while drained, ``RUNNING`` while a line whose
       only byte so far came in a one-byte beat is open, records that leave
       without later input, the stop with no line open, a stopped input
       that takes no beat, and in every buffer a chunk whose head is read
       back from the ring with a length unlike that of the head before it
     - L4, R6, D3
   * - ``backpressure``
     - The first 300 lines of the ``tput128`` case with ``m_axis_tready``
       held low for 12 to 41 cycles, at least three times, then mixed lines
       with input gaps, the directed lines of the ``fields`` case three
       times over, the ``tags`` case and the first 61 lines of the
       ``workload`` case, all with such stalls. The last two records are
       then held for 200 cycles with ``ENABLE`` clear, and ``DRAINED`` must
       stay low.
     - Output back-pressure, with records of every field type and flag
       waiting behind it
     - O5, S1
   * - ``resets``
     - Mixed lines with a random ``m_axis_tready``. ``rst_n`` during a table
       read, a transfer in the first ``hclk`` cycle after ``rst_n``,
       ``hresetn`` during a read with a write offered in reset, a transfer
       in the first cycle after ``hresetn``, ``hresetn`` during 16 reads at
       different points of their data phase, each followed by an access in
       the first cycle after it, ``rst_n`` in the cycle a write starts, a
       0.5 ns ``rst_n`` pulse during a read, and ``rst_n`` during a table
       write at five delays with readback of every tile
     - Each reset alone in mid-traffic, and fresh traffic after them
     - L1, L2, L5, L6, L7, R4, R5, D1, D2, D3, D5

Every run prints ``FIGURE cycles``, and the ``workload`` run gives the
activity for power.

The crossbar's two fetch lanes take lines and overlong chunks in turn, so a
line meets the second lane only at an odd place in the order since the last
``rst_n``. A line that a case holds once (an overlong head, an integer field
that overflows, fields that overlap) is therefore sent where it meets both
lanes. The directed lines of the ``fields`` case come to an odd number of
lines and chunks, and are sent eight times in ``fields`` and three times in
``backpressure``, so each copy starts on the other lane. The overlong lines
of ``short`` take three places and then two, so their heads fall on both
lanes. In ``tput2049`` and ``tput4096`` every line takes two places and
every head meets the first lane.

Sustained throughput
~~~~~~~~~~~~~~~~~~~~

The six runs whose names begin with ``tput`` and the first case of the
``starve`` run are sustained runs. Each streams one case with the input
offered in every cycle and ``m_axis_tready`` held high. The case is a
lead-in, the measured lines and a tail, each a whole number of repetitions
of the run's line pattern, so that the window below starts and ends at the
same place in the pattern.

The window opens in the ``clk`` cycle in which the last beat of the record
of the lead-in's last line is taken, and closes in the cycle in which the
last beat of the record of the last measured line is taken. The sustained
rate is the bytes of the measured lines, newlines included, divided by the
cycles from the opening to the closing of the window. The run prints it as
``FIGURE throughput_bytes_per_cycle`` with three decimals, and the sign-off
goal holds the lowest of these figures to at least 14.0. The testbench does
not fail a run for its rate.

Every sustained case but ``tputlong`` carries the eight log fields of the
model's case generator (timestamp, level, host, a decimal process number,
user, path, a hex id and a message to the end of the line), so its fields
cover nearly every byte of each line. ``tputlong`` has one field that
captures the whole line, and the overlong lines of ``tput2049`` and
``tput4096`` leave as raw bytes.

The lead-in leaves out the fill of the empty block. The tail holds at least
36 KB, more than the 32 KB that the eight line buffers can hold, so the
input is still taken when the window closes and the drain is left out as
well. A run fails when its input took its last beat before the window
closed.

.. list-table::
   :header-rows: 1

   * - Run
     - Line pattern (bytes before the newline)
     - Lead-in lines
     - Measured lines
     - Tail lines
   * - ``tput128``
     - 128
     - 32
     - 768
     - 288
   * - ``tputmix``
     - One length drawn from 128 to 2048
     - 8
     - 96
     - 40
   * - ``tputalt``
     - 512, 128
     - 16
     - 304
     - 116
   * - ``tput2049``
     - 2049
     - 4
     - 48
     - 18
   * - ``tput4096``
     - 4096
     - 2
     - 24
     - 9
   * - ``tputlong``
     - 2048, 1920
     - 4
     - 50
     - 20
   * - ``starve``
     - 2048, then 128 forty times
     - 41
     - 574
     - 246

All twelve runs pass on the RTL of the third freeze (commit 3b50cde), in the
whole sign-off run at commit 8ff8406, with these figures in bytes per cycle:

.. list-table::
   :header-rows: 1

   * - Run
     - Figure
     - Against 14.0
   * - ``tput128``
     - 15.879
     - met
   * - ``tputmix``
     - 11.211 (lowest of 32 draws)
     - missed
   * - ``tputalt``
     - 14.547
     - met
   * - ``tput2049``
     - 14.029
     - met
   * - ``tput4096``
     - 15.058
     - met
   * - ``tputlong``
     - 13.428
     - missed
   * - ``starve``, first case
     - 13.368 (lowest of 33 draws)
     - missed
   * - ``starve``, second case (burst)
     - 5.723
     - not bounded

The ``tputmix`` case and the first case of the ``starve`` run are each one
draw of their definitions, and their figures depend on the draw.
``scripts/throughput_draws.py`` writes further draws with the case
generator, each from a seed of its own in place of the generator's (for
``starve``, its three cases from the one seed), and runs each through the
testbench in Verilator. On the RTL of the third freeze (commit 3b50cde) the
committed ``tputmix`` draw gave 12.087, and seeds 1 to 32 but 15, whose tail
the generator refuses as shorter than 36 KB, gave 11.211 (seed 32) to 12.850
(seed 6), each the same as on the second freeze. The committed ``starve``
draw gave 13.393 and seeds 1 to 32 gave 13.368 (seed 8) to 13.394 (seed 13).
The table gives the lowest of these 32 and 33 draws. The sign-off command's
bench check runs the committed draws.

The second case of the ``starve`` run is a record check and has no window.
Its last line of 2048 bytes is parsed alone for 1,024 cycles after the
input has ended, so most of its time is drain and its rate is no measure of
the sustained throughput. It prints the rate of the whole stream (input
bytes over the cycles from the first input beat taken to the last output
beat taken) as ``FIGURE burst_bytes_per_cycle``, which no goal bounds.
Every run that streams a case prints that whole-stream rate as a plain
line. It is the only rate that the ``workload`` run prints, because its fields
overlap and the output sets its rate.

Resets
~~~~~~

The testbench takes the reset's cycle counts from Interface, section
Resets, and holds them in one place. They are the synchronizer's release
edges, the levels of the register tree that copies the reset to every
region, and the ``hclk`` edges after ``rst_n`` rises in which an access may
still end in ERROR. From them the testbench models the regions' copy of the
main reset. ``s_axis_tready`` and ``m_axis_tvalid``
must be low in every cycle in which that copy is asserted, and the output is
not judged from the moment ``rst_n`` falls until the copy is released.
Beats taken before the copy falls belong to lines that are lost, and so do
records cut by ``rst_n``. The input then restarts from the first beat of
its case, and every record after the reset must match the model's exactly.
At the rated clocks a read whose address phase falls after those ``hclk``
edges fails the run if it ends in ERROR. With the copies expected
on the 1st edge, the ``resets`` run failed on the RTL with the reset tree,
because a stream handshake was still open on the 2nd edge.

``hresetn`` is asserted on an ``hclk`` edge 0 to 11 cycles into the data
phase of a table read, and 0 to 3 cycles into that of a ``CONFIG`` read,
for one or two cycles. Where the read is still waiting, it is dropped, and
a read or write of ``TILE_SEL`` is offered in the first cycle after
``hresetn`` rises. It must be taken in that cycle and end OKAY with its own
response. ``TILE_SEL`` holds a value that neither read can return, and a
write is read back, so an access completed by the acknowledge of the
withdrawn read fails the run. At least eight reads must be caught in flight.
A copy of the RTL whose AHB slave kept its request up through ``hresetn``
failed this check. The write after the reset was completed by the old
read's acknowledge, and a later read hung.

Input from idle
~~~~~~~~~~~~~~~

Interface, section Input stream, states that from idle the input takes at
least four beats in consecutive cycles. The testbench counts the block as
idle after ``rst_n``, and after a drain that follows a stream whose beats
were all taken and whose last beat ended its line. A stream started in that
state must have each of its first four beats taken in the cycle after the
one before, whenever the source offers it in that cycle, and a beat offered
then with ``s_axis_tready`` low fails the run. A gap in the source ends the
watch without a verdict. Of the twelve runs, all but ``short`` judge at
least one stream (33 in all, and one more ended by a gap in
``backpressure``). ``short`` starts its streams without the bench's common
start, with input gaps and, in the stop cases, from chosen beats with
``ENABLE`` set and cleared around them, so the check is not armed there.

The check fails on a copy of the distributor whose prepared
``s_axis_tready`` for a cycle with ``s_axis_tvalid`` high is low whenever
the ready register or the input register's head is set. That copy takes a
beat only every second cycle, and its ``tput128`` rate of 7.999 bytes per
cycle against 15.879 fails no run, because no run is judged on its rate. It
fails eleven of the twelve runs, at the second beat of each stream that it
starts from idle, and passes ``short``. These runs, and those of the design
as it stands, which pass all twelve, were made with the bench built in
Verilator outside the sign-off command.

Probe of internal nets
~~~~~~~~~~~~~~~~~~~~~~

The sign-off testbench sees the ports alone. ``lfx_tb_probe`` instantiates
it unchanged and adds checks and counts on nets inside ``lfx_top``, and runs
outside the sign-off command. For each tile it queues every result that the
tile gives (``res_*``) and compares the oldest with the head that the
tile's buffer shows when the crossbar releases the line, leaving out chunks,
which have no result, and cut heads, whose result is dropped. A result
replaced before it was read, as by the results of short lines that a tile
closes in quick succession, fails the run where it happens, even when the
record that follows would hide it. A copy of the RTL that wrote each result
into the buffer's open line slot failed this check in the first case of the
``starve`` run.

Inside the window of each sustained run the probe also counts, cycle by
cycle, where each tile and each fetch lane spends its time and why the input
or the output waits.

Write queue indices
~~~~~~~~~~~~~~~~~~~

The write queue of a near line buffer has six entries (``NEAR_QUEUE``) behind
three-bit indices, so synthesis warns that the read of ``queue_entry`` at
``queue_get`` can pass the end of the array. Simulation would give X there
and the netlist an arbitrary entry. The assertion ``write queue index out of
range`` in ``lfx_line_buffer`` holds ``queue_put`` and ``queue_get`` below
``QUEUE`` in every cycle out of reset, which covers every write and read of
the array. It held in the ``short``, ``resets``, ``tputmix``,
``backpressure`` and ``starve`` runs at commit 45cfc9a in the four-state
simulator. A copy of the buffer whose indices reached 6 before they wrapped
to 0 failed it in ``u_lbuf_0`` at 3,967 ns of the ``short`` run, well
before the bench found the lost records. Synthesis builds no logic from the
assertions, and the top synthesized at 45cfc9a matched the frozen netlist
byte for byte.

Coverage and mutants
--------------------

The sign-off command runs all twelve runs on the RTL, and on the
synthesized and final netlists from three random starting states and from
all ones. All runs together must reach 90% of the RTL's lines and branches.
Of the mutants that it draws from the RTL, the runs must catch 26 of 30 over
all modules and 14 of 20 in control logic. A mutant that survives is answered
with a better test where one can show it, and the mutant record gives every
survivor with its reason. Exclusions and mutants kept out of the draw are
listed in the sign-off configuration, each with its reason.

The survivors below change no output that a test can see. Those marked as
timing change only when a record leaves, because records leave in line
order whichever tile or port cycle serves them, and the testbench fails no
run for its rate.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Level
     - Mutant
     - Why no test catches it
   * - top
     - The reach of byte place 0 in a tile takes every state in the close
       step instead of the in-use slots (``byte_step`` stuck at 1 in the
       choice of ``close_mask``)
     - Byte place 0 closes only on an empty line, whose state vector is
       empty, and on the word after a full last word. The in-use slot states
       then get the same candidates either way, the field selection reads
       only in-use slots, and the state vector is cleared at the line end.
   * - top
     - ``u_read_stage_west.out_return_valid`` without its reset
     - The register copies the west read port's ``return_valid`` in every
       cycle, and that port is reset by a copy of the main reset that
       asserts on the same edges. Every reset acts on at least two ``clk``
       edges, so the register holds 0 before the crossbar's copy of it
       leaves reset.
   * - top
     - ``u_lbuf_7.port_read`` stuck at 1
     - A word that passes without a read then loads the SRAM output into the
       word register. Only the word of an empty line, whose bytes the tile
       does not take, and the early end of an overlong head, whose result
       is dropped, pass without a read.
   * - top
     - ``chunk_bad`` in the value converter of fetch lane 1 loaded in every
       cycle (``in_valid`` stuck at 1 as its enable)
     - ``chunk_bad`` is read only while ``chunk_valid`` is set, which is
       ``in_valid`` one cycle later, so only the value loaded with
       ``in_valid`` is ever read.
   * - top, timing
     - Bit 7 of tile 3's queued words stuck at 0 in the chooser's comparison
       of tiles 3 and 4
     - The choice changes only when tile 3 has 128 or more words queued and
       tile 4 is the best of the other tiles with fewer. No run reaches that
       state, and every run took the same number of cycles with the fault.
   * - top, timing
     - ``u_lbuf_0.ring_tight`` stuck at 0
     - The crossbar's reads of buffer 0 then always wait for the
       distributor's writes. No sustained window is slower with the fault
       (13.430 against 13.428 bytes per cycle on ``tputlong``, 12.596
       against 12.087 on ``tputmix``), and the runs that took longer did so
       by 1.3% or less under random stalls, so no rate bound can catch it.
   * - tile
     - ``reset_q_n`` stuck at 1 in the reset of ``res_valid`` and
       ``res_found``
     - ``res_valid`` then copies ``closed_q``, which the tile's registered
       reset clears on its first edge. After a reset of two edges it can be
       high for one cycle after the line buffer has left reset, and the
       buffer then writes two result words at the address of its last
       result. No ring word has been written since the reset, and every
       word is written before it is read, so no output changes.
       ``res_found`` is read only with a result.
   * - tile
     - ``line_valid_q`` stuck at 1 as the enable of ``position_q``
     - The line buffer drives ``line_count`` to 0 whenever ``line_valid`` is
       low. Inside a line ``position_q`` then keeps its value, and outside a
       line it becomes 0, which no step reads. The close after a full last
       word reads ``position_q`` before it is reloaded.

Sign-off checks
---------------

Equivalence, clock-domain crossings, setup and hold in both modes at the
slow and fast corners, port budgets, electrical limits, the layout, the
power grid and static IR drop, DRC and LVS are checked by the sign-off
command at each level. The project's own scripts cover what it does not
measure. Each of them fails when it cannot run or cannot read a report.
``make signoff`` judges each level as soon as its own GDS is built
(``signoff-tile`` and ``signoff-top``) and then runs the project checks.
With ``make -k -j 2 signoff`` a level that fails to build leaves the other
level's verdict standing.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - What it does
   * - Scan shift
     - Simulates shift mode on the netlist of each level. A pattern is
       shifted through every one of the 67 chains of the top and the four of
       the tile and must arrive at ``scan_out`` after exactly the chain's
       length. Chain lengths of one clock within a level must lie within
       10% of each other.
   * - Reset
     - A short four-state simulation of the netlist, in which every control
       output (``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``ahb_hreadyout`` and ``ahb_hresp``) must be known once each reset
       has acted.
   * - Flat timing
     - Times the top with every tile's netlist and parasitics in place, in
       both modes at both corners, so that paths across the tile boundary are
       timed on both sides.
   * - IR drop per instance
     - Adds the top's worst drop at each tile instance's supply pins to the
       tile's own worst drop, for each rail of each of the eight instances,
       under the ``workload`` activity with each SRAM at 3 mW. The sum must
       stay within 2.4% of the supply. Figures are estimates, because they
       include the SRAM figure.
   * - Vt mix
     - SLVT cells must be at most 32% of each level's cells.
   * - Utilization
     - The tile at 58% of its core less the keep-out, the top at 52% of its
       core less the tile footprints.
   * - Channel widths
     - Every channel between tiles is at most 12 um wide.
   * - Floorplan and scan
     - Holds the placed design and the flow's settings to the floorplan:
       the tile's outline at 2:1, the keep-out with no cell, pin sides,
       macro orientations, routing layers (tile M1 to M6, top to M7) and the
       scan chains. It runs in CI after global placement.
   * - Keep-out wires
     - The same floorplan check on the final top with ``ROUTED=1``
       (``make top-check-routed``). No top wire or via below M7 may overlap
       a tile instance's keep-out.

A check that has not passed yet is listed with its figure among the pending
items of the sign-off configuration until it does.
