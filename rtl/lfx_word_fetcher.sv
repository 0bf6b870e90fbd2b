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
  input  logic [7:0]   pass_end_word,
  input  logic         pass_no_words,
  input  logic         pass_direct,
  input  logic         space,
  input  logic         value_space,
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
  output logic         issue_hex,
  output logic         issue_digits_last,
  output logic [3:0]   issue_end_lane,
  output logic         issue_release,
  output logic         spare_valid,
  output logic         spare_queue,
  output logic         spare_digits,
  output logic         spare_digits_last,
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

  logic [7:0]  in_pass;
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
  logic [7:0]  lookahead_rank;
  logic        lookahead_ready;
  logic        pass_ready;
  logic        pass_start;
  logic        pass_switch;
  logic        pass_ends;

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
  logic [3:0]  digit_end_lane;
  logic        value_use;
  logic        value_pop;
  logic [4:0]  value_offset;
  logic        to_queue;
  logic        digits_touched;
  logic        string_touched;
  logic        to_converter;
  logic [106:0] fresh_item;
  logic [7:0]  next_word;
  logic [7:0]  from_start_word;
  logic [7:0]  on_start_word;
  logic [7:0]  to_stop_word;
  logic [7:0]  on_stop_word;
  logic [7:0]  to_value_word;
  logic [7:0]  on_value_word;
  logic [135:0] fresh;
  logic [135:0] slot_entry [2];
  logic         slot_write;
  logic         slot_read;
  logic [1:0]   slot_count;
  logic [135:0] spare;

  // The next pass of the line is looked up a cycle ahead from the rank after the current pass, and the
  // first pass the same way from rank 0. An overlong line or one with no field takes its only pass
  // from the plan.
  lfx_pass_select u_next_pass (
    .clk           (clk),
    .first_rank    (lookahead_rank),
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
  // The slot holds two entries, and a word is loaded while one is free, so the grant only moves the
  // read side. A word waits for queue space and for a place for a value whatever
  // its bytes are, which keeps its field compares off the load. Every item ahead of it drains without
  // a new word, so the wait always ends. The last word of a pass also waits until the next pass is known.
  assign issue_leaving = issue_valid && (!(issue_read || issue_release) || read_granted);
  assign last_word = no_words || word == end_word;
  assign load = !spare_valid && active && pass_ready && space && value_space
             && (lookahead_ready || !last_word || final_pass);
  assign line_end = last_word && final_pass;
  assign record_end = line_end && (!raw || raw_last);
  assign plan_take = plan_ready && !active;
  assign pass_start = active && !pass_ready && lookahead_ready;
  assign pass_ends = last_word && !final_pass;
  assign pass_switch = load && pass_ends;
  assign busy = active || issue_valid || spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_ready <= 1'b0;
      lookahead_ready <= 1'b0;
    end else begin
      if (plan_take) begin
        pass_ready <= pass_direct;
      end else if (pass_start) begin
        pass_ready <= 1'b1;
      end
      lookahead_ready <= !(plan_take || pass_start || pass_switch);
    end
  end

  always_ff @(posedge clk) begin
    if (plan_take) begin
      lookahead_rank <= 8'd1;
    end else if (pass_start || pass_switch) begin
      lookahead_rank <= {next_last_rank[6:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot_write <= 1'b0;
      slot_read <= 1'b0;
      slot_count <= '0;
    end else begin
      if (plan_take) begin
        active <= 1'b1;
      end else if (load && line_end) begin
        active <= 1'b0;
      end
      if (load) begin
        slot_write <= !slot_write;
      end
      if (issue_leaving) begin
        slot_read <= !slot_read;
      end
      slot_count <= slot_count + {1'b0, load} - {1'b0, issue_leaving};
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
      in_pass <= '0;
      word <= '0;
      end_word <= pass_end_word;
      pass_integer <= 1'b0;
      pass_hex <= 1'b0;
      pass_column <= '0;
      no_words <= pass_no_words;
      final_pass <= 1'b1;
    end else begin
      if (pass_start || pass_switch) begin
        in_pass <= next_in_pass;
        end_word <= next_end_word;
        pass_integer <= next_integer;
        pass_hex <= next_hex;
        pass_column <= next_column;
        no_words <= next_no_words;
        final_pass <= next_final;
      end
      // the load only enables the word, and the choice of the next word comes from flops
      if (pass_start || load) begin
        word <= (pass_start || pass_ends) ? next_first_word : word + 8'd1;
      end
    end
  end

  // Where the word lies against each field is kept in flags, so that the lanes of a word start from
  // flops. Both next words are compared, and the load only enables the flags. Before the first pass
  // the flags are not used.
  assign next_word = word + 8'd1;

  for (genvar f = 0; f < 8; f++) begin : g_place
    logic [5:0] following;
    logic [5:0] passing;

    assign following = {next_word >= field_start[12*f + 4 +: 8], next_word == field_start[12*f + 4 +: 8],
                        next_word <= field_last[12*f + 4 +: 8], next_word == field_last[12*f + 4 +: 8],
                        next_word <= value_end[8*f +: 8], next_word == value_end[8*f +: 8]};
    assign passing = {next_first_word >= field_start[12*f + 4 +: 8], next_first_word == field_start[12*f + 4 +: 8],
                      next_first_word <= field_last[12*f + 4 +: 8], next_first_word == field_last[12*f + 4 +: 8],
                      next_first_word <= value_end[8*f +: 8], next_first_word == value_end[8*f +: 8]};

    always_ff @(posedge clk) begin
      if (pass_start || load) begin
        {from_start_word[f], on_start_word[f], to_stop_word[f], on_stop_word[f], to_value_word[f], on_value_word[f]}
          <= (pass_start || pass_ends) ? passing : following;
      end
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
    digit_end_lane = '0;
    value_use = 1'b0;
    value_pop = 1'b0;
    value_offset = '0;
    digits_touched = 1'b0;
    string_touched = 1'b0;
    for (int f = 0; f < 8; f++) begin
      logic        value_word;
      logic        touched;
      logic [15:0] from_start;
      logic [15:0] to_last;
      logic [15:0] covered;

      touched = in_pass[f] && from_start_word[f] && to_stop_word[f];
      from_start = on_start_word[f] ? 16'hFFFF << field_start[12*f +: 4] : 16'hFFFF;
      to_last = on_stop_word[f] ? 16'hFFFF >> (4'd15 - field_last[12*f +: 4]) : 16'hFFFF;
      covered = {16{touched}} & from_start & to_last;
      mask = mask | covered;
      starts = starts | ({16{touched && on_start_word[f]}} & (16'd1 << field_start[12*f +: 4]));
      for (int l = 0; l < 16; l++) begin
        columns[3*l +: 3] = columns[3*l +: 3] | ({3{covered[l]}} & 3'(f));
      end

      // a word of a pass holds digits of one integer field at most
      value_word = in_pass[f] && integer_field[f] && from_start_word[f] && to_value_word[f];
      // a field of a pass holds bytes in every word from its first to its last
      digits_touched = digits_touched | (touched && integer_field[f]);
      string_touched = string_touched | (touched && !integer_field[f]);
      if (integer_field[f]) begin
        digit_lanes = digit_lanes | covered;
        digit_hex = digit_hex | (touched && hex_field[f]);
        digit_last = digit_last | (touched && on_stop_word[f]);
        digit_end_lane = digit_end_lane | ({4{touched}} & field_last[12*f +: 4]);
      end
      value_use = value_use | value_word;
      value_pop = value_pop | (value_word && on_value_word[f]);
      value_offset = value_offset | ({5{value_word}} & {!on_start_word[f], field_start[12*f +: 4]});
    end
  end

  // digits go to the converter, and only words with bytes to pack go to the queue
  assign to_converter = !raw && !no_words && digits_touched;
  assign to_queue = raw || no_words || line_end || value_use || string_touched;

  assign raw_mask = (word != end_word || raw_tail == 4'd0) ? 16'hFFFF : ~(16'hFFFF << raw_tail);

  // item: value use, value pop, value offset, digit lanes, mask, columns, starts, record last, overlong, tlast
  always_comb begin
    fresh_item[106] = digit_hex;
    fresh_item[105] = value_use && !raw && !no_words;
    fresh_item[104] = value_pop && !raw && !no_words;
    fresh_item[103:99] = value_offset;
    // an empty integer field leaves as one zero byte, which a word that is not read supplies
    if (no_words) begin
      fresh_item[98:83] = '0;
      fresh_item[82:67] = {15'd0, pass_integer};
      fresh_item[66:19] = {16{pass_column}};
      fresh_item[18:3] = {15'd0, pass_integer};
    end else if (raw) begin
      fresh_item[98:83] = '0;
      fresh_item[82:67] = raw_mask;
      fresh_item[66:19] = '0;
      fresh_item[18:3] = {15'd0, raw_head && word == 8'd0};
    end else begin
      fresh_item[98:83] = digit_lanes;
      fresh_item[82:67] = mask;
      fresh_item[66:19] = columns;
      fresh_item[18:3] = starts;
    end
    fresh_item[2] = record_end;
    fresh_item[1] = raw;
    // the chunks of an overlong line each mark their own end, and the packer keeps the flag for the record
    fresh_item[0] = tlast && line_end;
  end

  assign fresh = {!no_words && (to_queue || to_converter), to_queue, to_converter, digit_hex, digit_last, digit_end_lane,
                  line_end, tile, 8'd1 << tile, first + word, fresh_item};

  always_ff @(posedge clk) begin
    if (load) begin
      slot_entry[slot_write] <= fresh;
    end
  end

  assign issue_valid = slot_count != 2'd0;
  assign spare_valid = slot_count == 2'd2;
  assign {issue_read, issue_queue, issue_digits, issue_hex, issue_digits_last, issue_end_lane, issue_release,
          issue_tile, issue_tile_hot, issue_address, issue_item} = slot_entry[slot_read];
  assign spare = slot_entry[!slot_read];

  assign spare_queue = spare[134];
  assign spare_digits = spare[133];
  assign spare_digits_last = spare[131];

endmodule
