source flow/lfx_top/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

# technology, cells, macros and corners
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$ram_master.lef
read_lef $::env(TILE_LEF)
define_corners {*}[dict keys $corners]
dict for {corner suffix} $corners {
    foreach flavour {LVT SLVT RVT} {
        foreach group $corner_groups {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $suffix]
        }
    }
    # The SRAM has a typical view only, which serves both corners under its own derate. A library is read
    # once, so later corners read a copy of it under a name of their own.
    set ram_lib $platform/lib/NLDM/$ram_master.lib
    if {$corner ne [lindex [dict keys $corners] 0]} {
        set source [open $ram_lib]
        set text [read $source]
        close $source
        regsub {library\s*\(\s*(\w+)\s*\)} $text "library (\\1_$corner)" text
        set ram_lib [file dirname $::env(OUTPUT)]/${ram_master}_$corner.lib
        set target [open $ram_lib w]
        puts -nonewline $target $text
        close $target
    }
    read_liberty -corner $corner $ram_lib
    read_liberty -corner $corner $::env(TILE_VIEWS)/lfx_tile_$corner.lib
}
set_dont_use $dont_use_cells
read_db $::env(INPUT)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.147
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.147
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill
filler_placement $fill_cells
global_connect
check_placement

# final checks
file mkdir $::env(REPORTS)
drt::check_drc -output_file $::env(REPORTS)/final_drc.rpt

# The database and the DEF are written before extraction, which drops the router's patches.
set base [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $base.def
write_verilog -remove_cells $netlist_skip_cells $base.v

# parasitics
# Extraction refuses a layout with shorts (RCX-0577), so a run whose route leaves any can turn it off.
if {$final_extraction} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $base.spef
    read_spef $base.spef
    source flow/lfx_top/port_budgets.tcl
    sign_off_output_budgets $::env(REPORTS) [get_ports $stream_outputs]

    # timing on extracted wires, each corner in both modes
    proc report_corners {mode} {
        foreach corner [dict keys $::corners] {
            set file $::env(REPORTS)/final_${mode}_$corner.txt
            report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 1 > $file
            report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 >> $file
            puts [format "final: %s %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $mode $corner \
                [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
                [worst_slack -min -corner $corner]]
        }
    }
    report_corners func
    report_clock_skew -include_internal_latency > $::env(REPORTS)/final_clock.txt
    report_clock_latency -include_internal_latency >> $::env(REPORTS)/final_clock.txt
    delete_clock [all_clocks]
    read_sdc $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
    sign_off_output_budgets $::env(REPORTS) [get_ports scan_out*]
    report_corners shift
}
report_design_area > $::env(REPORTS)/final_area.txt
report_cell_usage >> $::env(REPORTS)/final_area.txt
