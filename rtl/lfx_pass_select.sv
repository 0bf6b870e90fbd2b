module lfx_pass_select (
  input  logic        clk,
  input  logic [7:0]  first_rank,
  input  logic [8:1]  end_rank,
  input  logic [63:0] rank_fields,
  input  logic [7:1]  break_by_rank,
  input  logic [7:0]  integer_field,
  input  logic [7:0]  hex_field,
  input  logic [7:0]  empty_field,
  input  logic [95:0] field_start,
  input  logic [95:0] field_last,
  output logic [7:0]  in_pass,
  output logic [7:0]  last_rank,
  output logic [7:0]  first_word,
  output logic [7:0]  last_word,
  output logic        pass_integer,
  output logic        pass_hex,
  output logic [2:0]  pass_column,
  output logic        no_words,
  output logic        final_pass
);

  // ranks are one-hot here, and rank_fields[8*r +: 8] holds the one-hot field at rank r
  // The pass is found in two cycles: its first field and its last rank, then its fields and last word.
  logic [7:0] at_first;
  logic [7:0] at_last;
  logic [7:0] after_first;
  logic [8:1] stops;
  logic [8:1] below_stop;
  logic [8:1] stop_rank;
  logic [7:0] after_last;
  logic [7:0] from_first;
  logic [7:0] ranks_in_pass;
  logic       integer_now;
  logic       no_words_now;
  logic [7:0] first_word_now;
  logic [2:0] column_now;
  logic [7:0] pass_first;

  always_comb begin
    at_first = '0;
    for (int r = 0; r < 8; r++) begin
      at_first = at_first | ({8{first_rank[r]}} & rank_fields[8*r +: 8]);
    end
  end

  assign integer_now = |(at_first & integer_field);
  assign no_words_now = |(at_first & empty_field) && integer_now;

  // a pass runs up to the rank before the next break, or to the last used rank
  assign after_first[0] = 1'b0;

  for (genvar r = 1; r < 8; r++) begin : g_after
    assign after_first[r] = after_first[r-1] || first_rank[r-1];
  end

  for (genvar r = 1; r < 8; r++) begin : g_stop
    assign stops[r] = (break_by_rank[r] && after_first[r]) || end_rank[r];
  end
  assign stops[8] = end_rank[8];

  assign below_stop[1] = 1'b0;

  for (genvar r = 2; r < 9; r++) begin : g_below
    assign below_stop[r] = below_stop[r-1] || stops[r-1];
  end

  assign stop_rank = stops & ~below_stop;

  always_comb begin
    first_word_now = '0;
    column_now = '0;
    for (int f = 0; f < 8; f++) begin
      first_word_now = first_word_now | ({8{at_first[f]}} & field_start[12*f + 4 +: 8]);
      column_now = column_now | ({3{at_first[f]}} & 3'(f));
    end
  end

  always_ff @(posedge clk) begin
    pass_first <= first_rank;
    last_rank <= no_words_now ? first_rank : stop_rank[8:1];
    first_word <= first_word_now;
    pass_integer <= integer_now;
    pass_hex <= |(at_first & hex_field);
    pass_column <= column_now;
    no_words <= no_words_now;
  end

  // fields and last word of the pass
  assign final_pass = |(last_rank & end_rank[8:1]);

  assign after_last[0] = 1'b0;
  assign from_first[0] = pass_first[0];

  for (genvar r = 1; r < 8; r++) begin : g_after_last
    assign after_last[r] = after_last[r-1] || last_rank[r-1];
    assign from_first[r] = from_first[r-1] || pass_first[r];
  end

  assign ranks_in_pass = from_first & ~after_last;

  always_comb begin
    in_pass = '0;
    at_last = '0;
    for (int r = 0; r < 8; r++) begin
      in_pass = in_pass | ({8{ranks_in_pass[r]}} & rank_fields[8*r +: 8]);
      at_last = at_last | ({8{last_rank[r]}} & rank_fields[8*r +: 8]);
    end
  end

  always_comb begin
    last_word = '0;
    for (int f = 0; f < 8; f++) begin
      last_word = last_word | ({8{at_last[f]}} & field_last[12*f + 4 +: 8]);
    end
  end

endmodule
