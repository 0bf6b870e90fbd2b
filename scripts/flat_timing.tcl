set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top [expr {[info exists ::env(FLAT_TOP_MODULE)] ? $::env(FLAT_TOP_MODULE) : "lfx_top"}]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF REPORT} {
    if {![info exists ::env($name)]} {
        error "flat timing: $name is not set"
    }
}
foreach name {TOP_NETLIST TILE_NETLIST} {
    if {![file isfile $::env($name)]} {
        error "flat timing: no netlist $::env($name)"
    }
}
if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
} elseif {[info exists ::env(TOP_SDC)]} {
    set sdc $::env(TOP_SDC)
} else {
    error "flat timing: TOP_SDC is not set"
}
if {![file isfile $sdc]} {
    error "flat timing: no constraints $sdc"
}

# cells of one corner
set pvt [dict get {slow SS fast FF} $corner]
foreach flavour {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $pvt]
    }
}
# the SRAM has a typical view only, which serves both corners
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# both levels, linked flat
# Tap cells have no timing view and stay empty boxes.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top
# the tile instances, not the clock tree's trim buffers named after them
set tiles {}
foreach cell [get_cells u_tile_*] {
    if {[get_property $cell ref_name] eq "lfx_tile"} {
        lappend tiles $cell
    }
}
if {![llength $tiles]} {
    error "flat timing: $top holds no tile instance"
}

# parasitics of each level
# Without files the run times wires as ideal, which serves only to try the script on an early netlist.
set parasitics "ideal wires"
if {$::env(TILE_SPEF) ne "" || $::env(TOP_SPEF) ne ""} {
    foreach name {TOP_SPEF TILE_SPEF} {
        if {![file isfile $::env($name)]} {
            error "flat timing: no parasitics $::env($name)"
        }
    }
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
    read_spef $::env(TOP_SPEF)
    set parasitics "[file tail $::env(TOP_SPEF)] and [file tail $::env(TILE_SPEF)] at [llength $tiles] tiles"
}

# constraints
# The tree is in the final netlists, so clocks are propagated unless a run on placed netlists says otherwise.
set ::clock_tree_built [expr {![info exists ::env(FLAT_IDEAL_CLOCKS)] || !$::env(FLAT_IDEAL_CLOCKS)}]
if {[info exists ::env(FLAT_SDC)]} {
    read_sdc $sdc
} else {
    # The top's constraints are read as its sign-off run wrote them (in ns), because there each port budget already
    # counts from the register nearest the mean clock arrival of the top's own registers. Read here, the SDC would
    # take that mean over the tiles' registers too.
    # The router's timer counts an output budget from its reference register's early clock arrival, with
    # reconvergence credit, where sign-off's timer takes the late arrival (the early one for hold). Those budgets
    # are therefore set from the clock's edge, with the reference register's arrival taken off.
    set outputs {}
    set kept {}
    set file [open $sdc]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} $line -> delay clock side reference port]} {
            lappend outputs $port $clock $side $delay $reference
        } elseif {[string match "set_output_delay *-reference_pin*" $line]} {
            error "flat timing: an output budget of $sdc is in an unknown form: $line"
        } else {
            lappend kept $line
        }
    }
    close $file
    set sdc_read [file rootname $::env(REPORT)].sdc
    set file [open $sdc_read w]
    puts $file [join $kept "\n"]
    close $file
    set_cmd_units -time ns
    read_sdc $sdc_read
    set_cmd_units -time ps
    set arrivals {}
    foreach {port clock side delay reference} $outputs {
        if {[dict exists $arrivals "$clock $reference"]} {
            continue
        }
        with_output_to_variable text {
            report_arrival -digits 3 [get_pins $reference]
        }
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            error "flat timing: no arrival of $clock at $reference"
        }
        dict set arrivals "$clock $reference" [dict create min $early max $late]
    }
    foreach {port clock side delay reference} $outputs {
        set arrival [dict get $arrivals "$clock $reference" $side]
        set_output_delay -clock $clock -$side -add_delay [expr {$delay * 1000 - $arrival}] [get_ports $port]
    }
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# paths across the tile boundary
set boundary [get_pins -of_objects $tiles]
set report [open $::env(REPORT) w]
puts $report "$top, mode $mode, corner $corner, $parasitics, constraints $sdc, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
set failures {}
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        lappend failures "no $check path crosses the tile boundary"
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set worst [get_property [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0] slack]
    set line [format "%s: worst slack %.1f ps across the tile boundary, %.1f ps over the whole design" $check $slack $worst]
    puts $line
    puts $report $line
    if {$slack < 0 || $worst < 0} {
        lappend failures "$check slack is negative"
    }
}
close $report

set report [open $::env(REPORT) a]
foreach delay {max min} {
    puts $report ""
    with_output_to_variable text {
        report_checks -path_delay $delay -through $boundary -group_path_count 5 -fields {slew cap fanout} -digits 1
    }
    puts $report $text
}
close $report

if {[llength $failures]} {
    error "flat timing, $mode at $corner: FAIL, [join $failures {, }]"
}
puts "flat timing, $mode at $corner: PASS"
