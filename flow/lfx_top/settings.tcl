# floorplan
set utilization 0.52
# core width and height held since the RTL freeze; empty derives them at the utilization above
set core_outline {684.720 217.080}
set max_utilization 0.70
set channel_min 5.0
set channel_target 6.0
set channel_max 12.0
set ram_gap_min 2.7
set bus_layers {M4 M6}
set west_units {^u_distributor\.}
set east_units {^u_(crossbar|order)\.}
set die_margin 2.16
set keepout_size 10.0
set macro_halo 1.0
# unit regions: name, cells, place (north or south strip, band, centre) and end (west or east)
# The line buffers sit at their SRAMs' end of their own strip, the read ports in the bands between the SRAM
# rows with the stream ports, the distributor's input register and line-end finder beside s_axis_* and the
# rest of it at the west end of the north strip, and the crossbar's lanes and other units in both strips
# from the east end west. The compactor reads every entry of both lanes' output queues (about 3,400 wires a
# lane), so those queues stand with it, and only their write buses (about 210 wires a lane) leave the lanes.
# The cross-die stages and the middle reset copy stand at the middle of the die.
set unit_regions {
    {line_buffers_nw  {^u_lbuf_[01]\W}                                   north west}
    {distributor      {^u_distributor\.(?!u_input\W|u_packer\W)}        north west}
    {line_buffers_sw  {^u_lbuf_[45]\W}                                   south west}
    {line_buffers_ne  {^u_lbuf_[23]\W}                                   north east}
    {planner          {^u_(crossbar\.u_planner\W|order\W|crossbar\.[^gu])} north east}
    {line_buffers_se  {^u_lbuf_[67]\W}                                   south east}
    {compactor        {^u_crossbar\.(u_compactor\W|g_lane\W+[01]\W+u_lane\.(queue_(data|lanes|read)\W|head_item\W|u_converter\.(fifo_|read_pointer)))} south east}
    {lane_0           {^u_crossbar\.g_lane\W+0\W}                          north east}
    {lane_1           {^u_crossbar\.g_lane\W+1\W}                          south east}
    {port_west        {^(u_read_west\W|u_distributor\.u_(input|packer)\W|u_rst_tree\.west_rst_n)} band west}
    {port_east        {^(u_read_east\W|u_crossbar\.u_packer\W|u_rst_tree\.east_rst_n)} band east}
    {cross_die_stages {^(u_write_mid\W|u_read_stage_west\W|u_rst_tree\.(middle|root)_rst_n)} centre centre}
}
set region_density 0.60
# The regions are printed and judged, but made no fences. Fenced as listed, the top placed at -341 ps (a line
# buffer's grant logic into its read port across the column) and its global route found 65% of the die
# over capacity. With the read ports in the middle channel it placed at -250 ps, and with only
# the crossbar fenced at -101 ps (a lane stretched along its strip). Unfenced on the thinned grid it placed
# within the target and routed globally with one gcell edge short.
set region_fences 0
# cell density in the middle channel outside the cross-die stages
set middle_density 0.25
# an edge whose wires take more of its tracks than this is redesigned before placement
set region_track_limit 0.70
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_sides {
    left   {s_axis_* rst_n}
    right  {m_axis_*}
    bottom {ahb_* hclk hresetn}
    top    {scan_* clk}
}
set pin_layers_h {M4 M6}
set pin_layer_v M5

# power grid
set rail_width 0.018
set m7_width 0.544
set m7_pitch 10.8
set m7_spacing 1.0
# One VDD and VSS pair every strap pitch carries the tiles' current (about 8 mA a tile at peak); three took a
# third of M7 over the tile rows.
set m7_shifts {0.0}
# The rails join M7 under every strap pair. Joined under every third pair, the top's cells at the ends of
# the tile array, where the rails end, dropped 3.3% on VDD and 3.5% on VSS at sign-off against 1.6%.
set rail_join_every 1
set m8_width 1.6
set m8_pitch 5.2
set m9_width 1.6
set m9_spacing 1.6
set m9_pitch 6.4
set m9_pairs 4
set m9_clearance 3.0
set bump_origin 10.0
set bump_pitch 50.0
set bump_size 16.0
# M9 may be at most 2 um wide, so a landing is a group of upright stripes 1.04 um apart, over the 1 um that
# long M9 edges need
set landing_width 1.8
set landing_spacing 1.04
set m9_max_width 2.0
set supply_volts 0.70
# cut pitch of each via layer, the cut's width and the deck's least spacing added; a stacked via takes the
# largest of its layers. V8 keeps 0.114, above the deck's 0.097, which the grid has passed the GDS checks with.
set cut_pitch {V1 0.036 V2 0.036 V3 0.036 V4 0.057 V5 0.057 V6 0.078 V7 0.078 V8 0.114}

# scan
set scan_twin_prefix SDFH
set scan_exclude {u_rst_sync.*}
# The top's clk chains come nearest the tile's chains of 1,161 flops, its clk flops over that length, so that
# every clk chain of both levels is within the tolerance of one length. The scan ports take this width at
# the RTL freeze, and the stitch follows the ports of the netlist that it is given.
set top_clk_chains 34
set hclk_chains 1
set chain_tolerance 0.10
set scan_enable_fanout 16

# placement
set signal_layers M2-M7
set result_pins res_*
set result_buffer BUFx4_ASAP7_75t_L
set clock_layers M4-M7
# cells with their scan twins fill about 53% of the free area, and a target just above that spreads them
# evenly, which the strips need for routing; fenced regions at 60% need 0.62
set place_density 0.55

# messages
# After global placement the timer notes that a tile's line_count[1] and line_valid pins switch together,
# which the tile's timing view cannot express. Each pin is still timed on its own path, so the note is
# dropped.
suppress_message STA 3792

# timing corners
# From the clock tree on, setup is repaired at the slow corner and hold at the fast one, each corner with the
# tile's own view of it.
set corners {ss SS ff FF}
# hand-off views are written for the typical corner as well
set view_corners {ss SS tt TT ff FF}
set corner_groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
set dont_use_cells {*_ASAP7_75t_R DFF*_SL DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DHL* DLL* SDF* ICG* *xp*_ASAP7* *x1p*_ASAP7*}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 25
# A clock gate whose registers spread wider or taller than this, in um, gets a copy for each group of them.
# The strips and the middle channel are under 30 um tall, so no group crosses a tile row.
set gate_group_width 60
set gate_group_height 30
# clock nets above the registers whose pins span this far, in um, take the trunk's rule of double width and
# spacing
set trunk_span 100
set trunk_width {M1:M3 *1 M4:M7 *2 M8:M9 *1 Pad *1}
set trunk_spacing {M4:M7 *2}
# outputs whose setup slack the port budgets' log follows
set stream_outputs {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid}
# The clock nets routed first may be this much longer than their pins' spanning length, and no less than
# the least, in um, which a short net needs to reach its pins. The long ones keep to the trunk's layers.
set clock_route_stretch 1.05
set clock_route_least 3
set trunk_layers M6-M7
# The clock nets below them keep to the layers on which the tree builder prices its wires.
set clock_leaf_layers M4-M5
# registers that exchange data, across the tile boundary and between distant units, must see one arrival
set exchange_skew 30
set ram_master fakeram_256x128
set ram_clock_pin clk
# each SRAM's clock buffer, of the size that brings it nearest its aim
set ram_clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set ram_tap_choices 12
# um from an SRAM's clock pin within which its tap is sought; the nearest tap serves if none is so near
set ram_tap_reach 50
# an SRAM's registers lie within this many cells of logic from its pins
set ram_register_depth 6
# An SRAM takes an offset from its registers only where its read or write setup slack is under this, in ps,
# and never more than the limit, which its write and read hold must afford.
set ram_offset_slack 60
set ram_offset_limit 40
# ps for each um from the tap to the SRAM, about what that wire loses at the fast corner
set ram_tap_wire_cost 0.3
# A tile that arrives early takes up to four buffers of about 25 ps each at the slow corner, each of the size
# in this list that brings it nearest the registers' mean.
set tile_trim_buffers {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tile_trim_step 25
set tile_trim_limit 4
set setup_margin 10
# cells on paths within this setup slack, in ps, after the routed repair take their SLVT twins
set vt_swap_slack 40
# and keep at least this hold, in ps, at their outputs
set vt_swap_hold 12
# hold that the last repair after them aims for, in ps
set fix_hold_margin 12
# registers that capture SRAM reads within this setup slack, in ps, take their SLVT twins
set flop_swap_slack 20
set hold_margin 5

# routing
# M1 carries the rails, and M8 and M9 carry only the supply from the bumps. With M6 over the tile rows the
# global router keeps a small reserve and leaves a few crowded places at the west SRAM columns, which the
# detailed router clears within its time limit.
set routing_adjustment 0.15
set routing_bottom M2
set routing_top M7
set route_time_limit 3600
# extraction and timing at the end of the flow
set final_extraction 1

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set netlist_skip_cells [concat $fill_cells TAPCELL_ASAP7_75t_L]
