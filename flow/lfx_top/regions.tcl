# unit regions
# Every unit of the data flow gets a region, sized from its cells with scan flops at the region density. A
# region in a strip starts at the end of the strip that its settings name, after the regions listed before it
# on that end, and takes the strip's full height. A band region takes the band between the SRAM rows at its end
# of the die, a middle region the middle channel from its end of the tile array inward, and the centre region
# the middle channel at the middle of the die. With region_fences set, each region becomes a fence for global
# placement, and the middle channel outside its regions is kept to middle_density. A region marked reserve
# keeps its place and its row in the table but gets no fence. The region table and the wires that must cross
# each region's edges are printed either way.
set region_block [ord::get_db_block]
set region_dbu [$region_block getDbUnitsPerMicron]
proc region_um {value} { expr {double($value) / $::region_dbu} }
proc region_dbu {value} { expr {int(round($value * $::region_dbu))} }

# macros and edges
set region_tiles {}
set region_rams {}
foreach inst [$region_block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_tile_([0-7])$} $name -> index]} {
        dict set region_tiles $index [$inst getBBox]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^u_lbuf_([0-7])\W.*u_ram} $name -> index]} {
        dict set region_rams $index [$inst getBBox]
    }
}
if {[dict size $region_tiles] != 8 || [dict size $region_rams] != 8} {
    error "regions: found [dict size $region_tiles] tiles and [dict size $region_rams] SRAMs, expected 8 of each"
}
set region_core [$region_block getCoreArea]
set region_site_w [region_um [[[lindex [$region_block getRows] 0] getSite] getWidth]]
set array_x0 [region_um [[dict get $region_tiles 0] xMin]]
set array_x1 [region_um [[dict get $region_tiles 3] xMax]]
set strip_box(north) [list $array_x0 [region_um [[dict get $region_tiles 0] yMax]] $array_x1 [region_um [$region_core yMax]]]
set strip_box(south) [list $array_x0 [region_um [$region_core yMin]] $array_x1 [region_um [[dict get $region_tiles 4] yMin]]]
set middle_y0 [region_um [[dict get $region_tiles 4] yMax]]
set middle_y1 [region_um [[dict get $region_tiles 0] yMin]]
set band_y0 [tcl::mathfunc::max {*}[lmap index {4 5 6 7} {region_um [[dict get $region_rams $index] yMax]}]]
set band_y1 [tcl::mathfunc::min {*}[lmap index {0 1 2 3} {region_um [[dict get $region_rams $index] yMin]}]]
set band_box(west) [list [region_um [$region_core xMin]] $band_y0 $array_x0 $band_y1]
set band_box(east) [list $array_x1 $band_y0 [region_um [$region_core xMax]] $band_y1]
set die_centre [expr {([region_um [[dict get $region_tiles 1] xMax]] + [region_um [[dict get $region_tiles 2] xMin]]) / 2}]

# row area inside a box
proc region_rows {box} {
    lassign $box x0 y0 x1 y1
    set free 0.0
    foreach row [$::region_block getRows] {
        set shape [$row getBBox]
        set dx [expr {min($x1, [region_um [$shape xMax]]) - max($x0, [region_um [$shape xMin]])}]
        set dy [expr {min($y1, [region_um [$shape yMax]]) - max($y0, [region_um [$shape yMin]])}]
        if {$dx > 0 && $dy > 0} {
            set free [expr {$free + $dx * $dy}]
        }
    }
    return $free
}

# members by name, with each flop's scan twin
set region_of {}
set region_area {}
set region_members {}
foreach spec $unit_regions {
    lassign $spec name pattern
    dict set region_area $name 0.0
    dict set region_members $name {}
}
foreach inst [$region_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set inst_name [$inst getName]
    foreach spec $unit_regions {
        lassign $spec name pattern
        if {![regexp $pattern $inst_name]} continue
        if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> drive suffix]} {
            set twin [[ord::get_db] findMaster ${scan_twin_prefix}x${drive}_$suffix]
            if {$twin ne "NULL"} {
                set master $twin
            }
        }
        dict set region_of $inst $name
        dict lappend region_members $name $inst
        dict set region_area $name [expr {[dict get $region_area $name] + [region_um [$master getWidth]] * [region_um [$master getHeight]]}]
        break
    }
}

# boxes
set region_boxes {}
array set strip_used {north,west 0.0 north,east 0.0 south,west 0.0 south,east 0.0}
array set middle_used {west 0.0 east 0.0}
foreach spec $unit_regions {
    lassign $spec name pattern place end
    set area [dict get $region_area $name]
    if {$area == 0} {
        error "regions: no cell matches $pattern for region $name"
    }
    switch $place {
        north - south {
            lassign $strip_box($place) sx0 sy0 sx1 sy1
            set start $strip_used($place,$end)
            set length 0.0
            while 1 {
                set length [expr {$length + 8 * $region_site_w}]
                set box [expr {$end eq "west" ? [list [expr {$sx0 + $start}] $sy0 [expr {$sx0 + $start + $length}] $sy1]
                                              : [list [expr {$sx1 - $start - $length}] $sy0 [expr {$sx1 - $start}] $sy1]}]
                if {[region_rows $box] * $region_density >= $area} break
                if {$start + $length > $sx1 - $sx0} {
                    error "regions: $name does not fit the $place strip"
                }
            }
            set strip_used($place,$end) [expr {$start + $length}]
        }
        band {
            set box $band_box($end)
        }
        middle {
            set start $middle_used($end)
            set length 0.0
            while 1 {
                set length [expr {$length + 8 * $region_site_w}]
                set box [expr {$end eq "west" ? [list [expr {$array_x0 + $start}] $middle_y0 [expr {$array_x0 + $start + $length}] $middle_y1]
                                              : [list [expr {$array_x1 - $start - $length}] $middle_y0 [expr {$array_x1 - $start}] $middle_y1]}]
                if {[region_rows $box] * $region_density >= $area} break
            }
            set middle_used($end) [expr {$start + $length}]
        }
        centre {
            set half 0.0
            while 1 {
                set half [expr {$half + 4 * $region_site_w}]
                set box [list [expr {$die_centre - $half}] $middle_y0 [expr {$die_centre + $half}] $middle_y1]
                if {[region_rows $box] * $region_density >= $area} break
            }
        }
        default {
            error "regions: $name has no place $place"
        }
    }
    dict set region_boxes $name $box
}
foreach strip {north south} {
    lassign $strip_box($strip) sx0 sy0 sx1 sy1
    if {$strip_used($strip,west) + $strip_used($strip,east) > $sx1 - $sx0} {
        error "regions: the $strip strip's regions overlap"
    }
}

# region table
puts "regions: region                 cells   area um2   box                               rows um2  density"
dict for {name box} $region_boxes {
    set rows [region_rows $box]
    set area [dict get $region_area $name]
    puts [format "regions: %-20s %7d %10.0f   %7.2f %6.2f %7.2f %6.2f %10.0f %7.0f%%" $name \
        [llength [dict get $region_members $name]] $area {*}$box $rows [expr {100 * $area / $rows}]]
}
set free_area 0.0
set free_cells 0
foreach inst [$region_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $region_of $inst] || [$master getType] eq "CORE_WELLTAP"} continue
    incr free_cells
    set free_area [expr {$free_area + [region_um [$master getWidth]] * [region_um [$master getHeight]]}]
}
puts [format "regions: %d cells (%.0f um2) in no region" $free_cells $free_area]

# wires across region edges
# Each net that leaves a region crosses the edge that faces its other pins: a pin of another region counts at
# that region's centre, a macro or port pin where it is, and a cell in no region not at all (its nets are
# counted apart). Tracks are those of the layers that cross the edge in the preferred direction, less the
# global router's adjustment, the grid's M7 straps and the rail joins below M7. Over a tile only M6 and M7 are
# free, and over an SRAM M5 to M7.
set region_tech [[ord::get_db] getTech]
set m7_straps [llength $m7_shifts]
set strap_share [expr {2 * $m7_straps * ($m7_width + 2 * $m7_spacing / 4) / [[odb::dbDoubleProperty_find $region_block m7_strap_pitch] getValue]}]
set join_share [expr {$strap_share / $rail_join_every}]
proc region_tracks {length layers} {
    set tracks 0.0
    foreach layer $layers {
        set pitch [region_um [[$::region_tech findLayer $layer] getPitch]]
        set share [expr {1 - $::routing_adjustment}]
        if {$layer eq "M7"} {
            set share [expr {$share * (1 - $::strap_share)}]
        } elseif {$layer in {M3 M5}} {
            set share [expr {$share * (1 - $::join_share)}]
        }
        set tracks [expr {$tracks + $length / $pitch * $share}]
    }
    return $tracks
}
proc region_point_inside {box x y} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}
proc region_beyond {x y} {
    # what lies just beyond an edge point: a macro's free layers, the die's edge, or rows
    foreach inst [$::region_block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        if {[region_point_inside [list [region_um [$box xMin]] [region_um [$box yMin]] [region_um [$box xMax]] [region_um [$box yMax]]] $x $y]} {
            return [expr {[$master getName] eq "lfx_tile" ? "tile" : "ram"}]
        }
    }
    if {![region_point_inside [list [region_um [$::region_core xMin]] [region_um [$::region_core yMin]] [region_um [$::region_core xMax]] [region_um [$::region_core yMax]]] $x $y]} {
        return edge
    }
    return rows
}
set centres {}
dict for {name box} $region_boxes {
    lassign $box x0 y0 x1 y1
    dict set centres $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set crossings {}
set unplaced {}
set column_wires {}
set region_reach 1.5
# ports lie on the die's edge, outside the core
set region_port_reach 3.0
set column_cut(north) [expr {([region_um [[dict get $region_tiles 0] yMin]] + [region_um [[dict get $region_tiles 0] yMax]]) / 2}]
set column_cut(south) [expr {([region_um [[dict get $region_tiles 4] yMin]] + [region_um [[dict get $region_tiles 4] yMax]]) / 2}]
# a net counts at an end column if a pin lies within it or the first 20 um of the array beside it
set column_reach(west) [expr {$array_x0 + 20}]
set column_reach(east) [expr {$array_x1 - 20}]
foreach net [$region_block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set points {}
    set regions_here {}
    set open 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $region_of $inst]} {
            set name [dict get $region_of $inst]
            dict set regions_here $name 1
            lappend points [list $name {*}[dict get $centres $name]]
        } elseif {[[$inst getMaster] isBlock]} {
            set box [$iterm getBBox]
            set kind [expr {[[$inst getMaster] getName] eq "lfx_tile" ? "tile" : "ram"}]
            lappend points [list $kind [region_um [expr {([$box xMin] + [$box xMax]) / 2}]] [region_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        } else {
            set open 1
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list port [region_um [expr {([$box xMin] + [$box xMax]) / 2}]] [region_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    # nets that pass the upper or lower half of an end column, between its strip and the band
    foreach {end cut} [list west,north $column_cut(north) west,south $column_cut(south) east,north $column_cut(north) east,south $column_cut(south)] {
        lassign [split $end ,] side half
        set above 0
        set below 0
        set at_end 0
        foreach point $points {
            lassign $point other x y
            if {$y > $cut} { set above 1 } else { set below 1 }
            if {($side eq "west" && $x < $column_reach(west)) || ($side eq "east" && $x > $column_reach(east))} {
                set at_end 1
            }
        }
        if {$above && $below && $at_end && !$open} {
            dict incr column_wires $end
        }
    }
    dict for {name -} $regions_here {
        if {$open} {
            dict incr unplaced $name
        }
        lassign [dict get $region_boxes $name] x0 y0 x1 y1
        lassign [dict get $centres $name] cx cy
        set edges {}
        foreach point $points {
            lassign $point other x y
            if {$other eq $name} continue
            # A macro or port pin on the region's edge needs no crossing. An SRAM's pins are reached from the
            # side that faces its column, through the gaps and over the SRAMs.
            set out_x [expr {$x < $x0 - $region_reach ? $x0 - $x : ($x > $x1 + $region_reach ? $x - $x1 : 0)}]
            set out_y [expr {$y < $y0 - $region_reach ? $y0 - $y : ($y > $y1 + $region_reach ? $y - $y1 : 0)}]
            if {$other in {tile ram} && $out_x == 0 && $out_y == 0} continue
            if {$other eq "port" && $out_x <= $region_port_reach && $out_y <= $region_port_reach} continue
            if {$other eq "ram" && $out_x > 0} {
                dict set edges [expr {$x > $x1 ? "east" : "west"}] 1
                continue
            }
            set dx [expr {($x - $cx) / ($x1 - $x0)}]
            set dy [expr {($y - $cy) / ($y1 - $y0)}]
            if {abs($dx) >= abs($dy)} {
                dict set edges [expr {$dx > 0 ? "east" : "west"}] 1
            } else {
                dict set edges [expr {$dy > 0 ? "north" : "south"}] 1
            }
        }
        foreach edge [dict keys $edges] {
            dict incr crossings "$name $edge"
        }
    }
}
set over 0
puts "regions: region               edge   wires  tracks  share   beyond (other nets reach cells in no region)"
dict for {name box} $region_boxes {
    lassign $box x0 y0 x1 y1
    foreach edge {north south west east} {
        set wires [expr {[dict exists $crossings "$name $edge"] ? [dict get $crossings "$name $edge"] : 0}]
        switch $edge {
            north { set length [expr {$x1 - $x0}]; set probe [list [expr {($x0 + $x1) / 2}] [expr {$y1 + 0.5}]] }
            south { set length [expr {$x1 - $x0}]; set probe [list [expr {($x0 + $x1) / 2}] [expr {$y0 - 0.5}]] }
            west  { set length [expr {$y1 - $y0}]; set probe [list [expr {$x0 - 0.5}] [expr {($y0 + $y1) / 2}]] }
            east  { set length [expr {$y1 - $y0}]; set probe [list [expr {$x1 + 0.5}] [expr {($y0 + $y1) / 2}]] }
        }
        set beyond [region_beyond {*}$probe]
        set vertical [expr {$edge in {north south}}]
        switch $beyond {
            edge { set layers {} }
            tile { set layers [expr {$vertical ? {M7} : {M6}}] }
            ram  { set layers [expr {$vertical ? {M5 M7} : {M6}}] }
            rows { set layers [expr {$vertical ? {M3 M5 M7} : {M2 M4 M6}}] }
        }
        set tracks [region_tracks $length $layers]
        if {!$wires && !$tracks} continue
        set share [expr {$tracks > 0 ? 100.0 * $wires / $tracks : 999.0}]
        if {$share > 100 * $region_track_limit} {
            incr over
        }
        puts [format "regions: %-20s %-6s %6d %7.0f %5.0f%%%s  %s" $name $edge $wires $tracks $share \
            [expr {$share > 100 * $region_track_limit ? "!" : " "}] $beyond]
    }
    puts [format "regions: %-20s nets with a pin in no region: %d" $name [expr {[dict exists $unplaced $name] ? [dict get $unplaced $name] : 0}]]
}
# end columns: the SRAMs leave M5 to M7, the gaps beside them M3 to M7
set end_w [expr {$array_x0 - [region_um [$region_core xMin]]}]
set gap_w [expr {$end_w - 2 * [region_um [[dict get $region_rams 0] getDX]]}]
set column_tracks [expr {[region_tracks [expr {$end_w - $gap_w}] {M5 M7}] + [region_tracks $gap_w {M3 M5 M7}]}]
foreach end {west,north west,south east,north east,south} {
    set wires [expr {[dict exists $column_wires $end] ? [dict get $column_wires $end] : 0}]
    set share [expr {100.0 * $wires / $column_tracks}]
    if {$share > 100 * $region_track_limit} {
        incr over
    }
    puts [format "regions: end column %-11s %6d %7.0f %5.0f%%%s  wires past the middle of the tile row beside it" \
        $end $wires $column_tracks $share [expr {$share > 100 * $region_track_limit ? "!" : " "}]]
}
puts [format "regions: %d region edges over %.0f%% of their tracks" $over [expr {100 * $region_track_limit}]]

# fences
if {$region_fences} {
    dict for {name box} $region_boxes {
        if {[lindex [lindex $unit_regions [lsearch -index 0 $unit_regions $name]] 4] eq "reserve"} continue
        set region [odb::dbRegion_create $region_block $name]
        $region setRegionType INCLUSIVE
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [region_dbu $x0] [region_dbu $y0] [region_dbu $x1] [region_dbu $y1]
        set group [odb::dbGroup_create $region $name]
        foreach inst [dict get $region_members $name] {
            $group addInst $inst
        }
    }
    # the middle channel outside its own regions
    if {$middle_density < 1.0} {
        set taken {}
        dict for {name box} $region_boxes {
            lassign $box x0 y0 x1 y1
            if {$y0 >= $middle_y0 - 1e-6 && $y1 <= $middle_y1 + 1e-6} {
                lappend taken [list $x0 $x1]
            }
        }
        set x $array_x0
        foreach span [concat [lsort -real -index 0 $taken] [list [list $array_x1 $array_x1]]] {
            lassign $span x0 x1
            if {$x0 > $x + 1e-6} {
                set blockage [odb::dbBlockage_create $region_block [region_dbu $x] [region_dbu $middle_y0] [region_dbu $x0] [region_dbu $middle_y1]]
                $blockage setSoft
                $blockage setMaxDensity [expr {100 * $middle_density}]
            }
            set x [expr {max($x, $x1)}]
        }
    }
    puts "regions: fences made, middle channel at [expr {round(100 * $middle_density)}]% outside its regions"
}
