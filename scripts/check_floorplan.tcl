# Holds a placed database to the floorplan and scan targets of its settings.
source $::env(SETTINGS)
read_db $::env(INPUT)

set db [ord::get_db]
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

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect_ratio) > 0.001} {
    fail [format "die is %.3f x %.3f um, not %g:1" [microns [$die dx]] [microns [$die dy]] $aspect_ratio]
}

# utilization
set keepout [ord::microns_to_dbu $keepout_size]
set cell_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $keepout_size * $keepout_size}]
set used [expr {$cell_area / $free_area}]
puts [format "utilization %.1f%% of %.0f um2 beside the keep-out" [expr {100 * $used}] $free_area]
if {$used < $utilization - 0.01 || $used > $max_utilization} {
    fail [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}
set share [expr {double($slvt) / $cells}]
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100 * $share}]]
if {$share > $max_slvt_share} {
    fail [format "SLVT is %.1f%% of the cells" [expr {100 * $share}]]
}

# keep-out
set box [list [$die xMin] [$die yMin] [expr {[$die xMin] + $keepout}] [expr {[$die yMin] + $keepout}]]
proc inside {rect} {
    lassign $::box x0 y0 x1 y1
    expr {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0}
}
foreach inst [$block getInsts] {
    if {[inside [$inst getBBox]]} {
        fail "cell [$inst getName] lies in the keep-out"
    }
}
foreach row [$block getRows] {
    if {[inside [$row getBBox]]} {
        fail "row [$row getName] reaches into the keep-out"
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[inside $shape]} {
                fail "a wire of [$net getName] lies in the keep-out"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[inside [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]} {
                fail "a wire of [$net getName] lies in the keep-out"
            }
        }
    }
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape xMin] <= [lindex $box 0] && [$shape yMin] <= [lindex $box 1] && [$shape xMax] >= [lindex $box 2] && [$shape yMax] >= [lindex $box 3]} {
        lappend blocked [[$shape getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6} {
    if {$layer ni $blocked} {
        fail "no obstruction covers the keep-out on $layer"
    }
}
set held 0
foreach blockage [$block getBlockages] {
    set shape [$blockage getBBox]
    if {[$shape xMin] <= [lindex $box 0] && [$shape yMin] <= [lindex $box 1] && [$shape xMax] >= [lindex $box 2] && [$shape yMax] >= [lindex $box 3]} {
        set held 1
    }
}
if {!$held} {
    fail "no placement blockage covers the keep-out"
}

# pins
set west -1
foreach {group patterns} $pin_groups {
    set xs {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
            continue
        }
        foreach pin [$bterm getBPins] {
            set shape [$pin getBBox]
            if {[$shape yMax] != [$die yMax]} {
                fail "pin $name is not on the north edge"
            }
            set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
            if {$layer ne $pin_layer} {
                fail "pin $name is on $layer, not $pin_layer"
            }
            lappend xs [$shape xMin]
        }
    }
    if {![llength $xs]} {
        fail "no pin of group $group"
        continue
    }
    if {[tcl::mathfunc::min {*}$xs] < $west} {
        fail "group $group is not east of the group before it"
    }
    set west [tcl::mathfunc::max {*}$xs]
}
foreach net {VDD VSS} {
    set layers {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
    }
    if {![llength $layers] || [lsort -unique $layers] ne $supply_pin_layer} {
        fail "$net pins are on [lsort -unique $layers], not $supply_pin_layer"
    }
}

# routing layers
lassign [split $signal_layers -] lowest highest
set top_level [[[$db getTech] findLayer $highest] getRoutingLevel]
if {$top_level > [[[$db getTech] findLayer $top_signal_layer] getRoutingLevel]} {
    fail "signals may reach $highest, above $top_signal_layer"
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
        }
    }
}

# scan chains
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
        fail "flop [$inst getName] ($name) is not a scan flop"
    } elseif {[string match SDF* $name]} {
        dict set flops [$inst getName] $inst
    }
}
# Repairs may put buffers and inverter pairs between a flop and the next one's SI, so each step of a
# chain is followed through such cells to the one SI or scan output that it reaches.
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
            if {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"} {
                lappend pins $cell
            } elseif {[regexp {^(BUF|INV)} $master]} {
                lappend nets [[$cell findITerm Y] getNet]
            }
        }
    }
    list $pins $ports
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
        lassign [reached $net] next ports
        if {[llength $next] != 1} {
            break
        }
        set cell [lindex $next 0]
        if {![dict exists $flops [$cell getName]]} {
            fail "chain $chain meets [$cell getName] twice"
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
puts "chains of [join $lengths {, }] flops"
if {[dict size $flops]} {
    fail "[dict size $flops] scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > (1 + $chain_tolerance) * [tcl::mathfunc::min {*}$lengths]} {
    fail "chains differ by more than [expr {100 * $chain_tolerance}]%"
}

if {[llength $failures]} {
    error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: pass"
