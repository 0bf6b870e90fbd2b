AHB-Lite wait states, reset ERROR edges and the starve draws
============================================================

Three statements of the specification did not hold of the design of the
third RTL freeze (commit 3b50cde): the AHB-Lite wait-state bounds, the rates
for short lines, and the ``starve`` figure as a figure of one draw. The RTL
is unchanged; the specification, the bench's wait-state check and the
figures were mended.

AHB-Lite wait states
--------------------

Interface gave at most 6 wait states for a register access and 9 for a
``TABLE`` access, and 8 and 11 for the first access after either reset and
for accesses whose address phase fell on one of the first four ``hclk``
edges after a release. Runs of a harness outside the project at allowed
clocks away from the rated ones (``clk`` 1200 ps with ``hclk`` 3333 ps, and
others at ratios near 2.75) gave 7 wait states on register accesses after
``TABLE`` and register accesses, and at the rated clocks a read on the 5th
edge after ``rst_n`` rose, the second access after the reset, ended OKAY
after 8.

The bounds were then derived from the synchronizer edges of the handshake,
as Interface, section AHB-Lite slave, now gives them: a register access
7 wait states (6 at the rated clocks), a ``TABLE`` access 9, and 8 and 10
for the first two accesses whose address phases follow the release of
either reset and for an access whose address phase falls while ``rst_n`` is
low. An ERROR response comes within the bound of its access. The same
derivation moved the last ``hclk`` edge on which an access can still end in
ERROR after ``rst_n`` rises from the 4th to the 6th, the 5th at the rated
clocks (Interface, section Resets): after a pulse shorter than a ``clk``
period the reset flag rises nearly three ``clk`` periods after ``rst_n``
rises, and its handshake takes the rest.

A cycle model of the handshake (``lfx_ahb_slave``, ``lfx_csr``, the done
chain of ``lfx_cfg_bus`` and the reset synchronizer and tree), written in
Python outside the project, was swept over random phases, ``clk`` periods
from 943 to 1600 ps and ratios from 2.65 to 6: 7,000 runs of back-to-back
traffic (2,000 at the rated clocks), 46,000 ``rst_n`` pulses of 20 ps to
12 ns in mid-traffic (20,000 at the rated clocks), 36,000 ``hresetn`` pulses
(18,000 at the rated clocks), and 800,000 draws of the reset flag's timing
alone (400,000 on a grid of phases and pulse widths at the rated clocks).
Its largest figures equal the derived bounds:

.. list-table::
   :header-rows: 1

   * - Access
     - Rated clocks
     - Allowed clocks
   * - Register, OKAY
     - 6
     - 7
   * - ``TABLE``, OKAY
     - 9
     - 9
   * - First or second after ``rst_n`` or ``hresetn``, register
     - 8
     - 8
   * - First or second after ``rst_n`` or ``hresetn``, ``TABLE``
     - 10
     - 10
   * - Third and later after a reset
     - 6 and 9
     - 7 and 9
   * - In flight at ``rst_n``, ending in ERROR, register and ``TABLE``
     - 6 and 9
     - 7 and 9
   * - Last edge after ``rst_n`` rises on which an access ends in ERROR
     - 5th
     - 6th

The model is not part of the project, so these figures rest on it and on
the derivation in Interface; the bench checks the bounds at the rated
clocks only.

The bench's check follows the specification: the wider bounds go to the
first two accesses after a release (``ACCESSES_AFTER_RESET``) and to
accesses whose address phase falls while ``rst_n`` is low, in place of
accesses on the first four edges; an ERROR response is held to the bound of
its access, in place of a bound of 8 for every ERROR; the bound of a
``TABLE`` access after a reset is 10; and a read after ``rst_n`` may end in
ERROR up to the 5th edge at the rated clocks. All twelve runs pass in
Verilator with it (most seen: register 6, ``TABLE`` 8, after a reset 8 and
10, ERROR after 7). Two mutants of ``lfx_ahb_slave`` fail it: one that
waits five ``hclk`` edges after ``hresetn`` in place of four fails
``resets`` (register after a reset 9 against 8, and four accesses hung),
and one that starts each ERROR from the main domain one edge later fails
``short`` (ERROR responses after 7 wait states on register accesses, whose
bound is 6).

Short lines
-----------

Interface gave rates of one line every 3.3 to 3.9 cycles over the first 600
beats of short lines and 3.9 to 4.1 after, measured with one field found a
line. With eight fields loaded, a stream of the same lines ran at 4.28
cycles a line over the first 600 beats and 4.79 over beats 3,001 to 6,000
(harness outside the project), with every record right. The rate after the
first 60 beats is the rate at which records leave, which depends on the
fields found.

Correction. This record first described that stream as one with four or
five fields found a line, and Interface gave "about one every 4.8 cycles
with four or five" from it. The stream's lines were not drawn by the number
of fields found: they held any number of the eight, from none to all, so
4.79 is the rate of that mix and not of lines with four or five. The harness
is not kept, so the mix was not counted again here. Rates of lines drawn to
have exactly k of the same eight fields found, measured outside the project
over beats 3,001 to 6,000 and not run again here, are 4.000 cycles a line
for k = 1, 2 and 3, 4.13 for k = 4, 4.55 to 4.58 for k = 5, 5.40 to 5.41
for k = 6 and 6.30 to 6.36 for k = 7; lines with four or five found, mixed,
gave 4.35. These figures hold for those tables and lines only. Interface,
Input stream now gives one line every 4.0 to 4.1 cycles with up to three
fields found in each line, and says only that the rate is lower with more.

The starve draws
----------------

The first case of the ``starve`` run gave 13.393 bytes a cycle on its
committed draw. ``scripts/throughput_draws.py --run starve`` drew all three
cases of the run from seeds 1 to 32 and ran each through the bench in
Verilator on the RTL of the third freeze:

.. code-block:: text

   seed 20260314 13.393
   seed 8 13.368 (lowest)
   seed 13 13.394 (highest)
   starve: lowest 13.368 at seed 8, highest 13.394 at seed 13, over 33 draws

Every draw passed its record checks. The figure of the ``starve`` run is
now the lowest of these 33 draws, 13.368, against the goal of 14.0, which
stays a listed miss.
