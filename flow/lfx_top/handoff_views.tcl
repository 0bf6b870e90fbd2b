source flow/lfx_top/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set suffix [dict get $view_corners $corner]
set views [file dirname $::env(OUTPUT)]

# technology, cells, macros and this corner alone
# With several corners loaded every arc takes the slow corner's clock-to-output.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$ram_master.lef
read_lef $::env(TILE_LEF)
foreach flavour {LVT SLVT RVT} {
    foreach group $corner_groups {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $suffix]
    }
}
read_liberty $platform/lib/NLDM/$ram_master.lib
read_liberty $::env(TILE_VIEWS)/lfx_tile_$corner.lib
read_db $::env(INPUT)
read_spef [file rootname $::env(INPUT)].spef

# hand-off constraints of one mode at this corner, each budget resolved to the reference register that the
# corner's own timing takes, as sign-off reads the constraints one mode and corner at a time
if {[info exists ::env(MODE)]} {
    set ::clock_tree_built 1
    read_sdc [expr {$::env(MODE) eq "shift" ? $::env(SHIFT_SDC) : $::env(SDC)}]
    write_sdc -digits 6 $::env(OUTPUT)
    return
}

# The model would count the port driver into every arc, so its set_driving_cell lines are left out.
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set sdc $views/lfx_top_$corner.sdc
set target [open $sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $target
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name lfx_top_$corner -cell_name lfx_top $::env(OUTPUT)

# the abstract does not depend on the corner
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/lfx_top.lef
}
