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

# lfx_top
TOP := build/lfx_top
TOP_SDC := constraints/lfx_top_func.sdc
TOP_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(wildcard $(TILE)/lfx_tile.lib)

top-synth: $(TOP)/synth/lfx_top.v

$(TOP)/synth/lfx_top.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl
	mkdir -p $(TOP)/synth
	printf '%s\n' $(TOP_RTL) > $(TOP)/synth/sources.f
	$(SYNTH_RUN) lfx_top $(TOP)/synth/sources.f $(TOP_SDC) $(TOP)/synth $(TOP_MACRO_LIBS) > $(TOP)/synth/log.txt 2>&1 \
	|| { tail -20 $(TOP)/synth/log.txt; exit 1; }

# lfx_top layout
.PHONY: top-floorplan top-grid top-scan top-gpl top-place top-bumps top-picture
TOP_FLOW := flow/libraries.tcl flow/lfx_top/settings.tcl flow/lfx_top/macros.tcl $(TOP_SDC) tools/stage.tcl
TOP_TILE_LEF := $(TILE)/lfx_tile.lef
TOP_TILE_LIB := $(wildcard $(TILE)/lfx_tile.lib)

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

$(TOP)/1_floorplan.odb: $(TOP)/synth/lfx_top.v $(TOP_TILE_LEF) flow/lfx_top/floorplan.tcl $(TOP_FLOW)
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

# The grid step writes the feed points of its landings and stops when they differ from the committed list.
top-bumps:
	cp $(TOP)/2_grid.bumps.toml flow/lfx_top/bump_sources.toml

top-picture:
	TOP_DEF=$(lastword $(wildcard $(TOP)/[1-6]_*.def)) TILE_LEF=$(TOP_TILE_LEF) TOP_IMAGE=$(TOP)/layout.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/top_picture.tcl > $(TOP)/picture.log 2>&1
