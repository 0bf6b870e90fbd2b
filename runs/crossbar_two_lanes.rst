Crossbar in two lanes (not merged)
==================================

Counting over the bench's throughput window showed where the crossbar waits.
On 128-byte lines each line took 9.47 cycles against 7.0 output beats: 7.95
word reads, 1.0 cycle waiting for a read grant while the streamer held the
port, and 0.46 cycles with the word queue full. One read per cycle across
all buffers set the rate. On lines alternating 512 and 128 bytes the
crossbar waited 661 cycles for the next line's tile to finish parsing, 326 on
grants and 365 on decimal values, and the input was held for 684 cycles, 591
of them with no tile having room.

A crossbar with two fetch lanes that take lines in turn was built and
tested. Each lane has its own word fetcher, 11-entry word queue and
converters, and the lanes can read the west and east groups in the same
cycle. Records still leave in line order, and every bench run passes.

.. list-table::
   :header-rows: 1

   * - Run
     - One lane
     - Two lanes
   * - ``tput128``
     - 13.581
     - 15.191
   * - ``tputmix``
     - 10.560
     - 10.622
   * - ``tputalt``
     - 10.525
     - 13.166
   * - ``tput2049``
     - 14.634
     - 14.634
   * - ``tput4096``
     - 15.402
     - 15.402
   * - ``tputlong``
     - 14.650
     - 14.797
   * - ``starve``
     - 5.765
     - 5.850

The lowest run stays far below 14. With lines waiting, the output then runs
at 0.90 to 0.98 beats per cycle, and what is left is parse time: on the
mixed run one tile was given 184 words of lines, about 1,470 cycles of
parsing, while records must leave in order. That sits in the distributor's
choice of tile and the buffers' room rule, and in the three line slots of
each buffer on the starve run, not in the crossbar.

The top synthesis grew from 49,978 to 63,094 cells (22,797 registers), which
widens the die at 52% from 689 to 759 um, and the top's mutant check caught
25 of 30 (26 needed), three survivors sitting in the second lane. The strips
already carry more wires than their tracks, so the change was left out of
this layout. It is kept on the branch ``crossbar-two-lanes``.
