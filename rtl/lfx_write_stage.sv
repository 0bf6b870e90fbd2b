module lfx_write_stage #(
  parameter int BUFFERS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 send_valid_in,
  input  logic [150:0]         send_in,
  output logic                 send_valid_out,
  output logic [150:0]         send_out,

  input  logic                 push_in,
  input  logic [3:0]           push_entry_in,
  output logic                 push_out,
  output logic [3:0]           push_entry_out,

  input  logic [BUFFERS-1:0]   credit_in,
  input  logic [9*BUFFERS-1:0] free_at_in,
  input  logic [9*BUFFERS-1:0] stream_at_in,
  input  logic                 popped_in,
  output logic [BUFFERS-1:0]   credit_out,
  output logic [9*BUFFERS-1:0] free_at_out,
  output logic [9*BUFFERS-1:0] stream_at_out,
  output logic                 popped_out
);

  // eastward: write entries and order pushes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid_out <= 1'b0;
      push_out <= 1'b0;
    end else begin
      send_valid_out <= send_valid_in;
      push_out <= push_in;
    end
  end

  always_ff @(posedge clk) begin
    if (send_valid_in) begin
      send_out <= send_in;
    end
    if (push_in) begin
      push_entry_out <= push_entry_in;
    end
  end

  // westward: credits, ring pointers and order pops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_out <= '0;
      popped_out <= 1'b0;
      free_at_out <= '0;
      stream_at_out <= '0;
    end else begin
      credit_out <= credit_in;
      popped_out <= popped_in;
      free_at_out <= free_at_in;
      stream_at_out <= stream_at_in;
    end
  end

endmodule
