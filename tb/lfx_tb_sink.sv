module lfx_tb_sink (
  input  logic         clk,
  input  longint       cycle,
  input  logic         judge,
  input  logic         reset_window,
  input  logic [127:0] tdata,
  input  logic [15:0]  tkeep,
  input  logic         tlast,
  input  logic [71:0]  tuser,
  input  logic         tvalid,
  output logic         tready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 32768;
  localparam int MISMATCH_LIMIT = 4;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  logic [219:0] expected [0:DEPTH-1];
  int count;
  int records_expected;
  int next_beat;
  int records;
  int beat_in_record;
  int mismatches;
  int load_errors;
  bit armed;
  bit hold;
  int ready_mode;
  int ready_percent;
  int stall_left;
  int stall_length;
  int long_stalls;
  longint last_cycle;
  int window_open_record;
  int window_close_record;
  longint window_open_cycle;
  longint window_close_cycle;
  bit in_window;
  int learn_records;
  int learned_beats;

  initial begin
    count = 0;
    records_expected = 0;
    next_beat = 0;
    records = 0;
    beat_in_record = 0;
    mismatches = 0;
    load_errors = 0;
    armed = 0;
    hold = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    stall_left = 0;
    stall_length = 0;
    long_stalls = 0;
    last_cycle = 0;
    window_open_record = 0;
    window_close_record = 0;
    window_open_cycle = -1;
    window_close_cycle = -1;
    in_window = 0;
    learn_records = 0;
    learned_beats = 0;
    tready = 1'b1;
  end

  task automatic load(input string path);
    for (int i = 0; i < DEPTH; i++)
      expected[i] = '1;
    $readmemh(path, expected);
    count = -1;
    records_expected = 0;
    for (int i = 0; i < DEPTH && count < 0; i++) begin
      if ($isunknown(expected[i]) || (expected[i][219:216] != 4'hF && expected[i][219:217] != 3'b000)) begin
        $display("BENCH FAIL: %s entry %0d cannot be parsed", path, i);
        load_errors++;
        count = i;
      end else if (expected[i][219:216] == 4'hF) begin
        count = i;
      end else if (expected[i][216]) begin
        records_expected++;
      end
    end
    if (count <= 0 || records_expected == 0) begin
      $display("BENCH FAIL: %s holds no record or no end marker", path);
      load_errors++;
      count = 0;
    end
  endtask

  task automatic restart();
    next_beat = 0;
    records = 0;
    beat_in_record = 0;
    learned_beats = 0;
    window_open_cycle = -1;
    window_close_cycle = -1;
    in_window = 0;
    armed = 1;
  endtask

  // resumes the case at a record after a reset
  task automatic restart_at(input int first_beat, input int first_record);
    restart();
    next_beat = first_beat;
    records = first_record;
  endtask

  function automatic logic [127:0] lane_mask(input logic [15:0] keep);
    logic [127:0] mask;
    for (int i = 0; i < 16; i++)
      mask[8*i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  function automatic bit finished();
    return records >= records_expected;
  endfunction

  task automatic mismatch(input string what);
    mismatches++;
    $display("BENCH FAIL: %s at %t, record %0d beat %0d (output beat %0d)",
             what, $realtime, records, beat_in_record, next_beat);
    if (mismatches >= MISMATCH_LIMIT)
      $fatal(1, "BENCH FAIL: stopping after %0d output mismatches", mismatches);
  endtask

  // record checker
  // With learn_records set, the records of the first pass of that many lines
  // are kept, and every later pass must repeat them.
  logic [219:0] want;

  function automatic bit differs(input logic [219:0] reference);
    return tlast !== reference[216] || tuser !== reference[215:144] || tkeep !== reference[143:128]
           || (tdata & lane_mask(tkeep)) !== reference[127:0];
  endfunction

  always @(posedge clk) begin
    if (judge && tvalid === 1'b1 && !armed) begin
      mismatch("m_axis_tvalid with no line sent since the last reset");
    end else if (judge && tvalid === 1'b1 && tready === 1'b1) begin
      if (learn_records > 0 && learned_beats == 0) begin
        if ($isunknown({tlast, tuser, tkeep, tdata & lane_mask(tkeep)}))
          mismatch("unknown bits in an output beat");
        expected[next_beat] = {4'b0000, tlast, tuser, tkeep, tdata & lane_mask(tkeep)};
        if (tlast === 1'b1 && records + 1 == learn_records)
          learned_beats = next_beat + 1;
      end else if (learn_records > 0) begin
        want = expected[next_beat % learned_beats];
        if (differs(want))
          mismatch($sformatf("record differs from the first pass\n  first last=%b user=%h keep=%h data=%h\n  seen  last=%b user=%h keep=%h data=%h",
                             want[216], want[215:144], want[143:128], want[127:0],
                             tlast, tuser, tkeep, tdata & lane_mask(tkeep)));
      end else if (next_beat >= count) begin
        mismatch($sformatf("beat beyond the expected output: last=%b keep=%h user=%h data=%h",
                           tlast, tkeep, tuser, tdata & lane_mask(tkeep)));
      end else begin
        want = expected[next_beat];
        if (differs(want))
          mismatch($sformatf("output mismatch\n  expected last=%b user=%h keep=%h data=%h\n  seen     last=%b user=%h keep=%h data=%h",
                             want[216], want[215:144], want[143:128], want[127:0],
                             tlast, tuser, tkeep, tdata & lane_mask(tkeep)));
      end
      next_beat++;
      beat_in_record++;
      last_cycle = cycle;
      if (tlast === 1'b1) begin
        records++;
        beat_in_record = 0;
        if (window_close_record > 0 && records == window_open_record) begin
          window_open_cycle = cycle;
          in_window = 1;
        end
        if (window_close_record > 0 && records == window_close_record) begin
          window_close_cycle = cycle;
          in_window = 0;
        end
      end
    end
  end

  // ready patterns
  always @(posedge clk) begin
    if (hold) begin
      tready <= 1'b0;
    end else if (ready_mode == READY_ALWAYS) begin
      tready <= 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      tready <= 1'b0;
      if (stall_left == 0 && stall_length >= 12 && tvalid === 1'b1)
        long_stalls++;
    end else if (ready_mode == READY_STALLS && $urandom_range(39) == 0) begin
      stall_length = $urandom_range(40, 12);
      stall_left = stall_length;
      tready <= 1'b0;
    end else begin
      tready <= ($urandom_range(99) < ready_percent);
    end
  end

  // stream rules
  assert property (@(posedge clk) disable iff (reset_window)
                   tvalid && !tready |=> tvalid && $stable(tdata) && $stable(tkeep) && $stable(tlast) && $stable(tuser))
    else $error("m_axis beat changed or was withdrawn before its handshake");

  assert property (@(posedge clk) disable iff (reset_window)
                   tvalid |-> ((tkeep + 16'd1) & tkeep) == 16'd0)
    else $error("m_axis_tkeep is not contiguous from byte 0");

  assert property (@(posedge clk) disable iff (reset_window)
                   tvalid && !tlast |-> tkeep == 16'hFFFF && tuser[71:64] == 8'd0)
    else $error("m_axis beat before the last of a record is not full or carries flags");

  assert property (@(posedge clk) disable iff (reset_window)
                   tvalid && tlast |-> tuser[71:67] == 5'd0)
    else $error("m_axis_tuser bits 71 to 67 are not zero");
endmodule
