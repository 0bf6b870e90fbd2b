source flow/lfx_top/settings.tcl
source flow/lfx_top/clock_nets.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {INPUT REPORT TILE_LEF TILE_VIEWS} {
    if {![info exists ::env($name)]} {
        error "clock branches: $name is not set"
    }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set suffix [dict get $view_corners $corner]
# a net whose pins span at least this many microns counts as long
set long_net 100.0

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

# parasitics
# The router's extraction is not timed until its SPEF is read back, so a database without a SPEF of its own
# is extracted into the file that EXTRACT names.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires "extracted ([file tail $::env(SPEF)])"
} elseif {[info exists ::env(EXTRACT)] && $::env(EXTRACT) ne ""} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(EXTRACT)
    read_spef $::env(EXTRACT)
    set wires "extracted with the kit's rules"
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set wires "placement estimate"
}
set run "[file tail $::env(INPUT)], $wires"

source flow/lfx_top/clock_views.tcl
lassign [read_insertion $tile_view] insertion_min insertion_max

# floorplan by query
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lfx_tile"} {
        set box [$inst getBBox]
        lappend tiles [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}
if {[llength $tiles] != 8} {
    error "clock branches: found [llength $tiles] tiles, expected 8"
}
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set array_x0 [tcl::mathfunc::min {*}[lmap box $tiles {lindex $box 0}]]
set array_x1 [tcl::mathfunc::max {*}[lmap box $tiles {lindex $box 2}]]
set array_y0 [tcl::mathfunc::min {*}[lmap box $tiles {lindex $box 1}]]
set array_y1 [tcl::mathfunc::max {*}[lmap box $tiles {lindex $box 3}]]
set channel_y0 [tcl::mathfunc::max {*}[lmap box $tiles {expr {[lindex $box 1] < $middle_y ? [lindex $box 3] : 0}}]]
set channel_y1 [tcl::mathfunc::min {*}[lmap box $tiles {expr {[lindex $box 1] > $middle_y ? [lindex $box 1] : 1e9}}]]

proc place_of {x y} {
    if {$x < $::array_x0} {
        return "west end"
    } elseif {$x > $::array_x1} {
        return "east end"
    }
    set half [expr {$x < $::middle_x ? "west" : "east"}]
    if {$y > $::array_y1} {
        return "north strip $half"
    } elseif {$y < $::array_y0} {
        return "south strip $half"
    } elseif {$y >= $::channel_y0 && $y <= $::channel_y1} {
        return "middle channel $half"
    }
    return "between tiles $half"
}
proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] .]
    if {[llength $parts] == 1 || ![string match u_* [lindex $parts 0]]} {
        return lfx_top
    }
    if {[lindex $parts 0] eq "u_crossbar" && [regexp {^(g_lane|u_)} [lindex $parts 1]]} {
        return u_crossbar.[lindex $parts 1]
    }
    lindex $parts 0
}
proc center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc stats {values} {
    set count [llength $values]
    if {!$count} {
        return {0 0 0 0}
    }
    list $count [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / $count}] \
        [tcl::mathfunc::max {*}$values]
}
proc arrival {inst term} {
    get_property [get_pins [$inst getName]/$term] arrival_max_rise
}
proc masters_on {path} { lmap cell $path {lindex [dict get $::cells $cell] 0} }
proc buffers_on {path} { llength [lsearch -all -regexp [masters_on $path] {^(BUF|INV)}] }

# tree walk
# Every buffer and every clock gate fed on its clock pin from clk is a cell of the tree, and every other load
# is a sink. A net's path lists the tree cells from the port down to its driver, and its wire delay runs
# from its driver's output to its latest load.
set scene [sta::cmd_corner]
set port [$block findBTerm clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_point [list [expr {[$port_box xMin] / $dbu}] [expr {[$port_box yMin] / $dbu}]]
set cells {}
set nets {}
set net_paths {}
set sinks {}
set layers {}
set vias 0
set queue [list [list [$port getNet] {}]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net path
    set name [$net getName]
    dict set net_paths $name $path
    set driven [expr {[llength $path] ? [lindex [dict get $cells [lindex $path end]] 6] : 0.0}]
    set points [expr {[llength $path] ? {} : [list $port_point]}]
    set loads 0
    set fed 0
    set latest $driven
    foreach iterm [$net getITerms] {
        lappend points [center $iterm]
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set term [[$iterm getMTerm] getName]
        set latency [arrival $inst $term]
        set latest [expr {max($latest, $latency)}]
        lassign [center $iterm] x y
        if {[regexp {^(BUF|INV)} $master] || ([string match ICG* $master] && $term eq "CLK")} {
            incr fed
            set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
            set next [[$inst findITerm $output] getNet]
            dict set cells [$inst getName] [list $master $x $y [expr {[llength $path] + 1}] $name $latency \
                [arrival $inst $output] [get_property [get_pins [$inst getName]/$term] slew_max_rise] \
                [expr {$next eq "NULL" ? "" : [$next getName]}]]
            if {$next ne "NULL"} {
                lappend queue [list $next [concat $path [list [$inst getName]]]]
            }
            continue
        }
        if {$master eq "lfx_tile"} {
            set slew [get_property [get_pins [$inst getName]/$term] slew_max_rise]
            set kind tile
            set latency [expr {$latency + ([interpolate $insertion_min $slew] + [interpolate $insertion_max $slew]) / 2}]
        } elseif {$master eq $ram_master} {
            set kind sram
        } else {
            set kind [expr {[lsearch -glob [masters_on $path] ICG*] >= 0 ? "gated" : "register"}]
        }
        dict set sinks [$inst getName]/$term [list $kind [unit_of [$inst getName]] [place_of $x $y] $latency $name \
            $x $y $master]
    }

    set routed ""
    set net_layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set routed [expr {[$wire getLength] / $dbu}]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                incr vias
                continue
            }
            set dx [expr {[$shape xMax] - [$shape xMin]}]
            set dy [expr {[$shape yMax] - [$shape yMin]}]
            dict incr net_layers [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
        }
        dict for {layer length} $net_layers {
            dict incr layers $layer $length
        }
    }
    set timed [get_nets $name]
    dict set nets $name [list [llength $path] [lindex $path end] $loads $fed $routed [spanning_length $points] \
        [expr {[$timed pin_capacitance $scene max] * 1e15}] [expr {[$timed wire_capacitance $scene max] * 1e15}] \
        [expr {$latest - $driven}] $net_layers]
}
proc path_to {pin} { dict get $::net_paths [lindex [dict get $::sinks $pin] 4] }
proc registers {} { lmap {pin sink} $::sinks {expr {[lindex $sink 0] in {register gated} ? $pin : [continue]}} }

set report [open $::env(REPORT) w]
puts $report "clock branches of lfx_top, corner $corner, $run"

# trunk
# From the port down to the first net that feeds more than one tree cell, and two levels below it.
set split 0
dict for {name net} $nets {
    if {[lindex $net 3] > 1} {
        set split [expr {[lindex $net 0] + 1}]
        break
    }
}
set below {}
dict for {pin sink} $sinks {
    foreach cell [lrange [path_to $pin] 0 [expr {$split + 1}]] {
        dict lappend below $cell [lindex $sink 3]
    }
}
puts $report ""
puts $report [format "%-5s %-20s %-18s %13s %9s %8s %8s %7s %8s %8s" level "tree cell" master "place um" "input ps" \
    "net um" "span um" sinks "mean ps" "max ps"]
dict for {cell data} $cells {
    lassign $data master x y level net input
    if {$level > $split + 2} continue
    lassign [dict get $nets $net] - - - - routed spanning
    lassign [stats [dict get $below $cell]] count - mean high
    puts $report [format "%-5d %-20s %-18s %6.1f,%6.1f %9.1f %8s %8.1f %7d %8.1f %8.1f" $level $cell $master $x $y \
        $input [expr {$routed eq "" ? "-" : [format %.1f $routed]}] $spanning $count $mean $high]
}
puts $report "(net and span: the routed length of the net into the cell and the spanning length of its pins;\
    sinks: all sinks below the cell, tiles with their insertion delay)"

# tiles
puts $report ""
puts $report [format "%-10s %9s %8s %6s %11s" tile "pin ps" buffers trims "arrival ps"]
foreach pin [lsort -dictionary [dict keys $sinks]] {
    set sink [dict get $sinks $pin]
    if {[lindex $sink 0] ne "tile"} continue
    set path [path_to $pin]
    puts $report [format "%-10s %9.1f %8d %6d %11.1f" [lindex [split $pin /] 0] \
        [get_property [get_pins $pin] arrival_max_rise] [buffers_on $path] [llength [lsearch -all $path *_clock_trim*]] \
        [lindex $sink 3]]
}
puts $report "(arrival: the pin's arrival and the middle of the tile's own insertion delay)"

# SRAMs against their own offset
# An SRAM's error is its arrival less its registers' mean arrival and less the offset that the clock tree
# stage recorded on it.
set ram_tolerance 15
proc worst_slack {delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1]
    if {![llength $paths]} {
        error "clock branches: no [expr {$delay eq "max" ? "setup" : "hold"}] path [join $args]"
    }
    tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}
set ram_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} continue
    set name [$inst getName]
    if {![dict exists $sinks $name/$ram_clock_pin]} {
        error "clock branches: $name is not clocked from clk"
    }
    set property [odb::dbDoubleProperty_find $inst clock_offset_ps]
    if {$property eq "NULL"} {
        error "clock branches: $name has no clock_offset_ps property"
    }
    set offset [$property getValue]
    set own [ram_registers $inst]
    if {![llength $own]} {
        error "clock branches: $name has no registers"
    }
    lassign [stats [lmap register $own {arrival $register CLK}]] count - mean
    set sink [dict get $sinks $name/$ram_clock_pin]
    set latency [lindex $sink 3]
    set clock_pin [get_pins $name/$ram_clock_pin]
    set inputs [get_pins [lmap pin {addr_in* wd_in* we_in ce_in} {string cat $name / $pin}]]
    lappend ram_rows [list [lindex $sink 2] [string map {\\ {}} $name] [buffers_on [path_to $name/$ram_clock_pin]] \
        $count $mean $latency $offset [expr {$latency - $mean - $offset}] \
        [worst_slack max -from $clock_pin] [worst_slack max -to $inputs] \
        [worst_slack min -from $clock_pin] [worst_slack min -to $inputs]]
}
if {![llength $ram_rows]} {
    error "clock branches: no $ram_master in the block"
}
puts $report ""
puts $report [format "%-24s %7s %9s %8s %8s %9s %8s %6s %6s %6s %6s" SRAM buffers registers "mean ps" "SRAM ps" \
    "offset ps" "error ps" read write read write]
puts $report [format "%-24s %7s %9s %8s %8s %9s %8s %13s %13s" "" "" "" "" "" "" "" "setup ps" "hold ps"]
set ram_ends [lsort -unique [lmap row $ram_rows {lindex $row 0}]]
foreach side [concat [lsearch -all -inline $ram_ends "west end"] [lsearch -all -inline $ram_ends "east end"] \
        [lsearch -all -inline -not -regexp $ram_ends {^(west|east) end$}]] {
    puts $report $side
    foreach row [lsort -dictionary -index 1 $ram_rows] {
        if {[lindex $row 0] ne $side} continue
        lassign $row - name buffers count mean latency offset error read_setup write_setup read_hold write_hold
        puts $report [format "  %-22s %7d %9d %8.1f %8.1f %9.1f %+8.1f %6.1f %6.1f %6.1f %6.1f%s" $name $buffers $count \
            $mean $latency $offset $error $read_setup $write_setup $read_hold $write_hold \
            [expr {abs($error) > $ram_tolerance ? "  over $ram_tolerance" : ""}]]
    }
}
set off [lmap row $ram_rows {expr {abs([lindex $row 7]) > $ram_tolerance ? [lindex $row 1] : [continue]}}]
set worst [lindex [lsort -real -decreasing -index end [lmap row $ram_rows {list [lindex $row 1] [expr {abs([lindex $row 7])}]}]] 0]
puts $report [format "SRAMs off their offset by more than %d ps: %d of %d (worst %.1f ps, %s)" $ram_tolerance \
    [llength $off] [llength $ram_rows] [lindex $worst 1] [lindex $worst 0]]
puts $report "(mean: the SRAM's registers, which launch its address, data and enables and capture its reads;\
    error: SRAM less mean less offset; reads from its clock pin, writes into addr_in, wd_in, we_in and ce_in)"

# registers by unit and by place
proc group_table {title field} {
    set groups {}
    foreach pin [registers] {
        dict lappend groups [lindex [dict get $::sinks $pin] $field] $pin
    }
    set rows {}
    dict for {group pins} $groups {
        set depths [lmap pin $pins {buffers_on [path_to $pin]}]
        set gated [llength [lmap pin $pins {expr {[lindex [dict get $::sinks $pin] 0] eq "gated" ? 1 : [continue]}}]]
        lassign [stats [lmap pin $pins {lindex [dict get $::sinks $pin] 3}]] count low mean high
        lappend rows [list $group $count [expr {100.0 * $gated / $count}] [tcl::mathfunc::min {*}$depths] \
            [tcl::mathfunc::max {*}$depths] $low $mean $high]
    }
    puts $::report ""
    puts $::report [format "%-24s %9s %6s %8s %8s %8s %8s %8s" $title registers gated% buffers "min ps" "mean ps" \
        "max ps" "span ps"]
    foreach row [lsort -real -decreasing -index 6 $rows] {
        lassign $row group count gated low_depth high_depth low mean high
        puts $::report [format "%-24s %9d %6.0f %8s %8.1f %8.1f %8.1f %8.1f" $group $count $gated \
            $low_depth-$high_depth $low $mean $high [expr {$high - $low}]]
    }
}
group_table unit 1
group_table place 2

# sink kinds
puts $report ""
puts $report [format "%-24s %9s %8s %8s %8s %8s" "sinks of clk" count "min ps" "mean ps" "max ps" "span ps"]
foreach kind {register gated sram tile} label {"registers, ungated" "registers, gated" "SRAM clock pins" "tile registers"} {
    set values [lmap {pin sink} $sinks {expr {[lindex $sink 0] eq $kind ? [lindex $sink 3] : [continue]}}]
    lassign [stats $values] count low mean high
    puts $report [format "%-24s %9d %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high [expr {$high - $low}]]
}

# clock gates
# The spread of a gate's registers is the half perimeter of their box. The tree builder balances a widely
# spread group by feeding its gate early and buffering below it.
set gate_sinks {}
set depths {}
foreach pin [registers] {
    set path [path_to $pin]
    set gates [lmap cell $path master [masters_on $path] {expr {[string match ICG* $master] ? $cell : [continue]}}]
    lappend depths [llength $gates]
    if {[llength $gates]} {
        dict lappend gate_sinks [lindex $gates end] $pin
    }
}
set gate_rows {}
dict for {gate pins} $gate_sinks {
    set xs [lmap pin $pins {lindex [dict get $sinks $pin] 5}]
    set ys [lmap pin $pins {lindex [dict get $sinks $pin] 6}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set input [lindex [dict get $cells $gate] 5]
    lassign [stats [lmap pin $pins {lindex [dict get $sinks $pin] 3}]] count low mean high
    lappend gate_rows [list $gate $count $spread $input [expr {$mean - $input}] [expr {$high - $low}]]
}
set levels [lsort -integer -unique [lmap gate [dict keys $gate_sinks] {lindex [dict get $cells $gate] 3}]]
lassign [stats [lmap row $gate_rows {lindex $row 3}]] gate_count input_low input_mean input_high
lassign [stats [lmap row $gate_rows {lindex $row 4}]] - under_low under_mean under_high
puts $report ""
puts $report [format "clock gates: %d with registers, at tree levels %d to %d, at most %d on a path to a register" \
    $gate_count [lindex $levels 0] [lindex $levels end] [tcl::mathfunc::max {*}$depths]]
puts $report [format "  arrival at their clock pins %.1f to %.1f ps (mean %.1f)" $input_low $input_high $input_mean]
puts $report [format "  from that pin to their registers' mean arrival %.1f to %.1f ps (mean %.1f)" $under_low \
    $under_high $under_mean]
foreach limit {100 200} {
    set wide [llength [lmap row $gate_rows {expr {[lindex $row 2] >= $limit ? 1 : [continue]}}]]
    puts $report [format "  gates whose registers spread over %d um or more: %d" $limit $wide]
}
puts $report [format "%-42s %9s %10s %8s %9s %8s" "widest gated groups" registers "spread um" "gate ps" "below ps" "span ps"]
foreach row [lrange [lsort -real -decreasing -index 2 $gate_rows] 0 7] {
    lassign $row gate count spread input under span
    puts $report [format "%-42s %9d %10.1f %8.1f %9.1f %8.1f" [string map {\\ {}} $gate] $count $spread $input $under $span]
}

# buffer stages and cells
set histogram {}
foreach pin [registers] {
    dict incr histogram [buffers_on [path_to $pin]]
}
puts $report ""
puts $report "registers by buffers from the port: [join [lmap depth [lsort -integer [dict keys $histogram]] {format %d:%d $depth [dict get $histogram $depth]}] {  }]"
set mix {}
dict for {cell data} $cells {
    dict lappend mix [lindex $data 0] [lindex $data 3]
}
puts $report [format "%-24s %7s %8s" "tree cells" count levels]
dict for {master levels} $mix {
    puts $report [format "%-24s %7d %8s" $master [llength $levels] \
        [tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]]
}

# wire by layer
set routed_total 0.0
set spanning_total 0.0
dict for {name net} $nets {
    lassign $net - - - - routed spanning
    set spanning_total [expr {$spanning_total + $spanning}]
    if {$routed ne ""} {
        set routed_total [expr {$routed_total + $routed}]
    }
}
set pin_total [tcl::mathop::+ {*}[lmap {name net} $nets {lindex $net 6}]]
set wire_total [tcl::mathop::+ {*}[lmap {name net} $nets {lindex $net 7}]]
puts $report ""
puts $report [format "clock nets: %d, pins spanning %.0f um, load %.0f fF on pins and %.0f fF on wires" \
    [dict size $nets] $spanning_total $pin_total $wire_total]
if {$routed_total > 0} {
    puts $report [format "%-8s %10s %7s" layer "wire um" share]
    foreach layer [lsort [dict keys $layers]] {
        set length [expr {[dict get $layers $layer] / $dbu}]
        puts $report [format "%-8s %10.0f %6.1f%%" $layer $length [expr {100 * $length / $routed_total}]]
    }
    puts $report [format "%-8s %10.0f   %d vias" all $routed_total $vias]
    set classes {}
    dict for {name net} $nets {
        lassign $net - - - fed routed spanning - - - net_layers
        set class [expr {$spanning >= $long_net ? "long nets" : $fed ? "branch nets" : "leaf nets"}]
        dict lappend classes $class [list $spanning $routed $net_layers]
    }
    puts $report ""
    puts $report [format "%-12s %6s %9s %10s %6s %7s %7s %7s" "clock nets" count "span um" "routed um" ratio M2-M3 \
        M4-M5 M6-M7]
    foreach class {"long nets" "branch nets" "leaf nets"} {
        if {![dict exists $classes $class]} continue
        set span 0.0
        set length 0.0
        set pairs {M2 0 M4 0 M6 0}
        foreach item [dict get $classes $class] {
            lassign $item spanning routed net_layers
            set span [expr {$span + $spanning}]
            set length [expr {$length + $routed}]
            dict for {layer amount} $net_layers {
                foreach {low high} {M2 M3 M4 M5 M6 M7} {
                    if {$layer in [list $low $high]} {
                        dict incr pairs $low $amount
                    }
                }
            }
        }
        puts $report [format "%-12s %6d %9.0f %10.0f %6.3f %6.1f%% %6.1f%% %6.1f%%" $class \
            [llength [dict get $classes $class]] $span $length [expr {$length / $span}] \
            {*}[lmap low {M2 M4 M6} {expr {100 * [dict get $pairs $low] / $dbu / $length}}]]
    }
    puts $report [format "(long nets: pins spanning %.0f um or more; leaf nets: nets that feed no tree cell)" $long_net]
}

# clock nets routed first
# The trunk and the branches down to the clock gates, the tiles and the SRAMs are routed ahead of the signal
# nets, so each should keep close to its pins' spanning length.
set first_limit 10
set first_nets [first_clock_nets]
set first_rows {}
set unwired {}
foreach net $first_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unwired [$net getName]
        continue
    }
    set span [net_span $net]
    set routed [expr {[$wire getLength] / $dbu}]
    set percent [expr {$span > 0 ? 100 * ($routed - $span) / $span : "Inf"}]
    lappend first_rows [list [$net getName] $span $routed $percent]
}
puts $report ""
if {![llength $first_rows]} {
    puts $report "first clock nets: [llength $first_nets], none has a wire"
} else {
    set first_over [lmap row $first_rows {expr {[lindex $row 3] > $first_limit ? $row : [continue]}}]
    puts $report [format "first clock nets: %d routed, %d over %d%% of their span (worst %.1f%%)" [llength $first_rows] \
        [llength $first_over] $first_limit [tcl::mathfunc::max {*}[lmap row $first_rows {lindex $row 3}]]]
    if {[llength $unwired]} {
        puts $report "first clock nets without a wire: [llength $unwired] ([join [lrange $unwired 0 9] {, }])"
    }
    if {[llength $first_over]} {
        puts $report [format "%-46s %9s %10s %8s" "first clock nets over their span" "span um" "routed um" "over %"]
        foreach row [lsort -real -decreasing -index 3 $first_over] {
            puts $report [format "%-46s %9.1f %10.1f %8.1f" {*}$row]
        }
    }
}

# table for a later run
if {[info exists ::env(TABLE)] && $::env(TABLE) ne ""} {
    set table [open $::env(TABLE) w]
    puts $table [list run $run]
    foreach {kind items} [list cell $cells net $nets sink $sinks] {
        dict for {name data} $items {
            puts $table [list $kind $name {*}$data]
        }
    }
    close $table
}

# against an earlier run
if {[info exists ::env(COMPARE)] && $::env(COMPARE) ne ""} {
    set source [open $::env(COMPARE)]
    set earlier {cell {} net {} sink {}}
    foreach line [split [read $source] \n] {
        if {[lindex $line 0] eq "run"} {
            set earlier_run [lindex $line 1]
        } elseif {[llength $line]} {
            dict set earlier [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
        }
    }
    close $source
    set earlier_cells [dict get $earlier cell]
    set earlier_nets [dict get $earlier net]
    set earlier_sinks [dict get $earlier sink]
    puts $report ""
    puts $report "against $earlier_run"

    # cells and loads
    set added [llength [lmap cell [dict keys $cells] {expr {[dict exists $earlier_cells $cell] ? [continue] : 1}}]]
    set removed [llength [lmap cell [dict keys $earlier_cells] {expr {[dict exists $cells $cell] ? [continue] : 1}}]]
    set swaps {}
    set moved 0
    set farthest 0.0
    dict for {cell data} $cells {
        if {![dict exists $earlier_cells $cell]} continue
        set before [dict get $earlier_cells $cell]
        if {[lindex $before 0] ne [lindex $data 0]} {
            dict lappend swaps "[lindex $before 0] to [lindex $data 0]" \
                [expr {[lindex $data 6] - [lindex $data 5] - [lindex $before 6] + [lindex $before 5]}]
        }
        set distance [expr {abs([lindex $data 1] - [lindex $before 1]) + abs([lindex $data 2] - [lindex $before 2])}]
        if {$distance > 0.001} {
            incr moved
            set farthest [expr {max($farthest, $distance)}]
        }
    }
    puts $report [format "tree cells: %d added, %d removed, %d moved (at most %.2f um)" $added $removed $moved $farthest]
    dict for {change deltas} $swaps {
        lassign [stats $deltas] count low mean high
        puts $report [format "  %d from %s, their delay changed by %+.1f to %+.1f ps" $count $change $low $high]
    }
    set sink_swaps 0
    set renetted 0
    dict for {pin sink} $sinks {
        if {![dict exists $earlier_sinks $pin]} continue
        set before [dict get $earlier_sinks $pin]
        incr sink_swaps [expr {[lindex $before 7] ne [lindex $sink 7]}]
        incr renetted [expr {[lindex $before 4] ne [lindex $sink 4]}]
    }
    set pin_changes [lmap {name net} $nets {expr {[dict exists $earlier_nets $name] ? abs([lindex $net 6] - [lindex [dict get $earlier_nets $name] 6]) : [continue]}}]
    set changed [llength [lmap value $pin_changes {expr {$value > 0.001 ? 1 : [continue]}}]]
    set earlier_pins [tcl::mathop::+ {*}[lmap {name net} $earlier_nets {lindex $net 6}]]
    set earlier_wires [tcl::mathop::+ {*}[lmap {name net} $earlier_nets {lindex $net 7}]]
    puts $report [format "sinks: %d took another master, %d hang on another net" $sink_swaps $renetted]
    puts $report [format "pin load changed on %d nets (at most %.2f fF); all nets %.0f to %.0f fF on pins, %.0f to %.0f fF on wires" \
        $changed [tcl::mathfunc::max 0 {*}$pin_changes] $earlier_pins $pin_total $earlier_wires $wire_total]

    set earlier_spanning [tcl::mathop::+ {*}[lmap {name net} $earlier_nets {lindex $net 5}]]
    if {$routed_total > 0} {
        puts $report [format "clock nets: pins spanning %.0f um then, routed %.0f um now (%.3f times)" $earlier_spanning \
            $routed_total [expr {$routed_total / $earlier_spanning}]]
    }

    # trunk then and now
    puts $report ""
    puts $report [format "%-5s %-20s %9s %9s %8s %8s %10s %8s %8s" level "tree cell" "input then" "input now" change \
        "span um" "routed um" "wire then" "wire now"]
    dict for {cell data} $cells {
        lassign $data - - - level net input
        if {$level > $split + 2 || ![dict exists $earlier_cells $cell]} continue
        set then [lindex [dict get $earlier_cells $cell] 5]
        set driver [lindex [dict get $nets $net] 1]
        set driven_then [expr {$driver eq "" ? 0.0 : [lindex [dict get $earlier_cells $driver] 6]}]
        set driven_now [expr {$driver eq "" ? 0.0 : [lindex [dict get $cells $driver] 6]}]
        set routed [lindex [dict get $nets $net] 4]
        puts $report [format "%-5d %-20s %9.1f %9.1f %+8.1f %8.1f %10s %8.1f %8.1f" $level $cell $then $input \
            [expr {$input - $then}] [lindex [dict get $earlier_nets $net] 5] \
            [expr {$routed eq "" ? "-" : [format %.1f $routed]}] [expr {$then - $driven_then}] [expr {$input - $driven_now}]]
    }
    puts $report "(wire: the delay from the driver's output to the cell's input, in ps)"

    # tiles and SRAMs then and now
    puts $report ""
    puts $report [format "%-24s %11s %10s %8s" "tile or SRAM" "arrival then" "arrival now" change]
    foreach pin [lsort -dictionary [dict keys $sinks]] {
        set sink [dict get $sinks $pin]
        if {[lindex $sink 0] ni {tile sram} || ![dict exists $earlier_sinks $pin]} continue
        set then [lindex [dict get $earlier_sinks $pin] 3]
        puts $report [format "%-24s %11.1f %10.1f %+8.1f" [string map {\\ {}} [lindex [split $pin /] 0]] $then \
            [lindex $sink 3] [expr {[lindex $sink 3] - $then}]]
    }

    # arrivals by group
    proc compare_table {title field} {
        set groups {}
        foreach pin [registers] {
            if {[dict exists $::earlier_sinks $pin]} {
                dict lappend groups [lindex [dict get $::sinks $pin] $field] $pin
            }
        }
        set rows {}
        dict for {group pins} $groups {
            lassign [stats [lmap pin $pins {lindex [dict get $::earlier_sinks $pin] 3}]] count low0 mean0 high0
            lassign [stats [lmap pin $pins {lindex [dict get $::sinks $pin] 3}]] count low1 mean1 high1
            lappend rows [list $group $count $mean0 $mean1 [expr {$mean1 - $mean0}] [expr {$high0 - $low0}] \
                [expr {$high1 - $low1}]]
        }
        puts $::report ""
        puts $::report [format "%-24s %9s %10s %9s %8s %10s %9s" $title registers "mean then" "mean now" change \
            "span then" "span now"]
        foreach row [lsort -real -decreasing -index 4 $rows] {
            puts $::report [format "%-24s %9d %10.1f %9.1f %+8.1f %10.1f %9.1f" {*}$row]
        }
    }
    compare_table unit 1
    compare_table place 2

    # changes along the paths
    # A register's change of arrival is split along its path into each cell's change of delay and the change
    # on each net from its driver's output to the next cell, which counts as long or short by the span of the
    # net's pins in the earlier run. The parts add up to the register's change.
    set shares {}
    set changes {}
    set behind {}
    foreach pin [registers] {
        if {![dict exists $earlier_sinks $pin]} continue
        set path [path_to $pin]
        if {[llength [lmap cell $path {expr {[dict exists $earlier_cells $cell] ? [continue] : 1}}]]} continue
        set part {long 0.0 short 0.0 buffers 0.0 gates 0.0}
        set previous 0.0
        foreach cell [concat $path [list ""]] {
            if {$cell eq ""} {
                set net [lindex [dict get $sinks $pin] 4]
                set now [expr {[lindex [dict get $sinks $pin] 3] - [lindex [dict get $earlier_sinks $pin] 3]}]
            } else {
                set net [lindex [dict get $cells $cell] 4]
                set now [expr {[lindex [dict get $cells $cell] 5] - [lindex [dict get $earlier_cells $cell] 5]}]
            }
            set length [expr {[dict exists $earlier_nets $net] ? [lindex [dict get $earlier_nets $net] 5] : 0}]
            dict set part [expr {$length >= $long_net ? "long" : "short"}] \
                [expr {[dict get $part [expr {$length >= $long_net ? "long" : "short"}]] + $now - $previous}]
            if {$cell eq ""} break
            set out [expr {[lindex [dict get $cells $cell] 6] - [lindex [dict get $earlier_cells $cell] 6]}]
            set kind [expr {[string match ICG* [lindex [dict get $cells $cell] 0]] ? "gates" : "buffers"}]
            dict set part $kind [expr {[dict get $part $kind] + $out - $now}]
            set previous $out
        }
        lappend changes $now
        set swapped [llength [lmap cell $path {expr {[lindex [dict get $cells $cell] 0] ne [lindex [dict get $earlier_cells $cell] 0] ? 1 : [continue]}}]]
        dict lappend behind [expr {$swapped ? "behind a tree cell that took another master" : "behind no such cell"}] $now
        foreach group [list all [lindex [dict get $sinks $pin] 2]] {
            foreach {key value} [concat total $now $part] {
                dict lappend shares $group $key $value
            }
        }
    }
    set changes [lsort -real $changes]
    set count [llength $changes]
    puts $report ""
    puts $report [format "register arrival changes: least %+.1f, 1%% %+.1f, median %+.1f, 99%% %+.1f, most %+.1f ps" \
        [lindex $changes 0] [lindex $changes [expr {$count / 100}]] [lindex $changes [expr {$count / 2}]] \
        [lindex $changes [expr {$count * 99 / 100}]] [lindex $changes end]]
    dict for {group values} $behind {
        lassign [stats $values] count low mean high
        puts $report [format "  registers %s: %d, change %+.1f to %+.1f ps (mean %+.1f)" $group $count $low $high $mean]
    }
    puts $report [format "%-24s %8s %11s %11s %9s %8s" "mean change by cause" total "long nets" "short nets" buffers gates]
    foreach group [concat all [lsort [lsearch -all -inline -not [dict keys $shares] all]]] {
        set values [dict get $shares $group]
        set means {}
        foreach key {total long short buffers gates} {
            set list [lmap {name value} $values {expr {$name eq $key ? $value : [continue]}}]
            lappend means [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
        }
        puts $report [format "%-24s %+8.1f %+11.1f %+11.1f %+9.1f %+8.1f" $group {*}$means]
    }
    puts $report [format "(long nets: pins spanning %.0f um or more in the earlier run)" $long_net]

    # nets whose wire delay changed most
    set rows {}
    dict for {name net} $nets {
        if {![dict exists $earlier_nets $name] || [lindex $net 4] eq ""} continue
        set before [dict get $earlier_nets $name]
        set main [lrange [lsort -integer -decreasing -stride 2 -index 1 [lindex $net 9]] 0 3]
        lappend rows [list $name [lindex $net 0] [lindex $net 2] [lindex $before 5] [lindex $net 4] \
            [lindex $before 8] [lindex $net 8] [expr {[lindex $net 8] - [lindex $before 8]}] \
            [join [lmap {layer length} $main {format "%s %.0f" $layer [expr {$length / $dbu}]}] ", "]]
    }
    puts $report ""
    puts $report [format "%-46s %5s %5s %8s %9s %8s %8s %7s  %s" "nets by change of wire delay" level loads "span um" \
        "routed um" "then ps" "now ps" change "main layers, um"]
    foreach row [lrange [lsort -real -decreasing -index 7 $rows] 0 11] {
        puts $report [format "%-46s %5d %5d %8.1f %9.1f %8.1f %8.1f %+7.1f  %s" {*}$row]
    }
    set detoured [llength [lmap row $rows {expr {[lindex $row 3] >= $long_net && [lindex $row 4] > 1.25 * [lindex $row 3] ? 1 : [continue]}}]]
    set long [llength [lmap row $rows {expr {[lindex $row 3] >= $long_net ? 1 : [continue]}}]]
    puts $report [format "long nets routed over 1.25 times their span: %d of %d" $detoured $long]
}
close $report

set source [open $::env(REPORT)]
puts [read $source]
close $source
