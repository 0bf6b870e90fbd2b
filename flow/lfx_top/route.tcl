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

# clock nets first
# The trunk and the branches down to the clock gates, the tiles and the SRAMs are routed ahead of the signal
# nets, each within clock_route_stretch of its pins' spanning length and the long ones on the trunk's layers,
# so that the signal route cannot detour them. Once wired they are kept as they are.
source flow/lfx_top/clock_nets.tcl
source tools/clock_routes.tcl
set first_nets {}
set first_lengths {}
set trunk_nets {}
foreach net [first_clock_nets] {
    set span [net_span $net]
    lappend first_nets [$net getName]
    lappend first_lengths [expr {max($clock_route_stretch * $span, $span + $clock_route_least)}]
    if {$span >= $trunk_span} {
        lappend trunk_nets [$net getName]
    }
}
route_clock_first $first_nets $first_lengths $trunk_nets $trunk_layers
puts "route: [llength $first_nets] clock nets routed first, [llength $trunk_nets] of them on $trunk_layers"

# The nets below them on M2 and M3 came out 10 to 30 ps slower than the tree builder's estimate on M5, and
# most in the crowded east half, so they keep to the layers of that estimate.
set leaf_nets [lmap net [clock_tree_nets] {expr {[$net getName] in $first_nets ? [continue] : [$net getName]}}]
route_clock_layers $leaf_nets $clock_leaf_layers
puts "route: [llength $leaf_nets] other clock nets on $clock_leaf_layers"

# global route
# M6 over the tile rows leaves the global router a few crowded places near the west SRAM columns, which the
# detailed router clears, so the route goes on from a congested global route.
file mkdir $::env(REPORTS)
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/congestion.rpt

# No repair on global routes. The setup repair there ran, but the step after it stayed 25 minutes on one core
# without a result, so setup, hold and slew are repaired on the extracted layout by the ECO stage.
estimate_parasitics -global_routing
source flow/lfx_top/port_budgets.tcl
sign_off_output_budgets $::env(REPORTS) [get_ports $stream_outputs]
report_checks -path_delay min_max -format end -group_path_count 5 -digits 1 > $::env(REPORTS)/grt_func.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# detailed route
detailed_route -bottom_routing_layer $routing_bottom -top_routing_layer $routing_top \
    -droute_time_limit $route_time_limit -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1

# antennas
# A net that breaks a rule is bridged on higher metal and routed again. The kit's technology file states
# no antenna rule on any layer, and then the check has nothing to judge.
set rule_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr rule_layers
    }
}
if {$rule_layers} {
    set antenna_violations [check_antennas -report_file $::env(REPORTS)/antenna.rpt]
    if {$antenna_violations > 0} {
        repair_antennas -jumper_only
        detailed_route -bottom_routing_layer $routing_bottom -top_routing_layer $routing_top \
            -droute_time_limit $route_time_limit -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1
        set antenna_violations [check_antennas -report_file $::env(REPORTS)/antenna.rpt]
    }
    puts "route: $antenna_violations antenna violations"
} else {
    puts "route: no layer has an antenna rule"
}
set_dont_touch [get_nets $first_nets]
set over 0
foreach name $first_nets length $first_lengths {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire eq "NULL"} {
        error "route: clock net $name has no wire"
    }
    if {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron]) > $length} {
        incr over
    }
}
puts "route: $over of [llength $first_nets] clock nets routed first are longer than asked"
global_connect

write_db $::env(OUTPUT)
