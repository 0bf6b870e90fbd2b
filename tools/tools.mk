# synthesis
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) --no-guess tools/synth.tcl

# place and route
# Each stage runs under --no-guess, so a constraint that matches nothing, a dropped
# object or a failed end check stops it. Before the clock tree the pulse-width and hold
# checks mean nothing, so each stage names the checks that end it.
PNR := laypnr
PNR_THREADS := 8
PNR_RUN = $(PNR) --no-guess -exit -no_splash -threads $(PNR_THREADS) tools/stage.tcl
PNR_CHECKS_floorplan :=
PNR_CHECKS_grid := power_grid
PNR_CHECKS_scan := power_grid
PNR_CHECKS_gpl :=
PNR_CHECKS_stitch := timed
PNR_CHECKS_place := placement power_grid timed
PNR_CHECKS_abstract :=
PNR_CHECKS_check :=
PNR_CHECKS_cts := placement power_grid clocked timed
PNR_CHECKS_route := placement power_grid clocked routed route_violations
PNR_CHECKS_final := placement power_grid clocked routed route_violations timed
PNR_CHECKS_views :=
# From the clock tree on, a session holds the slow and the fast corner, and the end checks that name
# no corner take the first (STA-1556). The router also reads density rules of the technology file
# that it has no use for (DRT-9890).
PNR_ALLOW_cts := STA-1556
PNR_ALLOW_route := STA-1556 DRT-9890
PNR_ALLOW_final := STA-1556 DRT-9890
# The top's timing views leave out its exceptions with -through or -to (the crossing bounds), so they are
# tighter than the top's own timing there (LPN-0006), which is safe for a view.
PNR_ALLOW_views := LPN-0006
# The top's route stage, its timing repair on the routed layout and its final stage end with the same checks
# as the tile's.
PNR_CHECKS_top_route := placement power_grid clocked routed route_violations
PNR_CHECKS_top_eco := placement power_grid clocked routed route_violations timed
PNR_CHECKS_top_final := placement power_grid clocked routed route_violations timed
PNR_ALLOW_top_route := STA-1556 DRT-9890
# The ECO's rounds check antennas, and the kit's technology file states no antenna rule (ANT-9700). Its
# first repairs leave the nets they change without wires (GRT-1347) for its own rounds to route again.
PNR_ALLOW_top_eco := STA-1556 DRT-9890 ANT-9700 GRT-1347
PNR_ALLOW_top_final := STA-1556 DRT-9890
# The scripted repair after the ECO runs the same rounds on the routed top.
PNR_CHECKS_top_fix := placement power_grid clocked routed route_violations timed
PNR_ALLOW_top_fix := STA-1556 DRT-9890 ANT-9700 GRT-1347
# Flat timing reads netlists that may hold tap cells, which have no timing view.
PNR_FLAT_RUN = $(PNR) --no-guess --allow STA-0198 -exit -no_splash -threads $(PNR_THREADS) tools/stage.tcl

# simulation
SIM := poppy
SIM_RUN := tools/simulate.sh

# equivalence
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config
EQUIV_TILE_RUN := tools/eqcheck_tile.sh
