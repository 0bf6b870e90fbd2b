module lfx_digit_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         item_valid,
  input  logic [120:0] item_data,
  input  logic [15:0]  item_mask,
  input  logic         item_loading,
  input  logic [3:0]   item_start_lane,
  input  logic [3:0]   item_high_lane,
  input  logic [2:0]   item_column,
  input  logic         item_hex,
  input  logic         item_last,
  input  logic [2:0]   item_record_flags,
  output logic         item_consume,
  output logic         result_pending,
  output logic         result_valid,
  input  logic         result_accept,
  output logic [63:0]  result_value,
  output logic [4:0]   result_count,
  output logic [2:0]   result_column,
  output logic [2:0]   result_record_flags,
  output logic         result_convert
);

  logic [3:0]  lane;
  logic [63:0] value;
  logic        overflow;
  logic        invalid;
  logic        finishing;
  logic        group_step;
  logic [4:0]  next_lane;
  logic        word_done;
  logic        empty;
  logic [63:0] base_value;
  logic [63:0] decimal_value;
  logic [63:0] hex_value;
  logic        decimal_overflow;
  logic        hex_overflow;
  logic        step;
  logic [63:0] step_value;
  logic        step_overflow;
  logic        step_invalid;

  // lane walk: aligned groups of four while whole, then single digits, from the lane set as the word arrives
  assign empty = item_mask == 16'd0;
  assign group_step = {1'b0, lane} + 5'd3 <= {1'b0, item_high_lane};
  assign next_lane = {1'b0, lane} + (group_step ? 5'd4 : 5'd1);
  assign word_done = empty || next_lane > {1'b0, item_high_lane};
  assign base_value = value;

  // item data holds the decoded digits, the decimal groups and the invalid flag
  lfx_dec_converter u_decimal (
    .digits     (item_data[63:0]),
    .groups     (item_data[119:64]),
    .lane       (lane),
    .group_step (group_step),
    .value      (base_value),
    .next_value (decimal_value),
    .overflow   (decimal_overflow)
  );

  lfx_hex_converter u_hex (
    .digits     (item_data[63:0]),
    .lane       (lane),
    .group_step (group_step),
    .value      (base_value),
    .next_value (hex_value),
    .overflow   (hex_overflow)
  );

  assign step = item_valid && !result_valid && !finishing;
  assign step_value = empty ? base_value : item_hex ? hex_value : decimal_value;
  assign step_overflow = !empty && (item_hex ? hex_overflow : decimal_overflow);
  assign step_invalid = item_data[120];
  assign item_consume = step && word_done;

  // the value starts from zero, so every field must end in a result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      result_valid <= 1'b0;
      value <= '0;
      overflow <= 1'b0;
      invalid <= 1'b0;
    end else begin
      finishing <= item_consume && item_last;
      if (finishing) begin
        result_valid <= 1'b1;
      end else if (result_accept) begin
        result_valid <= 1'b0;
      end
      if (result_accept) begin
        value <= '0;
        overflow <= 1'b0;
        invalid <= 1'b0;
      end else if (step) begin
        value <= step_value;
        overflow <= overflow | step_overflow;
        invalid <= invalid | step_invalid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (item_loading) begin
      lane <= item_start_lane;
    end else if (step) begin
      lane <= next_lane[3:0];
    end
    if (item_consume && item_last) begin
      result_column <= item_column;
      result_record_flags <= item_record_flags;
    end
  end

  // fewest bytes, at least one
  always_ff @(posedge clk) begin
    if (finishing) begin
      result_count <= 5'd1;
      for (int b = 1; b < 8; b++) begin
        if (value[8*b +: 8] != 8'd0) begin
          result_count <= 5'(b + 1);
        end
      end
    end
  end

  assign result_pending = finishing || result_valid;
  assign result_value = value;
  assign result_convert = overflow || invalid;

endmodule
