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
read_sdc $::env(SDC)

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.147
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.147
# the tree is routed on M5, whose resistance is well under the platform's clock estimate
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a tree of their own, balanced with the tiles and far earlier than the
# top's registers. They are taken off the clock here and hung on the register tree once it is built.
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ram_master} {
        set pin [$inst findITerm $ram_clock_pin]
        if {[[$pin getNet] getName] ne "clk"} {
            error "cts: [$inst getName] is not clocked by clk"
        }
        $pin disconnect
        lappend rams $inst
    }
}
if {[llength $rams] != 8} {
    error "cts: found [llength $rams] line buffer SRAMs, expected 8"
}

# clock tree
# The tiles' views carry their own insertion delay, which the tree builder counts when it balances their
# clock pins against the top's registers.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
detailed_placement

# nets of the ungated clk tree that reach registers
proc register_nets {port} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[regexp {^(BUF|INV)} $name] && ![$master isBlock]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[regexp {^(SDFH|DFF)} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr flops
            }
        }
        if {$flops} {
            lappend found $net
        }
    }
    return $found
}

# SRAMs on the register tree
# Each SRAM gets a buffer of its own beside the nearest leaf buffer and fed from the same net, so that it
# sees the arrival of the flops around it without slowing their edges.
set leaves [register_nets clk]
if {![llength $leaves]} {
    error "cts: no leaf net of the clk tree reaches a register"
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach inst $rams {
    set pin [$inst findITerm $ram_clock_pin]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance [$iterm getInst]]
                }
            }
        }
    }
    lassign $best distance leaf
    set feed [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $ram_clock_buffer] ram_clock_buffer_$index]
    set net [odb::dbNet_create $block ram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked beside %s, %.1f um away" [$inst getName] [$leaf getName] \
        [expr {$distance / double($dbu)}]]
    incr index
}
global_connect
detailed_placement

# Port delays count from the mean arrival at the registers, which exists only now, so the constraints are
# read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $::env(REPORTS)
report_clock_skew -include_internal_latency > $::env(REPORTS)/cts_clock_built.txt
report_clock_latency -include_internal_latency >> $::env(REPORTS)/cts_clock_built.txt

# functional setup and hold
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Shift hold is repaired under the shift constraints as well, because the functional ones hold scan_en at 0.
# The clocks go first, and with them every delay that names them.
delete_clock [all_clocks]
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin
report_checks -path_delay min -format end -group_path_count 5 -digits 1 > $::env(REPORTS)/cts_shift.txt

delete_clock [all_clocks]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_clock_skew -include_internal_latency > $::env(REPORTS)/cts_clock.txt
report_clock_latency -include_internal_latency >> $::env(REPORTS)/cts_clock.txt
report_checks -path_delay min_max -format end -group_path_count 5 -digits 1 > $::env(REPORTS)/cts_func.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORTS)/cts_paths.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
global_connect

write_db $::env(OUTPUT)
