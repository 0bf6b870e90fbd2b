module lfx_fetch_lane #(
  parameter logic LANE = 1'b0,
  parameter int   DEPTH = 16,
  parameter int   FLIGHT = 12,
  parameter int   RESULTS = 4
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

  localparam int QW = $clog2(DEPTH + 1);
  localparam int FW = $clog2(FLIGHT + 1);
  localparam int OW = $clog2(DEPTH + FLIGHT + 4);
  localparam int VW = $clog2(RESULTS + 3);

  // the return tag holds the flight entry in four bits
  if (FLIGHT > 16) begin : g_flight_check
    $error("FLIGHT must fit the 4-bit return tag");
  end

  logic         space;
  logic         issue_valid;
  logic         issue_read;
  logic [2:0]   issue_tile;
  logic [7:0]   issue_address;
  logic         issue_leaving;
  logic [106:0] issue_item;
  logic         issue_queue;
  logic         issue_digits;
  logic         issue_hex;
  logic         issue_digits_last;
  logic [3:0]   issue_end_lane;
  logic         issue_release;
  logic         spare_valid;
  logic         spare_queue;
  logic         spare_digits;
  logic         spare_digits_last;
  logic         fetch_busy;

  logic [43:0]  issue_head;
  logic [FLIGHT-1:0] flight_push;
  logic [FLIGHT-1:0] flight_pop;
  logic [FLIGHT-1:0] flight_filled;
  logic [FLIGHT-1:0] flight_queue;
  logic [FLIGHT-1:0] flight_digits;
  logic [FLIGHT-1:0] flight_hex;
  logic [FLIGHT-1:0] flight_digits_last;
  logic [3:0]   flight_end_lane [FLIGHT];
  logic [43:0]  flight_head [FLIGHT];
  logic [127:0] flight_data [FLIGHT];
  logic [FW-1:0] flight_count;
  logic         flight_leaving;
  logic         flight_front_filled;
  logic         flight_front_digits;
  logic         arrive_valid;
  logic         arrive_queue;
  logic         arrive_digits;
  logic         arrive_hex;
  logic         arrive_digits_last;
  logic [3:0]   arrive_end_lane;
  logic [43:0]  arrive_head;
  logic [127:0] read_data;

  logic [63:0]  queue_lanes [DEPTH];
  logic [127:0] queue_data [DEPTH];
  logic [43:0]  queue_heads [DEPTH];
  logic [DEPTH-1:0] queue_read;
  logic [DEPTH-1:0] queue_allocate;
  logic [DEPTH-1:0] queue_write;
  logic [43:0]  following_head;
  logic [43:0]  head_item;
  logic [63:0]  head_lanes;
  logic [127:0] head_data;
  logic [QW-1:0] queue_count;
  logic         queue_written;
  logic [OW-1:0] outstanding;
  logic         value_space;
  logic [VW-1:0] fields_issued;
  logic [VW-1:0] fields_pending;
  logic         converter_idle;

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
    .value_space        (value_space),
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
    .issue_hex          (issue_hex),
    .issue_digits_last  (issue_digits_last),
    .issue_end_lane     (issue_end_lane),
    .issue_release      (issue_release),
    .spare_valid        (spare_valid),
    .spare_queue        (spare_queue),
    .spare_digits       (spare_digits),
    .spare_digits_last  (spare_digits_last),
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
    for (int k = 0; k < FLIGHT; k++) begin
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
  assign flight_leaving = flight_count != '0 && flight_front_filled;

  for (genvar k = 0; k < FLIGHT; k++) begin : g_flight
    logic west_hit;
    logic east_hit;

    assign west_hit = west_valid && west_return[132:128] == {LANE, 4'(k)};
    assign east_hit = east_valid && east_return[132:128] == {LANE, 4'(k)};

    always_ff @(posedge clk) begin
      if (issue_leaving && flight_push[k]) begin
        flight_head[k] <= issue_head;
        flight_queue[k] <= issue_queue;
        flight_digits[k] <= issue_digits;
        flight_hex[k] <= issue_hex;
        flight_digits_last[k] <= issue_digits_last;
        flight_end_lane[k] <= issue_end_lane;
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
      flight_push <= FLIGHT'(1);
      flight_pop <= FLIGHT'(1);
      flight_count <= '0;
    end else begin
      if (issue_leaving) begin
        flight_push <= {flight_push[FLIGHT-2:0], flight_push[FLIGHT-1]};
      end
      if (flight_leaving) begin
        flight_pop <= {flight_pop[FLIGHT-2:0], flight_pop[FLIGHT-1]};
      end
      flight_count <= flight_count + FW'(issue_leaving) - FW'(flight_leaving);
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
      arrive_hex <= |(flight_pop & flight_hex);
      arrive_digits_last <= |(flight_pop & flight_digits_last);
      for (int k = 0; k < FLIGHT; k++) begin
        if (flight_pop[k]) begin
          arrive_head <= flight_head[k];
          arrive_end_lane <= flight_end_lane[k];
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
  for (genvar k = 0; k < DEPTH; k++) begin : g_queue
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
    for (int k = 0; k < DEPTH; k++) begin
      following_head = following_head | ({44{queue_read[(k + DEPTH - 1) % DEPTH]}} & queue_heads[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop) begin
      head_item <= queue_count == QW'(1) ? arrive_head : following_head;
    end else if (queue_count == '0) begin
      head_item <= arrive_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= DEPTH'(1);
      queue_allocate <= DEPTH'(1);
      queue_write <= DEPTH'(1);
      queue_count <= '0;
    end else begin
      if (issue_leaving && issue_queue) begin
        queue_allocate <= {queue_allocate[DEPTH-2:0], queue_allocate[DEPTH-1]};
      end
      if (queue_written) begin
        queue_write <= {queue_write[DEPTH-2:0], queue_write[DEPTH-1]};
      end
      if (out_pop) begin
        queue_read <= {queue_read[DEPTH-2:0], queue_read[DEPTH-1]};
      end
      queue_count <= queue_count + QW'(queue_written) - QW'(out_pop);
    end
  end

  always_comb begin
    head_lanes = '0;
    head_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_lanes = head_lanes | ({64{queue_read[k]}} & queue_lanes[k]);
      head_data = head_data | ({128{queue_read[k]}} & queue_data[k]);
    end
  end

  assign out_valid = queue_count != '0;
  assign out_data = head_data;
  assign out_item = {head_item[42:3], head_lanes, head_item[2:0]};
  assign out_line_end = head_item[43];

  // the count leaves out this cycle's pop, to keep the ready chain off the fetcher
  assign outstanding = OW'(issue_valid && issue_queue) + OW'(spare_valid && spare_queue)
                     + OW'(flight_count) + OW'(queue_written) + OW'(queue_count);
  assign space = outstanding < OW'(DEPTH) && flight_count < FW'(FLIGHT - 1);

  // Integer digits go to the converter as they arrive, beside the word queue. Each field's value keeps
  // a place in the converter's results from the issue of its last word until the compactor takes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fields_issued <= '0;
    end else begin
      fields_issued <= fields_issued + VW'(issue_leaving && issue_digits && issue_digits_last) - VW'(value_accept);
    end
  end

  assign fields_pending = fields_issued + VW'(issue_valid && issue_digits && issue_digits_last)
                        + VW'(spare_valid && spare_digits && spare_digits_last);
  assign value_space = fields_pending < VW'(RESULTS);

  lfx_value_converter #(
    .RESULTS (RESULTS)
  ) u_converter (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (arrive_valid && arrive_digits),
    .in_word        (read_data),
    .in_mask        (arrive_head[34:19]),
    .in_hex         (arrive_hex),
    .in_last        (arrive_digits_last),
    .in_end_lane    (arrive_end_lane),
    .result_valid   (value_valid),
    .result_accept  (value_accept),
    .result_value   (value_data),
    .result_count   (value_count),
    .result_convert (value_convert),
    .idle           (converter_idle)
  );

  assign idle = !fetch_busy && flight_count == '0 && !arrive_valid && queue_count == '0 && converter_idle;

  // every count stays within its queue, the sum of them within the width of outstanding, and every
  // returned tag of this lane names a flight entry
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(west_valid && west_return[132] == LANE && 32'(west_return[131:128]) >= FLIGHT))
        else $error("west return tag beyond the flight queue");
      assert (!(east_valid && east_return[132] == LANE && 32'(east_return[131:128]) >= FLIGHT))
        else $error("east return tag beyond the flight queue");
      assert (32'(queue_count) <= DEPTH && 32'(flight_count) <= FLIGHT)
        else $error("lane queue count out of range");
      assert (32'(flight_count) + 32'(queue_count) + 3 < 2 ** OW)
        else $error("lane outstanding count too narrow");
      assert (32'(fields_issued) <= RESULTS)
        else $error("value results out of range");
    end
  end

endmodule
