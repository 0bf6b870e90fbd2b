module lfx_fetch_lane (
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
  output logic [7:0]    read_tile,
  output logic [7:0]    read_address,
  input  logic          read_granted,
  input  logic [127:0]  west_data,
  input  logic [127:0]  east_data,
  output logic [7:0]    release_tile,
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

  localparam int Depth = 11;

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

  logic         delay_valid [4];
  logic         delay_queue [4];
  logic         delay_digits [4];
  logic         delay_converter [4];
  logic         delay_hex [4];
  logic         delay_digits_last [4];
  logic         delay_east [3];
  logic [43:0]  delay_head [4];
  logic [43:0]  issue_head;
  logic         delay_release [2];
  logic [2:0]   delay_tile [2];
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
  logic [4:0]   outstanding;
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
    .issue_tile_hot     (read_tile),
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

  // tiles 2, 3, 6 and 7 return their words on the east bus
  assign read_request = issue_valid && issue_read;
  assign read_east = issue_tile[1];
  assign read_address = issue_address;

  // items wait four cycles for their read data, two in the buffer, one in the group register and one
  // in the lane's own read register
  // A line's words are freed as its last word leaves the SRAM, two cycles before it reaches the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid[0] <= 1'b0;
      delay_valid[1] <= 1'b0;
      delay_valid[2] <= 1'b0;
      delay_valid[3] <= 1'b0;
      release_tile <= '0;
    end else begin
      delay_valid[0] <= issue_leaving;
      delay_valid[1] <= delay_valid[0];
      delay_valid[2] <= delay_valid[1];
      delay_valid[3] <= delay_valid[2];
      for (int t = 0; t < 8; t++) begin
        release_tile[t] <= delay_valid[1] && delay_release[1] && delay_tile[1] == 3'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_head[0] <= issue_head;
    delay_queue[0] <= issue_queue;
    delay_digits[0] <= issue_digits;
    delay_converter[0] <= issue_converter;
    delay_hex[0] <= issue_hex;
    delay_digits_last[0] <= issue_digits_last;
    delay_east[0] <= issue_tile[1];
    delay_release[0] <= issue_release;
    delay_tile[0] <= issue_tile;
    delay_head[1] <= delay_head[0];
    delay_queue[1] <= delay_queue[0];
    delay_digits[1] <= delay_digits[0];
    delay_converter[1] <= delay_converter[0];
    delay_hex[1] <= delay_hex[0];
    delay_digits_last[1] <= delay_digits_last[0];
    delay_east[1] <= delay_east[0];
    delay_release[1] <= delay_release[0];
    delay_tile[1] <= delay_tile[0];
    delay_head[2] <= delay_head[1];
    delay_queue[2] <= delay_queue[1];
    delay_digits[2] <= delay_digits[1];
    delay_converter[2] <= delay_converter[1];
    delay_hex[2] <= delay_hex[1];
    delay_digits_last[2] <= delay_digits_last[1];
    delay_east[2] <= delay_east[1];
    delay_head[3] <= delay_head[2];
    delay_queue[3] <= delay_queue[2];
    delay_digits[3] <= delay_digits[2];
    delay_converter[3] <= delay_converter[2];
    delay_hex[3] <= delay_hex[2];
    delay_digits_last[3] <= delay_digits_last[2];
  end

  // The other lane may use the other group's bus in the same cycle. The chosen word is registered in
  // the lane, so each group bus drives two registers and not both lanes' queues and decoders.
  always_ff @(posedge clk) begin
    read_data <= delay_east[2] ? east_data : west_data;
  end

  // word queue, sized for every item in flight
  // Lane columns are written before the read leaves and the data as it returns, so only the small head
  // part waits in the delay stages. The head part of the oldest entry is also held in its own register,
  // so the compactor's counts start from flops and not from the read select.
  assign issue_head = {issue_release, issue_item[106:67], issue_item[2:0]};
  assign queue_written = delay_valid[3] && delay_queue[3];

  // The issue slot's entry is reserved by the space count, so its lanes are written while it waits
  // for the grant. That keeps the grant, which crosses the die, off the queue's clock gates.
  for (genvar k = 0; k < Depth; k++) begin : g_queue
    always_ff @(posedge clk) begin
      if (issue_valid && issue_queue && queue_allocate[k]) begin
        queue_lanes[k] <= issue_item[66:3];
      end
      if (queue_written && queue_write[k]) begin
        queue_data[k] <= read_data;
        queue_heads[k] <= delay_head[3];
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
      head_item <= queue_count == 4'd1 ? delay_head[3] : following_head;
    end else if (queue_count == 4'd0) begin
      head_item <= delay_head[3];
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
  assign outstanding = {4'd0, issue_valid && issue_queue} + {4'd0, spare_valid && spare_queue}
                     + {4'd0, delay_valid[0] && delay_queue[0]} + {4'd0, delay_valid[1] && delay_queue[1]}
                     + {4'd0, delay_valid[2] && delay_queue[2]} + {4'd0, queue_written} + {1'd0, queue_count};
  assign space = outstanding < 5'(Depth);

  // integer digits are decoded as they arrive and go to the two converters in turn, a field each
  lfx_digit_decoder u_decoder (
    .word   (read_data),
    .mask   (delay_head[3][34:19]),
    .hex    (delay_hex[3]),
    .digits (arrived_digits),
    .bad    (arrived_bad)
  );

  // decimal digits go to the digit walk and hex digits to the word converter
  for (genvar c = 0; c < 2; c++) begin : g_converter
    logic arriving;

    assign arriving = delay_valid[3] && delay_digits[3] && delay_converter[3] == 1'(c);

    // a converter holds three words at most, counted from the issue on
    assign converter_pending[c] = {3'd0, issue_valid && issue_digits && issue_converter == 1'(c)}
                                + {3'd0, spare_valid && spare_digits && spare_converter == 1'(c)}
                                + {3'd0, delay_valid[0] && delay_digits[0] && delay_converter[0] == 1'(c)}
                                + {3'd0, delay_valid[1] && delay_digits[1] && delay_converter[1] == 1'(c)}
                                + {3'd0, delay_valid[2] && delay_digits[2] && delay_converter[2] == 1'(c)}
                                + {3'd0, arriving} + {2'd0, digit_held[c]};
    assign converter_space[c] = converter_pending[c] < 4'd3;

    lfx_digit_queue u_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .in_valid        (arriving),
      .in_digits       (arrived_digits),
      .in_bad          (arrived_bad),
      .in_mask         (delay_head[3][34:19]),
      .in_hex          (1'(c)),
      .in_last         (delay_digits_last[3]),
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

  assign idle = !fetch_busy && !delay_valid[0] && !delay_valid[1] && !delay_valid[2] && !delay_valid[3]
             && queue_count == 4'd0
             && digit_valid == '0 && digit_held[0] == '0 && digit_held[1] == '0 && result_pending == '0;

endmodule
