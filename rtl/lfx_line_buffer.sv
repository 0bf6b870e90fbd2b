module lfx_line_buffer #(
  parameter int SLOTS = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  input  logic         wr_first,
  input  logic         wr_chunk,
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

  // line slots
  logic [8:0]    slot_first [SLOTS];
  logic [11:0]   slot_length [SLOTS];
  logic [3:0]    slot_flags [SLOTS];
  logic [SLOTS-1:0] slot_ended;
  logic [SLOTS-1:0] slot_chunk;
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] slot_plain;
  logic [7:0]    slot_found [SLOTS];
  logic [95:0]   slot_start [SLOTS];
  logic [95:0]   slot_end [SLOTS];

  logic [SW-1:0] alloc_ptr;
  logic [SW-1:0] oldest_ptr;
  logic [SW-1:0] read_ptr;
  logic          line_open;
  logic [SW-1:0] open_slot;
  logic [SW-1:0] alloc_slot;
  logic [8:0]    wr_ptr;

  // The result pointers count up to SLOTS and then flip their top bit,
  // because SLOTS need not be a power of two.
  function automatic logic [SW:0] advance(input logic [SW:0] pointer);
    if (pointer[SW-1:0] == SW'(SLOTS - 1)) begin
      return {~pointer[SW], {SW{1'b0}}};
    end
    return pointer + 1'b1;
  endfunction

  function automatic logic [SW-1:0] next_slot(input logic [SW-1:0] slot);
    if (slot == SW'(SLOTS - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  assign alloc_slot = alloc_ptr;

  // port choice, one cycle ahead of the SRAM
  logic          stream_go;
  logic          starving;
  logic [2:0]    hungry;
  logic          write_go;
  logic          cross_go;
  logic          event_take;
  logic          open_take;
  logic          end_take;
  logic [SW-1:0] end_slot;
  logic [7:0]    stream_addr;

  assign wr_ready = !starving;
  assign write_go = wr_valid && wr_ready;
  assign cross_go = rd_req && !wr_valid && !stream_go;
  assign rd_gnt = cross_go;

  assign event_take = !wr_valid || wr_ready;
  assign open_take = wr_first && event_take;
  assign end_take = end_valid && event_take;
  assign end_slot = open_take ? alloc_slot : open_slot;

  logic          port_enable;
  logic          port_write;
  logic          port_cross;
  logic [7:0]    port_addr;
  logic [127:0]  ram_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_cross <= 1'b0;
    end else begin
      port_enable <= stream_go || write_go || cross_go;
      port_write <= write_go;
      port_cross <= cross_go;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_go) begin
      port_addr <= stream_addr;
    end else if (write_go) begin
      port_addr <= wr_ptr[7:0];
    end else if (cross_go) begin
      port_addr <= rd_addr;
    end
  end

  // write data comes from the distributor's own port register
  lfx_line_ram u_ram (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_addr),
    .write_data (wr_data),
    .read_data  (ram_read)
  );

  // The SRAM output goes to the crossbar unregistered, since the crossbar
  // registers it in the second cycle after the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= port_cross;
    end
  end

  assign rd_data = ram_read;

  // slot bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      wr_ptr <= 9'd0;
      line_open <= 1'b0;
      open_slot <= '0;
    end else begin
      if (write_go) begin
        wr_ptr <= wr_ptr + 9'd1;
      end
      if (open_take) begin
        alloc_ptr <= next_slot(alloc_ptr);
        open_slot <= alloc_slot;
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
      if (open_take && (alloc_slot == SW'(slot))) begin
        slot_first[slot] <= wr_ptr;
      end
      if (end_take && (end_slot == SW'(slot))) begin
        slot_length[slot] <= end_length;
        slot_flags[slot] <= end_flags;
      end
    end
  end

  // results come back in line order; those of cut lines are dropped
  logic [SW:0]   result_fifo [SLOTS];
  logic [SW:0]   result_put;
  logic [SW:0]   result_get;
  logic          result_empty;
  logic [SW:0]   result_head;
  logic          result_take;
  logic          send;
  logic          send_last;
  logic          word_keep;
  logic [SW-1:0] word_slot;

  assign result_empty = result_put == result_get;
  assign result_head = result_fifo[result_get[SW-1:0]];
  assign result_take = res_valid && !result_empty && result_head[SW];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_put <= '0;
      result_get <= '0;
    end else begin
      if (send && send_last) begin
        result_put <= advance(result_put);
      end
      if (res_valid && !result_empty) begin
        result_get <= advance(result_get);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send && send_last) begin
      result_fifo[result_put[SW-1:0]] <= {word_keep, word_slot};
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (result_take && (result_head[SW-1:0] == SW'(slot))) begin
        slot_found[slot] <= res_found;
        slot_start[slot] <= res_start;
        slot_end[slot] <= res_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ended <= '0;
      slot_chunk <= '0;
      slot_done <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (open_take && (alloc_slot == SW'(slot))) begin
          slot_ended[slot] <= 1'b0;
          slot_chunk[slot] <= wr_chunk;
          slot_done[slot] <= 1'b0;
        end
        if (end_take && (end_slot == SW'(slot))) begin
          slot_ended[slot] <= 1'b1;
        end
        if (result_take && (result_head[SW-1:0] == SW'(slot))) begin
          slot_done[slot] <= 1'b1;
        end
      end
    end
  end

  // A plain slot is streamed word by word: not a chunk, not cut and not
  // empty. The flag is kept beside the descriptor, so that the read grant
  // does not wait for the descriptor's mux and compares.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_plain <= '1;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (open_take && (alloc_slot == SW'(slot))) begin
          slot_plain[slot] <= !wr_chunk && !(end_take && (end_flags[0] || (end_length == 12'd0)));
        end else if (end_take && (end_slot == SW'(slot))) begin
          slot_plain[slot] <= !slot_chunk[slot] && !end_flags[0] && (end_length != 12'd0);
        end
      end
    end
  end

  // The streamer holds one word. The next is read when three pairs or fewer
  // are left, so that it lands as the last pair goes out. The gap cycle after
  // a two-byte line end sends nothing, so it counts as one more pair.
  logic [SW-1:0] read_slot;
  logic          read_has_slot;
  logic [8:0]    read_first;
  logic          read_ended;
  logic [11:0]   read_length;
  logic          read_skip;
  logic          read_cut;
  logic [7:0]    read_index;
  logic [7:0]    read_words;
  logic [11:0]   read_remain;
  logic [4:0]    read_bytes;
  logic [8:0]    read_written;
  logic          read_available;
  logic          fetch_free;
  logic [3:0]    word_pairs;

  logic          plan_read;
  logic          plan_fake;
  logic          plan_last;
  logic          plan_keep;
  logic [4:0]    plan_bytes;
  logic          plan_next_slot;
  logic          plan_skip;

  logic [SW:0]   unread_slots;

  // The slots waiting for the streamer and those in use are counted, not
  // compared from the pointers, which fan out too widely to reach the room,
  // head and stream registers in time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread_slots <= '0;
    end else if (open_take && !(plan_skip || plan_next_slot)) begin
      unread_slots <= unread_slots + 1'b1;
    end else if ((plan_skip || plan_next_slot) && !open_take) begin
      unread_slots <= unread_slots - 1'b1;
    end
  end

  assign read_slot = read_ptr;
  assign read_has_slot = unread_slots != '0;
  assign read_first = slot_first[read_slot];
  assign read_ended = slot_ended[read_slot];
  assign read_length = slot_length[read_slot];
  assign read_cut = read_ended && slot_flags[read_slot][0];
  assign read_skip = slot_chunk[read_slot] || (read_cut && (read_index == 8'd0));
  assign read_words = 8'((read_length + 12'd15) >> 4);
  assign read_remain = read_length - {read_index, 4'b0000};
  assign read_bytes = (read_remain >= 12'd16) ? 5'd16 : read_remain[4:0];
  assign read_written = wr_ptr - read_first;
  assign read_available = read_ended ? (read_index < read_words)
                                     : ((read_written - {1'b0, read_index}) >= 9'd2);

  // The read check is registered to keep it off the grant path. It is one
  // cycle late, so it is not used in the cycle after the slot moves on or
  // opens, nor while a read is in flight.
  logic          available_seen;
  logic          slot_moved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available_seen <= 1'b0;
      slot_moved <= 1'b0;
    end else begin
      available_seen <= read_has_slot && read_available;
      slot_moved <= plan_skip || plan_next_slot;
    end
  end

  assign stream_addr = 8'(read_first) + read_index;

  logic          fetch_port;
  logic          fetch_data;
  logic          gap;

  assign fetch_free = !fetch_port && !fetch_data && ((word_pairs + {3'd0, gap}) <= 4'd3);

  assign plan_read = read_has_slot && slot_plain[read_slot] && fetch_free && available_seen && !slot_moved;

  // An empty line and the early end of an overlong head pass through the
  // fetch pipeline without a read, as a word of one pair.
  always_comb begin
    plan_fake = 1'b0;
    plan_last = 1'b0;
    plan_keep = 1'b1;
    plan_bytes = 5'd16;
    plan_next_slot = 1'b0;
    plan_skip = 1'b0;
    if (read_has_slot) begin
      if (read_skip) begin
        plan_skip = 1'b1;
      end else if (read_cut) begin
        plan_fake = fetch_free;
        plan_last = 1'b1;
        plan_keep = 1'b0;
        plan_bytes = 5'd2;
        plan_next_slot = fetch_free;
      end else if (read_ended && (read_words == 8'd0)) begin
        plan_fake = fetch_free;
        plan_last = 1'b1;
        plan_bytes = 5'd0;
        plan_next_slot = fetch_free;
      end else begin
        plan_last = read_ended && (read_index == (read_words - 8'd1));
        plan_bytes = read_ended ? read_bytes : 5'd16;
        plan_next_slot = stream_go && plan_last;
      end
    end
  end

  // During a write burst into this buffer the tile waits. A stream read goes
  // ahead of a write only after it has waited seven cycles, which the burst of
  // a 128-byte line never reaches.
  assign starving = hungry == 3'd7;
  assign stream_go = plan_read && (!wr_valid || starving);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hungry <= 3'd0;
    end else if (plan_read && !stream_go) begin
      hungry <= hungry + 3'd1;
    end else begin
      hungry <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_index <= 8'd0;
    end else if (plan_skip || plan_next_slot) begin
      read_ptr <= next_slot(read_ptr);
      read_index <= 8'd0;
    end else if (stream_go) begin
      read_index <= read_index + 8'd1;
    end
  end

  // fetch pipeline: port cycle, then data cycle
  logic [4:0]    port_bytes;
  logic          port_last;
  logic          port_keep;
  logic          port_read;
  logic [SW-1:0] port_slot;
  logic [4:0]    data_bytes;
  logic          data_last;
  logic          data_keep;
  logic          data_read;
  logic [SW-1:0] data_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_port <= 1'b0;
      fetch_data <= 1'b0;
    end else begin
      fetch_port <= stream_go || plan_fake;
      fetch_data <= fetch_port;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_go || plan_fake) begin
      port_bytes <= plan_bytes;
      port_last <= plan_last;
      port_keep <= plan_keep;
      port_read <= stream_go;
      port_slot <= read_slot;
    end
    if (fetch_port) begin
      data_bytes <= port_bytes;
      data_last <= port_last;
      data_keep <= port_keep;
      data_read <= port_read;
      data_slot <= port_slot;
    end
  end

  // word register, two bytes a cycle to the tile
  logic [127:0]  word_data;
  logic [2:0]    pair;
  logic [1:0]    word_final_count;
  logic          word_last;
  logic [1:0]    send_count;

  assign send = (word_pairs != 4'd0) && !gap;
  assign send_count = (word_pairs == 4'd1) ? word_final_count : 2'd2;
  assign send_last = word_last && (word_pairs == 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pairs <= 4'd0;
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
      if (fetch_data) begin
        word_pairs <= (data_bytes == 5'd0) ? 4'd1 : 4'((data_bytes + 5'd1) >> 1);
        pair <= 3'd0;
      end else if (send) begin
        word_pairs <= word_pairs - 4'd1;
        pair <= pair + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_data) begin
      word_final_count <= (data_bytes == 5'd0) ? 2'd0 : (data_bytes[0] ? 2'd1 : 2'd2);
      word_last <= data_last;
      word_keep <= data_keep;
      word_slot <= data_slot;
    end
    if (fetch_data && data_read) begin
      word_data <= ram_read;
    end
    if (send) begin
      line_data <= word_data[16*pair +: 16];
    end
  end

  // oldest line to the crossbar
  logic [SW-1:0] oldest_slot;
  logic [SW:0]   used_slots;
  logic          oldest_in_use;
  logic          oldest_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_slots <= '0;
    end else if (open_take && !head_release) begin
      used_slots <= used_slots + 1'b1;
    end else if (head_release && !open_take) begin
      used_slots <= used_slots - 1'b1;
    end
  end

  assign oldest_slot = oldest_ptr;
  assign oldest_in_use = used_slots != '0;
  assign oldest_ready = oldest_in_use && slot_ended[oldest_slot]
                        && (slot_done[oldest_slot] || slot_chunk[oldest_slot] || slot_flags[oldest_slot][0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_ptr <= '0;
      head_valid <= 1'b0;
    end else begin
      if (head_release) begin
        oldest_ptr <= next_slot(oldest_ptr);
      end
      head_valid <= oldest_ready && !head_release;
    end
  end

  // The head bus is selected by seven copies of a one-hot oldest slot, each
  // driving 32 bits, because a single select cannot fan out to all of them in
  // time.
  localparam int HEAD = 224;
  localparam int COPIES = HEAD / 32;

  logic [SLOTS-1:0] oldest_select [COPIES];
  logic [HEAD-1:0]  slot_head [SLOTS];
  logic [HEAD-1:0]  head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        oldest_select[copy] <= SLOTS'(1);
      end
    end else if (head_release) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        oldest_select[copy] <= {oldest_select[copy][SLOTS-2:0], oldest_select[copy][SLOTS-1]};
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_head[slot] = {slot_first[slot][7:0], slot_length[slot], slot_flags[slot], slot_found[slot],
                         slot_start[slot], slot_end[slot]};
    end
  end

  always_comb begin
    head = '0;
    for (int copy = 0; copy < COPIES; copy++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        head[32*copy +: 32] = head[32*copy +: 32] | ({32{oldest_select[copy][slot]}} & slot_head[slot][32*copy +: 32]);
      end
    end
  end

  assign head_first = head[216 +: 8];
  assign head_length = head[204 +: 12];
  assign head_flags = head[200 +: 4];
  assign head_found = head[192 +: 8];
  assign head_start = head[96 +: 96];
  assign head_end = head[0 +: 96];

  // An open line reserves the longest line's words until its end is known.
  // Room takes two register stages. The chooser applies it one cycle later
  // than its other inputs, so that its age there is unchanged.
  logic [8:0]    free_from;
  logic [8:0]    reserved_to;
  logic [8:0]    free_from_seen;
  logic [8:0]    reserved_to_seen;
  logic          slots_full_seen;

  assign free_from = oldest_in_use ? slot_first[oldest_slot] : wr_ptr;
  assign reserved_to = line_open ? (slot_first[open_slot] + 9'd128) : wr_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_full_seen <= 1'b1;
    end else begin
      slots_full_seen <= used_slots == (SW+1)'(SLOTS);
    end
  end

  always_ff @(posedge clk) begin
    free_from_seen <= free_from;
    reserved_to_seen <= reserved_to;
  end

  // The next word for the streamer is kept as an address of its own, so
  // that the stream count needs no slot mux or adder.
  logic [SW-1:0] read_next;
  logic [8:0]    read_from;

  assign read_next = next_slot(read_ptr);

  always_ff @(posedge clk) begin
    if (!read_has_slot || plan_skip || plan_next_slot) begin
      if (open_take && (alloc_slot == (read_has_slot ? read_next : read_ptr))) begin
        read_from <= wr_ptr;
      end else begin
        read_from <= slot_first[read_has_slot ? read_next : read_ptr];
      end
    end else if (stream_go) begin
      read_from <= read_from + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
      stream_left <= 16'd0;
      idle <= 1'b0;
    end else begin
      room <= (9'(reserved_to_seen - free_from_seen) <= 9'd128) && !slots_full_seen;
      stream_left <= {3'd0, read_has_slot ? 9'(wr_ptr - read_from) : 9'd0, 4'd0};
      idle <= !oldest_in_use && !line_open && !fetch_port && !fetch_data
              && (word_pairs == 4'd0) && result_empty;
    end
  end

endmodule
