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
set ram_w [um [$ram_master getWidth]]
set ram_h [um [$ram_master getHeight]]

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

# wires that must pass the tiles
# Tile signals keep to M5, so over a tile the top has M6 for east-west wires and M7 for north-south ones.
# The cells of the strips and the middle channel reach M6 over the tile rows beside them. A tile's own
# buses run in its strip, and the nets between the west and east groups of units cross the middle of the
# array. The estimate below counts the strips' and the middle channel's tracks alone.
set tile_wires 0
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && ![regexp {^(scan_|clk$|rst_n$)} [$mterm getName]]} {
        incr tile_wires
    }
}
set side_of {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_(tile|lbuf)_([0-7])\M} $name -> kind index]} {
        dict set side_of $inst [expr {$index % 4 < 2 ? "west" : "east"}]
    } elseif {[regexp $west_units $name]} {
        dict set side_of $inst west
    } elseif {[regexp $east_units $name]} {
        dict set side_of $inst east
    }
}
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set sides {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $side_of $inst]} {
            dict set sides [dict get $side_of $inst] 1
        }
    }
    if {[dict size $sides] == 2} {
        incr crossing
    }
}
set tech [$db getTech]
set track_density 0.0
foreach layer $bus_layers {
    set track_density [expr {$track_density + 1.0 / [um [[$tech findLayer $layer] getPitch]]}]
}
set track_density [expr {$track_density * (1 - $routing_adjustment)}]

# outline
# The tile pitch is a whole number of M7 strap pitches. Every east-west wire must pass the tiles in the strips
# or the middle channel, so the SRAM columns at the two ends keep only the gaps that their pin wires need, the
# middle channel takes the channel limit, and utilization then sets the core height, whose rest beyond the
# tile rows goes to the two strips.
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
set array_w [expr {3 * $tile_pitch + $tile_w}]
set end_w [expr {ceil((2 * $ram_w + 2 * $ram_gap_min) / $tile_grid) * $tile_grid}]
set ram_gap [expr {($end_w - 2 * $ram_w) / 2}]
set middle_channel [expr {floor($channel_max / $row_h) * $row_h}]
set free_needed [expr {($cell_area + $ram_area) / $utilization}]
set core_h_needed [expr {($free_needed + 8 * $tile_w * $tile_h) / ($array_w + 2 * $end_w)}]
set strip_height [expr {round(($core_h_needed - 2 * $tile_h - $middle_channel) / 2 / $row_h) * $row_h}]
if {$strip_height < $ram_h - $tile_h} {
    error "floorplan: strips of $strip_height um leave no room for an SRAM beside a tile row"
}
set core_h [expr {2 * $tile_h + $middle_channel + 2 * $strip_height}]
set core_w [expr {$array_w + 2 * $end_w}]
puts [format "floorplan: outline at %.0f%% utilization: core %.3f x %.3f, strips %.3f" \
    [expr {100 * $utilization}] $core_w $core_h $strip_height]

# held outline
# The outline is derived once at each RTL freeze and then held, so later netlists change the utilization,
# not the die. DERIVE_OUTLINE=1 takes the derived one instead, to be copied into the settings.
set derive [expr {[info exists ::env(DERIVE_OUTLINE)] && $::env(DERIVE_OUTLINE)}]
if {!$derive && [llength $core_outline]} {
    lassign $core_outline held_w held_h
    if {abs($held_w - $core_w) > 1e-3} {
        error "floorplan: the held core width $held_w differs from the tile array's $core_w"
    }
    set strip_height [expr {($held_h - 2 * $tile_h - $middle_channel) / 2}]
    if {abs($strip_height / $row_h - round($strip_height / $row_h)) > 1e-6 || $strip_height < $ram_h - $tile_h} {
        error "floorplan: the held core height $held_h leaves strips of $strip_height um"
    }
    set core_h $held_h
    puts [format "floorplan: held outline: core %.3f x %.3f, strips %.3f" $core_w $core_h $strip_height]
} else {
    puts [format "floorplan: derived outline for the settings: set core_outline {%.3f %.3f}" $core_w $core_h]
}
set margin_x [expr {round($die_margin / $tile_grid) * $tile_grid}]
set margin_y [expr {round($die_margin / $row_h) * $row_h}]
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
set share [expr {($cell_area + $ram_area) / ($core_w * $core_h - 8 * $tile_w * $tile_h)}]
puts [format "floorplan: cells %.0f um2 with scan, SRAMs %.0f um2, core %.3f x %.3f, die %.3f x %.3f" \
    $cell_area $ram_area $core_w $core_h $die_w $die_h]
puts [format "floorplan: tile pitch %.3f, channels %.3f, M7 strap pitch %.3f" \
    $tile_pitch [expr {$tile_pitch - $tile_w}] $strap_pitch]
puts [format "floorplan: strips %.3f, middle channel %.3f, SRAM columns %.3f with gaps %.3f, utilization %.1f%%" \
    $strip_height $middle_channel $end_w $ram_gap [expr {100 * $share}]]
puts [format "floorplan: %d tile wires, %d crossing nets, %.1f tracks/um on %s; strip cut %.0f%% full, middle %.0f%% full" \
    $tile_wires $crossing $track_density [join $bus_layers /] \
    [expr {100 * 2 * $tile_wires / ($strip_height * $track_density)}] \
    [expr {100 * $crossing / ($middle_channel * $track_density)}]]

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
set core_x1 [um [$core xMax]]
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
set array_x0 [expr {$core_x0 + $end_w}]
set bottom_y [snap [expr {$core_y0 + $strip_height}] $row_h]
set top_y [snap [expr {$bottom_y + $tile_h + $middle_channel}] $row_h]
dict for {index inst} $tiles {
    set x [expr {$array_x0 + ($index % 4) * $tile_pitch}]
    if {$index < 4} {
        place_macro $inst $x $top_y R0
    } else {
        place_macro $inst $x $bottom_y MX
    }
}

source flow/lfx_top/macros.tcl

# keep-outs
# The corner keep-out of every tile takes no top cell and no top wire below M7.
set keepout_layers {M1 M2 M3 M4 M5 M6}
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

# The rows left in the gaps beside the SRAMs and in the channels between tiles go, with their taps. The gaps
# carry only the SRAM pin wires, and the channels the wires between the strips and the middle channel on M3,
# M5 and M7, whose tracks the cells placed there had taken.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        dict lappend taps [lindex [$inst getLocation] 1] $inst
    }
}
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    if {$x1 - $x0 < $channel_max} {
        if {[dict exists $taps [$box yMin]]} {
            set kept {}
            foreach inst [dict get $taps [$box yMin]] {
                set x [lindex [$inst getLocation] 0]
                if {$x >= [$box xMin] && $x < [$box xMax]} {
                    odb::dbInst_destroy $inst
                } else {
                    lappend kept $inst
                }
            }
            dict set taps [$box yMin] $kept
        }
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: $removed rows removed beside the SRAMs and between tiles"

# pins by interface
# The streams enter and leave over the whole band between the upper and lower SRAMs, which holds the middle
# channel and the group read ports. AHB-Lite is on the south edge and the scan ports take the north edge.
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend found [get_full_name $port]
        }
    }
    return $found
}
set sided {}
dict for {side patterns} $pin_sides {
    dict set ports $side [ports_matching $patterns]
    lappend sided {*}[dict get $ports $side]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $sided} {
        error "floorplan: port [$bterm getName] has no side"
    }
}
set band_y0 [tcl::mathfunc::max {*}[lmap index {4 5 6 7} {um [[[dict get $rams $index] getBBox] yMax]}]]
set band_y1 [tcl::mathfunc::min {*}[lmap index {0 1 2 3} {um [[[dict get $rams $index] getBBox] yMin]}]]
set band "$band_y0-$band_y1"
set_io_pin_constraint -region left:$band -pin_names [dict get $ports left]
set_io_pin_constraint -region right:$band -pin_names [dict get $ports right]
set_io_pin_constraint -region bottom:* -pin_names [dict get $ports bottom]
set_io_pin_constraint -region top:* -pin_names [dict get $ports top]
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layer_v -corner_avoidance 4 -min_distance 1 -min_distance_in_tracks

# clock pin
# clk enters at the middle of the north edge, above the channel between the middle tiles, so that the tree's
# first split can stand at the centre of the die. place_pin fixes it there, so later pin placement keeps it.
place_pin -pin_name clk -layer $pin_layer_v -force_to_die_boundary -location [list [expr {$die_w / 2.0}] $die_h]

source flow/lfx_top/regions.tcl

report_design_area
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
