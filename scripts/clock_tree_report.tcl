source flow/lfx_top/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {INPUT REPORT TILE_LEF TILE_VIEWS} {
    if {![info exists ::env($name)]} {
        error "clock report: $name is not set"
    }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set suffix [dict get $view_corners $corner]

# one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$ram_master.lef
read_lef $::env(TILE_LEF)
foreach flavour {LVT SLVT RVT} {
    foreach group $corner_groups {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $suffix]
    }
}
read_liberty $platform/lib/NLDM/$ram_master.lib
set tile_view $::env(TILE_VIEWS)/lfx_tile_$corner.lib
read_liberty $tile_view
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc constraints/lfx_top_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.147
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.147
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires "extracted ([file tail $::env(SPEF)])"
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set wires "placement estimate"
}

# tile insertion delay
# The tile's view gives the latency from its clock pin to its registers as min and max clock tree paths, a
# table over the pin's slew. The middle of the two stands for the tile's registers, whose own spread comes
# on top.
source flow/lfx_top/clock_views.tcl
lassign [read_insertion $tile_view] insertion_min insertion_max

# sinks of clk by kind
# Each sink's arrival is its latency from the clock port; a tile adds its own insertion delay. A register
# behind a clock gate counts as gated.
set block [ord::get_db_block]
proc behind_gate {net} {
    if {[dict exists $::gated_net $net]} {
        return [dict get $::gated_net $net]
    }
    set gated 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set gated [behind_gate [$input getNet]]
                }
            }
        }
    }
    dict set ::gated_net $net $gated
    return $gated
}
set gated_net {}
set kinds {}
set arrival {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_register_clock==1"] {
    set name [get_full_name $pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [[$inst getMaster] getName]
    set latency [get_property $pin arrival_max_rise]
    if {$master eq "lfx_tile"} {
        set slew [get_property $pin slew_max_rise]
        dict set pin_latency $name $latency
        dict set kinds $name tile
        dict set arrival $name [expr {$latency + ([interpolate $insertion_min $slew] + [interpolate $insertion_max $slew]) / 2}]
        dict set tile_span $name [list [interpolate $insertion_min $slew] [interpolate $insertion_max $slew]]
    } elseif {$master eq $ram_master} {
        dict set kinds $name sram
        dict set arrival $name $latency
    } else {
        dict set kinds $name [expr {[behind_gate [[$inst findITerm CLK] getNet]] ? "gated" : "register"}]
        dict set arrival $name $latency
    }
}

set report [open $::env(REPORT) w]
puts $report "clock tree of lfx_top, corner $corner, $wires, [file tail $::env(INPUT)]"
puts $report ""
puts $report [format "%-34s %6s %8s %8s %8s %8s" "sinks of clk" count "min ps" "mean ps" "max ps" "span ps"]
set summary {}
foreach kind {register gated sram tile} label {"top registers, ungated" "top registers, gated" "SRAM clock pins" "tile registers (pin + insertion)"} {
    set values {}
    dict for {name value} $arrival {
        if {[dict get $kinds $name] eq $kind} {
            lappend values $value
        }
    }
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set summary $kind [list $low $mean $high]
    puts $report [format "%-34s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $values] $low $mean $high [expr {$high - $low}]]
}
puts $report ""
puts $report [format "%-12s %9s %9s %9s %9s" tile "pin ps" "min ins" "max ins" "arrival"]
dict for {name latency} $pin_latency {
    lassign [dict get $tile_span $name] low high
    puts $report [format "%-12s %9.1f %9.1f %9.1f %9.1f" [lindex [split $name /] 0] $latency $low $high [dict get $arrival $name]]
}

# arrivals on data paths
# For each path the skew is the capture arrival less the launch arrival, a tile's insertion delay included on
# its side. Paths through the tile pins make the boundary group; paths between top registers that lie more
# than a quarter of the die apart make the cross-die group. The rule holds between registers, so paths that
# start or end at an SRAM, which is judged against its own offset, or at another macro are left out.
proc location {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        return {0 0}
    }
    set inst [$::block findInst [get_full_name $cell]]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
proc path_skew {path_end} {
    set start [get_property $path_end startpoint]
    set capture [get_property $path_end endpoint_clock_pin]
    if {[get_cells -quiet -of_objects $start] eq "" || $capture eq ""} {
        return ""
    }
    set launch [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock==1"]
    if {$launch eq ""} {
        return ""
    }
    set launch [get_full_name [lindex $launch 0]]
    set capture [get_full_name $capture]
    if {![dict exists $::arrival $launch] || ![dict exists $::arrival $capture]} {
        return ""
    }
    expr {[dict get $::arrival $capture] - [dict get $::arrival $launch]}
}
proc macro_end {path_end} {
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_full_name $cell] eq ""} continue
        set master [[$::block findInst [get_full_name $cell]] getMaster]
        if {[$master getName] eq $::ram_master || ([$master isBlock] && [$master getName] ne "lfx_tile")} {
            return 1
        }
    }
    return 0
}
set die [$block getDieArea]
set cross_span [expr {[$die dx] / 1000.0 / 4}]
set tile_pins [get_pins -of_objects [get_cells u_tile_*] -filter "direction!=internal"]
set failures {}
foreach {group delay} {boundary max boundary min cross max cross min} {
    if {$group eq "boundary"} {
        set paths [find_timing_paths -path_delay $delay -through $tile_pins -group_path_count 4000 -endpoint_path_count 1]
        set searched [llength $paths]
    } else {
        set paths {}
        set searched 0
        foreach path_end [find_timing_paths -path_delay $delay -from [all_registers -clock clk -edge_triggered] \
                -to [all_registers -clock clk -edge_triggered] -group_path_count 20000 -endpoint_path_count 1] {
            incr searched
            lassign [location [get_property $path_end startpoint]] x0 y0
            lassign [location [get_property $path_end endpoint]] x1 y1
            if {abs($x1 - $x0) + abs($y1 - $y0) > $cross_span} {
                lappend paths $path_end
            }
        }
    }
    set skews {}
    set worst {}
    set macros 0
    set unclocked 0
    foreach path_end $paths {
        if {[macro_end $path_end]} {
            incr macros
            continue
        }
        set skew [path_skew $path_end]
        if {$skew eq ""} {
            incr unclocked
            continue
        }
        lappend skews $skew
        if {![llength $worst] || abs($skew) > abs([lindex $worst 0])} {
            set worst [list $skew [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        }
    }
    set left_out [format "  left out: %d with an SRAM or another macro at one end, %d with a port or an unclocked cell at one end" \
        $macros $unclocked]
    if {![llength $skews]} {
        puts $report "\n$group paths ($delay): none among the $searched worst"
        puts $report $left_out
        continue
    }
    set over [llength [lmap skew $skews {expr {abs($skew) > $exchange_skew ? 1 : [continue]}}]]
    puts $report ""
    puts $report [format "%s paths (%s): %d, skew %.1f to %.1f ps, %d over %.0f ps" $group $delay [llength $skews] \
        [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $over $exchange_skew]
    puts $report [format "  worst %.1f ps from %s to %s" {*}$worst]
    puts $report $left_out
    if {$over} {
        lappend failures "$over $group paths ($delay) over $exchange_skew ps"
    }
}
close $report

set source [open $::env(REPORT)]
puts [read $source]
close $source
if {[llength $failures]} {
    puts "clock report: [join $failures {, }]"
}
