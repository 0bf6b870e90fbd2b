module lfx_line_buffer #(
  parameter int SLOTS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  input  logic         wr_first,
  input  logic         end_valid,
  input  logic [11:0]  end_length,
  input  logic [3:0]   end_flags,
  output logic         wr_ready,
  output logic         room,
  output logic [15:0]  stream_left,

  output logic         line_valid,
  output logic [15:0]  line_data,
  output logic [1:0]   line_count,
  output logic         line_last,
  input  logic         res_valid,
  input  logic [7:0]   res_found,
  input  logic [95:0]  res_start,
  input  logic [95:0]  res_end,

  output logic         head_valid,
  output logic [7:0]   head_first,
  output logic [11:0]  head_length,
  output logic [3:0]   head_flags,
  output logic [7:0]   head_found,
  output logic [95:0]  head_start,
  output logic [95:0]  head_end,
  input  logic         rd_req,
  input  logic [7:0]   rd_addr,
  output logic         rd_gnt,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  input  logic         head_release,

  output logic         idle
);

  localparam int SW = $clog2(SLOTS);
  localparam int RESULT_DEPTH = 8;

  // line slots
  logic [8:0]    slot_first [SLOTS];
  logic          slot_ended [SLOTS];
  logic [11:0]   slot_length [SLOTS];
  logic [3:0]    slot_flags [SLOTS];
  logic          slot_done [SLOTS];
  logic [7:0]    slot_found [SLOTS];
  logic [95:0]   slot_start [SLOTS];
  logic [95:0]   slot_end [SLOTS];

  logic [SW:0]   alloc_ptr;
  logic [SW:0]   oldest_ptr;
  logic [SW:0]   read_ptr;
  logic          line_open;
  logic [SW-1:0] open_slot;

  // ring pointers, one bit wider than the address
  logic [8:0]    enq_ptr;
  logic [8:0]    wr_ptr;

  // port users
  logic          op_valid;
  logic          op_read;
  logic [7:0]    op_addr;
  logic [4:0]    op_bytes;
  logic          op_last;
  logic          op_cut;
  logic [SW-1:0] op_slot;
  logic          port_stream;
  logic          port_write;
  logic          port_cross;

  // distributor side
  logic          word_take;
  logic          event_take;
  logic          open_take;
  logic          end_take;
  logic [SW-1:0] end_slot;
  logic          queue_valid;
  logic [135:0]  queue_entry;
  logic          queue_space;

  // A first or end flag that rides with a word is taken with the word.
  assign word_take = wr_valid && wr_ready;
  assign event_take = !wr_valid || wr_ready;
  assign open_take = wr_first && event_take;
  assign end_take = end_valid && event_take;
  assign end_slot = open_take ? alloc_ptr[SW-1:0] : open_slot;

  lfx_skid_buffer #(
    .WIDTH (136)
  ) u_write_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (word_take),
    .push_data  ({enq_ptr[7:0], wr_data}),
    .space      (queue_space),
    .pop        (port_write),
    .head_valid (queue_valid),
    .head_data  (queue_entry)
  );

  assign wr_ready = queue_space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      enq_ptr <= 9'd0;
      line_open <= 1'b0;
      open_slot <= '0;
    end else begin
      if (word_take) begin
        enq_ptr <= enq_ptr + 9'd1;
      end
      if (open_take) begin
        alloc_ptr <= alloc_ptr + 1'b1;
        open_slot <= alloc_ptr[SW-1:0];
      end
      if (end_take) begin
        line_open <= 1'b0;
      end else if (open_take) begin
        line_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (open_take && (alloc_ptr[SW-1:0] == SW'(slot))) begin
        slot_first[slot] <= enq_ptr;
      end
      if (end_take && (end_slot == SW'(slot))) begin
        slot_length[slot] <= end_length;
        slot_flags[slot] <= end_flags;
      end
    end
  end

  // port: stream read first, then the write queue, then the crossbar
  logic          cross_valid;
  logic [7:0]    cross_addr;
  logic          cross_wait;
  logic          ram_enable;
  logic [7:0]    ram_address;
  logic [127:0]  ram_read;

  assign port_stream = op_valid && op_read;
  assign port_write = !port_stream && queue_valid;
  assign port_cross = !port_stream && !queue_valid && cross_valid;
  assign ram_enable = port_stream || port_write || port_cross;
  assign ram_address = port_stream ? op_addr : (port_write ? queue_entry[135:128] : cross_addr);
  assign rd_gnt = port_cross;

  lfx_line_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (port_write),
    .address    (ram_address),
    .write_data (queue_entry[127:0]),
    .read_data  (ram_read)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= 9'd0;
    end else if (port_write) begin
      wr_ptr <= wr_ptr + 9'd1;
    end
  end

  // The request is held until granted, so a copy is not taken in the grant cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_valid <= 1'b0;
    end else if (port_cross) begin
      cross_valid <= 1'b0;
    end else if (!cross_valid) begin
      cross_valid <= rd_req;
    end
  end

  always_ff @(posedge clk) begin
    if (!cross_valid && !port_cross) begin
      cross_addr <= rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_wait <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      cross_wait <= port_cross;
      rd_valid <= cross_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (cross_wait) begin
      rd_data <= ram_read;
    end
  end

  // stream reads, planned one cycle ahead
  logic          store_valid;
  logic          store_space;
  logic [134+SW:0] store_entry;
  logic          store_pop;
  logic [127:0]  front_data;
  logic [4:0]    front_bytes;
  logic          front_last;
  logic          front_cut;
  logic [SW-1:0] front_slot;
  logic [2:0]    pair;
  logic [SW-1:0] read_slot;
  logic          read_has_slot;
  logic [8:0]    read_addr;
  logic [8:0]    read_first;
  logic          read_ended;
  logic [11:0]   read_length;
  logic          read_cut;
  logic [7:0]    read_words;
  logic [7:0]    read_index;
  logic [11:0]   read_remain;
  logic [4:0]    read_bytes;
  logic          read_written;
  logic          read_ahead;
  logic [1:0]    store_count;
  logic          store_room;
  logic          plan_valid;
  logic          plan_read;
  logic          plan_last;
  logic          plan_cut;
  logic          plan_skip;
  logic          plan_next_slot;

  assign read_slot = read_ptr[SW-1:0];
  assign read_has_slot = read_ptr != alloc_ptr;
  assign read_first = slot_first[read_slot];
  assign read_ended = slot_ended[read_slot];
  assign read_length = slot_length[read_slot];
  assign read_cut = read_ended && (slot_flags[read_slot][0] || slot_flags[read_slot][1]);
  assign read_words = 8'((read_length + 12'd15) >> 4);
  assign read_index = 8'(read_addr - read_first);
  assign read_remain = read_length - {read_index, 4'b0000};
  assign read_bytes = (read_remain >= 12'd16) ? 5'd16 : read_remain[4:0];
  assign read_written = read_addr != wr_ptr;
  assign read_ahead = (wr_ptr - read_addr) >= 9'd2;

  // words in the store or on their way
  logic          pend_valid;
  logic          store_urgent;
  logic          port_quiet;
  logic [4:0]    front_left;

  assign store_room = ({1'b0, store_count} + {1'b0, op_valid} + {1'b0, pend_valid}) < 3'd2;

  // A read takes a free port at once, and goes ahead of the writes only when
  // the streamer is down to its last three pairs, so short write bursts are
  // never broken up.
  assign front_left = front_bytes - {1'b0, pair, 1'b0};
  assign store_urgent = !op_valid && !pend_valid && (!store_valid || ((store_count == 2'd1) && (front_left <= 5'd6)));
  assign port_quiet = !queue_valid && !word_take;

  // Heads and chunks that are known before their first word are skipped.
  // One that becomes known later ends at the next word read.
  always_comb begin
    plan_valid = 1'b0;
    plan_read = 1'b0;
    plan_last = 1'b0;
    plan_cut = 1'b0;
    plan_skip = 1'b0;
    plan_next_slot = 1'b0;
    if (read_has_slot && (store_urgent || port_quiet)) begin
      if (read_cut && (read_index == 8'd0)) begin
        plan_skip = 1'b1;
        plan_next_slot = 1'b1;
      end else if (read_ended && (read_words == 8'd0)) begin
        plan_valid = store_room;
        plan_last = 1'b1;
        plan_next_slot = store_room;
      end else if (read_cut) begin
        plan_valid = store_room && read_written;
        plan_read = 1'b1;
        plan_cut = 1'b1;
        plan_next_slot = plan_valid;
      end else if (read_ended) begin
        plan_valid = store_room && read_written;
        plan_read = 1'b1;
        plan_last = read_index == (read_words - 8'd1);
        plan_next_slot = plan_valid && plan_last;
      end else begin
        plan_valid = store_room && read_ahead;
        plan_read = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_addr <= 9'd0;
      op_valid <= 1'b0;
      op_read <= 1'b0;
    end else begin
      op_valid <= plan_valid;
      op_read <= plan_valid && plan_read;
      if (plan_next_slot) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (plan_skip || (plan_valid && plan_cut)) begin
        read_addr <= read_first + {1'b0, read_words};
      end else if (plan_valid && plan_read) begin
        read_addr <= read_addr + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plan_valid) begin
      op_addr <= read_addr[7:0];
      op_bytes <= plan_read ? (read_ended ? read_bytes : 5'd16) : 5'd0;
      op_last <= plan_last;
      op_cut <= plan_cut;
      op_slot <= read_slot;
    end
  end

  // word store, filled the cycle after the read
  logic [4:0]    pend_bytes;
  logic          pend_last;
  logic          pend_cut;
  logic [SW-1:0] pend_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      pend_bytes <= op_bytes;
      pend_last <= op_last;
      pend_cut <= op_cut;
      pend_slot <= op_slot;
    end
  end

  lfx_skid_buffer #(
    .WIDTH (135 + SW)
  ) u_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (pend_valid),
    .push_data  ({pend_slot, pend_cut, pend_last, pend_bytes, ram_read}),
    .space      (store_space),
    .pop        (store_pop),
    .head_valid (store_valid),
    .head_data  (store_entry)
  );

  assign store_count = {1'b0, store_valid} + {1'b0, !store_space};

  // two bytes a cycle to the tile
  logic          gap;
  logic [4:0]    pair_left;
  logic [1:0]    send_count;
  logic          send_last;
  logic          send;

  assign front_data = store_entry[127:0];
  assign front_bytes = store_entry[132:128];
  assign front_last = store_entry[133];
  assign front_cut = store_entry[134];
  assign front_slot = store_entry[135 +: SW];

  assign send = store_valid && !gap;
  assign pair_left = front_bytes - {1'b0, pair, 1'b0};
  assign send_count = (front_bytes == 5'd0) ? 2'd0 : ((pair_left >= 5'd2) ? 2'd2 : 2'd1);
  assign send_last = front_cut || (front_last && (pair_left <= 5'd2));
  assign store_pop = send && (front_cut || (pair_left <= 5'd2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair <= 3'd0;
      gap <= 1'b0;
      line_valid <= 1'b0;
      line_count <= 2'd0;
      line_last <= 1'b0;
    end else begin
      line_valid <= send;
      line_count <= send ? send_count : 2'd0;
      line_last <= send && send_last;
      gap <= send && send_last && (send_count == 2'd2);
      if (store_pop) begin
        pair <= 3'd0;
      end else if (send) begin
        pair <= pair + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      line_data <= front_data[16*pair +: 16];
    end
  end

  // results come back in line order; those of cut lines are dropped
  logic [SW:0]   result_fifo [RESULT_DEPTH];
  logic [3:0]    result_put;
  logic [3:0]    result_get;
  logic          result_empty;
  logic [SW:0]   result_head;

  assign result_empty = result_put == result_get;
  assign result_head = result_fifo[result_get[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_put <= 4'd0;
      result_get <= 4'd0;
    end else begin
      if (send && send_last) begin
        result_put <= result_put + 4'd1;
      end
      if (res_valid && !result_empty) begin
        result_get <= result_get + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send && send_last) begin
      result_fifo[result_put[2:0]] <= {!front_cut, front_slot};
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (res_valid && !result_empty && result_head[SW] && (result_head[SW-1:0] == SW'(slot))) begin
        slot_found[slot] <= res_found;
        slot_start[slot] <= res_start;
        slot_end[slot] <= res_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_ended[slot] <= 1'b0;
        slot_done[slot] <= 1'b0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (open_take && (alloc_ptr[SW-1:0] == SW'(slot))) begin
          slot_ended[slot] <= 1'b0;
          slot_done[slot] <= 1'b0;
        end
        if (end_take && (end_slot == SW'(slot))) begin
          slot_ended[slot] <= 1'b1;
        end
        if (res_valid && !result_empty && result_head[SW] && (result_head[SW-1:0] == SW'(slot))) begin
          slot_done[slot] <= 1'b1;
        end
      end
    end
  end

  // oldest line to the crossbar
  logic [SW-1:0] oldest_slot;
  logic          oldest_in_use;
  logic [7:0]    oldest_words;
  logic          oldest_written;
  logic          oldest_ready;

  assign oldest_slot = oldest_ptr[SW-1:0];
  assign oldest_in_use = oldest_ptr != alloc_ptr;
  assign oldest_words = 8'((slot_length[oldest_slot] + 12'd15) >> 4);
  assign oldest_written = (wr_ptr - slot_first[oldest_slot]) >= {1'b0, oldest_words};
  assign oldest_ready = oldest_in_use && slot_ended[oldest_slot] && oldest_written
                        && (slot_done[oldest_slot] || slot_flags[oldest_slot][0] || slot_flags[oldest_slot][1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_ptr <= '0;
      head_valid <= 1'b0;
    end else begin
      if (head_release) begin
        oldest_ptr <= oldest_ptr + 1'b1;
      end
      head_valid <= oldest_ready && !head_release;
    end
  end

  assign head_first = slot_first[oldest_slot][7:0];
  assign head_length = slot_length[oldest_slot];
  assign head_flags = slot_flags[oldest_slot];
  assign head_found = slot_found[oldest_slot];
  assign head_start = slot_start[oldest_slot];
  assign head_end = slot_end[oldest_slot];

  // An open line reserves the longest line's words until its end is known.
  logic [8:0]    free_from;
  logic [8:0]    reserved_to;
  logic [8:0]    used_words;
  logic [SW:0]   used_slots;

  assign free_from = oldest_in_use ? slot_first[oldest_slot] : enq_ptr;
  assign reserved_to = line_open ? (slot_first[open_slot] + 9'd128) : enq_ptr;
  assign used_words = reserved_to - free_from;
  assign used_slots = alloc_ptr - oldest_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
      stream_left <= 16'd0;
      idle <= 1'b0;
    end else begin
      room <= (used_words <= 9'd128) && (used_slots < (SW+1)'(SLOTS));
      stream_left <= {3'd0, (enq_ptr - read_addr) + {7'd0, store_count}, 4'd0};
      idle <= !oldest_in_use && !line_open && !store_valid && !op_valid && !pend_valid && result_empty;
    end
  end

endmodule
