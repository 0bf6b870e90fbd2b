source flow/lfx_tile/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

# technology, cells and corners
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
define_corners {*}[dict keys $corners]
dict for {corner suffix} $corners {
    foreach flavour {LVT SLVT RVT} {
        foreach group $corner_groups {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $suffix]
        }
    }
}
set_dont_use $dont_use_cells
read_db $::env(INPUT)
read_sdc $::env(SDC)

source $platform/setRC.tcl
# the tree is routed on M5, whose resistance is well under the platform's clock estimate
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock gates to LVT
# The gate on the NFA state registers sits at the root of the tree and takes the reset straight from
# its port, where the RVT gate's setup time misses by a few picoseconds after extraction.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICGx1_ASAP7_75t_R [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# clock tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
detailed_placement

# scan_en slew
# scan_en is constant in both modes, so a repair would leave its buffer tree alone, yet its slew limits
# still hold. Its case is lifted for the repair and set again with the constraints.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin

# Port delays count from the mean arrival at the registers, which exists only now, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# functional setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# functional hold
repair_timing -hold -hold_margin $hold_margin

# Shift hold is repaired under the shift constraints as well, because the functional ones hold scan_en
# at 0. The clock goes first, and with it every delay that names it, so that no functional constraint stays.
delete_clock [all_clocks]
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin
report_checks -path_delay min -format end -group_path_count 5 -digits 1 > $::env(REPORTS)/cts_shift.txt

delete_clock [all_clocks]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS)/cts_clock.txt
report_clock_latency >> $::env(REPORTS)/cts_clock.txt
report_checks -path_delay min_max -format end -group_path_count 5 -digits 1 > $::env(REPORTS)/cts_func.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORTS)/cts_paths.txt
global_connect

write_db $::env(OUTPUT)
