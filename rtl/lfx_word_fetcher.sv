module lfx_word_fetcher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         plan_ready,
  output logic         plan_take,
  input  logic [2:0]   plan_tile,
  input  logic [7:0]   plan_first,
  input  logic         plan_raw,
  input  logic         plan_raw_head,
  input  logic         plan_raw_last,
  input  logic         plan_tlast,
  input  logic [3:0]   plan_raw_tail,
  input  logic [8:1]   plan_end_rank,
  input  logic [63:0]  plan_rank_fields,
  input  logic [7:1]   plan_break_by_rank,
  input  logic [7:0]   plan_integer,
  input  logic [7:0]   plan_hex,
  input  logic [7:0]   plan_empty,
  input  logic [95:0]  plan_start,
  input  logic [95:0]  plan_last,
  input  logic [63:0]  plan_value_end,
  input  logic [7:0]   pass_in_pass,
  input  logic [7:0]   pass_last_rank,
  input  logic [7:0]   pass_first_word,
  input  logic [7:0]   pass_end_word,
  input  logic         pass_integer_in,
  input  logic         pass_hex_in,
  input  logic [2:0]   pass_column_in,
  input  logic         pass_no_words,
  input  logic         pass_final,
  input  logic         space,
  input  logic [1:0]   converter_space,
  input  logic         read_granted,
  output logic         issue_valid,
  output logic         issue_read,
  output logic [2:0]   issue_tile,
  output logic [7:0]   issue_tile_hot,
  output logic [7:0]   issue_address,
  output logic         issue_leaving,
  output logic [106:0] issue_item,
  output logic         issue_queue,
  output logic         issue_digits,
  output logic         issue_converter,
  output logic         issue_hex,
  output logic         issue_digits_last,
  output logic         issue_release,
  output logic         busy
);

  logic        active;
  logic [2:0]  tile;
  logic [7:0]  first;
  logic        raw;
  logic        raw_head;
  logic        raw_last;
  logic        tlast;
  logic [3:0]  raw_tail;
  logic [8:1]  end_rank;
  logic [63:0] rank_fields;
  logic [7:1]  break_by_rank;
  logic [7:0]  integer_field;
  logic [7:0]  hex_field;
  logic [7:0]  empty_field;
  logic [95:0] field_start;
  logic [95:0] field_last;
  logic [63:0] value_end;
  logic        raw_tlast;

  logic [7:0]  in_pass;
  logic [7:0]  last_rank;
  logic [7:0]  word;
  logic [7:0]  end_word;
  logic        pass_integer;
  logic        pass_hex;
  logic [2:0]  pass_column;
  logic        no_words;
  logic        final_pass;

  logic [7:0]  next_in_pass;
  logic [7:0]  next_last_rank;
  logic [7:0]  next_first_word;
  logic [7:0]  next_end_word;
  logic        next_integer;
  logic        next_hex;
  logic [2:0]  next_column;
  logic        next_no_words;
  logic        next_final;

  logic        load;
  logic        last_word;
  logic        line_end;
  logic        record_end;
  logic [15:0] mask;
  logic [47:0] columns;
  logic [15:0] starts;
  logic [15:0] raw_mask;
  logic [15:0] digit_lanes;
  logic        digit_hex;
  logic        digit_last;
  logic        value_use;
  logic        value_pop;
  logic [4:0]  value_offset;
  logic        to_queue;
  logic        digits_touched;
  logic        string_touched;
  logic        to_converter;
  logic        item_tlast;

  // next pass of the current line
  lfx_pass_select u_next_pass (
    .first_rank    ({last_rank[6:0], 1'b0}),
    .end_rank      (end_rank),
    .rank_fields   (rank_fields),
    .break_by_rank (break_by_rank),
    .integer_field (integer_field),
    .hex_field     (hex_field),
    .empty_field   (empty_field),
    .field_start   (field_start),
    .field_last    (field_last),
    .in_pass       (next_in_pass),
    .last_rank     (next_last_rank),
    .first_word    (next_first_word),
    .last_word     (next_end_word),
    .pass_integer  (next_integer),
    .pass_hex      (next_hex),
    .pass_column   (next_column),
    .no_words      (next_no_words),
    .final_pass    (next_final)
  );

  // issue slot
  assign issue_leaving = issue_valid && (!issue_read || read_granted);
  assign load = (!issue_valid || issue_leaving) && active && (space || !to_queue)
             && (converter_space[digit_hex] || !to_converter);
  assign last_word = no_words || word == end_word;
  assign line_end = last_word && final_pass;
  assign record_end = line_end && (!raw || raw_last);
  assign plan_take = plan_ready && (!active || (load && line_end));
  assign busy = active || issue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      issue_valid <= 1'b0;
      raw_tlast <= 1'b0;
    end else begin
      if (plan_take) begin
        active <= 1'b1;
      end else if (load && line_end) begin
        active <= 1'b0;
      end
      if (load) begin
        issue_valid <= 1'b1;
      end else if (issue_leaving) begin
        issue_valid <= 1'b0;
      end
      if (load && record_end) begin
        raw_tlast <= 1'b0;
      end else if (load && raw && tlast) begin
        raw_tlast <= 1'b1;
      end
    end
  end

  // line and pass state
  always_ff @(posedge clk) begin
    if (plan_take) begin
      tile <= plan_tile;
      first <= plan_first;
      raw <= plan_raw;
      raw_head <= plan_raw_head;
      raw_last <= plan_raw_last;
      tlast <= plan_tlast;
      raw_tail <= plan_raw_tail;
      end_rank <= plan_end_rank;
      rank_fields <= plan_rank_fields;
      break_by_rank <= plan_break_by_rank;
      integer_field <= plan_integer;
      hex_field <= plan_hex;
      empty_field <= plan_empty;
      field_start <= plan_start;
      field_last <= plan_last;
      value_end <= plan_value_end;
      in_pass <= pass_in_pass;
      last_rank <= pass_last_rank;
      word <= pass_first_word;
      end_word <= pass_end_word;
      pass_integer <= pass_integer_in;
      pass_hex <= pass_hex_in;
      pass_column <= pass_column_in;
      no_words <= pass_no_words;
      final_pass <= pass_final;
    end else if (load && last_word) begin
      in_pass <= next_in_pass;
      last_rank <= next_last_rank;
      word <= next_first_word;
      end_word <= next_end_word;
      pass_integer <= next_integer;
      pass_hex <= next_hex;
      pass_column <= next_column;
      no_words <= next_no_words;
      final_pass <= next_final;
    end else if (load) begin
      word <= word + 8'd1;
    end
  end

  // byte lanes of the word
  always_comb begin
    mask = '0;
    columns = '0;
    starts = '0;
    digit_lanes = '0;
    digit_hex = 1'b0;
    digit_last = 1'b0;
    value_use = 1'b0;
    value_pop = 1'b0;
    value_offset = '0;
    digits_touched = 1'b0;
    string_touched = 1'b0;
    for (int f = 0; f < 8; f++) begin
      logic [7:0]  start_word;
      logic [7:0]  stop_word;
      logic        value_word;
      logic        touched;
      logic [15:0] from_start;
      logic [15:0] to_last;
      logic [15:0] covered;

      start_word = field_start[12*f + 4 +: 8];
      stop_word = field_last[12*f + 4 +: 8];
      touched = in_pass[f] && word >= start_word && word <= stop_word;
      from_start = word == start_word ? 16'hFFFF << field_start[12*f +: 4] : 16'hFFFF;
      to_last = word == stop_word ? 16'hFFFF >> (4'd15 - field_last[12*f +: 4]) : 16'hFFFF;
      covered = {16{touched}} & from_start & to_last;
      mask = mask | covered;
      starts = starts | ({16{touched && word == start_word}} & (16'd1 << field_start[12*f +: 4]));
      for (int l = 0; l < 16; l++) begin
        columns[3*l +: 3] = columns[3*l +: 3] | ({3{covered[l]}} & 3'(f));
      end

      // a word of a pass holds digits of one integer field at most
      value_word = in_pass[f] && integer_field[f] && word >= start_word && word <= value_end[8*f +: 8];
      // a field of a pass holds bytes in every word from its first to its last
      digits_touched = digits_touched | (touched && integer_field[f]);
      string_touched = string_touched | (touched && !integer_field[f]);
      if (integer_field[f]) begin
        digit_lanes = digit_lanes | covered;
        digit_hex = digit_hex | (touched && hex_field[f]);
        digit_last = digit_last | (touched && word == stop_word);
      end
      value_use = value_use | value_word;
      value_pop = value_pop | (value_word && word == value_end[8*f +: 8]);
      value_offset = value_offset | ({5{value_word}} & {word != start_word, field_start[12*f +: 4]});
    end
  end

  // digits go to the converters, and only words with bytes to pack go to the queue
  assign to_converter = !raw && !no_words && digits_touched;
  assign to_queue = raw || no_words || line_end || value_use || string_touched;

  assign raw_mask = (word != end_word || raw_tail == 4'd0) ? 16'hFFFF : ~(16'hFFFF << raw_tail);

  assign item_tlast = raw ? raw_tlast || tlast : tlast;

  // item: value use, value pop, value offset, digit lanes, mask, columns, starts, record last, overlong, tlast
  always_ff @(posedge clk) begin
    if (load) begin
      issue_read <= !no_words && (to_queue || to_converter);
      issue_queue <= to_queue;
      issue_digits <= to_converter;
      issue_converter <= digit_hex;
      issue_hex <= digit_hex;
      issue_digits_last <= digit_last;
      issue_release <= line_end;
      issue_tile <= tile;
      issue_tile_hot <= 8'd1 << tile;
      issue_address <= first + word;
      issue_item[106] <= digit_hex;
      issue_item[105] <= value_use && !raw && !no_words;
      issue_item[104] <= value_pop && !raw && !no_words;
      issue_item[103:99] <= value_offset;
      // an empty integer field leaves as one zero byte, which a word that is not read supplies
      if (no_words) begin
        issue_item[98:83] <= '0;
        issue_item[82:67] <= {15'd0, pass_integer};
        issue_item[66:19] <= {16{pass_column}};
        issue_item[18:3] <= {15'd0, pass_integer};
      end else if (raw) begin
        issue_item[98:83] <= '0;
        issue_item[82:67] <= raw_mask;
        issue_item[66:19] <= '0;
        issue_item[18:3] <= {15'd0, raw_head && word == 8'd0};
      end else begin
        issue_item[98:83] <= digit_lanes;
        issue_item[82:67] <= mask;
        issue_item[66:19] <= columns;
        issue_item[18:3] <= starts;
      end
      issue_item[2] <= record_end;
      issue_item[1] <= raw;
      issue_item[0] <= item_tlast && record_end;
    end
  end

endmodule
