// Behavioural model of the ASAP7 fakeram_256x128 macro, written from its pin list.
// A write replaces the whole word. Read data is defined only in the cycle after a
// read, so that a design that samples rd_out at any other time shows unknowns.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && ((^addr_in) === 1'bx || we_in === 1'bx))) begin
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {128{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
