create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan_en is low in functional operation, so the scan muxes and clock gate test enables stay on their functional inputs
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# tile boundary
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# the top's wires to and from a tile take 65% of the period, so the tile keeps 35% between its pins and its boundary flops
set boundary [expr {0.65 * 943}]
set tile_inputs [get_ports {rst_n line_* cfg_valid cfg_write cfg_addr* cfg_wdata* scan_in*}]
set tile_outputs [get_ports {res_* cfg_rvalid cfg_rdata* scan_out*}]
set_input_delay {*}$outside -max $boundary $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max $boundary $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
