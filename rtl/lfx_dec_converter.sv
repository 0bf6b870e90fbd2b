module lfx_dec_converter (
  input  logic [63:0] digits,
  input  logic [55:0] groups,
  input  logic [3:0]  lane,
  input  logic        group_step,
  input  logic [63:0] value,
  output logic [63:0] next_value,
  output logic        overflow
);

  logic [13:0] group_value;
  logic [63:0] group_sum;
  logic [63:0] digit_sum;

  assign group_value = groups[14*lane[3:2] +: 14];

  // value times 10000 or 10, plus the new digits
  assign group_sum = (value << 13)
                   + (value << 10)
                   + (value << 9)
                   + (value << 8)
                   + (value << 4)
                   + {50'd0, group_value};
  assign digit_sum = (value << 3)
                   + (value << 1)
                   + {60'd0, digits[4*lane +: 4]};

  // overflow by comparing against the largest value that still fits, off the adder's carry chain
  assign next_value = group_step ? group_sum : digit_sum;
  assign overflow = group_step ? value > 64'd1844674407370955 || (value == 64'd1844674407370955 && group_value >= 14'd1616)
                               : value > 64'd1844674407370955161 || (value == 64'd1844674407370955161 && digits[4*lane +: 4] >= 4'd6);

endmodule
