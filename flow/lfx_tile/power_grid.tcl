source flow/libraries.tcl
source flow/lfx_tile/settings.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# Straps stop at the keep-out's obstructions, and each cut strap still meets the crossing layer on its own side.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
set base_offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid tile -layer M5 -width $strap_m5_width -spacing $strap_spacing -pitch $strap_pitch -offset $base_offset
add_pdn_stripe -grid tile -layer M6 -width $strap_m6_width -spacing $strap_spacing -pitch $strap_pitch -offset $base_offset

# the middle third, where the NFA sits, gets twice the M5 straps
set block [ord::get_db_block]
set core_width [expr {[[$block getCoreArea] dx] / double([$block getDefUnits])}]
set middle_offset [expr {$base_offset + $strap_pitch / 2 + $strap_pitch * ceil(($core_width / 3 - $base_offset - $strap_pitch / 2) / $strap_pitch)}]
add_pdn_stripe -grid tile -layer M5 -width $strap_m5_width -spacing $strap_spacing -pitch $strap_pitch -offset $middle_offset \
    -number_of_straps [expr {int($core_width / 3 / $strap_pitch)}]

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# every rail and strap joined to the M6 pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUTPUT)
