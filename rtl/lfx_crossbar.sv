module lfx_crossbar (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [15:0]   field_type,
  input  logic          order_valid,
  input  logic [2:0]    order_tile,
  output logic          order_pop,
  input  logic [7:0]    head_valid,
  input  logic [63:0]   head_first,
  input  logic [95:0]   head_length,
  input  logic [31:0]   head_flags,
  input  logic [63:0]   head_found,
  input  logic [767:0]  head_start,
  input  logic [767:0]  head_end,
  output logic [7:0]    rd_req,
  output logic [7:0]    rd_addr,
  input  logic [7:0]    rd_gnt,
  input  logic [7:0]    rd_valid,
  input  logic [1023:0] rd_data,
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

  localparam int Depth = 5;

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
  logic [85:0]  issue_item;
  logic         issue_release;
  logic         fetch_busy;

  logic         delay_valid [2];
  logic [21:0]  delay_head [2];
  logic [21:0]  issue_head;
  logic         delay_release [2];
  logic [2:0]   delay_tile [2];
  logic [127:0] read_data;
  logic [63:0]  arrived_digits;
  logic [15:0]  arrived_bad;
  logic [127:0] arrived_data;

  logic [63:0]  queue_lanes [Depth];
  logic [127:0] queue_data [Depth];
  logic [21:0]  queue_heads [Depth];
  logic [Depth-1:0] queue_read;
  logic [Depth-1:0] queue_allocate;
  logic [Depth-1:0] queue_write;
  logic [21:0]  following_head;
  logic [21:0]  head_item;
  logic [63:0]  head_lanes;
  logic [127:0] head_data;
  logic [2:0]   queue_count;
  logic         queue_pop;
  logic         queue_pop_ready;
  logic [3:0]   outstanding;

  logic         item_valid;
  logic         item_consume;
  logic [127:0] item_data;
  logic [47:0]  item_columns;
  logic [15:0]  item_starts;
  logic [4:0]   item_count;
  logic [15:0]  item_mask;
  logic [3:0]   item_start_lane;
  logic [3:0]   item_next_high;
  logic         item_next_empty;
  logic         item_next_hex;
  logic         item_loading;
  logic [3:0]   item_high_lane;
  logic [5:0]   item_flags;
  logic         item_integer;

  logic         digit_consume;
  logic         result_pending;
  logic         result_valid;
  logic         result_accept;
  logic [63:0]  result_value;
  logic [4:0]   result_count;
  logic [2:0]   result_column;
  logic [2:0]   result_record_flags;
  logic         result_convert;

  logic         pack_valid;
  logic [127:0] pack_data;
  logic [47:0]  pack_columns;
  logic [15:0]  pack_starts;
  logic [4:0]   pack_count;
  logic [2:0]   pack_record_flags;
  logic         pack_convert;
  logic         pack_accept;
  logic [4:0]   pack_room;
  logic         pack_emit_ready;
  logic         pack_fill_ready;
  logic         item_emits;
  logic         item_accept;
  logic         pack_idle;

  // line order and plan
  lfx_field_planner u_planner (
    .clk                (clk),
    .rst_n              (rst_n),
    .order_valid        (order_valid),
    .order_tile         (order_tile),
    .order_pop          (order_pop),
    .head_valid         (head_valid),
    .head_first         (head_first),
    .head_length        (head_length),
    .head_flags         (head_flags),
    .head_found         (head_found),
    .head_start         (head_start),
    .head_end           (head_end),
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
    .read_granted       (|(rd_gnt & issue_tile_hot)),
    .issue_valid        (issue_valid),
    .issue_read         (issue_read),
    .issue_tile         (issue_tile),
    .issue_tile_hot     (issue_tile_hot),
    .issue_address      (issue_address),
    .issue_leaving      (issue_leaving),
    .issue_item         (issue_item),
    .issue_release      (issue_release),
    .busy               (fetch_busy)
  );

  for (genvar t = 0; t < 8; t++) begin : g_request
    assign rd_req[t] = issue_valid && issue_read && issue_tile_hot[t];
  end
  assign rd_addr = issue_address;

  // items wait two cycles for their read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid[0] <= 1'b0;
      delay_valid[1] <= 1'b0;
      rd_release <= '0;
    end else begin
      delay_valid[0] <= issue_leaving;
      delay_valid[1] <= delay_valid[0];
      for (int t = 0; t < 8; t++) begin
        rd_release[t] <= delay_valid[1] && delay_release[1] && delay_tile[1] == 3'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_head[0] <= issue_head;
    delay_release[0] <= issue_release;
    delay_tile[0] <= issue_tile;
    delay_head[1] <= delay_head[0];
    delay_release[1] <= delay_release[0];
    delay_tile[1] <= delay_tile[0];
  end

  always_comb begin
    read_data = '0;
    for (int t = 0; t < 8; t++) begin
      read_data = read_data | ({128{rd_valid[t]}} & rd_data[128*t +: 128]);
    end
  end

  // digits of integer words are decoded as they arrive, a byte lane each as {invalid, 0, value}
  lfx_digit_decoder u_decoder (
    .word   (read_data),
    .mask   (delay_head[1][18:3]),
    .hex    (delay_head[1][20]),
    .digits (arrived_digits),
    .bad    (arrived_bad)
  );

  for (genvar l = 0; l < 16; l++) begin : g_arrived
    assign arrived_data[8*l +: 8] = delay_head[1][21] ? {arrived_bad[l], 3'd0, arrived_digits[4*l +: 4]}
                                                      : read_data[8*l +: 8];
  end

  // word queue, sized for every item in flight
  // Lane columns are written as the read leaves and the data as it returns, so only the small head
  // part waits in the delay stages. The head part of the oldest entry is also held in its own register,
  // so the compactor's counts start from flops and not from the read select.
  assign issue_head = {issue_item[85:67], issue_item[2:0]};

  for (genvar k = 0; k < Depth; k++) begin : g_queue
    always_ff @(posedge clk) begin
      if (issue_leaving && queue_allocate[k]) begin
        queue_lanes[k] <= issue_item[66:3];
      end
      if (delay_valid[1] && queue_write[k]) begin
        queue_data[k] <= arrived_data;
        queue_heads[k] <= delay_head[1];
      end
    end
  end

  always_comb begin
    following_head = '0;
    for (int k = 0; k < Depth; k++) begin
      following_head = following_head | ({22{queue_read[(k + Depth - 1) % Depth]}} & queue_heads[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      head_item <= queue_count == 3'd1 ? delay_head[1] : following_head;
    end else if (queue_count == 3'd0) begin
      head_item <= delay_head[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= Depth'(1);
      queue_allocate <= Depth'(1);
      queue_write <= Depth'(1);
      queue_count <= '0;
    end else begin
      if (issue_leaving) begin
        queue_allocate <= {queue_allocate[Depth-2:0], queue_allocate[Depth-1]};
      end
      if (delay_valid[1]) begin
        queue_write <= {queue_write[Depth-2:0], queue_write[Depth-1]};
      end
      if (queue_pop) begin
        queue_read <= {queue_read[Depth-2:0], queue_read[Depth-1]};
      end
      queue_count <= queue_count + {2'd0, delay_valid[1]} - {2'd0, queue_pop};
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
  assign outstanding = {3'd0, issue_valid} + {3'd0, delay_valid[0]} + {3'd0, delay_valid[1]}
                     + {1'd0, queue_count};
  assign space = outstanding < 4'(Depth);

  // compaction of kept bytes
  lfx_byte_compactor u_compactor (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (queue_count != 3'd0),
    .in_data       (head_data),
    .in_item       ({head_item[21:3], head_lanes, head_item[2:0]}),
    .in_ready      (queue_pop_ready),
    .out_valid     (item_valid),
    .out_consume   (item_consume),
    .out_data      (item_data),
    .out_columns   (item_columns),
    .out_starts    (item_starts),
    .out_count     (item_count),
    .out_mask      (item_mask),
    .next_loading    (item_loading),
    .next_start_lane (item_start_lane),
    .next_high_lane  (item_next_high),
    .next_empty      (item_next_empty),
    .next_hex        (item_next_hex),
    .out_high_lane (item_high_lane),
    .out_flags     (item_flags)
  );

  assign queue_pop = queue_pop_ready && queue_count != 3'd0;

  // integer fields
  assign item_integer = item_flags[5];

  lfx_digit_reader u_digits (
    .clk                 (clk),
    .rst_n               (rst_n),
    .item_valid          (item_valid && item_integer),
    .item_data           (item_data[120:0]),
    .item_mask           (item_mask),
    .item_loading        (item_loading),
    .item_start_lane     (item_start_lane),
    .item_high_lane      (item_high_lane),
    .next_high_lane      (item_next_high),
    .next_empty          (item_next_empty),
    .next_hex            (item_next_hex),
    .item_column         (item_columns[2:0]),
    .item_hex            (item_flags[4]),
    .item_last           (item_flags[3]),
    .item_record_flags   (item_flags[2:0]),
    .item_consume        (digit_consume),
    .result_pending      (result_pending),
    .result_valid        (result_valid),
    .result_accept       (result_accept),
    .result_value        (result_value),
    .result_count        (result_count),
    .result_column       (result_column),
    .result_record_flags (result_record_flags),
    .result_convert      (result_convert)
  );

  // a converted value goes ahead of the bytes behind it
  assign pack_valid = result_valid || (item_valid && !item_integer && !result_pending);
  assign pack_data = result_valid ? {64'd0, result_value} : item_data;
  assign pack_columns = result_valid ? {16{result_column}} : item_columns;
  assign pack_starts = result_valid ? 16'd1 : item_starts;
  assign pack_count = result_valid ? result_count : item_count;
  assign pack_record_flags = result_valid ? result_record_flags : item_flags[2:0];
  assign pack_convert = result_valid && result_convert;
  assign result_accept = result_valid && pack_accept;

  // string items are accepted from the packer's state directly, to keep the result select off the consume chain
  assign item_emits = item_count > pack_room || item_flags[2];
  assign item_accept = item_valid && !result_pending && (item_emits ? pack_emit_ready : pack_fill_ready);
  assign item_consume = item_integer ? digit_consume : item_accept;

  lfx_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (pack_valid),
    .in_data       (pack_data),
    .in_columns    (pack_columns),
    .in_starts     (pack_starts),
    .in_count      (pack_count),
    .in_last       (pack_record_flags[2]),
    .in_overlong   (pack_record_flags[1]),
    .in_tlast      (pack_record_flags[0]),
    .in_convert    (pack_convert),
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

  assign idle = !plan_busy && !fetch_busy && !delay_valid[0] && !delay_valid[1]
             && queue_count == 3'd0 && !item_valid && !result_pending && pack_idle;

endmodule
