Testbench on the integrated top
===============================

The twelve runs of the top-level testbench were run in Verilator on the
integrated RTL. On the first integration 11 passed, and ``fields`` failed
because input was still taken after ``ENABLE`` was cleared. The throughput
runs measured far below the goal.

.. list-table::
   :header-rows: 1

   * - Run
     - First integration
     - Line buffer rework
   * - tput128
     - 5.64
     - 6.39
   * - tputmix
     - 6.59
     - 9.51
   * - tputalt
     - 6.42
     - 9.01
   * - tput2049
     - 7.28
     - 14.03
   * - tput4096
     - 7.58
     - 14.73
   * - tputlong
     - 6.66
     - 10.67

Figures are bytes per cycle. The line buffer granted crossbar reads only every
other cycle, which held tput128 at 5.6. Continuation chunks were known as
chunks only at their end, so tiles waited on them, and a stream read
collided with a write burst about once a line. After the rework every
streamed line matched the input and all twelve runs passed.

The crossbar then set the rate. It read about 11 words for a 128-byte line,
because integer fields took passes of their own and read again the words
that they share with string fields, and it converted two decimal digits a
cycle in line with the output. ``tputlong`` is also held down by the way the
figure is measured: 24 lines of about 2 KB are three a tile, so the time
from the first beat in to the last beat out is mostly filling and draining.
