source flow/libraries.tcl
source flow/lfx_top/settings.tcl
source flow/lfx_top/views.tcl
read_verilog $::env(INPUT)
link_design lfx_top
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

# macros by name
set tiles {}
set rams {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_tile_([0-7])$} $name -> index]} {
        dict set tiles $index $inst
    } elseif {[[$inst getMaster] isBlock] && [regexp {u_lbuf_([0-7])\W.*u_ram} $name -> index]} {
        dict set rams $index $inst
    }
}
if {[dict size $tiles] != 8 || [dict size $rams] != 8} {
    error "floorplan: found [dict size $tiles] tiles and [dict size $rams] line buffer SRAMs, expected 8 of each"
}
set tile_master [[dict get $tiles 0] getMaster]
set ram_master [[dict get $rams 0] getMaster]
set tile_w [um [$tile_master getWidth]]
set tile_h [um [$tile_master getHeight]]
set ram_long [um [$ram_master getHeight]]
set ram_short [um [$ram_master getWidth]]

# area with scan flops
set site_master [[$db findMaster $tap_cell] getSite]
set site_w [um [$site_master getWidth]]
set row_h [um [$site_master getHeight]]
set cell_area 0.0
set ram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq [$tile_master getName]} continue
    if {[$master isBlock]} {
        set ram_area [expr {$ram_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> drive suffix]} {
        set twin [$db findMaster SDFHx${drive}_$suffix]
        if {$twin ne "NULL"} {
            set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

# outline
# The tile pitch is a whole number of M7 strap pitches, and the side columns are as wide as the channels
# between tiles, so that every column of rows outside the tiles is crossed by the same VDD and VSS pair of M7
# straps. Utilization then sets the height of the SRAM strips.
set tile_grid [expr {8 * $site_w}]
set best {}
for {set steps [expr {int(ceil(($tile_w + $channel_min) / $tile_grid))}]} {$steps * $tile_grid <= $tile_w + $channel_max} {incr steps} {
    set pitch [expr {$steps * $tile_grid}]
    for {set straps 4} {$straps * $m7_pitch / 2 < $pitch} {incr straps} {
        set strap_pitch [expr {$pitch / $straps}]
        if {abs($strap_pitch * 1000 - round($strap_pitch * 1000)) > 1e-6} {
            continue
        }
        set cost [expr {abs($pitch - $tile_w - $channel_target) + abs($strap_pitch - $m7_pitch)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $pitch [expr {round($strap_pitch * 1000) / 1000.0}]]
        }
    }
}
if {![llength $best]} {
    error "floorplan: no tile pitch gives a channel of $channel_min to $channel_max um and a whole number of M7 straps"
}
lassign $best cost tile_pitch strap_pitch
set side [expr {round(($tile_pitch - $tile_w) / $tile_grid) * $tile_grid}]
set core_w [expr {3 * $tile_pitch + $tile_w + 2 * $side}]
set core_w [expr {ceil($core_w / $site_w) * $site_w}]
set free_needed [expr {($cell_area + $ram_area) / $utilization}]
set core_h [expr {($free_needed + 8 * $tile_w * $tile_h) / $core_w}]
set strip_height [expr {max($strip_min, ($core_h - 2 * $tile_h - $middle_channel) / 2)}]
set strip_height [expr {ceil($strip_height / $row_h) * $row_h}]
set core_h [expr {2 * $tile_h + $middle_channel + 2 * $strip_height}]
set core_h [expr {ceil($core_h / $row_h) * $row_h}]
set margin_x [expr {round($die_margin / $site_w) * $site_w}]
set margin_y [expr {round($die_margin / $row_h) * $row_h}]
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2 with scan, SRAMs %.0f um2, core %.3f x %.3f, die %.3f x %.3f" \
    $cell_area $ram_area $core_w $core_h $die_w $die_h]
puts [format "floorplan: M7 strap pitch %.3f" $strap_pitch]
puts [format "floorplan: tile pitch %.3f, channels %.3f, side columns %.3f, strips %.3f, utilization %.1f%%" \
    $tile_pitch [expr {$tile_pitch - $tile_w}] $side $strip_height \
    [expr {100 * ($cell_area + $ram_area) / ($core_w * $core_h - 8 * $tile_w * $tile_h)}]]

initialize_floorplan -site [$site_master getName] \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
source $platform/openRoad/make_tracks.tcl
odb::dbDoubleProperty_create $block m7_strap_pitch $strap_pitch

# core edges
proc snap {value grid} { expr {round($value / $grid) * $grid} }
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]

proc place_macro {inst x y orient} {
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# tiles
# Tiles 0 to 3 form the top row and face north. Tiles 4 to 7 are mirrored so that their pins face south
# and every keep-out lies on the middle channel.
set bottom_y [expr {$core_y0 + $strip_height}]
set top_y [expr {$bottom_y + $tile_h + $middle_channel}]
dict for {index inst} $tiles {
    set column [expr {$index % 4}]
    set x [expr {$core_x0 + $side + $column * $tile_pitch}]
    if {$index < 4} {
        place_macro $inst $x [snap $top_y $row_h] R0
    } else {
        place_macro $inst $x [snap $bottom_y $row_h] MX
    }
}

# line buffer SRAMs
# Each lies along the core edge over its tile, turned so that its pins face the tile across the strip's free band.
# A shift of whole sites puts the pins on M5 tracks.
set m5_pitch 0.048
set m5_offset 0.012
proc on_track_shift {inst} {
    set best 0
    set best_count -1
    for {set step 0} {$step < 8} {incr step} {
        set count 0
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} continue
            set box [$iterm getBBox]
            set center [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] + $step * $::site_w}]
            set phase [expr {fmod($center - $::m5_offset + 1e-6, $::m5_pitch)}]
            if {$phase < 2e-6} { incr count }
        }
        if {$count > $best_count} {
            set best $step
            set best_count $count
        }
    }
    return $best
}
dict for {index inst} $rams {
    set tile [dict get $tiles $index]
    set tile_box [$tile getBBox]
    set center [um [expr {([$tile_box xMin] + [$tile_box xMax]) / 2}]]
    set x [expr {$core_x0 + [snap [expr {$center - $ram_long / 2 - $core_x0}] $site_w]}]
    if {$index < 4} {
        set y [expr {$core_y1 - [snap $ram_short $row_h]}]
        if {$y + $ram_short > $core_y1} { set y [expr {$y - $row_h}] }
        place_macro $inst $x $y R90
    } else {
        place_macro $inst $x $core_y0 MYR90
    }
    set step [on_track_shift $inst]
    place_macro $inst [expr {$x + $step * $site_w}] [um [lindex [$inst getLocation] 1]] [$inst getOrient]
}

# SRAM pins must face their tile
dict for {index inst} $rams {
    set box [$inst getBBox]
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lappend pin_y [um [[$iterm getBBox] yMin]]
    }
    set low [tcl::mathfunc::min {*}$pin_y]
    set high [tcl::mathfunc::max {*}$pin_y]
    set facing [expr {$index < 4 ? abs($low - [um [$box yMin]]) < 0.1 : abs($high - [um [$box yMax]]) < 0.2}]
    if {!$facing || $high - $low > 0.2} {
        error "floorplan: [$inst getName] in [$inst getOrient] does not face its tile"
    }
}

# keep-outs
# The corner keep-out of every tile takes no top cell and no top wire below M7.
set keepout_layers {M1 M2 M3 M4 M5 M6}
set tech [$db getTech]
dict for {index inst} $tiles {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    if {$index < 4} {
        set y0 [um [$box yMin]]
    } else {
        set y0 [expr {[um [$box yMax]] - $keepout_size}]
    }
    set x1 [expr {$x0 + $keepout_size}]
    set y1 [expr {$y0 + $keepout_size}]
    odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    foreach layer $keepout_layers {
        odb::dbObstruction_create $block [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by interface
# Stream input and the main clock enter on the west edge, stream output leaves on the east edge and AHB-Lite
# is on the south edge. The scan ports take the north edge.
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend found [get_full_name $port]
        }
    }
    return $found
}
set west [ports_matching {s_axis_* clk rst_n}]
set east [ports_matching {m_axis_*}]
set south [ports_matching {ahb_* hclk hresetn}]
set north [ports_matching {scan_*}]
set sided [concat $west $east $south $north]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $sided} {
        error "floorplan: port [$bterm getName] has no side"
    }
}
set_io_pin_constraint -region left:* -pin_names $west
set_io_pin_constraint -region right:* -pin_names $east
set_io_pin_constraint -region bottom:* -pin_names $south
set_io_pin_constraint -region top:* -pin_names $north
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

report_design_area
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
