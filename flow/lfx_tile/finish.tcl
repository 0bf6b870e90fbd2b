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

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill
filler_placement $fill_cells
global_connect
check_placement

# final checks
drt::check_drc -output_file $::env(REPORTS)/final_drc.rpt

# The database and the DEF are written before extraction, which drops the router's patches.
set base [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $base.def
write_verilog -remove_cells $netlist_skip_cells $base.v

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $base.spef
read_spef $base.spef

# timing on extracted wires, each corner in both modes
# The constraints are read again, so that port delays count from the extracted arrivals. The functional
# ones come last and stay for the checks that end the stage.
proc report_corners {mode} {
    foreach corner [dict keys $::corners] {
        set file $::env(REPORTS)/final_${mode}_$corner.txt
        report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 1 > $file
        report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 >> $file
    }
}
delete_clock [all_clocks]
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
report_corners shift

delete_clock [all_clocks]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_corners func
report_clock_skew > $::env(REPORTS)/final_clock.txt
report_clock_latency >> $::env(REPORTS)/final_clock.txt
report_design_area > $::env(REPORTS)/final_area.txt
report_cell_usage >> $::env(REPORTS)/final_area.txt
