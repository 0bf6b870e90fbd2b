# output budgets as sign-off counts them
# An output budget counts from its reference register's clock arrival. The router's timer takes that register's
# early arrival with reconvergence credit, where sign-off takes the late arrival for setup and the early one for
# hold, so the repairs saw the stream outputs some 70 ps tighter than sign-off does. Each such budget is set
# again from the clock's edge, with the reference register's late arrival (slow corner) taken off the setup
# budget and its early arrival (fast corner) off the hold budget.
proc sign_off_output_budgets {folder watched} {
    set written $folder/port_budgets.sdc
    write_sdc $written
    set file [open $written]
    set budgets {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} $line -> delay clock side reference port]} {
            lappend budgets $port $clock $side $delay $reference
        } elseif {[string match "set_output_delay *-reference_pin*" $line]} {
            close $file
            error "port budgets: an output budget is in an unknown form: $line"
        }
    }
    close $file
    if {![llength $budgets]} {
        return 0
    }

    set before [worst_slack_to $watched]
    set ports {}
    foreach {port clock side delay reference} $budgets {
        dict set ports $port $clock $side [expr {$delay - [reference_arrival $reference $side]}]
    }

    # A port whose hold budget would lie over its setup budget keeps its reference: the session holds the slow
    # corner's late arrival and the fast corner's early one, whose gap exceeds the idle scan outputs' budgets.
    set moved 0
    set kept 0
    dict for {port clocks} $ports {
        set apart 1
        dict for {clock sides} $clocks {
            if {[dict exists $sides min] && [dict exists $sides max] && [dict get $sides min] > [dict get $sides max]} {
                set apart 0
            }
        }
        if {!$apart} {
            incr kept
            continue
        }
        dict for {clock sides} $clocks {
            dict for {side delay} $sides {
                unset_output_delay -clock $clock -$side [get_ports $port]
                set_output_delay -clock $clock -$side -add_delay $delay [get_ports $port]
            }
        }
        incr moved
    }
    set after [worst_slack_to $watched]
    puts [format "port budgets: %d outputs counted from their reference's late and early arrival, %d kept;\
        setup slack at the watched outputs %.1f ps before, %.1f ps after" $moved $kept $before $after]
    return $moved
}

# A reference's arrivals are kept from the first call of the session, which the ECO makes on the routed and
# extracted layout before its port buffers leave wires to route again.
proc reference_arrival {pin side} {
    if {![info exists ::reference_arrivals] || ![dict exists $::reference_arrivals $pin $side]} {
        dict set ::reference_arrivals $pin $side \
            [get_property [get_pins $pin] [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    }
    dict get $::reference_arrivals $pin $side
}

proc worst_slack_to {ports} {
    set paths [find_timing_paths -path_delay max -to $ports -group_path_count 1]
    if {![llength $paths]} {
        error "port budgets: no timed path ends at [llength $ports] watched outputs"
    }
    get_property [lindex $paths 0] slack
}
