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

<img src="doc/images/lfx_top_routed.png" width="640" alt="The routed top with its signal layers hidden: two rows of four tiles, SRAM columns at both ends, cells in the strips and the middle channel, M7 straps, M9 stripes and bump landings">

The picture is the routed top at commit 0238d32 (ba7f6d5 changes only the
Vt flavour of 13 registers), drawn by `make top-picture`
from its final database with the signal layers hidden and scaled to half
size.

## Targets and results

This is release 1.1. The RTL is frozen at commit 8283757. A clean
`make -k -j 2 signoff` ran from an empty build folder at commit 7f23055: the
tile ended SIGNOFF PASS (28 checks) and the top SIGNOFF FAIL. The commits
after it change the top's grid and its last repair stage, and the top's
figures below come from the runs named in the last column (records in
`runs/`: Release 1.1, Top route: regions and grid). The tile's figures are
the clean run's. Figures marked *estimate* rest on the SRAM's 3 mW and its
typical-only model.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS 0.63 V 100 C, 5% OCV | 943 ps, slack >= 0 | tile +49.2 ps; top +0.4 ps on a line buffer's clock gate enable (sign-off slack check at ba7f6d5; -0.3 ps at 0238d32 and -20.8 ps in the whole run at 1cba4bf) | Release 1.1 |
| Placed setup of the top before routing | no worse than -47 ps | -23.4 ps | Top route: regions and grid (R2) |
| Hold at FF | slack >= 0 | tile +7.8 ps; top +9.4 ps (ba7f6d5) | Release 1.1 |
| Fabric clock and scan shift clock | 400 MHz and 100 MHz | constrained in both modes; the sdc, constrained and clocks checks pass at both levels | Release 1.1 |
| Clock uncertainty | setup 30 ps, hold 8 ps | in every SDC; the sdc check passes at both levels | Release 1.1 |
| Port delays | stream in 400 ps, stream out 470 ps, AHB-Lite and hresetn 1.1 ns | in every SDC; the constrained check passes at both levels | Release 1.1 |
| Modes, full scan and clock gating | func and shift, chains within 10% of one length | 67 scan ports, tile chains 4 x 1,161, top clk chains 34 x 1,144 to 1,145 and one hclk chain of 94; the shift simulation passes through every chain of both final netlists | Release 1.1 |
| Vt mix | SLVT at most 32% of cells | tile 14.6%, top 6.2% (0238d32) | check-vt |
| Starting utilization | tile 58% beside the keep-out, top 52% | tile 58.7%, top 51.9% | tile-check, top-check |
| Tile outline | 2:1 with a 10 um keep-out at one corner, at most 10,787 um2 | 146.88 x 73.44 um (10,787 um2), keep-out at the south-west corner | tile-check |
| Top outline | derived once at 52% at the RTL freeze, then held; die at most 152,553.5 um2 | core 684.720 x 217.080 um, die 689.040 x 221.400 um (152,553.5 um2) | goals check |
| Channels between tiles | at most 12 um | 6.48 um, middle channel 11.88 um | top-check |
| Keep-outs free of top wires below M7 | every tile instance | pass on the final top (210,175 routed nets read) | top-check-routed |
| Layers | tile signals M1 to M6, top to M7, M8 and M9 power | tile M2 to M5, top M2 to M7, M8 and M9 the grid | routing check |
| DRC and LVS | no violation | the deck and the LVS trace find no fault in the routed top at 7f23055 and at 1cba4bf; the deck's classes that stock blocks also break are not judged | Release 1.1 |
| Static IR drop, the top's share | at most 1.6% at peak on each rail | 1.35% VDD, 1.05% VSS (whole run at 1cba4bf); 3.31% and 3.52% at 7f23055 with the rails joined under every third strap pair | Release 1.1 |
| Static IR drop per instance | 3% at 1.25 times peak on each rail | pass: worst `u_tile_7` VSS 0.483% at peak and 0.603% at 1.25 times, the top's share at most 0.086% (*estimate*, whole run at 1cba4bf, whose grid 0238d32 keeps); at 7f23055 worst 1.291% and 1.614% | check-ir |
| Peak-workload power | reported per instance | tile 5.670 mW; top 81.6 mW in all at 1cba4bf and 127.6 mW at 7f23055 (*estimates*) | Release 1.1 |
| Throughput, lines of 128 bytes or more | at least 14.0 bytes per cycle | lowest 12.087 (tputmix), 13.393 (2048 then 40 x 128), 13.428 (tputlong), 14.029 (tput2049), 14.547 (tputalt), 15.058 (tput4096), 15.879 (tput128) | Top RTL freeze and route |
| Result latency from the last word | at most 8 cycles | 5 to 6 cycles | tile directed test |
| Cells | the sign-off command's size check allows 1.5 times the locked `cells`: 75,000 for the tile and 150,000 for the top | tile 42,281 and top 99,806 synthesized | size check |
| Coverage | 90% of lines and branches | both levels pass the coverage check | Release 1.1 |
| Mutants | 85% of all, 70% of control | tile 30 of 30 and 18 of 20, top 27 of 30 and 17 of 20 | Mutants |
| Testbench | under 60 s together | all twelve pass in the bench check | Release 1.1 |

## Closed and open

The tile is signed off: the clean run at 7f23055 ended SIGNOFF PASS with 28
checks, and its figures equal `runs/signoff.csv`.

The top is routed, but not signed off. The clean run at 7f23055 routed it
with no router or deck violation and passed 24 checks (LVS, electrical,
power, gate-level simulation, equivalence, crossings, clocks among them),
but its own drop was 3.31% and 3.52% against 1.6% and one clock gate enable
missed setup by 0.12 ps. Commit 1cba4bf joins the rails to M7 under every
strap pair, and its whole run passed the drop (1.35% and 1.05%) but missed
setup by 20.8 ps on a line buffer's clock gate enable and hold by 2.5 ps
(its levels check also failed, on a tile GDS that its build folder had
written again, as the record Release 1.1 explains).
Commit 0238d32 widens the last repair stage (SLVT cells and clock gates on
the short paths, a hold guard and a hold round): the sign-off command's
slack and electrical checks on its layout read setup at -0.3 ps on one SRAM
read path, hold at +9.4 ps and no pin over a limit. Commit ba7f6d5 gives
the 13 registers that capture those SRAM reads SLVT flops, and the same
checks on its layout read setup at +0.4 ps, hold at +9.4 ps and no pin
over a limit. No whole sign-off run of ba7f6d5 was made, so the top has no
SIGNOFF verdict at its last commit, and no recorded figures in
`runs/signoff.csv`. The open items, each with its figure and cause, are in
`signoff/pending`: the throughput goal (lowest 12.087 against 14.0, after
three attempts), the record and flat timing (-17.8 ps over the whole design in func at SS on the layout of
0238d32, +118.9 ps across the tile boundary).

Closed: the specification and its review tables, the reference model with
its compiler, the RTL of both levels frozen at commit 8283757, the
testbench, the constraints by mode, the tile from RTL to GDS with its views,
and the top's outline, grid, scan chains, placement and route. Each limit,
its cause and the run that measured it are given in Integration, section
Limits.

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
    make top-regions          # density, global route demand and grid share by region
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
