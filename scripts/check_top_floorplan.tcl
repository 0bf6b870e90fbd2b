# Holds the top's placed database to its floorplan, grid and scan targets.
source flow/lfx_top/settings.tcl
read_db $::env(INPUT)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}
proc microns {value} {
    expr {double($value) / $::dbu}
}
proc on_grid {value grid} {
    set steps [expr {$value / $grid}]
    expr {abs($steps - round($steps)) < 1e-3}
}
set site [[$db findMaster $tap_cell] getSite]
set site_w [microns [$site getWidth]]
set row_h [microns [$site getHeight]]

# tiles
# Tiles 0 to 3 are the top row (R0) and 4 to 7 the bottom row (MX), west to east.
set tiles {}
for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_tile_$index]
    if {$inst eq "NULL"} {
        fail "u_tile_$index is missing"
        continue
    }
    dict set tiles $index $inst
    set want [expr {$index < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $want} {
        fail "u_tile_$index is [$inst getOrient], not $want"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "u_tile_$index is not fixed"
    }
}
if {[dict size $tiles] == 8} {
    foreach row {{0 1 2 3} {4 5 6 7}} {
        foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
            set channel [microns [expr {[[[dict get $tiles $right] getBBox] xMin] - [[[dict get $tiles $left] getBBox] xMax]}]]
            if {$channel <= 0 || $channel > $channel_max} {
                fail [format "channel between u_tile_%d and u_tile_%d is %.3f um" $left $right $channel]
            }
        }
    }
    set middle [microns [expr {[[[dict get $tiles 0] getBBox] yMin] - [[[dict get $tiles 4] getBBox] yMax]}]]
    if {$middle <= 0 || $middle > $channel_max} {
        fail [format "middle channel is %.3f um" $middle]
    }
    puts [format "middle channel %.3f um" $middle]
}

# keep-outs on the middle channel
set blocked_layers {M1 M2 M3 M4 M5 M6}
dict for {index inst} $tiles {
    set box [$inst getBBox]
    set size [ord::microns_to_dbu $keepout_size]
    set x0 [$box xMin]
    set y0 [expr {$index < 4 ? [$box yMin] : [$box yMax] - $size}]
    set keepout [list $x0 $y0 [expr {$x0 + $size}] [expr {$y0 + $size}]]
    set covered {}
    foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[$shape xMin] <= [lindex $keepout 0] && [$shape yMin] <= [lindex $keepout 1]
            && [$shape xMax] >= [lindex $keepout 2] && [$shape yMax] >= [lindex $keepout 3]} {
            lappend covered [[$shape getTechLayer] getName]
        }
    }
    foreach layer $blocked_layers {
        if {$layer ni $covered} {
            fail "keep-out of u_tile_$index has no obstruction on $layer"
        }
    }
    set held 0
    foreach blockage [$block getBlockages] {
        set shape [$blockage getBBox]
        if {[$shape xMin] <= [lindex $keepout 0] && [$shape yMin] <= [lindex $keepout 1]
            && [$shape xMax] >= [lindex $keepout 2] && [$shape yMax] >= [lindex $keepout 3]} {
            set held 1
        }
    }
    if {!$held} {
        fail "keep-out of u_tile_$index has no placement blockage"
    }
    dict set keepouts $index $keepout
}
proc overlaps {rect keepout} {
    lassign $keepout x0 y0 x1 y1
    expr {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    dict for {index keepout} $keepouts {
        if {[overlaps [$inst getBBox] $keepout]} {
            fail "cell [$inst getName] lies in the keep-out of u_tile_$index"
        }
    }
}

# top wires over the keep-outs
# On a routed layout (ROUTED=1) no top wire or via below M7, signal or supply, may reach into a keep-out. An
# unrouted layout has nothing to judge here, which the run says.
set m7_level [[$tech findLayer M7] getRoutingLevel]
proc below_m7 {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            # block vias: getVia on a routed wire's shape, getBlockVia on a special wire's box
            set via [expr {[string match *dbShape* $shape] ? [$shape getVia] : [$shape getBlockVia]}]
        }
        set layer [$via getBottomLayer]
    } else {
        set layer [$shape getTechLayer]
    }
    expr {[$layer getRoutingLevel] < $::m7_level}
}
proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while 1 {
        set shape [odb::dbShape]
        if {![$iterator next $shape]} break
        lappend shapes $shape
    }
    return $shapes
}
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
set wired_nets 0
set crossings {}
foreach net [$block getNets] {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr wired_nets
        set shapes [wire_shapes $wire]
    }
    foreach swire [$net getSWires] {
        lappend shapes {*}[$swire getWires]
    }
    foreach shape $shapes {
        dict for {index keepout} $keepouts {
            if {[overlaps $shape $keepout] && [below_m7 $shape]} {
                dict lappend crossings $index [$net getName]
            }
        }
    }
}
if {$routed && !$wired_nets} {
    fail "the layout has no routed signal net, so the keep-outs' wires cannot be judged"
} elseif {!$routed} {
    puts "keep-out wires: judged on the routed layout only (ROUTED=1)"
}
dict for {index names} $crossings {
    set names [lsort -unique $names]
    fail "[llength $names] top nets have wires below M7 in the keep-out of u_tile_$index, first [lindex $names 0]"
}
if {$routed} {
    puts "keep-out wires: $wired_nets routed nets read"
}

# line buffer SRAMs
# Each stands upright at the end of the array nearer its tile, west for tile columns 0 and 1 and east for
# columns 2 and 3, with every signal pin on the edge that faces the array, on the placement grid.
set rams 0
set array_x0 [[[dict get $tiles 0] getBBox] xMin]
set array_x1 [[[dict get $tiles 3] getBBox] xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "lfx_tile"} {
        continue
    }
    incr rams
    set name [$inst getName]
    if {![regexp {u_lbuf_([0-7])\W} $name -> index]} {
        fail "SRAM $name belongs to no line buffer"
        continue
    }
    set west [expr {$index % 4 < 2}]
    set want [expr {$west ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} {
        fail "$name is [$inst getOrient], not $want"
    }
    lassign [$inst getLocation] x y
    if {![on_grid [microns [expr {$x - [$core xMin]}]] $site_w] || ![on_grid [microns [expr {$y - [$core yMin]}]] $row_h]} {
        fail "$name is off the placement grid"
    }
    set box [$inst getBBox]
    if {$west ? [$box xMax] > $array_x0 : [$box xMin] < $array_x1} {
        fail "$name does not lie at the [expr {$west ? "west" : "east"}] end of the tile array"
    }
    set edge [expr {$west ? [$box xMax] : [$box xMin]}]
    set facing 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] != $edge && [$pin xMax] != $edge} {
            set facing 0
        }
    }
    if {!$facing} {
        fail "$name does not face the tile array with its pins"
    }
}
if {$rams != 8} {
    fail "$rams line buffer SRAMs, not 8"
}

# tiles on track
# Tile pins are on M5 and must meet the top's M5 tracks.
set m5 [$tech findLayer M5]
set grid [$block findTrackGrid $m5]
set off_track 0
dict for {index inst} $tiles {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {$center ni [$grid getGridX]} {
            incr off_track
        }
    }
}
if {$off_track} {
    fail "$off_track tile pins lie off the M5 tracks"
}

# pin sides
set sides {}
dict for {edge patterns} $pin_sides {
    dict set sides [dict get {left west right east bottom south top north} $edge] $patterns
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    foreach pin [$bterm getBPins] {
        set shape [$pin getBBox]
        set actual [expr {[$shape xMin] == [$die xMin] ? "west" : [$shape xMax] == [$die xMax] ? "east"
            : [$shape yMin] == [$die yMin] ? "south" : [$shape yMax] == [$die yMax] ? "north" : "inside"}]
        if {$actual ne $side} {
            fail "pin $name is on the $actual edge, not $side"
        }
    }
}

# bumps
# Each supply pin is an M9 landing on the checkerboard, VDD where row and column add up to an even number,
# drawn as stripes within the M9 width limit. Its middle is taken from its stripes.
set stripes [expr {int(floor(($bump_size + $landing_spacing) / ($landing_width + $landing_spacing) + 1e-6))}]
set landing_span [expr {$stripes * $landing_width + ($stripes - 1) * $landing_spacing}]
set bumps 0
foreach name {VDD VSS} {
    foreach pin [[$block findBTerm $name] getBPins] {
        incr bumps
        set x0 {}
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set width [microns [expr {min([$shape getDX], [$shape getDY])}]]
            if {$layer ne "M9" || $width > $m9_max_width} {
                fail [format "%s landing stripe at %.3f %.3f is %.3f um wide on %s" $name \
                    [microns [$shape xMin]] [microns [$shape yMin]] $width $layer]
            }
            if {$x0 eq ""} {
                lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
            }
            set x0 [expr {min($x0, [$shape xMin])}]
            set y0 [expr {min($y0, [$shape yMin])}]
            set x1 [expr {max($x1, [$shape xMax])}]
            set y1 [expr {max($y1, [$shape yMax])}]
        }
        # landings are cut back only at the north and east edges
        set x [expr {[microns $x0] + $landing_span / 2}]
        set y [expr {[microns $y0] + $bump_size / 2}]
        set column [expr {round(($x - $bump_origin) / $bump_pitch)}]
        set row [expr {round(($y - $bump_origin) / $bump_pitch)}]
        set want [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        if {$want ne $name || abs($x - $bump_origin - $column * $bump_pitch) > 0.01
            || abs($y - $bump_origin - $row * $bump_pitch) > 0.01 || [microns [expr {$x1 - $x0}]] > $landing_span + 0.01} {
            fail [format "%s landing at %.3f %.3f is off the bump lattice" $name $x $y]
        }
    }
}
puts "$bumps bump pins"

# routing layers
# Signals stay at M7 and below, M8 and M9 carry only VDD and VSS.
lassign [split $signal_layers -] lowest highest
if {[[$tech findLayer $highest] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
    fail "signals may use $highest, above M7"
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    foreach shape [wire_shapes $wire] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
            fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} {
                fail "net [$net getName] has a special wire on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}

# utilization over the core less the tile footprints
set free [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "lfx_tile"} {
        set free [expr {$free - $area}]
    } elseif {![$master isFiller]} {
        set used [expr {$used + $area}]
    }
}
set share [expr {$used / $free}]
puts [format "utilization %.1f%% of %.0f um2 beside the tiles" [expr {100 * $share}] $free]
if {$share < $utilization - 0.01 || $share > $max_utilization} {
    fail [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $share}] [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

# scan chains
# The chains follow the scan ports: the tiles' chains first, then the top's clk chains, and the hclk chains
# last. The top's clk chains must also number what the settings give.
set tile_chains [llength [lsearch -all -glob [lmap mterm [[[dict get $tiles 0] getMaster] getMTerms] {$mterm getName}] {scan_in\[*}]]
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set first [expr {[dict size $tiles] * $tile_chains}]
set clk_chains [expr {$ports - $first - $hclk_chains}]
if {$clk_chains != $top_clk_chains} {
    fail "$ports scan ports give $clk_chains clk chains at the top, not $top_clk_chains"
}
set chains [dict create clk {} hclk {}]
for {set chain $first} {$chain < $ports} {incr chain} {
    dict lappend chains [expr {$chain < $first + $clk_chains ? "clk" : "hclk"}] $chain
}
# Each chain is followed from its scan input through buffers and inverters to the next SI.
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set excluded [llength [lmap pattern $scan_exclude {expr {[string match $pattern $name] ? 1 : [continue]}}]]
    if {[string match DFF* $master] && !$excluded} {
        fail "flop $name ($master) is not a scan flop"
    } elseif {[string match ${scan_twin_prefix}* $master]} {
        dict set flops $name $inst
    }
}
proc reached {net} {
    set pins {}
    set ports {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        lappend ports {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set cell [$term getInst]
            set master [[$cell getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {[string match ${::scan_twin_prefix}* $master] && $pin eq "SI"} {
                lappend pins $term
            } elseif {$master eq "lfx_tile" && [string match scan_in* $pin]} {
                lappend pins $term
            } elseif {[regexp {^(BUF|INV)} $master]} {
                lappend nets [[$cell findITerm Y] getNet]
            }
        }
    }
    list $pins $ports
}
dict for {clock numbers} $chains {
    set lengths {}
    foreach chain $numbers {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while 1 {
            lassign [reached $net] next ports
            if {[llength $next] != 1} {
                break
            }
            set cell [[lindex $next 0] getInst]
            if {![dict exists $flops [$cell getName]]} {
                fail "chain $chain meets [$cell getName] twice or leaves the top"
                break
            }
            dict unset flops [$cell getName]
            incr length
            set net [[$cell findITerm QN] getNet]
        }
        if {[llength $next] || "scan_out\[$chain\]" ni $ports} {
            fail "chain $chain ends after $length flops, not at scan_out\[$chain\]"
        }
        lappend lengths $length
    }
    puts "$clock chains [join $numbers {, }] of [join $lengths {, }] flops"
    if {[tcl::mathfunc::max {*}$lengths] > (1 + $chain_tolerance) * [tcl::mathfunc::min {*}$lengths]} {
        fail "$clock chains differ by more than [expr {100 * $chain_tolerance}]%"
    }
}
if {[dict size $flops]} {
    fail "[dict size $flops] scan flops are on no chain"
}
dict for {index inst} $tiles {
    for {set bit 0} {$bit < $tile_chains} {incr bit} {
        set chain [expr {$tile_chains * $index + $bit}]
        lassign [reached [[$block findBTerm "scan_in\[$chain\]"] getNet]] next ports
        if {[llength $next] != 1 || [[lindex $next 0] getInst] ne $inst || [[[lindex $next 0] getMTerm] getName] ne "scan_in\[$bit\]"} {
            fail "scan_in\[$chain\] does not reach u_tile_$index scan_in\[$bit\] alone"
        }
        lassign [reached [[$inst findITerm "scan_out\[$bit\]"] getNet]] next ports
        if {"scan_out\[$chain\]" ni $ports} {
            fail "u_tile_$index scan_out\[$bit\] does not reach scan_out\[$chain\]"
        }
    }
}

# scan_en tree
set fanout 0
foreach term [[[$block findBTerm scan_en] getNet] getITerms] {
    incr fanout
}
if {$fanout > $scan_enable_fanout} {
    fail "scan_en drives $fanout pins, over $scan_enable_fanout"
}

if {[llength $failures]} {
    error "check_top_floorplan: [llength $failures] failures"
}
puts "check_top_floorplan: pass"
