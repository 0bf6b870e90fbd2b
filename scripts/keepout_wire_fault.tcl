# a bad input for the routed keep-out check
# Copies the routed top with one VSS wire on M4 across the keep-out of u_tile_0, which the check must refuse.
read_db $::env(INPUT)
set block [ord::get_db_block]
set tile [$block findInst u_tile_0]
if {$tile eq "NULL"} {
    error "keep-out fault: no u_tile_0"
}
set box [$tile getBBox]
set size [ord::microns_to_dbu 10.0]
set x0 [$box xMin]
set y0 [$box yMin]
set net [$block findNet VSS]
set layer [[ord::get_db_tech] findLayer M4]
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire $layer [expr {$x0 + $size / 4}] [expr {$y0 + $size / 2}] \
    [expr {$x0 + 3 * $size / 4}] [expr {$y0 + $size / 2 + [ord::microns_to_dbu 0.072]}] STRIPE
puts "keep-out fault: an M4 VSS wire in the keep-out of u_tile_0"
write_db $::env(OUTPUT)
