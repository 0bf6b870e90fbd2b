module lfx_sync (
  input  logic clk,
  input  logic source,
  output logic synced
);

  logic stage;

  always_ff @(posedge clk) begin
    stage  <= source;
    synced <= stage;
  end

endmodule
