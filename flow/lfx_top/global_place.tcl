source flow/libraries.tcl
source flow/lfx_top/settings.tcl
source flow/lfx_top/views.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# pins follow the first placement within their sides
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

global_placement -timing_driven -routability_driven -density $place_density

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
