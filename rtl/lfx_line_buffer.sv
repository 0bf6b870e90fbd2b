module lfx_line_buffer #(
  parameter int QUEUE = 8,
  parameter bit FREE_ON_READ = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic         wr_word,
  input  logic         wr_first,
  input  logic         wr_chunk,
  input  logic         wr_end,
  input  logic [11:0]  wr_length,
  input  logic [3:0]   wr_flags,
  input  logic [127:0] wr_data,
  output logic         wr_credit,
  output logic [8:0]   free_at,
  output logic [8:0]   stream_at,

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

  localparam int QW = $clog2(QUEUE);
  localparam int ENTRY = 148;

  // Ring pointers carry a ninth bit, so that a full ring and an empty one
  // differ. A line takes two result words and then its bytes from a fresh
  // word. Result word 0 is {words, length, flags, found, start} and word 1 holds
  // the capture ends.
  logic [8:0]    wr_ptr;
  logic [8:0]    free_ptr;
  logic [8:0]    open_start;
  logic          line_open;
  logic          open_chunk;
  logic [7:0]    lines_held;
  logic [8:0]    oldest_start;

  function automatic logic [7:0] line_words(input logic [11:0] length);
    return 8'((length + 12'd15) >> 4);
  endfunction

  // The first result word carries the line's word count in its top byte, so that the stream and head
  // registers take their counts from the SRAM's read data with no logic between them.
  function automatic logic [127:0] result_word0(input logic [11:0] length, input logic [3:0] flags,
                                                input logic [7:0] found, input logic [95:0] start);
    return {line_words(length), length, flags, found, start};
  endfunction

  // write queue
  logic [ENTRY-1:0] queue_entry [QUEUE];
  logic [QW-1:0]    queue_put;
  logic [QW-1:0]    queue_get;
  logic [QW:0]      queue_count;
  logic             queue_valid;
  logic             queue_pop;
  logic [ENTRY-1:0] queue_head;

  function automatic logic [QW-1:0] queue_next(input logic [QW-1:0] index);
    if (index == QW'(QUEUE - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      queue_entry[queue_put] <= {wr_word, wr_first, wr_chunk, wr_end, wr_length, wr_flags, wr_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_put <= '0;
      queue_get <= '0;
      queue_count <= '0;
    end else begin
      if (wr_valid) begin
        queue_put <= queue_next(queue_put);
      end
      if (queue_pop) begin
        queue_get <= queue_next(queue_get);
      end
      queue_count <= queue_count + (QW+1)'(wr_valid) - (QW+1)'(queue_pop);
    end
  end

  assign queue_valid = queue_count != '0;
  assign queue_head = queue_entry[queue_get];

  logic          q_word;
  logic          q_first;
  logic          q_chunk;
  logic          q_end;
  logic [11:0]   q_length;
  logic [3:0]    q_flags;
  logic [127:0]  q_data;
  logic          word_done;
  logic          q_write_word;
  logic          q_empty_line;

  assign {q_word, q_first, q_chunk, q_end, q_length, q_flags, q_data} = queue_head;
  assign q_write_word = q_word && !word_done;
  assign q_empty_line = q_first && !q_word;

  // port users, in order: streamer, result write, head prefetch, distributor writes, crossbar reads
  logic          stream_go;
  logic          describe_go;
  logic          stream_port;
  logic          result_want;
  logic          result_go;
  logic          prefetch_want;
  logic          prefetch_go;
  logic          queue_go;
  logic          cross_go;

  assign stream_port = stream_go || describe_go;
  assign result_go = result_want && !stream_port;
  assign prefetch_go = prefetch_want && !stream_port && !result_want;
  // Once the ring has no room for a longest line (2,048 bytes and its two result words), the line
  // being written may have to wait for the oldest line's release, so the crossbar's reads of that
  // line then go ahead of the distributor's writes. The check is registered, off the grant path.
  logic          ring_tight;

  assign queue_go = queue_valid && !stream_port && !result_want && !prefetch_want && !(ring_tight && rd_req);
  assign cross_go = rd_req && !stream_port && !result_want && !prefetch_want && !(queue_valid && !ring_tight);
  assign rd_gnt = cross_go;

  // queue entry steps: its word, then the line's descriptor at its end
  logic [8:0]    data_address;
  logic [8:0]    close_address;
  logic          close_go;

  assign data_address = q_first ? wr_ptr + 9'd2 : wr_ptr;
  assign close_address = q_empty_line ? wr_ptr : open_start;
  assign close_go = queue_go && !q_write_word && q_end;
  assign queue_pop = queue_go && !(q_write_word && q_end);

  // SRAM port, one cycle after the choice
  logic          port_enable;
  logic          port_write;
  logic          port_cross;
  logic [7:0]    port_addr;
  logic [127:0]  port_data;
  logic [127:0]  ram_read;
  logic          result_second;
  logic [8:0]    result_start;
  logic [11:0]   result_length;
  logic [3:0]    result_flags;
  logic [8:0]    stream_start;
  logic [7:0]    read_index;
  logic [1:0]    prefetch_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_cross <= 1'b0;
    end else begin
      port_enable <= stream_port || result_go || prefetch_go || queue_go || cross_go;
      port_write <= result_go || queue_go;
      port_cross <= cross_go;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_go) begin
      port_addr <= 8'(stream_start + 9'd2) + read_index;
    end else if (describe_go) begin
      port_addr <= stream_start[7:0];
    end else if (result_go) begin
      port_addr <= result_start[7:0] + 8'(result_second);
    end else if (prefetch_go) begin
      port_addr <= oldest_start[7:0] + 8'(prefetch_sent[0]);
    end else if (queue_go) begin
      port_addr <= q_write_word ? data_address[7:0] : close_address[7:0];
    end else if (cross_go) begin
      port_addr <= rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (result_go) begin
      port_data <= result_second ? {32'd0, res_end} : result_word0(result_length, result_flags, res_found, res_start);
    end else if (queue_go) begin
      port_data <= q_write_word ? q_data : result_word0(q_length, q_flags, 8'd0, 96'd0);
    end
  end

  lfx_line_ram u_ram (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_addr),
    .write_data (port_data),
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

  // write side
  logic          head_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= 9'd0;
      open_start <= 9'd0;
      line_open <= 1'b0;
      open_chunk <= 1'b0;
      word_done <= 1'b0;
    end else if (queue_go) begin
      if (q_write_word) begin
        wr_ptr <= data_address + 9'd1;
        word_done <= q_end;
        if (q_first) begin
          open_start <= wr_ptr;
          line_open <= 1'b1;
          open_chunk <= q_chunk;
        end
      end else begin
        word_done <= 1'b0;
        line_open <= 1'b0;
        if (q_empty_line) begin
          wr_ptr <= wr_ptr + 9'd2;
        end
      end
    end
  end

  logic          line_opens;

  assign line_opens = queue_go && (q_first && q_write_word || q_empty_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_held <= 8'd0;
    end else if (line_opens && !head_release) begin
      lines_held <= lines_held + 8'd1;
    end else if (head_release && !line_opens) begin
      lines_held <= lines_held - 8'd1;
    end
  end

  // streamer line: its descriptor comes from the line's end as it is
  // written, or from result word 0 once the line is closed
  logic          stream_known;
  logic [11:0]   stream_length;
  logic [3:0]    stream_flags;
  logic [7:0]    stream_words;
  logic          stream_live;
  logic          stream_has;
  logic          describe_port;
  logic          describe_data;
  logic          result_pending;

  assign stream_live = line_open && (open_start == stream_start);
  assign stream_has = line_open || (stream_start != wr_ptr);
  assign describe_go = stream_has && !stream_live && !stream_known && !describe_port && !describe_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      describe_port <= 1'b0;
      describe_data <= 1'b0;
    end else begin
      describe_port <= describe_go;
      describe_data <= describe_port;
    end
  end

  logic          read_skip;
  logic          read_cut;
  logic [11:0]   read_remain;
  logic [4:0]    read_bytes;
  logic [8:0]    read_written;
  logic          read_available;
  logic          plain_read;
  logic          fetch_free;
  logic [3:0]    word_pairs;

  logic          plan_read;
  logic          plan_fake;
  logic          plan_last;
  logic [4:0]    plan_bytes;
  logic          plan_next_line;
  logic          plan_skip;

  assign read_cut = stream_known && stream_flags[0];
  assign read_skip = stream_known && (stream_flags[1] || (stream_flags[0] && (read_index == 8'd0)));
  assign read_remain = stream_length - {read_index, 4'b0000};
  assign read_bytes = (read_remain >= 12'd16) ? 5'd16 : read_remain[4:0];
  assign read_written = wr_ptr - stream_start - 9'd2;

  // A word of a line still being written is read only once the next word is
  // written, so it is never the last word.
  always_comb begin
    if (stream_known) begin
      read_available = read_index < stream_words;
    end else begin
      read_available = stream_live && !open_chunk && ((read_written - {1'b0, read_index}) >= 9'd2);
    end
  end

  always_comb begin
    if (stream_known) begin
      plain_read = !stream_flags[1] && !stream_flags[0] && (stream_words != 8'd0);
    end else begin
      plain_read = stream_live && !open_chunk;
    end
  end

  // The read check is registered to keep it off the grant path. It is one
  // cycle late, so it is not used in the cycle after the line moves on, nor
  // while a read is in flight.
  logic          available_seen;
  logic          line_moved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available_seen <= 1'b0;
      line_moved <= 1'b0;
    end else begin
      available_seen <= stream_has && read_available;
      line_moved <= plan_skip || plan_next_line;
    end
  end

  logic          fetch_port;
  logic          fetch_data;
  logic          gap;

  assign fetch_free = !fetch_port && !fetch_data && ((word_pairs + {3'd0, gap}) <= 4'd3);

  // The last word of a line waits until the previous line's result is in
  // its ring words, so the tile never overwrites a result that is still
  // needed.
  assign plan_read = stream_has && plain_read && fetch_free && available_seen && !line_moved
                     && !(plan_last && result_pending);
  assign stream_go = plan_read;

  // An empty line and the early end of an overlong head pass through the
  // fetch pipeline without a read, as a word of one pair.
  always_comb begin
    plan_fake = 1'b0;
    plan_last = 1'b0;
    plan_bytes = 5'd16;
    plan_next_line = 1'b0;
    plan_skip = 1'b0;
    if (stream_has && stream_known) begin
      if (read_skip) begin
        plan_skip = 1'b1;
      end else if (read_cut) begin
        plan_fake = fetch_free && !result_pending;
        plan_last = 1'b1;
        plan_bytes = 5'd2;
        plan_next_line = plan_fake;
      end else if (stream_words == 8'd0) begin
        plan_fake = fetch_free && !result_pending;
        plan_last = 1'b1;
        plan_bytes = 5'd0;
        plan_next_line = plan_fake;
      end else begin
        plan_last = read_index == (stream_words - 8'd1);
        plan_bytes = plan_last ? read_bytes : 5'd16;
        plan_next_line = stream_go && plan_last;
      end
    end
  end

  logic [8:0]    stream_next;

  assign stream_next = stream_start + 9'd2 + {1'b0, stream_words};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_start <= 9'd0;
      read_index <= 8'd0;
      stream_known <= 1'b0;
    end else begin
      if (plan_skip || plan_next_line) begin
        stream_start <= stream_next;
        read_index <= 8'd0;
        stream_known <= 1'b0;
      end else begin
        if (stream_go) begin
          read_index <= read_index + 8'd1;
        end
        if (describe_data || (close_go && (close_address == stream_start))) begin
          stream_known <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (describe_data) begin
      stream_length <= ram_read[119:108];
      stream_flags <= ram_read[107:104];
      stream_words <= ram_read[127:120];
    end else if (close_go && (close_address == stream_start) && !stream_known) begin
      stream_length <= q_length;
      stream_flags <= q_flags;
      stream_words <= line_words(q_length);
    end
  end

  // fetch pipeline: port cycle, then data cycle
  logic [4:0]    port_bytes;
  logic          port_last;
  logic          port_read;
  logic [4:0]    data_bytes;
  logic          data_last;
  logic          data_read;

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
      port_read <= stream_go;
    end
    if (fetch_port) begin
      data_bytes <= port_bytes;
      data_last <= port_last;
      data_read <= port_read;
    end
  end

  // word register, two bytes a cycle to the tile
  logic [127:0]  word_data;
  logic [2:0]    pair;
  logic [1:0]    word_final_count;
  logic          word_last;
  logic [1:0]    send_count;
  logic          send;
  logic          send_last;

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
    end
    if (fetch_data && data_read) begin
      word_data <= ram_read;
    end
    if (send) begin
      line_data <= word_data[16*pair +: 16];
    end
  end

  // result of the line last streamed, written into its two ring words
  logic          result_arrived;

  assign result_want = result_arrived;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
      result_arrived <= 1'b0;
      result_second <= 1'b0;
    end else begin
      if (plan_next_line) begin
        result_pending <= 1'b1;
      end else if (result_go && result_second) begin
        result_pending <= 1'b0;
      end
      if (res_valid) begin
        result_arrived <= 1'b1;
      end else if (result_go && result_second) begin
        result_arrived <= 1'b0;
      end
      if (result_go) begin
        result_second <= !result_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plan_next_line) begin
      result_start <= stream_start;
      result_length <= stream_length;
      result_flags <= stream_flags;
    end
  end

  // oldest line to the crossbar
  // Its head is read from its result words once the streamer has left it
  // and its result is written, or taken from the result as it is written.
  logic          oldest_done;
  logic          prefetch_ready;
  logic          prefetch_port;
  logic          prefetch_data;
  logic          prefetch_word_port;
  logic          prefetch_word_data;
  logic          head_bypass;
  logic [8:0]    head_next;
  logic [7:0]    head_words;

  assign oldest_done = (lines_held != 8'd0) && !(line_open && (open_start == oldest_start))
                       && (stream_start != oldest_start) && !(result_pending && (result_start == oldest_start));
  assign prefetch_want = prefetch_ready && !head_loaded && (prefetch_sent != 2'd2);
  assign head_bypass = result_go && result_second && (result_start == oldest_start) && !head_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_ready <= 1'b0;
      prefetch_sent <= 2'd0;
      prefetch_port <= 1'b0;
      prefetch_data <= 1'b0;
    end else begin
      prefetch_ready <= oldest_done && !head_loaded && !head_release;
      prefetch_port <= prefetch_go;
      prefetch_data <= prefetch_port;
      if (prefetch_go) begin
        prefetch_sent <= prefetch_sent + 2'd1;
      end else if (head_loaded) begin
        prefetch_sent <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_go) begin
      prefetch_word_port <= prefetch_sent[0];
    end
    if (prefetch_port) begin
      prefetch_word_data <= prefetch_word_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_loaded <= 1'b0;
    end else if (head_release) begin
      head_loaded <= 1'b0;
    end else if (head_bypass || (prefetch_data && prefetch_word_data)) begin
      head_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_bypass) begin
      head_length <= result_length;
      head_flags <= result_flags;
      head_found <= res_found;
      head_start <= res_start;
      head_end <= res_end;
      head_first <= oldest_start[7:0] + 8'd2;
      head_next <= oldest_start + 9'd2 + {1'b0, line_words(result_length)};
    end else if (prefetch_data && !prefetch_word_data) begin
      head_length <= ram_read[119:108];
      head_flags <= ram_read[107:104];
      head_found <= ram_read[103:96];
      head_start <= ram_read[95:0];
      head_words <= ram_read[127:120];
      head_first <= oldest_start[7:0] + 8'd2;
    end else if (prefetch_data) begin
      // the second word arrives after the first, and head_loaded rises with it
      head_end <= ram_read[95:0];
      head_next <= oldest_start + 9'd2 + {1'b0, head_words};
    end
  end

  assign head_valid = head_loaded;

  // Words are freed as the crossbar reads the oldest line in address order,
  // and the rest of the line when it is released.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_start <= 9'd0;
      free_ptr <= 9'd0;
    end else if (head_release) begin
      oldest_start <= head_next;
      free_ptr <= head_next;
    end else if (FREE_ON_READ && cross_go) begin
      free_ptr <= free_ptr + {1'b0, rd_addr - free_ptr[7:0]} + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_tight <= 1'b0;
    end else begin
      ring_tight <= 9'(wr_ptr - free_ptr) > 9'd126;
    end
  end

  // status to the distributor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_credit <= 1'b0;
      free_at <= 9'd0;
      stream_at <= 9'd0;
      idle <= 1'b0;
    end else begin
      wr_credit <= queue_pop;
      free_at <= free_ptr;
      stream_at <= stream_start + {1'b0, read_index};
      idle <= (lines_held == 8'd0) && !queue_valid && !fetch_port && !fetch_data && (word_pairs == 4'd0)
              && !result_pending;
    end
  end

  // queue indices wrap below QUEUE, and the ring never holds more than 256 words
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (({1'b0, queue_put} < (QW+1)'(QUEUE)) && ({1'b0, queue_get} < (QW+1)'(QUEUE)))
        else $error("write queue index out of range");
      assert (!(wr_valid && !queue_pop && (queue_count == (QW+1)'(QUEUE))))
        else $error("write queue overflow");
      assert (9'(wr_ptr - free_ptr) <= 9'd256)
        else $error("ring overfilled");
      assert (!(res_valid && !result_pending))
        else $error("result without a line waiting for it");
      assert (!(res_valid && result_arrived))
        else $error("result arrived while the last one is unwritten");
      assert (!(head_release && !head_loaded))
        else $error("release without a head");
      assert (!(cross_go && (8'(rd_addr - oldest_start[7:0]) >= 8'(head_next - oldest_start))))
        else $error("read outside the oldest line");
      assert (!(FREE_ON_READ && cross_go && (8'(rd_addr - free_ptr[7:0]) >= 8'(head_next - free_ptr))))
        else $error("read of a freed word");
      assert (!(line_opens && line_open))
        else $error("line opened while another is open");
    end
  end

endmodule
