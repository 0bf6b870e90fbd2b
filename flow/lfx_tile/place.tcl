source flow/libraries.tcl
source flow/lfx_tile/settings.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $scan_enable_fanout [current_design]

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup

# legal placement
detailed_placement
check_placement

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS)/hold_paths.txt
report_wns -digits 1 > $::env(REPORTS)/summary.txt
report_tns -digits 1 >> $::env(REPORTS)/summary.txt
report_design_area >> $::env(REPORTS)/summary.txt
if {![check_setup -verbose]} {
    error "place: the constraints leave gaps"
}

# supplies of new cells
global_connect

write_db $::env(OUTPUT)
