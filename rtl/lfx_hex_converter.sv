module lfx_hex_converter (
  input  logic [63:0] digits,
  input  logic [3:0]  lane,
  input  logic        group_step,
  input  logic [63:0] value,
  output logic [63:0] next_value,
  output logic        overflow
);

  logic [15:0] group_value;

  // lane 0 is the most significant digit of a group
  assign group_value = {digits[16*lane[3:2] +: 4], digits[16*lane[3:2] + 4 +: 4],
                        digits[16*lane[3:2] + 8 +: 4], digits[16*lane[3:2] + 12 +: 4]};

  assign next_value = group_step ? {value[47:0], group_value} : {value[59:0], digits[4*lane +: 4]};
  assign overflow = group_step ? |value[63:48] : |value[63:60];

endmodule
