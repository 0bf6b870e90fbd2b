module lfx_csr #(
  parameter int NFA_STATES = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hresetn,

  input  logic        cross_req,
  input  logic [13:0] cross_addr,
  input  logic        cross_write,
  input  logic [15:0] cross_wdata,
  output logic        cross_ack,
  output logic        cross_error,
  output logic [31:0] cross_rdata,

  output logic        reset_flag,
  input  logic        reset_flag_ack,

  output logic        enable,
  output logic [15:0] field_type,
  input  logic        running,
  input  logic        pipeline_idle,
  input  logic        record_done,

  output logic        table_request,
  output logic [2:0]  tile_select,
  input  logic        table_done,
  input  logic [31:0] table_rdata
);

  // handshake inputs from the fabric domain
  logic req_synced;
  logic flag_ack_synced;
  logic fabric_up;

  lfx_sync u_req_sync (
    .clk    (clk),
    .source (cross_req),
    .synced (req_synced)
  );

  lfx_sync u_flag_ack_sync (
    .clk    (clk),
    .source (reset_flag_ack),
    .synced (flag_ack_synced)
  );

  lfx_sync u_fabric_reset_sync (
    .clk    (clk),
    .source (hresetn),
    .synced (fabric_up)
  );

  // the flag is raised by rst_n and held until the fabric side has seen it, so that
  // even a reset shorter than an hclk period ends the access in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_flag <= 1'b1;
    end else if (flag_ack_synced) begin
      reset_flag <= 1'b0;
    end
  end

  // request acceptance
  logic armed;
  logic busy;
  logic pending;
  logic accept;

  // no request is served while the flag is up, because the fabric side may already have
  // ended that access in ERROR.
  assign accept = req_synced & armed & fabric_up & ~reset_flag & ~busy & ~cross_ack;

  // a request is served only after it has been seen low, so one left over from a reset is never answered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (accept) begin
      armed <= 1'b0;
    end else if (!req_synced) begin
      armed <= 1'b1;
    end
  end

  // address decode
  logic hit_ctrl;
  logic hit_status;
  logic hit_field_type;
  logic hit_tile_select;
  logic hit_records;
  logic hit_config;
  logic hit_table;
  logic read_only;
  logic drained_only;
  logic drained;
  logic access_error;

  assign hit_ctrl        = cross_addr == 14'h0000;
  assign hit_status      = cross_addr == 14'h0001;
  assign hit_field_type  = cross_addr == 14'h0002;
  assign hit_tile_select = cross_addr == 14'h0003;
  assign hit_records     = cross_addr == 14'h0004;
  assign hit_config      = cross_addr == 14'h0005;
  assign hit_table       = cross_addr[13:9] == 5'b00010;

  assign read_only    = hit_status | hit_records | hit_config;
  assign drained_only = hit_field_type | hit_table;

  assign access_error = ~(hit_ctrl | read_only | hit_field_type | hit_tile_select | hit_table)
                      | (cross_write & read_only)
                      | (cross_write & drained_only & ~drained);

  assign table_request = accept & hit_table & ~access_error;

  // table access in flight, and whether the fabric still wants its answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (table_request) begin
      busy <= 1'b1;
    end else if (table_done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (table_request) begin
      pending <= 1'b1;
    end else if (!fabric_up) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_ack <= 1'b0;
    end else if (accept && !table_request) begin
      cross_ack <= 1'b1;
    end else if (table_done) begin
      cross_ack <= pending;
    end else if (!req_synced) begin
      cross_ack <= 1'b0;
    end
  end

  // registers
  logic [2:0]  tile_select_reg;
  logic [31:0] records;
  logic [31:0] register_rdata;

  assign tile_select = tile_select_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable          <= 1'b0;
      tile_select_reg <= 3'd0;
    end else if (accept && cross_write && !access_error) begin
      if (hit_ctrl) begin
        enable <= cross_wdata[0];
      end
      if (hit_tile_select) begin
        tile_select_reg <= cross_wdata[2:0];
      end
    end
  end

  // field types keep their value through rst_n, like the tile tables
  always_ff @(posedge clk) begin
    if (accept && cross_write && hit_field_type && !access_error) begin
      field_type <= cross_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records <= 32'd0;
    end else if (record_done) begin
      records <= records + 32'd1;
    end
  end

  // ENABLE reaches the distributor through a register stage and its idle bit comes back through
  // another, so DRAINED waits until ENABLE has been low for that whole loop of four cycles.
  logic [3:0] enable_trail;

  always_ff @(posedge clk) begin
    enable_trail <= {enable_trail[2:0], enable};
  end

  always_ff @(posedge clk) begin
    drained <= ~enable & ~|enable_trail & pipeline_idle;
  end

  always_comb begin
    register_rdata = 32'd0;
    if (hit_ctrl) begin
      register_rdata[0] = enable;
    end
    if (hit_status) begin
      register_rdata[1:0] = {drained, running};
    end
    if (hit_field_type) begin
      register_rdata[15:0] = field_type;
    end
    if (hit_tile_select) begin
      register_rdata[2:0] = tile_select_reg;
    end
    if (hit_records) begin
      register_rdata = records;
    end
    if (hit_config) begin
      register_rdata[11:0] = {4'd8, 8'(NFA_STATES)};
    end
  end

  // response, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (accept) begin
      cross_error <= access_error;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !cross_write) begin
      cross_rdata <= register_rdata;
    end else if (table_done) begin
      cross_rdata <= table_rdata;
    end
  end

endmodule
