Line buffer read captures
=========================

The second RTL freeze cuts the logic between each line buffer SRAM's read
data and the registers that capture it. Two registers took a word count
computed from the read data: the streamer's ``stream_words`` and the head's
next-line pointer ``head_next``, which also adds the line's start. Each read
carries the SRAM's access time, known only from its typical view, so these
paths rested on an estimate. In release 1.2 thirteen of their capture
registers needed SLVT twins to meet setup, and in run T1 of the designed
clock tree (Top clock tree designed from its branch report) six reads of
``u_lbuf_5`` into ``head_next`` missed setup by 24.3 ps:

.. code-block:: text

   u_lbuf_5.u_ram.u_sram (rd_out) -> u_lbuf_5.head_next[*]   func SS  slack -24.3 ps

Change
------

The line's first result word now holds the count of 16-byte words in its top
byte, which was always zero. Both writers of that word (the close of a line
and the result write) build it through one function, so both carry the
count. ``stream_words`` takes the byte as read. The head read keeps it in a
new register ``head_words`` at the first of its two words and loads
``head_next`` from it at the second word, on the edge on which
``head_loaded`` rises. No port of the buffer changes value or cycle, and the
word count of the longest line (128) fits the byte.

Review
------

One reviewer, given only the specification and the change, worked through
lines of 0, 1, 15, 16, 17, 2047 and 2048 bytes, the head bypass, both writers,
a describe read beside a close, head reads in cycles that are not adjacent,
a release followed by the next head read, reset in mid-line and overlong
lines with their chunks. It found no fault in the change. Its one finding of
high severity held only if a writer of the first result word bypassed the
shared function or wrote under a mask: neither does (the SRAM port writes
all 128 bits). A stale layout comment was corrected.

The test for that finding is the existing bench: with the count byte
written as zero, 11 of the 12 runs fail (10 on the assertion that a read
stays inside the oldest line, ``tput128`` on an output mismatch); with the
count one too large, 11 fail as well (ring overfill assertions and output
mismatches). Both runs were made on copies of the changed RTL.

Results on the changed RTL
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - First freeze (8283757)
     - Second freeze
   * - Bench (12 runs)
     - pass
     - pass, with every throughput figure and cycle count unchanged
       (tputmix 12.087, tput128 15.879 bytes per cycle)
   * - Coverage, lines and branches
     - 100%, 99.868%
     - 100% (1,781 of 1,781), 99.868% (759 of 760)
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20, the same survivors (2, 17, 19, 91, 100, 108)

The gate-level runs, equivalence and the read paths' slack on the placed
design and at sign-off come with the top's next layout.
