module lfx_field_planner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         order_valid,
  input  logic [2:0]   order_tile,
  output logic         order_pop,
  input  logic [7:0]   head_valid,
  output logic [7:0]   head_select,
  input  logic [223:0] head_west,
  input  logic [223:0] head_east,
  input  logic [15:0]  field_type,
  input  logic [7:0]   line_release,
  input  logic         plan_take,
  output logic         plan_ready,
  output logic         plan_busy,
  output logic [2:0]   plan_tile,
  output logic [7:0]   plan_first,
  output logic         plan_raw,
  output logic         plan_raw_head,
  output logic         plan_raw_last,
  output logic         plan_tlast,
  output logic [3:0]   plan_raw_tail,
  output logic [8:1]   plan_end_rank,
  output logic [63:0]  plan_rank_fields,
  output logic [7:1]   plan_break_by_rank,
  output logic [7:0]   plan_integer,
  output logic [7:0]   plan_hex,
  output logic [7:0]   plan_empty,
  output logic [95:0]  plan_start,
  output logic [95:0]  plan_last,
  output logic [63:0]  plan_value_end,
  output logic [7:0]   pass_end_word,
  output logic         pass_no_words,
  output logic         pass_direct
);

  logic        fetching;
  logic        selected;
  logic [4:1]  waiting;
  logic        due;
  logic        arrived;
  logic        line_east;
  logic        captured;
  logic        copy_valid;
  logic        compared_now;
  logic        weighed;
  logic        ordered;
  logic        plan_load;
  logic        plan_valid;
  logic [2:0]  copy_tile;
  logic [7:0]  value_short_now;
  logic [63:0] value_stop_now;
  logic [7:0]  value_short;
  logic [63:0] value_stop_word;
  logic [63:0] earlier_by_field;
  logic [63:0] compared;
  logic [63:0] start_before_now;
  logic [63:0] end_after_start_now;
  logic [63:0] end_after_word_now;
  logic [63:0] start_before;
  logic [63:0] end_after_start;
  logic [63:0] end_after_word;
  logic [7:0]  used_now;
  logic [7:0]  empty_now;
  logic [7:0]  overlapped_now;
  logic [7:0]  shared_now;
  logic [7:0]  shared;
  logic [7:0]  in_use;
  logic [7:0]  release_seen;
  logic        take_line;
  logic        next_valid;
  logic [7:0]  next_tile;
  logic        next_ready;
  logic [223:0] head;
  logic [223:0] head_copy;
  logic [7:0]  field_found;
  logic [95:0] field_start;
  logic [7:0]  line_tile;
  logic [3:0]  flags;
  logic [11:0] length;
  logic [2:0]  line_number;
  logic [7:0]  first;
  logic [95:0] field_end;
  logic [15:0] types;
  logic [7:0]  used;
  logic [23:0] rank;
  logic [7:0]  integer_field;
  logic [7:0]  hex_field;
  logic [7:0]  empty_field;
  logic [95:0] field_last;
  logic [7:0]  overlapped;
  logic [7:1]  break_by_rank;
  logic [3:0]  used_count;
  logic [63:0] rank_fields;
  logic [8:1]  end_rank;
  logic [7:0]  raw_words;


  // the next tile number is held one-hot ahead of the head select
  assign order_pop = order_valid && (!next_valid || take_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (!next_valid || take_line) begin
      next_valid <= order_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      next_tile <= 8'd1 << order_tile;
    end
  end

  // take the next line once its buffer shows it
  assign next_ready = |(next_tile & head_valid & ~in_use);
  assign take_line = next_valid && next_ready && (!fetching || captured);

  always_ff @(posedge clk) begin
    if (take_line) begin
      line_tile <= next_tile;
      line_east <= |(next_tile & 8'hCC);
    end
  end

  // each buffer group returns the head of the selected tile, and zero when it holds none of it
  assign head_select = line_tile;

  // The head of an east tile arrives two cycles after the select, through its group read port and
  // a register here, and that of a west tile four cycles after it, through the die's middle stage
  // both ways. It holds while the select does, and is copied here, so the next line's select can
  // go out while this one is planned.
  assign head = line_east ? head_east : head_west;

  always_comb begin
    line_number = '0;
    for (int t = 0; t < 8; t++) begin
      line_number = line_number | ({3{line_tile[t]}} & 3'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (captured) begin
      head_copy <= head;
      copy_tile <= line_number;
      types <= field_type;
    end
  end

  assign {first, length, flags, field_found, field_start, field_end} = head_copy;

  // a buffer's head moves on the cycle after its release is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
      release_seen <= '0;
    end else begin
      release_seen <= line_release;
      in_use <= (in_use & ~release_seen) | ({8{take_line}} & next_tile);
    end
  end

  // A line is selected, its head copied when it arrives and a copy is free, then compared, combined
  // and ordered into the plan registers. The copy stays until the plan is loaded, and the plan until
  // a lane takes it, so up to three lines are in the planner.
  assign due = line_east ? waiting[2] : waiting[4];
  assign captured = fetching && (arrived || due) && (!copy_valid || plan_load);
  assign plan_load = ordered && (!plan_valid || plan_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      selected <= 1'b0;
      waiting <= '0;
      arrived <= 1'b0;
      copy_valid <= 1'b0;
      compared_now <= 1'b0;
      weighed <= 1'b0;
      ordered <= 1'b0;
      plan_valid <= 1'b0;
    end else begin
      if (take_line) begin
        fetching <= 1'b1;
      end else if (captured) begin
        fetching <= 1'b0;
      end
      selected <= take_line;
      // a new select drops what is left of the last line's wait, whose group may differ
      waiting <= take_line ? '0 : {waiting[3:1], selected};
      if (take_line || captured) begin
        arrived <= 1'b0;
      end else if (due) begin
        arrived <= 1'b1;
      end
      if (captured) begin
        copy_valid <= 1'b1;
      end else if (plan_load) begin
        copy_valid <= 1'b0;
      end
      compared_now <= captured;
      weighed <= compared_now;
      if (weighed) begin
        ordered <= 1'b1;
      end else if (plan_load) begin
        ordered <= 1'b0;
      end
      if (plan_load) begin
        plan_valid <= 1'b1;
      end else if (plan_take) begin
        plan_valid <= 1'b0;
      end
    end
  end

  assign plan_ready = plan_valid;
  assign plan_busy = next_valid || fetching || copy_valid || plan_valid;

  // field order by capture start, then field number
  for (genvar f = 0; f < 8; f++) begin : g_field
    logic [11:0] start;
    logic [11:0] stop;
    logic [7:0]  covers;
    logic [7:0]  shares;
    logic [11:0] borrow;
    logic [11:0] value_stop;

    assign start = field_start[12*f +: 12];
    assign stop = field_end[12*f +: 12];
    assign integer_field[f] = types[2*f +: 2] == 2'd1 || types[2*f +: 2] == 2'd2;
    assign hex_field[f] = types[2*f +: 2] == 2'd2;
    assign empty_now[f] = stop <= start;
    assign used_now[f] = field_found[f] && (integer_field[f] || !empty_field[f]);

    // one below the end, with the borrow of each bit as a reduction so that it does not ripple
    for (genvar b = 0; b < 12; b++) begin : g_bit
      if (b == 0) begin : g_low
        assign borrow[b] = 1'b1;
      end else begin : g_high
        assign borrow[b] = ~|stop[b-1:0];
      end
      assign field_last[12*f + b] = stop[b] ^ borrow[b];
    end

    // the value of an integer field replaces its first digits, at most eight of them
    assign value_stop = start + 12'd7;
    assign value_short_now[f] = start + 12'd8 < stop;
    assign value_stop_now[8*f +: 8] = value_stop[11:4];

    for (genvar g = 0; g < 8; g++) begin : g_other
      if (g < f) begin : g_lower
        assign start_before_now[8*f + g] = field_start[12*g +: 12] <= start;
      end else if (g > f) begin : g_higher
        assign start_before_now[8*f + g] = field_start[12*g +: 12] < start;
      end else begin : g_self
        assign start_before_now[8*f + g] = 1'b0;
      end
      assign end_after_start_now[8*f + g] = field_end[12*g +: 12] > start;
      assign end_after_word_now[8*f + g] = field_end[12*g +: 12] > {start[11:4], 4'd0};

      // two integer fields may not share a word within a pass, so the word start is compared for them
      assign compared[8*f + g] = used_now[g] && start_before[8*f + g];
      assign covers[g] = compared[8*f + g] && end_after_start[8*f + g];
      assign shares[g] = compared[8*f + g] && integer_field[g] && integer_field[f] && end_after_word[8*f + g];
    end

    assign overlapped_now[f] = |covers;
    assign shared_now[f] = |shares;

    always_comb begin
      rank[3*f +: 3] = '0;
      for (int g = 0; g < 8; g++) begin
        rank[3*f +: 3] = rank[3*f +: 3] + {2'd0, earlier_by_field[8*f + g]};
      end
    end
  end

  // the offset compares are registered, then combined with the fields in use, then ranked
  always_ff @(posedge clk) begin
    if (compared_now) begin
      start_before <= start_before_now;
      end_after_start <= end_after_start_now;
      end_after_word <= end_after_word_now;
      value_short <= value_short_now;
      value_stop_word <= value_stop_now;
      empty_field <= empty_now;
    end
    if (weighed) begin
      earlier_by_field <= compared;
      used <= used_now;
      overlapped <= overlapped_now;
      shared <= shared_now;
    end
  end

  always_comb begin
    used_count = '0;
    break_by_rank = '0;
    rank_fields = '0;
    for (int f = 0; f < 8; f++) begin
      used_count = used_count + {3'd0, used[f]};
      if (used[f] && ((integer_field[f] && empty_field[f]) || overlapped[f] || shared[f]) && rank[3*f +: 3] != 3'd0) begin
        break_by_rank[rank[3*f +: 3]] = 1'b1;
      end
      if (used[f]) begin
        rank_fields[8*rank[3*f +: 3] + f] = 1'b1;
      end
    end
  end

  always_comb begin
    end_rank = '0;
    for (int r = 1; r < 9; r++) begin
      if (used_count == 4'(r)) begin
        end_rank[r] = 1'b1;
      end
    end
  end

  // overlong heads and chunks pass as raw bytes
  assign raw_words = 8'((length + 12'd15) >> 4);

  always_ff @(posedge clk) begin
    if (plan_load) begin
      plan_tile <= copy_tile;
      plan_first <= first;
      plan_start <= field_start;
      plan_last <= field_last;
      plan_integer <= integer_field;
      plan_hex <= hex_field;
      plan_empty <= empty_field;
      plan_raw <= |flags[2:0];
      plan_raw_head <= flags[0];
      plan_raw_last <= flags[2];
      plan_tlast <= flags[3];
      plan_raw_tail <= length[3:0];
      plan_rank_fields <= rank_fields;
      plan_break_by_rank <= break_by_rank;
      plan_end_rank <= end_rank;
      for (int f = 0; f < 8; f++) begin
        plan_value_end[8*f +: 8] <= value_short[f] ? value_stop_word[8*f +: 8] : field_last[12*f + 4 +: 8];
      end
      // An overlong line or chunk, and a line with no field, have one pass, and only its last word and
      // whether it has words come from here. The fetcher finds the passes of other lines itself.
      pass_direct <= |flags[2:0] || end_rank == '0;
      pass_end_word <= raw_words - 8'd1;
      pass_no_words <= !(|flags[2:0]) || raw_words == 8'd0;
    end
  end

endmodule
