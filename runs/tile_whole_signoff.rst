Tile whole sign-off run
=======================

The tile with its reset registered at the boundary was rebuilt to GDS and
run through the whole sign-off command with 6 cores, in 57 minutes.

Lock, placement, size, structure, grid, design, crossings, LVS, equivalence,
coverage, routing, rtl, bench, electrical, parasitics, slack, corners,
power, DRC, IR, gatesim, exceptions, constrained, clocks and sdc passed.
Mutants and the record failed, and frozen, macros, antenna, rebuilt, levels,
goals and faults had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS func
     - +45.9 ps
   * - Hold slack, FF
     - +10.1 ps
   * - Clock skew, insertion, slew
     - 19.7 ps, 240 ps, 23.8 ps
   * - Power at the workload
     - 5.31 mW
   * - Static IR drop
     - 0.44% (3.06 mV), against 0.8%
   * - Placed cells, utilization
     - 45,349, 61.2%
   * - Coverage
     - 100% of lines and branches

The mutant check caught 11 of 30 mutants over all modules and 17 of 20 in
control logic. The survivors lie in the NFA's candidate ordering and skip
logic, the close step's reach and the classifier. The tables of the
testbench's cases come from the compiler, which sets only a few of the
structure-flag combinations that the step rule allows, so most of the
ordering logic never meets a case that tells it apart. The record check
failed because no run has been recorded yet.

The DRC deck ran on 36 of the die's 120 windows, and 21,064 markers in 10
rules that stock blocks also break were not judged. ASAP7 has no LVS deck,
so LVS traced the GDS's metal to the cells' pins without extracting devices.
