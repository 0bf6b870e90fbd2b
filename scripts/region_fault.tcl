# a bad input for the region report
# Copies the placed top without the rows above the top tile row, so the north strip has no rows and the
# report must stop.
read_db $::env(INPUT)
set block [ord::get_db_block]
set tile [$block findInst u_tile_0]
if {$tile eq "NULL"} {
    error "region fault: no u_tile_0"
}
set top [[$tile getBBox] yMax]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $top} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "region fault: $removed rows removed above u_tile_0"
write_db $::env(OUTPUT)
