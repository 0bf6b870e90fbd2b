Nefyn-LFX
=========

Nefyn-LFX is the log-line field extractor of a log-analytics storage
accelerator, built in ASAP7 for 1.06 GHz. It takes log lines on a 128-bit
AXI4-Stream, hands each whole line to one of eight matcher tiles, and each
tile runs a bit-parallel NFA, compiled from named-capture expressions, over
its line at two bytes per cycle. The winning captures of up to eight fields
are sliced out of the line buffers into typed columns (string, decimal or
hex integer) on a 128-bit output stream, in line order. Pattern tables are
loaded over a 32-bit AHB-Lite slave. The goal is a sustained 14 bytes per
cycle on lines of 128 bytes or more, which the frozen RTL meets on four of
its seven sustained runs (Verification, Sustained throughput). The block is
not yet signed off, and Integration lists what is still open.

Documents
---------

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - Architecture
     - Levels, data flow, throughput, tile pipeline, clocks and resets
   * - Interface
     - Ports, records, registers, resets and the tile's ports and tables
   * - Matching
     - States, tags, the step rule and field selection
   * - Expressions
     - Accepted expression syntax and how it is compiled into tables
   * - Units
     - Modules and the signals between them
   * - Floorplan and power
     - Tile and top floorplans, power grid and IR drop budget
   * - Verification
     - Reference model, testbench runs and sign-off checks
   * - Integration
     - Outline, pins, bumps, keep-outs, clocks, resets, scan, port budgets,
       hand-off views and the limits of the design
   * - Design review
     - Faults found in the plan, their fixes and the runs that cover them
