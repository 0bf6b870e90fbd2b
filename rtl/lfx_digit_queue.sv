module lfx_digit_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [63:0]  in_digits,
  input  logic [15:0]  in_bad,
  input  logic [15:0]  in_mask,
  input  logic         in_hex,
  input  logic         in_last,
  output logic         out_valid,
  input  logic         out_consume,
  output logic [120:0] out_data,
  output logic [15:0]  out_mask,
  output logic [3:0]   out_high_lane,
  output logic [4:0]   out_width,
  output logic [15:0]  out_lost,
  output logic         out_hex,
  output logic         out_last,
  output logic         next_loading,
  output logic [3:0]   next_start_lane,
  output logic [3:0]   next_high_lane,
  output logic         next_empty,
  output logic         next_hex,
  output logic [1:0]   held
);

  logic        front_valid;
  logic [63:0] front_digits;
  logic        front_invalid;
  logic [15:0] front_mask;
  logic        front_hex;
  logic        front_last;
  logic        source_valid;
  logic [63:0] source_digits;
  logic        source_invalid;
  logic [15:0] source_mask;
  logic        source_hex;
  logic        source_last;
  logic        middle_valid;
  logic        middle_load;
  logic        out_load;
  logic [3:0]  low_lane;
  logic [3:0]  high_lane;
  logic [3:0]  group_start;
  logic [4:0]  group_end;
  logic [3:0]  start_lane;
  logic [4:0]  width;
  logic [4:0]  middle_width;
  logic [15:0] middle_lost;
  logic [63:0] middle_digits;
  logic        middle_invalid;
  logic [15:0] middle_mask;
  logic [3:0]  middle_start_lane;
  logic [3:0]  middle_high;
  logic        middle_hex;
  logic        middle_last;
  logic [55:0] decimal_groups;

  // the converter's credit keeps the queue from overflowing, so the input is never refused
  assign out_load = !out_valid || out_consume;
  assign middle_load = !middle_valid || out_load;
  assign next_loading = out_load && middle_valid;
  assign next_start_lane = middle_start_lane;
  assign next_high_lane = middle_high;
  assign next_empty = middle_mask == 16'd0;
  assign next_hex = middle_hex;
  assign held = {1'b0, front_valid} + {1'b0, middle_valid} + {1'b0, out_valid};

  // A word that finds the middle entry busy waits in the front entry. The third entry covers the
  // cycle that the read register adds between issue and arrival.
  assign source_valid = front_valid || in_valid;
  assign source_digits = front_valid ? front_digits : in_digits;
  assign source_invalid = front_valid ? front_invalid : |in_bad;
  assign source_mask = front_valid ? front_mask : in_mask;
  assign source_hex = front_valid ? front_hex : in_hex;
  assign source_last = front_valid ? front_last : in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      middle_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (front_valid) begin
        if (middle_load) begin
          front_valid <= in_valid;
        end
      end else begin
        front_valid <= in_valid && !middle_load;
      end
      if (middle_load) begin
        middle_valid <= source_valid;
      end
      if (out_load) begin
        out_valid <= middle_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (front_valid ? middle_load : !middle_load) begin
      front_digits <= in_digits;
      front_invalid <= |in_bad;
      front_mask <= in_mask;
      front_hex <= in_hex;
      front_last <= in_last;
    end
  end

  always_comb begin
    low_lane = '0;
    high_lane = '0;
    for (int l = 15; l >= 0; l--) begin
      if (source_mask[l]) begin
        low_lane = 4'(l);
      end
    end
    for (int l = 0; l < 16; l++) begin
      if (source_mask[l]) begin
        high_lane = 4'(l);
      end
    end
  end

  always_comb begin
    width = '0;
    for (int l = 0; l < 16; l++) begin
      width = width + {4'd0, source_mask[l]};
    end
  end

  // the digit walk starts on a whole group where one fits, four hex digits or two decimal ones
  assign group_start = source_hex ? {low_lane[3:2], 2'd0} : {low_lane[3:1], 1'b0};
  assign group_end = {1'b0, group_start} + (source_hex ? 5'd3 : 5'd1);
  assign start_lane = group_end <= {1'b0, high_lane} ? group_start : low_lane;

  always_ff @(posedge clk) begin
    if (middle_load) begin
      middle_digits <= source_digits;
      middle_invalid <= source_invalid;
      middle_mask <= source_mask;
      middle_start_lane <= start_lane;
      middle_high <= high_lane;
      middle_width <= width;
      for (int n = 0; n < 16; n++) begin
        middle_lost[n] <= 5'(n) + width >= 5'd16;
      end
      middle_hex <= source_hex;
      middle_last <= source_last;
    end
  end

  // decimal value of each aligned pair
  for (genvar k = 0; k < 8; k++) begin : g_pair
    assign decimal_groups[7*k +: 7] = {middle_digits[8*k +: 4], 3'd0} + {2'd0, middle_digits[8*k +: 4], 1'b0}
                                    + {3'd0, middle_digits[8*k + 4 +: 4]};
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= {middle_invalid, decimal_groups, middle_digits};
      out_mask <= middle_mask;
      out_high_lane <= middle_high;
      out_width <= middle_width;
      out_lost <= middle_lost;
      out_hex <= middle_hex;
      out_last <= middle_last;
    end
  end

endmodule
