# clock nets routed first
# They are the nets of the tree from the clk port down to the clock gates, the tiles' clock pins and the
# SRAMs' clock pins, and no further: a net that reaches a register is a leaf net and is routed with the rest.
proc first_clock_nets {} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [[$block findBTerm clk] getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set leaf 0
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]] && ![$master isBlock]} {
                lappend next [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[regexp {^(SDFH|DFF)} [$master getName]]} {
                set leaf 1
            }
        }
        if {!$leaf} {
            lappend found $net
            lappend queue {*}[lmap item $next {expr {$item eq "NULL" ? [continue] : $item}}]
        }
    }
    return $found
}

# rectilinear spanning tree of a net's pins (and port), in um, by Prim's method
proc spanning_length {points} {
    set count [llength $points]
    if {$count < 2} {
        return 0.0
    }
    set distance [lrepeat $count 1e18]
    set done [lrepeat $count 0]
    set next 0
    set total 0.0
    for {set step 0} {$step < $count} {incr step} {
        lset done $next 1
        lassign [lindex $points $next] x0 y0
        set best -1
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $done $i]} continue
            lassign [lindex $points $i] x y
            set d [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$d < [lindex $distance $i]} {
                lset distance $i $d
            }
            if {$best < 0 || [lindex $distance $i] < [lindex $distance $best]} {
                set best $i
            }
        }
        if {$best < 0} break
        set total [expr {$total + [lindex $distance $best]}]
        set next $best
    }
    return $total
}

proc net_span {net} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set points {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    spanning_length $points
}

# registers of each SRAM
# They are the registers that launch its address, data and enables and those that capture its reads, found
# through the logic between them and the SRAM's pins.
proc is_register {inst} {
    regexp {^(SDFH|DFF)} [[$inst getMaster] getName]
}
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![is_register $inst] && ![string match ICG* [$master getName]]}
}
proc ram_registers {ram} {
    set found {}
    foreach {direction step} {output fanout input fanin} {
        set nets {}
        foreach iterm [$ram getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq $::ram_clock_pin} continue
            if {$direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                lappend nets [$iterm getNet]
            }
        }
        set seen {}
        for {set depth 0} {$depth < $::ram_register_depth && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                if {[dict exists $seen $net]} continue
                dict set seen $net 1
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {$inst eq $ram} continue
                    if {$step eq "fanout" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                    if {[is_register $inst]} {
                        dict set found [$inst getName] $inst
                    } elseif {[is_logic $inst]} {
                        foreach other [$inst getITerms] {
                            if {($step eq "fanout" ? [$other isOutputSignal] : [$other isInputSignal])
                                    && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    dict values $found
}

# every net of the clk tree, from the port through buffers, inverters and clock gates
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [[$block findBTerm clk] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $found $net]} continue
        dict set found $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    dict keys $found
}
