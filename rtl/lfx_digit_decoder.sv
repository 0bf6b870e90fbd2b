module lfx_digit_decoder (
  input  logic [127:0] word,
  input  logic [15:0]  mask,
  input  logic         hex,
  output logic [63:0]  digits,
  output logic [15:0]  bad
);

  // digit values, masked lanes read as zero
  for (genvar l = 0; l < 16; l++) begin : g_lane
    logic [7:0] character;
    logic       is_decimal;
    logic       is_letter;
    logic       is_digit;

    assign character = word[8*l +: 8];
    assign is_decimal = character >= 8'h30 && character <= 8'h39;
    assign is_letter = (character >= 8'h61 && character <= 8'h66) || (character >= 8'h41 && character <= 8'h46);
    assign is_digit = is_decimal || (hex && is_letter);
    assign digits[4*l +: 4] = !(mask[l] && is_digit) ? 4'd0 : is_decimal ? character[3:0] : character[3:0] + 4'd9;
    assign bad[l] = mask[l] && !is_digit;
  end

endmodule
