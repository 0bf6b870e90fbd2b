module lfx_read_stage (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          in_request_valid,
  input  logic [16:0]   in_request,
  input  logic [3:0]    in_head_select,
  output logic          out_request_valid,
  output logic [16:0]   out_request,
  output logic [3:0]    out_head_select,

  input  logic          in_credit,
  input  logic          in_return_valid,
  input  logic [132:0]  in_return,
  input  logic [223:0]  in_head,
  input  logic [3:0]    in_head_ready,
  input  logic [3:0]    in_released,
  output logic          out_credit,
  output logic          out_return_valid,
  output logic [132:0]  out_return,
  output logic [223:0]  out_head,
  output logic [3:0]    out_head_ready,
  output logic [3:0]    out_released
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_request_valid <= 1'b0;
      out_credit <= 1'b0;
      out_return_valid <= 1'b0;
      out_head_ready <= '0;
      out_released <= '0;
    end else begin
      out_request_valid <= in_request_valid;
      out_credit <= in_credit;
      out_return_valid <= in_return_valid;
      out_head_ready <= in_head_ready;
      out_released <= in_released;
    end
  end

  always_ff @(posedge clk) begin
    if (in_request_valid) begin
      out_request <= in_request;
    end
    if (in_return_valid) begin
      out_return <= in_return;
    end
    out_head_select <= in_head_select;
    out_head <= in_head;
  end

endmodule
