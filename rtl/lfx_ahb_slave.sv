module lfx_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        cross_req,
  output logic [13:0] cross_addr,
  output logic        cross_write,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic        cross_error,
  input  logic [31:0] cross_rdata,

  input  logic        reset_flag,
  output logic        reset_flag_ack
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    REQUEST,
    ERROR
  } state_t;

  state_t state;

  // handshake inputs from the main domain
  logic ack_synced;
  logic flag_synced;

  lfx_sync u_ack_sync (
    .clk    (hclk),
    .source (cross_ack),
    .synced (ack_synced)
  );

  lfx_sync u_flag_sync (
    .clk    (hclk),
    .source (reset_flag),
    .synced (flag_synced)
  );

  // a request waits until the flag acknowledge has been low for two cycles, so that the
  // main side has seen it fall and a flag raised again by a short rst_n is never cleared
  // by the old acknowledge.
  logic flag_ack_held;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reset_flag_ack <= 1'b0;
      flag_ack_held  <= 1'b0;
    end else begin
      reset_flag_ack <= flag_synced;
      flag_ack_held  <= reset_flag_ack;
    end
  end

  // The main side can still accept a request withdrawn by hresetn for up to three clk cycles, and
  // its acknowledge takes two more hclk cycles to be seen here. No request is raised until four
  // cycles after hresetn, so such a late acknowledge is always seen and waited out first.
  logic [3:0] settled;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settled <= 4'd0;
    end else begin
      settled <= {settled[2:0], 1'b1};
    end
  end

  // address phase
  logic transfer;
  logic legal;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);

  always_ff @(posedge hclk) begin
    if (state == IDLE && transfer) begin
      cross_addr  <= ahb_haddr[15:2];
      cross_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == DATA && cross_write) begin
      cross_wdata <= ahb_hwdata;
    end
  end

  // transfer state and response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      cross_req     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hreadyout <= ~transfer;
          ahb_hresp     <= transfer & ~legal;
          if (transfer) begin
            state <= legal ? DATA : ERROR;
          end
        end

        DATA: begin
          state <= REQUEST;
        end

        // the main domain is seen in reset through the flag, which is judged here rather than
        // in the address phase so that the flag has two more cycles to clear after rst_n
        REQUEST: begin
          if (flag_synced) begin
            cross_req <= 1'b0;
            ahb_hresp <= 1'b1;
            state     <= ERROR;
          end else if (!cross_req) begin
            // the request rises two cycles after the address phase at the earliest. After
            // either reset, that delay lets a late acknowledge of the other domain settle first.
            cross_req <= ~ack_synced & ~reset_flag_ack & ~flag_ack_held & settled[3];
          end else if (ack_synced) begin
            cross_req     <= 1'b0;
            ahb_hresp     <= cross_error;
            ahb_hreadyout <= ~cross_error;
            state         <= cross_error ? ERROR : IDLE;
          end
        end

        default: begin
          ahb_hreadyout <= 1'b1;
          state         <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (state == REQUEST && cross_req && ack_synced && !cross_write) begin
      ahb_hrdata <= cross_rdata;
    end
  end

endmodule
