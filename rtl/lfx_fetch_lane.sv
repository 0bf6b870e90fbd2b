module lfx_fetch_lane #(
  parameter logic LANE = 1'b0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          plan_ready,
  output logic          plan_take,
  input  logic [2:0]    plan_tile,
  input  logic [7:0]    plan_first,
  input  logic          plan_raw,
  input  logic          plan_raw_head,
  input  logic          plan_raw_last,
  input  logic          plan_tlast,
  input  logic [3:0]    plan_raw_tail,
  input  logic [8:1]    plan_end_rank,
  input  logic [63:0]   plan_rank_fields,
  input  logic [7:1]    plan_break_by_rank,
  input  logic [7:0]    plan_integer,
  input  logic [7:0]    plan_hex,
  input  logic [7:0]    plan_empty,
  input  logic [95:0]   plan_start,
  input  logic [95:0]   plan_last,
  input  logic [63:0]   plan_value_end,
  input  logic [7:0]    pass_end_word,
  input  logic          pass_no_words,
  input  logic          pass_direct,
  output logic          read_request,
  output logic          read_east,
  output logic [1:0]    read_buffer,
  output logic [7:0]    read_address,
  output logic          read_word,
  output logic          read_release,
  output logic [4:0]    read_tag,
  input  logic          read_granted,
  input  logic          west_valid,
  input  logic [132:0]  west_return,
  input  logic          east_valid,
  input  logic [132:0]  east_return,
  output logic          out_valid,
  input  logic          out_pop,
  output logic [127:0]  out_data,
  output logic [106:0]  out_item,
  output logic          out_line_end,
  output logic          value_valid,
  output logic [63:0]   value_data,
  output logic [4:0]    value_count,
  output logic          value_convert,
  input  logic          value_accept,
  output logic          idle
);

  localparam int Depth = 12;
  localparam int Flight = 12;

  logic         space;
  logic         issue_valid;
  logic         issue_read;
  logic [2:0]   issue_tile;
  logic [7:0]   issue_address;
  logic         issue_leaving;
  logic [106:0] issue_item;
  logic         issue_queue;
  logic         issue_digits;
  logic         issue_converter;
  logic         issue_hex;
  logic         issue_digits_last;
  logic         issue_release;
  logic         spare_valid;
  logic         spare_queue;
  logic         spare_digits;
  logic         spare_converter;
  logic         fetch_busy;

  logic [43:0]  issue_head;
  logic [Flight-1:0] flight_push;
  logic [Flight-1:0] flight_pop;
  logic [Flight-1:0] flight_filled;
  logic [Flight-1:0] flight_queue;
  logic [Flight-1:0] flight_digits;
  logic [Flight-1:0] flight_converter;
  logic [Flight-1:0] flight_hex;
  logic [Flight-1:0] flight_digits_last;
  logic [43:0]  flight_head [Flight];
  logic [127:0] flight_data [Flight];
  logic [3:0]   flight_count;
  logic [3:0]   flight_to_converter [2];
  logic         flight_leaving;
  logic         flight_front_filled;
  logic         flight_front_digits;
  logic         flight_front_converter;
  logic         arrive_valid;
  logic         arrive_queue;
  logic         arrive_digits;
  logic         arrive_converter;
  logic         arrive_hex;
  logic         arrive_digits_last;
  logic [43:0]  arrive_head;
  logic [127:0] read_data;
  logic [63:0]  arrived_digits;
  logic [15:0]  arrived_bad;

  logic [63:0]  queue_lanes [Depth];
  logic [127:0] queue_data [Depth];
  logic [43:0]  queue_heads [Depth];
  logic [Depth-1:0] queue_read;
  logic [Depth-1:0] queue_allocate;
  logic [Depth-1:0] queue_write;
  logic [43:0]  following_head;
  logic [43:0]  head_item;
  logic [63:0]  head_lanes;
  logic [127:0] head_data;
  logic [3:0]   queue_count;
  logic         queue_written;
  logic [5:0]   outstanding;
  logic [1:0]   converter_space;
  logic [3:0]   converter_pending [2];
  logic         value_select;

  logic [1:0]   digit_valid;
  logic [120:0] digit_data [2];
  logic [15:0]  digit_mask [2];
  logic [3:0]   digit_high_lane [2];
  logic [4:0]   digit_width [2];
  logic [15:0]  digit_lost [2];
  logic [1:0]   digit_hex;
  logic [1:0]   digit_last;
  logic [1:0]   digit_loading;
  logic [3:0]   digit_next_start [2];
  logic [3:0]   digit_next_high [2];
  logic [1:0]   digit_next_empty;
  logic [1:0]   digit_next_hex;
  logic [1:0]   digit_consume;
  logic [1:0]   digit_held [2];
  logic [1:0]   result_pending;
  logic [1:0]   result_valid;
  logic [1:0]   result_accept;
  logic [63:0]  result_value [2];
  logic [4:0]   result_count [2];
  logic [1:0]   result_convert;

  // word reads of one line at a time
  /* verilator lint_off PINCONNECTEMPTY */
  lfx_word_fetcher u_fetcher (
    .clk                (clk),
    .rst_n              (rst_n),
    .plan_ready         (plan_ready),
    .plan_take          (plan_take),
    .plan_tile          (plan_tile),
    .plan_first         (plan_first),
    .plan_raw           (plan_raw),
    .plan_raw_head      (plan_raw_head),
    .plan_raw_last      (plan_raw_last),
    .plan_tlast         (plan_tlast),
    .plan_raw_tail      (plan_raw_tail),
    .plan_end_rank      (plan_end_rank),
    .plan_rank_fields   (plan_rank_fields),
    .plan_break_by_rank (plan_break_by_rank),
    .plan_integer       (plan_integer),
    .plan_hex           (plan_hex),
    .plan_empty         (plan_empty),
    .plan_start         (plan_start),
    .plan_last          (plan_last),
    .plan_value_end     (plan_value_end),
    .pass_end_word      (pass_end_word),
    .pass_no_words      (pass_no_words),
    .pass_direct        (pass_direct),
    .space              (space),
    .converter_space    (converter_space),
    .read_granted       (read_granted),
    .issue_valid        (issue_valid),
    .issue_read         (issue_read),
    .issue_tile         (issue_tile),
    .issue_tile_hot     (),
    .issue_address      (issue_address),
    .issue_leaving      (issue_leaving),
    .issue_item         (issue_item),
    .issue_queue        (issue_queue),
    .issue_digits       (issue_digits),
    .issue_converter    (issue_converter),
    .issue_hex          (issue_hex),
    .issue_digits_last  (issue_digits_last),
    .issue_release      (issue_release),
    .spare_valid        (spare_valid),
    .spare_queue        (spare_queue),
    .spare_digits       (spare_digits),
    .spare_converter    (spare_converter),
    .busy               (fetch_busy)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Reads and the line's release go to the group read port of the tile's buffer, tagged with the
  // lane and the item's place in the flight queue. Tiles 2, 3, 6 and 7 are the east group.
  assign read_request = issue_valid && (issue_read || issue_release);
  assign read_east = issue_tile[1];
  assign read_buffer = {issue_tile[2], issue_tile[0]};
  assign read_address = issue_address;
  assign read_word = issue_read;
  assign read_release = issue_release;

  always_comb begin
    read_tag = {LANE, 4'd0};
    for (int k = 0; k < Flight; k++) begin
      if (flight_push[k]) begin
        read_tag = {LANE, 4'(k)};
      end
    end
  end

  // flight queue
  // Every item waits here in issue order until its word has returned. The two groups return at
  // different times, so each word is written into its own entry by its tag, and items leave in order.
  assign issue_head = {issue_release, issue_item[106:67], issue_item[2:0]};
  assign flight_front_filled = |(flight_pop & flight_filled);
  assign flight_front_digits = |(flight_pop & flight_digits);
  assign flight_front_converter = |(flight_pop & flight_converter);
  assign flight_leaving = flight_count != 4'd0 && flight_front_filled;

  for (genvar k = 0; k < Flight; k++) begin : g_flight
    logic west_hit;
    logic east_hit;

    assign west_hit = west_valid && west_return[132:128] == {LANE, 4'(k)};
    assign east_hit = east_valid && east_return[132:128] == {LANE, 4'(k)};

    always_ff @(posedge clk) begin
      if (issue_leaving && flight_push[k]) begin
        flight_head[k] <= issue_head;
        flight_queue[k] <= issue_queue;
        flight_digits[k] <= issue_digits;
        flight_converter[k] <= issue_converter;
        flight_hex[k] <= issue_hex;
        flight_digits_last[k] <= issue_digits_last;
      end
      if (west_hit || east_hit) begin
        flight_data[k] <= east_hit ? east_return[127:0] : west_return[127:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flight_filled[k] <= 1'b0;
      end else if (issue_leaving && flight_push[k]) begin
        flight_filled[k] <= !issue_read;
      end else if (west_hit || east_hit) begin
        flight_filled[k] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_push <= Flight'(1);
      flight_pop <= Flight'(1);
      flight_count <= '0;
      flight_to_converter[0] <= '0;
      flight_to_converter[1] <= '0;
    end else begin
      if (issue_leaving) begin
        flight_push <= {flight_push[Flight-2:0], flight_push[Flight-1]};
      end
      if (flight_leaving) begin
        flight_pop <= {flight_pop[Flight-2:0], flight_pop[Flight-1]};
      end
      flight_count <= flight_count + {3'd0, issue_leaving} - {3'd0, flight_leaving};
      for (int c = 0; c < 2; c++) begin
        flight_to_converter[c] <= flight_to_converter[c]
                                + {3'd0, issue_leaving && issue_digits && issue_converter == 1'(c)}
                                - {3'd0, flight_leaving && flight_front_digits && flight_front_converter == 1'(c)};
      end
    end
  end

  // the oldest item and its word are registered, so the queue and the decoders start from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= flight_leaving;
    end
  end

  always_ff @(posedge clk) begin
    if (flight_leaving) begin
      arrive_queue <= |(flight_pop & flight_queue);
      arrive_digits <= flight_front_digits;
      arrive_converter <= flight_front_converter;
      arrive_hex <= |(flight_pop & flight_hex);
      arrive_digits_last <= |(flight_pop & flight_digits_last);
      for (int k = 0; k < Flight; k++) begin
        if (flight_pop[k]) begin
          arrive_head <= flight_head[k];
          read_data <= flight_data[k];
        end
      end
    end
  end

  // word queue, sized for every item in flight
  // Lane columns are written before the read leaves and the data as it returns, so only the small head
  // part waits in the flight queue. The head part of the oldest entry is also held in its own register,
  // so the compactor's counts start from flops and not from the read select.
  assign queue_written = arrive_valid && arrive_queue;

  // The issue slot's entry is reserved by the space count, so its lanes are written while it waits
  // for the grant. That keeps the grant, which crosses the die, off the queue's clock gates.
  for (genvar k = 0; k < Depth; k++) begin : g_queue
    always_ff @(posedge clk) begin
      if (issue_valid && issue_queue && queue_allocate[k]) begin
        queue_lanes[k] <= issue_item[66:3];
      end
      if (queue_written && queue_write[k]) begin
        queue_data[k] <= read_data;
        queue_heads[k] <= arrive_head;
      end
    end
  end

  always_comb begin
    following_head = '0;
    for (int k = 0; k < Depth; k++) begin
      following_head = following_head | ({44{queue_read[(k + Depth - 1) % Depth]}} & queue_heads[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop) begin
      head_item <= queue_count == 4'd1 ? arrive_head : following_head;
    end else if (queue_count == 4'd0) begin
      head_item <= arrive_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= Depth'(1);
      queue_allocate <= Depth'(1);
      queue_write <= Depth'(1);
      queue_count <= '0;
    end else begin
      if (issue_leaving && issue_queue) begin
        queue_allocate <= {queue_allocate[Depth-2:0], queue_allocate[Depth-1]};
      end
      if (queue_written) begin
        queue_write <= {queue_write[Depth-2:0], queue_write[Depth-1]};
      end
      if (out_pop) begin
        queue_read <= {queue_read[Depth-2:0], queue_read[Depth-1]};
      end
      queue_count <= queue_count + {3'd0, queue_written} - {3'd0, out_pop};
    end
  end

  always_comb begin
    head_lanes = '0;
    head_data = '0;
    for (int k = 0; k < Depth; k++) begin
      head_lanes = head_lanes | ({64{queue_read[k]}} & queue_lanes[k]);
      head_data = head_data | ({128{queue_read[k]}} & queue_data[k]);
    end
  end

  assign out_valid = queue_count != 4'd0;
  assign out_data = head_data;
  assign out_item = {head_item[42:3], head_lanes, head_item[2:0]};
  assign out_line_end = head_item[43];

  // the count leaves out this cycle's pop, to keep the ready chain off the fetcher
  assign outstanding = {5'd0, issue_valid && issue_queue} + {5'd0, spare_valid && spare_queue}
                     + {2'd0, flight_count} + {5'd0, queue_written} + {2'd0, queue_count};
  assign space = outstanding < 6'(Depth) && flight_count < 4'(Flight - 1);

  // integer digits are decoded as they arrive and go to the two converters in turn, a field each
  lfx_digit_decoder u_decoder (
    .word   (read_data),
    .mask   (arrive_head[34:19]),
    .hex    (arrive_hex),
    .digits (arrived_digits),
    .bad    (arrived_bad)
  );

  // decimal digits go to the digit walk and hex digits to the word converter
  for (genvar c = 0; c < 2; c++) begin : g_converter
    logic arriving;

    assign arriving = arrive_valid && arrive_digits && arrive_converter == 1'(c);

    // a converter holds three words at most, counted from the issue on
    assign converter_pending[c] = {3'd0, issue_valid && issue_digits && issue_converter == 1'(c)}
                                + {3'd0, spare_valid && spare_digits && spare_converter == 1'(c)}
                                + flight_to_converter[c] + {3'd0, arriving} + {2'd0, digit_held[c]};
    assign converter_space[c] = converter_pending[c] < 4'd3;

    lfx_digit_queue u_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .in_valid        (arriving),
      .in_digits       (arrived_digits),
      .in_bad          (arrived_bad),
      .in_mask         (arrive_head[34:19]),
      .in_hex          (1'(c)),
      .in_last         (arrive_digits_last),
      .out_valid       (digit_valid[c]),
      .out_consume     (digit_consume[c]),
      .out_data        (digit_data[c]),
      .out_mask        (digit_mask[c]),
      .out_high_lane   (digit_high_lane[c]),
      .out_width       (digit_width[c]),
      .out_lost        (digit_lost[c]),
      .out_hex         (digit_hex[c]),
      .out_last        (digit_last[c]),
      .next_loading    (digit_loading[c]),
      .next_start_lane (digit_next_start[c]),
      .next_high_lane  (digit_next_high[c]),
      .next_empty      (digit_next_empty[c]),
      .next_hex        (digit_next_hex[c]),
      .held            (digit_held[c])
    );

    assign result_accept[c] = value_accept && value_select == 1'(c);
  end

  /* verilator lint_off PINCONNECTEMPTY */
  lfx_digit_reader u_decimal (
    .clk                 (clk),
    .rst_n               (rst_n),
    .item_valid          (digit_valid[0]),
    .item_data           (digit_data[0]),
    .item_mask           (digit_mask[0]),
    .item_loading        (digit_loading[0]),
    .item_start_lane     (digit_next_start[0]),
    .item_high_lane      (digit_high_lane[0]),
    .next_high_lane      (digit_next_high[0]),
    .next_empty          (digit_next_empty[0]),
    .next_hex            (1'b0),
    .item_column         (3'd0),
    .item_hex            (1'b0),
    .item_last           (digit_last[0]),
    .item_record_flags   (3'd0),
    .item_consume        (digit_consume[0]),
    .result_pending      (result_pending[0]),
    .result_valid        (result_valid[0]),
    .result_accept       (result_accept[0]),
    .result_value        (result_value[0]),
    .result_count        (result_count[0]),
    .result_column       (),
    .result_record_flags (),
    .result_convert      (result_convert[0])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  lfx_hex_reader u_hex (
    .clk            (clk),
    .rst_n          (rst_n),
    .item_valid     (digit_valid[1]),
    .item_data      (digit_data[1]),
    .item_high_lane (digit_high_lane[1]),
    .item_width     (digit_width[1]),
    .item_lost      (digit_lost[1]),
    .item_last      (digit_last[1]),
    .item_consume   (digit_consume[1]),
    .result_pending (result_pending[1]),
    .result_valid   (result_valid[1]),
    .result_accept  (result_accept[1]),
    .result_value   (result_value[1]),
    .result_count   (result_count[1]),
    .result_convert (result_convert[1])
  );

  // each value comes from the converter of its field's type
  assign value_select = head_item[42];
  assign value_valid = result_valid[value_select];
  assign value_data = result_value[value_select];
  assign value_count = result_count[value_select];
  assign value_convert = result_convert[value_select];

  assign idle = !fetch_busy && flight_count == 4'd0 && !arrive_valid
             && queue_count == 4'd0
             && digit_valid == '0 && digit_held[0] == '0 && digit_held[1] == '0 && result_pending == '0;

endmodule
