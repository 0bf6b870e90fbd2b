Input path stop and partial words
=================================

The third RTL freeze (commit 3b50cde) mends the main domain's input path in
three places, and the crossbar's idle bit in one.

* A record waited for input after its line. The byte packer kept a partial
  word of a beat without ``s_axis_tlast``, and a newline in it never reached
  the distributor's line logic until a later beat came.
* Lines taken before a write of 0 to ``CTRL`` stayed in the input register,
  the packer and the beat register across the disable and were parsed with
  the next tables. The stop was cleared by the first line end that the line
  logic reached after ``ENABLE`` fell, not by the line end taken at the port.
* ``DRAINED`` rose while the input still took beats, because a write of 0
  with no line open waited for a later line end or ``s_axis_tlast``.
* ``DRAINED`` read 1 for one or two cycles while the last items of a record
  were still in the crossbar's byte compactor, whose first two stages the
  crossbar's idle did not count.

Change
------

The packer sends a partial word with a new line end at once as a short
word, not last, and keeps it. The bytes left over after a full word are sent
the same way when they hold a line end. The word sent once the bytes fill
repeats them, and the distributor resumes after the last line end it took.

The distributor counts the line ends taken from its input register that the
line logic has not reached (``lines_ahead``, at most 32 seen in 8,000
random runs of the review's harness, asserted at most 64) and whether a line
is open at the input. After a write of 0 with no line open, the input stops
at once. With a line open it takes one beat at a time until the beat that
ends that line, and that beat's later line ends wait in ``held_ends`` until
``ENABLE`` is set again. A beat taken after the write that is still in the
input register when ``ENABLE`` is set again counts as an ordinary beat. The
line logic stops only once every line end before the stop is reached, and
idle waits for the stop. The crossbar's idle counts the compactor's stages.

Review
------

A review of the first form of the change found that it missed the line end
left over after a full word, and that a beat taken after a write of 0 could
still be taken as the stop beat after ``ENABLE`` was set and cleared again
(85 of 1,500 random seeds with short enable windows), and it found the
compactor fault, which is older. All three are mended above. On the frozen
RTL the review's harnesses ran 8,000 random and directed streams (disables
with short and long windows, streams ended by ``s_axis_tlast``, overlong
lines, ``rst_n`` in mid-traffic) with no failure and no assertion, and a
per-cycle check of ``DRAINED`` against the lines inside found none early over
200 seeds, where the second freeze gave 68 such cycles in 40 seeds. The
harnesses are not part of the project.

Tests
-----

Each test is in the ``short`` run unless named, and was run on the RTL of
the second freeze or the first form of the change, and on the freeze.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Before
     - Freeze
   * - Record waits for later input
     - Lines that end in a partial beat with no beat after it, four groups
     - no record in 300 cycles, ``DRAINED`` never rose (8 failures)
     - records 50 to 57 cycles after the last beat
   * - Line end left over after a full word
     - Two more groups, and a stop beat whose line end lies in the left-over
       bytes
     - 0 of 1 and 1 of 2 records out, ``DRAINED`` never rose (first form)
     - pass
   * - Lines held across a disable
     - Four rounds of 40 short lines in full beats, disabled as the last beat
       is taken
     - ``DRAINED`` 1 with 20 to 26 of 40 or 41 records out, the rest parsed
       with the next tables
     - every record out before ``DRAINED``
   * - Stop beat taken after a second enable
     - ``stop7`` sent 13 times with the second write of 0 at 0 to 300 cycles
     - 12 of 13 variants fail with one record inside (first form)
     - pass
   * - ``DRAINED`` while beats are taken
     - A line offered after a write of 0 with no line open, during the table
       writes, and two empty beats
     - beat taken, next ``TABLE`` write ERROR, both empty beats taken
     - not taken, every write OKAY
   * - ``DRAINED`` with a record in the compactor
     - ``backpressure``: 64 rounds of 12 back-to-back ``STATUS`` reads with
       the output held
     - ``DRAINED`` 1 with the record inside in 11 rounds
     - none

The bench also holds every AHB-Lite transfer to the wait-state bounds of
Interface, AHB-Lite slave (most seen: register 6, ``TABLE`` 8, after a reset
8 and 10, ERROR after 7). The full-rate path is unchanged: all six throughput
figures and the ``tputmix`` draws (lowest 11.211 over 32) are those of the
second freeze. The short-line rates in Interface, Input stream were measured
on both freezes with a harness outside the project, and agree cycle for
cycle.

Layout and sign-off
-------------------

The layout was run from an empty build folder in a clean clone of commit
3588eaf (the freeze and the first bench tests) with ``make -k -j 2 signoff
SIGNOFF_TOP_FLAGS=--record``. The flow's final timing at SS was +18.1 ps
setup with hold +12.2 ps at FF. The sign-off command's lock check found no
lock beside the clone, so it was run on its own in the working checkout, where
it passed at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - 83d877e (second freeze)
     - 3588eaf (third freeze)
   * - Tile verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (27 checks, lock run apart)
   * - Top verdict
     - SIGNOFF OPEN (throughput goal)
     - SIGNOFF OPEN (27 checks passed, throughput goal alone; lock run apart)
   * - Top synthesized cells
     - 100,380
     - 100,350
   * - Setup at SS, hold at FF
     - +33.8 ps, +11.2 ps
     - +19.6 ps, +10.5 ps; power 101.7 mW
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20 (survivors 2, 17, 19, 91, 100)

The bench tests for the review's faults and the wait-state check came in
commit 10bb468, after the run. Their twelve runs pass on the freeze in
Verilator, and the sign-off command has not yet run on that bench.
