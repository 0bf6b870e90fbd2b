Top integration and sustained throughput
========================================

The reset tree, the two-lane read side with its group read ports and the
ring-bounded write side were merged in that order. Each buffer now holds
whole lines with their two result words in its ring, the far buffers' write
entries, credits and ring pointers pass a register stage near the middle of
the die, and the west group's read requests, data and heads pass another.
After each merge the bench passed every run but the reset run, whose checks
still expected the reset timing of a single synchronizer.

Figures below come from Verilator builds of ``design.json``'s files. The
first column set uses the committed bench, which measures the whole stream.
The second uses the bench with lead-in lines, a measured window and a tail
longer than the buffers, and its long-then-short case (each 2,048-byte line
followed by 40 lines of 128 bytes), from the testbench's working copy, in
which all twelve runs pass at every step below.

Counters over the window showed three causes of the missing rate on the
long and mixed cases. The input was held for a full ring (``tputlong``
3,639 of 10,545 cycles, ``tputmix`` 1,348 of 8,314), and in almost every
such cycle the oldest line lay on another tile. The crossbar's word queue
ran empty with its words in flight (4,345 cycles on ``tputlong``), because
a read waited behind the distributor's writes to the same buffer
(2,327 cycles of the west port's 5,524 with a read at its front) and held up
the group's queue. On ``tputlong`` a tile took the next line while the
crossbar read its oldest line, and with two 2 KB lines the ring filled, so
each line was written, then its predecessor read and released, in turn.
The release came about 960 cycles after the result.

The fix lets the crossbar's reads go ahead of the distributor's writes in a
buffer whose ring holds more than 126 words, which leaves no room for a
longest line and its result words. Each lane's flight queue also grew from
12 to 14 entries, so 13 reads are in flight against the west group's
13-cycle read loop. The rate of
the short-line cases is unchanged, because their rings never fill that far.

.. list-table::
   :header-rows: 1

   * - Run (bytes per cycle)
     - Merged, whole stream
     - After the fix, whole stream
     - Merged, window
     - After the fix, window
   * - ``tput128``
     - 15.879
     - 15.879
     - 15.877
     - 15.877
   * - ``tputmix``
     - 11.954
     - 11.842
     - 11.833
     - 12.246
   * - ``tputalt``
     - 14.713
     - 14.676
     - 14.550
     - 14.550
   * - ``tput2049``
     - 14.045
     - 14.045
     - 14.029
     - 14.029
   * - ``tput4096``
     - 15.073
     - 15.073
     - 15.058
     - 15.058
   * - ``tputlong``
     - 10.832
     - 13.736
     - 9.412
     - 13.428
   * - Long line then 40 short lines
     -
     -
     - 13.111
     - 13.384
   * - ``starve`` (burst, not a throughput figure)
     - 8.114
     - 8.071
     - 5.697
     - 5.694

With the testbench's next commits merged (the reset tree's timing, a burst
of tile results, ``hresetn`` during reads in flight), all twelve runs pass
on the final RTL with the window figures of the last column.

The limit of 14.0 is missed on ``tputmix`` (12.246) and on the long cases
(13.428 and 13.384). What remains on ``tputmix`` is the line order: the
input waits for a full ring while the oldest line still parses on another
tile. On the long cases the port of the buffer that takes the next line is
still shared by that line's writes and its oldest line's reads.

The strict rotation of an overlong line's chunks and the four-cycle wait
of the fabric side after ``hresetn`` left every figure unchanged. The reset
run's ``hresetn`` during reads in flight passes, but no run places the reset
inside the three-cycle window in which the main side can still acknowledge,
so that case rests on the argument in the specification.

Synthesis of the top with the tile as a black box (``make top-synth``, with
the tile's timing view of the signed-off tile) gives 99,030 cells and
38,369 registers, under the ceiling of 100,000, with a worst slack by ideal
clocks of -145.2 ps. A flight queue of 16 entries had given 100,255 cells
and the same bench figures, so it was cut to 14. The worst paths run from
the distributor's byte packer through its step logic and from the crossbar's
lane select into the compactor, both inside one end of the die, and were
not worked on.

::

    cells 99030
    registers 38369
    worst slack -145.1597

The cross-die paths of the second sign-off run (-90.2 ps on the west
buffers' reads) now end at the west group's read port and the middle stage,
but no layout was run to measure them. The mutant, coverage and gate-level checks of
the sign-off command were not run on this RTL, and no layout was run.
