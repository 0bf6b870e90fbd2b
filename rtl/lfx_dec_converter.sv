module lfx_dec_converter (
  input  logic [63:0] digits,
  input  logic [55:0] groups,
  input  logic [3:0]  lane,
  input  logic        group_step,
  input  logic [71:0] sum_in,
  input  logic [71:0] carry_in,
  output logic [71:0] sum_out,
  output logic [71:0] carry_out
);

  // the value stays in carry-save form across steps, so the loop holds no carry chain
  function automatic logic [143:0] compress(input logic [71:0] a, input logic [71:0] b, input logic [71:0] c);
    logic [71:0] bits;
    logic [71:0] carries;
    bits = a ^ b ^ c;
    carries = (a & b) | (a & c) | (b & c);
    return {bits, carries[70:0], 1'b0};
  endfunction

  logic [71:0]  pair_value;
  logic [71:0]  digit_value;
  logic [143:0] group_first;
  logic [143:0] group_second;
  logic [143:0] group_third;
  logic [143:0] group_fourth;
  logic [143:0] group_last;
  logic [143:0] digit_first;
  logic [143:0] digit_second;
  logic [143:0] digit_last;

  assign pair_value = {65'd0, groups[7*lane[3:1] +: 7]};
  assign digit_value = {68'd0, digits[4*lane +: 4]};

  // times 100 is shifts of 6, 5 and 2
  assign group_first = compress(sum_in << 6, sum_in << 5, sum_in << 2);
  assign group_second = compress(carry_in << 6, carry_in << 5, carry_in << 2);
  assign group_third = compress(group_first[143:72], group_first[71:0], group_second[143:72]);
  assign group_fourth = compress(group_third[143:72], group_third[71:0], group_second[71:0]);
  assign group_last = compress(group_fourth[143:72], group_fourth[71:0], pair_value);

  // times 10 is shifts of 3 and 1
  assign digit_first = compress(sum_in << 3, sum_in << 1, carry_in << 3);
  assign digit_second = compress(digit_first[143:72], digit_first[71:0], carry_in << 1);
  assign digit_last = compress(digit_second[143:72], digit_second[71:0], digit_value);

  assign sum_out = group_step ? group_last[143:72] : digit_last[143:72];
  assign carry_out = group_step ? group_last[71:0] : digit_last[71:0];

endmodule
