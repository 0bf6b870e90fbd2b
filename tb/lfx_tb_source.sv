module lfx_tb_source (
  input  logic         clk,
  input  longint       cycle,
  output logic [127:0] tdata,
  output logic [15:0]  tkeep,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 16384;

  logic [147:0] beats [0:DEPTH-1];
  int count;
  int next_beat;
  int pause_at;
  int gap_percent;
  bit active;
  bit any_accepted;
  longint first_cycle;
  longint last_cycle;
  longint bytes;
  int load_errors;

  initial begin
    count = 0;
    next_beat = 0;
    pause_at = -1;
    gap_percent = 0;
    active = 0;
    any_accepted = 0;
    first_cycle = 0;
    last_cycle = 0;
    bytes = 0;
    load_errors = 0;
    tvalid = 1'b0;
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
  end

  task automatic load(input string path);
    for (int i = 0; i < DEPTH; i++)
      beats[i] = '1;
    $readmemh(path, beats);
    count = -1;
    for (int i = 0; i < DEPTH && count < 0; i++) begin
      if ($isunknown(beats[i]) || (beats[i][147:144] != 4'hF && beats[i][147:145] != 3'b000)) begin
        $display("BENCH FAIL: %s entry %0d cannot be parsed", path, i);
        load_errors++;
        count = i;
      end else if (beats[i][147:144] == 4'hF) begin
        count = i;
      end
    end
    if (count <= 0) begin
      $display("BENCH FAIL: %s holds no beat or no end marker", path);
      load_errors++;
      count = 0;
    end
  endtask

  function automatic int byte_count(input logic [15:0] keep);
    return $countones(keep);
  endfunction

  task automatic restart(input int first_beat, input int gaps);
    next_beat = first_beat;
    gap_percent = gaps;
    any_accepted = 0;
    bytes = 0;
    pause_at = -1;
    active = 1;
    present(first_beat);
  endtask

  task automatic stop();
    active = 0;
    tvalid <= 1'b0;
  endtask

  task automatic present(input int index);
    if (active && index < count && index != pause_at) begin
      tvalid <= 1'b1;
      tdata <= beats[index][127:0];
      tkeep <= beats[index][143:128];
      tlast <= beats[index][144];
    end else begin
      tvalid <= 1'b0;
    end
  endtask

  function automatic bit done();
    return next_beat >= count;
  endfunction

  always @(posedge clk) begin
    if (tvalid === 1'b1 && tready === 1'b1) begin
      if (!any_accepted)
        first_cycle = cycle;
      any_accepted = 1;
      last_cycle = cycle;
      bytes += byte_count(tkeep);
      next_beat++;
      if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        tvalid <= 1'b0;
      else
        present(next_beat);
    end else if (tvalid !== 1'b1) begin
      if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        tvalid <= 1'b0;
      else
        present(next_beat);
    end
  end
endmodule
