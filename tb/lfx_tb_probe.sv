module lfx_tb_probe;
  timeunit 1ns;
  timeprecision 1ps;

  lfx_tb bench ();

  localparam int TILES = 8;
  localparam int LANES = 2;
  localparam int RESULT_DEPTH = 64;

  // results read as written
  // Each tile's results are queued as the tile gives them and compared with
  // the head that its buffer shows when the crossbar releases the line. A
  // result replaced before it was read shows up as a head that differs from
  // the oldest queued result. Chunks of overlong lines have no result, and
  // the result of a cut head is dropped unread.
  logic [199:0] results [TILES][RESULT_DEPTH];
  int result_first [TILES];
  int result_count [TILES];
  int results_checked;
  int result_errors;

  initial begin
    for (int t = 0; t < TILES; t++) begin
      result_first[t] = 0;
      result_count[t] = 0;
    end
    results_checked = 0;
    result_errors = 0;
  end

  function automatic logic [199:0] tile_result(input int t);
    return {bench.dut.res_found[8*t +: 8], bench.dut.res_start[96*t +: 96], bench.dut.res_end[96*t +: 96]};
  endfunction

  function automatic logic [199:0] tile_head(input int t);
    return {bench.dut.head_found[8*t +: 8], bench.dut.head_start[96*t +: 96], bench.dut.head_end[96*t +: 96]};
  endfunction

  task automatic result_error(input string message);
    result_errors++;
    $error("%s", message);
  endtask

  always @(posedge bench.clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (bench.main_in_reset) begin
        result_first[t] = 0;
        result_count[t] = 0;
      end else begin
        if (bench.dut.rd_release[t] === 1'b1 && bench.dut.head_flags[4*t + 1] !== 1'b1) begin
          if (result_count[t] == 0) begin
            result_error($sformatf("tile %0d: its buffer released a line for which the tile gave no result", t));
          end else begin
            if (bench.dut.head_flags[4*t] !== 1'b1) begin
              results_checked++;
              if (tile_head(t) !== results[t][result_first[t]])
                result_error($sformatf("tile %0d: the result read for a line is not the one the tile gave for it",
                                       t));
            end
            result_first[t] = (result_first[t] + 1) % RESULT_DEPTH;
            result_count[t]--;
          end
        end
        if (bench.dut.res_valid[t] === 1'b1) begin
          if (result_count[t] == RESULT_DEPTH)
            result_error($sformatf("tile %0d: more than %0d results unread", t, RESULT_DEPTH));
          else begin
            results[t][(result_first[t] + result_count[t]) % RESULT_DEPTH] = tile_result(t);
            result_count[t]++;
          end
        end
      end
    end
  end

  final
    $display("probe: %0d results read as written, %0d errors", results_checked, result_errors);

  // counters
  // Counts are taken on the falling edge, where the cycle's handshakes and
  // grants are settled, and only inside the sustained window of the run.
  longint window;
  longint parsing [TILES];
  longint line_wait [TILES];
  longint tile_idle [TILES];
  bit in_line [TILES];

  longint requests [LANES];
  longint refused [LANES];
  longint no_request [LANES];
  longint queue_full [LANES];
  longint values_full [LANES];
  longint loading [LANES];
  longint taking [LANES];
  longint other_turn [LANES];
  longint no_order [LANES];
  longint no_head [LANES];
  longint planning [LANES];

  longint beats_out;
  longint output_stalls;
  longint no_beat;
  longint beats_in;
  longint no_tile;
  longint ring_full;
  longint write_full;
  longint input_other;

  task automatic clear();
    window = 0;
    for (int t = 0; t < TILES; t++) begin
      parsing[t] = 0;
      line_wait[t] = 0;
      tile_idle[t] = 0;
    end
    for (int i = 0; i < LANES; i++) begin
      requests[i] = 0;
      refused[i] = 0;
      no_request[i] = 0;
      queue_full[i] = 0;
      values_full[i] = 0;
      loading[i] = 0;
      taking[i] = 0;
      other_turn[i] = 0;
      no_order[i] = 0;
      no_head[i] = 0;
      planning[i] = 0;
    end
    beats_out = 0;
    output_stalls = 0;
    no_beat = 0;
    beats_in = 0;
    no_tile = 0;
    ring_full = 0;
    write_full = 0;
    input_other = 0;
  endtask

  initial begin
    clear();
    for (int t = 0; t < TILES; t++)
      in_line[t] = 0;
  end

  // a line is open at a tile from its first word to its last
  always @(posedge bench.clk) begin
    for (int t = 0; t < TILES; t++)
      if (bench.dut.line_valid[t] === 1'b1)
        in_line[t] <= bench.dut.line_last[t] !== 1'b1;
  end

  // fetch lanes and planner
  logic [LANES-1:0] lane_active;
  logic [LANES-1:0] issue_valid;
  logic [LANES-1:0] read_request;
  logic [LANES-1:0] read_granted;
  logic [LANES-1:0] queue_space;
  logic [LANES-1:0] value_space;
  logic plan_lane;
  logic plan_valid;
  logic order_valid;
  logic next_valid;
  logic next_ready;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_active[i] = bench.dut.u_crossbar.g_lane[i].u_lane.u_fetcher.active;
    assign issue_valid[i] = bench.dut.u_crossbar.g_lane[i].u_lane.issue_valid;
    assign read_request[i] = bench.dut.u_crossbar.g_lane[i].u_lane.read_request;
    assign read_granted[i] = bench.dut.u_crossbar.g_lane[i].u_lane.read_granted;
    assign queue_space[i] = bench.dut.u_crossbar.g_lane[i].u_lane.space;
    assign value_space[i] = bench.dut.u_crossbar.g_lane[i].u_lane.value_space;
  end

  // the distributor's step, whose wait holds the input
  logic step_emit;
  logic step_no_tile;
  logic step_ring_ok;
  logic step_out_space;

  assign step_emit = bench.dut.u_distributor.emit;
  assign step_no_tile = !bench.dut.u_distributor.seg_tiled && !bench.dut.u_distributor.rotation
                        && !bench.dut.u_distributor.choice_valid;
  assign step_ring_ok = bench.dut.u_distributor.ring_ok;
  assign step_out_space = bench.dut.u_distributor.out_space;

  assign plan_lane = bench.dut.u_crossbar.plan_lane;
  assign plan_valid = bench.dut.u_crossbar.u_planner.plan_valid;
  assign order_valid = bench.dut.u_crossbar.u_planner.order_valid;
  assign next_valid = bench.dut.u_crossbar.u_planner.next_valid;
  assign next_ready = bench.dut.u_crossbar.u_planner.next_ready;

  always @(negedge bench.clk) begin
    if (bench.u_sink.in_window) begin
      window++;
      for (int t = 0; t < TILES; t++) begin
        if (bench.dut.line_valid[t] === 1'b1)
          parsing[t]++;
        else if (in_line[t])
          line_wait[t]++;
        else
          tile_idle[t]++;
      end

      // one reason a cycle for each lane
      for (int i = 0; i < LANES; i++) begin
        if (issue_valid[i] && read_request[i] && read_granted[i])
          requests[i]++;
        else if (issue_valid[i] && read_request[i])
          refused[i]++;
        else if (issue_valid[i])
          no_request[i]++;
        else if (lane_active[i] && !queue_space[i])
          queue_full[i]++;
        else if (lane_active[i] && !value_space[i])
          values_full[i]++;
        else if (lane_active[i])
          loading[i]++;
        else if (plan_lane != 1'(i))
          other_turn[i]++;
        else if (plan_valid)
          taking[i]++;
        else if (!next_valid && !order_valid)
          no_order[i]++;
        else if (next_valid && !next_ready)
          no_head[i]++;
        else
          planning[i]++;
      end

      if (bench.m_axis_tvalid && bench.m_axis_tready)
        beats_out++;
      else if (bench.m_axis_tvalid)
        output_stalls++;
      else
        no_beat++;

      if (bench.s_axis_tvalid && bench.s_axis_tready)
        beats_in++;
      else if (bench.s_axis_tvalid && step_emit && step_no_tile)
        no_tile++;
      else if (bench.s_axis_tvalid && step_emit && !step_ring_ok)
        ring_full++;
      else if (bench.s_axis_tvalid && step_emit && !step_out_space)
        write_full++;
      else if (bench.s_axis_tvalid)
        input_other++;
    end
  end

  // one report when the window closes
  always @(negedge bench.u_sink.in_window) begin
    $display("counters %s: window of %0d cycles", bench.case_name, window);
    for (int t = 0; t < TILES; t++)
      $display("counters %s tile %0d: parsing %0d, waiting inside a line %0d, idle between lines %0d",
               bench.case_name, t, parsing[t], line_wait[t], tile_idle[t]);
    for (int i = 0; i < LANES; i++) begin
      $display("counters %s lane %0d: requests sent %0d, refused %0d, items without a request %0d, word queue full %0d, values full %0d, loading %0d",
               bench.case_name, i + 1, requests[i], refused[i], no_request[i], queue_full[i], values_full[i],
               loading[i]);
      $display("counters %s lane %0d without a line: other lane's turn %0d, taking the plan %0d, order queue empty %0d, head not shown %0d, planning %0d",
               bench.case_name, i + 1, other_turn[i], taking[i], no_order[i], no_head[i], planning[i]);
    end
    $display("counters %s output: beats %0d, back-pressure %0d, no beat %0d", bench.case_name, beats_out,
             output_stalls, no_beat);
    $display("counters %s input: beats %0d, held with no tile chosen %0d, ring or line order full %0d, write queue full %0d, otherwise %0d",
             bench.case_name, beats_in, no_tile, ring_full, write_full, input_other);
    clear();
  end
endmodule
