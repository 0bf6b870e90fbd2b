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

# clock gates by place
# A gate whose registers lie far apart gets a copy for each group of them, placed among them, with the
# gate's own clock, enable and test enable. The long wire then lies above the gates, where the tree builder
# buffers and balances it, and on the enable, instead of on the gated net below the gate.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc gate_groups {sinks} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$width <= $::gate_group_width && $height <= $::gate_group_height} {
        return [list $sinks]
    }
    # cut at the widest gap along the axis that is furthest over its limit
    set axis [expr {$width / $::gate_group_width >= $height / $::gate_group_height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    concat [gate_groups [lrange $sorted 0 $cut-1]] [gate_groups [lrange $sorted $cut end]]
}
proc group_center {group} {
    set count [llength $group]
    set x 0
    set y 0
    foreach sink $group {
        incr x [lindex $sink 0]
        incr y [lindex $sink 1]
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}
set gates 0
set clones 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list {*}[pin_center $iterm] $iterm]
        }
    }
    if {[llength $sinks] < 2} continue
    set groups [gate_groups $sinks]
    if {[llength $groups] < 2} continue
    incr gates

    # the gate stays with the group nearest to it
    lassign [$inst getLocation] gate_x gate_y
    set nearest {}
    foreach group $groups {
        lassign [group_center $group] x y
        lappend nearest [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $group]
    }
    set groups [lmap entry [lsort -integer -index 0 $nearest] {lindex $entry 1}]
    $inst setLocation {*}[group_center [lindex $groups 0]]
    set number 0
    foreach group [lrange $groups 1 end] {
        incr number
        set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$number]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated getName]_clone_$number]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation {*}[group_center $group]
        $clone setPlacementStatus PLACED
        incr clones
    }
}
puts "cts: $gates clock gates copied, $clones copies placed with their registers"
detailed_placement

# clock tree
# The tiles' views carry their own insertion delay, which the tree builder counts when it balances their
# clock pins against the top's registers.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
detailed_placement

# registers' mean arrival
# Tiles and SRAMs are left out: the tiles are balanced against this mean below, and the SRAMs against their
# own registers.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "is_register_clock==1"]
set register_sum 0.0
set register_count 0
foreach pin $register_pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] in [list lfx_tile $ram_master]} continue
    set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
    incr register_count
}
if {!$register_count} {
    error "cts: no register of the top is clocked by clk"
}
set register_mean [expr {$register_sum / $register_count}]

source flow/lfx_top/clock_nets.tcl

# SRAMs as scheduled sinks
# Each SRAM gets a buffer of its own, fed from the input net of a tree buffer above the clock gates near it.
# The buffer kept is the one that brings the SRAM nearest its registers' mean arrival plus its offset at the
# slow corner. A tap on the branch of its own registers was sought first, but the east SRAMs' registers hang
# on branches 140 um and more away. Wire delay does not
# shrink at the fast corner as the cells' delay does, so each micron of wire to a tap counts against it, and
# taps are sought within ram_tap_reach only: a longer leg is routed on the trunk's layers under its rule and
# came out 100 ps faster than the estimate here, which prices it on the tree's layer.
proc tap_ram {inst buffer taps target} {
    set pin [$inst findITerm $::ram_clock_pin]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near {}
    foreach tap $taps {
        lassign [$tap getLocation] tap_x tap_y
        lappend near [list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $tap]
    }
    set near [lrange [lsort -integer -index 0 $near] 0 [expr {$::ram_tap_choices - 1}]]
    set within [lmap candidate $near {expr {[lindex $candidate 0] <= $::ram_tap_reach * $::dbu ? $candidate : [continue]}}]
    set best {}
    foreach candidate [expr {[llength $within] ? $within : [lrange $near 0 0]}] {
        lassign $candidate distance tap
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [[$tap findITerm A] getNet]
        $buffer setLocation {*}[$tap getLocation]
        $buffer setPlacementStatus PLACED
        foreach master $::ram_clock_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set arrival [get_property [get_pins [$inst getName]/$::ram_clock_pin] arrival_max_rise]
            set cost [expr {abs($arrival - $target) + $::ram_tap_wire_cost * $distance / $::dbu}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $tap $distance $master]
            }
        }
    }
    lassign $best cost tap distance master
    $buffer swapMaster [[ord::get_db] findMaster $master]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$tap findITerm A] getNet]
    $buffer setLocation {*}[$tap getLocation]
    estimate_parasitics -placement
    list $tap [expr {$distance / double($::dbu)}] [get_property [get_pins [$inst getName]/$::ram_clock_pin] arrival_max_rise] $master
}
proc ram_path_slack {delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1]
    if {![llength $paths]} {
        error "cts: no $delay path [join $args]"
    }
    get_property [lindex $paths 0] slack
}

# every buffer of the tree above the clock gates
set taps {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$driver getMaster] getName]]} {
            dict set taps [$driver getName] $driver
            lappend queue [[$driver findITerm Y] getNet]
        }
    }
}

set index 0
set ram_table {}
foreach inst $rams {
    set name [$inst getName]
    set own [ram_registers $inst]
    set sum 0.0
    foreach register $own {
        set sum [expr {$sum + [get_property [get_pins [$register getName]/CLK] arrival_max_rise]}]
    }
    if {![llength $own]} {
        error "cts: $name has no registers"
    }
    set mean [expr {$sum / [llength $own]}]
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $ram_clock_buffers end]] ram_clock_buffer_$index]
    set net [odb::dbNet_create $block ram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$inst findITerm $ram_clock_pin] connect $net

    # The offset balances the worst setup slack of the SRAM's reads against that of its writes, and is taken
    # only where the worse of them is short: an SRAM clocked away from its registers spends their hold.
    tap_ram $inst $buffer [dict values $taps] $mean
    set read [ram_path_slack max -from [get_pins $name/$ram_clock_pin]]
    set write [ram_path_slack max -to [get_pins [lmap pin {addr_in* wd_in* we_in ce_in} {string cat $name / $pin}]]]
    set offset 0.0
    if {min($read, $write) < $ram_offset_slack} {
        set offset [expr {max(-$ram_offset_limit, min($ram_offset_limit, ($read - $write) / 2))}]
    }
    lassign [tap_ram $inst $buffer [dict values $taps] [expr {$mean + $offset}]] tap distance arrival master
    odb::dbDoubleProperty_create $inst clock_offset_ps $offset
    puts [format "cts: %s with %d registers (mean %.1f ps) clocked at %.1f ps by %s beside %s, %.1f um\
        away; offset %.1f ps from read slack %.1f and write slack %.1f ps" $name [llength $own] $mean $arrival \
        $master [$tap getName] $distance $offset $read $write]
    lappend ram_table [list $name [llength $own] $mean $arrival $offset $read $write]
    incr index
}

# tile clock pins
# The tree builder counts each tile's insertion delay from its view, but coarsely. A tile whose registers,
# its pin's arrival and the middle of its insertion delay at the slow corner, come earlier than the top's
# mean by more than half a buffer gets buffers ahead of its clock pin, one at a time, each of the size that
# brings it nearest the mean.
source flow/lfx_top/clock_views.tcl
lassign [read_insertion $::env(TILE_VIEWS)/lfx_tile_[lindex [dict keys $corners] 0].lib] insertion_min insertion_max
proc tile_error {inst} {
    set pin [get_pins [$inst getName]/clk]
    set slew [get_property $pin slew_max_rise]
    set insertion [expr {([interpolate $::insertion_min $slew] + [interpolate $::insertion_max $slew]) / 2}]
    expr {[get_property $pin arrival_max_rise] + $insertion - $::register_mean}
}
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lfx_tile"} continue
    set before [tile_error $inst]
    set error $before
    set added 0
    while {$error < -$tile_trim_step / 2.0 && $added < $tile_trim_limit} {
        insert_buffer -load_pins [get_pins [$inst getName]/clk] -buffer_cell [lindex $tile_trim_buffers 0] \
            -buffer_name [$inst getName]_clock_trim -net_name [$inst getName]_clock_trim
        incr added
        set trim [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        set best {}
        foreach master $tile_trim_buffers {
            $trim swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set error [tile_error $inst]
            if {![llength $best] || abs($error) < abs([lindex $best 0])} {
                set best [list $error $master]
            }
        }
        lassign $best error master
        $trim swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
    }
    puts [format "cts: %s registers %.1f ps from the registers' mean arrival, %.1f ps after %d buffers" \
        [$inst getName] $before $error $added]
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
source flow/lfx_top/port_budgets.tcl
sign_off_output_budgets $::env(REPORTS) [get_ports $stream_outputs]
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
sign_off_output_budgets $::env(REPORTS) [get_ports scan_out*]
repair_timing -hold -hold_margin $hold_margin
report_checks -path_delay min -format end -group_path_count 5 -digits 1 > $::env(REPORTS)/cts_shift.txt

delete_clock [all_clocks]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sign_off_output_budgets $::env(REPORTS) [get_ports $stream_outputs]
detailed_placement
check_placement

# trunk rule
# The long nets of the tree above the registers take double width and spacing, which the router must find
# room for along their span and which halves their resistance.
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing
set trunks 0
set queue [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|ICG)} [$master getName]] && ![$master isBlock]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } elseif {[regexp {^(SDFH|DFF)} [$master getName]]} {
            incr registers
        }
    }
    set box [$net getTermBBox]
    if {$registers || [$box dx] + [$box dy] < $trunk_span * $dbu} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
}
puts "cts: $trunks clock nets above the registers take the trunk rule"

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
