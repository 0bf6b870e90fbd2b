Crossbar single pass and registered group buses
===============================================

The crossbar made a pass of its own for every integer field and read again
the words that it shares with string fields, about 11 reads for a 128-byte
line, and it converted two decimal digits a cycle in line with the output.
Integer fields now share the line's pass: digits are decoded as words
arrive, converters run ahead of the packer, and each value is written into
the lanes of its field's first digits. A new pass starts only where fields
overlap or two integer fields share a word.

The buffers then sent their read data and heads to the crossbar on wires of
their own. Each group of four buffers now ORs its read data and selects one
head, and both buses are registered once near the crossbar. The record pulse
is registered as well, so ``RECORDS`` counts one cycle after the last beat.

.. list-table::
   :header-rows: 1

   * - Run (bytes per cycle)
     - Before
     - Single pass
     - Registered buses
   * - tput128
     - 6.50
     - 13.56
     - 13.58
   * - tputmix
     - 10.65
     - 10.56
     - 10.56
   * - tputalt
     - 9.78
     - 10.53
     - 10.53
   * - tput2049
     - 14.63
     - 14.63
     - 14.63
   * - tput4096
     - 15.40
     - 15.40
     - 15.40
   * - tputlong
     - 14.65
     - 14.65
     - 14.65
   * - starve
     - 4.79
     - 5.76
     - 5.77

tput128 is now limited by reading: a line needs its 8 words plus about one
refused grant, because a buffer's stream read outranks the crossbar once
every 8 cycles. The crossbar reads one word per cycle over all buffers, so
lines in different buffers cannot be fetched at once. That and the decimal
rate of two digits a cycle hold tputmix, tputalt and starve down.

.. list-table::
   :header-rows: 1

   * - Top placement at SS
     - WNS
     - TNS
     - Failing ends
     - Synthesized cells
   * - Separate buses
     - -206.8 ps
     - -45.6 ns
     - 634
     - 47,966
   * - Registered group buses
     - -117.8 ps
     - -2.2 ns
     -
     - 49,978

The worst path is now ``u_rst_sync`` to ``m_axis_tvalid`` (-124 ps): the
synchronized reset gates the stream handshakes directly, as the
specification requires, and crosses the die to the east edge. The grant
from a west buffer into the crossbar's fetch logic is still combinational
(-47 ps). The clock tree, routing and sign-off were not run on this RTL.
