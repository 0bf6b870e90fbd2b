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

![The routed tile: M5 wiring under the M6 supply straps, with the monitor keep-out at its south-west corner](doc/images/lfx_tile.png)

![The routed top with its signal layers hidden: two rows of four tiles, SRAM columns at both ends, M9 straps and bump landings](doc/images/lfx_top.png)

## Status

The tile is signed off: its whole sign-off run passes every check (SIGNOFF
PASS at commit b04a1f4, record in `runs/`). The top is not signed off. It is
placed, clock-tree built, routed with no violation and repaired on its
extracted layout. Its whole sign-off run at commit d6f4435 ends SIGNOFF OPEN
with 24 checks passing, LVS, routing, parasitics, corners, clocks, power, IR
and levels among them, and six open: setup misses by 90.2 ps, 9 pins are
over the slew limit, two grid rules of the DRC deck fail, the cell count is
over the locked limit, the throughput goal is missed, and the record has no
row for the top. The RTL is frozen at commit 1b86fdd (see below). Figures
come from commits b04a1f4 (tile) and d6f4435 (top), in the runs named in the
last column.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS 0.63 V 100 C, 5% OCV | 943 ps, slack >= 0 | tile +49.2 ps (sign-off, both modes); top -5.3 ps placed, -90.2 ps routed (sign-off), -90.5 ps flat | tile routed on M2 to M5; top whole sign-off on a clean route (second run) |
| Hold at FF | slack >= 0 | tile +7.8 ps (sign-off); top +4.7 ps (sign-off, worst corner), +3.8 ps flat | as above |
| Fabric clock, scan shift clock | 400 MHz, 100 MHz | constrained in func and shift; both levels' sdc, constrained and clocks checks pass | as above |
| Uncertainty, port delays | 30/8 ps; 400, 470, 1,100 ps | in the SDCs; sdc and constrained checks pass at both levels | as above |
| Throughput on lines of 128 bytes or more | >= 14.0 bytes per cycle | lowest 5.77 (starve); tputalt 10.53, tputmix 10.56, tput128 13.58, tput2049 14.63, tput4096 15.40, tputlong 14.65 | testbench on the RTL |
| Result latency from the last word | <= 8 cycles | 5 to 6 cycles | tile directed test |
| Vt mix | SLVT <= 32% of cells | tile 6.2% (routed), top 13.2% (after global placement) | check-vt |
| Starting utilization | tile 58% beside the keep-out, top 52% | tile 58.7%, top 52.1% (floorplan) | floorplan checks |
| Channels between tiles | <= 12 um | 6.48 um, middle channel 11.88 um | top floorplan |
| Layers | tile M1 to M6; top to M7, M8 and M9 power | tile signals on M2 to M5; top signals on M2 to M7, no net above M7 (sign-off routing) | as above |
| Static IR drop per instance | 3% at 1.25 times peak; 0.8% tile and 1.6% top at peak | worst instance u_tile_7 VSS 0.868% at peak (top 0.466% + tile 0.401%), 1.085% at 1.25 times; top alone 0.506% | per-instance IR script on the top's sign-off run |
| Peak-workload power | reported | 116.8 mW at TT on the power-virus run, an estimate where it rests on the SRAM figure | top whole sign-off on a clean route (second run) |
| Cells | tile 25,000 and top 14,000 (estimates) | tile 35,676 at 48 states (synthesis), 45,349 placed; top 49,947 (synthesis), 49,686 counted by sign-off | first syntheses, top sign-off |
| Coverage | 90% of lines and branches | tile 100% and 100%; top 100% and 100% | sign-off coverage, in CI |
| Mutants | 26 of 30, 14 of 20 in control | tile 29 of 30 and 17 of 20; top 28 of 30 and 18 of 20 | sign-off mutants |
| Testbench | twelve runs under 40 s, also in the four-state simulator | all twelve pass, about 31 s in Verilator and 29 s in the four-state simulator | testbench |

## Closed and open

Closed: the specification and its review table, the reference model with its
compiler, the full RTL at both levels with eight tiles and eight SRAMs, the
testbench (all twelve runs pass in both simulators), constraints by mode, the
tile from RTL to GDS and its views with a passing whole sign-off run, the
top's floorplan, grid, scan chains, clock tree and a clean route to GDS, and
the per-instance IR drop.

Open, each listed in `signoff/pending` or in `runs/`:

- Top setup: -90.2 ps on the paths from the west group's read and head
  registers across the die into the crossbar, with about 76 ps of clock
  skew against them. The ECO's rounds gain nothing on them; a register
  stage at the crossbar's end of those buses, or a clock tree that balances
  the gated branches, is the next step.
- Top slew: 9 pins over the limit at SS, where a tile's result port drives
  its line buffer's three slots.
- Top DRC: the grid's M2 to M7 via arrays break V6 spacing (111,836
  markers) and the bump landings break the M9 width limit (21). Both need
  the top's grid drawn again.
- Flat timing across the hierarchy: -90.5 ps setup at SS; hold passes.
- Throughput is below 14 bytes per cycle. A crossbar with two fetch lanes
  (branch `crossbar-two-lanes`) raises tput128 to 15.19 and tputalt to 13.17,
  but the parsing order and the line slots per buffer still hold the lowest
  runs down, and it adds 13,000 cells.
- Cell counts are over the plan's estimates at both levels, and the top over
  the locked limit.

## RTL freeze

The RTL is frozen at commit 1b86fdd. Later commits change the testbench, its
cases, the constraints, the flow and the documents. After the freeze an RTL
change needs a reason from a report, a review or a failing test.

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
    make top-gds              # top to GDS
    make top-views            # the top's LEF and Liberty for each corner
    make signoff              # both levels to GDS, sign-off and the project's checks
    make handoff              # GDS, LEF, Liberty, netlist, SPEF and SDC

The test command is `make test`; CI runs it and the rest of `.ci/run`.

## Documents

The specification is in `doc/`, starting with its index. Run records are in
`runs/`, and the sign-off configuration and its open items are in `signoff/`.
