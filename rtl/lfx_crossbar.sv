module lfx_crossbar (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [15:0]   field_type,
  input  logic          order_valid,
  input  logic [2:0]    order_tile,
  output logic          order_pop,
  input  logic [7:0]    head_valid,
  output logic [7:0]    head_select,
  input  logic [223:0]  head_west,
  input  logic [223:0]  head_east,
  output logic [7:0]    rd_req,
  output logic [7:0]    rd_addr,
  input  logic [7:0]    rd_gnt,
  input  logic [127:0]  read_west,
  input  logic [127:0]  read_east,
  output logic [7:0]    rd_release,
  output logic [127:0]  m_axis_tdata,
  output logic [15:0]   m_axis_tkeep,
  output logic          m_axis_tlast,
  output logic [71:0]   m_axis_tuser,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          record_done,
  output logic          idle
);

  localparam int Depth = 11;

  logic         plan_take;
  logic         plan_ready;
  logic         plan_busy;
  logic [2:0]   plan_tile;
  logic [7:0]   plan_first;
  logic         plan_raw;
  logic         plan_raw_head;
  logic         plan_raw_last;
  logic         plan_tlast;
  logic [3:0]   plan_raw_tail;
  logic [8:1]   plan_end_rank;
  logic [63:0]  plan_rank_fields;
  logic [7:1]   plan_break_by_rank;
  logic [7:0]   plan_integer;
  logic [7:0]   plan_hex;
  logic [7:0]   plan_empty;
  logic [95:0]  plan_start;
  logic [95:0]  plan_last;
  logic [63:0]  plan_value_end;
  logic [7:0]   pass_in_pass;
  logic [7:0]   pass_last_rank;
  logic [7:0]   pass_first_word;
  logic [7:0]   pass_end_word;
  logic         pass_integer;
  logic         pass_hex;
  logic [2:0]   pass_column;
  logic         pass_no_words;
  logic         pass_final;

  logic         space;
  logic         issue_valid;
  logic         issue_read;
  logic [2:0]   issue_tile;
  logic [7:0]   issue_tile_hot;
  logic [7:0]   issue_address;
  logic         issue_leaving;
  logic [106:0] issue_item;
  logic         issue_queue;
  logic         issue_digits;
  logic         issue_converter;
  logic         issue_hex;
  logic         issue_digits_last;
  logic         issue_release;
  logic         fetch_busy;

  logic         delay_valid [3];
  logic         delay_queue [3];
  logic         delay_digits [3];
  logic         delay_converter [3];
  logic         delay_hex [3];
  logic         delay_digits_last [3];
  logic [42:0]  delay_head [3];
  logic [42:0]  issue_head;
  logic         delay_release [2];
  logic [2:0]   delay_tile [2];
  logic [127:0] read_data;
  logic [63:0]  arrived_digits;
  logic [15:0]  arrived_bad;

  logic [63:0]  queue_lanes [Depth];
  logic [127:0] queue_data [Depth];
  logic [42:0]  queue_heads [Depth];
  logic [Depth-1:0] queue_read;
  logic [Depth-1:0] queue_allocate;
  logic [Depth-1:0] queue_write;
  logic [42:0]  following_head;
  logic [42:0]  head_item;
  logic [63:0]  head_lanes;
  logic [127:0] head_data;
  logic [3:0]   queue_count;
  logic         queue_pop;
  logic         queue_pop_ready;
  logic         queue_written;
  logic [4:0]   outstanding;
  logic [1:0]   converter_space;
  logic [2:0]   converter_pending [2];

  logic         value_select;
  logic         value_valid;
  logic [63:0]  value_data;
  logic [4:0]   value_count;
  logic         value_convert;
  logic         value_accept;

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

  logic         item_valid;
  logic         item_consume;
  logic [127:0] item_data;
  logic [47:0]  item_columns;
  logic [15:0]  item_starts;
  logic [4:0]   item_count;
  logic [3:0]   item_flags;

  logic [4:0]   pack_room;
  logic         pack_emit_ready;
  logic         pack_fill_ready;
  logic         item_emits;
  logic         pack_accept;
  logic         pack_idle;

  // line order and plan
  lfx_field_planner u_planner (
    .clk                (clk),
    .rst_n              (rst_n),
    .order_valid        (order_valid),
    .order_tile         (order_tile),
    .order_pop          (order_pop),
    .head_valid         (head_valid),
    .head_select        (head_select),
    .head_west          (head_west),
    .head_east          (head_east),
    .field_type         (field_type),
    .line_release       (rd_release),
    .plan_take          (plan_take),
    .plan_ready         (plan_ready),
    .plan_busy          (plan_busy),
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
    .pass_in_pass       (pass_in_pass),
    .pass_last_rank     (pass_last_rank),
    .pass_first_word    (pass_first_word),
    .pass_end_word      (pass_end_word),
    .pass_integer       (pass_integer),
    .pass_hex           (pass_hex),
    .pass_column        (pass_column),
    .pass_no_words      (pass_no_words),
    .pass_final         (pass_final)
  );

  // word reads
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
    .pass_in_pass       (pass_in_pass),
    .pass_last_rank     (pass_last_rank),
    .pass_first_word    (pass_first_word),
    .pass_end_word      (pass_end_word),
    .pass_integer_in    (pass_integer),
    .pass_hex_in        (pass_hex),
    .pass_column_in     (pass_column),
    .pass_no_words      (pass_no_words),
    .pass_final         (pass_final),
    .space              (space),
    .converter_space    (converter_space),
    .read_granted       (|(rd_gnt & issue_tile_hot)),
    .issue_valid        (issue_valid),
    .issue_read         (issue_read),
    .issue_tile         (issue_tile),
    .issue_tile_hot     (issue_tile_hot),
    .issue_address      (issue_address),
    .issue_leaving      (issue_leaving),
    .issue_item         (issue_item),
    .issue_queue        (issue_queue),
    .issue_digits       (issue_digits),
    .issue_converter    (issue_converter),
    .issue_hex          (issue_hex),
    .issue_digits_last  (issue_digits_last),
    .issue_release      (issue_release),
    .busy               (fetch_busy)
  );

  for (genvar t = 0; t < 8; t++) begin : g_request
    assign rd_req[t] = issue_valid && issue_read && issue_tile_hot[t];
  end
  assign rd_addr = issue_address;

  // items wait three cycles for their read data, two in the buffer and one in the group register
  // A line's words are freed as its last word leaves the SRAM, a cycle before it reaches the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid[0] <= 1'b0;
      delay_valid[1] <= 1'b0;
      delay_valid[2] <= 1'b0;
      rd_release <= '0;
    end else begin
      delay_valid[0] <= issue_leaving;
      delay_valid[1] <= delay_valid[0];
      delay_valid[2] <= delay_valid[1];
      for (int t = 0; t < 8; t++) begin
        rd_release[t] <= delay_valid[1] && delay_release[1] && delay_tile[1] == 3'(t);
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
    delay_release[0] <= issue_release;
    delay_tile[0] <= issue_tile;
    delay_head[1] <= delay_head[0];
    delay_queue[1] <= delay_queue[0];
    delay_digits[1] <= delay_digits[0];
    delay_converter[1] <= delay_converter[0];
    delay_hex[1] <= delay_hex[0];
    delay_digits_last[1] <= delay_digits_last[0];
    delay_release[1] <= delay_release[0];
    delay_tile[1] <= delay_tile[0];
    delay_head[2] <= delay_head[1];
    delay_queue[2] <= delay_queue[1];
    delay_digits[2] <= delay_digits[1];
    delay_converter[2] <= delay_converter[1];
    delay_hex[2] <= delay_hex[1];
    delay_digits_last[2] <= delay_digits_last[1];
  end

  // each buffer group drives zero unless it returns the word
  assign read_data = read_west | read_east;

  // word queue, sized for every item in flight
  // Lane columns are written before the read leaves and the data as it returns, so only the small head
  // part waits in the delay stages. The head part of the oldest entry is also held in its own register,
  // so the compactor's counts start from flops and not from the read select.
  assign issue_head = {issue_item[106:67], issue_item[2:0]};
  assign queue_written = delay_valid[2] && delay_queue[2];

  // The issue slot's entry is reserved by the space count, so its lanes are written while it waits
  // for the grant. That keeps the grant, which crosses the die, off the queue's clock gates.
  for (genvar k = 0; k < Depth; k++) begin : g_queue
    always_ff @(posedge clk) begin
      if (issue_valid && issue_queue && queue_allocate[k]) begin
        queue_lanes[k] <= issue_item[66:3];
      end
      if (queue_written && queue_write[k]) begin
        queue_data[k] <= read_data;
        queue_heads[k] <= delay_head[2];
      end
    end
  end

  always_comb begin
    following_head = '0;
    for (int k = 0; k < Depth; k++) begin
      following_head = following_head | ({43{queue_read[(k + Depth - 1) % Depth]}} & queue_heads[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      head_item <= queue_count == 4'd1 ? delay_head[2] : following_head;
    end else if (queue_count == 4'd0) begin
      head_item <= delay_head[2];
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
      if (queue_pop) begin
        queue_read <= {queue_read[Depth-2:0], queue_read[Depth-1]};
      end
      queue_count <= queue_count + {3'd0, queue_written} - {3'd0, queue_pop};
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

  // the count leaves out this cycle's pop, to keep the ready chain off the fetcher
  assign outstanding = {4'd0, issue_valid && issue_queue} + {4'd0, delay_valid[0] && delay_queue[0]}
                     + {4'd0, delay_valid[1] && delay_queue[1]} + {4'd0, queue_written} + {1'd0, queue_count};
  assign space = outstanding < 5'(Depth);

  // integer digits are decoded as they arrive and go to the two converters in turn, a field each
  lfx_digit_decoder u_decoder (
    .word   (read_data),
    .mask   (delay_head[2][34:19]),
    .hex    (delay_hex[2]),
    .digits (arrived_digits),
    .bad    (arrived_bad)
  );

  // decimal digits go to the digit walk and hex digits to the word converter
  for (genvar c = 0; c < 2; c++) begin : g_converter
    logic arriving;

    assign arriving = delay_valid[2] && delay_digits[2] && delay_converter[2] == 1'(c);

    // a converter holds three words at most, counted from the issue on
    assign converter_pending[c] = {2'd0, issue_valid && issue_digits && issue_converter == 1'(c)}
                                + {2'd0, delay_valid[0] && delay_digits[0] && delay_converter[0] == 1'(c)}
                                + {2'd0, delay_valid[1] && delay_digits[1] && delay_converter[1] == 1'(c)}
                                + {2'd0, arriving} + {1'd0, digit_held[c]};
    assign converter_space[c] = converter_pending[c] < 3'd3;

    lfx_digit_queue u_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .in_valid        (arriving),
      .in_digits       (arrived_digits),
      .in_bad          (arrived_bad),
      .in_mask         (delay_head[2][34:19]),
      .in_hex          (1'(c)),
      .in_last         (delay_digits_last[2]),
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

  // compaction of kept bytes, with each integer value in place of its digits
  lfx_byte_compactor u_compactor (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (queue_count != 4'd0),
    .in_data       (head_data),
    .in_item       ({head_item[42:3], head_lanes, head_item[2:0]}),
    .in_ready      (queue_pop_ready),
    .value_valid   (value_valid),
    .value_data    (value_data),
    .value_count   (value_count),
    .value_convert (value_convert),
    .value_accept  (value_accept),
    .out_valid     (item_valid),
    .out_consume   (item_consume),
    .out_data      (item_data),
    .out_columns   (item_columns),
    .out_starts    (item_starts),
    .out_count     (item_count),
    .out_flags     (item_flags)
  );

  assign queue_pop = queue_pop_ready && queue_count != 4'd0;

  // items are accepted from the packer's state directly, to keep the count compare off the consume chain
  assign item_emits = item_count > pack_room || item_flags[2];
  assign item_consume = item_valid && (item_emits ? pack_emit_ready : pack_fill_ready);

  lfx_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (item_valid),
    .in_data       (item_data),
    .in_columns    (item_columns),
    .in_starts     (item_starts),
    .in_count      (item_count),
    .in_last       (item_flags[2]),
    .in_overlong   (item_flags[1]),
    .in_tlast      (item_flags[0]),
    .in_convert    (item_flags[3]),
    .in_accept     (pack_accept),
    .room          (pack_room),
    .emit_ready    (pack_emit_ready),
    .fill_ready    (pack_fill_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .record_done   (record_done),
    .idle          (pack_idle)
  );

  assign idle = !plan_busy && !fetch_busy && !delay_valid[0] && !delay_valid[1] && !delay_valid[2] && queue_count == 4'd0
             && !item_valid && digit_valid == '0 && digit_held[0] == '0 && digit_held[1] == '0
             && result_pending == '0 && pack_idle;

endmodule
