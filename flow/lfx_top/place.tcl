source flow/libraries.tcl
source flow/lfx_top/settings.tcl
source flow/lfx_top/views.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# fences off
# The floorplan's fences guide global placement alone. Cells that repair adds join no fence, and the
# legalizer would move every one that lands inside a fence out of it, so the fences go before repair.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# result port buffers
# A tile's result outputs come from its own small port drivers and cross the strip to the line buffer, so
# each gets a buffer of its own beside the pin, which takes the wire and the loads off the tile.
set dbu [$block getDbUnitsPerMicron]
set result_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lfx_tile"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || ![string match $result_pins [[$iterm getMTerm] getName]]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set box [$iterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $result_buffer -location $location \
            -buffer_name result_buffer_$result_buffers -net_name result_net_$result_buffers
        incr result_buffers
    }
}
puts "place: $result_buffers result outputs buffered beside their tile pins"

# repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of new cells
global_connect
set faults {}
foreach name {VDD VSS} {
    if {[catch {check_power_grid -net $name} message]} {
        lappend faults "supply $name: $message"
    }
}

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def

# utilization over the core less the tile footprints
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0.0
set rams 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq "lfx_tile"} {
        set free [expr {$free - $area}]
    } elseif {[$master isBlock]} {
        set rams [expr {$rams + $area}]
    } elseif {![$master isFiller]} {
        set cells [expr {$cells + $area}]
    }
}

estimate_parasitics -placement
file mkdir $::env(REPORTS)
set report [open $::env(REPORTS)/summary.txt w]
puts $report [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core less tiles %.0f um2)" \
    [expr {100 * ($cells + $rams) / $free}] $cells $rams $free]
puts $report [format "setup wns %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} -digits 1 \
    > $::env(REPORTS)/paths.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# constraints that leave paths open
sta::with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
if {[regexp {There are (\d+) unconstrained endpoints} $text -> open_ends]} {
    puts $text
    lappend faults "$open_ends unconstrained endpoints"
}
if {[get_lib_cells -quiet */lfx_tile] eq ""} {
    lappend faults "the tile has no timing view, so its pins are not timed"
}
if {[llength $faults]} {
    error "placement: [join $faults {; }]"
}
