# unit fences
# Each pair of line buffers whose SRAMs stand at one corner of the tile array is fenced beside them, in the
# end of the strip next to the SRAM columns, so the SRAM's read data reaches its registers within the corner. The registers of the cross-die stages are
# fenced in the middle channel at the middle of the die, so that each half of a crossing bus has the same
# length. The fences are sized from their cells with scan flops at the fence density. Global placement keeps
# every member inside and lets other cells use the room that is left, and the place stage removes the fences
# before repair.
set fence_block [ord::get_db_block]
set fence_dbu [$fence_block getDbUnitsPerMicron]
proc fence_um {value} { expr {double($value) / $::fence_dbu} }
proc fence_dbu {value} { expr {int(round($value * $::fence_dbu))} }

set fence_tiles {}
set fence_rams {}
foreach inst [$fence_block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_tile_([0-7])$} $name -> index]} {
        dict set fence_tiles $index [$inst getBBox]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^u_lbuf_([0-7])\W.*u_ram} $name -> index]} {
        dict set fence_rams $index [$inst getBBox]
    }
}
if {[dict size $fence_tiles] != 8 || [dict size $fence_rams] != 8} {
    error "fences: found [dict size $fence_tiles] tiles and [dict size $fence_rams] SRAMs, expected 8 of each"
}
set fence_core [$fence_block getCoreArea]
set fence_site_w [fence_um [[[lindex [$fence_block getRows] 0] getSite] getWidth]]
set fence_x0 [fence_um [[dict get $fence_tiles 0] xMin]]
set fence_x1 [fence_um [[dict get $fence_tiles 3] xMax]]
set fence_north [list [fence_um [[dict get $fence_tiles 0] yMax]] [fence_um [$fence_core yMax]]]
set fence_south [list [fence_um [$fence_core yMin]] [fence_um [[dict get $fence_tiles 4] yMin]]]
set fence_middle [list [fence_um [[dict get $fence_tiles 4] yMax]] [fence_um [[dict get $fence_tiles 0] yMin]]]

# members by name, with the area of each flop's scan twin
proc fence_members {pattern} {
    set members {}
    set area 0.0
    foreach inst [$::fence_block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp $pattern [$inst getName]]} continue
        if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> drive suffix]} {
            set twin [[ord::get_db] findMaster ${::scan_twin_prefix}x${drive}_$suffix]
            if {$twin ne "NULL"} {
                set master $twin
            }
        }
        lappend members $inst
        set area [expr {$area + [fence_um [$master getWidth]] * [fence_um [$master getHeight]]}]
    }
    if {![llength $members]} {
        error "fences: no cell matches $pattern"
    }
    list $members $area
}

# row area that a box leaves to cells, after the halos round the macros
proc fence_free {box} {
    lassign $box x0 y0 x1 y1
    set free 0.0
    foreach row [$::fence_block getRows] {
        set shape [$row getBBox]
        set dx [expr {min($x1, [fence_um [$shape xMax]]) - max($x0, [fence_um [$shape xMin]])}]
        set dy [expr {min($y1, [fence_um [$shape yMax]]) - max($y0, [fence_um [$shape yMin]])}]
        if {$dx > 0 && $dy > 0} {
            set free [expr {$free + $dx * $dy}]
        }
    }
    return $free
}

proc fence_create {name members boxes} {
    set region [odb::dbRegion_create $::fence_block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [fence_dbu $x0] [fence_dbu $y0] [fence_dbu $x1] [fence_dbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    set total 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set total [expr {$total + ($x1 - $x0) * ($y1 - $y0)}]
    }
    puts [format "fences: %s holds %d cells in %.0f um2, %.0f um2 of rows (%s)" $name [llength $members] $total \
        [tcl::mathop::+ {*}[lmap box $boxes {fence_free $box}]] \
        [join [lmap box $boxes {format "%.2f %.2f %.2f %.2f" {*}$box}] ", "]]
}

# line buffer corners
foreach {corner indices} [expr {$line_buffer_density > 0 ? {north_west {0 1} north_east {2 3} south_west {4 5} south_east {6 7}} : {}}] {
    lassign [split $corner _] row side
    lassign [fence_members "^u_lbuf_\[[join $indices {}]\]\\W"] members area
    lassign [expr {$row eq "north" ? $fence_north : $fence_south}] strip_y0 strip_y1
    set length 0.0
    while 1 {
        set length [expr {$length + 8 * $fence_site_w}]
        set strip [expr {$side eq "west" ? [list $fence_x0 $strip_y0 [expr {$fence_x0 + $length}] $strip_y1]
                                         : [list [expr {$fence_x1 - $length}] $strip_y0 $fence_x1 $strip_y1]}]
        if {[fence_free $strip] * $line_buffer_density >= $area} break
    }
    fence_create line_buffers_$corner $members [list $strip]
}

# group read ports
# Each group's read port serves the buffers of both rows at its end, so it stands in the band between the
# SRAM rows there, where the streams' pins are too.
set band_y0 [tcl::mathfunc::max {*}[lmap index {4 5 6 7} {fence_um [[dict get $fence_rams $index] yMax]}]]
set band_y1 [tcl::mathfunc::min {*}[lmap index {0 1 2 3} {fence_um [[dict get $fence_rams $index] yMin]}]]
dict for {side pattern} $read_ports {
    lassign [fence_members $pattern] members area
    set band [expr {$side eq "west" ? [list [fence_um [$fence_core xMin]] $band_y0 $fence_x0 $band_y1]
                                    : [list $fence_x1 $band_y0 [fence_um [$fence_core xMax]] $band_y1]}]
    fence_create read_port_$side $members [list $band]
}

# cross-die stages
lassign [fence_members $cross_die_stages] members area
lassign $fence_middle middle_y0 middle_y1
set centre [expr {([fence_um [[dict get $fence_tiles 1] xMax]] + [fence_um [[dict get $fence_tiles 2] xMin]]) / 2}]
set half 0.0
while 1 {
    set half [expr {$half + 4 * $fence_site_w}]
    set box [list [expr {$centre - $half}] $middle_y0 [expr {$centre + $half}] $middle_y1]
    if {[fence_free $box] * $fence_density >= $area} break
}
fence_create cross_die_stages $members [list $box]
