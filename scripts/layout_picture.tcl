# openroad -exit scripts/layout_picture.tcl, with LAYOUT_DEF and LAYOUT_IMAGE set
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $::env(LAYOUT_DEF)

# cells, routing and the M6 straps, without fill
set options [list -display_option {{Instances/Physical/Fill cell} false}]
foreach layer {M1 M2 M3} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.2 {*}$options $::env(LAYOUT_IMAGE)
