module lfx_byte_compactor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [85:0]  in_item,
  output logic         in_ready,
  output logic         out_valid,
  input  logic         out_consume,
  output logic [127:0] out_data,
  output logic [47:0]  out_columns,
  output logic [15:0]  out_starts,
  output logic [4:0]   out_count,
  output logic [15:0]  out_mask,
  output logic         next_loading,
  output logic [3:0]   next_start_lane,
  output logic [3:0]   next_high_lane,
  output logic         next_empty,
  output logic         next_hex,
  output logic [3:0]   out_high_lane,
  output logic [5:0]   out_flags
);

  logic         middle_valid;
  logic         middle_load;
  logic         out_load;
  logic [5:0]   in_flags;
  logic [15:0]  in_mask;
  logic [47:0]  in_columns;
  logic [15:0]  in_starts;
  logic [3:0]   drop [16];
  logic [2:0]   nibble_kept [4];
  logic [2:0]   nibble_dropped [4];
  logic [4:0]   kept_count;
  logic [3:0]   low_lane;
  logic [3:0]   high_lane;
  logic [3:0]   group_start;
  logic [4:0]   group_end;
  logic [3:0]   start_lane;
  logic [63:0]  digits;
  logic [55:0]  decimal_groups;
  logic         invalid;

  logic [271:0] entry_lanes;
  logic [271:0] first_lanes;
  logic [271:0] second_lanes;
  logic [271:0] middle_lanes;
  logic [271:0] third_lanes;
  logic [271:0] final_lanes;
  logic [4:0]   middle_count;
  logic [15:0]  middle_mask;
  logic [3:0]   middle_start_lane;
  logic [3:0]   middle_high;
  logic [5:0]   middle_flags;

  // flags: integer, hex, field last, record last, overlong, tlast
  assign in_flags = {in_item[85:83], in_item[2:0]};
  assign in_mask = in_item[82:67];
  assign in_columns = in_item[66:19];
  assign in_starts = in_item[18:3];

  assign out_load = !out_valid || out_consume;
  assign middle_load = !middle_valid || out_load;
  assign in_ready = middle_load;
  assign next_loading = out_load && middle_valid;
  assign next_start_lane = middle_start_lane;
  assign next_high_lane = middle_high;
  assign next_empty = middle_mask == 16'd0;
  assign next_hex = middle_flags[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (middle_load) begin
        middle_valid <= in_valid;
      end
      if (out_load) begin
        out_valid <= middle_valid;
      end
    end
  end

  // bytes kept and dropped below each lane, counted by nibbles so that no count ripples across the word
  for (genvar n = 0; n < 4; n++) begin : g_nibble
    assign nibble_kept[n] = {2'd0, in_mask[4*n]} + {2'd0, in_mask[4*n+1]} + {2'd0, in_mask[4*n+2]}
                          + {2'd0, in_mask[4*n+3]};
    assign nibble_dropped[n] = 3'd4 - nibble_kept[n];
  end

  assign kept_count = {2'd0, nibble_kept[0]} + {2'd0, nibble_kept[1]} + {2'd0, nibble_kept[2]}
                    + {2'd0, nibble_kept[3]};

  for (genvar l = 0; l < 16; l++) begin : g_drop
    logic [1:0] dropped_in_nibble;

    if (l % 4 == 0) begin : g_first
      assign dropped_in_nibble = 2'd0;
    end else if (l % 4 == 1) begin : g_second
      assign dropped_in_nibble = {1'b0, !in_mask[l-1]};
    end else if (l % 4 == 2) begin : g_third
      assign dropped_in_nibble = {1'b0, !in_mask[l-1]} + {1'b0, !in_mask[l-2]};
    end else begin : g_fourth
      assign dropped_in_nibble = {1'b0, !in_mask[l-1]} + {1'b0, !in_mask[l-2]} + {1'b0, !in_mask[l-3]};
    end

    // one sum of every count below the lane, so that it is built as a single tree
    if (l < 4) begin : g_nibble_zero
      assign drop[l] = {2'd0, dropped_in_nibble};
    end else if (l < 8) begin : g_nibble_one
      assign drop[l] = {1'b0, nibble_dropped[0]} + {2'd0, dropped_in_nibble};
    end else if (l < 12) begin : g_nibble_two
      assign drop[l] = {1'b0, nibble_dropped[0]} + {1'b0, nibble_dropped[1]} + {2'd0, dropped_in_nibble};
    end else begin : g_nibble_three
      assign drop[l] = {1'b0, nibble_dropped[0]} + {1'b0, nibble_dropped[1]} + {1'b0, nibble_dropped[2]}
                     + {2'd0, dropped_in_nibble};
    end
  end

  always_comb begin
    low_lane = '0;
    high_lane = '0;
    for (int l = 15; l >= 0; l--) begin
      if (in_mask[l]) begin
        low_lane = 4'(l);
      end
    end
    for (int l = 0; l < 16; l++) begin
      if (in_mask[l]) begin
        high_lane = 4'(l);
      end
    end
  end

  // the digit walk starts on a whole group where one fits, four hex digits or two decimal ones
  assign group_start = in_flags[4] ? {low_lane[3:2], 2'd0} : {low_lane[3:1], 1'b0};
  assign group_end = {1'b0, group_start} + (in_flags[4] ? 5'd3 : 5'd1);
  assign start_lane = group_end <= {1'b0, high_lane} ? group_start : low_lane;

  // integer words keep their lanes, and arrive with digit values in place of characters
  for (genvar l = 0; l < 16; l++) begin : g_entry
    assign entry_lanes[17*l +: 17] = {in_flags[5] || in_mask[l],
                                      in_flags[5] ? 4'd0 : drop[l],
                                      in_starts[l], in_columns[3*l +: 3], in_data[8*l +: 8]};
  end

  // each kept byte moves down by its drop count, one bit of it per step, after the register
  always_ff @(posedge clk) begin
    if (middle_load) begin
      middle_lanes <= entry_lanes;
    end
  end

  lfx_compact_step #(.Step(0)) u_step_one (
    .lanes_in  (middle_lanes),
    .lanes_out (first_lanes)
  );

  lfx_compact_step #(.Step(1)) u_step_two (
    .lanes_in  (first_lanes),
    .lanes_out (second_lanes)
  );

  lfx_compact_step #(.Step(2)) u_step_four (
    .lanes_in  (second_lanes),
    .lanes_out (third_lanes)
  );

  lfx_compact_step #(.Step(3)) u_step_eight (
    .lanes_in  (third_lanes),
    .lanes_out (final_lanes)
  );

  always_ff @(posedge clk) begin
    if (middle_load) begin
      middle_count <= kept_count;
      middle_mask <= in_mask;
      middle_start_lane <= start_lane;
      middle_high <= high_lane;
      middle_flags <= in_flags;
    end
  end

  // digit values and the decimal value of each aligned pair
  for (genvar l = 0; l < 16; l++) begin : g_digit
    assign digits[4*l +: 4] = middle_lanes[17*l +: 4];
  end

  always_comb begin
    invalid = 1'b0;
    for (int l = 0; l < 16; l++) begin
      invalid = invalid | middle_lanes[17*l + 7];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_pair
    assign decimal_groups[7*k +: 7] = {digits[8*k +: 4], 3'd0} + {2'd0, digits[8*k +: 4], 1'b0}
                                    + {3'd0, digits[8*k + 4 +: 4]};
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (middle_flags[5]) begin
        out_data <= {7'd0, invalid, decimal_groups, digits};
      end else begin
        for (int l = 0; l < 16; l++) begin
          out_data[8*l +: 8] <= final_lanes[17*l +: 8];
        end
      end
      for (int l = 0; l < 16; l++) begin
        out_columns[3*l +: 3] <= final_lanes[17*l + 16] ? final_lanes[17*l + 8 +: 3] : 3'd0;
        out_starts[l] <= final_lanes[17*l + 16] && final_lanes[17*l + 11];
      end
      out_count <= middle_count;
      out_mask <= middle_mask;
      out_high_lane <= middle_high;
      out_flags <= middle_flags;
    end
  end

endmodule
