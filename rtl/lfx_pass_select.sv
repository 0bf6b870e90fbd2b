module lfx_pass_select (
  input  logic [2:0]  first_rank,
  input  logic [3:0]  used_count,
  input  logic [7:0]  used,
  input  logic [23:0] rank,
  input  logic [7:1]  break_by_rank,
  input  logic [7:0]  integer_field,
  input  logic [7:0]  hex_field,
  input  logic [7:0]  empty_field,
  input  logic [95:0] field_start,
  input  logic [95:0] field_last,
  output logic [7:0]  in_pass,
  output logic [2:0]  last_rank,
  output logic [7:0]  first_word,
  output logic [7:0]  last_word,
  output logic        pass_integer,
  output logic        pass_hex,
  output logic [2:0]  pass_column,
  output logic        no_words,
  output logic        final_pass
);

  logic [7:0] at_first;
  logic [7:0] at_last;
  logic [7:0] later_break;
  logic [3:0] break_rank;

  for (genvar f = 0; f < 8; f++) begin : g_first
    assign at_first[f] = used[f] && rank[3*f +: 3] == first_rank;
  end

  assign pass_integer = |(at_first & integer_field);
  assign pass_hex = |(at_first & hex_field);
  assign no_words = |(at_first & empty_field) && pass_integer;

  // a pass runs up to the rank before the next break
  assign later_break[0] = 1'b0;

  for (genvar r = 1; r < 8; r++) begin : g_later
    assign later_break[r] = break_by_rank[r] && 3'(r) > first_rank;
  end

  always_comb begin
    break_rank = used_count;
    for (int r = 7; r >= 0; r--) begin
      if (later_break[r]) begin
        break_rank = 4'(r);
      end
    end
  end

  assign last_rank = pass_integer ? first_rank : 3'(break_rank - 4'd1);
  assign final_pass = {1'b0, last_rank} == used_count - 4'd1;

  for (genvar f = 0; f < 8; f++) begin : g_member
    assign in_pass[f] = used[f] && rank[3*f +: 3] >= first_rank && rank[3*f +: 3] <= last_rank;
    assign at_last[f] = used[f] && rank[3*f +: 3] == last_rank;
  end

  always_comb begin
    first_word = '0;
    last_word = '0;
    pass_column = '0;
    for (int f = 0; f < 8; f++) begin
      first_word = first_word | ({8{at_first[f]}} & field_start[12*f + 4 +: 8]);
      last_word = last_word | ({8{at_last[f]}} & field_last[12*f + 4 +: 8]);
      pass_column = pass_column | ({3{at_first[f]}} & 3'(f));
    end
  end

endmodule
