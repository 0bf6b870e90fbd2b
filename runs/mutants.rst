Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and the testbench's runs must catch 26 and 14 of them.

.. list-table::
   :header-rows: 1

   * - Bench
     - Top, all modules
     - Top, control
     - Tile, all modules
     - Tile, control
   * - Cases from the compiler
     - 23 of 30
     - passed
     - 11 of 30
     - 17 of 20
   * - With the tags case
     - 28 of 30
     - 18 of 20
     - 12 of 30
     - 17 of 20
   * - With the random-table case
     -
     -
     - 15 of 30
     - 17 of 20
   * - With the tie, anchor, classifier and drawn-set cases
     - not run
     - not run
     - 29 of 30
     - 17 of 20

Top
---

At the top, the tags case put a repeat-against-predecessor tie on state 3,
captures opening at odd offsets on state 13, capture starts from 511 to
2000 in every field and integer fields ending in every lane, and the fields
case gained decimal values of 2\ :sup:`72` and more. Two top survivors
remain. One changes the close step's reach from the in-use slots to every
state, which no output shows because selection masks the other states and
the state vector is cleared at the line end. The command's proof did not
finish on a design this large, so this rests on reading the RTL. The other
changes the tile that the rotation starts from after reset, which no record,
flag or register shows.

Tile
----

With the random-table case the tile's draw still left 15 survivors: the
candidate order of the NFA state (``PREV`` against ``SKIP`` against
``SELF`` at equal match starts) on states 6, 7, 9, 23, 27, 36, 39, 40 and
41, the skip enable of the second byte step on state 26, the anchor gate of
the first step's skip enable on state 7, a forced skip enable on state 35,
one classifier bit (class bit 1 of byte value 0xAE in the second byte
place) and three control bits of the tile's pipeline. Most of these need a
tie on one state, in one byte place of the word, that decides a record.
The compiled tables place no such chain on most states, and the random
draw reached 35 of the 48 states with mostly one-byte captures.

The ``fields`` run now adds these cases, each checked record by record
against the model:

* ``ties`` and ``ties2``, compiled with each alternative pinned to a chosen
  slot, so that equal-start chains land on chosen states (a skip candidate
  that wins on the capture end or start, a predecessor that wins on the
  capture start, two alternatives of one field from one start, a result
  state that takes a later capture of its match), from every start offset
  below 48
* ``anchors`` and ``anchors2``, with ``ANCHOR_END``, ``PREV`` and ``SKIP`` on
  ordinary states and on result states
* ``classes`` and ``classes2``, in which every class bit of every byte value
  decides a found flag in both byte places, with the classes inverted in the
  second
* ``random2`` to ``random7``, drawn tables kept for the candidate
  comparisons that decide their records (Verification, Test cases)

The run's simulated time rose from 77 us to 132 us. The command's report::

   FAIL  mutants      2 of 3 items passed, 419 s
   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   pending  nothing fails under the pending row lfx_tile:mutants: remove the row

The check fails only on that pending row, which must now be removed.

.. list-table::
   :header-rows: 1

   * - Measure
     - Before
     - After
   * - Tile mutants caught, all modules
     - 15 of 30
     - 29 of 30
   * - Tile mutants caught, control
     - 17 of 20
     - 17 of 20
   * - ``fields`` run, simulated
     - 77 us
     - 132 us
   * - Twelve runs in Verilator, together
     - 23.3 s
     - 30.8 s

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``lfx_nfa_state``, state 36, second byte step: bit 1 of the repeat's
       capture end stuck at 0 in the skip-against-repeat comparison
     - Not killed, and not shown to be unreachable. It shows only when the
       repeat holds a capture end one or two above the skip candidate's,
       with equal match and capture starts. Over all cases a repeat beat a
       skip candidate on the capture end once, on state 28.
   * - ``lfx_tile``, ``reset_q_n`` stuck at 1 in the reset of ``res_valid``
       and ``res_found``
     - Unobservable at the top. ``closed_q`` is cleared by the first edge of
       the tile's registered reset, so ``res_valid`` can be high at most one
       cycle after it. The line buffer leaves its own reset one cycle
       earlier, with an empty result queue that fills only when a new line
       is streamed, so it drops that pulse. ``res_found`` is read only with
       a result taken.
   * - ``lfx_tile``, ``closed_q`` stuck at 1 as the enable of ``res_start``
       and ``res_end``
     - Unobservable at the top. Both versions load the selection on the edge
       where ``closed_q`` is high, which is the cycle of ``res_valid``, the
       only cycle in which the line buffer reads them. The difference is
       seen only at the tile's ports between results.
   * - ``lfx_tile``, ``line_valid_q`` stuck at 1 as the enable of
       ``position_q``
     - Unobservable at the top. The streamer drives ``line_count`` to 0
       whenever ``line_valid`` is low, so inside a line ``position_q`` keeps
       its value, and outside a line it becomes 0, which no step reads. The
       first word of a line takes offset 0 from ``in_line_q``, and the close
       after a full last word reads ``position_q`` before it is reloaded.
       Only a ``line_count`` other than 0 with ``line_valid`` low at the
       tile's ports would show it.

The mutants at the top were not run again with these cases.

Revised RTL
-----------

Both checks were run again on the RTL with the write credits' nonzero
flags, the packer's copied read slots and the value converter's multiply
stages (commit 8283757). The tile's check first stopped on a missing file,
because its design file still listed the value converter's former files for
the bench. It now lists the top's present files.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Top, all modules
     - 27 of 30
     - 27 of 30
   * - Top, control
     - 16 of 20
     - 17 of 20
   * - Tile, all modules
     - 29 of 30
     - 30 of 30
   * - Tile, control
     - 18 of 20
     - 18 of 20

Two survivors were answered with tests, and each test was seen to fail on
a copy of the RTL with that one fault.

* The tile's state 36, in the second byte step, compared the skip
  candidate's capture end with the repeat's with bit 1 of the repeat's end
  stuck at 0. This shows only where a repeat is exactly one ahead of its
  skip candidate on the capture end at equal starts, with bit 1 of its end
  set, and no case had a state 36 with both candidates. The ``repeats``
  case builds that chain at four slots, one of whose fourth states is 36,
  and the ``fields`` run sends it once. The faulty copy failed the
  ``fields`` run at that case with four output mismatches.
* Buffer 6 kept its head length when a head was read back from its ring
  words. Only an overlong head or chunk uses the length, a chunk's head is
  always read back, and no run put a chunk into buffer 6 after a head of
  another length. The ``short`` run now begins its overlong lines with one
  of 16,461 bytes, whose seven full chunks land in the seven buffers after
  the head's, each after a short line, and whose 77-byte chunk lands in the
  head's own buffer. A first version, eight lines of one chunk each,
  failed the faulty copy in the project's build, but the command's run,
  with its own output ready pattern, still let the fault survive, since
  those chunks land wherever the chooser puts their heads. The single long
  line covers every buffer whichever tile takes its head, and the faulty
  copy failed the ``short`` run under both seeds.

The survivors left are listed with their reasons in Verification, Coverage
and mutants. The command's proof did not run at the top, whose design is
too large for it, so the four that change no output rest on reading the
RTL. The other two change only when records leave. They were run on the
command's mutated build in every run:

.. list-table::
   :header-rows: 1

   * - Run (window rate)
     - No fault
     - Chooser bit fault
     - ``ring_tight`` fault in buffer 0
   * - ``tput128``
     - 15.879
     - 15.879
     - 15.879
   * - ``tputmix``
     - 12.087
     - 12.087
     - 12.596
   * - ``tputalt``
     - 14.547
     - 14.547
     - 14.547
   * - ``tput2049``
     - 14.029
     - 14.029
     - 14.029
   * - ``tput4096``
     - 15.058
     - 15.058
     - 15.058
   * - ``tputlong``
     - 13.428
     - 13.428
     - 13.430
   * - ``starve``
     - 13.393
     - 13.393
     - 13.468

Every run took the same number of cycles with the chooser fault, so no run
reaches a state in which tile 3 holds 128 or more queued words and tile 4
is its only rival. Without the tight-ring priority in buffer 0 no sustained
window was slower, and ``tputmix`` was 4% faster (17,160 cycles against
17,793). Of the other runs only ``backpressure`` and ``fields`` took longer,
by 458 of 35,264 cycles and 37 of 134,292, under random output stalls and
table reloads that no rate bound describes.

The twelve runs pass, and the command's bench check gave these figures on
the shared machine:

.. list-table::
   :header-rows: 1

   * - Bench check
     - Without the new tests
     - With them
   * - Simulation, first run
     - 22.7 s
     - 30.2 s
   * - Simulation, second run
     - 29.1 s
     - 33.1 s
   * - ``fields`` run
     - 130,526 cycles
     - 134,292 cycles
   * - ``short`` run
     - 8,116 cycles
     - 9,578 cycles

The machine was shared with other runs, which accounts for most of the
spread. The model's tests (``make test``) pass with the new case.

Input ready from idle
---------------------

A one-line fault in the distributor passed all twelve runs at commit
40d580b: the prepared ``s_axis_tready`` for a cycle with ``s_axis_tvalid``
high read ``input_space && !(ready || input_valid)`` in place of
``input_space && !(ready && input_valid)``. The ready register then falls
in the cycle after every beat taken into an empty input register, and once
it has fallen the register is never loaded while its head is held, so the
input takes one beat every second cycle. The records are unchanged, and no
run fails for its rate.

The testbench now holds every stream started from idle to Interface,
section Input stream: its first four beats are taken in consecutive cycles
(Verification, section Input from idle). Runs of the bench built in
Verilator, outside the sign-off command:

.. list-table::
   :header-rows: 1

   * - Run
     - Design as it stands
     - Faulty copy
   * - ``tput128`` window rate
     - 15.879
     - 7.999
   * - ``tput128`` to ``tputlong``, ``starve``, ``workload``, ``fields``,
       ``backpressure``, ``resets``
     - pass, 33 streams judged
     - fail, each at the second beat of its first stream from idle
   * - ``short``
     - pass, no stream judged
     - pass

``short`` starts its streams with input gaps and, in the stop cases, from
chosen beats around changes of ``ENABLE``, so the check is not armed there.

The command's function checks at commit d4326db, which adds the check,
passed at both levels with the same mutant figures as before (tile 30 of 30
and 18 of 20, top 27 of 30 and 18 of 20)::

   PASS  bench        16 of 16 items passed, 324 s
   PASS  coverage     3 of 3 items passed, 412 s
   PASS  mutants      2 of 2 items passed, 932 s
