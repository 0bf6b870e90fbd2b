Crossbar lanes and group read ports
===================================

The crossbar read one word per cycle over all eight buffers, and the read
grant of a west buffer crossed the die combinationally, from the crossbar at
the east end to the buffers at the west end and back. The two-lane crossbar
(record: Crossbar in two lanes) was ported onto the RTL of commit 1b86fdd,
and the read path was then split at each group of buffers.

Each group has a read port beside its four buffers. The crossbar sends it
requests against credits for its 8-entry queue, the port grants them
against its own buffers' ``rd_gnt`` and sends each line's release, and read
data returns tagged with the lane and the item's flight-queue entry. Each
lane puts the returned words back in issue order before its word queue and
converters, because the two groups return after different delays. Heads and
``head_valid`` are registered in the port. The west group's traffic passes a
register stage near the middle of the die both ways, so the planner sees a
west head five cycles after the select and an east head three cycles after
it.

All twelve bench runs pass record for record in Verilator at each step.

.. list-table::
   :header-rows: 1

   * - Run (bytes per cycle)
     - Before (1b86fdd)
     - Two lanes
     - Two lanes and read ports
   * - ``tput128``
     - 13.581
     - 15.191
     - 15.108
   * - ``tputmix``
     - 10.560
     - 10.622
     - 11.774
   * - ``tputalt``
     - 10.525
     - 13.166
     - 13.146
   * - ``tput2049``
     - 14.634
     - 14.634
     - 14.684
   * - ``tput4096``
     - 15.402
     - 15.402
     - 15.455
   * - ``tputlong``
     - 14.650
     - 14.797
     - 14.506
   * - ``starve`` (not a throughput figure)
     - 5.765
     - 5.850
     - 5.877

The lowest throughput run rises from 10.53 to 11.77 and is now ``tputmix``.
Counters over the bench's window on ``tputmix`` show where the crossbar
waits: 881 of 3,654 cycles with the next line's buffer not yet showing its
head (the tile is still parsing), about 1,300 cycles per lane with its word
queue full behind the output, and 929 cycles with no word for the
compactor. The remaining loss therefore lies in the order in which lines
finish parsing, which the buffers' room rule and the distributor's choice
set, not in the reads. On ``tputlong`` each lane waited about 1,500 cycles
for word queue space, which costs 0.29 against the two lanes without ports.

.. list-table::
   :header-rows: 1

   * - Wait counters, ``tputmix``
     - Before
     - Two lanes
     - Two lanes and read ports
   * - Window, cycles
     - 4,074
     - 4,050
     - 3,654
   * - Next head not shown
     - 969
     - 1,311
     - 881
   * - Read grant or credit refused (lane 1, lane 2)
     - 414
     - 828, 955
     - 475, 404
   * - Word queue full (lane 1, lane 2)
     - 47
     - 730, 661
     - 1,276, 1,355
   * - No word for the compactor
     - 1,146
     - 1,247
     - 929

Decimal and hex conversion still walks the digits of a field in the lane's
converters, two decimal digits per cycle, and was not rebuilt as a pipeline
of one field per cycle. With two lanes the converters held back the fetch
only in the ``fields`` run (about 1,700 and 2,400 cycles) and the starving
run, and in none of the throughput runs.

Synthesis of ``lfx_top`` (``make top-synth``) grows from 49,819 cells and
17,578 registers to 78,473 cells and 29,198 registers, with the worst slack
by ideal clocks at -145.3 ps against -191.7 ps before. The growth is mostly
storage: each fetch lane comes to about 9,200 cells with its 12-entry flight
queue and 12-entry word queue, which hold the same words at different
times, and the two read ports and the middle stage add 5,926. The plan's
estimate of about 60,000 cells for the top is exceeded, and the die's width
at 52% must be derived again before the next layout.

.. list-table::
   :header-rows: 1

   * - Module (all instances)
     - Before
     - After
   * - ``lfx_crossbar``
     - 4,880
     - 1,327
   * - ``lfx_fetch_lane`` (two)
     -
     - 18,457
   * - ``lfx_word_fetcher``
     - 2,610
     - 5,052
   * - ``lfx_field_planner``, ``lfx_pass_select``
     - 2,830
     - 3,667
   * - ``lfx_digit_queue``, ``lfx_digit_reader``, ``lfx_hex_reader``
     - 4,340
     - 9,000
   * - ``lfx_byte_compactor``, ``lfx_packer``
     - 6,298
     - 7,643
   * - ``lfx_read_port`` (two), ``lfx_read_stage``
     -
     - 5,926
   * - ``lfx_top`` (own registers)
     - 5,221
     - 2,854

No layout was run on this RTL, and the mutant, coverage and gate-level
checks of the sign-off command were not run.
