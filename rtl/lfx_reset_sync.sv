module lfx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic stage;

  // the only flops with an asynchronous reset, and the only ones left off the scan chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage      <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      stage      <= 1'b1;
      rst_sync_n <= stage;
    end
  end

endmodule
