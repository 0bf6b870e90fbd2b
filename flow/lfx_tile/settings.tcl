# floorplan
set utilization 0.58
set aspect_ratio 2.0
set core_margin 1.08
set keepout_size 10.0

# outline frozen at the first RTL freeze (58% of the area left by the keep-out)
set die_width 146.880
set die_height 73.440
set scan_twin SDFHx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins, west to east along the north edge
set pin_layer M5
set pin_groups {
    cfg_  {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rvalid cfg_rdata*}
    line_ {line_valid line_data* line_count* line_last}
    clock {clk rst_n}
    scan_ {scan_en scan_in* scan_out*}
    res_  {res_valid res_found* res_start* res_end*}
}

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5_width 0.12
set strap_m6_width 0.288
set strap_pitch 10.8
set strap_spacing 0.2

# scan
set chain_count 4
set chain_tolerance 0.10

# placement
# Tile signals keep to M2 to M5. M6 over the tile then carries only the supply straps, and the top's east-west
# wires run over the tile rows there, since the strips and the middle channel alone cannot hold them.
set signal_layers M2-M5
set clock_layers M4-M5
set place_density 0.68
set scan_enable_fanout 16

# limits held by the floorplan check
set max_utilization 0.70
set max_slvt_share 0.32
set supply_pin_layer M6
set top_signal_layer M6

# timing corners
# From the clock tree on, setup is repaired at the slow corner and hold at the fast one. These stages
# read both corners themselves and repeat the cell choice of the libraries.
set corners {ss SS ff FF}
set corner_groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
set dont_use_cells {*_ASAP7_75t_R DFF*_SL DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DHL* DLL* SDF* ICG* *xp*_ASAP7* *x1p*_ASAP7*}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 20
set clock_gate_cell ICGx1_ASAP7_75t_L
set slew_margin 10
set setup_margin 10
set hold_margin 5

# routing
# M1 carries the rails and the cells' own pins, so signal routing starts on M2
set routing_adjustment 0.25
set routing_bottom M2
set routing_top M5

# fill
# Fillers of every flavour, since a gap takes the implant of its neighbours. No decap cells, which placed
# after routing can break spacing to the wires.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set netlist_skip_cells [concat $fill_cells TAPCELL_ASAP7_75t_L]

# views
# each corner's Liberty is written in a session of its own
set view_corners {ss SS tt TT ff FF}
