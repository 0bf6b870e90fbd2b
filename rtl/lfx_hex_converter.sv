module lfx_hex_converter (
  input  logic [63:0] digits,
  input  logic [3:0]  lane,
  input  logic        group_step,
  input  logic [71:0] sum_in,
  input  logic [71:0] carry_in,
  output logic [71:0] sum_out,
  output logic [71:0] carry_out,
  output logic        overflow
);

  logic [15:0] group_value;

  // lane 0 is the most significant digit of a group
  assign group_value = {digits[16*lane[3:2] +: 4], digits[16*lane[3:2] + 4 +: 4],
                        digits[16*lane[3:2] + 8 +: 4], digits[16*lane[3:2] + 12 +: 4]};

  // a hex field never leaves a carry, so its value is the sum bits alone
  assign sum_out = group_step ? {sum_in[55:0], group_value} : {sum_in[67:0], digits[4*lane +: 4]};
  assign carry_out = group_step ? {carry_in[55:0], 16'd0} : {carry_in[67:0], 4'd0};
  assign overflow = group_step ? |sum_in[63:48] : |sum_in[63:60];

endmodule
