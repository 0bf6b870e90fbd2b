module lfx_crossbar #(
  parameter int PORT_DEPTH = 8
) (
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
  input  logic [7:0]    head_released,
  output logic          request_west_valid,
  output logic [16:0]   request_west,
  input  logic          credit_west,
  output logic          request_east_valid,
  output logic [16:0]   request_east,
  input  logic          credit_east,
  input  logic          return_west_valid,
  input  logic [132:0]  return_west,
  input  logic          return_east_valid,
  input  logic [132:0]  return_east,
  output logic [127:0]  m_axis_tdata,
  output logic [15:0]   m_axis_tkeep,
  output logic          m_axis_tlast,
  output logic [71:0]   m_axis_tuser,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          record_done,
  output logic          idle
);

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
  logic [7:0]   pass_end_word;
  logic         pass_no_words;
  logic         pass_direct;

  logic         plan_lane;
  logic         out_lane;
  logic [1:0]   lane_take;
  logic [1:0]   lane_request;
  logic [1:0]   lane_sent;
  logic [1:0]   lane_east;
  logic [1:0]   lane_buffer [2];
  logic [7:0]   lane_address [2];
  logic [1:0]   lane_word;
  logic [1:0]   lane_release;
  logic [4:0]   lane_tag [2];
  logic [1:0]   lane_granted;
  logic [16:0]  lane_sending [2];
  logic [1:0]   credit_ok;
  logic [$clog2(PORT_DEPTH):0] credits [2];
  logic         send_west;
  logic         send_east;
  logic [1:0]   lane_valid;
  logic [1:0]   lane_pop;
  logic [127:0] lane_data [2];
  logic [106:0] lane_item [2];
  logic [1:0]   lane_line_end;
  logic [1:0]   lane_value_valid;
  logic [63:0]  lane_value_data [2];
  logic [4:0]   lane_value_count [2];
  logic [1:0]   lane_value_convert;
  logic [1:0]   lane_idle;

  logic         queue_valid;
  logic         queue_pop;
  logic         queue_pop_ready;
  logic         value_valid;
  logic [63:0]  value_data;
  logic [4:0]   value_count;
  logic         value_convert;
  logic         value_accept;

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
  logic         compact_idle;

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
    .line_release       (head_released),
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
    .pass_end_word      (pass_end_word),
    .pass_no_words      (pass_no_words),
    .pass_direct        (pass_direct)
  );

  // Lines go to the two fetch lanes in turn, so that two lines from two buffers are read at once.
  // Their records leave in the same turn.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_lane <= 1'b0;
      out_lane <= 1'b0;
    end else begin
      if (plan_take) begin
        plan_lane <= !plan_lane;
      end
      if (queue_pop && lane_line_end[out_lane]) begin
        out_lane <= !out_lane;
      end
    end
  end

  assign plan_take = |lane_take;

  // While both lanes are active, the lane that takes the next plan holds the older line. Its request
  // goes first when both want the same group's port.
  assign lane_sent[0] = lane_request[0] && !(plan_lane && lane_request[1] && lane_east[1] == lane_east[0]);
  assign lane_sent[1] = lane_request[1] && !(!plan_lane && lane_request[0] && lane_east[0] == lane_east[1]);

  for (genvar i = 0; i < 2; i++) begin : g_lane
    assign lane_granted[i] = lane_sent[i] && credit_ok[lane_east[i]];
    assign lane_sending[i] = {lane_buffer[i], lane_address[i], lane_word[i], lane_release[i], lane_tag[i]};
    assign lane_pop[i] = queue_pop && out_lane == 1'(i);

    // The west group's read loop is 13 cycles, so the flight queue lets 13 items be in flight and the
    // lane still reads one word a cycle.
    lfx_fetch_lane #(
      .LANE   (1'(i)),
      .DEPTH  (16),
      .FLIGHT (14)
    ) u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .plan_ready         (plan_ready && plan_lane == 1'(i)),
      .plan_take          (lane_take[i]),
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
      .read_request       (lane_request[i]),
      .read_east          (lane_east[i]),
      .read_buffer        (lane_buffer[i]),
      .read_address       (lane_address[i]),
      .read_word          (lane_word[i]),
      .read_release       (lane_release[i]),
      .read_tag           (lane_tag[i]),
      .read_granted       (lane_granted[i]),
      .west_valid         (return_west_valid),
      .west_return        (return_west),
      .east_valid         (return_east_valid),
      .east_return        (return_east),
      .out_valid          (lane_valid[i]),
      .out_pop            (lane_pop[i]),
      .out_data           (lane_data[i]),
      .out_item           (lane_item[i]),
      .out_line_end       (lane_line_end[i]),
      .value_valid        (lane_value_valid[i]),
      .value_data         (lane_value_data[i]),
      .value_count        (lane_value_count[i]),
      .value_convert      (lane_value_convert[i]),
      .value_accept       (value_accept && out_lane == 1'(i)),
      .idle               (lane_idle[i])
    );
  end

  // Requests to each group read port are registered here, and a request is sent only against a credit
  // for a place in the port's queue, so no grant comes back from the buffers.
  assign send_west = (lane_granted[0] && !lane_east[0]) || (lane_granted[1] && !lane_east[1]);
  assign send_east = (lane_granted[0] && lane_east[0]) || (lane_granted[1] && lane_east[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_west_valid <= 1'b0;
      request_east_valid <= 1'b0;
      credits[0] <= ($clog2(PORT_DEPTH)+1)'(PORT_DEPTH);
      credits[1] <= ($clog2(PORT_DEPTH)+1)'(PORT_DEPTH);
    end else begin
      request_west_valid <= send_west;
      request_east_valid <= send_east;
      credits[0] <= credits[0] - {$clog2(PORT_DEPTH)'(0), send_west} + {$clog2(PORT_DEPTH)'(0), credit_west};
      credits[1] <= credits[1] - {$clog2(PORT_DEPTH)'(0), send_east} + {$clog2(PORT_DEPTH)'(0), credit_east};
    end
  end

  assign credit_ok[0] = credits[0] != '0;
  assign credit_ok[1] = credits[1] != '0;

  always_ff @(posedge clk) begin
    if (send_west) begin
      request_west <= (lane_granted[1] && !lane_east[1]) ? lane_sending[1] : lane_sending[0];
    end
    if (send_east) begin
      request_east <= (lane_granted[1] && lane_east[1]) ? lane_sending[1] : lane_sending[0];
    end
  end

  // the lane of the oldest record feeds the compactor
  assign queue_valid = lane_valid[out_lane];
  assign value_valid = lane_value_valid[out_lane];
  assign value_data = lane_value_data[out_lane];
  assign value_count = lane_value_count[out_lane];
  assign value_convert = lane_value_convert[out_lane];

  // compaction of kept bytes, with each integer value in place of its digits
  lfx_byte_compactor u_compactor (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (queue_valid),
    .in_data       (lane_data[out_lane]),
    .in_item       (lane_item[out_lane]),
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
    .out_flags     (item_flags),
    .idle          (compact_idle)
  );

  assign queue_pop = queue_pop_ready && queue_valid;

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

  assign idle = !plan_busy && &lane_idle && compact_idle && pack_idle && !request_west_valid && !request_east_valid
             && credits[0] == ($clog2(PORT_DEPTH)+1)'(PORT_DEPTH) && credits[1] == ($clog2(PORT_DEPTH)+1)'(PORT_DEPTH);

endmodule
