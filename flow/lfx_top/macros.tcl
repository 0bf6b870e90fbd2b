# line buffer SRAMs
# The SRAMs stand upright in two columns at each end of the tile array, those of the top row's tiles in the
# upper half and those of the bottom row's in the lower half. Tiles in the outer array columns take the inner
# SRAM column. Every SRAM turns its pin edge toward the array, so the west ones are mirrored (MY).
set m4_pitch [um [[$tech findLayer M4] getPitch]]
set m4_offset [expr {$m4_pitch / 4}]
proc on_track {y} {
    set phase [expr {fmod($y + $::ram_pin_offset - $::m4_offset + 1e-6, $::m4_pitch)}]
    expr {$phase < 2e-6}
}
set ram_pin_offset {}
foreach mterm [$ram_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    set ram_pin_offset [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    break
}

set array_x1 [expr {$array_x0 + $array_w}]
set ram_lower_y $core_y0
set ram_upper_y [expr {$core_y0 + floor(($core_y1 - $ram_h - $core_y0) / $row_h) * $row_h}]
while {![on_track $ram_upper_y]} {
    set ram_upper_y [expr {$ram_upper_y - $row_h}]
}
if {![on_track $ram_lower_y] || $ram_upper_y < $ram_lower_y + $ram_h} {
    error "floorplan: the SRAM columns do not fit on the M4 tracks of a core $core_h um high"
}
dict for {index inst} $rams {
    set column [expr {$index % 4}]
    set rank [expr {$column == 0 || $column == 3 ? 0 : 1}]
    set y [expr {$index < 4 ? $ram_upper_y : $ram_lower_y}]
    if {$column < 2} {
        set x [expr {$array_x0 - ($rank + 1) * ($ram_w + $ram_gap)}]
        place_macro $inst $x $y MY
    } else {
        set x [expr {$rank ? $core_x1 - $ram_w : $array_x1 + $ram_gap}]
        set x [expr {$core_x0 + ($rank ? floor(($x - $core_x0) / $site_w) : ceil(($x - $core_x0) / $site_w)) * $site_w}]
        place_macro $inst $x $y R0
    }
}

# SRAM pins must face the array
dict for {index inst} $rams {
    set box [$inst getBBox]
    set edge [expr {$index % 4 < 2 ? [$box xMax] : [$box xMin]}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] != $edge && [$pin xMax] != $edge} {
            error "floorplan: [$inst getName] in [$inst getOrient] does not face the tile array"
        }
    }
}
