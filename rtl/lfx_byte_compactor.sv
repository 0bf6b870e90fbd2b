module lfx_byte_compactor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [106:0] in_item,
  output logic         in_ready,
  input  logic         value_valid,
  input  logic [63:0]  value_data,
  input  logic [4:0]   value_count,
  input  logic         value_convert,
  output logic         value_accept,
  output logic         out_valid,
  input  logic         out_consume,
  output logic [127:0] out_data,
  output logic [47:0]  out_columns,
  output logic [15:0]  out_starts,
  output logic [4:0]   out_count,
  output logic [3:0]   out_flags,
  output logic         idle
);

  logic         entry_valid;
  logic         entry_load;
  logic [127:0] entry_data;
  logic [15:0]  entry_mask;
  logic [15:0]  entry_starts;
  logic [47:0]  entry_columns;
  logic [3:0]   entry_flags;
  logic         middle_valid;
  logic         middle_load;
  logic         out_load;
  logic         value_use;
  logic         value_pop;
  logic [4:0]   value_offset;
  logic         value_ready;
  logic [3:0]   in_flags;
  logic [15:0]  digit_lanes;
  logic [15:0]  value_lanes;
  logic [15:0]  in_mask;
  logic [47:0]  in_columns;
  logic [15:0]  in_starts;
  logic [127:0] kept_data;
  logic [3:0]   drop [16];
  logic [2:0]   nibble_kept [4];
  logic [2:0]   nibble_dropped [4];
  logic [4:0]   kept_count;

  logic [271:0] entry_lanes;
  logic [271:0] first_lanes;
  logic [271:0] second_lanes;
  logic [271:0] middle_lanes;
  logic [271:0] third_lanes;
  logic [271:0] final_lanes;
  logic [4:0]   middle_count;
  logic [3:0]   middle_flags;

  assign value_use = in_item[105];
  assign value_pop = in_item[104];
  assign value_offset = in_item[103:99];
  assign digit_lanes = in_item[98:83];
  assign in_columns = in_item[66:19];
  assign in_starts = in_item[18:3];

  // a word that holds the first digits of an integer field waits for its value
  assign value_ready = !value_use || value_valid;
  assign in_flags = {value_pop && value_convert, in_item[2:0]};

  assign out_load = !out_valid || out_consume;
  assign middle_load = !middle_valid || out_load;
  assign entry_load = !entry_valid || middle_load;
  assign in_ready = entry_load && value_ready;
  assign value_accept = in_valid && entry_load && value_pop && value_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      middle_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (entry_load) begin
        entry_valid <= in_valid && value_ready;
      end
      if (middle_load) begin
        middle_valid <= entry_valid;
      end
      if (out_load) begin
        out_valid <= middle_valid;
      end
    end
  end

  assign idle = !entry_valid && !middle_valid && !out_valid;

  // the value takes the lanes of the field's first digits, little endian, and its other digits are dropped
  for (genvar l = 0; l < 16; l++) begin : g_value
    logic [4:0] index;

    assign index = 5'(l) - value_offset;
    assign value_lanes[l] = value_use && index < value_count;
    assign kept_data[8*l +: 8] = value_lanes[l] ? value_data[8*index[2:0] +: 8] : in_data[8*l +: 8];
  end

  assign in_mask = (in_item[82:67] & ~digit_lanes) | value_lanes;

  // the value is placed a stage ahead of the drop counts, to keep the value select off them
  always_ff @(posedge clk) begin
    if (entry_load) begin
      entry_data <= kept_data;
      entry_mask <= in_mask;
      entry_starts <= in_starts;
      entry_columns <= in_columns;
      entry_flags <= in_flags;
    end
  end

  // bytes kept and dropped below each lane, counted by nibbles so that no count ripples across the word
  for (genvar n = 0; n < 4; n++) begin : g_nibble
    assign nibble_kept[n] = {2'd0, entry_mask[4*n]} + {2'd0, entry_mask[4*n+1]} + {2'd0, entry_mask[4*n+2]}
                          + {2'd0, entry_mask[4*n+3]};
    assign nibble_dropped[n] = 3'd4 - nibble_kept[n];
  end

  assign kept_count = {2'd0, nibble_kept[0]} + {2'd0, nibble_kept[1]} + {2'd0, nibble_kept[2]}
                    + {2'd0, nibble_kept[3]};

  for (genvar l = 0; l < 16; l++) begin : g_drop
    logic [1:0] dropped_in_nibble;

    if (l % 4 == 0) begin : g_first
      assign dropped_in_nibble = 2'd0;
    end else if (l % 4 == 1) begin : g_second
      assign dropped_in_nibble = {1'b0, !entry_mask[l-1]};
    end else if (l % 4 == 2) begin : g_third
      assign dropped_in_nibble = {1'b0, !entry_mask[l-1]} + {1'b0, !entry_mask[l-2]};
    end else begin : g_fourth
      assign dropped_in_nibble = {1'b0, !entry_mask[l-1]} + {1'b0, !entry_mask[l-2]} + {1'b0, !entry_mask[l-3]};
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

  for (genvar l = 0; l < 16; l++) begin : g_entry
    assign entry_lanes[17*l +: 17] = {entry_mask[l], drop[l], entry_starts[l], entry_columns[3*l +: 3], entry_data[8*l +: 8]};
  end

  // each kept byte moves down by its drop count, one bit of it per step, after the register
  always_ff @(posedge clk) begin
    if (middle_load) begin
      middle_lanes <= entry_lanes;
      middle_count <= kept_count;
      middle_flags <= entry_flags;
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
    if (out_load) begin
      for (int l = 0; l < 16; l++) begin
        out_data[8*l +: 8] <= final_lanes[17*l +: 8];
        out_columns[3*l +: 3] <= final_lanes[17*l + 16] ? final_lanes[17*l + 8 +: 3] : 3'd0;
        out_starts[l] <= final_lanes[17*l + 16] && final_lanes[17*l + 11];
      end
      out_count <= middle_count;
      out_flags <= middle_flags;
    end
  end

  // the value has eight bytes, so the three-bit byte index covers every lane that takes it
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && value_use && value_valid && value_count > 5'd8))
        else $error("value longer than eight bytes");
    end
  end

endmodule
