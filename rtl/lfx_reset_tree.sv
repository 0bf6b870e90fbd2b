module lfx_reset_tree (
  input  logic       clk,
  input  logic       rst_sync_n,
  output logic       west_rst_n,
  output logic       east_rst_n,
  output logic       middle_rst_n,
  output logic [7:0] tile_rst_n
);

  // The tree registers have no reset of their own and are scanned like any other flop. Every copy must
  // stay exactly two registers from the synchronizer, because the regions enter and leave reset together.

  // beside the synchronizer
  logic root_rst_n;

  always_ff @(posedge clk) begin
    root_rst_n <= rst_sync_n;
  end

  // one copy for each region
  always_ff @(posedge clk) begin
    west_rst_n   <= root_rst_n;
    east_rst_n   <= root_rst_n;
    middle_rst_n <= root_rst_n;
    tile_rst_n   <= {8{root_rst_n}};
  end

endmodule
