create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the line buffer SRAMs have a typical view only, so their cells get twice the usual derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# scan_en is high for the whole shift, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# scan chains
# the last chain shifts on hclk and every other one on clk, however many the scan ports hold
set scan_chains [llength [get_ports {scan_in[*]}]]
set main_scan_in {}
set main_scan_out {}
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
    lappend main_scan_in "scan_in\[$chain\]"
    lappend main_scan_out "scan_out\[$chain\]"
}
set fabric_scan_in "scan_in\[[expr {$scan_chains - 1}]\]"
set fabric_scan_out "scan_out\[[expr {$scan_chains - 1}]\]"
# the tester takes 30% of the shift period on each side
set scan_budget 3000
set_input_delay {*}$main -max $scan_budget [get_ports $main_scan_in]
set_input_delay {*}$main -min 0 [get_ports $main_scan_in]
set_output_delay {*}$main -max $scan_budget [get_ports $main_scan_out]
set_output_delay {*}$main -min 0 [get_ports $main_scan_out]
set_input_delay {*}$fabric -max $scan_budget [get_ports $fabric_scan_in]
set_input_delay {*}$fabric -min 0 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric -max $scan_budget [get_ports $fabric_scan_out]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_scan_out]

# functional ports
# the streams and the bus keep their wiring in shift, so they get the scan budget on their own clock
set main_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready}]
set main_out [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid}]
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans[1] ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
# The slave makes single transfers and reads neither the burst type nor the protection bits, and HTRANS[0]
# only tells SEQ from NONSEQ, so those inputs have no load. Their delay counts from the clock's own edge,
# because after the tree a delay from a register's clock pin on a port without a load reads as an
# unconstrained endpoint.
set ahb_unread [get_ports {ahb_hburst* ahb_hprot* ahb_htrans[0]}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$main -max $scan_budget $main_in
set_input_delay {*}$main -min 0 $main_in
set_output_delay {*}$main -max $scan_budget $main_out
set_output_delay {*}$main -min 0 $main_out
set_input_delay {*}$fabric -max $scan_budget $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_input_delay -clock hclk -max $scan_budget $ahb_unread
set_input_delay -clock hclk -min 0 $ahb_unread
set_output_delay {*}$fabric -max $scan_budget $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# resets
# The fabric registers sample hresetn on hclk edges. It is released synchronously to hclk and held low for at
# least two rising edges, so it takes the bus budget like an ahb_ input.
set_input_delay {*}$fabric -max $scan_budget [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# rst_n may fall at any time and its synchronizer asserts at once, so it has no clock and is bounded to one main clock period instead
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer releases on clk edges, so no hold requirement applies from the asynchronous pin
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# the handshake holds data stable while the request is up, so request, acknowledge and data need only reach the far side within one main clock period
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# hresetn reaches the main domain only through a synchronizer, so its bound is its input budget plus one main clock period
set_max_delay [expr {$scan_budget + 943}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
# every crossing ends on a two-flop synchronizer or on data held by the handshake, so hold between the clocks has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
