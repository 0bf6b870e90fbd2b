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

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [34:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [34:0]  scan_out
);

  // main reset
  logic rst_sync_n;

  lfx_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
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
    .rst_n          (rst_sync_n),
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

  // table bus
  logic [7:0]   cfg_valid;
  logic [7:0]   cfg_write;
  logic [71:0]  cfg_addr;
  logic [255:0] cfg_wdata;
  logic [7:0]   cfg_rvalid;
  logic [255:0] cfg_rdata;

  lfx_cfg_bus u_cfg_bus (
    .clk         (clk),
    .rst_n       (rst_sync_n),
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
    .rst_n         (rst_sync_n),
    .enable        (enable),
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
    .rst_n          (rst_sync_n),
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

  // no beat is taken or offered from the moment rst_n falls
  assign s_axis_tready = distributor_tready & rst_sync_n;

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
  logic [7:0]    rd_addr;
  logic [7:0]    rd_gnt;
  logic [7:0]    rd_valid;
  logic [1023:0] rd_data;
  logic [7:0]    rd_release;
  logic [7:0]    buffer_idle;

  lfx_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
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
    .rst_n        (rst_sync_n),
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
    .rd_addr      (rd_addr),
    .rd_gnt       (rd_gnt[0]),
    .rd_valid     (rd_valid[0]),
    .rd_data      (rd_data[127:0]),
    .head_release (rd_release[0]),
    .idle         (buffer_idle[0])
  );

  lfx_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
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
    .rst_n        (rst_sync_n),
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
    .rd_addr      (rd_addr),
    .rd_gnt       (rd_gnt[1]),
    .rd_valid     (rd_valid[1]),
    .rd_data      (rd_data[255:128]),
    .head_release (rd_release[1]),
    .idle         (buffer_idle[1])
  );

  lfx_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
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
    .rst_n        (rst_sync_n),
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
    .rd_addr      (rd_addr),
    .rd_gnt       (rd_gnt[2]),
    .rd_valid     (rd_valid[2]),
    .rd_data      (rd_data[383:256]),
    .head_release (rd_release[2]),
    .idle         (buffer_idle[2])
  );

  lfx_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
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
    .rst_n        (rst_sync_n),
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
    .rd_addr      (rd_addr),
    .rd_gnt       (rd_gnt[3]),
    .rd_valid     (rd_valid[3]),
    .rd_data      (rd_data[511:384]),
    .head_release (rd_release[3]),
    .idle         (buffer_idle[3])
  );

  lfx_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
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
    .rst_n        (rst_sync_n),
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
    .rd_addr      (rd_addr),
    .rd_gnt       (rd_gnt[4]),
    .rd_valid     (rd_valid[4]),
    .rd_data      (rd_data[639:512]),
    .head_release (rd_release[4]),
    .idle         (buffer_idle[4])
  );

  lfx_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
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
    .rst_n        (rst_sync_n),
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
    .rd_addr      (rd_addr),
    .rd_gnt       (rd_gnt[5]),
    .rd_valid     (rd_valid[5]),
    .rd_data      (rd_data[767:640]),
    .head_release (rd_release[5]),
    .idle         (buffer_idle[5])
  );

  lfx_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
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
    .rst_n        (rst_sync_n),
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
    .rd_addr      (rd_addr),
    .rd_gnt       (rd_gnt[6]),
    .rd_valid     (rd_valid[6]),
    .rd_data      (rd_data[895:768]),
    .head_release (rd_release[6]),
    .idle         (buffer_idle[6])
  );

  lfx_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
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
    .rst_n        (rst_sync_n),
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
    .rd_addr      (rd_addr),
    .rd_gnt       (rd_gnt[7]),
    .rd_valid     (rd_valid[7]),
    .rd_data      (rd_data[1023:896]),
    .head_release (rd_release[7]),
    .idle         (buffer_idle[7])
  );

  // line order
  logic       order_valid;
  logic [2:0] order_tile;
  logic       order_pop;
  logic       order_idle;

  /* verilator lint_off PINCONNECTEMPTY */
  lfx_order_queue #(
    .DEPTH (ORDER)
  ) u_order (
    .clk          (clk),
    .rst_n        (rst_sync_n),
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

  // shared buses of the west (tiles 0, 1, 4, 5) and east (2, 3, 6, 7) buffer groups
  // The crossbar reads one word a cycle and plans one line at a time, so each group sends one read
  // word and the head of the selected tile, and zero when neither is its own.
  logic [7:0]   head_select;
  logic [223:0] head_west_bus;
  logic [223:0] head_east_bus;
  logic [127:0] read_west_bus;
  logic [127:0] read_east_bus;
  logic [223:0] head_west;
  logic [223:0] head_east;
  logic [127:0] read_west;
  logic [127:0] read_east;

  always_comb begin
    head_west_bus = '0;
    head_east_bus = '0;
    read_west_bus = '0;
    read_east_bus = '0;
    for (int t = 0; t < 8; t++) begin
      logic [223:0] head;

      head = {head_first[8*t +: 8], head_length[12*t +: 12], head_flags[4*t +: 4], head_found[8*t +: 8],
              head_start[96*t +: 96], head_end[96*t +: 96]};
      if (t % 4 < 2) begin
        head_west_bus = head_west_bus | ({224{head_select[t]}} & head);
        read_west_bus = read_west_bus | ({128{rd_valid[t]}} & rd_data[128*t +: 128]);
      end else begin
        head_east_bus = head_east_bus | ({224{head_select[t]}} & head);
        read_east_bus = read_east_bus | ({128{rd_valid[t]}} & rd_data[128*t +: 128]);
      end
    end
  end

  // Both group buses cross the die, so each is registered once near the crossbar. The planner
  // uses the head registers as its own, and the read pipeline counts the read register's cycle.
  always_ff @(posedge clk) begin
    head_west <= head_west_bus;
    head_east <= head_east_bus;
    read_west <= read_west_bus;
    read_east <= read_east_bus;
  end

  // output crossbar
  logic crossbar_tvalid;
  logic crossbar_idle;

  lfx_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .field_type    (field_type),
    .order_valid   (order_valid),
    .order_tile    (order_tile),
    .order_pop     (order_pop),
    .head_valid    (head_valid),
    .head_select   (head_select),
    .head_west     (head_west),
    .head_east     (head_east),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_gnt        (rd_gnt),
    .read_west     (read_west),
    .read_east     (read_east),
    .rd_release    (rd_release),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (crossbar_tvalid),
    .m_axis_tready (m_axis_tready),
    .record_done   (record_done),
    .idle          (crossbar_idle)
  );

  assign m_axis_tvalid = crossbar_tvalid & rst_sync_n;

  // status
  assign running = enable | ~distributor_idle;
  assign pipeline_idle = distributor_idle & order_idle & crossbar_idle & (&buffer_idle);

  // top chains stay open until scan insertion
  assign scan_out[34:32] = 3'd0;

endmodule
