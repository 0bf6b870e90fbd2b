source flow/lfx_top/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

# technology, cells, macros and corners
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$ram_master.lef
read_lef $::env(TILE_LEF)
define_corners {*}[dict keys $corners]
dict for {corner suffix} $corners {
    foreach flavour {LVT SLVT RVT} {
        foreach group $corner_groups {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $suffix]
        }
    }
    # The SRAM has a typical view only, which serves both corners under its own derate. A library is read
    # once, so later corners read a copy of it under a name of their own.
    set ram_lib $platform/lib/NLDM/$ram_master.lib
    if {$corner ne [lindex [dict keys $corners] 0]} {
        set source [open $ram_lib]
        set text [read $source]
        close $source
        regsub {library\s*\(\s*(\w+)\s*\)} $text "library (\\1_$corner)" text
        set ram_lib [file dirname $::env(OUTPUT)]/${ram_master}_$corner.lib
        set target [open $ram_lib w]
        puts -nonewline $target $text
        close $target
    }
    read_liberty -corner $corner $ram_lib
    read_liberty -corner $corner $::env(TILE_VIEWS)/lfx_tile_$corner.lib
}
set_dont_use $dont_use_cells
read_db $::env(INPUT)

# the tree is built, so port delays count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.147
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.147
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_bottom-$routing_top $routing_adjustment

# output budgets from the extracted clock arrival, as sign-off counts them
file mkdir $::env(REPORTS)
source flow/lfx_top/port_budgets.tcl
set spef $::env(REPORTS)/eco_start.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef
sign_off_output_budgets $::env(REPORTS) [get_ports $stream_outputs]

# port buffers
# Sign-off wants a buffer between every port and the logic behind it, and the AHB-Lite inputs had none.
buffer_ports -inputs -outputs
detailed_placement

# scan enable
# The functional constraints hold scan_en at 0, which hides its tree from the slew repair. Its slew is
# repaired with the case analysis lifted, and the constraints are then read again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
detailed_placement
sign_off_output_budgets $::env(REPORTS) [get_ports $stream_outputs]

# timing repair on the extracted layout
# The clock tree's gated branches come out later on routed wires than in the tree builder's estimate, so hold
# at the tiles' result ports and slew on long routed wires are repaired here, where the wires are known.
# Flat timing across the hierarchy read hold at the tiles' result ports 8 ps worse than the tile's timing view,
# so the ECO keeps more hold in hand than the earlier stages.
source tools/routed_repair.tcl
set eco_hold_margin 12
set eco_setup_margin 0
set shift_hold_margin 3
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
set route_args [list -bottom_routing_layer $routing_bottom -top_routing_layer $routing_top \
    -droute_time_limit $route_time_limit]
routed_repair $eco_setup_margin $eco_hold_margin $extract_args $route_args

# shift hold
# The shift constraints see no functional setup, so their hold repair keeps a small margin only. With the
# functional margin it inserted some 8,500 buffers on paths that met shift hold, and functional setup lost
# about 140 ps.
delete_clock [all_clocks]
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
sign_off_output_budgets $::env(REPORTS) [get_ports scan_out*]
routed_repair 0 $shift_hold_margin $extract_args $route_args -skip_design
delete_clock [all_clocks]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sign_off_output_budgets $::env(REPORTS) [get_ports $stream_outputs]

# functional setup once more, after the shift buffers, without touching hold
routed_repair $eco_setup_margin $eco_hold_margin $extract_args $route_args -skip_hold -skip_design

report_checks -path_delay min_max -format end -group_path_count 5 -digits 1 > $::env(REPORTS)/eco_func.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_connect

write_db $::env(OUTPUT)
