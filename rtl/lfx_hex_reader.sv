module lfx_hex_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         item_valid,
  input  logic [120:0] item_data,
  input  logic [3:0]   item_high_lane,
  input  logic [4:0]   item_width,
  input  logic [15:0]  item_lost,
  input  logic         item_last,
  output logic         item_consume,
  output logic         result_pending,
  output logic         result_valid,
  input  logic         result_accept,
  output logic [63:0]  result_value,
  output logic [4:0]   result_count,
  output logic         result_convert
);

  logic [63:0] reversed;
  logic [63:0] chunk;
  logic [4:0]  width;
  logic [63:0] lost_mask;
  logic [63:0] value;
  logic [63:0] next_value;
  logic        overflow;
  logic        invalid;
  logic        next_overflow;
  logic        next_invalid;
  logic [63:0] final_value;
  logic        final_convert;
  logic        finishing;

  // a word's digits are appended in one step, lane 0 being the most significant
  for (genvar l = 0; l < 16; l++) begin : g_lane
    assign reversed[4*(15-l) +: 4] = item_data[4*l +: 4];
  end

  assign chunk = reversed >> {~item_high_lane, 2'd0};

  assign width = item_width;

  // digits shifted out of the top are an overflow
  for (genvar n = 0; n < 16; n++) begin : g_lost
    assign lost_mask[4*n +: 4] = {4{item_lost[n]}};
  end
  assign next_value = (width[4] ? 64'd0 : value << {width[3:0], 2'd0}) | chunk;
  assign next_overflow = overflow || |(value & lost_mask);
  assign next_invalid = invalid || item_data[120];

  // the last word of a field waits until the previous result is taken
  assign item_consume = item_valid && !(item_last && result_pending);
  assign result_pending = finishing || result_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
      overflow <= 1'b0;
      invalid <= 1'b0;
      finishing <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      finishing <= item_consume && item_last;
      if (item_consume && item_last) begin
        value <= '0;
        overflow <= 1'b0;
        invalid <= 1'b0;
      end else if (item_consume) begin
        value <= next_value;
        overflow <= next_overflow;
        invalid <= next_invalid;
      end
      if (finishing) begin
        result_valid <= 1'b1;
      end else if (result_accept) begin
        result_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (item_consume && item_last) begin
      final_value <= next_value;
      final_convert <= next_overflow || next_invalid;
    end
  end

  // fewest bytes, at least one
  always_ff @(posedge clk) begin
    if (finishing) begin
      result_value <= final_value;
      result_convert <= final_convert;
      result_count <= 5'd1;
      for (int b = 1; b < 8; b++) begin
        if (final_value[8*b +: 8] != 8'd0) begin
          result_count <= 5'(b + 1);
        end
      end
    end
  end

endmodule
