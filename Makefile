include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: tile-synth tile-floorplan tile-grid tile-scan tile-gpl tile-place tile-abstract tile-check tile-eqcheck top-synth

TILE_RTL := rtl/lfx_tile.sv rtl/lfx_classifier.sv rtl/lfx_reach.sv rtl/lfx_nfa.sv rtl/lfx_nfa_state.sv \
            rtl/lfx_field_select.sv rtl/lfx_tile_tables.sv rtl/lfx_clock_gate.sv
TOP_RTL := $(sort $(wildcard rtl/*.sv))

# lfx_tile
TILE := build/lfx_tile
TILE_SDC := constraints/lfx_tile_func.sdc
TILE_FLOW := flow/libraries.tcl flow/lfx_tile/settings.tcl $(TILE_SDC) tools/stage.tcl

# stage NAME, script, input, output
define tile_stage
	STAGE=flow/lfx_tile/$(2).tcl INPUT=$(3) OUTPUT=$(4) SDC=$(TILE_SDC) NETLIST=$(TILE)/lfx_tile_gpl.v \
	REPORTS=$(TILE)/reports PNR_CHECKS="$(PNR_CHECKS_$(1))" $(PNR_RUN) > $(basename $(4)).log 2>&1 \
	|| { tail -20 $(basename $(4)).log; exit 1; }
endef

tile-synth: $(TILE)/synth/lfx_tile.v
tile-floorplan: $(TILE)/1_floorplan.odb
tile-grid: $(TILE)/2_grid.odb
tile-scan: $(TILE)/3_scan.odb
tile-gpl: $(TILE)/5_stitch.odb
tile-place: $(TILE)/6_place.odb
tile-abstract: $(TILE)/lfx_tile.lef

$(TILE)/synth/lfx_tile.v: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl
	mkdir -p $(TILE)/synth
	printf '%s\n' $(TILE_RTL) > $(TILE)/synth/sources.f
	$(SYNTH_RUN) lfx_tile $(TILE)/synth/sources.f $(TILE_SDC) $(TILE)/synth > $(TILE)/synth/log.txt 2>&1 \
	|| { tail -20 $(TILE)/synth/log.txt; exit 1; }

$(TILE)/1_floorplan.odb: $(TILE)/synth/lfx_tile.v flow/lfx_tile/floorplan.tcl $(TILE_FLOW)
	$(call tile_stage,floorplan,floorplan,$<,$@)

$(TILE)/2_grid.odb: $(TILE)/1_floorplan.odb flow/lfx_tile/power_grid.tcl $(TILE_FLOW)
	$(call tile_stage,grid,power_grid,$<,$@)

$(TILE)/3_scan.odb: $(TILE)/2_grid.odb flow/lfx_tile/scan_swap.tcl $(TILE_FLOW)
	$(call tile_stage,scan,scan_swap,$<,$@)

$(TILE)/4_gpl.odb: $(TILE)/3_scan.odb flow/lfx_tile/global_place.tcl $(TILE_FLOW)
	$(call tile_stage,gpl,global_place,$<,$@)

$(TILE)/5_stitch.odb: $(TILE)/4_gpl.odb flow/lfx_tile/scan_stitch.tcl $(TILE_FLOW)
	$(call tile_stage,stitch,scan_stitch,$<,$@)

$(TILE)/6_place.odb: $(TILE)/5_stitch.odb flow/lfx_tile/place.tcl $(TILE_FLOW)
	mkdir -p $(TILE)/reports
	$(call tile_stage,place,place,$<,$@)

$(TILE)/lfx_tile.lef: $(TILE)/2_grid.odb flow/lfx_tile/abstract.tcl $(TILE_FLOW)
	$(call tile_stage,abstract,abstract,$<,$@)

tile-check: $(TILE)/6_place.odb scripts/check_floorplan.tcl
	STAGE=scripts/check_floorplan.tcl INPUT=$< SETTINGS=flow/lfx_tile/settings.tcl PNR_CHECKS="$(PNR_CHECKS_check)" $(PNR_RUN)

tile-eqcheck: $(TILE)/5_stitch.odb
	tools/eqcheck_tile.sh $(TILE) $(TILE_RTL)

# lfx_tile from the clock tree to its views
.PHONY: tile-cts tile-route tile-final tile-gds tile-views tile-picture
TILE_SHIFT_SDC := constraints/lfx_tile_shift.sdc
TILE_LATE_FLOW := flow/lfx_tile/settings.tcl $(TILE_SDC) $(TILE_SHIFT_SDC) tools/stage.tcl
TILE_VIEWS := $(TILE)/views/lfx_tile_ss.lib $(TILE)/views/lfx_tile_tt.lib $(TILE)/views/lfx_tile_ff.lib
PYTHON_EXE ?= python3
KIT := $(FLOW_HOME)/platforms/asap7

# stage NAME, script, input, output; later stages also read the shift constraints
define tile_late_stage
	SHIFT_SDC=$(TILE_SHIFT_SDC) PNR_ALLOW="$(PNR_ALLOW_$(1))" $(call tile_stage,$(1),$(2),$(3),$(4))
endef

tile-cts: $(TILE)/7_cts.odb
tile-route: $(TILE)/8_route.odb
tile-final: $(TILE)/9_final.odb
tile-gds: $(TILE)/lfx_tile.gds
tile-views: $(TILE_VIEWS) $(TILE)/views/lfx_tile.lef
tile-picture: $(TILE)/layout.png

$(TILE)/7_cts.odb: $(TILE)/6_place.odb flow/lfx_tile/cts.tcl $(TILE_LATE_FLOW)
	$(call tile_late_stage,cts,cts,$<,$@)

$(TILE)/8_route.odb: $(TILE)/7_cts.odb flow/lfx_tile/route.tcl $(TILE_LATE_FLOW)
	$(call tile_late_stage,route,route,$<,$@)

# also writes 9_final.def, 9_final.v and 9_final.spef
$(TILE)/9_final.odb: $(TILE)/8_route.odb flow/lfx_tile/finish.tcl $(TILE_LATE_FLOW)
	$(call tile_late_stage,final,finish,$<,$@)

$(TILE)/lfx_tile.gds: $(TILE)/9_final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(TILE)/9_final.def --tech $(KIT)/KLayout/asap7.lyt \
	    --lef $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L SL R,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    --cells $(foreach flavour,L SL R,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	    --out $@ > $(TILE)/gds.log 2>&1 || { tail -20 $(TILE)/gds.log; exit 1; }

# one session for each corner; the slow one also writes the abstract
$(TILE)/views/lfx_tile_%.lib: $(TILE)/9_final.odb flow/lfx_tile/views.tcl $(TILE_LATE_FLOW)
	mkdir -p $(TILE)/views
	CORNER=$* $(call tile_late_stage,views,views,$<,$@)

$(TILE)/views/lfx_tile.lef: $(TILE)/views/lfx_tile_ss.lib ;

$(TILE)/layout.png: $(TILE)/9_final.odb scripts/layout_picture.tcl
	LAYOUT_DEF=$(TILE)/9_final.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash scripts/layout_picture.tcl > $(TILE)/picture.log 2>&1 || { tail -20 $(TILE)/picture.log; exit 1; }

# lfx_top
TOP := build/lfx_top
TOP_SDC := constraints/lfx_top_func.sdc
TOP_TILE_SLOW := $(TILE)/views/lfx_tile_ss.lib
TOP_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(TOP_TILE_SLOW)
# the tile enters synthesis by its Liberty view alone, which refuses its RTL beside it
TOP_SYNTH_RTL := $(filter-out $(filter-out rtl/lfx_clock_gate.sv,$(TILE_RTL)),$(TOP_RTL))

top-synth: $(TOP)/synth/lfx_top.v

$(TOP)/synth/lfx_top.v: $(TOP_SYNTH_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_TILE_SLOW)
	mkdir -p $(TOP)/synth
	printf '%s\n' $(TOP_SYNTH_RTL) > $(TOP)/synth/sources.f
	$(SYNTH_RUN) lfx_top $(TOP)/synth/sources.f $(TOP_SDC) $(TOP)/synth $(TOP_MACRO_LIBS) > $(TOP)/synth/log.txt 2>&1 \
	|| { tail -20 $(TOP)/synth/log.txt; exit 1; }

# lfx_top layout
.PHONY: top-floorplan top-grid top-scan top-gpl top-place top-check top-bumps top-picture
TOP_FLOW := flow/libraries.tcl flow/lfx_top/settings.tcl flow/lfx_top/views.tcl $(TOP_SDC) tools/stage.tcl
TOP_TILE_LEF := $(TILE)/views/lfx_tile.lef
TOP_TILE_LIB := $(TOP_TILE_SLOW)

# stage NAME, script, input, output
define top_stage
	STAGE=flow/lfx_top/$(2).tcl INPUT=$(3) OUTPUT=$(4) SDC=$(TOP_SDC) NETLIST=$(TOP)/lfx_top_gpl.v \
	TILE_LEF=$(TOP_TILE_LEF) TILE_LIB="$(TOP_TILE_LIB)" REPORTS=$(TOP)/reports \
	PNR_CHECKS="$(PNR_CHECKS_$(1))" $(PNR_RUN) > $(basename $(4)).log 2>&1 \
	|| { tail -20 $(basename $(4)).log; exit 1; }
endef

top-floorplan: $(TOP)/1_floorplan.odb
top-grid: $(TOP)/2_grid.odb
top-scan: $(TOP)/3_scan.odb
top-gpl: $(TOP)/5_stitch.odb
top-place: $(TOP)/6_place.odb

$(TOP)/1_floorplan.odb: $(TOP)/synth/lfx_top.v $(TOP_TILE_LEF) flow/lfx_top/floorplan.tcl flow/lfx_top/macros.tcl $(TOP_FLOW)
	$(call top_stage,floorplan,floorplan,$<,$@)

$(TOP)/2_grid.odb: $(TOP)/1_floorplan.odb flow/lfx_top/power_grid.tcl scripts/top_bumps.tcl $(wildcard flow/lfx_top/bump_sources.toml) $(TOP_FLOW)
	$(call top_stage,grid,power_grid,$<,$@)

$(TOP)/3_scan.odb: $(TOP)/2_grid.odb flow/lfx_top/scan_swap.tcl $(TOP_FLOW)
	$(call top_stage,scan,scan_swap,$<,$@)

$(TOP)/4_gpl.odb: $(TOP)/3_scan.odb flow/lfx_top/global_place.tcl $(TOP_FLOW)
	$(call top_stage,gpl,global_place,$<,$@)

$(TOP)/5_stitch.odb: $(TOP)/4_gpl.odb flow/lfx_top/scan_stitch.tcl $(TOP_FLOW)
	$(call top_stage,stitch,scan_stitch,$<,$@)

$(TOP)/6_place.odb: $(TOP)/5_stitch.odb flow/lfx_top/place.tcl $(TOP_FLOW)
	$(call top_stage,place,place,$<,$@)

top-check: $(TOP)/6_place.odb scripts/check_top_floorplan.tcl flow/lfx_top/settings.tcl
	STAGE=scripts/check_top_floorplan.tcl INPUT=$< PNR_CHECKS="$(PNR_CHECKS_check)" $(PNR_RUN)

# The grid step writes the feed points of its landings and stops when they differ from the committed list.
top-bumps:
	cp $(TOP)/2_grid.bumps.toml flow/lfx_top/bump_sources.toml

top-picture:
	TOP_DEF=$(lastword $(wildcard $(TOP)/[1-6]_*.def $(TOP)/9_final.def)) TILE_LEF=$(TOP_TILE_LEF) TOP_IMAGE=$(TOP)/layout.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/top_picture.tcl > $(TOP)/picture.log 2>&1

# lfx_top from the clock tree to GDS
.PHONY: top-cts top-route top-eco top-final top-gds
TOP_SHIFT_SDC := constraints/lfx_top_shift.sdc
TOP_TILE_VIEWS := $(TILE)/views
TOP_LATE_FLOW := flow/lfx_top/settings.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) tools/stage.tcl \
                 $(TOP_TILE_LEF) $(TOP_TILE_VIEWS)/lfx_tile_ss.lib $(TOP_TILE_VIEWS)/lfx_tile_ff.lib

# stage NAME, script, input, output; later stages read both corners and the shift constraints
define top_late_stage
	SHIFT_SDC=$(TOP_SHIFT_SDC) TILE_VIEWS=$(TOP_TILE_VIEWS) PNR_ALLOW="$(PNR_ALLOW_$(1))" $(call top_stage,$(1),$(2),$(3),$(4))
endef

top-cts: $(TOP)/7_cts.odb
top-route: $(TOP)/8_route.odb
top-eco: $(TOP)/8_eco.odb
top-final: $(TOP)/9_final.odb
top-gds: $(TOP)/lfx_top.gds

$(TOP)/7_cts.odb: $(TOP)/6_place.odb flow/lfx_top/cts.tcl $(TOP_LATE_FLOW)
	$(call top_late_stage,cts,cts,$<,$@)

$(TOP)/8_route.odb: $(TOP)/7_cts.odb flow/lfx_top/route.tcl $(TOP_LATE_FLOW)
	$(call top_late_stage,top_route,route,$<,$@)

# timing repair on the routed and extracted top
$(TOP)/8_eco.odb: $(TOP)/8_route.odb flow/lfx_top/eco.tcl tools/routed_repair.tcl $(TOP_LATE_FLOW)
	$(call top_late_stage,top_eco,eco,$<,$@)

# also writes 9_final.def, 9_final.v and 9_final.spef
$(TOP)/9_final.odb: $(TOP)/8_eco.odb flow/lfx_top/finish.tcl $(TOP_LATE_FLOW)
	$(call top_late_stage,top_final,finish,$<,$@)

# The kit has no layout of the SRAM, so it stays an empty cell of its own name, as a black box.
$(TOP)/lfx_top.gds: $(TOP)/9_final.odb $(TILE)/lfx_tile.gds scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(TOP)/9_final.def --tech $(KIT)/KLayout/asap7.lyt \
	    --lef $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L SL R,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    $(KIT)/lef/fakeram_256x128.lef $(TOP_TILE_LEF) \
	    --cells $(foreach flavour,L SL R,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(TILE)/lfx_tile.gds \
	    --black-box fakeram_256x128 --out $@ > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }

# the top's views for hand-off, one session for each corner; the slow one also writes the abstract
TOP_HANDOFF_VIEWS := $(TOP)/views/lfx_top_ss.lib $(TOP)/views/lfx_top_tt.lib $(TOP)/views/lfx_top_ff.lib
.PHONY: top-views
top-views: $(TOP_HANDOFF_VIEWS) $(TOP)/views/lfx_top.lef

$(TOP)/views/lfx_top_%.lib: $(TOP)/9_final.odb flow/lfx_top/handoff_views.tcl $(TOP_LATE_FLOW) $(TILE_VIEWS)
	mkdir -p $(TOP)/views
	CORNER=$* $(call top_late_stage,views,handoff_views,$<,$@)

$(TOP)/views/lfx_top.lef: $(TOP)/views/lfx_top_ss.lib ;

# project checks
.PHONY: project-checks check-scan check-reset check-reset-netlist check-vt check-flat check-ir
CHECKS := build/checks
CHECK_TILE_NETLIST ?= $(TILE)/9_final.v
CHECK_TOP_NETLIST ?= $(TOP)/9_final.v
CHECK_SRAM_MODEL := tb/models/fakeram_256x128.v
FLAT_TILE ?= build/signoff/lfx_tile
FLAT_TOP ?= build/signoff/lfx_top
FLAT_SPEF_slow := SS.spef
FLAT_SPEF_fast := FF.spef

project-checks: check-scan check-reset check-reset-netlist check-vt check-flat check-ir

check-scan:
	SIM_RUN=$(SIM_RUN) python3 scripts/scan_shift_sim.py --top lfx_tile --netlist $(CHECK_TILE_NETLIST) \
	--folder $(CHECKS)/scan_lfx_tile
	SIM_RUN=$(SIM_RUN) python3 scripts/scan_shift_sim.py --top lfx_top --netlist $(CHECK_TOP_NETLIST) \
	--netlist $(CHECK_TILE_NETLIST) --model $(CHECK_SRAM_MODEL) --folder $(CHECKS)/scan_lfx_top

check-reset:
	SIM_RUN=$(SIM_RUN) python3 scripts/reset_xcheck.py --rtl $(TOP_RTL) --model $(CHECK_SRAM_MODEL) \
	--folder $(CHECKS)/reset_rtl

check-reset-netlist:
	SIM_RUN=$(SIM_RUN) python3 scripts/reset_xcheck.py --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_TILE_NETLIST) \
	--model $(CHECK_SRAM_MODEL) --folder $(CHECKS)/reset_netlist

check-vt:
	python3 scripts/vt_mix.py lfx_tile=$(CHECK_TILE_NETLIST) lfx_top=$(CHECK_TOP_NETLIST)

# Every mode and corner runs, and the target fails at the end if any of them failed.
check-flat:
	mkdir -p $(CHECKS)/flat
	status=0; for mode in func shift; do for corner in slow fast; do \
	  spef=$$([ $$corner = slow ] && echo $(FLAT_SPEF_slow) || echo $(FLAT_SPEF_fast)); \
	  rm -f $(CHECKS)/flat/$$mode.$$corner.rpt; \
	  STAGE=scripts/flat_timing.tcl FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  TOP_NETLIST=$(FLAT_TOP)/layout/final.v TILE_NETLIST=$(FLAT_TILE)/layout/final.v \
	  TOP_SPEF=$(FLAT_TOP)/parasitics/$$spef TILE_SPEF=$(FLAT_TILE)/parasitics/$$spef \
	  REPORT=$(CHECKS)/flat/$$mode.$$corner.rpt $(PNR_FLAT_RUN) > $(CHECKS)/flat/$$mode.$$corner.log 2>&1 \
	  || { tail -3 $(CHECKS)/flat/$$mode.$$corner.log; status=1; }; \
	  head -3 $(CHECKS)/flat/$$mode.$$corner.rpt 2>/dev/null; \
	done; done; exit $$status

# power, bumps and drop of each tile instance, from both levels' sign-off runs
check-ir:
	python3 scripts/ir_per_instance.py --top $(FLAT_TOP) --tile $(FLAT_TILE) --bumps flow/lfx_top/bump_sources.toml \
	--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz

# tests, early constraint checks, sign-off and hand-off
.PHONY: test early signoff handoff

test:
	python3 -m pytest -q model

$(TILE)/5_stitch.def: $(TILE)/5_stitch.odb flow/export_def.tcl
	STAGE=flow/export_def.tcl INPUT=$< OUTPUT=$@ $(PNR_RUN) > $(TILE)/5_stitch_def.log 2>&1 \
	|| { tail -20 $(TILE)/5_stitch_def.log; exit 1; }

early: $(TILE)/5_stitch.def $(TOP)/synth/lfx_top.v $(TILE_VIEWS)
	signoff run signoff/lfx_tile.toml --early $(TILE)/5_stitch.def
	signoff run signoff/lfx_top.toml --early $(TOP)/synth/lfx_top.v

# Every check runs, and the target fails at the end if any of them failed. The sub-make has a line of its
# own, because make -n runs every line that names it.
signoff: tile-gds tile-views top-gds
	mkdir -p $(CHECKS)
	signoff run signoff/lfx_tile.toml; echo $$? > $(CHECKS)/signoff_lfx_tile.status
	signoff run signoff/lfx_top.toml; echo $$? > $(CHECKS)/signoff_lfx_top.status
	$(MAKE) -k project-checks; echo $$? > $(CHECKS)/project_checks.status
	! grep -qv '^0$$' $(CHECKS)/signoff_lfx_tile.status $(CHECKS)/signoff_lfx_top.status $(CHECKS)/project_checks.status

# The hand-off views of both levels, with each level's SPEF from its final stage.
HANDOFF := build/handoff
handoff: tile-gds tile-views top-gds top-views
	mkdir -p $(HANDOFF)/lfx_tile $(HANDOFF)/lfx_top
	cp $(TILE)/lfx_tile.gds $(TILE)/views/lfx_tile.lef $(TILE_VIEWS) $(TILE)/9_final.v $(TILE)/9_final.spef $(HANDOFF)/lfx_tile/
	cp constraints/lfx_tile_func.sdc constraints/lfx_tile_shift.sdc $(HANDOFF)/lfx_tile/
	cp $(TOP)/lfx_top.gds $(TOP)/views/lfx_top.lef $(TOP_HANDOFF_VIEWS) $(TOP)/9_final.v $(TOP)/9_final.spef $(HANDOFF)/lfx_top/
	cp constraints/lfx_top_func.sdc constraints/lfx_top_shift.sdc $(HANDOFF)/lfx_top/
