# openroad -exit scripts/top_picture.tcl, with TOP_DEF, TILE_LEF and TOP_IMAGE set
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $::env(TILE_LEF)
read_def $::env(TOP_DEF)

# macros, cells and the bump landings
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.25 {*}$options $::env(TOP_IMAGE)
