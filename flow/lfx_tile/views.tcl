source flow/lfx_tile/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set suffix [dict get $view_corners $corner]
set views [file dirname $::env(OUTPUT)]

# technology, cells and this corner alone
# With several corners loaded every arc takes the slow corner's clock-to-output, which would hide hold at the top.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach flavour {LVT SLVT RVT} {
    foreach group $corner_groups {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $suffix]
    }
}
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
set sdc $views/lfx_tile_$corner.sdc
set target [open $sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $target
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name lfx_tile_$corner -cell_name lfx_tile $::env(OUTPUT)

# the abstract does not depend on the corner
# M6 holds the supply straps and the keep-out's obstruction alone, so the abstract blocks M6 only over the
# keep-out and leaves the rest to the top's wires. A signal wire on M6 would make that untrue.
if {$corner eq "ss"} {
    set source [open [file rootname $::env(INPUT)].def]
    set def [read $source]
    close $source
    set start [string first "\nNETS " $def]
    set end [string first "\nEND NETS" $def]
    if {$start < 0 || $end < $start} {
        error "views: no NETS section in the tile's DEF"
    }
    if {[regexp {[ (]M6[ )]} [string range $def $start $end]]} {
        error "views: a signal net of the tile is routed on M6"
    }
    unset def

    set lef $views/lfx_tile.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set block [ord::get_db_block]
    set keepout {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} {
            lappend keepout [format "     RECT  %s %s %s %s ;" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                ord::dbu_to_microns $value
            }]]
        }
    }
    if {![llength $keepout]} {
        error "views: no M6 obstruction over the keep-out"
    }
    set source [open $lef]
    set text [read $source]
    close $source
    if {[regsub {(\n    LAYER M6 ;\n)     RECT [^\n]*\n} $text "\\1[join $keepout \n]\n" text] != 1} {
        error "views: the abstract has no single M6 obstruction to replace"
    }
    set target [open $lef w]
    puts -nonewline $target $text
    close $target
}
