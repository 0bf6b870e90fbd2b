module lfx_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [71:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // Chains 0 to 31 are the tiles' four each. The top's clk flops make 34 chains near the tiles'
  // length of 1,161, and chain 66 holds the hclk flops.
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [66:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [66:0]  scan_out
);

  // main reset
  logic       rst_sync_n;
  logic       west_rst_n;
  logic       east_rst_n;
  logic       middle_rst_n;
  logic [7:0] tile_rst_n;

  lfx_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // west: distributor and buffers 0, 1, 4 and 5; east: crossbar, line order and buffers 2, 3, 6 and 7;
  // middle: registers, table bus and the cross-die stages
  lfx_reset_tree u_rst_tree (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .west_rst_n   (west_rst_n),
    .east_rst_n   (east_rst_n),
    .middle_rst_n (middle_rst_n),
    .tile_rst_n   (tile_rst_n)
  );

  // fabric side and register crossing
  logic        cross_req;
  logic [13:0] cross_addr;
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic        cross_error;
  logic [31:0] cross_rdata;
  logic        reset_flag;
  logic        reset_flag_ack;

  lfx_ahb_slave u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .cross_req      (cross_req),
    .cross_addr     (cross_addr),
    .cross_write    (cross_write),
    .cross_wdata    (cross_wdata),
    .cross_ack      (cross_ack),
    .cross_error    (cross_error),
    .cross_rdata    (cross_rdata),
    .reset_flag     (reset_flag),
    .reset_flag_ack (reset_flag_ack)
  );

  // registers
  logic        enable;
  logic [15:0] field_type;
  logic        running;
  logic        pipeline_idle;
  logic        record_done;
  logic        table_request;
  logic [2:0]  tile_select;
  logic        table_done;
  logic [31:0] table_rdata;

  lfx_csr u_csr (
    .clk            (clk),
    .rst_n          (middle_rst_n),
    .hresetn        (hresetn),
    .cross_req      (cross_req),
    .cross_addr     (cross_addr),
    .cross_write    (cross_write),
    .cross_wdata    (cross_wdata[15:0]),
    .cross_ack      (cross_ack),
    .cross_error    (cross_error),
    .cross_rdata    (cross_rdata),
    .reset_flag     (reset_flag),
    .reset_flag_ack (reset_flag_ack),
    .enable         (enable),
    .field_type     (field_type),
    .running        (running),
    .pipeline_idle  (pipeline_idle),
    .record_done    (record_done),
    .table_request  (table_request),
    .tile_select    (tile_select),
    .table_done     (table_done),
    .table_rdata    (table_rdata)
  );

  // Enable and field types cross the die to the distributor and crossbar through one register stage.
  logic        enable_q;
  logic [15:0] field_type_q;

  always_ff @(posedge clk) begin
    enable_q     <= enable;
    field_type_q <= field_type;
  end

  // table bus
  logic [7:0]   cfg_valid;
  logic [7:0]   cfg_write;
  logic [71:0]  cfg_addr;
  logic [255:0] cfg_wdata;
  logic [7:0]   cfg_rvalid;
  logic [255:0] cfg_rdata;

  lfx_cfg_bus u_cfg_bus (
    .clk         (clk),
    .rst_n       (middle_rst_n),
    .request     (table_request),
    .write       (cross_write),
    .addr        (cross_addr[8:0]),
    .wdata       (cross_wdata),
    .tile_select (tile_select),
    .done        (table_done),
    .rdata       (table_rdata),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata)
  );

  // distributor
  // Buffers 2, 3, 6 and 7 lie across the die, so their write entries, order pushes and returns pass a
  // register stage in its middle, and their write queues cover the longer credit loop.
  localparam logic [7:0] FAR = 8'hcc;
  localparam int NEAR_QUEUE = 6;
  localparam int FAR_QUEUE = 8;
  localparam int ORDER = 128;
  // The crossbar may read a line's words more than once and out of order, so words are freed only at release.
  localparam bit FREE_ON_READ = 1'b0;

  logic         distributor_tready;
  logic         distributor_idle;
  logic [71:0]  free_at;
  logic [71:0]  stream_at;
  logic [7:0]   wr_credit;
  logic [71:0]  free_seen;
  logic [71:0]  stream_seen;
  logic [7:0]   credit_seen;
  logic         send_valid;
  logic [150:0] send_entry;
  logic [2:0]   send_tile;
  logic         send_word;
  logic         send_first;
  logic         send_chunk;
  logic         send_end;
  logic [11:0]  send_length;
  logic [3:0]   send_flags;
  logic [127:0] send_data;
  logic         push;
  logic [2:0]   push_tile;
  logic         push_chunk;
  logic         order_popped;
  logic         popped_seen;

  lfx_distributor #(
    .FAR        (FAR),
    .NEAR_QUEUE (NEAR_QUEUE),
    .FAR_QUEUE  (FAR_QUEUE),
    .ORDER      (ORDER)
  ) u_distributor (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .enable        (enable_q),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (distributor_tready),
    .free_at       (free_seen),
    .stream_at     (stream_seen),
    .wr_credit     (credit_seen),
    .send_valid    (send_valid),
    .send_tile     (send_tile),
    .send_word     (send_word),
    .send_first    (send_first),
    .send_chunk    (send_chunk),
    .send_end      (send_end),
    .send_length   (send_length),
    .send_flags    (send_flags),
    .send_data     (send_data),
    .push          (push),
    .push_tile     (push_tile),
    .push_chunk    (push_chunk),
    .order_popped  (popped_seen),
    .idle          (distributor_idle)
  );

  assign send_entry = {send_tile, send_word, send_first, send_chunk, send_end, send_data, send_length, send_flags};

  // middle of the die
  logic         far_valid;
  logic [150:0] far_entry;
  logic         far_push;
  logic [3:0]   far_push_entry;
  logic [3:0]   far_credit;
  logic [35:0]  far_free_at;
  logic [35:0]  far_stream_at;
  logic [3:0]   mid_credit;
  logic [35:0]  mid_free_at;
  logic [35:0]  mid_stream_at;

  lfx_write_stage u_write_mid (
    .clk            (clk),
    .rst_n          (middle_rst_n),
    .send_valid_in  (send_valid),
    .send_in        (send_entry),
    .send_valid_out (far_valid),
    .send_out       (far_entry),
    .push_in        (push),
    .push_entry_in  ({push_chunk, push_tile}),
    .push_out       (far_push),
    .push_entry_out (far_push_entry),
    .credit_in      (far_credit),
    .free_at_in     (far_free_at),
    .stream_at_in   (far_stream_at),
    .popped_in      (order_popped),
    .credit_out     (mid_credit),
    .free_at_out    (mid_free_at),
    .stream_at_out  (mid_stream_at),
    .popped_out     (popped_seen)
  );

  assign far_credit = {wr_credit[7:6], wr_credit[3:2]};
  assign far_free_at = {free_at[71:54], free_at[35:18]};
  assign far_stream_at = {stream_at[71:54], stream_at[35:18]};
  assign credit_seen = {mid_credit[3:2], wr_credit[5:4], mid_credit[1:0], wr_credit[1:0]};
  assign free_seen = {mid_free_at[35:18], free_at[53:36], mid_free_at[17:0], free_at[17:0]};
  assign stream_seen = {mid_stream_at[35:18], stream_at[53:36], mid_stream_at[17:0], stream_at[17:0]};

  // write entries of each group
  logic [7:0]   wr_valid;
  logic [2:0]   far_tile;
  logic         far_word;
  logic         far_first;
  logic         far_chunk;
  logic         far_end;
  logic [11:0]  far_length;
  logic [3:0]   far_flags;
  logic [127:0] far_data;

  assign {far_tile, far_word, far_first, far_chunk, far_end, far_data, far_length, far_flags} = far_entry;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      wr_valid[t] = FAR[t] ? (far_valid && far_tile == 3'(t)) : (send_valid && send_tile == 3'(t));
    end
  end

  // each stream handshake is held low by the reset copy of the logic behind it
  assign s_axis_tready = distributor_tready & west_rst_n;

  // tiles and their line buffers
  logic [7:0]    line_valid;
  logic [127:0]  line_data;
  logic [15:0]   line_count;
  logic [7:0]    line_last;
  logic [7:0]    res_valid;
  logic [63:0]   res_found;
  logic [767:0]  res_start;
  logic [767:0]  res_end;
  logic [7:0]    head_valid;
  logic [63:0]   head_first;
  logic [95:0]   head_length;
  logic [31:0]   head_flags;
  logic [63:0]   head_found;
  logic [767:0]  head_start;
  logic [767:0]  head_end;
  logic [7:0]    rd_req;
  logic [7:0]    rd_addr_west;
  logic [7:0]    rd_addr_east;
  logic [7:0]    rd_gnt;
  logic [7:0]    rd_valid;
  logic [1023:0] rd_data;
  logic [7:0]    rd_release;
  logic [7:0]    buffer_idle;

  lfx_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .line_valid (line_valid[0]),
    .line_data  (line_data[15:0]),
    .line_count (line_count[1:0]),
    .line_last  (line_last[0]),
    .res_valid  (res_valid[0]),
    .res_found  (res_found[7:0]),
    .res_start  (res_start[95:0]),
    .res_end    (res_end[95:0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr[8:0]),
    .cfg_wdata  (cfg_wdata[31:0]),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[31:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  lfx_line_buffer #(
    .FREE_ON_READ (FREE_ON_READ),
    .QUEUE (FAR[0] ? FAR_QUEUE : NEAR_QUEUE)
  ) u_lbuf_0 (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .wr_valid     (wr_valid[0]),
    .wr_word      (send_word),
    .wr_first     (send_first),
    .wr_chunk     (send_chunk),
    .wr_end       (send_end),
    .wr_length    (send_length),
    .wr_flags     (send_flags),
    .wr_data      (send_data),
    .wr_credit    (wr_credit[0]),
    .free_at      (free_at[8:0]),
    .stream_at    (stream_at[8:0]),
    .line_valid   (line_valid[0]),
    .line_data    (line_data[15:0]),
    .line_count   (line_count[1:0]),
    .line_last    (line_last[0]),
    .res_valid    (res_valid[0]),
    .res_found    (res_found[7:0]),
    .res_start    (res_start[95:0]),
    .res_end      (res_end[95:0]),
    .head_valid   (head_valid[0]),
    .head_first   (head_first[7:0]),
    .head_length  (head_length[11:0]),
    .head_flags   (head_flags[3:0]),
    .head_found   (head_found[7:0]),
    .head_start   (head_start[95:0]),
    .head_end     (head_end[95:0]),
    .rd_req       (rd_req[0]),
    .rd_addr      (rd_addr_west),
    .rd_gnt       (rd_gnt[0]),
    .rd_valid     (rd_valid[0]),
    .rd_data      (rd_data[127:0]),
    .head_release (rd_release[0]),
    .idle         (buffer_idle[0])
  );

  lfx_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .line_valid (line_valid[1]),
    .line_data  (line_data[31:16]),
    .line_count (line_count[3:2]),
    .line_last  (line_last[1]),
    .res_valid  (res_valid[1]),
    .res_found  (res_found[15:8]),
    .res_start  (res_start[191:96]),
    .res_end    (res_end[191:96]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr[17:9]),
    .cfg_wdata  (cfg_wdata[63:32]),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[63:32]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  lfx_line_buffer #(
    .FREE_ON_READ (FREE_ON_READ),
    .QUEUE (FAR[1] ? FAR_QUEUE : NEAR_QUEUE)
  ) u_lbuf_1 (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .wr_valid     (wr_valid[1]),
    .wr_word      (send_word),
    .wr_first     (send_first),
    .wr_chunk     (send_chunk),
    .wr_end       (send_end),
    .wr_length    (send_length),
    .wr_flags     (send_flags),
    .wr_data      (send_data),
    .wr_credit    (wr_credit[1]),
    .free_at      (free_at[17:9]),
    .stream_at    (stream_at[17:9]),
    .line_valid   (line_valid[1]),
    .line_data    (line_data[31:16]),
    .line_count   (line_count[3:2]),
    .line_last    (line_last[1]),
    .res_valid    (res_valid[1]),
    .res_found    (res_found[15:8]),
    .res_start    (res_start[191:96]),
    .res_end      (res_end[191:96]),
    .head_valid   (head_valid[1]),
    .head_first   (head_first[15:8]),
    .head_length  (head_length[23:12]),
    .head_flags   (head_flags[7:4]),
    .head_found   (head_found[15:8]),
    .head_start   (head_start[191:96]),
    .head_end     (head_end[191:96]),
    .rd_req       (rd_req[1]),
    .rd_addr      (rd_addr_west),
    .rd_gnt       (rd_gnt[1]),
    .rd_valid     (rd_valid[1]),
    .rd_data      (rd_data[255:128]),
    .head_release (rd_release[1]),
    .idle         (buffer_idle[1])
  );

  lfx_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .line_valid (line_valid[2]),
    .line_data  (line_data[47:32]),
    .line_count (line_count[5:4]),
    .line_last  (line_last[2]),
    .res_valid  (res_valid[2]),
    .res_found  (res_found[23:16]),
    .res_start  (res_start[287:192]),
    .res_end    (res_end[287:192]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr[26:18]),
    .cfg_wdata  (cfg_wdata[95:64]),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[95:64]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  lfx_line_buffer #(
    .FREE_ON_READ (FREE_ON_READ),
    .QUEUE (FAR[2] ? FAR_QUEUE : NEAR_QUEUE)
  ) u_lbuf_2 (
    .clk          (clk),
    .rst_n        (east_rst_n),
    .wr_valid     (wr_valid[2]),
    .wr_word      (far_word),
    .wr_first     (far_first),
    .wr_chunk     (far_chunk),
    .wr_end       (far_end),
    .wr_length    (far_length),
    .wr_flags     (far_flags),
    .wr_data      (far_data),
    .wr_credit    (wr_credit[2]),
    .free_at      (free_at[26:18]),
    .stream_at    (stream_at[26:18]),
    .line_valid   (line_valid[2]),
    .line_data    (line_data[47:32]),
    .line_count   (line_count[5:4]),
    .line_last    (line_last[2]),
    .res_valid    (res_valid[2]),
    .res_found    (res_found[23:16]),
    .res_start    (res_start[287:192]),
    .res_end      (res_end[287:192]),
    .head_valid   (head_valid[2]),
    .head_first   (head_first[23:16]),
    .head_length  (head_length[35:24]),
    .head_flags   (head_flags[11:8]),
    .head_found   (head_found[23:16]),
    .head_start   (head_start[287:192]),
    .head_end     (head_end[287:192]),
    .rd_req       (rd_req[2]),
    .rd_addr      (rd_addr_east),
    .rd_gnt       (rd_gnt[2]),
    .rd_valid     (rd_valid[2]),
    .rd_data      (rd_data[383:256]),
    .head_release (rd_release[2]),
    .idle         (buffer_idle[2])
  );

  lfx_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .line_valid (line_valid[3]),
    .line_data  (line_data[63:48]),
    .line_count (line_count[7:6]),
    .line_last  (line_last[3]),
    .res_valid  (res_valid[3]),
    .res_found  (res_found[31:24]),
    .res_start  (res_start[383:288]),
    .res_end    (res_end[383:288]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr[35:27]),
    .cfg_wdata  (cfg_wdata[127:96]),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[127:96]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  lfx_line_buffer #(
    .FREE_ON_READ (FREE_ON_READ),
    .QUEUE (FAR[3] ? FAR_QUEUE : NEAR_QUEUE)
  ) u_lbuf_3 (
    .clk          (clk),
    .rst_n        (east_rst_n),
    .wr_valid     (wr_valid[3]),
    .wr_word      (far_word),
    .wr_first     (far_first),
    .wr_chunk     (far_chunk),
    .wr_end       (far_end),
    .wr_length    (far_length),
    .wr_flags     (far_flags),
    .wr_data      (far_data),
    .wr_credit    (wr_credit[3]),
    .free_at      (free_at[35:27]),
    .stream_at    (stream_at[35:27]),
    .line_valid   (line_valid[3]),
    .line_data    (line_data[63:48]),
    .line_count   (line_count[7:6]),
    .line_last    (line_last[3]),
    .res_valid    (res_valid[3]),
    .res_found    (res_found[31:24]),
    .res_start    (res_start[383:288]),
    .res_end      (res_end[383:288]),
    .head_valid   (head_valid[3]),
    .head_first   (head_first[31:24]),
    .head_length  (head_length[47:36]),
    .head_flags   (head_flags[15:12]),
    .head_found   (head_found[31:24]),
    .head_start   (head_start[383:288]),
    .head_end     (head_end[383:288]),
    .rd_req       (rd_req[3]),
    .rd_addr      (rd_addr_east),
    .rd_gnt       (rd_gnt[3]),
    .rd_valid     (rd_valid[3]),
    .rd_data      (rd_data[511:384]),
    .head_release (rd_release[3]),
    .idle         (buffer_idle[3])
  );

  lfx_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (tile_rst_n[4]),
    .line_valid (line_valid[4]),
    .line_data  (line_data[79:64]),
    .line_count (line_count[9:8]),
    .line_last  (line_last[4]),
    .res_valid  (res_valid[4]),
    .res_found  (res_found[39:32]),
    .res_start  (res_start[479:384]),
    .res_end    (res_end[479:384]),
    .cfg_valid  (cfg_valid[4]),
    .cfg_write  (cfg_write[4]),
    .cfg_addr   (cfg_addr[44:36]),
    .cfg_wdata  (cfg_wdata[159:128]),
    .cfg_rvalid (cfg_rvalid[4]),
    .cfg_rdata  (cfg_rdata[159:128]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  lfx_line_buffer #(
    .FREE_ON_READ (FREE_ON_READ),
    .QUEUE (FAR[4] ? FAR_QUEUE : NEAR_QUEUE)
  ) u_lbuf_4 (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .wr_valid     (wr_valid[4]),
    .wr_word      (send_word),
    .wr_first     (send_first),
    .wr_chunk     (send_chunk),
    .wr_end       (send_end),
    .wr_length    (send_length),
    .wr_flags     (send_flags),
    .wr_data      (send_data),
    .wr_credit    (wr_credit[4]),
    .free_at      (free_at[44:36]),
    .stream_at    (stream_at[44:36]),
    .line_valid   (line_valid[4]),
    .line_data    (line_data[79:64]),
    .line_count   (line_count[9:8]),
    .line_last    (line_last[4]),
    .res_valid    (res_valid[4]),
    .res_found    (res_found[39:32]),
    .res_start    (res_start[479:384]),
    .res_end      (res_end[479:384]),
    .head_valid   (head_valid[4]),
    .head_first   (head_first[39:32]),
    .head_length  (head_length[59:48]),
    .head_flags   (head_flags[19:16]),
    .head_found   (head_found[39:32]),
    .head_start   (head_start[479:384]),
    .head_end     (head_end[479:384]),
    .rd_req       (rd_req[4]),
    .rd_addr      (rd_addr_west),
    .rd_gnt       (rd_gnt[4]),
    .rd_valid     (rd_valid[4]),
    .rd_data      (rd_data[639:512]),
    .head_release (rd_release[4]),
    .idle         (buffer_idle[4])
  );

  lfx_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (tile_rst_n[5]),
    .line_valid (line_valid[5]),
    .line_data  (line_data[95:80]),
    .line_count (line_count[11:10]),
    .line_last  (line_last[5]),
    .res_valid  (res_valid[5]),
    .res_found  (res_found[47:40]),
    .res_start  (res_start[575:480]),
    .res_end    (res_end[575:480]),
    .cfg_valid  (cfg_valid[5]),
    .cfg_write  (cfg_write[5]),
    .cfg_addr   (cfg_addr[53:45]),
    .cfg_wdata  (cfg_wdata[191:160]),
    .cfg_rvalid (cfg_rvalid[5]),
    .cfg_rdata  (cfg_rdata[191:160]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  lfx_line_buffer #(
    .FREE_ON_READ (FREE_ON_READ),
    .QUEUE (FAR[5] ? FAR_QUEUE : NEAR_QUEUE)
  ) u_lbuf_5 (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .wr_valid     (wr_valid[5]),
    .wr_word      (send_word),
    .wr_first     (send_first),
    .wr_chunk     (send_chunk),
    .wr_end       (send_end),
    .wr_length    (send_length),
    .wr_flags     (send_flags),
    .wr_data      (send_data),
    .wr_credit    (wr_credit[5]),
    .free_at      (free_at[53:45]),
    .stream_at    (stream_at[53:45]),
    .line_valid   (line_valid[5]),
    .line_data    (line_data[95:80]),
    .line_count   (line_count[11:10]),
    .line_last    (line_last[5]),
    .res_valid    (res_valid[5]),
    .res_found    (res_found[47:40]),
    .res_start    (res_start[575:480]),
    .res_end      (res_end[575:480]),
    .head_valid   (head_valid[5]),
    .head_first   (head_first[47:40]),
    .head_length  (head_length[71:60]),
    .head_flags   (head_flags[23:20]),
    .head_found   (head_found[47:40]),
    .head_start   (head_start[575:480]),
    .head_end     (head_end[575:480]),
    .rd_req       (rd_req[5]),
    .rd_addr      (rd_addr_west),
    .rd_gnt       (rd_gnt[5]),
    .rd_valid     (rd_valid[5]),
    .rd_data      (rd_data[767:640]),
    .head_release (rd_release[5]),
    .idle         (buffer_idle[5])
  );

  lfx_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (tile_rst_n[6]),
    .line_valid (line_valid[6]),
    .line_data  (line_data[111:96]),
    .line_count (line_count[13:12]),
    .line_last  (line_last[6]),
    .res_valid  (res_valid[6]),
    .res_found  (res_found[55:48]),
    .res_start  (res_start[671:576]),
    .res_end    (res_end[671:576]),
    .cfg_valid  (cfg_valid[6]),
    .cfg_write  (cfg_write[6]),
    .cfg_addr   (cfg_addr[62:54]),
    .cfg_wdata  (cfg_wdata[223:192]),
    .cfg_rvalid (cfg_rvalid[6]),
    .cfg_rdata  (cfg_rdata[223:192]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  lfx_line_buffer #(
    .FREE_ON_READ (FREE_ON_READ),
    .QUEUE (FAR[6] ? FAR_QUEUE : NEAR_QUEUE)
  ) u_lbuf_6 (
    .clk          (clk),
    .rst_n        (east_rst_n),
    .wr_valid     (wr_valid[6]),
    .wr_word      (far_word),
    .wr_first     (far_first),
    .wr_chunk     (far_chunk),
    .wr_end       (far_end),
    .wr_length    (far_length),
    .wr_flags     (far_flags),
    .wr_data      (far_data),
    .wr_credit    (wr_credit[6]),
    .free_at      (free_at[62:54]),
    .stream_at    (stream_at[62:54]),
    .line_valid   (line_valid[6]),
    .line_data    (line_data[111:96]),
    .line_count   (line_count[13:12]),
    .line_last    (line_last[6]),
    .res_valid    (res_valid[6]),
    .res_found    (res_found[55:48]),
    .res_start    (res_start[671:576]),
    .res_end      (res_end[671:576]),
    .head_valid   (head_valid[6]),
    .head_first   (head_first[55:48]),
    .head_length  (head_length[83:72]),
    .head_flags   (head_flags[27:24]),
    .head_found   (head_found[55:48]),
    .head_start   (head_start[671:576]),
    .head_end     (head_end[671:576]),
    .rd_req       (rd_req[6]),
    .rd_addr      (rd_addr_east),
    .rd_gnt       (rd_gnt[6]),
    .rd_valid     (rd_valid[6]),
    .rd_data      (rd_data[895:768]),
    .head_release (rd_release[6]),
    .idle         (buffer_idle[6])
  );

  lfx_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (tile_rst_n[7]),
    .line_valid (line_valid[7]),
    .line_data  (line_data[127:112]),
    .line_count (line_count[15:14]),
    .line_last  (line_last[7]),
    .res_valid  (res_valid[7]),
    .res_found  (res_found[63:56]),
    .res_start  (res_start[767:672]),
    .res_end    (res_end[767:672]),
    .cfg_valid  (cfg_valid[7]),
    .cfg_write  (cfg_write[7]),
    .cfg_addr   (cfg_addr[71:63]),
    .cfg_wdata  (cfg_wdata[255:224]),
    .cfg_rvalid (cfg_rvalid[7]),
    .cfg_rdata  (cfg_rdata[255:224]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  lfx_line_buffer #(
    .FREE_ON_READ (FREE_ON_READ),
    .QUEUE (FAR[7] ? FAR_QUEUE : NEAR_QUEUE)
  ) u_lbuf_7 (
    .clk          (clk),
    .rst_n        (east_rst_n),
    .wr_valid     (wr_valid[7]),
    .wr_word      (far_word),
    .wr_first     (far_first),
    .wr_chunk     (far_chunk),
    .wr_end       (far_end),
    .wr_length    (far_length),
    .wr_flags     (far_flags),
    .wr_data      (far_data),
    .wr_credit    (wr_credit[7]),
    .free_at      (free_at[71:63]),
    .stream_at    (stream_at[71:63]),
    .line_valid   (line_valid[7]),
    .line_data    (line_data[127:112]),
    .line_count   (line_count[15:14]),
    .line_last    (line_last[7]),
    .res_valid    (res_valid[7]),
    .res_found    (res_found[63:56]),
    .res_start    (res_start[767:672]),
    .res_end      (res_end[767:672]),
    .head_valid   (head_valid[7]),
    .head_first   (head_first[63:56]),
    .head_length  (head_length[95:84]),
    .head_flags   (head_flags[31:28]),
    .head_found   (head_found[63:56]),
    .head_start   (head_start[767:672]),
    .head_end     (head_end[767:672]),
    .rd_req       (rd_req[7]),
    .rd_addr      (rd_addr_east),
    .rd_gnt       (rd_gnt[7]),
    .rd_valid     (rd_valid[7]),
    .rd_data      (rd_data[1023:896]),
    .head_release (rd_release[7]),
    .idle         (buffer_idle[7])
  );

  // line order
  // The queue sits beside the crossbar, which pops it combinationally. Its pushes come from the
  // middle write stage and its pops return through that stage, so no wire of it crosses more than
  // half the die unregistered.
  logic       order_valid;
  logic [2:0] order_tile;
  logic       order_pop;
  logic       order_idle;

  /* verilator lint_off PINCONNECTEMPTY */
  lfx_order_queue #(
    .DEPTH (ORDER)
  ) u_order (
    .clk          (clk),
    .rst_n        (east_rst_n),
    .push         (far_push),
    .push_tile    (far_push_entry[2:0]),
    .push_chunk   (far_push_entry[3]),
    .pop          (order_pop),
    .first_valid  (order_valid),
    .first_tile   (order_tile),
    .first_chunk  (),
    .second_valid (),
    .second_tile  (),
    .second_chunk (),
    .popped       (order_popped),
    .idle         (order_idle)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // group read ports
  // Each group of four buffers has a read port beside it, west (tiles 0, 1, 4, 5) and east (2, 3, 6, 7),
  // which queues the crossbar's requests and grants them against its own buffers. The west group's
  // traffic crosses the die through a register stage near its middle, both ways.
  logic [7:0]   head_select;
  logic [895:0] group_head [2];
  logic [511:0] group_read [2];
  logic [3:0]   group_head_valid [2];
  logic [3:0]   group_rd_req [2];
  logic [3:0]   group_rd_gnt [2];
  logic [3:0]   group_rd_valid [2];
  logic [3:0]   group_release [2];
  logic [1:0]   port_idle;

  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar b = 0; b < 4; b++) begin : g_buffer
      localparam int T = 4 * (b / 2) + 2 * g + b % 2;

      assign group_head[g][224*b +: 224] = {head_first[8*T +: 8], head_length[12*T +: 12], head_flags[4*T +: 4],
                                            head_found[8*T +: 8], head_start[96*T +: 96], head_end[96*T +: 96]};
      assign group_read[g][128*b +: 128] = rd_data[128*T +: 128];
      assign group_head_valid[g][b] = head_valid[T];
      assign group_rd_gnt[g][b] = rd_gnt[T];
      assign group_rd_valid[g][b] = rd_valid[T];
      assign rd_req[T] = group_rd_req[g][b];
      assign rd_release[T] = group_release[g][b];
    end
  end

  // crossbar side
  logic         request_west_valid;
  logic [16:0]  request_west;
  logic         request_east_valid;
  logic [16:0]  request_east;
  logic         credit_west;
  logic         credit_east;
  logic         return_west_valid;
  logic [132:0] return_west;
  logic         return_east_valid;
  logic [132:0] return_east;
  logic [223:0] head_west;
  logic [223:0] head_east;
  logic [7:0]   head_ready;
  logic [7:0]   head_released;

  // west port side
  logic         west_request_valid;
  logic [16:0]  west_request;
  logic [3:0]   west_select;
  logic         west_credit;
  logic         west_return_valid;
  logic [4:0]   west_return_tag;
  logic [127:0] west_return_data;
  logic [223:0] west_head;
  logic [3:0]   west_head_ready;
  logic [3:0]   west_released;
  logic         west_credit_seen;
  logic         west_return_seen;
  logic [132:0] west_return_stage;
  logic [223:0] west_head_stage;
  logic [3:0]   west_head_ready_seen;
  logic [3:0]   west_released_seen;

  // east port side
  logic         east_return_valid;
  logic [4:0]   east_return_tag;
  logic [127:0] east_return_data;
  logic [223:0] east_head;
  logic [3:0]   east_head_ready;
  logic [3:0]   east_released;

  lfx_read_port u_read_west (
    .clk               (clk),
    .rst_n             (west_rst_n),
    .request_valid     (west_request_valid),
    .request_buffer    (west_request[16:15]),
    .request_address   (west_request[14:7]),
    .request_read      (west_request[6]),
    .request_release   (west_request[5]),
    .request_tag       (west_request[4:0]),
    .credit            (west_credit),
    .head_select       (west_select),
    .return_valid      (west_return_valid),
    .return_tag        (west_return_tag),
    .return_data       (west_return_data),
    .head              (west_head),
    .head_ready        (west_head_ready),
    .released          (west_released),
    .rd_req            (group_rd_req[0]),
    .rd_addr           (rd_addr_west),
    .rd_gnt            (group_rd_gnt[0]),
    .rd_valid          (group_rd_valid[0]),
    .rd_data           (group_read[0]),
    .head_release      (group_release[0]),
    .buffer_head_valid (group_head_valid[0]),
    .buffer_head       (group_head[0]),
    .idle              (port_idle[0])
  );

  lfx_read_stage u_read_stage_west (
    .clk               (clk),
    .rst_n             (middle_rst_n),
    .in_request_valid  (request_west_valid),
    .in_request        (request_west),
    .in_head_select    ({head_select[5], head_select[4], head_select[1], head_select[0]}),
    .out_request_valid (west_request_valid),
    .out_request       (west_request),
    .out_head_select   (west_select),
    .in_credit         (west_credit),
    .in_return_valid   (west_return_valid),
    .in_return         ({west_return_tag, west_return_data}),
    .in_head           (west_head),
    .in_head_ready     (west_head_ready),
    .in_released       (west_released),
    .out_credit        (west_credit_seen),
    .out_return_valid  (west_return_seen),
    .out_return        (west_return_stage),
    .out_head          (west_head_stage),
    .out_head_ready    (west_head_ready_seen),
    .out_released      (west_released_seen)
  );

  lfx_read_port u_read_east (
    .clk               (clk),
    .rst_n             (east_rst_n),
    .request_valid     (request_east_valid),
    .request_buffer    (request_east[16:15]),
    .request_address   (request_east[14:7]),
    .request_read      (request_east[6]),
    .request_release   (request_east[5]),
    .request_tag       (request_east[4:0]),
    .credit            (credit_east),
    .head_select       ({head_select[7], head_select[6], head_select[3], head_select[2]}),
    .return_valid      (east_return_valid),
    .return_tag        (east_return_tag),
    .return_data       (east_return_data),
    .head              (east_head),
    .head_ready        (east_head_ready),
    .released          (east_released),
    .rd_req            (group_rd_req[1]),
    .rd_addr           (rd_addr_east),
    .rd_gnt            (group_rd_gnt[1]),
    .rd_valid          (group_rd_valid[1]),
    .rd_data           (group_read[1]),
    .head_release      (group_release[1]),
    .buffer_head_valid (group_head_valid[1]),
    .buffer_head       (group_head[1]),
    .idle              (port_idle[1])
  );

  assign credit_west = west_credit_seen;
  assign head_ready = {east_head_ready[3:2], west_head_ready_seen[3:2], east_head_ready[1:0], west_head_ready_seen[1:0]};
  assign head_released = {east_released[3:2], west_released_seen[3:2], east_released[1:0], west_released_seen[1:0]};

  // Read data and heads of both groups are registered once more beside the crossbar. The planner uses
  // the head registers as its own.
  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      return_west_valid <= 1'b0;
      return_east_valid <= 1'b0;
    end else begin
      return_west_valid <= west_return_seen;
      return_east_valid <= east_return_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (west_return_seen) begin
      return_west <= west_return_stage;
    end
    if (east_return_valid) begin
      return_east <= {east_return_tag, east_return_data};
    end
    head_west <= west_head_stage;
    head_east <= east_head;
  end

  // output crossbar
  logic crossbar_tvalid;
  logic crossbar_record_done;
  logic crossbar_idle;

  lfx_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (east_rst_n),
    .field_type    (field_type_q),
    .order_valid   (order_valid),
    .order_tile    (order_tile),
    .order_pop     (order_pop),
    .head_valid    (head_ready),
    .head_select   (head_select),
    .head_west     (head_west),
    .head_east     (head_east),
    .head_released      (head_released),
    .request_west_valid (request_west_valid),
    .request_west       (request_west),
    .credit_west        (credit_west),
    .request_east_valid (request_east_valid),
    .request_east       (request_east),
    .credit_east        (credit_east),
    .return_west_valid  (return_west_valid),
    .return_west        (return_west),
    .return_east_valid  (return_east_valid),
    .return_east        (return_east),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (crossbar_tvalid),
    .m_axis_tready (m_axis_tready),
    .record_done   (crossbar_record_done),
    .idle          (crossbar_idle)
  );

  assign m_axis_tvalid = crossbar_tvalid & east_rst_n;

  // Status comes back through one register stage. Every bit takes the same stage, so that a line
  // moving between two units is never missed by DRAINED.
  logic       distributor_idle_q;
  logic       order_idle_q;
  logic       crossbar_idle_q;
  logic [7:0] buffer_idle_q;
  logic [1:0] port_idle_q;

  always_ff @(posedge clk) begin
    record_done        <= crossbar_record_done;
    distributor_idle_q <= distributor_idle;
    order_idle_q       <= order_idle;
    crossbar_idle_q    <= crossbar_idle;
    buffer_idle_q      <= buffer_idle;
    port_idle_q        <= port_idle;
  end

  // status
  assign running = enable | ~distributor_idle_q;
  assign pipeline_idle = distributor_idle_q & order_idle_q & crossbar_idle_q & (&port_idle_q) & (&buffer_idle_q);

  // top chains stay open until scan insertion
  assign scan_out[66:32] = '0;

endmodule
