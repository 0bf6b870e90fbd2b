source flow/libraries.tcl
source flow/lfx_top/settings.tcl
source flow/lfx_top/views.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl

set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc stop {text} { error "region_report: $text" }
proc middle_of {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# macros by name
set tiles {}
set rams {}
foreach inst [$block getInsts] {
    if {[regexp {^u_tile_([0-7])$} [$inst getName] -> index]} {
        dict set tiles $index [$inst getBBox]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^u_lbuf_([0-7])\W.*u_ram} [$inst getName] -> index]} {
        dict set rams $index [$inst getBBox]
    }
}
if {[dict size $tiles] != 8 || [dict size $rams] != 8} {
    stop "found [dict size $tiles] tiles and [dict size $rams] line buffer SRAMs, expected 8 of each"
}
proc edge {side boxes indices} {
    set values [lmap index $indices {um [[dict get $boxes $index] $side]}]
    expr {[string match *Min $side] ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}
}
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set array_x0 [edge xMin $tiles {0 4}]
set array_x1 [edge xMax $tiles {3 7}]
set top_y0 [edge yMin $tiles {0 1 2 3}]
set top_y1 [edge yMax $tiles {0 1 2 3}]
set bottom_y0 [edge yMin $tiles {4 5 6 7}]
set bottom_y1 [edge yMax $tiles {4 5 6 7}]
set middle_x [expr {($array_x0 + $array_x1) / 2}]
set band_y0 [edge yMax $rams {4 5 6 7}]
set band_y1 [edge yMin $rams {0 1 2 3}]

# regions
# The strips are cut at the channels beside the two middle tile columns, so their west and east parts lie
# over tiles 0/4 and 3/7 and their middle part over tiles 1, 2, 5 and 6. The last field says whether the
# region must hold rows.
set cut_west [expr {([edge xMax $tiles 0] + [edge xMin $tiles 1]) / 2}]
set cut_east [expr {([edge xMax $tiles 2] + [edge xMin $tiles 3]) / 2}]
set regions {}
foreach {strip y0 y1} [list north $top_y1 $core_y1 south $core_y0 $bottom_y0] {
    lappend regions [list ${strip}_west $array_x0 $y0 $cut_west $y1 1] \
        [list ${strip}_middle $cut_west $y0 $cut_east $y1 1] [list ${strip}_east $cut_east $y0 $array_x1 $y1 1]
}
lappend regions [list middle_west $array_x0 $bottom_y1 $middle_x $top_y0 1] \
    [list middle_east $middle_x $bottom_y1 $array_x1 $top_y0 1]
foreach {end x0 x1} [list west $core_x0 $array_x0 east $array_x1 $core_x1] {
    lappend regions [list band_$end $x0 $band_y0 $x1 $band_y1 1] \
        [list srams_${end}_upper $x0 $band_y1 $x1 $core_y1 0] [list srams_${end}_lower $x0 $core_y0 $x1 $band_y0 0]
}
foreach {left right} {0 1 1 2 2 3 4 5 5 6 6 7} {
    lappend regions [list channel_${left}_$right [edge xMax $tiles $left] [edge yMin $tiles $left] \
        [edge xMin $tiles $right] [edge yMax $tiles $left] 0]
}
dict for {index box} $tiles {
    lappend regions [list tile_$index [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] 0]
}
set names [lmap region $regions {lindex $region 0}]

# Every region edge is a cut through the whole core, so a region is found by its band in x and in y, and
# the regions must fill the core.
set cuts_x [lsort -real -unique [concat {*}[lmap region $regions {lmap index {1 3} {lindex $region $index}}]]]
set cuts_y [lsort -real -unique [concat {*}[lmap region $regions {lmap index {2 4} {lindex $region $index}}]]]
for {set column 0} {$column < [llength $cuts_x] - 1} {incr column} {
    set x [expr {([lindex $cuts_x $column] + [lindex $cuts_x $column+1]) / 2}]
    for {set line 0} {$line < [llength $cuts_y] - 1} {incr line} {
        set y [expr {([lindex $cuts_y $line] + [lindex $cuts_y $line+1]) / 2}]
        foreach region $regions {
            lassign $region name x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set band($column,$line) $name
            }
        }
        if {![info exists band($column,$line)]} {
            stop [format "no region holds the point %.2f, %.2f of the core" $x $y]
        }
    }
}
proc region_at {x y} {
    set key [lsearch -sorted -real -bisect $::cuts_x $x],[lsearch -sorted -real -bisect $::cuts_y $y]
    expr {[info exists ::band($key)] ? $::band($key) : ""}
}

# rows
foreach name $names {
    lassign {0.0 0 0.0 {}} row_area($name) cells($name) area($name) unit_cells($name)
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        set dx [expr {min($x1, [um [$box xMax]]) - max($x0, [um [$box xMin]])}]
        set dy [expr {min($y1, [um [$box yMax]]) - max($y0, [um [$box yMin]])}]
        if {$dx > 0 && $dy > 0} {
            set row_area($name) [expr {$row_area($name) + $dx * $dy}]
        }
    }
}
foreach region $regions {
    if {[lindex $region 5] && $row_area([lindex $region 0]) == 0} {
        stop "region [lindex $region 0] has no rows"
    }
}

# cells by region and unit
# A unit is the first level of the instance name, the second inside the crossbar and the distributor. Cells
# that the flow adds at the top level have no hierarchy and are grouped by the step that added them.
proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] .]
    if {[llength $parts] > 2 && [lindex $parts 0] in {u_crossbar u_distributor}} {
        return [join [lrange $parts 0 1] .]
    } elseif {[llength $parts] > 1} {
        return [lindex $parts 0]
    }
    foreach {pattern group} {
        {^(clkbuf|clkload|clkinv|ram_clock_buffer)|_clock_trim$} "clock tree"
        {^(rebuffer|load_slew|fanout|max_length|hold|split|wire|input|output)[0-9]} "repair buffers"
        {^remap[0-9]} "repair logic" {^result_buffer_} "result buffers" {^(TAP|PHY)_} taps
    } {
        if {[regexp $pattern $name]} {
            return $group
        }
    }
    return lfx_top
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [region_at {*}[middle_of [$inst getBBox]]]
    if {$name eq ""} {
        stop "cell [$inst getName] lies outside every region"
    }
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set unit [unit_of [$inst getName]]
    incr cells($name)
    set area($name) [expr {$area($name) + $size}]
    dict incr unit_cells($name) $unit
    set unit_area($name,$unit) [expr {([info exists unit_area($name,$unit)] ? $unit_area($name,$unit) : 0) + $size}]
}

# nets crossing the tile rows and the middle of the die
# A net is counted on a line when it has pins on both sides. Its bus is judged from its driver, traced back
# through buffers and inverters, and from its loads beyond the line, traced forward the same way.
proc is_buffer {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc pin_name {iterm} { string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        return [middle_of [$inst getBBox]]
    }
    lassign [middle_of [$iterm getBBox]] x y
    # tile pins count at the tile edge that faces their strip
    if {[[$inst getMaster] getName] eq "lfx_tile"} {
        lassign [lmap side {yMin yMax} {um [[$inst getBBox] $side]}] low high
        set y [expr {abs($y - $high) < abs($y - $low) ? $high : $low}]
    }
    list $x $y
}
proc source_of {net} {
    for {set step 0} {$step < 64} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] ? "port:[[lindex [$net getBTerms] 0] getName]" : "none"}]
        } elseif {![is_buffer [$driver getInst]]} {
            return [pin_name $driver]
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return none
}
proc sinks_of {iterm} {
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
        return [list [pin_name $iterm]]
    } elseif {[info exists ::sinks_seen($inst)]} {
        return $::sinks_seen($inst)
    }
    set ::sinks_seen($inst) {}
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [llength $found] < 16} {
                lappend found {*}[sinks_of $load]
            }
        }
        lappend found {*}[lmap bterm [[$output getNet] getBTerms] {string cat port: [$bterm getName]}]
    }
    set ::sinks_seen($inst) $found
}

# Cells that repair rebuilt, and the top's own gates, are counted to the unit most common among the cells
# that drive them and that they drive.
proc pin_unit {pin} {
    if {[string match port:* $pin]} {
        return port
    }
    set name [lindex [split $pin /] 0]
    set unit [unit_of $name]
    if {$unit ne "repair logic" && ($unit ne "lfx_top" || ![regexp {^_[0-9]+_$} $name])} {
        return $unit
    } elseif {![info exists ::unit_guess($name)]} {
        set ::unit_guess($name) $unit
        set around {}
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            } elseif {[$iterm isOutputSignal]} {
                foreach load [lsearch -all -inline -not -exact [$net getITerms] $iterm] {
                    lappend around {*}[lmap sink [sinks_of $load] {pin_unit $sink}]
                }
            } else {
                lappend around [pin_unit [source_of $net]]
            }
        }
        set counts {}
        foreach neighbour [lsearch -all -inline -not -regexp $around {^(repair logic|lfx_top|port|none)$}] {
            dict incr counts $neighbour
        }
        if {[dict size $counts]} {
            set ::unit_guess($name) [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        }
    }
    return $::unit_guess($name)
}
proc any_of {items pattern} { expr {[lsearch -regexp $items $pattern] >= 0} }
proc bus_of {net source sinks} {
    set from [pin_unit $source]
    set to [lsort -unique [lmap sink $sinks {pin_unit $sink}]]
    set pins [lmap sink $sinks {lindex [split [string map {port: {}} $sink] /] end}]
    set names [join [concat [list $source] $sinks]]
    set known [lsort -unique [lsearch -all -inline -not -regexp [concat [list $from] $to] {^(repair logic|none)$}]]
    set writer {^(u_distributor.*|u_write_mid)$}
    set scan_pins {^(SI|SE|scan_in.*|scan_en|scan_out.*)$}
    if {[$net getSigType] eq "CLOCK" || [regexp {/GCLK$|^port:h?clk$} $source] || [any_of $pins {^(CLK|clk)$}]} {
        return clock
    } elseif {[regexp {^port:scan_|/scan_out\[} $source]
              || ([llength $pins] && ![llength [lsearch -all -not -regexp $pins $scan_pins]])} {
        return scan
    } elseif {$from in {u_rst_sync u_rst_tree} || [regexp {^port:(rst_n|hresetn)$} $source]} {
        return reset
    } elseif {[any_of $known {^(u_cfg_bus|u_csr|u_ahb)$}]
              || [regexp {/cfg_|port:ahb_|(^| )(enable_q|field_type_q|record_done|[a-z_]+_idle_q)\W} $names]} {
        return configuration
    } elseif {[llength $known] == 1 && $known ne "port"} {
        return "within a unit"
    } elseif {[regexp {port:[sm]_axis_} $names]} {
        return "stream ports"
    } elseif {[string match u_crossbar.g_lane* $from] && [any_of $to {^u_crossbar.u_(packer|compactor)$}]} {
        return "lane outputs"
    } elseif {([regexp $writer $from] && [any_of $to {^(u_lbuf_[0-7]|u_write_mid|u_order)$}])
              || ([regexp {^(u_lbuf_[0-7]|u_order|u_write_mid)$} $from] && [any_of $to $writer])} {
        return write
    } elseif {[regexp {head} $names]} {
        return heads
    } elseif {[regexp {/rd_out\[|(^| )return_(west|east)\W} $names] || [any_of $known {^u_read_(west|stage_west|east)$}]} {
        return "read data"
    } elseif {[regexp {u_tile_[0-7]/(res_|line_)} $names]} {
        return "tile line and result"
    }
    return other
}
proc side {value low high} { expr {$value <= $low ? "low" : $value >= $high ? "high" : ""} }
set lines [list "top row" $top_y0 $top_y1 "bottom row" $bottom_y0 $bottom_y1 middle $middle_x $middle_x]
set buses {write "read data" heads "lane outputs" configuration scan reset clock "stream ports"
           "tile line and result" "within a unit" other}
foreach {line low high} $lines {
    foreach bus $buses {
        foreach place {all west over east north south} {
            set crossing($line,$bus,$place) 0
        }
    }
}
set other_pairs {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set points {}
    set driver_point {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set port [string match *dbBTerm* $term]
        set point [expr {$port ? [middle_of [$term getBBox]] : [pin_point $term]}]
        lappend points [list $point $term $port]
        if {$port ? [$term getIoType] eq "INPUT" : [$term isOutputSignal]} {
            set driver_point $point
        }
    }
    set xs [lmap entry $points {lindex $entry 0 0}]
    set ys [lmap entry $points {lindex $entry 0 1}]
    foreach {line low high} $lines {
        set axis [expr {$line eq "middle" ? 0 : 1}]
        set sides {}
        foreach entry $points {
            set where [side [lindex $entry 0 $axis] $low $high]
            if {$where ne ""} {
                dict lappend sides $where $entry
            }
        }
        if {[dict size $sides] < 2} continue
        set driver_side [expr {[llength $driver_point] ? [side [lindex $driver_point $axis] $low $high] : ""}]
        set far [expr {$driver_side eq "low" ? [dict get $sides high] : $driver_side eq "high"
                       ? [dict get $sides low] : [concat {*}[dict values $sides]]}]
        set sinks {}
        foreach entry $far {
            lassign $entry point term port
            if {$port} {
                lappend sinks port:[$term getName]
            } elseif {[$term isInputSignal]} {
                lappend sinks {*}[sinks_of $term]
            }
        }
        set source [source_of $net]
        set bus [bus_of $net $source $sinks]
        if {$line eq "middle"} {
            set place [expr {[tcl::mathfunc::min {*}$ys] >= $top_y1 ? "north"
                             : [tcl::mathfunc::max {*}$ys] <= $bottom_y0 ? "south" : "over"}]
        } else {
            set place [expr {[tcl::mathfunc::min {*}$xs] < $array_x0 ? "west"
                             : [tcl::mathfunc::max {*}$xs] > $array_x1 ? "east" : "over"}]
        }
        incr crossing($line,$bus,all)
        incr crossing($line,$bus,$place)
        if {$bus eq "other"} {
            set units [join [lsort -unique [lmap sink $sinks {pin_unit $sink}]] {, }]
            dict incr other_pairs [list $line [pin_unit $source] $units]
        }
    }
}
foreach {line low high} $lines {
    if {![tcl::mathop::+ {*}[lmap bus $buses {set crossing($line,$bus,all)}]]} {
        stop "no net crosses the $line, so its pins cannot have been read"
    }
}

# power grid share of the tracks
# A supply shape blocks every track of its layer that would come closer to it than the layer's spacing. Wide
# straps need more spacing than that, so their share is if anything a little low. A track is cut where any
# shape blocks it, which for the via stacks is a short length on many tracks.
set grid_layers {M2 M3 M4 M5 M6 M7}
set via_boxes {}
foreach name {VDD VSS} {
    set supply [$block findNet $name]
    foreach swire [expr {$supply eq "NULL" ? {} : [$supply getSWires]}] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend grid_shapes([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {![dict exists $via_boxes $via]} {
                dict set via_boxes $via [lmap shape [$via getBoxes] {
                    list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }]
            }
            lassign [$box getViaXY] x y
            foreach shape [dict get $via_boxes $via] {
                lassign $shape layer x0 y0 x1 y1
                lappend grid_shapes($layer) [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
            }
        }
    }
}
foreach layer_name $grid_layers {
    if {![info exists grid_shapes($layer_name)]} {
        stop "VDD and VSS have no shape on $layer_name"
    }
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set track_grid [$block findTrackGrid $layer]
    set tracks [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    array unset spans
    foreach shape $grid_shapes($layer_name) {
        lassign [expr {$horizontal ? [lmap index {1 0 3 2} {lindex $shape $index}] : $shape}] across0 along0 across1 along1
        set index [expr {[lsearch -sorted -integer -bisect $tracks [expr {$across0 - $reach}]] + 1}]
        for {} {$index < [llength $tracks] && [lindex $tracks $index] < $across1 + $reach} {incr index} {
            lappend spans($index) [list $along0 $along1]
        }
    }
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        set bounds [expr {$horizontal ? [list $y0 $x0 $y1 $x1] : [list $x0 $y0 $x1 $y1]}]
        lassign [lmap value $bounds {expr {round($value * $dbu)}}] across0 along0 across1 along1
        set first [expr {[lsearch -sorted -integer -bisect $tracks [expr {$across0 - 1}]] + 1}]
        set last [lsearch -sorted -integer -bisect $tracks [expr {$across1 - 1}]]
        if {$last < $first} {
            stop "region $name has no $layer_name tracks"
        }
        set taken 0
        set cut 0
        for {set index $first} {$index <= $last} {incr index} {
            set reached $along0
            foreach span [lsort -integer -index 0 [expr {[info exists spans($index)] ? $spans($index) : {}}]] {
                set start [expr {max([lindex $span 0], $reached)}]
                set end [expr {min([lindex $span 1], $along1)}]
                if {$end > $start} {
                    incr taken [expr {$end - $start}]
                    set reached $end
                }
            }
            incr cut [expr {$reached > $along0}]
        }
        set grid_length($name,$layer_name) [expr {100.0 * $taken / ($last - $first + 1) / ($along1 - $along0)}]
        set grid_cut($name,$layer_name) [expr {100.0 * $cut / ($last - $first + 1)}]
    }
}

# global route
# The router keeps its usage and capacity for every gcell and layer in the database's gcell grid. Its usage
# also counts what blocks a gcell and the reserve of the layer adjustment, so a second route that leaves out
# every signal net (skipping nets of fanout above 0) gives the blocked part alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_bottom-$routing_top $routing_adjustment
proc gcell_sums {kind} {
    set grid [$::block getGCellGrid]
    if {$grid eq "NULL"} {
        stop "the database holds no gcell grid after the global route"
    }
    set columns [concat [lmap x [$grid getGridX] {um $x}] [um [[$::block getDieArea] xMax]]]
    set lines [concat [lmap y [$grid getGridY] {um $y}] [um [[$::block getDieArea] yMax]]]
    set ::route($kind) "[llength $columns] by [llength $lines]"
    foreach layer_name $::grid_layers {
        set layer [$::tech findLayer $layer_name]
        foreach name $::names {
            foreach field {capacity usage over} {
                set ::route($kind,$field,$name,$layer_name) 0
            }
        }
        for {set column 0} {$column < [llength $columns] - 1} {incr column} {
            set x [expr {([lindex $columns $column] + [lindex $columns $column+1]) / 2}]
            for {set line 0} {$line < [llength $lines] - 1} {incr line} {
                set name [region_at $x [expr {([lindex $lines $line] + [lindex $lines $line+1]) / 2}]]
                if {$name eq ""} continue
                set capacity [$grid getCapacity $layer $column $line]
                set usage [$grid getUsage $layer $column $line]
                set key $kind,capacity,$name,$layer_name
                set ::route($key) [expr {$::route($key) + $capacity}]
                set key $kind,usage,$name,$layer_name
                set ::route($key) [expr {$::route($key) + $usage}]
                incr ::route($kind,over,$name,$layer_name) [expr {$usage > $capacity}]
            }
        }
        if {[tcl::mathop::+ {*}[lmap name $::names {set ::route($kind,capacity,$name,$layer_name)}]] <= 0} {
            stop "the router gives no capacity on $layer_name"
        }
    }
}
set held [expr {[$block getGCellGrid] ne "NULL"}]
if {!$held} {
    if {[any_of [lmap inst [$block getInsts] {$inst getName}] {^clkbuf_}]} {
        set_propagated_clock [all_clocks]
    }
    global_route -allow_congestion
}
gcell_sums routed
global_route -allow_congestion -skip_large_fanout_nets 0
gcell_sums blocked
if {$route(routed) ne $route(blocked)} {
    stop "the two routes have gcell grids of $route(routed) and $route(blocked)"
}

# report
# Each table is printed as text and written as a list table.
set text [list "regions of lfx_top in $::env(INPUT), [expr {$held ? "with its own global route" : "routed globally here"}]"]
set rst [list "Regions of lfx_top" "==================" "" \
    "Written by scripts/region_report.tcl from [file tail $::env(INPUT)]." ""]
proc table {title header rows {note ""}} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    lappend ::text "" $title {*}[expr {$note ne "" ? [list $note] : {}}]
    foreach row [linsert $rows 0 $header] {
        lappend ::text [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
    }
    lappend ::rst $title [string repeat - [string length $title]] "" {*}[expr {$note ne "" ? [list $note ""] : {}}]
    lappend ::rst ".. list-table::" "   :header-rows: 1" ""
    foreach row [linsert $rows 0 $header] {
        lappend ::rst "   * - [lindex $row 0]" {*}[lmap cell [lrange $row 1 end] {string cat "     - " $cell}]
    }
    lappend ::rst ""
}
proc percent {part whole} { expr {$whole > 0 ? 100.0 * $part / $whole : 0.0} }

set rows {}
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set density [expr {$row_area($name) > 0 ? [format %.1f%% [percent $area($name) $row_area($name)]] : "no rows"}]
    lappend rows [list $name [format "%.2f, %.2f to %.2f, %.2f" $x0 $y0 $x1 $y1] [format %.0f $row_area($name)] \
        $cells($name) [format %.1f $area($name)] $density]
}
table "Cells and density" {Region {Box (um)} {Row area (um2)} Cells {Cell area (um2)} Density} $rows \
    "Density is the cell area, taps included, over the row area."

set rows {}
foreach name $names {
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $unit_cells($name)] {
        lappend rows [list $name $unit $count [format %.1f $unit_area($name,$unit)]]
    }
}
table "Cells by unit" {Region Unit Cells {Cell area (um2)}} $rows

set rows {}
set ranking {}
foreach name $names {
    foreach layer_name $grid_layers {
        set capacity $route(routed,capacity,$name,$layer_name)
        set usage $route(routed,usage,$name,$layer_name)
        set blocked $route(blocked,usage,$name,$layer_name)
        set of_free [percent [expr {$usage - $blocked}] [expr {$capacity - $blocked}]]
        set of_all [percent $usage $capacity]
        set share($name,$layer_name) [format "%.0f%% (%.0f%%)" $of_free $of_all]
        set direction [string index [[$tech findLayer $layer_name] getDirection] 0]
        lappend rows [list $name $layer_name $direction [format %.0f $capacity] [format %.0f $blocked] \
            [format %.0f [expr {$usage - $blocked}]] [format %.1f%% $of_free] [format %.1f%% $of_all] \
            $route(routed,over,$name,$layer_name)]
        if {$capacity - $blocked >= 0.1 * $capacity} {
            lappend ranking [list $of_free "$name $layer_name" [format "%.1f%% of free, %.1f%% of all" $of_free $of_all]]
        }
    }
}
table "Global route by region and layer" {Region Layer Direction Capacity Blocked Signal {Of free} {Of all}
    {Gcells over}} $rows "Tracks summed over the gcells. Blocked is the usage of a route without signal nets,\
    which holds the reserve of the layer adjustment, and signal is the rest of the usage."
table "Global route demand" [concat Region $grid_layers] [lmap name $names {
    concat $name [lmap layer_name $grid_layers {set share($name,$layer_name)}]
}] "Signal usage over the tracks left free, and in brackets all usage over all tracks."
table "Highest signal shares" {{Region and layer} Share} [lmap entry [lrange [lsort -real -decreasing -index 0 $ranking] 0 9] {
    lrange $entry 1 2
}] "Among regions and layers with at least a tenth of their tracks free."
table "Power grid share of the tracks" [concat Region $grid_layers] [lmap name $names {
    concat $name [lmap layer_name $grid_layers {format "%.1f%% (%.0f%%)" $grid_length($name,$layer_name) $grid_cut($name,$layer_name)}]
}] "Blocked track length over all track length, and in brackets the share of tracks cut at least once."

foreach {line low high} $lines {
    set places [expr {$line eq "middle" ? {north south over} : {west over east}}]
    set rows [lmap bus $buses {concat [list $bus] [lmap place [concat all $places] {set crossing($line,$bus,$place)}]}]
    lappend rows [concat total [lmap place [concat all $places] {
        tcl::mathop::+ {*}[lmap bus $buses {set crossing($line,$bus,$place)}]
    }]]
    if {$line eq "middle"} {
        table "Nets crossing the middle" {Bus All {North strip only} {South strip only} Elsewhere} $rows \
            [format "Pins on both sides of x = %.2f um." $middle_x]
    } else {
        table "Nets crossing the $line" {Bus All {A pin at the west end} {Over the row} {A pin at the east end}} $rows \
            [format "Pins at or above y = %.2f um and at or below %.2f um." $high $low]
    }
}
table "Nets counted as other" {Line Driver {Far loads} Nets} [lmap {pair count} \
    [lsort -stride 2 -index 1 -integer -decreasing $other_pairs] {concat $pair $count}]

set base [expr {[info exists ::env(REGIONS)] ? $::env(REGIONS) : "$::env(REPORTS)/regions"}]
file mkdir [file dirname $base]
foreach {suffix content} [list txt $text rst $rst] {
    set file [open $base.$suffix w]
    puts $file [join $content \n]
    close $file
}
puts [join $text \n]
puts "region_report: wrote $base.txt and $base.rst"
