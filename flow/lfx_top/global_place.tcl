source flow/libraries.tcl
source flow/lfx_top/settings.tcl
source flow/lfx_top/views.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# pin sides
# The constraints live only in the session, so the floorplan's are set again, with the streams in the band
# between the SRAM rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_lbuf_([0-7])\W.*u_ram} [$inst getName] -> index]} {
        dict set ram_boxes $index [$inst getBBox]
    }
}
if {[dict size $ram_boxes] != 8} {
    error "global placement: found [dict size $ram_boxes] line buffer SRAMs, expected 8"
}
set band_y0 [expr {[tcl::mathfunc::max {*}[lmap index {4 5 6 7} {[dict get $ram_boxes $index] yMax}]] / double($dbu)}]
set band_y1 [expr {[tcl::mathfunc::min {*}[lmap index {0 1 2 3} {[dict get $ram_boxes $index] yMin}]] / double($dbu)}]
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend found [get_full_name $port]
        }
    }
    return $found
}
dict for {side patterns} $pin_sides {
    set region [expr {$side in {left right} ? "$side:$band_y0-$band_y1" : "$side:*"}]
    set_io_pin_constraint -region $region -pin_names [ports_matching $patterns]
}

# fences
# Every fence of the floorplan must still hold its unit's flops, which the scan swap has replaced.
foreach region [$block getRegions] {
    set flops 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            if {[string match ${scan_twin_prefix}* [[$inst getMaster] getName]]} {
                incr flops
            }
        }
    }
    if {!$flops} {
        error "global placement: fence [$region getName] holds no scan flop"
    }
    puts "global placement: fence [$region getName] holds $flops scan flops"
}

# pins follow the first placement within their sides
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layer_v -corner_avoidance 4 -min_distance 1 -min_distance_in_tracks

global_placement -timing_driven -routability_driven -density $place_density

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
