# gatesyn tools/synth.tcl TOP SOURCE_LIST SDC OUT_DIR [MACRO_LIB ..]
lassign $argv top source_list sdc out
set macro_libs [lrange $argv 4 end]
set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# slow corner cells
# LVT comes first, so it gives the flops and the clock buffers
foreach vt {LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
# RVT only for the clock gate cell and the port driver of the constraints
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# cell choice
# Every flop must have a scan twin, so only DFFHQNx1 (SDFHx1) is left, with DFFASRHQNx1 for the reset synchronizer.
# Scan flops and other clock gates come later or not at all, and the weak xp cells crowd the M1 pins.
set_dont_use {*_ASAP7_75t_R DFF*_SL DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DHL* DLL* SDF* ICG* *xp*_ASAP7* *x1p*_ASAP7*}
unset_dont_use ICGx1_ASAP7_75t_R
if {$top eq "lfx_tile"} {
    set_dont_use DFFASRHQNx1_*
}

# design
# The top's units carry simulation assertions on their queue counts and indices, which build no logic.
set sources [split [string trim [read [open $source_list]]] "\n"]
if {$top eq "lfx_top"} {
    read_rtl -top $top -blackbox lfx_tile -ignore_assertions {*}$sources
} else {
    read_rtl -top $top {*}$sources
}
if {$top eq "lfx_top"} {
    set_reset_inputs {rst_n hresetn}
} else {
    set_reset_inputs rst_n
}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# Every clock gate starts a branch of the clock tree, and the tree balances gated branches only coarsely. The
# tile's gates follow its 32-bit table words; at the top only registers of 32 bits or more get a gate.
if {$top eq "lfx_top"} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 32
} else {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4
}
set_keep_hierarchy -all -across
read_sdc -read_dir /opt/signoff $sdc

# pricing SLVT leakage at 0.3 keeps SLVT near 29% of the cells, under the limit of 32%
set_layout_estimate -figures {leak_price 0.3}

synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v
