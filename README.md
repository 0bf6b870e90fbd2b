# Nefyn-LFX

Nefyn-LFX is a log-line field extractor for ASAP7 at 1.06 GHz. Lines arrive
on a 128-bit AXI4-Stream and are handed whole to eight matcher tiles, each a
bit-parallel NFA that reads two bytes per cycle and returns the capture
offsets of up to eight named fields. A byte crossbar slices the fields out of
the line buffers into typed columns (string, decimal or hex) on a 128-bit
output stream, in line order. Pattern tables are loaded over AHB-Lite.

The tile (`lfx_tile`) is hardened once and placed eight times in the top
(`lfx_top`), which also holds the eight line buffer SRAMs and a grid fed
from VDD and VSS bumps on a 50 um checkerboard.

<img src="doc/images/lfx_top.png" width="640" alt="The routed top with its signal layers hidden: two rows of four tiles, SRAM columns at both ends, M9 straps and bump landings">

## Targets and results

The tile's figures come from commit b04a1f4 and the top's from commit
d6f4435. The last column names the run record in `runs/`, or the check that
gave the figure. Figures marked *estimate* rest on the SRAM's 3 mW and its
typical-only model.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS 0.63 V 100 C, 5% OCV | 943 ps, slack >= 0 | tile +49.2 ps, top -90.2 ps (74 endpoints), -90.5 ps in flat timing | Tile routed on M2 to M5 and Top whole sign-off on a clean route, second run |
| Hold at FF | slack >= 0 | tile +7.8 ps, top +4.7 ps, +3.8 ps in flat timing | as above |
| Fabric clock and scan shift clock | 400 MHz and 100 MHz | constrained in both modes, the sign-off sdc, constrained and clocks checks pass at both levels | as above |
| Clock uncertainty | setup 30 ps, hold 8 ps | in every SDC, the sdc check passes at both levels | as above |
| Port delays | stream in 400 ps, stream out 470 ps, AHB-Lite 1.1 ns | in every SDC, the constrained check passes at both levels | as above |
| Modes, full scan and clock gating | func and shift | every flop but the reset synchronizer's two on 35 chains, the scan shift check passes on the final netlists | Top routed with overflow (check-scan) |
| Vt mix | SLVT at most 32% of cells | tile 6.2% (routed), top 13.2% (after global placement) | check-vt |
| Starting utilization | tile 58% beside the keep-out, top 52% | tile 58.7%, top 52.1% | tile-check, top-check |
| Tile outline | 2:1 with a 10 um keep-out at one corner, at most 10,787 um2, the outline of the first RTL freeze | 146.88 x 73.44 um (10,787 um2), keep-out at the south-west corner | tile-check |
| Channels between tiles | at most 12 um | 6.48 um, middle channel 11.88 um | top-check |
| Layers | tile signals M1 to M6, top to M7, M8 and M9 power | tile signals M2 to M5, top signals M2 to M7, no net above M7 | Top whole sign-off on a clean route |
| Static IR drop per instance | 3% at 1.25 times peak on each rail | worst u_tile_7 VSS 0.868% at peak, 1.085% at 1.25 times (*estimate*) | check-ir on the top's sign-off run |
| Peak-workload power | reported per instance | each tile 5.627 mW, its line buffer 0.40 to 0.41 mW and its SRAM 3.0 mW (*estimate*), top 116.8 mW in all at TT (*estimate*) | check-ir and Top whole sign-off on a clean route, second run |
| Throughput, lines of 128 bytes or more | at least 14.0 bytes per cycle | lowest 5.77 (starve), tputalt 10.53, tputmix 10.56, tput128 13.58, tput2049 14.63, tput4096 15.40, tputlong 14.65 | Testbench on the integrated top |
| Result latency from the last word | at most 8 cycles | 5 to 6 cycles | tile directed test |
| Cells | tile 25,000, top 14,000 (estimates), locked ceilings 50,000 and 100,000 | tile 35,676 at 48 states (synthesis), 45,349 placed, top 49,947 (synthesis), 49,686 counted by sign-off | Tile first synthesis and Top whole sign-off on a clean route |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage, in CI |
| Mutants | 26 of 30, 14 of 20 in control | tile 29 of 30 and 17 of 20, top 28 of 30 and 18 of 20 | Mutants |
| Testbench | twelve runs under 40 s, also in four states | all twelve pass, about 31 s, and 29 s in four states | Testbench on the integrated top |

## Closed and open

The tile is signed off, and its whole sign-off run ends SIGNOFF PASS. The top is
not signed off. Its last whole sign-off run ended SIGNOFF OPEN with 24 checks
passing. Of its six open checks, the cell count has since been held to the
renewed locked ceiling of 100,000 cells and is closed, and the other five
stand in `signoff/pending`.

Closed: the specification and its review table, the reference model with
its compiler, the RTL of both levels, frozen at commit 1b86fdd, the
testbench, the constraints by mode, the tile from RTL to GDS with its views,
and the top's floorplan, grid, scan chains, clock tree, clean route, timing
repair on the extracted layout and GDS, with the IR drop of every instance.

Open at the top: setup across the die, slew at nine pins, two grid rules of
the DRC deck, throughput, and the record of a whole passing run. Each limit, its cause and the run that
measured it are given in Integration, section Limits.

## Building

The flow needs the sign-off command `signoff`, which judges every level, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). `build/` holds every generated file.

    make test                 # model tests and vectors
    make tile-place           # tile from RTL through placement
    make tile-gds tile-views  # tile to GDS, with its LEF and Liberty views
    make top-place            # top through placement on the tile's views
    make top-check            # the top's outline, floorplan and scan targets
    make early                # constraints of both levels before routing
    make top-gds top-views    # top to GDS, with its LEF and Liberty views
    make signoff              # both levels to GDS, sign-off and the project's checks
    make check-ir             # power, bumps and IR drop of each tile instance
    make handoff              # GDS, LEF, Liberty, netlist, SPEF and SDC in build/handoff

A stage runs again only when the content of what it reads changes: its
scripts, the settings that they name, its constraints and its input
databases. A new date alone, or an edit to a setting that the stage does not
read, runs nothing. `make -n` shows which stages would run. The test
command is `make test`, and CI runs it with the rest of `.ci/run`.

## Documents

The specification is in `doc/`, starting with its index. Run records are in
`runs/`, and the sign-off configuration and its open items are in
`signoff/`.
