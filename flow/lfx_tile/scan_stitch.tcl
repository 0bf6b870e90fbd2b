source flow/libraries.tcl
source flow/lfx_tile/settings.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}

# chains by location
# Flops are dealt into vertical strips of equal count, one chain each. Inside a strip the chain runs down
# and up columns in turn, an even number of them, so that it starts and ends near the pins on the north edge.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set columns 8
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set part [lrange $strip [expr {$column * [llength $strip] / $columns}] [expr {($column + 1) * [llength $strip] / $columns - 1}]]
        set part [lsort -integer -index 2 [expr {$column % 2 ? "-increasing" : "-decreasing"}] $part]
        lappend order {*}[lmap item $part {lindex $item 0}]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # the last QN drives scan_out, whose tie cell from the RTL goes
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    foreach term [$tied getITerms] {
        odb::dbInst_destroy [$term getInst]
    }
    odb::dbNet_destroy $tied
    dict set lengths $chain [llength $order]
}
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
puts "scan stitch: chains of [join [dict values $lengths] {, }] flops"
if {$longest > (1 + $chain_tolerance) * $shortest} {
    error "scan stitch: chains differ by more than [expr {100 * $chain_tolerance}]%"
}

# port buffers, and a fanout limit that also builds the scan_en tree
buffer_ports
set_max_fanout $scan_enable_fanout [current_design]
estimate_parasitics -placement
repair_design
set fanout [llength [[[ord::get_db_block] findNet scan_en] getITerms]]
puts "scan stitch: scan_en drives $fanout pins"
if {$fanout > $scan_enable_fanout} {
    error "scan stitch: scan_en was not buffered"
}

# every supply pin on its net
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "scan stitch: $open_supplies supply pins are on no net"
}

# every endpoint constrained
if {![check_setup -verbose]} {
    error "scan stitch: the constraints leave gaps"
}

write_db $::env(OUTPUT)
write_verilog $::env(NETLIST)
