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

The picture is the final routed top, drawn by `make top-picture` from the
final DEF of the whole sign-off run at commit 8ff8406 with the supply nets
hidden and the signal layers M2 to M7 drawn faint over the cells.

## Targets and results

The last release is 1.2 (commit 2295d99). Main has since taken the designed
clock tree (record: Top clock tree, second round) and a third RTL freeze
(commit 3b50cde, record: Input path stop and partial words), whose layout is
the final one. Every figure below comes from one clean `make -k -j 2 signoff
SIGNOFF_TOP_FLAGS=--record` at commit 8ff8406, from an empty build folder,
and the targets run in that build after it (record: Final layout checks),
unless its row names another run. That run ended the tile SIGNOFF PASS (28
checks) and the top SIGNOFF OPEN (28 checks passed, only the throughput goal
open), and every project check passed. It is not a release: the top is not
signed off, and the skew and placed-setup targets of the plan are missed.
Figures marked *estimate* rest on the SRAM's 3 mW and its typical-only
model.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS 0.63 V 100 C, 5% OCV | 943 ps, slack >= 0 | tile +49.2 ps; top +19.6 ps, on `u_distributor.seg_in_beat` into `write_at` | sign-off, 8ff8406 |
| Placed setup of the top before routing | no worse than about -47 ps (plan, Timing) | **missed**: -76.8 ps at the placement stage, on crossbar lane 0's read data into its value converter; -14.2 ps at the clock tree stage | flow, 8ff8406 |
| Hold at FF | slack >= 0 | tile +7.8 ps; top +10.5 ps | sign-off, 8ff8406 |
| Fabric clock and scan shift clock | 400 MHz and 100 MHz | constrained in both modes; the sdc, constrained and clocks checks pass at both levels | sign-off, 8ff8406 |
| Clock uncertainty | setup 30 ps, hold 8 ps | in every SDC; the sdc check passes at both levels | sign-off, 8ff8406 |
| Port delays | stream in 400 ps, stream out 470 ps, AHB-Lite and hresetn 1.1 ns | in every SDC; the constrained check passes at both levels | sign-off, 8ff8406 |
| Skew between registers that exchange data | at most 30 ps between registers, each SRAM within 15 ps of its offset (plan, Timing) | **missed**: 279 of 3,240 pairs across the tile boundary over 30 ps (at most 39.3 ps), 2,179 of 10,732 cross-die pairs (at most 48.7 ps), three SRAMs 38.7 to 56.6 ps early on their offsets; none over on the tree's placement estimate; insertion 742 ps at SS | top-clock-branches, 8ff8406 |
| Flat timing across the hierarchy | setup and hold met in both modes at both corners | pass: func setup at SS +19.1 ps (+98.2 ps across the tile boundary), hold at FF +7.8 ps | check-flat, 8ff8406 |
| Modes, full scan and clock gating | func and shift, chains within 10% of one length | 67 scan ports, tile chains 4 x 1,161, top clk chains 34 x 1,147 to 1,148 and one hclk chain of 94; the shift simulation passes through every chain of both final netlists | check-scan, 8ff8406 |
| Vt mix | SLVT at most 32% of cells | tile 14.6%, top 5.5% | check-vt, 8ff8406 |
| Starting utilization | tile 58% beside the keep-out, top 52% | tile 57.6% of its held die at the floorplan stage, top 52.0% at its held outline; after placement tile 59.3% beside the keep-out, top 59.1% beside the tiles | floorplan stage, tile-check and top-check, 8ff8406 |
| Tile outline | 2:1 with a 10 um keep-out at one corner, at most 10,787 um2 | 146.88 x 73.44 um (10,787 um2), keep-out at the south-west corner | tile-check at the outline |
| Top outline | derived once at 52% at the RTL freeze, then held; die at most 152,553.5 um2 | core 684.720 x 217.080 um, die 689.040 x 221.400 um (152,553.5 um2) | goals check, 8ff8406 |
| Channels between tiles | at most 12 um | 6.48 um, middle channel 11.88 um | top-check-routed, 8ff8406 |
| Keep-outs free of top wires below M7 | every tile instance | pass on the final top | top-check-routed, 8ff8406 |
| Layers | tile signals M1 to M6, top to M7, M8 and M9 power | tile M2 to M5, top M2 to M7, M8 and M9 the grid | routing check, 8ff8406 |
| DRC and LVS | no violation | the routing, drc and lvs checks pass at both levels; the deck ran on 318 of the top's 1,587 windows, and its 17 rule classes that stock blocks also break are not judged | sign-off, 8ff8406 |
| Static IR drop, the top's share | at most 1.6% at peak on each rail | 1.073% VDD, 0.901% VSS at 101.7 mW | sign-off, 8ff8406 |
| Static IR drop per instance | 2.4% at peak and 3% at 1.25 times peak on each rail | pass: worst `u_tile_7` VSS 1.266% at peak and 1.583% at 1.25 times, worst VDD `u_tile_0` 1.087% and 1.359% (*estimate*) | check-ir, 8ff8406 |
| Peak-workload power | reported per instance | top 101.7 mW in all (*estimate*): SRAMs 24.1, tiles 8 x 5.67, clock tree 12.7, registers 11.7, the rest 7.9 mW; per instance 9.18 to 9.23 mW with its line buffer and SRAM | power-breakdown, check-ir, 8ff8406 |
| Throughput, lines of 128 bytes or more | at least 14.0 bytes per cycle | **missed**: lowest 11.211 (tputmix, lowest of 32 draws of its definition; the committed draw 12.087), 13.368 (2048 then 40 x 128, lowest of 33 draws; the committed draw 13.393), 13.428 (tputlong), 14.029 (tput2049), 14.547 (tputalt), 15.058 (tput4096), 15.879 (tput128) | bench check, 8ff8406; draws on the third freeze's RTL |
| Result latency from the last word | at most 8 cycles | 5 to 6 cycles | tile directed test |
| Cells | the sign-off command's size check allows 1.5 times the locked `cells`: 75,000 for the tile and 150,000 for the top | tile 42,281 and top 100,349 synthesized | sign-off record, 8ff8406 |
| Coverage | 90% of lines and branches | tile 100% and 100%; top 100% of lines, 99.9% of branches (784 of 785) | sign-off, 8ff8406 |
| Mutants | 85% of all, 70% of control | tile 30 of 30 and 18 of 20, top 27 of 30 and 18 of 20, also with the input-from-idle check | sign-off, 8ff8406; function checks, d4326db |
| Testbench | under 60 s together | all twelve pass in the bench check of both levels; **missed**: 62 s by the command's bench check of the top run alone (59 s at 40d580b, before the input-from-idle check), and 48 to 62 s for the same builds run one after another | sign-off, 8ff8406; bench check, d4326db |

## Closed and open

The tile is signed off: its whole run at 8ff8406 ended SIGNOFF PASS with 28
checks, and its figures equal `runs/signoff.csv`.

The top is routed and passes every sign-off check but one: its whole run at
8ff8406 ended SIGNOFF OPEN, with the routing, drc, lvs, slack, electrical,
power, ir, clocks and levels checks among the 28 passed, and its figures
equal `runs/signoff.csv`. It is not signed off, because one item stays open
in `signoff/pending`:

* the throughput goal: lowest 11.211 bytes per cycle against 14.0 (the
  lowest of 32 draws of the tputmix case), after three attempts, with its
  two causes (the streamer's port share and dispatch to the tile being
  read).

`signoff/pending` also lists, under a key of the project's own checks:

* clock skew: 279 of 3,240 register pairs across the tile boundary and
  2,179 of 10,732 cross-die pairs see more than 30 ps (at most 39.3 and
  48.7 ps), and three line buffer SRAMs are 38.7 to 56.6 ps early on their
  offsets, whose reads and writes still meet setup and hold. On the tree
  builder's placement estimate no pair was over 30 ps; after the route the
  registers' arrivals rose by 1.8 to 25.2 ps depending on where they lie,
  and the three SRAMs, already 19 to 28 ps early at the tree, did not
  follow. No trim of the tree on the extracted layout was tried.

The twelve testbench runs take about a minute together, 48 to 62 s on
this machine, and so miss the target of 60 s in some runs. The
input-from-idle check adds no time that these runs can tell apart.

The placed top misses the plan's placed setup (-76.8 ps against about
-47 ps, on crossbar lane 0's read data into its value converter); the tree
and the repairs recover it, and sign-off meets setup by 19.6 ps. Integration,
section Limits, gives each limit with its cause and run.

Closed: the specification and its review tables, the reference model with
its compiler, the RTL of both levels frozen at commit 3b50cde, the
testbench, the constraints by mode, the tile from RTL to GDS with its views,
and the top's outline, grid, scan chains, placement, route, timing, power
and drop, with its flat timing in both modes at both corners and each
instance's drop at peak and at 1.25 times peak.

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

The top's sign-off run holds up to about 16 GB at its peak. Two of them side
by side ran this 47 GB machine out of memory, so run one whole sign-off at a
time.

## Documents

The specification is in `doc/`, starting with its index. Run records are in
`runs/`, and the sign-off configuration and its open items are in
`signoff/`.
