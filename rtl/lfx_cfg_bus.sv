module lfx_cfg_bus (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         request,
  input  logic         write,
  input  logic [8:0]   addr,
  input  logic [31:0]  wdata,
  input  logic [2:0]   tile_select,
  output logic         done,
  output logic [31:0]  rdata,

  output logic [7:0]   cfg_valid,
  output logic [7:0]   cfg_write,
  output logic [71:0]  cfg_addr,
  output logic [255:0] cfg_wdata,
  input  logic [7:0]   cfg_rvalid,
  input  logic [255:0] cfg_rdata
);

  // tile t lies in channel column t mod 4. The bus enters the middle channel between
  // columns 1 and 2, so columns 1 and 2 are fed from the entry stage and columns 0 and 3
  // through one more stage each.

  // entry stage
  logic [7:0]  issue_mask;
  logic        issue_write;
  logic [8:0]  issue_addr;
  logic [31:0] issue_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_mask <= 8'd0;
    end else if (request && write) begin
      issue_mask <= 8'hff;
    end else if (request) begin
      issue_mask <= 8'd1 << tile_select;
    end else begin
      issue_mask <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      issue_write <= write;
      issue_addr  <= addr;
      issue_wdata <= wdata;
    end
  end

  // west and east stages
  logic [1:0]  west_mask;
  logic [1:0]  east_mask;
  logic        west_write;
  logic        east_write;
  logic [8:0]  west_addr;
  logic [8:0]  east_addr;
  logic [31:0] west_wdata;
  logic [31:0] east_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_mask <= 2'd0;
      east_mask <= 2'd0;
    end else begin
      west_mask <= {issue_mask[4], issue_mask[0]};
      east_mask <= {issue_mask[7], issue_mask[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_mask[0] || issue_mask[4]) begin
      west_write <= issue_write;
      west_addr  <= issue_addr;
      west_wdata <= issue_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_mask[3] || issue_mask[7]) begin
      east_write <= issue_write;
      east_addr  <= issue_addr;
      east_wdata <= issue_wdata;
    end
  end

  // column registers at the tile ports, one set for the two tiles of a column
  logic [1:0]  column_mask [4];
  logic        column_write [4];
  logic [8:0]  column_addr [4];
  logic [31:0] column_wdata [4];
  logic [1:0]  column_source_mask [4];
  logic        column_source_write [4];
  logic [8:0]  column_source_addr [4];
  logic [31:0] column_source_wdata [4];

  assign column_source_mask[0]  = west_mask;
  assign column_source_write[0] = west_write;
  assign column_source_addr[0]  = west_addr;
  assign column_source_wdata[0] = west_wdata;

  assign column_source_mask[1]  = {issue_mask[5], issue_mask[1]};
  assign column_source_write[1] = issue_write;
  assign column_source_addr[1]  = issue_addr;
  assign column_source_wdata[1] = issue_wdata;

  assign column_source_mask[2]  = {issue_mask[6], issue_mask[2]};
  assign column_source_write[2] = issue_write;
  assign column_source_addr[2]  = issue_addr;
  assign column_source_wdata[2] = issue_wdata;

  assign column_source_mask[3]  = east_mask;
  assign column_source_write[3] = east_write;
  assign column_source_addr[3]  = east_addr;
  assign column_source_wdata[3] = east_wdata;

  for (genvar c = 0; c < 4; c++) begin : g_column
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_mask[c] <= 2'd0;
      end else begin
        column_mask[c] <= column_source_mask[c];
      end
    end

    always_ff @(posedge clk) begin
      if (column_source_mask[c] != 2'd0) begin
        column_write[c] <= column_source_write[c];
        column_addr[c]  <= column_source_addr[c];
        column_wdata[c] <= column_source_wdata[c];
      end
    end

    assign cfg_valid[c]              = column_mask[c][0];
    assign cfg_valid[c+4]            = column_mask[c][1];
    assign cfg_write[c]              = column_write[c];
    assign cfg_write[c+4]            = column_write[c];
    assign cfg_addr[9*c +: 9]        = column_addr[c];
    assign cfg_addr[9*(c+4) +: 9]    = column_addr[c];
    assign cfg_wdata[32*c +: 32]     = column_wdata[c];
    assign cfg_wdata[32*(c+4) +: 32] = column_wdata[c];
  end

  // read data, registered where it leaves each tile and held until the next read
  logic [31:0] tile_rdata [8];

  for (genvar t = 0; t < 8; t++) begin : g_tile
    always_ff @(posedge clk) begin
      if (cfg_rvalid[t]) begin
        tile_rdata[t] <= cfg_rdata[32*t +: 32];
      end
    end
  end

  // return stages of the outer columns
  logic [31:0] west_rdata;
  logic [31:0] east_rdata;

  always_ff @(posedge clk) begin
    west_rdata <= tile_select[2] ? tile_rdata[4] : tile_rdata[0];
    east_rdata <= tile_select[2] ? tile_rdata[7] : tile_rdata[3];
  end

  always_comb begin
    case (tile_select[1:0])
      2'd0:    rdata = west_rdata;
      2'd1:    rdata = tile_select[2] ? tile_rdata[5] : tile_rdata[1];
      2'd2:    rdata = tile_select[2] ? tile_rdata[6] : tile_rdata[2];
      default: rdata = east_rdata;
    endcase
  end

  // an outer tile has the word three cycles after the request and returns read data two
  // cycles later, so every access ends after seven cycles.
  logic [6:0] done_chain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_chain <= 7'd0;
    end else begin
      done_chain <= {done_chain[5:0], request};
    end
  end

  assign done = done_chain[6];

endmodule
