source flow/libraries.tcl
source flow/lfx_top/settings.tcl
source flow/lfx_top/views.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# chains from the scan ports
# The tiles' chains come first, tile by tile, then the top's clk chains, and the hclk chains last.
set tile_master [[$block findInst u_tile_0] getMaster]
set tile_chains [llength [lsearch -all -glob [lmap mterm [$tile_master getMTerms] {$mterm getName}] {scan_in\[*}]]
set tiles [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^u_tile_\d+$}]]
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set clk_chains [expr {$ports - $tiles * $tile_chains - $hclk_chains}]
if {$clk_chains < 1} {
    error "scan stitch: $ports scan ports leave no clk chain beside $tiles tiles of $tile_chains chains"
}
if {$clk_chains != $top_clk_chains} {
    puts "scan stitch: the netlist's $ports scan ports give $clk_chains clk chains, the settings ask for $top_clk_chains"
}
set first [expr {$tiles * $tile_chains}]
set chains [dict create clk {} hclk {}]
for {set chain $first} {$chain < $ports} {incr chain} {
    dict lappend chains [expr {$chain < $first + $clk_chains ? "clk" : "hclk"}] $chain
}

# flops by clock
set domain {}
foreach clock [dict keys $chains] {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match ${scan_twin_prefix}* [[$inst getMaster] getName]]} {
            dict set domain $inst $clock
        }
    }
}
set unassigned 0
foreach inst [$block getInsts] {
    if {[string match ${scan_twin_prefix}* [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
        incr unassigned
    }
}
if {$unassigned} {
    error "scan stitch: $unassigned scan flops are clocked by none of [dict keys $chains]"
}

# first stages of synchronizers
# A chain must not end on a flop that samples another clock's flop or an input port, so such a flop is
# moved off the end.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[dict exists $::domain $driver] && [dict get $::domain $driver] ne [dict get $::domain $inst]} {
                return 1
            }
        }
    }
    return 0
}

# chains by location
# The flops of one clock are dealt by x into strips of equal count, one chain each. Inside a strip the chain
# runs down and up columns in turn, an even number of them, so that it starts and ends near the north edge,
# where the scan ports are.
set lengths {}
file mkdir $::env(REPORTS)
set report [open $::env(REPORTS)/scan_chains.tsv w]
puts $report "chain\tclock\tposition\tinstance"
dict for {clock numbers} $chains {
    set flops {}
    dict for {inst flop_clock} $domain {
        if {$flop_clock eq $clock} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set count [llength $numbers]
    for {set index 0} {$index < $count} {incr index} {
        set chain [lindex $numbers $index]
        set strip [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
        set columns [expr {max(2, 2 * round([llength $strip] / 400.0))}]
        set order {}
        for {set column 0} {$column < $columns} {incr column} {
            set part [lrange $strip [expr {$column * [llength $strip] / $columns}] [expr {($column + 1) * [llength $strip] / $columns - 1}]]
            set part [lsort -integer -index 2 [expr {$column % 2 ? "-increasing" : "-decreasing"}] $part]
            lappend order {*}[lmap item $part {lindex $item 0}]
        }
        for {set last [expr {[llength $order] - 1}]} {$last > 0 && [first_stage [lindex $order $last]]} {incr last -1} {}
        if {$last != [llength $order] - 1} {
            set moved [lindex $order end]
            set order [lreplace $order end end [lindex $order $last]]
            set order [lreplace $order $last $last $moved]
        }

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
        }

        # The last QN drives scan_out. The constant behind it goes, back through any buffers, up to a net that
        # still has other loads.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        while {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
            set driver [[lindex [$tied getITerms] 0] getInst]
            set input NULL
            foreach term [$driver getITerms] {
                if {[$term isInputSignal]} {
                    set input [$term getNet]
                }
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tied
            set tied $input
        }
        dict set lengths $chain [list $clock [llength $order]]
        set position 0
        foreach flop $order {
            puts $report "$chain\t$clock\t[incr position]\t[$flop getName]"
        }
    }
}
close $report

# balance within each clock
dict for {clock numbers} $chains {
    set sizes [lmap chain $numbers {lindex [dict get $lengths $chain] 1}]
    puts "scan stitch: $clock chains [join $numbers {, }] of [join $sizes {, }] flops"
    if {[tcl::mathfunc::max {*}$sizes] > (1 + $chain_tolerance) * [tcl::mathfunc::min {*}$sizes]} {
        error "scan stitch: $clock chains differ by more than [expr {100 * $chain_tolerance}]%"
    }
}

# tile chains
# Each tile owns its run of chains, which pass between its scan pins and the top's ports through wire and
# the buffers that placement put in.
proc through_buffers {net direction} {
    while 1 {
        set next NULL
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[$master isBlock] || ![regexp {^BUF} [$master getName]]} continue
            if {$direction eq "forward" && [$term isInputSignal]} {
                set next [[[$term getInst] findITerm Y] getNet]
            } elseif {$direction eq "backward" && [$term isOutputSignal]} {
                set next [[[$term getInst] findITerm A] getNet]
            }
        }
        if {$next eq "NULL"} {
            return $net
        }
        set net $next
    }
}
for {set tile 0} {$tile < $tiles} {incr tile} {
    set inst [$block findInst u_tile_$tile]
    for {set bit 0} {$bit < $tile_chains} {incr bit} {
        set chain [expr {$tile_chains * $tile + $bit}]
        set in_net [through_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet] forward]
        set out_net [through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet] backward]
        if {[[$inst findITerm "scan_in\[$bit\]"] getNet] ne $in_net || [[$inst findITerm "scan_out\[$bit\]"] getNet] ne $out_net} {
            error "scan stitch: u_tile_$tile scan chain $bit is not wired to scan_in\[$chain\] and scan_out\[$chain\]"
        }
    }
}

# scan_en tree
set_max_fanout $scan_enable_fanout [current_design]
estimate_parasitics -placement
repair_design
set fanout [llength [[$block findNet scan_en] getITerms]]
puts "scan stitch: scan_en drives $fanout pins"
if {$fanout > $scan_enable_fanout} {
    error "scan stitch: scan_en was not buffered"
}

global_connect
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog $::env(NETLIST)
