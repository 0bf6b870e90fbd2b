module lfx_distributor #(
  parameter int               TILES = 8,
  parameter logic [TILES-1:0] FAR = 8'hcc,
  parameter int               NEAR_QUEUE = 6,
  parameter int               FAR_QUEUE = 8,
  parameter int               ORDER = 128
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                enable,

  input  logic [127:0]        s_axis_tdata,
  input  logic [15:0]         s_axis_tkeep,
  input  logic                s_axis_tlast,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,

  input  logic [9*TILES-1:0]  free_at,
  input  logic [9*TILES-1:0]  stream_at,
  input  logic [TILES-1:0]    wr_credit,
  output logic                send_valid,
  output logic [2:0]          send_tile,
  output logic                send_word,
  output logic                send_first,
  output logic                send_chunk,
  output logic                send_end,
  output logic [11:0]         send_length,
  output logic [3:0]          send_flags,
  output logic [127:0]        send_data,

  output logic                push,
  output logic [2:0]          push_tile,
  output logic                push_chunk,
  input  logic                order_popped,

  output logic                idle
);

  localparam int ENTRY = 3 + 4 + 128 + 12 + 4;
  localparam int OW = $clog2(ORDER + 1);

  // input register
  logic         input_space;
  logic         input_valid;
  logic [145:0] input_entry;
  logic         input_pop;
  logic         ready;
  logic         ready_stopping;

  lfx_skid_buffer #(
    .WIDTH (146)
  ) u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (s_axis_tvalid && ready),
    .push_data  ({ready_stopping, s_axis_tlast, s_axis_tkeep, s_axis_tdata}),
    .space      (input_space),
    .pop        (input_pop),
    .head_valid (input_valid),
    .head_data  (input_entry)
  );

  // packing of partial beats
  logic         packed_space;
  logic         packed_push;
  logic [127:0] packed_data;
  logic [15:0]  packed_newline;
  logic [4:0]   packed_count;
  logic         packed_last;

  lfx_byte_packer u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (input_valid),
    .in_data     (input_entry[127:0]),
    .in_keep     (input_entry[143:128]),
    .in_last     (input_entry[144]),
    .in_pop      (input_pop),
    .out_space   (packed_space),
    .out_push    (packed_push),
    .out_data    (packed_data),
    .out_newline (packed_newline),
    .out_count   (packed_count),
    .out_last    (packed_last)
  );

  logic         beat_valid;
  logic [149:0] beat_entry;
  logic [127:0] beat_data;
  logic [15:0]  beat_newline;
  logic [4:0]   beat_count;
  logic         beat_last;
  logic         beat_pop;

  lfx_skid_buffer #(
    .WIDTH (150)
  ) u_beat (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (packed_push),
    .push_data  ({packed_last, packed_count, packed_newline, packed_data}),
    .space      (packed_space),
    .pop        (beat_pop),
    .head_valid (beat_valid),
    .head_data  (beat_entry)
  );

  assign beat_data = beat_entry[127:0];
  assign beat_newline = beat_entry[143:128];
  assign beat_count = beat_entry[148:144];
  assign beat_last = beat_entry[149];

  // segment state: a line or a chunk of an overlong line
  logic [3:0]   seg_start;
  logic         seg_in_beat;
  logic [7:0]   seg_words;
  logic         seg_chunk;
  logic         seg_tiled;
  logic [2:0]   seg_tile;
  logic [127:0] prev_data;

  logic [3:0]   scan_from;
  logic [15:0]  newline_ahead;
  logic         newline_found;
  logic [3:0]   newline_pos;
  logic         newline_more;
  logic [4:0]   end_pos;
  logic [4:0]   prev_bytes;
  logic         has_bytes;
  logic         line_end;
  logic         tlast_end;
  logic         seg_full;
  logic         seg_near;
  logic [4:0]   complete_pos;
  logic         complete;
  logic         split;
  logic [4:0]   final_bytes;
  logic         boundary;
  logic         beat_short;

  // a short word that is not last carries a line end ahead of later bytes, and comes again once full
  assign beat_short = !beat_last && !beat_count[4];

  assign scan_from = seg_in_beat ? seg_start : 4'd0;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      newline_ahead[lane] = beat_newline[lane] && (4'(lane) >= scan_from);
    end
  end

  always_comb begin
    newline_pos = 4'd0;
    for (int lane = 15; lane >= 0; lane--) begin
      if (newline_ahead[lane]) begin
        newline_pos = 4'(lane);
      end
    end
  end

  assign newline_found = |newline_ahead;
  assign newline_more = |(newline_ahead & (newline_ahead - 16'd1));
  assign end_pos = newline_found ? {1'b0, newline_pos} : beat_count;
  assign prev_bytes = (!seg_in_beat && (seg_start != 4'd0)) ? (5'd16 - {1'b0, seg_start}) : 5'd0;
  assign has_bytes = (seg_words != 8'd0) || (prev_bytes != 5'd0);
  assign line_end = newline_found || (beat_last && (has_bytes || seg_chunk || (beat_count > {1'b0, scan_from})));
  assign tlast_end = !newline_found;
  assign seg_full = !seg_in_beat && (seg_words == 8'd128);
  assign seg_near = !seg_in_beat && (seg_words == 8'd127) && (seg_start != 4'd0);
  assign complete_pos = (seg_start == 4'd0) ? 5'd16 : {1'b0, seg_start};
  assign complete = !seg_in_beat && !seg_full && (end_pos >= complete_pos);
  assign final_bytes = prev_bytes + end_pos - {1'b0, scan_from};
  assign boundary = !seg_chunk && (seg_words == 8'd0) && (seg_in_beat || (seg_start == 4'd0));

  // The 2049th byte of a segment that is not its newline starts a chunk.
  // The cut falls on a word boundary, so the chunk keeps the rotation.
  always_comb begin
    if (seg_full) begin
      split = (beat_count != 5'd0) && !(newline_found && (newline_pos == 4'd0));
    end else begin
      split = seg_near && complete && (end_pos > {1'b0, seg_start});
    end
  end

  // one step: at most one word, one segment end and one line end
  logic         step_word;
  logic         step_end;
  logic         step_hold;
  logic         after_end;
  logic         next_in_beat;
  logic [3:0]   next_start;
  logic [7:0]   next_words;
  logic         next_chunk;

  always_comb begin
    step_word = 1'b0;
    step_end = 1'b0;
    step_hold = 1'b0;
    after_end = 1'b0;
    next_in_beat = seg_in_beat;
    next_start = seg_start;
    next_words = seg_words;
    next_chunk = seg_chunk;
    if (split) begin
      step_word = !seg_full;
      step_end = 1'b1;
      step_hold = 1'b1;
      next_in_beat = !seg_full;
      next_words = 8'd0;
      next_chunk = 1'b1;
    end else if (complete) begin
      step_word = 1'b1;
      next_words = seg_words + 8'd1;
      if (line_end && (end_pos == complete_pos)) begin
        step_end = 1'b1;
        after_end = 1'b1;
      end else if (line_end) begin
        step_hold = 1'b1;
        next_in_beat = 1'b1;
      end else begin
        next_in_beat = 1'b0;
      end
    end else if (line_end) begin
      step_word = final_bytes != 5'd0;
      step_end = 1'b1;
      after_end = 1'b1;
    end else begin
      next_in_beat = beat_short && seg_in_beat;
      if (beat_last) begin
        next_start = 4'd0;
      end
    end
    if (after_end) begin
      next_words = 8'd0;
      next_chunk = 1'b0;
      if (tlast_end || (newline_pos == 4'd15)) begin
        next_in_beat = 1'b0;
        next_start = 4'd0;
      end else if (newline_more || (beat_last && (beat_count > ({1'b0, newline_pos} + 5'd1)))) begin
        step_hold = 1'b1;
        next_in_beat = 1'b1;
        next_start = newline_pos + 4'd1;
      end else if (beat_last) begin
        next_in_beat = 1'b0;
        next_start = 4'd0;
      end else if (beat_short) begin
        next_in_beat = 1'b1;
        next_start = newline_pos + 4'd1;
      end else if (!enable) begin
        step_hold = 1'b1;
        next_in_beat = 1'b1;
        next_start = newline_pos + 4'd1;
      end else begin
        next_in_beat = 1'b0;
        next_start = newline_pos + 4'd1;
      end
    end
  end

  // Word of the segment that completes in this beat. Each quarter of the
  // funnel has its own copy of the segment start, because one copy cannot
  // drive all 128 shifter columns in time.
  logic [3:0]   funnel_start [4];
  logic [3:0]   funnel_low;
  logic [127:0] low_data;
  logic [255:0] shifted [4];
  logic [127:0] funnel;

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      low_data[32*quarter +: 32] = funnel_low[quarter] ? beat_data[32*quarter +: 32] : prev_data[32*quarter +: 32];
    end
  end

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      shifted[quarter] = {beat_data, low_data} >> {funnel_start[quarter], 3'b000};
      funnel[32*quarter +: 32] = shifted[quarter][32*quarter +: 32];
    end
  end

  logic [11:0] step_length;
  logic [3:0]  step_flags;

  assign step_length = split ? 12'd2048 : ({seg_words, 4'b0000} + {7'd0, final_bytes});
  assign step_flags = {!split && tlast_end, seg_chunk && !split, seg_chunk, split && !seg_chunk};

  // tile choice and output queue
  logic             choice_valid;
  logic [2:0]       choice_tile;
  logic             emit;
  logic             step_go;
  logic [2:0]       step_tile;
  logic             step_open;
  logic [TILES-1:0] step_onehot;
  logic             out_space;
  logic             out_valid;
  logic [ENTRY-1:0] out_entry;
  logic             out_pop;
  logic [2:0]       out_tile;

  // The chunks of one overlong line go to the tiles after its head in strict rotation, so that no
  // tile collects the whole line. Every other segment takes the chooser's tile.
  logic [2:0]       rotation_tile;
  logic             rotation;

  assign rotation = seg_chunk && !seg_tiled;
  assign emit = step_word || step_end;
  assign step_tile = seg_tiled ? seg_tile : (rotation ? rotation_tile : choice_tile);
  assign step_open = !seg_tiled;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      step_onehot[tile] = step_go && emit && (step_tile == 3'(tile));
    end
  end

  // Ring words of each buffer, counted here as they are sent: two result
  // words when a line opens and one for each data word. The buffer returns
  // its free pointer and its streamer's place, registered at both ends and
  // once more in the middle of the die for the far group. The flags take
  // one more register, so they keep three words for the step before.
  logic [8:0]       write_at [TILES];
  logic [8:0]       free_seen [TILES];
  logic [8:0]       stream_seen [TILES];
  logic [TILES-1:0] can_word;
  logic [TILES-1:0] can_open;
  logic [9*TILES-1:0] load;

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      free_seen[tile] <= free_at[9*tile +: 9];
      stream_seen[tile] <= stream_at[9*tile +: 9];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tile = 0; tile < TILES; tile++) begin
        write_at[tile] <= 9'd0;
      end
      can_word <= '0;
      can_open <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (step_onehot[tile]) begin
          write_at[tile] <= write_at[tile] + (step_open ? 9'd2 : 9'd0) + {8'd0, step_word};
        end
        can_word[tile] <= 9'(write_at[tile] - free_seen[tile]) <= 9'd252;
        can_open[tile] <= 9'(write_at[tile] - free_seen[tile]) <= 9'd250;
      end
    end
  end

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      load[9*tile +: 9] = write_at[tile] - stream_seen[tile];
    end
  end

  // Order queue entries, counted here as pushed and freed as pops return
  // through the die's middle stage. The flag is a cycle late, so it keeps
  // one entry for the push before.
  logic [OW-1:0] order_count;
  logic          order_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
      order_room <= 1'b0;
    end else begin
      order_count <= order_count + OW'(step_go && emit && step_open) - OW'(order_popped);
      order_room <= order_count <= OW'(ORDER - 2);
    end
  end

  logic ring_ok;

  assign ring_ok = seg_tiled ? (!step_word || can_word[seg_tile]) : (can_open[step_tile] && order_room);

  // Line ends taken from the input register and not yet reached by the segment logic. Once ENABLE is
  // clear, a line still open at the input runs to its end, and the bytes of that last beat after the end
  // are held: their line ends wait in held_ends until ENABLE is set again.
  logic [15:0]  input_newline;
  logic [4:0]   input_newlines;
  logic         input_bytes;
  logic         input_tail;
  logic         input_open;
  logic [4:0]   input_ends;
  logic         input_stop;
  logic         open_line;
  logic         stop_taken;
  logic         enabled_since;
  logic         input_open_line;
  logic [6:0]   lines_ahead;
  logic [6:0]   lines_added;
  logic [6:0]   lines_next;
  logic [4:0]   held_ends;
  logic         stopped;

  always_comb begin
    input_newlines = 5'd0;
    input_tail = 1'b0;
    for (int lane = 0; lane < 16; lane++) begin
      input_newline[lane] = input_entry[128 + lane] && (input_entry[8*lane +: 8] == 8'h0a);
      input_newlines = input_newlines + 5'(input_newline[lane]);
    end
    for (int lane = 0; lane < 16; lane++) begin
      if (input_entry[128 + lane]) begin
        input_tail = !input_newline[lane];
      end
    end
  end

  assign input_bytes = input_entry[128];
  assign input_open = (input_newlines != 5'd0) ? input_tail : (open_line || input_bytes);
  assign input_ends = input_newlines + 5'(input_entry[144] && input_open);
  assign input_stop = input_entry[145] && !enable && !enabled_since && !stop_taken && (input_ends != 5'd0);

  always_comb begin
    lines_added = 7'd0;
    if (input_pop) begin
      lines_added = input_stop ? 7'd1 : 7'(input_ends);
    end
    if (enable) begin
      lines_added = lines_added + 7'(held_ends);
    end
    lines_next = lines_ahead + lines_added;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_line <= 1'b0;
      stop_taken <= 1'b0;
      enabled_since <= 1'b0;
      held_ends <= 5'd0;
      lines_ahead <= 7'd0;
    end else begin
      if (input_pop) begin
        open_line <= !input_entry[144] && input_open;
      end
      // A beat taken after a write of 0 that is still in the input register when ENABLE is set again
      // is an ordinary beat. The input register is empty whenever such a beat is taken.
      if (enable) begin
        enabled_since <= 1'b1;
      end else if (!input_valid) begin
        enabled_since <= 1'b0;
      end
      if (enable) begin
        stop_taken <= 1'b0;
        held_ends <= 5'd0;
      end else if (input_pop && input_stop) begin
        stop_taken <= 1'b1;
        held_ends <= input_ends - 5'd1;
      end
      lines_ahead <= (step_go && after_end) ? lines_next - 7'd1 : lines_next;
    end
  end

  assign input_open_line = open_line && !stop_taken;
  assign stopped = !enable && !input_valid && !input_open_line && (lines_ahead == 7'd0);

  // A segment starts only while running, and waits for a tile, ring words and queue space.
  assign step_go = beat_valid && !(boundary && stopped) && !(emit && !out_space) && !(emit && !seg_tiled && !rotation && !choice_valid)
                   && !(emit && !ring_ok);
  assign beat_pop = step_go && !step_hold;

  lfx_tile_chooser #(
    .TILES (TILES)
  ) u_chooser (
    .clk          (clk),
    .rst_n        (rst_n),
    .room         (can_open),
    .load         (load),
    .written      (step_onehot),
    .take         (step_go && emit && step_open),
    .take_tile    (step_tile),
    .choice_valid (choice_valid),
    .choice_tile  (choice_tile)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation_tile <= 3'd0;
    end else if (step_go && emit && step_open) begin
      rotation_tile <= step_tile + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_start <= 4'd0;
      seg_in_beat <= 1'b0;
      seg_words <= 8'd0;
      seg_chunk <= 1'b0;
      seg_tiled <= 1'b0;
      seg_tile <= 3'd0;
    end else if (step_go) begin
      seg_start <= next_start;
      seg_in_beat <= next_in_beat;
      seg_words <= next_words;
      seg_chunk <= next_chunk;
      if (step_end) begin
        seg_tiled <= 1'b0;
      end else if (emit) begin
        seg_tiled <= 1'b1;
        seg_tile <= step_tile;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        funnel_start[quarter] <= 4'd0;
        funnel_low[quarter] <= 1'b1;
      end
    end else if (step_go) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        funnel_start[quarter] <= next_start;
        funnel_low[quarter] <= next_in_beat || (next_start == 4'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      prev_data <= beat_data;
    end
  end

  lfx_skid_buffer #(
    .WIDTH (ENTRY)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (step_go && emit),
    .push_data  ({step_tile, step_word, step_open, seg_chunk, step_end, funnel, step_length, step_flags}),
    .space      (out_space),
    .pop        (out_pop),
    .head_valid (out_valid),
    .head_data  (out_entry)
  );

  // Every entry goes to its buffer's write queue against a credit, which
  // the buffer returns as the entry leaves its queue.
  // A flag beside each count says whether it is nonzero, and both next values are formed ahead of
  // the pop, so the pop that the head's tile selects reaches the counts through a mux alone.
  logic [3:0]       credit [TILES];
  logic [TILES-1:0] credit_left;
  logic [TILES-1:0] credit_home;
  logic [TILES-1:0] credit_take;

  assign out_tile = out_entry[ENTRY-1 -: 3];
  assign out_pop = out_valid && credit_left[out_tile];

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      credit_take[tile] = out_pop && (out_tile == 3'(tile));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tile = 0; tile < TILES; tile++) begin
        credit[tile] <= FAR[tile] ? 4'(FAR_QUEUE) : 4'(NEAR_QUEUE);
        credit_left[tile] <= 1'b1;
      end
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (credit_take[tile] && !wr_credit[tile]) begin
          credit[tile] <= credit[tile] - 4'd1;
          credit_left[tile] <= credit[tile] != 4'd1;
        end else if (wr_credit[tile] && !credit_take[tile]) begin
          credit[tile] <= credit[tile] + 4'd1;
          credit_left[tile] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      credit_home[tile] = credit[tile] == (FAR[tile] ? 4'(FAR_QUEUE) : 4'(NEAR_QUEUE));
    end
  end

  // send register at the west end, shared by all buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= out_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop) begin
      {send_tile, send_word, send_first, send_chunk, send_end, send_data, send_length, send_flags} <= out_entry;
    end
  end

  // order queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
      push_tile <= 3'd0;
      push_chunk <= 1'b0;
    end else begin
      push <= step_go && emit && step_open;
      push_tile <= step_tile;
      push_chunk <= seg_chunk;
    end
  end

  // Beats are taken while enabled. Once disabled, an open line takes one beat at a time until its end,
  // and with no line open the input stops at once.
  logic ready_if_idle;
  logic ready_if_valid;

  // s_axis_tvalid arrives late, so it only picks between two prepared values
  always_comb begin
    if (enable) begin
      ready_if_idle = (input_pop && input_valid) || input_space;
      ready_if_valid = (input_pop && input_valid) || (input_space && !(ready && input_valid));
    end else begin
      ready_if_idle = input_open_line && !input_valid;
      ready_if_valid = ready_if_idle && !ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      ready_stopping <= 1'b0;
    end else begin
      ready <= s_axis_tvalid ? ready_if_valid : ready_if_idle;
      ready_stopping <= !enable;
    end
  end

  assign s_axis_tready = ready;

  // Idle once the input has stopped, every line taken before the stop has been sent and every sent
  // entry has left its buffer's queue, which is after its order push has reached the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= boundary && stopped && !ready && !out_valid && !push && !send_valid && (&credit_home);
    end
  end

  // credits and ring counts stay within their queues and rings
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int tile = 0; tile < TILES; tile++) begin
        assert (9'(write_at[tile] - free_seen[tile]) <= 9'd256)
          else $error("ring of tile %0d overfilled", tile);
        assert (credit[tile] <= (FAR[tile] ? 4'(FAR_QUEUE) : 4'(NEAR_QUEUE)))
          else $error("credit of tile %0d above its queue", tile);
        assert (credit_left[tile] == (credit[tile] != 4'd0))
          else $error("credit flag of tile %0d disagrees with its count", tile);
      end
      assert (order_count <= OW'(ORDER))
        else $error("order queue overfilled");
      assert (lines_ahead <= 7'd64)
        else $error("line ends ahead of the segment logic overcounted");
      assert (!(step_go && after_end) || (lines_next != 7'd0))
        else $error("a line ended with no line end counted ahead of it");
    end
  end

endmodule
