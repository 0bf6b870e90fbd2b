read_lef $platform/lef/fakeram_256x128.lef
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_lef $::env(TILE_LEF)
if {[info exists ::env(TILE_LIB)] && $::env(TILE_LIB) ne ""} {
    read_liberty $::env(TILE_LIB)
}

# The platform leaves M8 and M9 without resistance, which stops the drop analysis. These are the values that
# sign-off takes for both.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.147
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.147
