# floorplan
set utilization 0.58
set aspect_ratio 2.0
set core_margin 1.08
set keepout_size 10.0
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
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.68
set scan_enable_fanout 16

# limits held by the floorplan check
set max_utilization 0.70
set max_slvt_share 0.32
set supply_pin_layer M6
set top_signal_layer M6
