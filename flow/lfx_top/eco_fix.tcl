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

# scan enable tree
# The ECO's rounds read the functional constraints, which hold scan_en at 0 and so hide its tree, and their
# new buffers and wires left some of its leaf nets over the slew limit (76 pins at sign-off, among them a
# tile's scan_en pin and 57 of a lane's queue flops). With the case analysis lifted and every other net left
# untouched, a round repairs the tree alone on the extracted layout.
proc scan_enable_nets {} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [[$block findBTerm scan_en] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $found $net]} continue
        dict set found $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return [lmap net [dict keys $found] {$net getName}]
}
set tree [scan_enable_nets]
puts "eco fix: scan_en tree of [llength $tree] nets"
unset_case_analysis [get_ports scan_en]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $tree]
source tools/routed_repair.tcl
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
set route_args [list -bottom_routing_layer $routing_bottom -top_routing_layer $routing_top \
    -droute_time_limit $route_time_limit]
routed_repair 0 0 $extract_args $route_args -skip_hold
unset_dont_touch [get_nets *]
source flow/lfx_top/clock_nets.tcl
set_dont_touch [get_nets [lmap net [first_clock_nets] {$net getName}]]

# what is left over the limits, with the case analysis still lifted
extract_parasitics {*}$extract_args
set report $::env(REPORTS)/eco_fix_slew.txt
file mkdir $::env(REPORTS)
report_check_types -max_slew -max_capacitance -violators > $report
set source [open $report]
set violators [regexp -all {VIOLATED} [read $source]]
close $source
puts "eco fix: $violators pins over the slew or capacitance limit with scan_en free ([file tail $report])"

delete_clock [all_clocks]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/lfx_top/port_budgets.tcl
sign_off_output_budgets $::env(REPORTS) [get_ports $stream_outputs]

# last setup misses
# The sign-off command read one clock gate enable 0.1 ps short after the ECO, on a path that the flow's own
# extraction reads a few ps better. Every LVT or RVT cell on a data path within vt_swap_slack of its setup
# at the slow corner takes its SLVT twin, which has the same footprint and pins, so no wire moves.
set swapped 0
set swaps {}
set seen {}
foreach path_end [find_timing_paths -path_delay max -corner [lindex [dict keys $corners] 0] \
        -group_path_count 5000 -endpoint_path_count 1 -slack_max $vt_swap_slack] {
    foreach point [get_property $path_end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        if {$name eq "" || [dict exists $seen $name]} continue
        dict set seen $name 1
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} {
            error "eco fix: no instance of $name in the database"
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|ASYNC)} $master] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
        set twin [[ord::get_db] findMaster ${stem}SL]
        if {$twin eq "NULL"} continue
        lappend swaps $inst [$inst getMaster] $cell
        $inst swapMaster $twin
        incr swapped
    }
}
puts "eco fix: $swapped cells on paths within $vt_swap_slack ps of setup took their SLVT twins"

# clock gates whose enables stay short
# A line buffer's clock gate stands near the root of its branch, so its enable has the least time of any
# path, and the sign-off command read four of them 1 to 21 ps short after the swaps above. The gate's SLVT
# twin needs about 20 ps less setup and passes the clock about 8 ps sooner to the few registers behind it.
set gates 0
foreach path_end [find_timing_paths -path_delay max -corner [lindex [dict keys $corners] 0] \
        -group_path_count 5000 -endpoint_path_count 1 -slack_max $vt_swap_slack] {
    set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![regexp {^(ICGx\d+_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} continue
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    incr gates
}
puts "eco fix: $gates clock gates with short enables took their SLVT twins"

# A faster cell on a path that is also short, such as a stream port's, can break hold at the fast corner, so
# a swapped cell whose output keeps less than vt_swap_hold of hold takes its own master back.
set restored 0
foreach {inst master cell} $swaps {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $vt_swap_hold} {
            $inst swapMaster $master
            incr restored
            break
        }
    }
}
puts "eco fix: $restored of them took their own masters back for hold"

# hold after the swaps and the scan enable repair, with every net free again
routed_repair 0 $fix_hold_margin $extract_args $route_args -skip_design

# registers that capture SRAM reads
# After the hold round the sign-off command read one SRAM read path 0.3 ps short, whose cells were already
# SLVT and whose last stage is a hold buffer. The SRAM has a typical view only, under twice the usual derate,
# so the registers at the ends of its read paths within flop_swap_slack of setup take their SLVT twins, which
# need about 4 ps less setup, unless their outputs then keep under vt_swap_hold of hold.
set flops 0
set rams [get_cells -quiet -filter "ref_name == $ram_master" *]
foreach path_end [find_timing_paths -from $rams -path_delay max -corner [lindex [dict keys $corners] 0] \
        -group_path_count 5000 -endpoint_path_count 1 -slack_max $flop_swap_slack] {
    set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {![regexp {^(SDFH\w*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    set kept 1
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $vt_swap_hold} {
            $inst swapMaster $master
            set kept 0
            break
        }
    }
    incr flops $kept
}
puts "eco fix: $flops registers at the ends of SRAM reads within $flop_swap_slack ps of setup took their SLVT twins"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_connect
write_db $::env(OUTPUT)
