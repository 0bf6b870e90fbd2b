source flow/libraries.tcl
read_db $::env(INPUT)

# Tile wiring will take M1 to M6 over the whole die, so the early abstract blocks every one of them.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
