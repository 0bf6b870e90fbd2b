module lfx_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [47:0]  in_columns,
  input  logic [15:0]  in_starts,
  input  logic [4:0]   in_count,
  input  logic         in_last,
  input  logic         in_overlong,
  input  logic         in_tlast,
  input  logic         in_convert,
  output logic         in_accept,
  output logic [4:0]   room,
  output logic         emit_ready,
  output logic         fill_ready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [71:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         record_done,
  output logic         idle
);

  logic [4:0]   fill;
  logic [127:0] part_data;
  logic [63:0]  part_user;
  logic         record_convert;
  logic         record_tlast;

  logic         flush_valid;
  logic [15:0]  flush_keep;
  logic [2:0]   flush_flags;

  logic [216:0] beat;
  logic [216:0] held_beat [2];
  logic         write_slot;
  logic         read_slot;
  logic [13:0]  read_copy;
  logic [1:0]   held_count;
  logic         out_valid;
  logic         held_last;
  logic         full;
  logic         taken;

  logic [63:0]  in_user;
  logic [127:0] rotated_data;
  logic [63:0]  rotated_user;
  logic [127:0] merged_data;
  logic [63:0]  merged_user;
  logic [5:0]   total;
  logic         emit_full;
  logic         would_emit;
  logic         can_emit;
  logic         flush_emit;
  logic         beat_valid;
  logic [2:0]   in_flags;
  logic [127:0] beat_data;
  logic [63:0]  beat_user;
  logic [15:0]  in_keep;
  logic [15:0]  rotated_keep;
  logic [15:0]  fill_lanes;
  logic         beat_last;
  logic [2:0]   beat_flags;
  logic [15:0]  beat_keep;
  logic [63:0]  kept_user;

  for (genvar l = 0; l < 16; l++) begin : g_user
    assign in_user[4*l +: 4] = {in_starts[l], in_columns[3*l +: 3]};
  end

  for (genvar l = 0; l < 16; l++) begin : g_lane
    assign in_keep[l] = 5'(l) < in_count;
    assign fill_lanes[l] = 5'(l) < fill;
  end

  // place the item after the bytes already held
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      logic [3:0] source;
      source = 4'(l) - fill[3:0];
      rotated_data[8*l +: 8] = in_data[8*source +: 8];
      rotated_user[4*l +: 4] = in_user[4*source +: 4];
      rotated_keep[l] = in_keep[source];
      merged_data[8*l +: 8] = fill_lanes[l] ? part_data[8*l +: 8] : rotated_data[8*l +: 8];
      merged_user[4*l +: 4] = fill_lanes[l] ? part_user[4*l +: 4] : rotated_user[4*l +: 4];
    end
  end

  // a full beat waits for the next byte so that the last beat is never empty
  // The room left in the beat is kept beside the fill, so that no adder sits on the accept chain.
  assign total = {1'b0, fill} + {1'b0, in_count};
  assign emit_full = in_count > room;
  assign would_emit = emit_full || in_last;
  assign can_emit = !full && !flush_valid;
  // an item that only fills may pass a flush only as the flush leaves, since both use the partial beat
  assign in_accept = in_valid && (would_emit ? can_emit : !(flush_valid && full));
  assign emit_ready = can_emit;
  assign fill_ready = !(flush_valid && full);
  assign flush_emit = flush_valid && !full;
  assign beat_valid = flush_emit || (in_accept && would_emit);
  assign in_flags = {record_tlast || in_tlast, record_convert || in_convert, in_overlong};

  // a flush sends the remainder held in the partial beat
  // Kept lanes come from the item's own count rotated with its bytes, so the sum of fill and count
  // stays off the beat.
  always_comb begin
    if (flush_valid) begin
      beat_data = part_data;
      beat_user = part_user;
      beat_keep = flush_keep;
      beat_last = 1'b1;
      beat_flags = flush_flags;
    end else begin
      beat_data = merged_data;
      beat_user = merged_user;
      beat_keep = emit_full ? 16'hFFFF : fill_lanes | rotated_keep;
      beat_last = !emit_full;
      beat_flags = emit_full ? 3'd0 : in_flags;
    end
  end

  for (genvar l = 0; l < 16; l++) begin : g_keep
    assign kept_user[4*l +: 4] = beat_keep[l] ? beat_user[4*l +: 4] : 4'd0;
  end

  assign beat = {beat_data, beat_keep, beat_last, {5'd0, beat_flags}, kept_user};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      room <= 5'd16;
      flush_valid <= 1'b0;
      record_convert <= 1'b0;
      record_tlast <= 1'b0;
    end else begin
      if (flush_emit) begin
        flush_valid <= 1'b0;
      end
      if (in_accept) begin
        if (in_last) begin
          fill <= '0;
          room <= 5'd16;
          record_convert <= 1'b0;
          record_tlast <= 1'b0;
          flush_valid <= emit_full;
        end else begin
          fill <= emit_full ? 5'(total - 6'd16) : total[4:0];
          room <= emit_full ? 5'(6'd32 - total) : 5'(6'd16 - total);
          record_convert <= record_convert || in_convert;
          record_tlast <= record_tlast || in_tlast;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_accept) begin
      if (emit_full) begin
        part_data <= rotated_data;
        part_user <= rotated_user;
      end else begin
        part_data <= merged_data;
        part_user <= merged_user;
      end
    end
    if (in_accept && in_last && emit_full) begin
      flush_keep <= rotated_keep & fill_lanes;
      flush_flags <= in_flags;
    end
  end

  // two held beats, so that tready moves only the read side
  assign out_valid = held_count != 2'd0;
  assign full = held_count == 2'd2;
  assign taken = out_valid && m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      read_copy <= '0;
      held_count <= '0;
    end else begin
      if (beat_valid) begin
        write_slot <= !write_slot;
      end
      if (taken) begin
        read_slot <= !read_slot;
        read_copy <= {14{!read_slot}};
      end
      held_count <= held_count + {1'b0, beat_valid} - {1'b0, taken};
    end
  end

  // the free slot takes every beat, so its enable stays off the accept chain
  always_ff @(posedge clk) begin
    if (!full) begin
      held_beat[write_slot] <= beat;
    end
  end

  // Each group of 16 output bits has its own copy of the read slot, because one register could not
  // drive all 217 selects and still leave the output port its budget.
  logic [216:0] out_beat;

  always_comb begin
    for (int bit_index = 0; bit_index < 217; bit_index++) begin
      out_beat[bit_index] = held_beat[read_copy[bit_index / 16]][bit_index];
    end
  end

  assign {m_axis_tdata, m_axis_tkeep, held_last, m_axis_tuser} = out_beat;

  // the copies always equal the slot they stand for, and the rotation takes the fill modulo 16
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (read_copy == {14{read_slot}})
        else $error("a copy of the read slot differs from it");
      assert (fill <= 5'd16)
        else $error("packer fill beyond one beat");
    end
  end

  // the held beats have no reset, so tlast is gated to stay known after reset
  assign m_axis_tlast = held_last && m_axis_tvalid;

  // the synchronized reset drops tvalid at once
  assign m_axis_tvalid = out_valid && rst_n;
  // The record pulse is registered to keep m_axis_tready off the counter's clock gate, and the
  // block stays busy until the pulse has left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_done <= 1'b0;
    end else begin
      record_done <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

  assign idle = fill == 5'd0 && !flush_valid && !out_valid && !record_done;

endmodule
