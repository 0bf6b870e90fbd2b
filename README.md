# Nefyn-LFX

Nefyn-LFX is a log-line field extractor for ASAP7 at 1.06 GHz. Lines arrive
on a 128-bit AXI4-Stream and are handed whole to eight matcher tiles, each a
bit-parallel NFA that reads two bytes per cycle and returns the capture
offsets of up to eight named fields. A byte crossbar slices the fields out of
the line buffers into typed columns (string, decimal or hex) on a 128-bit
output stream, in line order. Pattern tables are loaded over AHB-Lite.

The tile (`lfx_tile`) is hardened once and placed eight times in the top
(`lfx_top`), which also holds the eight line-buffer SRAMs and a grid fed from
VDD and VSS bumps on a 50 um checkerboard.

![The routed tile, with the monitor keep-out at its south-west corner](doc/images/lfx_tile.png)

## Status

Not signed off. The tile is routed to GDS and passes the sign-off command's
timing, routing, DRC and LVS checks; the top is placed but does not route.
Figures below come from commit FIXME and name the run that made them
(records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|

## Closed and open

## Building

The flow needs the installed tools named in [tools/README.rst](tools/README.rst),
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with
pytest, Verilator, and the `signoff` command, which is the project's sign-off
and judges every level. `build/` holds every generated file.

    make test                 # model tests and vectors
    make tile-place           # tile from RTL through placement
    make tile-gds tile-views  # tile to GDS, with its LEF and Liberty views
    make top-place            # top through placement on the tile's views
    make early                # constraints of both levels before routing
    make signoff              # both levels to GDS, sign-off and the project's checks
    make handoff              # GDS, LEF, Liberty, netlist, SPEF and SDC

The test command that CI runs is `make test`, followed by `.ci/run`.

## Documents

The specification is in `doc/`, starting with its index. Run records are in
`runs/`, and the sign-off configuration and its open items are in `signoff/`.
