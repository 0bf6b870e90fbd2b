Final layout checks
===================

The layout of the third RTL freeze (commit 3b50cde) is the final one: no
RTL, constraint or flow file has changed since. This record gives the
project's own checks on it, which the whole sign-off run of commit 3588eaf
(record: Input path stop and partial words) did not include, and the whole
sign-off run on the testbench as it now stands.

Clock tree
----------

``make top-clock-branches`` read the tree at the clock tree stage on the
placement estimate and on the final database with the sign-off command's
parasitics, at SS, TT and FF. Its arrival and skew report at SS:

.. code-block:: text

   sinks of clk                        count   min ps  mean ps   max ps  span ps
   top registers, ungated               5484    718.8    742.4    777.7     58.9
   top registers, gated                33517    704.0    747.2    775.6     71.6
   SRAM clock pins                         8    708.9    733.3    764.8     56.0
   tile registers (pin + insertion)        8    732.9    741.7    755.6     22.7

   boundary paths (max): 3240, skew -30.7 to 39.3 ps, 279 over 30 ps
     worst 39.3 ps from u_tile_1/res_end[51] to u_lbuf_1.head_end[51]$_DFFE_PP_/D
   cross paths (max): 10732, skew -46.2 to 48.7 ps, 2179 over 30 ps
     worst 48.7 ps from u_crossbar.g_lane[0].u_lane.read_data[95]$_DFFE_PP_/QN to u_crossbar.g_lane[0].u_lane.queue_data[5][95]$_DFFE_PP_/D

   SRAMs off their offset by more than 15 ps: 3 of 8 (worst 56.6 ps, u_lbuf_3.u_ram.u_sram)

At the clock tree stage, on the placement estimate, the spans were 20.8 ps
(ungated) and 32.0 ps (gated), no boundary pair was over 30 ps (at most
15.3 ps) and no cross-die pair either (at most 28.6 ps of 10,032). The
insertion delay, the mean arrival at the ungated registers, is 742.4 ps at
SS, 548.7 ps at TT and 438.3 ps at FF; 14 to 19 buffers reach every
register, and 11 to 13 with a trim buffer reach each tile's clock pin.

The miss comes after the route. The registers' arrivals rose by 16.2 ps on
average (11.7 ps on the long nets, whose routed delay is above the
estimate, and 5.4 ps in the buffers), and unevenly by place:

.. code-block:: text

   place                    registers  mean then  mean now   change  span then  span now
   middle channel east           2844      730.2     755.4    +25.2       31.2      43.6
   south strip east              8553      730.6     754.9    +24.3       27.1      36.6
   south strip west              7528      729.4     751.6    +22.2       22.1      48.1
   middle channel west           2559      730.0     748.2    +18.1       30.2      64.7
   east end                      1687      729.5     746.1    +16.5       16.3      19.7
   north strip east              6328      729.9     744.3    +14.4       29.6      59.3
   west end                      1501      730.0     734.6     +4.6       23.6      31.3
   north strip west              8001      731.2     733.0     +1.8       18.6      49.1

A pair whose two registers lie in places that moved by different amounts
gains that difference as skew.

Each SRAM is tapped from a tree buffer within 50 um at the mean arrival of
its registers plus its offset. The offsets, from the read and write setup
slacks on the placed design at the clock tree stage, are 0 for seven SRAMs
and 14.4 ps for ``u_lbuf_7``, whose write slack there was 30.7 ps. Three
SRAMs found no buffer within 50 um that arrived as late as their registers
and were clocked early at the tree already: ``u_lbuf_1`` by 18.8 ps,
``u_lbuf_2`` by 24.3 ps and ``u_lbuf_3`` by 27.7 ps, with taps 48.3, 49.4
and 41.7 um away. Their short legs then stayed put while their registers
rose, so on the final layout they are 40.3, 38.7 and 56.6 ps early. Their
reads and writes still meet setup at SS and hold at FF (Integration, section
Clocks).

These are listed in ``signoff/pending`` under ``clock_skew``. A trim of the
tree on the extracted layout, which would need a flow change and a new
layout run, was not tried.
