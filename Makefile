include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: tile-synth tile-floorplan tile-grid tile-scan tile-gpl tile-place tile-abstract tile-check tile-equivalence top-synth

# content stamps
# A generated file depends on the stamp of the sources that its stage reads and on the digest (FILE.sum) of
# each generated file that it reads. A stamp holds the digests of the scripts, of the files that they source
# and of the constraints, and of a settings file only the values that the scripts name. Stamps and digests are
# rewritten only when their text changes, so a new date alone, or an edit to a setting that a stage does not
# read, runs nothing, and a stage whose output comes out the same stops the run there. The stamp lines start
# with +, so that a dry run (make -n) renews them as well. It then lists the stages whose own inputs changed,
# and not those after them, which run only if an output changes.
STAMPS := build/stamps
STAMP := tclsh scripts/stamp.tcl

# stamp NAME, sources, options: the stamp's file, for a list of prerequisites
stamp = $(eval $(STAMPS)/$(1): $(2))$(eval $(STAMPS)/$(1): STAMP_OPTIONS := $(3))$(STAMPS)/$(1)

.PHONY: FORCE
$(STAMPS)/%: FORCE
	+@$(STAMP) $@ $(filter-out FORCE,$^) -- $(STAMP_OPTIONS)

build/%.sum: build/%
	+@$(STAMP) --sum $<

TILE_RTL := rtl/lfx_tile.sv rtl/lfx_classifier.sv rtl/lfx_reach.sv rtl/lfx_nfa.sv rtl/lfx_nfa_state.sv \
            rtl/lfx_field_select.sv rtl/lfx_tile_tables.sv rtl/lfx_clock_gate.sv
TOP_RTL := $(sort $(wildcard rtl/*.sv))

# lfx_tile
TILE := build/lfx_tile
TILE_SDC := constraints/lfx_tile_func.sdc
TILE_FLOW := flow/libraries.tcl flow/lfx_tile/settings.tcl $(TILE_SDC) tools/stage.tcl

# the stamp of stage NAME with its script and the options of its run
tile_stamp = $(call stamp,tile_$(1),flow/lfx_tile/$(2).tcl $(TILE_FLOW) $(3),$(PNR_RUN) $(PNR_CHECKS_$(1)))

# stage NAME, script, input, output
define tile_stage
	STAGE=flow/lfx_tile/$(2).tcl INPUT=$(3:.sum=) OUTPUT=$(4) SDC=$(TILE_SDC) NETLIST=$(TILE)/lfx_tile_gpl.v \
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

$(TILE)/synth/lfx_tile.v: $(call stamp,tile_synth,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl,$(SYNTH_RUN))
	mkdir -p $(TILE)/synth
	printf '%s\n' $(TILE_RTL) > $(TILE)/synth/sources.f
	$(SYNTH_RUN) lfx_tile $(TILE)/synth/sources.f $(TILE_SDC) $(TILE)/synth > $(TILE)/synth/log.txt 2>&1 \
	|| { tail -20 $(TILE)/synth/log.txt; exit 1; }

$(TILE)/1_floorplan.odb: $(TILE)/synth/lfx_tile.v.sum $(call tile_stamp,floorplan,floorplan)
	$(call tile_stage,floorplan,floorplan,$<,$@)

$(TILE)/2_grid.odb: $(TILE)/1_floorplan.odb.sum $(call tile_stamp,grid,power_grid)
	$(call tile_stage,grid,power_grid,$<,$@)

$(TILE)/3_scan.odb: $(TILE)/2_grid.odb.sum $(call tile_stamp,scan,scan_swap)
	$(call tile_stage,scan,scan_swap,$<,$@)

$(TILE)/4_gpl.odb: $(TILE)/3_scan.odb.sum $(call tile_stamp,gpl,global_place)
	$(call tile_stage,gpl,global_place,$<,$@)

$(TILE)/5_stitch.odb: $(TILE)/4_gpl.odb.sum $(call tile_stamp,stitch,scan_stitch)
	$(call tile_stage,stitch,scan_stitch,$<,$@)

$(TILE)/6_place.odb: $(TILE)/5_stitch.odb.sum $(call tile_stamp,place,place)
	mkdir -p $(TILE)/reports
	$(call tile_stage,place,place,$<,$@)

$(TILE)/lfx_tile.lef: $(TILE)/2_grid.odb.sum $(call tile_stamp,abstract,abstract)
	$(call tile_stage,abstract,abstract,$<,$@)

tile-check: $(TILE)/6_place.odb scripts/check_floorplan.tcl
	STAGE=scripts/check_floorplan.tcl INPUT=$< SETTINGS=flow/lfx_tile/settings.tcl PNR_CHECKS="$(PNR_CHECKS_check)" $(PNR_RUN)

tile-equivalence: $(TILE)/5_stitch.odb
	$(EQUIV_TILE_RUN) $(TILE) $(TILE_RTL)

# lfx_tile from the clock tree to its views
.PHONY: tile-cts tile-route tile-final tile-gds tile-views tile-picture
TILE_SHIFT_SDC := constraints/lfx_tile_shift.sdc
TILE_LATE_FLOW := flow/lfx_tile/settings.tcl $(TILE_SDC) $(TILE_SHIFT_SDC) tools/stage.tcl
tile_late_stamp = $(call stamp,tile_$(1),flow/lfx_tile/$(2).tcl $(TILE_LATE_FLOW),$(PNR_RUN) $(PNR_CHECKS_$(1)) $(PNR_ALLOW_$(1)))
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

$(TILE)/7_cts.odb: $(TILE)/6_place.odb.sum $(call tile_late_stamp,cts,cts)
	$(call tile_late_stage,cts,cts,$<,$@)

$(TILE)/8_route.odb: $(TILE)/7_cts.odb.sum $(call tile_late_stamp,route,route)
	$(call tile_late_stage,route,route,$<,$@)

# also writes 9_final.def, 9_final.v and 9_final.spef
$(TILE)/9_final.odb: $(TILE)/8_route.odb.sum $(call tile_late_stamp,final,finish)
	$(call tile_late_stage,final,finish,$<,$@)

$(TILE)/lfx_tile.gds: $(TILE)/9_final.odb.sum $(call stamp,tile_gds,scripts/merge_gds.py)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(TILE)/9_final.def --tech $(KIT)/KLayout/asap7.lyt \
	    --lef $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L SL R,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    --cells $(foreach flavour,L SL R,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	    --out $@ > $(TILE)/gds.log 2>&1 || { tail -20 $(TILE)/gds.log; exit 1; }

# one session for each corner; the slow one also writes the abstract
$(TILE)/views/lfx_tile_%.lib: $(TILE)/9_final.odb.sum $(call tile_late_stamp,views,views)
	mkdir -p $(TILE)/views
	CORNER=$* $(call tile_late_stage,views,views,$<,$@)

$(TILE)/views/lfx_tile.lef: $(TILE)/views/lfx_tile_ss.lib ;

# hand-off constraints, one session for each mode and corner
TILE_HANDOFF_SDC := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(TILE)/views/lfx_tile_$(mode)_$(corner).sdc))
$(TILE_HANDOFF_SDC): $(TILE)/views/lfx_tile_%.sdc: $(TILE)/9_final.odb.sum $(call tile_late_stamp,views,views)
	mkdir -p $(TILE)/views
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(call tile_late_stage,views,views,$<,$@)

$(TILE)/layout.png: $(TILE)/9_final.odb.sum $(call stamp,tile_picture,scripts/layout_picture.tcl)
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

$(TOP)/synth/lfx_top.v: $(TOP_TILE_SLOW).sum \
                        $(call stamp,top_synth,$(TOP_SYNTH_RTL) $(TOP_SDC) tools/synth.tcl $(firstword $(TOP_MACRO_LIBS)),$(SYNTH_RUN))
	mkdir -p $(TOP)/synth
	printf '%s\n' $(TOP_SYNTH_RTL) > $(TOP)/synth/sources.f
	$(SYNTH_RUN) lfx_top $(TOP)/synth/sources.f $(TOP_SDC) $(TOP)/synth $(TOP_MACRO_LIBS) > $(TOP)/synth/log.txt 2>&1 \
	|| { tail -20 $(TOP)/synth/log.txt; exit 1; }

# lfx_top layout
.PHONY: top-floorplan top-grid top-scan top-gpl top-place top-check top-check-routed top-regions top-bumps top-picture
TOP_FLOW := flow/libraries.tcl flow/lfx_top/settings.tcl flow/lfx_top/views.tcl $(TOP_SDC) tools/stage.tcl
TOP_TILE_LEF := $(TILE)/views/lfx_tile.lef
TOP_TILE_LIB := $(TOP_TILE_SLOW)
top_stamp = $(call stamp,top_$(1),flow/lfx_top/$(2).tcl $(TOP_FLOW) $(3),$(PNR_RUN) $(PNR_CHECKS_$(1)))

# stage NAME, script, input, output
define top_stage
	STAGE=flow/lfx_top/$(2).tcl INPUT=$(3:.sum=) OUTPUT=$(4) SDC=$(TOP_SDC) NETLIST=$(TOP)/lfx_top_gpl.v \
	TILE_LEF=$(TOP_TILE_LEF) TILE_LIB="$(TOP_TILE_LIB)" REPORTS=$(TOP)/reports \
	PNR_CHECKS="$(PNR_CHECKS_$(1))" $(PNR_RUN) > $(basename $(4)).log 2>&1 \
	|| { tail -20 $(basename $(4)).log; exit 1; }
endef

top-floorplan: $(TOP)/1_floorplan.odb
top-grid: $(TOP)/2_grid.odb
top-scan: $(TOP)/3_scan.odb
top-gpl: $(TOP)/5_stitch.odb
top-place: $(TOP)/6_place.odb

$(TOP)/1_floorplan.odb: $(TOP)/synth/lfx_top.v.sum $(TOP_TILE_LEF).sum $(TOP_TILE_LIB).sum $(call top_stamp,floorplan,floorplan)
	$(call top_stage,floorplan,floorplan,$<,$@)

$(TOP)/2_grid.odb: $(TOP)/1_floorplan.odb.sum $(TOP_TILE_LEF).sum $(TOP_TILE_LIB).sum \
                   $(call top_stamp,grid,power_grid,$(wildcard flow/lfx_top/bump_sources.toml))
	$(call top_stage,grid,power_grid,$<,$@)

$(TOP)/3_scan.odb: $(TOP)/2_grid.odb.sum $(TOP_TILE_LEF).sum $(TOP_TILE_LIB).sum $(call top_stamp,scan,scan_swap)
	$(call top_stage,scan,scan_swap,$<,$@)

$(TOP)/4_gpl.odb: $(TOP)/3_scan.odb.sum $(TOP_TILE_LEF).sum $(TOP_TILE_LIB).sum $(call top_stamp,gpl,global_place)
	$(call top_stage,gpl,global_place,$<,$@)

$(TOP)/5_stitch.odb: $(TOP)/4_gpl.odb.sum $(TOP_TILE_LEF).sum $(TOP_TILE_LIB).sum $(call top_stamp,stitch,scan_stitch)
	$(call top_stage,stitch,scan_stitch,$<,$@)

$(TOP)/6_place.odb: $(TOP)/5_stitch.odb.sum $(TOP_TILE_LEF).sum $(TOP_TILE_LIB).sum $(call top_stamp,place,place)
	$(call top_stage,place,place,$<,$@)

top-check: $(TOP)/6_place.odb scripts/check_top_floorplan.tcl flow/lfx_top/settings.tcl
	STAGE=scripts/check_top_floorplan.tcl INPUT=$< PNR_CHECKS="$(PNR_CHECKS_check)" $(PNR_RUN)

# the same check on the final top, where it also holds the keep-outs free of top wires below M7
top-check-routed: $(TOP)/9_final.odb scripts/check_top_floorplan.tcl flow/lfx_top/settings.tcl
	STAGE=scripts/check_top_floorplan.tcl INPUT=$< ROUTED=1 PNR_CHECKS="$(PNR_CHECKS_check)" $(PNR_RUN)

# Region table of the placed top: cells, density, global route demand, the grid's share of the tracks and
# the nets that cross the tile rows. REGIONS_DB names a later database, whose tables take its name.
REGIONS_DB ?= $(TOP)/6_place.odb
top-regions: $(REGIONS_DB) scripts/region_report.tcl flow/lfx_top/settings.tcl
	STAGE=scripts/region_report.tcl INPUT=$< SDC=$(TOP_SDC) TILE_LEF=$(TOP_TILE_LEF) TILE_LIB="$(TOP_TILE_LIB)" REPORTS=$(TOP)/reports \
	REGIONS=$(TOP)/reports/regions$(if $(filter-out $(TOP)/6_place.odb,$(REGIONS_DB)),_$(basename $(notdir $(REGIONS_DB)))) \
	PNR_CHECKS="$(PNR_CHECKS_check)" $(PNR_RUN)

# The grid step writes the feed points of its landings and stops when they differ from the committed list.
top-bumps:
	cp $(TOP)/2_grid.bumps.toml flow/lfx_top/bump_sources.toml

# The README's picture, drawn from the final top that the build holds.
top-picture:
	TOP_DEF=$(TOP)/9_final.def TILE_LEF=$(TOP_TILE_LEF) TOP_IMAGE=doc/images/lfx_top_routed.png QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash scripts/top_picture.tcl > $(TOP)/picture.log 2>&1 || { tail -20 $(TOP)/picture.log; exit 1; }

# lfx_top from the clock tree to GDS
.PHONY: top-cts top-route top-eco top-fix top-final top-gds
TOP_SHIFT_SDC := constraints/lfx_top_shift.sdc
TOP_TILE_VIEWS := $(TILE)/views
TOP_LATE_FLOW := flow/lfx_top/settings.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) tools/stage.tcl
TOP_LATE_VIEWS := $(TOP_TILE_LEF).sum $(TOP_TILE_VIEWS)/lfx_tile_ss.lib.sum $(TOP_TILE_VIEWS)/lfx_tile_ff.lib.sum
top_late_stamp = $(call stamp,top_$(1),flow/lfx_top/$(2).tcl $(TOP_LATE_FLOW) $(3),$(PNR_RUN) $(PNR_CHECKS_$(1)) $(PNR_ALLOW_$(1)))

# stage NAME, script, input, output; later stages read both corners and the shift constraints
define top_late_stage
	SHIFT_SDC=$(TOP_SHIFT_SDC) TILE_VIEWS=$(TOP_TILE_VIEWS) PNR_ALLOW="$(PNR_ALLOW_$(1))" $(call top_stage,$(1),$(2),$(3),$(4))
endef

top-cts: $(TOP)/7_cts.odb
top-route: $(TOP)/8_route.odb
top-eco: $(TOP)/8_eco.odb
top-fix: $(TOP)/8_fix.odb
top-final: $(TOP)/9_final.odb
top-gds: $(TOP)/lfx_top.gds

$(TOP)/7_cts.odb: $(TOP)/6_place.odb.sum $(TOP_LATE_VIEWS) $(call top_late_stamp,cts,cts)
	$(call top_late_stage,cts,cts,$<,$@)

$(TOP)/8_route.odb: $(TOP)/7_cts.odb.sum $(TOP_LATE_VIEWS) $(call top_late_stamp,top_route,route)
	$(call top_late_stage,top_route,route,$<,$@)

# timing repair on the routed and extracted top
$(TOP)/8_eco.odb: $(TOP)/8_route.odb.sum $(TOP_LATE_VIEWS) $(call top_late_stamp,top_eco,eco,tools/routed_repair.tcl)
	$(call top_late_stage,top_eco,eco,$<,$@)

# the last violations that the ECO's rounds leave, each by a scripted repair
$(TOP)/8_fix.odb: $(TOP)/8_eco.odb.sum $(TOP_LATE_VIEWS) $(call top_late_stamp,top_fix,eco_fix,tools/routed_repair.tcl)
	$(call top_late_stage,top_fix,eco_fix,$<,$@)

# also writes 9_final.def, 9_final.v and 9_final.spef
$(TOP)/9_final.odb: $(TOP)/8_fix.odb.sum $(TOP_LATE_VIEWS) $(call top_late_stamp,top_final,finish)
	$(call top_late_stage,top_final,finish,$<,$@)

# The kit has no layout of the SRAM, so it stays an empty cell of its own name, as a black box.
$(TOP)/lfx_top.gds: $(TOP)/9_final.odb.sum $(TILE)/lfx_tile.gds.sum $(TOP_TILE_LEF).sum $(call stamp,top_gds,scripts/merge_gds.py)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(TOP)/9_final.def --tech $(KIT)/KLayout/asap7.lyt \
	    --lef $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L SL R,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    $(KIT)/lef/fakeram_256x128.lef $(TOP_TILE_LEF) \
	    --cells $(foreach flavour,L SL R,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(TILE)/lfx_tile.gds \
	    --black-box fakeram_256x128 --out $@ > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }

# the top's views for hand-off, one session for each corner; the slow one also writes the abstract
TOP_HANDOFF_VIEWS := $(TOP)/views/lfx_top_ss.lib $(TOP)/views/lfx_top_tt.lib $(TOP)/views/lfx_top_ff.lib
.PHONY: top-views
top-views: $(TOP_HANDOFF_VIEWS) $(TOP)/views/lfx_top.lef

$(TOP)/views/lfx_top_%.lib: $(TOP)/9_final.odb.sum $(TOP_TILE_LEF).sum $(addsuffix .sum,$(TILE_VIEWS)) \
                            $(call top_late_stamp,views,handoff_views)
	mkdir -p $(TOP)/views
	CORNER=$* $(call top_late_stage,views,handoff_views,$<,$@)

$(TOP)/views/lfx_top.lef: $(TOP)/views/lfx_top_ss.lib ;

TOP_HANDOFF_SDC := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(TOP)/views/lfx_top_$(mode)_$(corner).sdc))
$(TOP_HANDOFF_SDC): $(TOP)/views/lfx_top_%.sdc: $(TOP)/9_final.odb.sum $(TOP_TILE_LEF).sum $(addsuffix .sum,$(TILE_VIEWS)) \
                                              $(call top_late_stamp,views,handoff_views)
	mkdir -p $(TOP)/views
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(call top_late_stage,views,handoff_views,$<,$@)

# The top's clock tree by branch: as built on placement estimates, as routed, after the repairs and on the final
# top at each corner, with the arrival and skew report on the first and last. The final top's parasitics are
# those of its sign-off run, and the routed top is extracted in the session, into a file removed after it.
.PHONY: top-clock-branches
CLOCK_REPORTS ?= $(TOP)/reports/clock
CLOCK_SPEFS ?= $(FLAT_TOP)/parasitics
clock_session = STAGE=scripts/$(1).tcl REPORT=$(CLOCK_REPORTS)/$(2).rpt TILE_LEF=$(TOP_TILE_LEF) TILE_VIEWS=$(TOP_TILE_VIEWS) \
	$(3) PNR_CHECKS="$(PNR_CHECKS_check)" $(PNR_RUN) > $(CLOCK_REPORTS)/$(2).log 2>&1 || { tail -20 $(CLOCK_REPORTS)/$(2).log; exit 1; }

top-clock-branches:
	mkdir -p $(CLOCK_REPORTS)
	$(call clock_session,clock_tree_branches,cts,INPUT=$(TOP)/7_cts.odb TABLE=$(CLOCK_REPORTS)/cts.table)
	$(call clock_session,clock_tree_branches,route,INPUT=$(TOP)/8_route.odb EXTRACT=$(CLOCK_REPORTS)/8_route.spef \
	    TABLE=$(CLOCK_REPORTS)/route.table COMPARE=$(CLOCK_REPORTS)/cts.table)
	rm -f $(CLOCK_REPORTS)/8_route.spef
	$(call clock_session,clock_tree_branches,repairs,INPUT=$(TOP)/9_final.odb SPEF=$(TOP)/9_final.spef \
	    COMPARE=$(CLOCK_REPORTS)/route.table)
	$(call clock_session,clock_tree_branches,final_ss,INPUT=$(TOP)/9_final.odb SPEF=$(CLOCK_SPEFS)/SS.spef \
	    COMPARE=$(CLOCK_REPORTS)/cts.table)
	$(call clock_session,clock_tree_branches,final_tt,INPUT=$(TOP)/9_final.odb SPEF=$(CLOCK_SPEFS)/TT.spef CORNER=tt)
	$(call clock_session,clock_tree_branches,final_ff,INPUT=$(TOP)/9_final.odb SPEF=$(CLOCK_SPEFS)/FF.spef CORNER=ff)
	$(call clock_session,clock_tree_report,skew_cts,INPUT=$(TOP)/7_cts.odb)
	$(call clock_session,clock_tree_report,skew_final,INPUT=$(TOP)/9_final.odb SPEF=$(CLOCK_SPEFS)/SS.spef)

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

project-checks: check-scan check-reset check-reset-netlist check-vt check-flat check-ir power-breakdown top-check-routed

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
	  TOP_SDC=$(FLAT_TOP)/timing/$$mode/$${spef%.spef}/effective.sdc \
	  REPORT=$(CHECKS)/flat/$$mode.$$corner.rpt $(PNR_FLAT_RUN) > $(CHECKS)/flat/$$mode.$$corner.log 2>&1 \
	  || { tail -3 $(CHECKS)/flat/$$mode.$$corner.log; status=1; }; \
	  head -3 $(CHECKS)/flat/$$mode.$$corner.rpt 2>/dev/null; \
	done; done; exit $$status

# power, bumps and drop of each tile instance, from both levels' sign-off runs
check-ir:
	python3 scripts/ir_per_instance.py --top $(FLAT_TOP) --tile $(FLAT_TILE) --bumps flow/lfx_top/bump_sources.toml \
	--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz

# the top's power by part (SRAMs, tiles, clock tree, registers, the rest), from both levels' sign-off runs
.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py --top $(FLAT_TOP) --tile $(FLAT_TILE)

# tests, early constraint checks, sign-off and hand-off
.PHONY: test early early-tile early-top signoff signoff-tile signoff-top handoff

test:
	python3 -m pytest -q model

$(TILE)/5_stitch.def: $(TILE)/5_stitch.odb.sum $(call stamp,tile_def,flow/export_def.tcl,$(PNR_RUN))
	STAGE=flow/export_def.tcl INPUT=$(TILE)/5_stitch.odb OUTPUT=$@ $(PNR_RUN) > $(TILE)/5_stitch_def.log 2>&1 \
	|| { tail -20 $(TILE)/5_stitch_def.log; exit 1; }

early: early-tile early-top

early-tile: $(TILE)/5_stitch.def
	signoff run signoff/lfx_tile.toml --early $(TILE)/5_stitch.def

# the top's synthesis and its timing read the tile's routed views
early-top: $(TOP)/synth/lfx_top.v $(TILE_VIEWS)
	signoff run signoff/lfx_top.toml --early $(TOP)/synth/lfx_top.v

# Every check runs, and the target fails at the end if any of them failed. The sub-make has a line of its
# own, because make -n runs every line that names it.
# Each level is judged once its own GDS is built, so that with -k a level that fails to build leaves the
# other's verdict standing, and with -j 2 the two run side by side on their own cores.
signoff: signoff-tile signoff-top
	$(MAKE) -k project-checks; echo $$? > $(CHECKS)/project_checks.status
	! grep -qv '^0$$' $(CHECKS)/signoff_lfx_tile.status $(CHECKS)/signoff_lfx_top.status $(CHECKS)/project_checks.status

signoff-tile: tile-gds tile-views
	mkdir -p $(CHECKS)
	signoff run -j 5 signoff/lfx_tile.toml > $(CHECKS)/signoff_lfx_tile.log 2>&1; echo $$? > $(CHECKS)/signoff_lfx_tile.status
	tail -n 4 $(CHECKS)/signoff_lfx_tile.log

# The top's power counts each tile with the power of the tile's own run under build/signoff, and its levels
# check needs that run's verdict, so the top is judged only after the tile's run has ended. A run with
# SIGNOFF_TOP_FLAGS=--record writes the top's figures to runs/signoff.csv.
SIGNOFF_TOP_FLAGS ?=
signoff-top: top-gds | signoff-tile
	mkdir -p $(CHECKS)
	signoff run -j 9 signoff/lfx_top.toml $(SIGNOFF_TOP_FLAGS) > $(CHECKS)/signoff_lfx_top.log 2>&1; echo $$? > $(CHECKS)/signoff_lfx_top.status
	tail -n 4 $(CHECKS)/signoff_lfx_top.log

# Both levels' views from their final databases, renamed after the level. The kit's extraction rules hold one
# corner, so each level has one SPEF, which serves the SS, TT and FF timing corners alike.
HANDOFF := build/handoff
handoff: tile-gds tile-views top-gds top-views $(TILE_HANDOFF_SDC) $(TOP_HANDOFF_SDC)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for level in lfx_tile lfx_top; do \
	  mkdir $(HANDOFF)/$$level; \
	  cp build/$$level/$$level.gds build/$$level/views/$$level.lef build/$$level/views/$${level}_??.lib $(HANDOFF)/$$level/; \
	  cp build/$$level/9_final.v $(HANDOFF)/$$level/$$level.v; \
	  cp build/$$level/9_final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp build/$$level/views/$${level}_func_??.sdc build/$$level/views/$${level}_shift_??.sdc $(HANDOFF)/$$level/; \
	done
	cd $(HANDOFF) && sha1sum */* > contents.sha1
	cat $(HANDOFF)/contents.sha1
