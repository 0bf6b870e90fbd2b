module lfx_byte_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_last,
  output logic         in_pop,
  input  logic         out_space,
  output logic         out_push,
  output logic [127:0] out_data,
  output logic [15:0]  out_newline,
  output logic [4:0]   out_count,
  output logic         out_last
);

  logic [3:0]   fill;
  logic         flush;
  logic         resend;
  logic [127:0] held_data;
  logic [15:0]  held_newline;

  logic [4:0]   in_count;
  logic [7:0]   rotate_bits;
  logic [4:0]   rotate_lanes;
  logic [127:0] rotated_data;
  logic [15:0]  in_newline;
  logic [15:0]  rotated_newline;
  logic [15:0]  below_fill;
  logic [127:0] merged_data;
  logic [15:0]  merged_newline;
  logic [15:0]  tail_lanes;
  logic         tail_newline;
  logic [5:0]   total;
  logic         total_full;

  // valid bytes are contiguous from byte 0
  always_comb begin
    in_count = 5'd0;
    for (int lane = 0; lane < 16; lane++) begin
      if (in_keep[lane]) begin
        in_count = 5'(lane + 1);
      end
    end
  end

  // rotate the beat up by the number of bytes already held
  assign rotate_lanes = 5'd16 - {1'b0, fill};
  assign rotate_bits = {rotate_lanes, 3'b000};
  assign rotated_data = 128'({in_data, in_data} >> rotate_bits);

  // newlines are found before the rotation, which keeps the compare off the fill path
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      in_newline[lane] = in_keep[lane] && (in_data[8*lane +: 8] == 8'h0a);
    end
  end

  assign rotated_newline = 16'({in_newline, in_newline} >> rotate_lanes);

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      below_fill[lane] = 4'(lane) < fill;
      merged_data[8*lane +: 8] = below_fill[lane] ? held_data[8*lane +: 8] : rotated_data[8*lane +: 8];
      merged_newline[lane] = below_fill[lane] ? held_newline[lane] : rotated_newline[lane];
    end
  end

  assign total = {2'b00, fill} + {1'b0, in_count};
  assign total_full = total >= 6'd16;

  // the bytes left over after a full word
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      tail_lanes[lane] = 4'(lane) < total[3:0];
    end
  end

  assign tail_newline = |(rotated_newline & tail_lanes);

  // A held tail goes out as a last beat of its own. A partial word with a new line end in it goes out as
  // a short word and is kept, so that no line end waits for later input, and so does a tail with a line
  // end left over after a full word. The word sent once it fills repeats those bytes, and the
  // distributor resumes after the last line end it has taken.
  always_comb begin
    out_push = 1'b0;
    in_pop = 1'b0;
    out_data = merged_data;
    out_newline = merged_newline;
    out_count = 5'd16;
    out_last = 1'b0;
    if (flush) begin
      out_push = out_space;
      out_data = held_data;
      out_newline = held_newline & below_fill;
      out_count = {1'b0, fill};
      out_last = 1'b1;
    end else if (resend) begin
      out_push = out_space;
      out_data = held_data;
      out_newline = held_newline & below_fill;
      out_count = {1'b0, fill};
    end else if (in_valid) begin
      if (total_full) begin
        out_push = out_space;
        in_pop = out_space;
        out_last = in_last && (total == 6'd16);
      end else if (in_last) begin
        out_push = out_space;
        in_pop = out_space;
        out_count = total[4:0];
        out_last = 1'b1;
      end else if (|in_newline) begin
        out_push = out_space;
        in_pop = out_space;
        out_count = total[4:0];
      end else begin
        in_pop = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 4'd0;
      flush <= 1'b0;
      resend <= 1'b0;
    end else if (flush) begin
      if (out_space) begin
        fill <= 4'd0;
        flush <= 1'b0;
      end
    end else if (resend) begin
      if (out_space) begin
        resend <= 1'b0;
      end
    end else if (in_pop) begin
      if (total_full) begin
        fill <= total[3:0];
        flush <= in_last && (total != 6'd16);
        resend <= !in_last && tail_newline;
      end else if (in_last) begin
        fill <= 4'd0;
      end else begin
        fill <= total[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!flush && !resend && in_pop) begin
      if (total_full) begin
        held_data <= rotated_data;
        held_newline <= rotated_newline;
      end else begin
        held_data <= merged_data;
        held_newline <= merged_newline;
      end
    end
  end

endmodule
