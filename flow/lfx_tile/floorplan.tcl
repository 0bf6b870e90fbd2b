source flow/libraries.tcl
source flow/lfx_tile/settings.tcl
read_verilog $::env(INPUT)
link_design lfx_tile
read_sdc $::env(SDC)

# core size
# Flops are counted at their scan twin's area, so the core is sized for the design after the scan swap.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set twin [$db findMaster $scan_twin]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQNx1_* [$master getName]]} {
        set master $twin
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set site [$twin getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# The die is aspect_ratio times as wide as it is high and the core holds cells at the target utilization
# beside the keep-out, so with h the core height: (h + 2m) * aspect_ratio - 2m times h equals the area.
# That outline is printed for the record; the die itself keeps the outline frozen in the settings.
set needed [expr {$cell_area / $utilization + $keepout_size * $keepout_size}]
set m $core_margin
set a $aspect_ratio
set b [expr {2 * $m * $a - 2 * $m}]
set core_height [expr {(-$b + sqrt($b * $b + 4 * $a * $needed)) / (2 * $a)}]
set derived_height [expr {ceil($core_height / $row_height) * $row_height + 2 * $m}]
puts [format "floorplan: cell area %.1f um2, outline at %.0f%% would be %.3f x %.3f um" \
    $cell_area [expr {100 * $utilization}] [expr {$a * $derived_height}] $derived_height]

set rows [expr {int(round(($die_height - 2 * $m) / $row_height))}]
set sites [expr {int(round(($die_width - 2 * $m) / $site_width))}]
set free_area [expr {$rows * $row_height * $sites * $site_width - $keepout_size * $keepout_size}]
puts [format "floorplan: frozen die %.3f x %.3f um (%.1f um2), %d rows of %d sites, utilization %.1f%%" \
    $die_width $die_height [expr {$die_width * $die_height}] $rows $sites [expr {100 * $cell_area / $free_area}]]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform/openRoad/make_tracks.tcl

# keep-out at the south-west corner
# Rows are cut back to its east edge, and a placement blockage and obstructions on M1 to M6 keep cells and tile wires out.
set keepout [list 0 0 [ord::microns_to_dbu $keepout_size] [ord::microns_to_dbu $keepout_size]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [lindex $keepout 3]} {
        continue
    }
    set site_dbu [$site getWidth]
    set first [expr {int(ceil(double([lindex $keepout 2] - [$box xMin]) / $site_dbu))}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set count [expr {[$row getSiteCount] - $first}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {[lindex $origin 0] + $first * $site_dbu}] [lindex $origin 1] \
        $orient HORIZONTAL $count $site_dbu
}
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout
}

# pins on the north edge, grouped by interface
set pin_count 0
foreach {group patterns} $pin_groups {
    set ports [get_ports $patterns]
    dict set group_ports $group $ports
    incr pin_count [llength $ports]
}
set start [expr {2 * $m}]
set usable [expr {$die_width - 4 * $m}]
foreach {group patterns} $pin_groups {
    set ports [dict get $group_ports $group]
    set end [expr {$start + $usable * [llength $ports] / $pin_count}]
    set_io_pin_constraint -group -order -region top:[format %.3f-%.3f $start $end] \
        -pin_names [lmap port $ports {get_full_name $port}]
    set start $end
}
place_pins -hor_layers M4 -ver_layers $pin_layer

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

write_db $::env(OUTPUT)
