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

![The placed top: two rows of four tiles, SRAM columns at both ends, bump landings](doc/images/lfx_top.png)

## Status

Not signed off. The tile is routed to GDS, and its whole sign-off run passes
every check but mutants (15 of 30 caught in the latest run) and the record, which needs a
recorded run. The top is placed on a designed floorplan but misses timing by
118 ps and has not been routed (global routing overflowed on earlier netlists). Figures come from commit cef3e7c (the tile's RTL is unchanged since its reset was registered), and the mutant figures from 07a4b12, which changed only the testbench and its cases, in the runs
named in the last column (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS 0.63 V 100 C, 5% OCV | 943 ps, slack >= 0 | tile +45.9 ps (sign-off, both modes); top -117.8 ps placed, TNS -2.2 ns | tile whole sign-off; top placement |
| Hold at FF | slack >= 0 | tile +10.1 ps (sign-off); top not routed | tile whole sign-off |
| Fabric clock, scan shift clock | 400 MHz, 100 MHz | constrained in func and shift; tile shift setup +3.26 ns | tile whole sign-off |
| Uncertainty, port delays | 30/8 ps; 400, 470, 1,100 ps | in the SDCs; the sign-off command's sdc check passes at both levels | early runs of both levels |
| Throughput on lines of 128 bytes or more | >= 14.0 bytes per cycle | lowest 5.77 (starve); tput128 13.58, tputmix 10.56, tputalt 10.53, tput2049 14.63, tput4096 15.40, tputlong 14.65 | testbench on the RTL |
| Result latency from the last word | <= 8 cycles | 5 to 6 cycles | tile directed test |
| Vt mix | SLVT <= 32% of cells | tile 6.2% (routed), top 14.4% (placed) | tile routed, top placement |
| Starting utilization | tile 58% beside the keep-out, top 52% | tile 58.7% (placed), top 52.0% (floorplan) | floorplan checks |
| Channels between tiles | <= 12 um | 6.48 um, middle channel 7.83 um | top floorplan check |
| Layers | tile M1 to M6; top to M7, M8 and M9 power | tile routed on M1 to M6 (sign-off routing check); top not routed | tile whole sign-off |
| Static IR drop | 3% at 1.25 times peak; 0.8% tile and 1.6% top at peak | tile 0.44% (3.06 mV); top not run | tile whole sign-off |
| Cells | tile 25,000 and top 14,000 (estimates) | tile 35,676 at 48 states (synthesis), 45,349 placed; top 49,978 (synthesis) | first syntheses |
| Coverage | 90% of lines and branches | tile 100% and 100%; top 99.8% and 99.6% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | tile 15 of 30 and 17 of 20; top 28 of 30 and 18 of 20 | sign-off mutants |

## Closed and open

Closed: the specification and its review table, the reference model with its
compiler, the full RTL at both levels with eight tiles and eight SRAMs, the
testbench (all twelve runs pass), constraints by mode, the tile's flow to
GDS with its views, and the top's floorplan with upright SRAMs, bump-fed grid
and scan chains through placement.

Open, each listed in `signoff/pending` or in `runs/`:

- Throughput below 14 bytes per cycle on mixed, alternating and short-line
  streams. The crossbar reads one word per cycle for all buffers and
  converts decimal digits two at a time.
- The top misses 943 ps by 118 ps after placement. The reset synchronizer's
  output crosses the die to the stream ports, and the grant from the west
  buffers is still combinational. Global routing overflows in the strips and
  the middle channel, where every tile's result and line buses run east and
  west to its SRAM.
- Mutants at the tile are below the bar (15 of 30).
- Cell counts are over the plan's estimates at both levels.
- The top's clock tree, routing, GDS, whole sign-off run, per-instance IR drop
  and flat timing across the hierarchy have not been run on the final RTL.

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

The test command is `make test`; CI runs it and the rest of `.ci/run`.

## Documents

The specification is in `doc/`, starting with its index. Run records are in
`runs/`, and the sign-off configuration and its open items are in `signoff/`.
