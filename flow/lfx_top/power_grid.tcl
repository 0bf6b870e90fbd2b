source flow/libraries.tcl
source flow/lfx_top/settings.tcl
source flow/lfx_top/views.tcl
read_db $::env(INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump landings
# VDD and VSS alternate on a checkerboard from the lower-left corner. Each landing is one pin of its net,
# drawn as parallel M9 stripes within the width limit, and is cut back at the die edge.
set die [$block getDieArea]
set die_w [um [$die xMax]]
set die_h [um [$die yMax]]
set m9 [$tech findLayer M9]
set bumps {}
for {set row 0} {$bump_origin + $row * $bump_pitch < $die_h} {incr row} {
    for {set column 0} {$bump_origin + $column * $bump_pitch < $die_w} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {$bump_origin + $column * $bump_pitch}]
        set y [expr {$bump_origin + $row * $bump_pitch}]
        lappend bumps [list $net $x $y]
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    $net setSpecial
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set wire($name) [odb::dbSWire_create $net ROUTED]
}
set stripes [expr {int(floor(($bump_size + $landing_spacing) / ($landing_width + $landing_spacing) + 1e-6))}]
set landing_span [expr {$stripes * $landing_width + ($stripes - 1) * $landing_spacing}]
if {$landing_width > $m9_max_width || $stripes < 1} {
    error "power grid: landing stripes of $landing_width um break the M9 width limit of $m9_max_width um"
}
foreach bump $bumps {
    lassign $bump name x y
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    set y0 [dbu [expr {max(0.0, $y - $bump_size / 2)}]]
    set y1 [dbu [expr {min($die_h, $y + $bump_size / 2)}]]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set left [expr {$x - $landing_span / 2 + $stripe * ($landing_width + $landing_spacing)}]
        set x0 [dbu [expr {max(0.0, $left)}]]
        set x1 [dbu [expr {min($die_w, $left + $landing_width)}]]
        if {$x1 - $x0 < [dbu [expr {$landing_width / 2}]]} continue
        odb::dbSBox_create $wire($name) $m9 $x0 $y0 $x1 $y1 STRIPE
        odb::dbBox_create $pin $m9 $x0 $y0 $x1 $y1
    }
    $pin setPlacementStatus FIRM
}
define_pdn_grid -existing -name bumps

# core grid
# Rails on M1 and M2 join M7 through via stacks, which the rail joins below thin out. M8 runs under the
# landings, and M9 stands only in the gaps between bump columns, because every column alternates VDD and VSS
# landings.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]

# One VDD and VSS pair of M7 straps lies in the middle of every channel between tiles, and the others follow
# at the strap pitch; the settings may add sets at a fraction of it.
set channel_center [expr {([um [[[$block findInst u_tile_0] getBBox] xMax]] + [um [[[$block findInst u_tile_1] getBBox] xMin]]) / 2}]
set m7_pitch [[odb::dbDoubleProperty_find $block m7_strap_pitch] getValue]
set m7_offset [expr {fmod($channel_center - $core_x0 - $m7_width - $m7_spacing / 2, $m7_pitch)}]
# via arrays at the cut pitch of every layer they pass
proc stack_pitch {bottom top} {
    set tech [ord::get_db_tech]
    set pitch 0.0
    for {set level [[$tech findLayer $bottom] getRoutingLevel]} {$level < [[$tech findLayer $top] getRoutingLevel]} {incr level} {
        set pitch [expr {max($pitch, [dict get $::cut_pitch V$level])}]
    }
    return $pitch
}
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach shift $m7_shifts {
    add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
        -offset [expr {fmod($m7_offset + $shift * $m7_pitch, $m7_pitch)}]
}
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset 1.0 -extend_to_boundary
for {set gap [expr {$bump_origin + $bump_size / 2}]} {$gap + $m9_clearance + ($m9_pairs - 1) * $m9_pitch + 2 * $m9_width + $m9_spacing < $die_w - 2 * $core_x0} {set gap [expr {$gap + $bump_pitch}]} {
    add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
        -offset [expr {$gap + $m9_clearance + $m9_width / 2 - $core_x0}] -number_of_straps $m9_pairs -extend_to_boundary
}
add_pdn_connect -grid top -layers {M1 M2} -cut_pitch [stack_pitch M1 M2]
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch [stack_pitch M2 M7]
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch [stack_pitch M7 M8]
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch [stack_pitch M8 M9]
add_pdn_connect -grid bumps -layers {M8 M9} -cut_pitch [stack_pitch M8 M9]

# tiles
# The tiles bring their grid up to M6 pins.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells lfx_tile -halo 0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch [stack_pitch M6 M7]

# line buffer SRAMs
# Upright, their M4 supply pins run east and west under the M7 straps, which reach them through stacked vias.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeram_256x128 -halo 0
add_pdn_connect -grid rams -layers {M4 M7} -cut_pitch [stack_pitch M4 M7]

pdngen -dont_add_pins

# rail joins
# The rails carry little current, so they join M7 only under every few strap pairs. A via stack under every
# strap in every row took the M3 and M5 tracks under the straps and a horizontal M4 and M6 track at every rail,
# across the whole strip. Stacks over the tiles and SRAMs stay, and so do those under the straps kept.
if {$rail_join_every > 1} {
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set removed 0
    set kept_columns 0
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set columns {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
                    dict set columns [$sbox xCenter] 1
                }
            }
        }
        set keep {}
        set index 0
        foreach x [lsort -integer [dict keys $columns]] {
            if {$index % $rail_join_every == 0} {
                dict set keep $x 1
                incr kept_columns
            }
            incr index
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    set via [expr {$via ne "NULL" ? $via : [$sbox getTechVia]}]
                    set bottom [[$via getBottomLayer] getRoutingLevel]
                    if {$bottom < 2 || $bottom > 6} continue
                } else {
                    # the stack's own patches between its vias
                    set level [[$sbox getTechLayer] getRoutingLevel]
                    if {$level < 3 || $level > 6 || [$sbox getDY] > [dbu 0.2]} continue
                }
                set x [$sbox xCenter]
                if {![dict exists $columns $x] || [dict exists $keep $x]} continue
                set y [$sbox yCenter]
                set over_macro 0
                foreach box $macro_boxes {
                    lassign $box x0 y0 x1 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        set over_macro 1
                        break
                    }
                }
                if {$over_macro} continue
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
    }
    puts "power grid: rails join M7 under $kept_columns of the strap columns, $removed stack vias removed"
}

foreach name {VDD VSS} {
    check_power_grid -net $name
}

# feed points for sign-off
# The committed list must match the landings just drawn.
source scripts/top_bumps.tcl
set built [file rootname $::env(OUTPUT)].bumps.toml
set count [write_bump_sources $block 2.0 $built [file rootname $::env(OUTPUT)] $supply_volts]
puts "power grid: [llength $bumps] bumps, $count feed points"
if {[catch {exec cmp -s $built flow/lfx_top/bump_sources.toml}]} {
    puts "power grid: flow/lfx_top/bump_sources.toml differs from $built"
    set stale 1
}

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
if {[info exists stale]} {
    error "power grid: the committed bump list is out of date"
}
