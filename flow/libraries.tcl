set platform $::env(FLOW_HOME)/platforms/asap7

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# slow corner
foreach flavour {LVT SLVT RVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
    }
}

# cell choice
# RVT serves only the clock gate and the port driver, flops stay LVT with a scan twin, and the weak xp cells crowd the M1 pins
set_dont_use {*_ASAP7_75t_R DFF*_SL DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DHL* DLL* SDF* ICG* *xp*_ASAP7* *x1p*_ASAP7*}
