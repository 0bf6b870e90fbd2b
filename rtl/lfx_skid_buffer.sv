module lfx_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             accept;
  logic             leave;
  logic             head_load;

  // space is registered, so a push never depends on this cycle's pop
  assign space = !tail_valid;
  assign accept = push && !tail_valid;
  assign leave = pop && head_valid;
  assign head_load = (leave && (tail_valid || accept)) || (!head_valid && accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (leave) begin
        head_valid <= tail_valid || accept;
        tail_valid <= 1'b0;
      end else begin
        head_valid <= head_valid || accept;
        tail_valid <= tail_valid || (accept && head_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= tail_valid ? tail_data : push_data;
    end
    if (accept && head_valid && !leave) begin
      tail_data <= push_data;
    end
  end

endmodule
