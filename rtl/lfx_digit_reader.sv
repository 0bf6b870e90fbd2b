module lfx_digit_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         item_valid,
  input  logic [120:0] item_data,
  input  logic [15:0]  item_mask,
  input  logic         item_loading,
  input  logic [3:0]   item_start_lane,
  input  logic [3:0]   item_high_lane,
  input  logic [3:0]   next_high_lane,
  input  logic         next_empty,
  input  logic         next_hex,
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
  logic [71:0] partial_sum;
  logic [71:0] partial_carry;
  logic [36:0] low_value;
  logic [35:0] high_value;
  logic [35:0] high_value_carried;
  logic [71:0] value;
  logic        decimal_field;
  logic        overflow;
  logic        invalid;
  logic        finishing;
  logic        group_step;
  logic [4:0]  next_lane;
  logic        word_done;
  logic        step_group_step;
  logic [4:0]  step_next_lane;
  logic        step_word_done;
  logic        load_group_step;
  logic [4:0]  load_next_lane;
  logic        load_word_done;
  logic        empty;
  logic [71:0] decimal_sum;
  logic [71:0] decimal_carry;
  logic [71:0] hex_sum;
  logic [71:0] hex_carry;
  logic        hex_overflow;
  logic        step;
  logic        step_overflow;
  logic        step_invalid;
  logic [71:0] final_sum;
  logic [71:0] final_carry;
  logic        final_decimal;
  logic        final_flags;
  logic        counting;
  logic [63:0] counted_value;
  logic [7:0]  counted_high;
  logic [7:0]  counted_high_carried;
  logic        counted_carry;
  logic        counted_decimal;
  logic        counted_convert;

  // lane walk: aligned groups while whole, then single digits, from the lane set as the word arrives
  assign empty = item_mask == 16'd0;

  // the walk's decisions for the next lane are registered with it, to keep them off the consume chain
  assign step_group_step = {1'b0, next_lane[3:0]} + (item_hex ? 5'd3 : 5'd1) <= {1'b0, item_high_lane};
  assign step_next_lane = {1'b0, next_lane[3:0]} + (step_group_step ? (item_hex ? 5'd4 : 5'd2) : 5'd1);
  assign step_word_done = empty || step_next_lane > {1'b0, item_high_lane};
  assign load_group_step = {1'b0, item_start_lane} + (next_hex ? 5'd3 : 5'd1) <= {1'b0, next_high_lane};
  assign load_next_lane = {1'b0, item_start_lane} + (load_group_step ? (next_hex ? 5'd4 : 5'd2) : 5'd1);
  assign load_word_done = next_empty || load_next_lane > {1'b0, next_high_lane};
  assign next_lane = {1'b0, lane} + (group_step ? (item_hex ? 5'd4 : 5'd2) : 5'd1);

  // item data holds the decoded digits, the decimal groups and the invalid flag
  lfx_dec_converter u_decimal (
    .digits     (item_data[63:0]),
    .groups     (item_data[119:64]),
    .lane       (lane),
    .group_step (group_step),
    .sum_in     (partial_sum),
    .carry_in   (partial_carry),
    .sum_out    (decimal_sum),
    .carry_out  (decimal_carry)
  );

  lfx_hex_converter u_hex (
    .digits     (item_data[63:0]),
    .lane       (lane),
    .group_step (group_step),
    .sum_in     (partial_sum),
    .carry_in   (partial_carry),
    .sum_out    (hex_sum),
    .carry_out  (hex_carry),
    .overflow   (hex_overflow)
  );

  // the next field's digits go on while a result waits, and only its last step waits for the result to leave
  assign step = item_valid && !(item_last && word_done && result_pending);
  assign step_overflow = !empty && item_hex && hex_overflow;
  assign step_invalid = item_data[120];
  assign item_consume = step && word_done;

  // The value is kept as 72-bit sum and carry words. A decimal value below 2^64 is less than 2^71 after
  // a step, so both words stay exact, and an overflow shows in their high bits within two steps or in
  // the final sum. The final sum selects its high half by the low half's carry, to halve the chain.
  assign low_value = {1'b0, final_sum[35:0]} + {1'b0, final_carry[35:0]};
  assign high_value = final_sum[71:36] + final_carry[71:36];
  assign high_value_carried = final_sum[71:36] + final_carry[71:36] + 36'd1;
  assign value = {low_value[36] ? high_value_carried : high_value, low_value[35:0]};

  // the value starts from zero, so every field must end in a result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      counting <= 1'b0;
      result_valid <= 1'b0;
      partial_sum <= '0;
      partial_carry <= '0;
      decimal_field <= 1'b0;
      overflow <= 1'b0;
      invalid <= 1'b0;
    end else begin
      finishing <= item_consume && item_last;
      counting <= finishing;
      if (counting) begin
        result_valid <= 1'b1;
      end else if (result_accept) begin
        result_valid <= 1'b0;
      end
      if (item_consume && item_last) begin
        partial_sum <= '0;
        partial_carry <= '0;
        decimal_field <= 1'b0;
        overflow <= 1'b0;
        invalid <= 1'b0;
      end else begin
        if (step && !empty) begin
          partial_sum <= item_hex ? hex_sum : decimal_sum;
          partial_carry <= item_hex ? hex_carry : decimal_carry;
          decimal_field <= !item_hex;
        end
        overflow <= overflow | (step && step_overflow)
                  | (decimal_field && (|partial_sum[71:64] || |partial_carry[71:64]));
        if (step) begin
          invalid <= invalid | step_invalid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (item_loading) begin
      lane <= item_start_lane;
      group_step <= load_group_step;
      word_done <= load_word_done;
    end else if (step) begin
      lane <= next_lane[3:0];
      group_step <= step_group_step;
      word_done <= step_word_done;
    end
    if (item_consume && item_last) begin
      result_column <= item_column;
      result_record_flags <= item_record_flags;
    end
  end

  // the last step leaves its sum in its own registers, so the next field can start at once
  always_ff @(posedge clk) begin
    if (item_consume && item_last) begin
      final_sum <= item_hex ? hex_sum : decimal_sum;
      final_carry <= item_hex ? hex_carry : decimal_carry;
      final_decimal <= !item_hex;
      final_flags <= overflow | (step_overflow && !empty) | step_invalid | invalid
                   | (decimal_field && (|partial_sum[71:64] || |partial_carry[71:64]));
    end
  end

  // the sum is added up, then its bytes counted a cycle later, fewest bytes and at least one
  // Both high sums of the bits above 2^64 are registered here, and the carry of the low half picks one
  // a cycle later, to keep the carry select off the flag.
  always_ff @(posedge clk) begin
    if (finishing) begin
      counted_convert <= final_flags | (final_decimal && (|final_sum[71:64] || |final_carry[71:64]));
      counted_high <= high_value[35:28];
      counted_high_carried <= high_value_carried[35:28];
      counted_carry <= low_value[36];
      counted_decimal <= final_decimal;
      counted_value <= value[63:0];
    end
    if (counting) begin
      result_convert <= counted_convert || (counted_decimal && (counted_carry ? counted_high_carried : counted_high) != 8'd0);
      result_value <= counted_value;
      result_count <= 5'd1;
      for (int b = 1; b < 8; b++) begin
        if (counted_value[8*b +: 8] != 8'd0) begin
          result_count <= 5'(b + 1);
        end
      end
    end
  end

  assign result_pending = finishing || counting || result_valid;


endmodule
