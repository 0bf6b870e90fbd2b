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
  logic [4:0]   kept_count;
  logic [3:0]   low_lane;
  logic [3:0]   high_lane;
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
  logic [127:0] middle_word;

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

  // dropped bytes below each lane
  always_comb begin
    kept_count = '0;
    for (int l = 0; l < 16; l++) begin
      drop[l] = 4'(l) - kept_count[3:0];
      kept_count = kept_count + {4'd0, in_mask[l]};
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

  // the digit walk starts on a whole group where one fits
  assign group_end = {1'b0, low_lane[3:2], 2'd0} + 5'd3;
  assign start_lane = group_end <= {1'b0, high_lane} ? {low_lane[3:2], 2'd0} : low_lane;

  // integer words keep their lanes for the digit reader
  for (genvar l = 0; l < 16; l++) begin : g_entry
    assign entry_lanes[17*l +: 17] = {in_flags[5] || in_mask[l], in_flags[5] ? 4'd0 : drop[l],
                                      in_starts[l], in_columns[3*l +: 3], in_data[8*l +: 8]};
  end

  // each kept byte moves down by its drop count, one bit of it per step
  lfx_compact_step #(.Step(0)) u_step_one (
    .lanes_in  (entry_lanes),
    .lanes_out (first_lanes)
  );

  lfx_compact_step #(.Step(1)) u_step_two (
    .lanes_in  (first_lanes),
    .lanes_out (second_lanes)
  );

  always_ff @(posedge clk) begin
    if (middle_load) begin
      middle_lanes <= second_lanes;
    end
  end

  lfx_compact_step #(.Step(2)) u_step_four (
    .lanes_in  (middle_lanes),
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

  // integer words leave as digit values
  lfx_digit_decoder u_decoder (
    .word           (middle_word),
    .mask           (middle_mask),
    .hex            (middle_flags[4]),
    .digits         (digits),
    .decimal_groups (decimal_groups),
    .invalid        (invalid)
  );

  for (genvar l = 0; l < 16; l++) begin : g_word
    assign middle_word[8*l +: 8] = middle_lanes[17*l +: 8];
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
