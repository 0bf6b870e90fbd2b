module lfx_tile #(
  parameter int NFA_STATES = 48
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        line_valid,
  input  logic [15:0] line_data,
  input  logic [1:0]  line_count,
  input  logic        line_last,

  output logic        res_valid,
  output logic [7:0]  res_found,
  output logic [95:0] res_start,
  output logic [95:0] res_end,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  function automatic int slot_state(int field, int slot);
    return slot * (NFA_STATES / 4) + NFA_STATES / 4 - 1 - (7 - field) * NFA_STATES / 32;
  endfunction

  // every result slot names a state
  for (genvar f = 0; f < 8; f++) begin : g_slot_check
    for (genvar k = 0; k < 4; k++) begin : g_slot
      if (slot_state(f, k) < 0 || slot_state(f, k) >= NFA_STATES) begin : g_outside
        $error("result slot %0d of field %0d lies outside the states", k, f);
      end
    end
  end

  assign scan_out = '0;

  // the reset is registered at the boundary like every other tile input
  logic reset_q_n;

  always_ff @(posedge clk) begin
    reset_q_n <= rst_n;
  end

  // tables
  logic [1023:0]            class_table;
  logic [16*NFA_STATES-1:0] reach_table;
  logic [8*NFA_STATES-1:0]  structure;
  logic [31:0]              slot_use;

  lfx_tile_tables #(
    .NFA_STATES (NFA_STATES)
  ) u_tables (
    .clk         (clk),
    .rst_n       (reset_q_n),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata),
    .class_table (class_table),
    .reach_table (reach_table),
    .structure   (structure),
    .slot_use    (slot_use)
  );

  // T0 boundary registers
  logic        line_valid_q;
  logic [15:0] line_data_q;
  logic [1:0]  line_count_q;
  logic        line_last_q;

  always_ff @(posedge clk) begin
    if (!reset_q_n) begin
      line_valid_q <= 1'b0;
    end else begin
      line_valid_q <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    line_data_q  <= line_data;
    line_count_q <= line_count;
    line_last_q  <= line_last;
  end

  // line position and the extra close word after a full last word
  logic        in_line_q;
  logic        close_pending_q;
  logic [11:0] position_q;
  logic        word_first;
  logic [11:0] word_offset;

  assign word_first = ~in_line_q;
  assign word_offset = word_first ? 12'd0 : position_q;

  always_ff @(posedge clk) begin
    if (!reset_q_n) begin
      in_line_q       <= 1'b0;
      close_pending_q <= 1'b0;
    end else begin
      close_pending_q <= line_valid_q & line_last_q & (line_count_q == 2'd2);
      if (line_valid_q) begin
        in_line_q <= ~line_last_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid_q) begin
      position_q <= word_offset + 12'(line_count_q);
    end
  end

  // T1 classes
  logic [3:0] byte_class [2];

  for (genvar b = 0; b < 2; b++) begin : g_classifier
    lfx_classifier u_classifier (
      .class_table (class_table),
      .byte_value  (line_data_q[8*b +: 8]),
      .byte_class  (byte_class[b])
    );
  end

  logic        t1_valid;
  logic        t1_close_word;
  logic [1:0]  t1_count;
  logic [11:0] t1_offset;
  logic [3:0]  t1_class [2];

  always_ff @(posedge clk) begin
    if (!reset_q_n) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= line_valid_q | close_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    t1_close_word <= ~line_valid_q;
    t1_count      <= line_count_q;
    t1_offset     <= line_valid_q ? word_offset : position_q;
    t1_class[0]   <= byte_class[0];
    t1_class[1]   <= byte_class[1];
  end

  // T2 reach words and step controls
  logic [1:0]  byte_step;
  logic [1:0]  close_step;
  logic        hold_step;
  logic [11:0] second_offset;

  // A word of fewer than two bytes ends its line with a close step. A full
  // last word leaves the close to the word after it.
  assign byte_step[0] = ~t1_close_word & (t1_count != 2'd0);
  assign byte_step[1] = ~t1_close_word & (t1_count == 2'd2);
  assign close_step[0] = ~byte_step[0];
  assign close_step[1] = ~t1_close_word & (t1_count != 2'd2);
  assign hold_step = t1_close_word;
  assign second_offset = t1_offset + 12'(byte_step[0]);

  logic [NFA_STATES-1:0] close_mask;

  always_comb begin
    close_mask = '0;
    for (int f = 0; f < 8; f++) begin
      for (int k = 0; k < 4; k++) begin
        close_mask[slot_state(f, k)] = slot_use[4*f + k];
      end
    end
  end

  logic [NFA_STATES-1:0] step_reach [2];

  for (genvar b = 0; b < 2; b++) begin : g_reach
    lfx_reach #(
      .NFA_STATES (NFA_STATES)
    ) u_reach (
      .reach_table (reach_table),
      .close_mask  (close_mask),
      .byte_class  (t1_class[b]),
      .byte_step   (byte_step[b]),
      .close_step  (close_step[b]),
      .reach       (step_reach[b])
    );
  end

  logic                    t2_valid;
  logic                    t2_done;
  logic [NFA_STATES-1:0]   t2_prev_enable;
  logic [NFA_STATES-1:0]   t2_skip_enable;
  logic [NFA_STATES-1:0]   t2_entry_enable;
  logic                    t2_byte_step;
  logic                    t2_close_step;
  logic                    t2_hold_step;
  logic                    t2_at_zero;
  logic [2*NFA_STATES-1:0] t2_reach;
  logic [23:0]             t2_offset;
  logic [23:0]             t2_offset_next;

  always_ff @(posedge clk) begin
    if (!reset_q_n) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge clk) begin
    t2_done        <= t1_close_word | (t1_count != 2'd2);
    t2_byte_step   <= byte_step[1];
    t2_close_step  <= close_step[1];
    t2_hold_step   <= hold_step;
    t2_at_zero     <= second_offset == 12'd0;
    t2_reach       <= {step_reach[1], step_reach[0]};
    t2_offset      <= {second_offset, t1_offset};
    t2_offset_next <= {second_offset + 12'd1, t1_offset + 12'd1};
  end

  // The first step's predecessors are decoded here for each state, because
  // a broadcast of the step controls would be too late for the loop.
  for (genvar s = 0; s < NFA_STATES; s++) begin : g_first_step
    logic prev_flag;
    logic skip_flag;
    logic entry_flag;
    logic anchor_start;
    logic anchor_end;

    assign prev_flag = structure[8*s];
    assign skip_flag = structure[8*s + 2];
    assign entry_flag = structure[8*s + 3];
    assign anchor_start = structure[8*s + 4];
    assign anchor_end = structure[8*s + 5];

    always_ff @(posedge clk) begin
      t2_prev_enable[s]  <= prev_flag & (~anchor_end | close_step[0]);
      t2_skip_enable[s]  <= skip_flag & (~anchor_end | close_step[0]);
      t2_entry_enable[s] <= entry_flag & byte_step[0] & (~anchor_start | t1_offset == 12'd0);
    end
  end

  // T3 state and tag update
  logic [NFA_STATES-1:0]    result_active;
  logic [36*NFA_STATES-1:0] state_tags;

  lfx_nfa #(
    .NFA_STATES (NFA_STATES)
  ) u_nfa (
    .clk                (clk),
    .rst_n              (reset_q_n),
    .scan_en            (scan_en),
    .structure          (structure),
    .word_valid         (t2_valid),
    .line_end           (t2_done),
    .first_prev_enable  (t2_prev_enable),
    .first_skip_enable  (t2_skip_enable),
    .first_entry_enable (t2_entry_enable),
    .second_byte_step   (t2_byte_step),
    .second_close_step  (t2_close_step),
    .second_hold_step   (t2_hold_step),
    .second_at_zero     (t2_at_zero),
    .reach              (t2_reach),
    .offset             (t2_offset),
    .offset_next        (t2_offset_next),
    .result_active      (result_active),
    .tags               (state_tags)
  );

  logic closed_q;

  always_ff @(posedge clk) begin
    if (!reset_q_n) begin
      closed_q <= 1'b0;
    end else begin
      closed_q <= t2_valid & t2_done;
    end
  end

  // T4 field selection into the boundary registers
  logic [31:0]      slot_active;
  logic [36*32-1:0] slot_tags;

  for (genvar f = 0; f < 8; f++) begin : g_field
    for (genvar k = 0; k < 4; k++) begin : g_slot
      assign slot_active[4*f + k] = result_active[slot_state(f, k)];
      assign slot_tags[36*(4*f + k) +: 36] = state_tags[36*slot_state(f, k) +: 36];
    end
  end

  logic [7:0]  found;
  logic [95:0] capture_start;
  logic [95:0] capture_end;

  lfx_field_select u_field_select (
    .slot_active   (slot_active),
    .slot_tags     (slot_tags),
    .slot_use      (slot_use),
    .found         (found),
    .capture_start (capture_start),
    .capture_end   (capture_end)
  );

  always_ff @(posedge clk) begin
    if (!reset_q_n) begin
      res_valid <= 1'b0;
      res_found <= '0;
    end else begin
      res_valid <= closed_q;
      if (closed_q) begin
        res_found <= found;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (closed_q) begin
      res_start <= capture_start;
      res_end   <= capture_end;
    end
  end

endmodule
