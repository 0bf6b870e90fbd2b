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

<img src="doc/images/lfx_top_routed.png" width="640" alt="The routed top with its supply nets hidden: two rows of four tiles under the top's wiring, the strips and the middle channel with their cells and signal wiring, SRAM columns at both ends">

The picture is the routed top of commit 83d877e, the layout of its whole
sign-off run, drawn by `make top-picture` from its final DEF with the supply
nets hidden and the signal layers M2 to M7 drawn faint over the cells.

## Targets and results

The last release is 1.2 (commit 2295d99), whose figures came from a clean
`make signoff` at 19cce91. Main has since taken the designed clock tree
(record: Top clock tree, second round) and a third RTL freeze (3b50cde,
record: Input path stop and partial words), under which no record waits for
later input and a write of 0 to `CTRL` stops the input at the line taken
before it. A whole `make -k -j 2 signoff SIGNOFF_TOP_FLAGS=--record` from an
empty build folder in a clean clone of commit 3588eaf gave the tile SIGNOFF
PASS (27 checks) and the top SIGNOFF OPEN (27 checks passed, only the
throughput goal open): top setup +19.6 ps, hold +10.5 ps, 100,350 cells,
101.7 mW. The lock check, which found no lock beside the clone, passed when
run apart. Rows below that name an earlier run still carry that run's
figures, because the project's checks (flat timing, IR per instance, power
breakdown) were not yet run on this layout; scan shift, reset, Vt and the
routed keep-out check passed on it. The bench tests of commit 10bb468 came
after the run. So this is not yet release 1.3.
Figures marked *estimate* rest on the SRAM's 3 mW and its
typical-only model.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS 0.63 V 100 C, 5% OCV | 943 ps, slack >= 0 | tile +49.2 ps; top +33.8 ps, on an SRAM read into `u_lbuf_6.stream_words` | Top clock tree, second round |
| Placed setup of the top before routing | no worse than -47 ps | +16.9 ps | Top clock tree, second round |
| Hold at FF | slack >= 0 | tile +7.8 ps; top +11.2 ps | Top clock tree, second round |
| Fabric clock and scan shift clock | 400 MHz and 100 MHz | constrained in both modes; the sdc, constrained and clocks checks pass at both levels | Top clock tree, second round |
| Clock uncertainty | setup 30 ps, hold 8 ps | in every SDC; the sdc check passes at both levels | Top clock tree, second round |
| Port delays | stream in 400 ps, stream out 470 ps, AHB-Lite and hresetn 1.1 ns | in every SDC; the constrained check passes at both levels | Top clock tree, second round |
| Skew between registers that exchange data | at most 30 ps between registers, each SRAM within 15 ps of its offset (plan, Timing) | **missed in part**: no pair across the tile boundary over 30 ps (at most 26.5 ps), 63 of 11,189 cross-die pairs over it (at most 39.8 ps), three SRAMs 17.0 to 27.2 ps early on their offsets; insertion 572 ps at SS | Top clock tree, second round |
| Flat timing across the hierarchy | setup and hold met in both modes at both corners | pass: func setup at SS +33.9 ps (+131.0 ps across the tile boundary), hold at FF +7.8 ps | Top clock tree, second round (check-flat) |
| Modes, full scan and clock gating | func and shift, chains within 10% of one length | 67 scan ports, tile chains 4 x 1,161, top clk chains 34 x 1,146 to 1,147 and one hclk chain of 94; the shift simulation passes through every chain of both final netlists | Top clock tree, second round |
| Vt mix | SLVT at most 32% of cells | tile 14.6%, top 6.7% (945 cells swapped to SLVT after the route, no clock gate or register) | Top clock tree, second round (check-vt) |
| Starting utilization | tile 58% beside the keep-out, top 52% | tile 58.7%, top 51.9% | tile-check, top-check |
| Tile outline | 2:1 with a 10 um keep-out at one corner, at most 10,787 um2 | 146.88 x 73.44 um (10,787 um2), keep-out at the south-west corner | tile-check |
| Top outline | derived once at 52% at the RTL freeze, then held; die at most 152,553.5 um2 | core 684.720 x 217.080 um, die 689.040 x 221.400 um (152,553.5 um2) | goals check |
| Channels between tiles | at most 12 um | 6.48 um, middle channel 11.88 um | top-check |
| Keep-outs free of top wires below M7 | every tile instance | pass on the final top | Top clock tree, second round (top-check-routed) |
| Layers | tile signals M1 to M6, top to M7, M8 and M9 power | tile M2 to M5, top M2 to M7, M8 and M9 the grid | routing check |
| DRC and LVS | no violation | the routing, drc and lvs checks pass at both levels; the deck ran on 318 of the top's 1,587 windows, and its 16 rule classes that stock blocks also break are not judged | Top clock tree, second round |
| Static IR drop, the top's share | at most 1.6% at peak on each rail | 1.236% VDD, 1.201% VSS at 102.0 mW | Top clock tree, second round |
| Static IR drop per instance | 2.4% at peak and 3% at 1.25 times peak on each rail | pass: worst `u_tile_7` VSS 1.264% at peak and 1.579% at 1.25 times, worst VDD `u_tile_0` 1.088% and 1.361% (*estimate*) | Top clock tree, second round (check-ir) |
| Peak-workload power | reported per instance | top 102.0 mW in all (*estimate*): SRAMs 24.1, tiles 8 x 5.67, clock tree 13.2, registers 11.7, the rest 7.6 mW | Top clock tree, second round (power-breakdown) |
| Throughput, lines of 128 bytes or more | at least 14.0 bytes per cycle | **missed**: lowest 11.211 (tputmix, lowest of 32 draws of its definition; the committed draw 12.087), 13.393 (2048 then 40 x 128), 13.428 (tputlong), 14.029 (tput2049), 14.547 (tputalt), 15.058 (tput4096), 15.879 (tput128) | Top RTL freeze and route; tputmix draws at 3588eaf |
| Result latency from the last word | at most 8 cycles | 5 to 6 cycles | tile directed test |
| Cells | the sign-off command's size check allows 1.5 times the locked `cells`: 75,000 for the tile and 150,000 for the top | tile 42,281 and top 100,380 synthesized | size check, Top clock tree, second round |
| Coverage | 90% of lines and branches | tile 100%/100%; top 100% of lines, 99.9% of branches | Line buffer read captures |
| Mutants | 85% of all, 70% of control | tile 30 of 30 and 18 of 20, top 27 of 30 and 17 of 20 | Mutants, Line buffer read captures |
| Testbench | under 60 s together | all twelve pass in the bench check | Top clock tree, second round |

## Closed and open

The tile is signed off: its whole run at 83d877e ended SIGNOFF PASS with 28
checks, and its figures equal `runs/signoff.csv`.

The top is routed and passes every sign-off check but one: its whole run at
83d877e ended SIGNOFF OPEN, with the routing, drc, lvs, slack, electrical,
power, ir, clocks and levels checks among the 28 passed, and its figures are
recorded in `runs/signoff.csv`. It is not signed off, because one item stays
open in `signoff/pending`:

* the throughput goal: lowest 11.211 bytes per cycle against 14.0 (the
  lowest of 32 draws of the tputmix case), after three attempts, with its
  two causes (the streamer's port share and dispatch to the tile being
  read).

`signoff/pending` also lists, under a key of the project's own checks:

* clock skew: the designed tree meets 30 ps on every register pair across
  the tile boundary but leaves 63 of 11,189 cross-die pairs over it (at
  most 39.8 ps), and three line buffer SRAMs are 17.0 to 27.2 ps early on
  their offsets, whose reads and writes still meet setup and hold. The
  registers' gated branches came out later after the route than the tree
  builder's estimate, most in the east half. 46 of the clock nets routed
  ahead of the signal nets are over 10% longer than their span (record:
  Top clock tree, second round).

Flat timing of both levels passes in both modes at both corners (func at SS
+33.9 ps over the whole design, hold at FF +7.8 ps), so its earlier row is
gone. The top's clock now enters at the middle of the north edge, and its
insertion delay at SS fell from 770 ps to 572 ps.

Closed: the specification and its review tables, the reference model with
its compiler, the RTL of both levels frozen at commit 3b50cde, the
testbench, the constraints by mode, the tile from RTL to GDS with its views,
and the top's outline, grid, scan chains, placement, route, timing, power
and drop. Each limit, its cause and the run that measured it are given in
Integration, section Limits.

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
    make power-breakdown      # the top's power by part
    make check-flat           # both levels timed flat, each mode at both corners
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
