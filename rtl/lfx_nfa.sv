module lfx_nfa #(
  parameter int NFA_STATES = 48
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [8*NFA_STATES-1:0]  structure,

  input  logic                     word_valid,
  input  logic                     line_end,
  input  logic [NFA_STATES-1:0]    first_prev_enable,
  input  logic [NFA_STATES-1:0]    first_skip_enable,
  input  logic [NFA_STATES-1:0]    first_entry_enable,
  input  logic                     second_byte_step,
  input  logic                     second_close_step,
  input  logic                     second_hold_step,
  input  logic                     second_at_zero,
  input  logic [2*NFA_STATES-1:0]  reach,
  input  logic [23:0]              offset,
  input  logic [23:0]              offset_next,

  output logic [NFA_STATES-1:0]    result_active,
  output logic [36*NFA_STATES-1:0] tags
);

  logic [NFA_STATES-1:0] active;

  // state vector before each step and after the second
  logic [NFA_STATES-1:0]    step_active [3];
  logic [36*NFA_STATES-1:0] step_tags [3];

  assign step_active[0] = active;
  assign step_tags[0] = tags;

  for (genvar step = 0; step < 2; step++) begin : g_step
    logic [4:0] order [NFA_STATES];

    for (genvar s = 0; s < NFA_STATES; s++) begin : g_state
      logic        prev_enable;
      logic        self_enable;
      logic        skip_enable;
      logic        entry_enable;
      logic        capture_open;
      logic        capture_in;
      logic        prev_active;
      logic        skip_active;
      logic [35:0] prev_tags;
      logic [35:0] skip_tags;
      logic [4:0]  skip_prev_order;

      // predecessors and capture actions for this step
      if (step == 0) begin : g_first
        assign prev_enable = first_prev_enable[s];
        assign self_enable = structure[8*s + 1];
        assign skip_enable = first_skip_enable[s];
        assign entry_enable = first_entry_enable[s];
        assign capture_open = structure[8*s + 6];
        assign capture_in = structure[8*s + 7];
      end else begin : g_second
        logic [7:0] flags;

        assign flags = structure[8*s +: 8];

        // The word that follows a full last word carries the close alone,
        // so its second step holds every state.
        assign prev_enable = flags[0] & ~second_hold_step & (~flags[5] | second_close_step);
        assign self_enable = flags[1] | second_hold_step;
        assign skip_enable = flags[2] & ~second_hold_step & (~flags[5] | second_close_step);
        assign entry_enable = flags[3] & second_byte_step & (~flags[4] | second_at_zero);
        assign capture_open = flags[6] & ~second_hold_step;
        assign capture_in = flags[7] & ~second_hold_step;
      end

      if (s >= 1) begin : g_prev
        assign prev_active = step_active[step][s-1];
        assign prev_tags = step_tags[step][36*(s-1) +: 36];
        assign skip_prev_order = (s >= 2) ? order[s-1] : 5'b0;
      end else begin : g_no_prev
        assign prev_active = 1'b0;
        assign prev_tags = '0;
        assign skip_prev_order = '0;
      end

      if (s >= 2) begin : g_skip
        assign skip_active = step_active[step][s-2];
        assign skip_tags = step_tags[step][36*(s-2) +: 36];
      end else begin : g_no_skip
        assign skip_active = 1'b0;
        assign skip_tags = '0;
      end

      lfx_nfa_state u_state (
        .prev_enable     (prev_enable),
        .self_enable     (self_enable),
        .skip_enable     (skip_enable),
        .entry_enable    (entry_enable),
        .capture_open    (capture_open),
        .capture_in      (capture_in),
        .reach           (reach[NFA_STATES*step + s]),
        .offset          (offset[12*step +: 12]),
        .offset_next     (offset_next[12*step +: 12]),
        .prev_active     (prev_active),
        .self_active     (step_active[step][s]),
        .skip_active     (skip_active),
        .prev_tags       (prev_tags),
        .self_tags       (step_tags[step][36*s +: 36]),
        .skip_tags       (skip_tags),
        .skip_prev_order (skip_prev_order),
        .next_active     (step_active[step+1][s]),
        .next_tags       (step_tags[step+1][36*s +: 36]),
        .prev_self_order (order[s])
      );
    end
  end

  // state and tag registers, loaded once per word
  logic state_clk;

  lfx_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (word_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // The state vector is cleared as a line ends, so that the next line starts
  // empty without a mask in the loop. The tags stay for the selection in the
  // cycle after the close, and the active states are kept apart for it.
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= step_active[2] & ~{NFA_STATES{line_end}};
    end
  end

  always_ff @(posedge state_clk) begin
    tags <= step_tags[2];
  end

  always_ff @(posedge clk) begin
    if (word_valid && line_end) begin
      result_active <= step_active[2];
    end
  end

endmodule
