# Nefyn-LFX

Nefyn-LFX is a log-line field extractor for ASAP7 at 1.06 GHz. Lines arrive
on a 128-bit AXI4-Stream and are handed whole to eight matcher tiles, each a
bit-parallel NFA that reads two bytes per cycle and returns the capture
offsets of up to eight named fields. A byte crossbar with two fetch lanes
slices the fields out of the line buffers into typed columns (string,
decimal or hex) on a 128-bit output stream, in line order. Pattern tables
are loaded over AHB-Lite.

The tile (`lfx_tile`) is hardened once and placed eight times in the top
(`lfx_top`), which also holds the eight line buffer SRAMs and a grid fed
from VDD and VSS bumps on a 50 um checkerboard.

<img src="doc/images/lfx_top_placed.png" width="640" alt="The placed top of the frozen RTL with its signal layers hidden: two rows of four tiles, SRAM columns at both ends, cells in the strips and the middle channel, M9 stripes and bump landings">

The picture is the placed top at commit 1c98dd2, drawn by `make top-picture`
from its placement and scaled to half size. The revised top has no routed
layout yet.

## Targets and results

This is release 1.0, tagged v1.0. The RTL is frozen at commit 8283757. The
tile's sign-off figures come from its whole run at commit ca9a211, and the
top's from the layout run at commit 1c98dd2 and the bench and mutant runs at
commit dfa4e5d. The last column names the run record in `runs/` or the
check that gave the figure. Figures marked
*estimate* rest on the SRAM's 3 mW and its typical-only model, and figures
marked *first freeze* come from the routed top of the first RTL freeze,
which the revised top replaces.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS 0.63 V 100 C, 5% OCV | 943 ps, slack >= 0 | tile +49.2 ps (sign-off), top -3.3 ps after placement and -72.9 ps after the clock tree, not routed | Clean make signoff on the frozen RTL, Top RTL freeze and route |
| Placed setup of the revised top before routing | no worse than -47 ps | -3.3 ps | Top RTL freeze and route |
| Hold at FF | slack >= 0 | tile +7.8 ps (sign-off), top +5.2 ps after the clock tree | as above |
| Fabric clock and scan shift clock | 400 MHz and 100 MHz | constrained in both modes; the tile's sdc, constrained and clocks checks and the top's early sdc and constrained checks pass | Clean make signoff on the frozen RTL, CI |
| Clock uncertainty | setup 30 ps, hold 8 ps | in every SDC; the sdc check passes at both levels | Clean make signoff on the frozen RTL, CI |
| Port delays | stream in 400 ps, stream out 470 ps, AHB-Lite and hresetn 1.1 ns | in every SDC; the constrained check passes at both levels | Clean make signoff on the frozen RTL, CI |
| Modes, full scan and clock gating | func and shift, chains within 10% of one length | 67 scan ports, tile chains 4 x 1,161, top clk chains 34 x 1,144 to 1,145 and one hclk chain of 94 flops | top-check at 1c98dd2 |
| Vt mix | SLVT at most 32% of cells | tile 6.2% (routed), top not measured on the revised RTL | check-vt |
| Starting utilization | tile 58% beside the keep-out, top 52% | tile 58.7%, top 51.9% | tile-check, top-check |
| Tile outline | 2:1 with a 10 um keep-out at one corner, at most 10,787 um2 | 146.88 x 73.44 um (10,787 um2), keep-out at the south-west corner | tile-check |
| Top outline | derived once at 52% at the RTL freeze, then held | core 684.720 x 217.080 um, die 689.040 x 221.400 um | Top RTL freeze and route |
| Channels between tiles | at most 12 um | 6.48 um, middle channel 11.88 um | top-check |
| Keep-outs free of top wires below M7 | every tile instance | check in place and seen to fail on a bad input, passes on the revised top's unfinished route | Top RTL freeze and route |
| Layers | tile signals M1 to M6, top to M7, M8 and M9 power | tile M2 to M5, top route on M2 to M7 not finished | Top RTL freeze and route |
| Static IR drop per instance | 3% at 1.25 times peak on each rail | not run on the revised top; *first freeze*: worst u_tile_7 VSS 0.868% at peak, 1.085% at 1.25 times (*estimate*), each instance in the record | check-ir in Top whole sign-off on a clean route |
| Peak-workload power | reported per instance | tile 5.670 mW on the workload (sign-off); top not run on the revised RTL; *first freeze*: 116.8 mW in all (*estimate*) | Clean make signoff on the frozen RTL, Top whole sign-off on a clean route |
| Throughput, lines of 128 bytes or more | at least 14.0 bytes per cycle | lowest 12.087 (tputmix), 13.393 (2048 then 40 x 128), 13.428 (tputlong), 14.029 (tput2049), 14.547 (tputalt), 15.058 (tput4096), 15.879 (tput128) | Top RTL freeze and route |
| Result latency from the last word | at most 8 cycles | 5 to 6 cycles | tile directed test |
| Cells | locked ceilings 75,000 (tile) and 100,000 (top) | tile 42,252 counted by sign-off, top 99,822 synthesized | Clean make signoff on the frozen RTL, Top RTL freeze and route |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.9% | sign-off coverage, in CI |
| Mutants | 85% of all, 70% of control | tile 30 of 30 and 18 of 20, top 27 of 30 and 17 of 20 | Mutants |
| Testbench | under 60 s together | all twelve pass, 30 to 33 s in the sign-off bench check | Mutants |

## Closed and open

The tile is signed off. Its whole sign-off run at commit ca9a211 ended
SIGNOFF PASS with 27 checks passing and wrote its figures to
`runs/signoff.csv`. In the clean `make -k signoff` from an empty build folder
at commit 1e818d9 the same tile failed its gate-level and record checks: the
bench's checks were on before the first reset when registers start at
random, and the tile's bench figures now follow the revised top. Both are
fixed (record: Clean make signoff on the frozen RTL).

The top is not signed off, and no whole sign-off run has judged the revised
RTL. Its placement meets the -47 ps target before routing, but the detailed
route ends at the router's one-hour limit with 1,155 violations in the east
half of the middle channel, so no final database, GDS, flat timing, IR drop
or hand-off views exist for it. `make -k signoff` from an empty build folder
at commit 1e818d9 stopped there as well. The open items, each with its best
figure and cause, are in `signoff/pending`: throughput (lowest 12.087 against
14.0), the route and with it DRC, setup after the clock tree, flat timing and
the record.

Closed: the specification and its review table, the reference model with
its compiler, the RTL of both levels frozen at commit 8283757, the
testbench, the constraints by mode, the tile from RTL to GDS with its views,
and the top's outline, floorplan, grid, scan chains and placement. Each
limit, its cause and the run that measured it are given in Integration,
section Limits.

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
    make -k -j 2 signoff      # both levels to GDS, sign-off and the project's checks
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
