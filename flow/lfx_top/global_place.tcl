source flow/libraries.tcl
source flow/lfx_top/settings.tcl
source flow/lfx_top/views.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# pin sides
# The constraints live only in the session, so the floorplan's are set again, with the streams in the band
# between the tile rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_y0 [expr {double([[[$block findInst u_tile_4] getBBox] yMax]) / $dbu}]
set band_y1 [expr {double([[[$block findInst u_tile_0] getBBox] yMin]) / $dbu}]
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
