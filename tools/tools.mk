# synthesis
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) --no-guess tools/synth.tcl

# place and route
# Each stage runs under --no-guess, so a constraint that matches nothing, a dropped
# object or a failed end check stops it. Before the clock tree the pulse-width and hold
# checks mean nothing, so each stage names the checks that end it.
PNR := laypnr
PNR_THREADS := 4
PNR_RUN = $(PNR) --no-guess -exit -no_splash -threads $(PNR_THREADS) tools/stage.tcl
PNR_CHECKS_floorplan :=
PNR_CHECKS_grid := power_grid
PNR_CHECKS_scan := power_grid
PNR_CHECKS_gpl :=
PNR_CHECKS_stitch := timed
PNR_CHECKS_place := placement power_grid timed
PNR_CHECKS_abstract :=
PNR_CHECKS_check :=
# Flat timing reads netlists that may hold tap cells, which have no timing view.
PNR_FLAT_RUN = $(PNR) --no-guess --allow STA-0198 -exit -no_splash -threads $(PNR_THREADS) tools/stage.tcl

# simulation
SIM := poppy
SIM_RUN := tools/simulate.sh

# equivalence
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config
