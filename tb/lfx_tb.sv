module lfx_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] FIELD_TYPE = 16'h0008;
  localparam logic [15:0] TILE_SEL = 16'h000C;
  localparam logic [15:0] RECORDS = 16'h0010;
  localparam logic [15:0] CONFIG = 16'h0014;
  localparam logic [15:0] TABLE = 16'h1000;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int DROPPED = 2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  localparam int TILES = 8;
  localparam int TABLE_LINES = 2048;
  localparam int FAILURE_LIMIT = 8;
  localparam int RANDOM_SETS = 6;

  // hclk does not divide evenly into clk and starts out of phase with it
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE = 0.37;
  localparam real WATCHDOG_NS = 200000.0;

  real clk_period;
  bit rated_clocks = 1'b0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;
  longint cycle;

  logic [127:0] s_axis_tdata;
  logic [15:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [71:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en;
  logic [66:0] scan_in;
  logic [66:0] scan_out;

  lfx_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // main reset rule
  // The checks of rst_n follow these numbers alone. The synchronizer asserts
  // at once and releases on the RESET_SYNC_EDGES-th clk edge after rst_n
  // rises. A register tree of RESET_TREE_LEVELS copies it to every region,
  // so the copies fall on the 2nd clk edge after rst_n falls and rise on the
  // 4th after it rises. s_axis_tready and m_axis_tvalid must be low while
  // the copies are low. At the rated clocks an access whose address phase
  // falls on one of the first RESET_AHB_ERROR_CYCLES hclk edges after rst_n
  // rises may still end in ERROR.
  localparam int RESET_SYNC_EDGES = 2;
  localparam int RESET_TREE_LEVELS = 2;
  localparam int RESET_AHB_ERROR_CYCLES = 5;

  logic [RESET_SYNC_EDGES-1:0] reset_sync_model;
  logic [RESET_TREE_LEVELS-1:0] reset_tree_model;
  logic region_reset_n;
  logic main_in_reset;
  int hclk_since_release;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_sync_model <= '0;
    else
      reset_sync_model <= {reset_sync_model[RESET_SYNC_EDGES-2:0], 1'b1};
  end

  always @(posedge clk)
    reset_tree_model <= {reset_tree_model[RESET_TREE_LEVELS-2:0], reset_sync_model[RESET_SYNC_EDGES-1]};

  assign region_reset_n = reset_tree_model[RESET_TREE_LEVELS-1];
  assign main_in_reset = reset_sync_model[RESET_SYNC_EDGES-1] !== 1'b1 || region_reset_n !== 1'b1;

  always @(posedge hclk or negedge rst_n) begin
    if (!rst_n)
      hclk_since_release <= 0;
    else if (hclk_since_release < 1000)
      hclk_since_release <= hclk_since_release + 1;
  end

  // reset tracking
  int main_low_edges = 0;
  int fabric_low_edges = 0;
  bit main_acted = 1'b0;
  bit fabric_acted = 1'b0;
  logic judge;

  initial begin
    main_low_edges = 0;
    fabric_low_edges = 0;
    main_acted = 0;
    fabric_acted = 0;
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0) begin
      main_low_edges++;
      if (main_low_edges >= 3)
        main_acted = 1;
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      fabric_low_edges++;
      if (fabric_low_edges >= 2)
        fabric_acted = 1;
    end
  end

  assign judge = main_acted && !main_in_reset;

  // The design's own assertions start once rst_n has acted, because its registers may start at any
  // value, and one that a reset has not yet cleared can break a rule that holds after reset.
  initial begin
    $assertoff(0, dut);
    wait (main_acted);
    wait (!main_in_reset);
    $asserton(0, dut);
  end

  lfx_tb_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .rst_n(rst_n),
    .fabric_acted(fabric_acted),
    .rated_clocks(rated_clocks),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  lfx_tb_source u_source (
    .clk(clk),
    .cycle(cycle),
    .tdata(s_axis_tdata),
    .tkeep(s_axis_tkeep),
    .tlast(s_axis_tlast),
    .tvalid(s_axis_tvalid),
    .tready(s_axis_tready)
  );

  lfx_tb_sink u_sink (
    .clk(clk),
    .cycle(cycle),
    .judge(judge),
    .reset_window(main_in_reset || !main_acted),
    .tdata(m_axis_tdata),
    .tkeep(m_axis_tkeep),
    .tlast(m_axis_tlast),
    .tuser(m_axis_tuser),
    .tvalid(m_axis_tvalid),
    .tready(m_axis_tready)
  );

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.943;
    // The slave's wait-state bounds are given for these clocks only.
    rated_clocks = clk_period >= 0.943 && HCLK_PERIOD >= 2.65 * clk_period;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // verdict
  int failures;

  // The verdict is given by a process of its own, and callers only wait for it. The simulator copies a
  // task's body into every call, and the run ends from well over a thousand places.
  bit run_over = 1'b0;

  initial begin
    int total;
    wait (run_over);
    total = failures + u_sink.mismatches + u_sink.load_errors + u_source.load_errors + u_ahb.wait_failures;
    u_ahb.report_waits();
    $display("input from idle: %0d streams with their first %0d beats in consecutive cycles, %0d ended by a source gap",
             idle_judged, IDLE_BEATS, idle_gapped);
    $display("FIGURE cycles %0d", cycle);
    if (total != 0)
      $fatal(1, "BENCH FAIL: %0d failed checks", total);
    $display("BENCH PASS");
    $finish;
  end

  task automatic finish_run();
    run_over = 1'b1;
    wait (!run_over);
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: %s (at %t)", message, $realtime);
    if (failures >= FAILURE_LIMIT)
      finish_run();
  endtask

  // reset rules
  assert property (@(posedge clk) main_acted |-> !$isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast}))
    else fail("s_axis_tready, m_axis_tvalid or m_axis_tlast unknown after rst_n");

  assert property (@(posedge clk) main_acted && region_reset_n === 1'b0 |-> !s_axis_tready && !m_axis_tvalid)
    else fail("stream handshake open while the main reset's region copies are asserted");

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    finish_run();
  end

  // register access
  function automatic string outcome_name(input int outcome);
    return u_ahb.outcome_name(outcome);
  endfunction

  task automatic ahb_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int outcome);
    @(posedge hclk);
    u_ahb.access(write, address, wdata, 3'd2, NONSEQ, rdata, outcome);
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input int want);
    logic [31:0] unused;
    int outcome;
    ahb_access(1'b1, address, data, unused, outcome);
    if (outcome != want)
      fail($sformatf("write of %h to %h ended %s, expected %s", data, address,
                     outcome_name(outcome), outcome_name(want)));
  endtask

  task automatic read_expect(input logic [15:0] address, output logic [31:0] data, input int want);
    int outcome;
    ahb_access(1'b0, address, 32'h0, data, outcome);
    if (outcome != want)
      fail($sformatf("read of %h ended %s, expected %s", address, outcome_name(outcome), outcome_name(want)));
    else if (outcome == OKAY && $isunknown(data))
      fail($sformatf("read of %h returned unknown bits %h", address, data));
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] want, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    read_expect(address, data, OKAY);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s read %h, expected %h (mask %h)", what, data, want, mask));
  endtask

  // After rst_n the fabric side may still see the main reset for a few hclk
  // cycles. The edge count is read just after the edge, so that it already
  // holds that edge.
  task automatic read_after_reset(input logic [15:0] address, output logic [31:0] data);
    int outcome;
    int address_edge;
    for (int attempt = 0; attempt < 8; attempt++) begin
      @(posedge hclk);
      #0.05;
      address_edge = hclk_since_release + 1;
      u_ahb.access(1'b0, address, 32'h0, 3'd2, NONSEQ, data, outcome);
      if (outcome == OKAY) begin
        $display("read of %h after rst_n: OKAY with its address phase on hclk edge %0d after rst_n rose, after %0d in ERROR",
                 address, address_edge, attempt);
        return;
      end
      if (outcome != ERROR) begin
        fail($sformatf("read of %h after rst_n ended %s", address, outcome_name(outcome)));
        return;
      end
      if (rated_clocks && address_edge > RESET_AHB_ERROR_CYCLES) begin
        fail($sformatf("read of %h with its address phase on hclk edge %0d after rst_n rose ended in ERROR", address,
                       address_edge));
        return;
      end
    end
    fail($sformatf("read of %h still ends in ERROR long after rst_n", address));
  endtask

  // tables
  logic [47:0] table_lines [0:TABLE_LINES-1];
  logic [31:0] table_value [0:511];
  bit table_loaded [0:511];
  int written [0:511];
  int written_count;
  int table_count;
  logic [31:0] field_type;
  logic [31:0] config_value;
  int nfa_states;

  task automatic load_tables(input string path);
    for (int i = 0; i < TABLE_LINES; i++)
      table_lines[i] = '1;
    $readmemh(path, table_lines);
    index_tables(path);
  endtask

  task automatic index_tables(input string path);
    int word;
    for (int w = 0; w < 512; w++) begin
      table_loaded[w] = 0;
      table_value[w] = '0;
    end
    written_count = 0;
    field_type = '0;
    table_count = -1;
    for (int i = 0; i < TABLE_LINES && table_count < 0; i++) begin
      if ($isunknown(table_lines[i])) begin
        fail($sformatf("%s entry %0d cannot be parsed", path, i));
        table_count = i;
      end else if (table_lines[i] == 48'hFFFF_FFFF_FFFF) begin
        table_count = i;
      end else if (table_lines[i][47:32] == FIELD_TYPE) begin
        field_type = table_lines[i][31:0];
      end else if (table_lines[i][47:32] >= TABLE && table_lines[i][47:32] <= 16'h17FC
                   && table_lines[i][33:32] == 2'b00) begin
        word = (table_lines[i][47:32] - TABLE) / 4;
        if (!table_loaded[word]) begin
          written[written_count] = word;
          written_count++;
        end
        table_loaded[word] = 1;
        table_value[word] = table_lines[i][31:0];
      end else begin
        fail($sformatf("%s entry %0d has address %h outside FIELD_TYPE and TABLE", path, i,
                       table_lines[i][47:32]));
      end
    end
    if (table_count <= 0 || written_count == 0) begin
      fail($sformatf("%s holds no table write or no end marker", path));
      finish_run();
    end
  endtask

  task automatic program_tables();
    for (int i = 0; i < table_count; i++)
      write_expect(table_lines[i][47:32], table_lines[i][31:0], OKAY);
  endtask

  // Bits of states at or beyond NFA_STATES are not compared. A word that holds
  // no state below NFA_STATES must read as 0.
  task automatic word_expectation(input int word, output logic [31:0] value, output logic [31:0] mask);
    int first_state;
    value = table_value[word];
    mask = '1;
    if (word >= 'h040 && word <= 'h07F) begin
      first_state = 32 * (word & 3);
      for (int b = 0; b < 32; b++)
        if (first_state + b >= nfa_states)
          mask[b] = 1'b0;
    end else if (word >= 'h100 && word <= 'h11F) begin
      first_state = 4 * (word - 'h100);
      for (int k = 0; k < 4; k++)
        if (first_state + k >= nfa_states)
          mask[8*k +: 8] = 8'h00;
    end
    if (mask == 32'h0) begin
      value = '0;
      mask = '1;
    end
  endtask

  task automatic check_word(input int tile, input int word);
    logic [31:0] value;
    logic [31:0] mask;
    word_expectation(word, value, mask);
    read_check(TABLE + 16'(4 * word), value, mask, $sformatf("tile %0d table word %h", tile, word));
  endtask

  task automatic select_tile(input int tile);
    write_expect(TILE_SEL, 32'(tile), OKAY);
  endtask

  task automatic check_all_tables();
    for (int tile = 0; tile < TILES; tile++) begin
      select_tile(tile);
      for (int k = 0; k < written_count; k++)
        check_word(tile, written[k]);
    end
    read_check(FIELD_TYPE, field_type, 32'h0000_FFFF, "FIELD_TYPE");
  endtask

  task automatic check_tables(input int per_tile);
    int stride;
    stride = (written_count + per_tile - 1) / per_tile;
    if (stride == 0)
      stride = 1;
    for (int tile = 0; tile < TILES; tile++) begin
      select_tile(tile);
      if (tile == 0)
        read_check(TILE_SEL, 32'(tile), 32'h7, "TILE_SEL");
      for (int k = 0; k < per_tile; k++)
        check_word(tile, written[(tile * 7 + k * stride) % written_count]);
      if (table_loaded['h180])
        check_word(tile, 'h180);
    end
    read_check(FIELD_TYPE, field_type, 32'h0000_FFFF, "FIELD_TYPE");
  endtask

  // status
  task automatic poll_drained(input int polls, input string when, output bit drained);
    logic [31:0] status;
    drained = 0;
    for (int poll = 0; poll < polls && !drained; poll++) begin
      read_expect(STATUS, status, OKAY);
      if (status[1] === 1'b1) begin
        drained = 1;
        if (status[0] !== 1'b0)
          fail($sformatf("STATUS %h is DRAINED and RUNNING at once %s", status, when));
      end
    end
  endtask

  task automatic wait_drained(input string when);
    bit drained;
    poll_drained(400, when, drained);
    if (!drained) begin
      fail($sformatf("DRAINED never rose %s", when));
      finish_run();
    end
  endtask

  task automatic wait_cycles_until_records(input int records, input int limit);
    for (int waited = 0; u_sink.records < records; waited++) begin
      if (waited >= limit) begin
        fail($sformatf("only %0d of %0d records after %0d cycles", u_sink.records, records, limit));
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  int records_base;

  task automatic check_records_register(input string when);
    read_check(RECORDS, 32'(records_base + u_sink.records), '1, $sformatf("RECORDS %s", when));
  endtask

  // stream phases
  string test_name;
  string case_name;
  string case_folder;

  task automatic load_case(input string name);
    case_name = name;
    case_folder = {"tests/cases/", name, "/"};
    u_sink.window_open_record = 0;
    u_sink.window_close_record = 0;
    u_source.load({case_folder, "in.hex"});
    u_sink.load({case_folder, "out.hex"});
    load_tables({case_folder, "tables.hex"});
    if (u_source.load_errors != 0 || u_sink.load_errors != 0)
      finish_run();
    $display("case %s at %t: %0d input beats, %0d output beats, %0d records, %0d table writes",
             name, $realtime, u_source.count, u_sink.count, u_sink.records_expected, table_count);
  endtask

  task automatic startup_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    input_idle = 1;
  endtask

  task automatic bring_up(input string name);
    logic [31:0] data;
    load_case(name);
    read_expect(CONFIG, config_value, OKAY);
    nfa_states = config_value[7:0];
    $display("CONFIG %h: %0d tiles of %0d states", config_value, config_value[11:8], nfa_states);
    if (config_value[11:8] != 4'(TILES) || nfa_states < 48 || nfa_states > 80 || nfa_states % 8 != 0)
      fail($sformatf("CONFIG reads %h: expected 8 tiles and NFA_STATES a multiple of 8 from 48 to 80",
                     config_value));
    read_check(CTRL, 32'h0, 32'h1, "CTRL after reset");
    wait_drained("after reset");
    program_tables();
    check_tables(4);
  endtask

  // The source is stopped first, or it would offer the new case's beats from
  // where the last stream ended, and the block still takes beats up to the
  // next line end after ENABLE is cleared.
  task automatic reload(input string name);
    u_source.stop();
    records_base += u_sink.records;
    load_case(name);
    program_tables();
    check_tables(2);
  endtask

  task automatic start_stream(input int gaps, input int ready_mode, input int ready_percent);
    u_sink.ready_mode = ready_mode;
    u_sink.ready_percent = ready_percent;
    u_sink.restart();
    idle_watch = input_idle;
    idle_beats = 0;
    u_source.restart(0, gaps);
    write_expect(CTRL, 32'h1, OKAY);
  endtask

  task automatic finish_stream(input int limit);
    for (int waited = 0; !(u_sink.finished() && u_source.done()); waited++) begin
      if (waited >= limit) begin
        fail($sformatf("stream of %s incomplete after %0d cycles: %0d of %0d beats taken, %0d of %0d records out",
                       case_name, limit, u_source.next_beat, u_source.count, u_sink.records,
                       u_sink.records_expected));
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  task automatic settle_and_drain(input string when);
    bit complete;
    bit left_open;
    int unused;
    unused = line_ends_before(u_source.count, left_open);
    complete = u_source.done() && !left_open;
    repeat (40) @(posedge clk);
    write_expect(CTRL, 32'h0, OKAY);
    wait_drained(when);
    check_records_register(when);
    // A stream whose beats were all taken and whose last beat ended its line leaves no byte behind once
    // drained, so the input is idle again.
    input_idle = complete;
  endtask

  // rates
  localparam int SUSTAINED = 0;
  localparam int BURST = 1;
  localparam int PLAIN = 2;

  logic [31:0] window_lines [0:1];

  // lead-in and measured lines of a sustained case
  task automatic load_window();
    window_lines[0] = '1;
    window_lines[1] = '1;
    $readmemh({case_folder, "window.hex"}, window_lines);
    if ($isunknown(window_lines[0]) || $isunknown(window_lines[1]) || window_lines[0] == 0
        || window_lines[1] == 0 || window_lines[0] + window_lines[1] > u_sink.records_expected) begin
      fail($sformatf("%swindow.hex does not give the lead-in and measured lines", case_folder));
      finish_run();
    end
    u_sink.window_open_record = window_lines[0];
    u_sink.window_close_record = window_lines[0] + window_lines[1];
  endtask

  // bytes of lines first + 1 to last, newlines included
  task automatic line_bytes(input int first, input int last, output longint total);
    int ends;
    logic [147:0] beat;
    total = 0;
    ends = 0;
    for (int i = 0; i < u_source.count && ends < last; i++) begin
      beat = u_source.beats[i];
      for (int lane = 0; lane < 16 && ends < last; lane++) begin
        if (beat[128 + lane]) begin
          if (ends >= first)
            total++;
          if (beat[8*lane +: 8] == 8'h0A)
            ends++;
        end
      end
    end
    if (ends < last)
      fail($sformatf("%s holds %0d newlines, fewer than the %0d lines of its window", case_name, ends, last));
  endtask

  task automatic report_stream(output real rate);
    longint cycles;
    cycles = u_sink.last_cycle - u_source.first_cycle + 1;
    rate = real'(u_source.bytes) / real'(cycles);
    $display("%s: %0d bytes in %0d cycles, %0.3f bytes per cycle from the first beat in to the last beat out",
             case_name, u_source.bytes, cycles, rate);
  endtask

  task automatic report_window();
    longint cycles;
    longint bytes;
    if (u_sink.window_open_cycle < 0 || u_sink.window_close_cycle < 0) begin
      fail($sformatf("%s: records %0d and %0d, which bound the window, were not both seen", case_name,
                     u_sink.window_open_record, u_sink.window_close_record));
      return;
    end
    cycles = u_sink.window_close_cycle - u_sink.window_open_cycle;
    line_bytes(u_sink.window_open_record, u_sink.window_close_record, bytes);
    $display("%s: window from record %0d at cycle %0d to record %0d at cycle %0d, %0d bytes in %0d cycles",
             case_name, u_sink.window_open_record, u_sink.window_open_cycle, u_sink.window_close_record,
             u_sink.window_close_cycle, bytes, cycles);
    if (u_source.last_cycle <= u_sink.window_close_cycle)
      fail($sformatf("%s: the input took its last beat at cycle %0d, before the window closed, so the window holds the drain",
                     case_name, u_source.last_cycle));
    if (cycles <= 0)
      fail($sformatf("%s: the window is empty", case_name));
    else
      $display("FIGURE throughput_bytes_per_cycle %0.3f", real'(bytes) / real'(cycles));
  endtask

  // runs
  task automatic stream_and_measure(input int kind);
    real rate;
    if (kind == SUSTAINED)
      load_window();
    start_stream(0, READY_ALWAYS, 100);
    finish_stream(60000);
    report_stream(rate);
    if (kind == SUSTAINED)
      report_window();
    else if (kind == BURST)
      $display("FIGURE burst_bytes_per_cycle %0.3f", rate);
    settle_and_drain("after the stream");
  endtask

  task automatic run_throughput(input string name, input int kind);
    bring_up(name);
    stream_and_measure(kind);
  endtask

  // A long line followed by many short ones, sustained and then as a burst.
  // Then short lines that end in quick succession while seven tiles parse
  // long lines.
  task automatic run_starve();
    bring_up("tputlongshort");
    stream_and_measure(SUSTAINED);
    reload("starve");
    stream_and_measure(BURST);
    reload("shortburst");
    stream_and_measure(PLAIN);
  endtask

  // The first beat from this one on with a newline before its last valid
  // byte, so that the disabling line end falls inside a beat.
  task automatic find_mid_beat_line_end(input int from, output int index);
    logic [147:0] beat;
    for (int i = from; i < u_source.count; i++) begin
      beat = u_source.beats[i];
      for (int lane = 0; lane < 15; lane++)
        if (beat[128 + lane] && beat[129 + lane] && beat[8*lane +: 8] == 8'h0A) begin
          index = i;
          return;
        end
    end
    fail("no beat of the case holds a newline before its last valid byte");
    index = u_source.count / 2;
  endtask

  // Stops the input before the given beat, and waits until the distributor
  // has handled every line end that it holds.
  task automatic pause_input(input int index);
    u_source.pause_at = index;
    for (int waited = 0; u_source.next_beat < index || s_axis_tready !== 1'b1; waited++) begin
      if (waited > 20000) begin
        fail($sformatf("input never paused before beat %0d", index));
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  // input after ENABLE is cleared
  bit stop_watch;
  bit stop_line_open;
  int stop_beats;
  int stop_line_ends;

  function automatic int line_ends_in(input logic [127:0] data, input logic [15:0] keep, input logic last,
                                      inout bit line_open);
    int ends;
    ends = 0;
    for (int lane = 0; lane < 16; lane++) begin
      if (keep[lane] && data[8*lane +: 8] == 8'h0A) begin
        ends++;
        line_open = 0;
      end else if (keep[lane]) begin
        line_open = 1;
      end
    end
    if (last && line_open)
      ends++;
    if (last)
      line_open = 0;
    return ends;
  endfunction

  // Line ends in beats [0, upto), and whether a line is open after them
  function automatic int line_ends_before(input int upto, output bit line_open);
    int ends;
    logic [147:0] beat;
    ends = 0;
    line_open = 0;
    for (int i = 0; i < upto; i++) begin
      beat = u_source.beats[i];
      ends += line_ends_in(beat[127:0], beat[143:128], beat[144], line_open);
    end
    return ends;
  endfunction

  initial begin
    stop_watch = 0;
    stop_line_open = 0;
    stop_beats = 0;
    stop_line_ends = 0;
  end

  always @(posedge clk) begin
    if (stop_watch && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (stop_line_ends > 0) begin
        fail($sformatf("beat %0d past the pause taken after the line end that follows clearing ENABLE", stop_beats + 1));
        stop_watch = 0;
      end
      stop_beats++;
      stop_line_ends += line_ends_in(s_axis_tdata, s_axis_tkeep, s_axis_tlast, stop_line_open);
    end
  end

  // Interface, Input stream: from idle, the input takes at least four beats in consecutive cycles. A
  // stream started by start_stream with the block idle (after rst_n, or after a drain that left no byte
  // behind) must have each of its first four beats taken in the cycle after the one before, whenever the
  // source offers it in that cycle. A gap in the source ends the watch unjudged.
  localparam int IDLE_BEATS = 4;
  bit input_idle;
  bit idle_watch;
  int idle_beats;
  int idle_judged;
  int idle_gapped;

  initial begin
    input_idle = 0;
    idle_watch = 0;
    idle_beats = 0;
    idle_judged = 0;
    idle_gapped = 0;
  end

  always @(posedge clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
      input_idle = 0;
    if (idle_watch && rst_n !== 1'b1) begin
      idle_watch = 0;
    end else if (idle_watch) begin
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        idle_beats++;
        if (idle_beats == IDLE_BEATS) begin
          idle_watch = 0;
          idle_judged++;
        end
      end else if (idle_beats > 0) begin
        idle_watch = 0;
        if (s_axis_tvalid === 1'b1)
          fail($sformatf("%s: beat %0d from idle waited with s_axis_tready low in the cycle after beat %0d was taken",
                         case_name, idle_beats + 1, idle_beats));
        else
          idle_gapped++;
      end
    end
  end

  // The input must be paused with no line end left in the distributor.
  // RUNNING stays set while the distributor holds the open line.
  task automatic clear_enable_paused();
    int unused;
    unused = line_ends_before(u_source.next_beat, stop_line_open);
    stop_beats = 0;
    stop_line_ends = 0;
    write_expect(CTRL, 32'h0, OKAY);
    stop_watch = 1;
    $display("ENABLE cleared at %t with the input paused before beat %0d", $realtime, u_source.next_beat);
    if (stop_line_open)
      read_check(STATUS, 32'h1, 32'h1, "STATUS with ENABLE clear and a line open in the distributor");
    u_source.pause_at = -1;
  endtask

  // The input took beats up to the first line end and no further, and every
  // line ended before that point left as a record. The bytes after that line
  // end stay in the distributor, so no record of them may appear yet.
  task automatic check_stopped_input();
    int records;
    bit line_open;
    stop_watch = 0;
    if (stop_line_ends == 0) begin
      fail($sformatf("input stopped after clearing ENABLE with no line end: %0d beats taken", stop_beats));
      return;
    end
    records = line_ends_before(u_source.next_beat - 1, line_open) + 1;
    if (u_sink.records != records)
      fail($sformatf("%0d records out with the input stopped after beat %0d, expected %0d",
                     u_sink.records, u_source.next_beat - 1, records));
    for (int i = 0; i < 24; i++) begin
      @(posedge clk);
      if (s_axis_tready !== 1'b0 || s_axis_tvalid !== 1'b1) begin
        fail("disabled input is not holding a beat with s_axis_tready low");
        break;
      end
    end
    $display("input stopped after %0d beats past the pause, %0d records out", stop_beats, u_sink.records);
  endtask

  // As above, but the beat before it is partial and holds no newline, so
  // that the line open at the pause has its bytes in a partial beat.
  task automatic find_open_partial_line(input int from, output int index);
    logic [147:0] previous;
    bit line_open;
    for (int i = from; i < u_source.count; i++) begin
      find_mid_beat_line_end(i, index);
      previous = u_source.beats[index - 1];
      if (previous[143] === 1'b0 && previous[128] === 1'b1 && previous[144] === 1'b0
          && line_ends_in(previous[127:0], previous[143:128], 1'b0, line_open) == 0)
        return;
      i = index;
    end
    fail("no beat of the case ends a line opened in a partial beat");
  endtask

  // Lines and chunks of overlong lines in beats [0, upto). A chunk starts at
  // every 2049th byte of a segment that is not its newline.
  function automatic int order_entries_before(input int upto);
    logic [147:0] beat;
    int entries;
    int position;
    entries = 0;
    position = 0;
    for (int i = 0; i < upto; i++) begin
      beat = u_source.beats[i];
      for (int lane = 0; lane < 16; lane++) begin
        if (beat[128 + lane]) begin
          if (position > 0 && position % 2048 == 0 && beat[8*lane +: 8] != 8'h0A)
            entries++;
          position++;
          if (beat[8*lane +: 8] == 8'h0A) begin
            entries++;
            position = 0;
          end
        end
      end
      if (beat[144] && position > 0) begin
        entries++;
        position = 0;
      end
    end
    return entries;
  endfunction

  // As above, but the beat before it is full and holds no newline, so that
  // a line is open with whole words of it in the distributor.
  task automatic find_open_full_line(input int from, output int index);
    logic [147:0] previous;
    bit line_open;
    for (int i = from; i < u_source.count; i++) begin
      find_mid_beat_line_end(i, index);
      previous = u_source.beats[index - 1];
      if (previous[143:128] === 16'hFFFF && previous[144] === 1'b0
          && line_ends_in(previous[127:0], previous[143:128], 1'b0, line_open) == 0)
        return;
      i = index;
    end
    fail("no beat of the case ends a line opened in a full beat");
  endtask

  // The case is sent several times over. Lines and chunks take the crossbar's
  // two fetch lanes in turn, so with an odd number of them every line meets
  // both lanes and a different tile each time.
  task automatic repeat_case(input int times);
    int beats;
    int outputs;
    bit line_open;
    beats = u_source.count;
    outputs = u_sink.count;
    void'(line_ends_before(beats, line_open));
    if (order_entries_before(beats) % 2 == 0 || line_open)
      fail($sformatf("case %s must end its last line and hold an odd number of lines and chunks", case_name));
    for (int copy = 1; copy < times; copy++) begin
      for (int i = 0; i < beats; i++)
        u_source.beats[copy * beats + i] = u_source.beats[i];
      for (int i = 0; i < outputs; i++)
        u_sink.expected[copy * outputs + i] = u_sink.expected[i];
    end
    u_source.count = times * beats;
    u_sink.count = times * outputs;
    u_sink.records_expected = times * u_sink.records_expected;
  endtask

  // Tables of random content, whose outcome no case file gives. Flags that
  // anchor a state are kept rare so that most states can be reached. A state
  // that opens the capture is also inside it, and a result slot in use takes
  // no capture action, so that every capture lies within its line with its
  // start no later than its end.
  // The draw has its own generator (xorshift), so that every simulator sees
  // the same tables and lines.
  int random_seed;
  int unsigned random_state;

  function automatic int unsigned draw(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (limit == 0) ? random_state : random_state % limit;
  endfunction

  task automatic random_tables();
    int line;
    logic [7:0] flags;
    logic [31:0] value;
    logic [31:0] slots;
    bit slot_state [0:127];
    int state;
    if (!$value$plusargs("random_seed=%d", random_seed))
      random_seed = 14;
    random_state = 32'h9E37_79B9 ^ random_seed;
    slots = draw(0);
    for (int s = 0; s < 128; s++)
      slot_state[s] = 0;
    for (int f = 0; f < 8; f++)
      for (int k = 0; k < 4; k++)
        if (slots[4 * f + k])
          slot_state[k * nfa_states / 4 + nfa_states / 4 - 1 - (7 - f) * nfa_states / 32] = 1;
    line = 0;
    for (int w = 0; w < 32; w++) begin
      table_lines[line] = {TABLE + 16'(4 * w), draw(0)};
      line++;
    end
    for (int w = 'h040; w < 'h080; w++) begin
      table_lines[line] = {TABLE + 16'(4 * w), draw(0) | draw(0)};
      line++;
    end
    for (int w = 'h100; w < 'h100 + (nfa_states + 3) / 4; w++) begin
      for (int k = 0; k < 4; k++) begin
        state = 4 * (w - 'h100) + k;
        flags = 8'(draw(0));
        if (draw(8) != 0)
          flags[4] = 1'b0;
        if (draw(4) != 0)
          flags[5] = 1'b0;
        if (flags[6])
          flags[7] = 1'b1;
        if (slot_state[state])
          flags[7:6] = 2'b00;
        value[8*k +: 8] = flags;
      end
      table_lines[line] = {TABLE + 16'(4 * w), value};
      line++;
    end
    table_lines[line] = {TABLE + 16'h0600, slots};
    table_lines[line + 1] = {FIELD_TYPE, 16'h0, 16'(draw(0))};
    table_lines[line + 2] = '1;
    index_tables("random tables");
  endtask

  // Random lines, the given number of them sent several times over. Most are
  // short, and a few are long enough for offsets of 512 and more.
  task automatic random_stream(input int lines, input int passes);
    logic [7:0] text [$];
    logic [7:0] stream [$];
    int length;
    logic [147:0] beat;
    int beats;
    for (int i = 0; i < lines; i++) begin
      length = (i % 16 == 5) ? 520 + draw(381) : draw(41);
      for (int b = 0; b < length; b++) begin
        text.push_back(8'(draw(256)));
        if (text[$] == 8'h0A)
          text[$] = 8'h20;
      end
      text.push_back(8'h0A);
    end
    for (int pass = 0; pass < passes; pass++)
      foreach (text[i])
        stream.push_back(text[i]);
    beats = (stream.size() + 15) / 16;
    for (int i = 0; i < beats; i++) begin
      beat = '0;
      for (int lane = 0; lane < 16 && 16 * i + lane < stream.size(); lane++) begin
        beat[8*lane +: 8] = stream[16 * i + lane];
        beat[128 + lane] = 1'b1;
      end
      beat[144] = i == beats - 1;
      u_source.beats[i] = beat;
    end
    u_source.count = beats;
    u_sink.count = 0;
    u_sink.records_expected = lines * passes;
    u_sink.learn_records = lines;
  endtask

  task automatic send_case(input string name, input int times);
    reload(name);
    repeat_case(times);
    start_stream(0, READY_ALWAYS, 100);
    finish_stream(40000);
    settle_and_drain($sformatf("after the %s case", name));
  endtask

  task automatic run_fields();
    int pause_at;
    logic [31:0] status;
    bring_up("fields");
    repeat_case(TILES);
    find_open_full_line(u_source.count / 8, pause_at);
    start_stream(0, READY_ALWAYS, 100);
    pause_input(pause_at);

    // disable between beats, then offer the rest
    clear_enable_paused();
    wait_drained("after disabling in mid-stream");
    if (u_sink.finished() || u_source.done())
      fail("disabling did not stop the stream before its end");
    check_stopped_input();
    read_check(STATUS, 32'h2, 32'h3, "STATUS while disabled and drained");
    check_records_register("while disabled in mid-stream");
    $display("disabled after %0d of %0d records, %0d of %0d beats taken",
             u_sink.records, u_sink.records_expected, u_source.next_beat, u_source.count);

    // drained table writes are taken
    write_expect(TABLE + 16'(4 * written[0]), table_value[written[0]], OKAY);
    write_expect(FIELD_TYPE, field_type, OKAY);
    check_all_tables();

    write_expect(CTRL, 32'h1, OKAY);
    finish_stream(40000);
    settle_and_drain("after the stream");

    // tag ties, late captures and integer ends in every tile
    reload("tags");
    repeat_case(TILES);
    start_stream(0, READY_ALWAYS, 100);
    finish_stream(40000);
    settle_and_drain("after the tag case");

    // random structure flags, captures and classes, every line in every tile
    reload("random");
    repeat_case(TILES);
    start_stream(0, READY_ALWAYS, 100);
    finish_stream(40000);
    settle_and_drain("after the random case");

    // equal-start chains on chosen states
    send_case("ties", 1);
    send_case("ties2", 1);

    // ANCHOR_END on ordinary states, which no line may enter, and on result states
    send_case("anchors", 1);
    send_case("anchors2", 1);

    // a repeat that beats a skip candidate by one on the capture end
    send_case("repeats", 1);

    // every classifier entry at both byte places in every tile, then once inverted
    send_case("classes", TILES);
    send_case("classes2", 1);

    // more drawn tables, each chosen for the tag comparisons that decide its records
    for (int set = 2; set < 2 + RANDOM_SETS; set++)
      send_case($sformatf("random%0d", set), 1);

    // every tile must give a line the same record
    records_base += u_sink.records;
    case_name = "random draw";
    random_tables();
    program_tables();
    check_tables(2);
    random_stream(63, TILES);
    $display("random tables of seed %0d: %0d lines sent %0d times in %0d beats", random_seed, 63, TILES,
             u_source.count);
    start_stream(10, READY_RANDOM, 80);
    finish_stream(40000);
    settle_and_drain("after random tables");
    u_sink.learn_records = 0;
  endtask

  // An overlong line ended by s_axis_tlast, which no case holds, is added
  // after the case. Its record is its raw bytes in column 0 with OVERLONG and
  // TLAST on the last beat.
  task automatic append_overlong_line(input int length);
    logic [147:0] beat;
    logic [219:0] want;
    int beats;
    int bytes;
    beats = (length + 15) / 16;
    for (int b = 0; b < beats; b++) begin
      bytes = (b == beats - 1) ? length - 16 * b : 16;
      beat = '0;
      want = '0;
      for (int lane = 0; lane < bytes; lane++) begin
        beat[8*lane +: 8] = 8'h21 + 8'((16 * b + lane) % 90);
        beat[128 + lane] = 1'b1;
      end
      beat[144] = b == beats - 1;
      want[143:0] = beat[143:0];
      want[144 + 3] = b == 0;
      if (b == beats - 1) begin
        want[216] = 1'b1;
        want[144 + 64] = 1'b1;
        want[144 + 66] = 1'b1;
      end
      u_source.beats[u_source.count + b] = beat;
      u_sink.expected[u_sink.count + b] = want;
    end
    u_source.count += beats;
    u_sink.count += beats;
    u_sink.records_expected++;
  endtask

  // Words of the window outside every table read as 0 and ignore writes.
  task automatic check_unlisted_words();
    int words [0:4];
    words[0] = 'h020;
    words[1] = 'h0A3;
    words[2] = 'h120;
    words[3] = 'h181;
    words[4] = 'h1FF;
    for (int i = 0; i < 5; i++) begin
      write_expect(TABLE + 16'(4 * words[i]), 32'hFFFF_FFFF, OKAY);
      read_check(TABLE + 16'(4 * words[i]), 32'h0, '1, $sformatf("unlisted table word %h", words[i]));
    end
  endtask

  task automatic run_short();
    int pause_at;
    int word;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] status;
    int outcome;

    bring_up("short");
    if (u_source.beats[u_source.count - 1][144] !== 1'b1)
      fail("the short case does not end its stream with s_axis_tlast");
    // a head and two chunks, then a head and one, so that the heads take both lanes
    // A chunk's head is always read back from its ring words. A line of nine segments puts a chunk
    // into every buffer after the short lines, and its last chunk after its head, so every buffer
    // reads back a length unlike that of the head before it, whichever tile the head takes.
    append_overlong_line(TILES * 2048 + 77);
    append_overlong_line(4200);
    append_overlong_line(2100);
    word = written[written_count / 2];
    value = table_value[word];

    // table writes while enabled
    u_sink.ready_mode = READY_RANDOM;
    u_sink.ready_percent = 70;
    u_sink.restart();
    write_expect(CTRL, 32'h1, OKAY);
    write_expect(TABLE + 16'(4 * word), ~value, ERROR);
    write_expect(FIELD_TYPE, ~field_type, ERROR);

    // accesses that must fail
    write_expect(STATUS, 32'h0, ERROR);
    write_expect(RECORDS, 32'h5, ERROR);
    write_expect(CONFIG, 32'h0, ERROR);
    read_expect(16'h0018, data, ERROR);
    read_expect(16'h0802, data, ERROR);
    read_expect(16'h0006, data, ERROR);
    read_expect(TABLE + 16'h0800, data, ERROR);
    @(posedge hclk);
    u_ahb.access(1'b1, CTRL, 32'h0, 3'd0, NONSEQ, data, outcome);
    if (outcome != ERROR)
      fail($sformatf("byte write to CTRL ended %s", outcome_name(outcome)));
    @(posedge hclk);
    u_ahb.access(1'b0, CTRL, 32'h0, 3'd1, NONSEQ, data, outcome);
    if (outcome != ERROR)
      fail($sformatf("halfword read of CTRL ended %s", outcome_name(outcome)));
    @(posedge hclk);
    u_ahb.access(1'b1, CTRL, 32'h0, 3'd2, IDLE, data, outcome);
    @(posedge hclk);
    u_ahb.access(1'b1, CTRL, 32'h0, 3'd2, BUSY, data, outcome);
    read_check(CTRL, 32'h1, 32'h1, "CTRL after refused writes");
    read_check(STATUS, 32'h1, 32'h1, "STATUS while enabled");
    select_tile(5);
    check_word(5, word);
    read_check(FIELD_TYPE, field_type, 32'h0000_FFFF, "FIELD_TYPE after a refused write");

    // lines with gaps, then a stalled output and a paused input
    u_source.restart(0, 25);
    wait_cycles_until_records(u_sink.records_expected / 2, 30000);
    find_open_partial_line(u_source.next_beat + 4, pause_at);
    pause_input(pause_at);
    u_sink.hold = 1;
    repeat (20) @(posedge clk);

    // table writes while draining
    clear_enable_paused();
    read_expect(STATUS, status, OKAY);
    if (status[1] !== 1'b0)
      fail("DRAINED is set while records are held at the output");
    write_expect(TABLE + 16'(4 * word), ~value, ERROR);
    write_expect(FIELD_TYPE, ~field_type, ERROR);
    read_expect(STATUS, status, OKAY);
    if (status[1] !== 1'b0)
      fail("the block drained during the refused writes, so they did not test draining");
    u_sink.hold = 0;
    wait_drained("after the held output was released");
    check_stopped_input();
    for (int tile = 0; tile < TILES; tile++) begin
      select_tile(tile);
      check_word(tile, word);
    end
    read_check(FIELD_TYPE, field_type, 32'h0000_FFFF, "FIELD_TYPE after refused writes");
    check_records_register("while disabled");

    check_unlisted_words();

    // a drained write is taken by every tile
    write_expect(TABLE + 16'(4 * word), ~value, OKAY);
    table_value[word] = ~value;
    for (int tile = 0; tile < TILES; tile += 7) begin
      select_tile(tile);
      check_word(tile, word);
    end
    write_expect(TABLE + 16'(4 * word), value, OKAY);
    table_value[word] = value;
    for (int tile = 0; tile < TILES; tile++) begin
      select_tile(tile);
      check_word(tile, word);
    end

    write_expect(CTRL, 32'h1, OKAY);
    finish_stream(40000);

    // the stream ended in mid-line with s_axis_tlast
    settle_and_drain("after a stream ended by s_axis_tlast");
    write_expect(TABLE + 16'(4 * written[0]), table_value[written[0]], OKAY);

    run_stop();
  endtask

  // stop rule
  // Every line taken before ENABLE is cleared must leave as a record before
  // DRAINED rises, with no later input. With no line open, the input stops
  // at once.
  localparam int STOP_RECORD_CYCLES = 300;
  localparam int STOP_HOLD_CYCLES = 2000;
  localparam int STOP_EMPTY_CYCLES = 1000;
  localparam int STOP_QUIET_CYCLES = 300;
  localparam int STOP_ROUNDS = 4;
  localparam int STOP_ROUND_LINES = 40;
  localparam int STOP_GROUPS = 6;
  localparam int STOP_GROUP_BEATS [STOP_GROUPS] = '{1, 2, 5, 2, 2, 2};
  localparam string STOP_OTHER_TABLES = "tests/cases/workload/tables.hex";

  // output beat of the loaded case where a record starts
  function automatic int first_beat_of(input int record);
    int records;
    records = 0;
    for (int i = 0; i < u_sink.count; i++) begin
      if (records == record)
        return i;
      if (u_sink.expected[i][216])
        records++;
    end
    return u_sink.count;
  endfunction

  function automatic int line_ends_between(input int first, input int last);
    int ends;
    bit line_open;
    logic [147:0] beat;
    ends = 0;
    line_open = 0;
    for (int i = first; i < last; i++) begin
      beat = u_source.beats[i];
      ends += line_ends_in(beat[127:0], beat[143:128], beat[144], line_open);
    end
    return ends;
  endfunction

  function automatic bit ends_at_last_byte(input logic [147:0] beat);
    int count;
    count = $countones(beat[143:128]);
    return count > 0 && beat[8*(count-1) +: 8] == 8'h0A;
  endfunction

  function automatic bit ends_in_partial_beat(input logic [147:0] beat);
    return ends_at_last_byte(beat) && beat[143] === 1'b0;
  endfunction

  // The lines of a round come in full beats, the last with s_axis_tlast,
  // and an empty beat with s_axis_tlast and an empty beat close the case.
  task automatic check_stop_case(input int round_beat, input int opening_records);
    logic [147:0] beat;
    bit good;
    good = u_sink.records_expected == STOP_ROUND_LINES + opening_records && u_source.count >= round_beat + 3;
    for (int i = round_beat; good && i < u_source.count - 3; i++)
      good = u_source.beats[i][144:128] === 17'h0_FFFF;
    beat = u_source.beats[u_source.count - 3];
    good &= beat[144] === 1'b1 && beat[128] === 1'b1;
    good &= u_source.beats[u_source.count - 2][144:128] === 17'h1_0000;
    good &= u_source.beats[u_source.count - 1][144:128] === 17'h0_0000;
    if (!good) begin
      fail($sformatf("case %s does not hold %0d lines in full beats from beat %0d, the last with s_axis_tlast, then an empty beat with s_axis_tlast and an empty beat",
                     case_name, STOP_ROUND_LINES, round_beat));
      finish_run();
    end
  endtask

  // rst_n with both streams idle, so that a stop test starts with nothing
  // left in the block by the one before
  task automatic reset_idle();
    logic [31:0] data;
    u_source.stop();
    assert_main_reset();
    wait_regions_in_reset();
    rst_n = 1'b1;
    wait_regions_released();
    read_after_reset(CONFIG, data);
    if (data !== config_value)
      fail($sformatf("CONFIG after rst_n reads %h, expected %h", data, config_value));
    check_after_main_reset();
    input_idle = 1;
  endtask

  task automatic wait_beats_taken(input int upto, input int limit, input string what, output bit taken);
    taken = 1;
    for (int waited = 0; u_source.next_beat < upto; waited++) begin
      if (waited >= limit) begin
        fail($sformatf("input at beat %0d of %0d, %0d cycles after %s", u_source.next_beat, upto, limit, what));
        taken = 0;
        return;
      end
      @(posedge clk);
    end
  endtask

  // The offered beat waits with s_axis_tready low, and no record leaves.
  task automatic expect_held(input int cycles, input string what);
    int first;
    bit ready_seen;
    bit output_seen;
    first = u_source.next_beat;
    ready_seen = 0;
    output_seen = 0;
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (s_axis_tready !== 1'b0 && !ready_seen) begin
        ready_seen = 1;
        fail($sformatf("s_axis_tready high %0d cycles after %s", i, what));
      end
      if (m_axis_tvalid !== 1'b0 && !output_seen) begin
        output_seen = 1;
        fail($sformatf("m_axis_tvalid high %0d cycles after %s", i, what));
      end
    end
    if (u_source.next_beat != first)
      fail($sformatf("%0d beats taken in the %0d cycles after %s", u_source.next_beat - first, cycles, what));
  endtask

  task automatic expect_quiet(input int cycles, input string what);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid high %0d cycles after %s", i, what));
        return;
      end
    end
  endtask

  // Each group ends its last line at the last byte of a beat without
  // s_axis_tlast, and no beat follows it. Its records must leave, and DRAINED
  // must rise once ENABLE is cleared. Every group starts from rst_n.
  task automatic stop_groups(output int next_beat, output int next_record);
    int first;
    int last;
    int lines;
    longint taken_cycle;
    bit taken;
    bit drained;
    first = 0;
    next_record = 0;
    for (int group = 0; group < STOP_GROUPS; group++) begin
      last = first + STOP_GROUP_BEATS[group];
      lines = line_ends_between(first, last);
      if (u_source.beats[last - 1][144] !== 1'b0 || !ends_at_last_byte(u_source.beats[last - 1]) || lines == 0) begin
        fail($sformatf("beat %0d of case %s does not end a line at its last byte without s_axis_tlast", last - 1,
                       case_name));
        finish_run();
      end
      reset_idle();
      u_sink.restart_at(first_beat_of(next_record), next_record);
      records_base = -next_record;
      write_expect(CTRL, 32'h1, OKAY);
      u_source.restart(first, 0);
      u_source.pause_at = last;
      wait_beats_taken(last, 200, "ENABLE was set", taken);
      if (taken) begin
        taken_cycle = u_source.last_cycle;
        while (u_sink.records < next_record + lines && cycle - taken_cycle < STOP_RECORD_CYCLES)
          @(posedge clk);
        if (u_sink.records < next_record + lines)
          fail($sformatf("%0d of the %0d records of beats %0d to %0d out %0d cycles after the last of them, with no later beat",
                         u_sink.records - next_record, lines, first, last - 1, STOP_RECORD_CYCLES));
        else
          $display("beats %0d to %0d with no later beat: %0d records, the last %0d cycles after the last beat", first,
                   last - 1, lines, u_sink.last_cycle - taken_cycle);
      end
      write_expect(CTRL, 32'h0, OKAY);
      poll_drained(100, "after a line end at the last byte of a beat", drained);
      if (!drained)
        fail($sformatf("DRAINED did not rise after ENABLE was cleared behind beats %0d to %0d", first, last - 1));
      else
        check_records_register("after a line end at the last byte of a beat");
      first = last;
      next_record += lines;
    end
    next_beat = first;
  endtask

  // ENABLE is cleared as soon as the last beat of the round is taken, while
  // the distributor still holds many of its line ends.
  task automatic stop_round(input int first_record);
    bit taken;
    wait_beats_taken(u_source.count - 2, 4000, $sformatf("ENABLE was set for the lines of case %s", case_name), taken);
    if (!taken)
      finish_run();
    write_expect(CTRL, 32'h0, OKAY);
    wait_drained($sformatf("after the lines of case %s", case_name));
    if (u_sink.records != u_sink.records_expected)
      fail($sformatf("DRAINED read 1 with %0d of the %0d records of the lines of case %s out",
                     u_sink.records - first_record, u_sink.records_expected - first_record, case_name));
    check_records_register($sformatf("after the lines of case %s", case_name));
    $display("case %s: %0d records out when DRAINED read 1", case_name, u_sink.records - first_record);
  endtask

  // Other tables, then ENABLE with no input, and nothing may leave. ENABLE
  // is then cleared with no line open.
  task automatic stop_other_tables();
    load_tables(STOP_OTHER_TABLES);
    program_tables();
    check_tables(2);
    write_expect(CTRL, 32'h1, OKAY);
    expect_quiet(STOP_QUIET_CYCLES, $sformatf("ENABLE was set with other tables after case %s", case_name));
    write_expect(CTRL, 32'h0, OKAY);
    wait_drained("with other tables");
  endtask

  // An empty beat with s_axis_tlast ends nothing, so neither it nor the
  // empty beat after it may be taken while ENABLE is clear.
  task automatic stop_empty_beats();
    bit taken;
    u_source.pause_at = -1;
    expect_held(STOP_EMPTY_CYCLES, "two empty beats were offered with ENABLE clear");
    read_check(STATUS, 32'h2, 32'h3, "STATUS with empty beats waiting");
    write_expect(CTRL, 32'h1, OKAY);
    wait_beats_taken(u_source.count, 200, "ENABLE was set behind two empty beats", taken);
    expect_quiet(STOP_QUIET_CYCLES, "two empty beats were taken");
    write_expect(CTRL, 32'h0, OKAY);
    wait_drained("after two empty beats");
    check_records_register("after two empty beats");
  endtask

  // After a drained table write, a line in a beat with s_axis_tlast is
  // offered. It must wait while the rest of the next case's tables are
  // written, and give that case's record once ENABLE is set.
  task automatic stop_waiting_line(input string name);
    u_source.stop();
    records_base += u_sink.records;
    load_case(name);
    check_stop_case(1, 1);
    if (u_source.beats[0][144] !== 1'b1 || !ends_in_partial_beat(u_source.beats[0])) begin
      fail($sformatf("case %s does not open with a line in a partial beat with s_axis_tlast", name));
      finish_run();
    end
    u_sink.restart();
    write_expect(table_lines[0][47:32], table_lines[0][31:0], OKAY);
    u_source.restart(0, 0);
    u_source.pause_at = u_source.count - 2;
    fork
      expect_held(STOP_HOLD_CYCLES, $sformatf("a line was offered with ENABLE clear and no line open, before case %s",
                                              name));
      begin
        repeat (8) @(posedge clk);
        for (int i = 1; i < table_count; i++)
          write_expect(table_lines[i][47:32], table_lines[i][31:0], OKAY);
        check_tables(2);
        read_check(STATUS, 32'h2, 32'h3, "STATUS with a line waiting");
      end
    join
    write_expect(CTRL, 32'h1, OKAY);
  endtask

  // A beat taken after a write of 0 can wait in the input register while
  // ENABLE is set and cleared again. With the output held, empty lines fill
  // the block, and a line is opened with two bytes. ENABLE is cleared, and
  // the beat that ends the line, which also holds a whole line and the start
  // of another, is taken. ENABLE is set, a beat that ends the last line is
  // taken, and ENABLE is cleared. Every line must leave before DRAINED rises.
  // The first write of 0 follows the two bytes by up to 30 cycles, while the
  // distributor still works through the empty lines, so that the beat after
  // it waits in the input register. The first variant has nine full beats of
  // empty lines and waits 300 cycles.
  localparam int STALE_EMPTY_BEATS = 12;
  localparam int STALE_FIRST_LINES = 144;
  localparam int STALE_FIRST_WAIT = 300;
  localparam int STALE_TAKE_CYCLES = 300;
  localparam int STALE_COUNTS = 3;
  localparam int STALE_LINES [STALE_COUNTS] = '{100, 150, 192};
  localparam int STALE_WAITS = 4;
  localparam int STALE_WAIT_STEP = 10;

  // Waits with the output held for the beats before the given one. If the
  // block is too full to take them, the output is let go until they are in.
  task automatic take_while_held(input int upto, inout bit held);
    for (int waited = 0; u_source.next_beat < upto; waited++) begin
      if (waited == STALE_TAKE_CYCLES) begin
        u_sink.hold = 0;
        held = 0;
      end
      if (waited >= 20 * STALE_TAKE_CYCLES) begin
        fail($sformatf("input at beat %0d of %0d, %0d cycles after the output was let go", u_source.next_beat, upto,
                       19 * STALE_TAKE_CYCLES));
        finish_run();
      end
      @(posedge clk);
    end
    u_sink.hold = 1;
  endtask

  task automatic stop_stale_beat(input int lines, input int wait_cycles);
    int first;
    int skipped;
    bit held;
    bit drained;
    logic [15:0] keep;
    first = STALE_EMPTY_BEATS - (lines + 15) / 16;
    skipped = 16 * STALE_EMPTY_BEATS - lines;
    keep = u_source.beats[first][143:128];
    u_source.beats[first][143:128] = 16'((1 << (lines - 16 * ((lines + 15) / 16 - 1))) - 1);
    reset_idle();
    u_sink.restart_at(first_beat_of(skipped), skipped);
    records_base = -skipped;
    u_sink.hold = 1;
    held = 1;
    write_expect(CTRL, 32'h1, OKAY);
    u_source.restart(first, 0);
    u_source.pause_at = STALE_EMPTY_BEATS + 1;
    take_while_held(STALE_EMPTY_BEATS + 1, held);
    repeat (wait_cycles) @(posedge clk);

    // cleared, set and cleared again, with one beat taken after each of the first two
    for (int step = 0; step < 3; step++) begin
      write_expect(CTRL, 32'(step % 2), OKAY);
      if (step < 2) begin
        u_source.pause_at = STALE_EMPTY_BEATS + 2 + step;
        take_while_held(STALE_EMPTY_BEATS + 2 + step, held);
      end
    end
    u_sink.hold = 0;
    poll_drained(400, $sformatf("after %0d empty lines and a stop beat", lines), drained);
    if (!drained)
      fail($sformatf("DRAINED never rose after %0d empty lines and a stop beat, with %0d of %0d records out", lines,
                     u_sink.records - skipped, u_sink.records_expected - skipped));
    else if (u_sink.records != u_sink.records_expected)
      fail($sformatf("DRAINED read 1 with %0d of the %0d records of %0d empty lines and three short lines out",
                     u_sink.records - skipped, u_sink.records_expected - skipped, lines));
    else
      check_records_register($sformatf("after %0d empty lines and a stop beat", lines));
    $display("%0d empty lines, %0s: %0d of %0d records out when DRAINED read %0d", lines,
             held ? "every beat taken with the output held" : "output let go", u_sink.records - skipped,
             u_sink.records_expected - skipped, drained);
    u_source.beats[first][143:128] = keep;
  endtask

  task automatic run_stale_beats();
    u_source.stop();
    load_case("stop7");
    program_tables();
    check_tables(2);
    if (u_source.count != STALE_EMPTY_BEATS + 3 || u_sink.records_expected != 16 * STALE_EMPTY_BEATS + 3) begin
      fail($sformatf("case %s does not hold %0d beats of empty lines and three short lines", case_name,
                     STALE_EMPTY_BEATS));
      finish_run();
    end
    for (int variant = -1; variant < STALE_COUNTS * STALE_WAITS; variant++)
      stop_stale_beat((variant < 0) ? STALE_FIRST_LINES : STALE_LINES[variant / STALE_WAITS],
                      (variant < 0) ? STALE_FIRST_WAIT : variant % STALE_WAITS * STALE_WAIT_STEP);
  endtask

  // ENABLE is cleared with a line open over a partial and a full beat, and
  // the full beat that ends it holds three bytes of the next line. The
  // line's record must leave with no later beat and DRAINED must rise. The
  // next case starts with those three bytes, which are not sent again. Its
  // next beat must wait while its tables are loaded, and once ENABLE is set
  // the three bytes must begin its first line.
  task automatic stop_held_bytes();
    logic [147:0] stop_beat;
    int newline;
    int held;
    int lines;
    longint taken_cycle;
    bit taken;
    bit drained;
    reset_idle();
    load_case("stop5");
    program_tables();
    check_tables(2);
    stop_beat = u_source.beats[2];
    newline = 15;
    while (newline >= 0 && stop_beat[8*newline +: 8] != 8'h0A)
      newline--;
    held = 15 - newline;
    u_sink.restart();
    write_expect(CTRL, 32'h1, OKAY);
    u_source.restart(0, 0);
    u_source.pause_at = 2;
    wait_beats_taken(2, 200, "ENABLE was set", taken);
    write_expect(CTRL, 32'h0, OKAY);
    u_source.pause_at = 3;
    wait_beats_taken(3, 200, "ENABLE was cleared with a line open", taken);
    taken_cycle = u_source.last_cycle;
    lines = line_ends_between(0, 3);
    while (u_sink.records < lines && cycle - taken_cycle < STOP_RECORD_CYCLES)
      @(posedge clk);
    if (u_sink.records != lines)
      fail($sformatf("%0d of the %0d records of case %s out %0d cycles after its third beat, with no later beat",
                     u_sink.records, lines, case_name, STOP_RECORD_CYCLES));
    poll_drained(100, "after a line end in a full beat with a line open", drained);
    if (!drained) begin
      fail("DRAINED did not rise after ENABLE was cleared behind a line end in a full beat");
      return;
    end
    check_records_register("after a line end in a full beat with a line open");

    // other tables, and the held bytes begin the first line
    u_source.stop();
    records_base += u_sink.records;
    load_case("stop6");
    if (stop_beat[143:128] !== 16'hFFFF || held == 0 || held == 16
        || u_source.beats[0][144:0] !== {1'b0, 16'((1 << held) - 1), stop_beat[127:0] >> (8 * (newline + 1))}) begin
      fail($sformatf("case %s does not open with the bytes after the last newline of the full third beat of case stop5",
                     case_name));
      finish_run();
    end
    u_sink.restart();
    u_source.restart(1, 0);
    fork
      expect_held(STOP_HOLD_CYCLES, $sformatf("bytes were held after a stop beat, before case %s", case_name));
      begin
        repeat (8) @(posedge clk);
        program_tables();
        check_tables(2);
        read_check(STATUS, 32'h2, 32'h3, "STATUS with bytes held after a stop beat");
      end
    join
    write_expect(CTRL, 32'h1, OKAY);
    finish_stream(4000);
    settle_and_drain($sformatf("after case %s", case_name));
  endtask

  task automatic run_stop();
    int round_beat;
    int round_record;
    u_source.stop();
    records_base += u_sink.records;
    load_case("stop");
    program_tables();
    check_tables(2);
    u_sink.ready_mode = READY_ALWAYS;
    u_sink.hold = 0;

    // line ends in partial beats with no later beat
    stop_groups(round_beat, round_record);
    check_stop_case(round_beat, round_record);

    // ENABLE cleared with many line ends in the distributor, then other
    // tables, empty beats and a waiting line between the rounds
    reset_idle();
    u_sink.restart_at(first_beat_of(round_record), round_record);
    records_base = -round_record;
    write_expect(CTRL, 32'h1, OKAY);
    u_source.restart(round_beat, 0);
    u_source.pause_at = u_source.count - 2;
    stop_round(round_record);
    for (int round = 2; round <= STOP_ROUNDS; round++) begin
      stop_other_tables();
      stop_empty_beats();
      stop_waiting_line($sformatf("stop%0d", round));
      stop_round(0);
    end
    stop_other_tables();
    stop_empty_beats();

    // a stop beat that waits in the input register across ENABLE set and cleared
    run_stale_beats();

    // bytes held after a stop beat that ends a line in the bytes left over after a full word
    stop_held_bytes();
  endtask

  // Keeps the first lines of the loaded case, and cuts the beat that ends
  // the last of them after its newline.
  task automatic keep_lines(input int lines);
    logic [147:0] beat;
    int ends;
    int records;
    ends = 0;
    for (int i = 0; i < u_source.count; i++) begin
      beat = u_source.beats[i];
      for (int lane = 0; lane < 16; lane++) begin
        if (beat[128 + lane] && beat[8*lane +: 8] == 8'h0A) begin
          ends++;
          if (ends == lines) begin
            for (int rest = lane + 1; rest < 16; rest++)
              beat[128 + rest] = 1'b0;
            beat[144] = 1'b1;
            u_source.beats[i] = beat;
            u_source.count = i + 1;
            records = 0;
            for (int k = 0; k < u_sink.count; k++) begin
              if (u_sink.expected[k][216]) begin
                records++;
                if (records == lines) begin
                  u_sink.count = k + 1;
                  break;
                end
              end
            end
            u_sink.records_expected = lines;
            return;
          end
        end
      end
    end
    fail($sformatf("%s has fewer than %0d lines", case_name, lines));
  endtask

  task automatic run_backpressure();
    bring_up("tput128");
    keep_lines(300);
    start_stream(0, READY_STALLS, 75);
    finish_stream(40000);
    if (u_sink.long_stalls < 3)
      fail($sformatf("only %0d output stalls of 12 cycles or more with a beat waiting", u_sink.long_stalls));
    $display("%0d output stalls of 12 to 41 cycles", u_sink.long_stalls);
    settle_and_drain("after 128-byte lines");

    reload("traffic");
    start_stream(20, READY_STALLS, 60);
    finish_stream(40000);
    $display("%0d output stalls of 12 to 41 cycles", u_sink.long_stalls);
    settle_and_drain("after mixed lines");

    // every conversion and flag, and integers ending in every lane, held at the output
    reload("fields");
    repeat_case(3);
    start_stream(0, READY_STALLS, 60);
    finish_stream(40000);
    $display("%0d output stalls of 12 to 41 cycles", u_sink.long_stalls);
    settle_and_drain("after the directed lines");

    reload("tags");
    start_stream(0, READY_STALLS, 60);
    finish_stream(40000);
    $display("%0d output stalls of 12 to 41 cycles", u_sink.long_stalls);
    settle_and_drain("after the tag lines");

    // overlapping fields, whose records are longer than their lines
    reload("workload");
    keep_lines(61);
    start_stream(0, READY_STALLS, 60);
    hold_last_records(2);
    finish_stream(40000);
    $display("%0d output stalls of 12 to 41 cycles", u_sink.long_stalls);
    settle_and_drain("after overlapping fields");

    // STATUS read back to back while the last record crosses the crossbar
    poll_while_draining();
  endtask

  // One line is sent in each round with the output held. ENABLE is cleared
  // before its last beat, which then ends the line, and after a delay that
  // differs from round to round STATUS is read back to back while the line's
  // record crosses the crossbar. DRAINED must not read 1 while that record
  // is still inside.
  localparam int DRAIN_ROUNDS = 64;
  localparam int DRAIN_DELAYS = 22;
  localparam int DRAIN_POLLS = 12;

  task automatic poll_while_draining();
    int first;
    int last;
    int early;
    bit taken;
    logic [31:0] status;
    reload("drain");
    u_sink.restart();
    u_source.restart(0, 0);
    u_source.pause_at = 0;
    first = 0;
    early = 0;
    for (int round = 0; round < DRAIN_ROUNDS; round++) begin
      if (first == u_source.count) begin
        records_base += u_sink.records;
        u_sink.restart();
        u_source.restart(0, 0);
        first = 0;
      end
      last = first;
      while (last < u_source.count - 1 && !ends_at_last_byte(u_source.beats[last]))
        last++;
      u_source.pause_at = last;
      u_sink.hold = 1;
      write_expect(CTRL, 32'h1, OKAY);
      wait_beats_taken(last, 400, $sformatf("ENABLE was set for line %0d of case %s", u_sink.records, case_name),
                       taken);
      write_expect(CTRL, 32'h0, OKAY);
      u_source.pause_at = last + 1;
      wait_beats_taken(last + 1, 400, $sformatf("ENABLE was cleared before the last beat of line %0d of case %s",
                                                u_sink.records, case_name), taken);
      repeat ((7 * round) % DRAIN_DELAYS) @(posedge clk);
      for (int poll = 0; poll < DRAIN_POLLS; poll++) begin
        read_expect(STATUS, status, OKAY);
        if (status[1] === 1'b1 && u_sink.records < line_ends_between(0, last + 1)) begin
          early++;
          fail($sformatf("STATUS %h is DRAINED with the record of line %0d of case %s still inside", status,
                         u_sink.records, case_name));
          break;
        end
      end
      u_sink.hold = 0;
      wait_drained($sformatf("after line %0d of case %s", u_sink.records, case_name));
      if (u_sink.records != line_ends_between(0, last + 1))
        fail($sformatf("DRAINED read 1 with %0d records of case %s out, expected %0d", u_sink.records, case_name,
                       line_ends_between(0, last + 1)));
      first = last + 1;
    end
    check_records_register($sformatf("after the lines of case %s", case_name));
    $display("%0d lines sent one at a time, DRAINED read 1 early in %0d rounds", DRAIN_ROUNDS, early);
  endtask

  // The output is held with the last records of the stream inside the
  // crossbar, long enough for their buffers to be read and released, and
  // with ENABLE clear DRAINED must stay low until they have left.
  task automatic hold_last_records(input int records);
    logic [31:0] status;
    for (int waited = 0; !u_source.done() || u_sink.records < u_sink.records_expected - records; waited++) begin
      if (waited >= 40000) begin
        fail($sformatf("only %0d of %0d records before the last ones were held", u_sink.records,
                       u_sink.records_expected));
        finish_run();
      end
      @(posedge clk);
    end
    u_sink.hold = 1;
    write_expect(CTRL, 32'h0, OKAY);
    repeat (200) @(posedge clk);
    if (u_sink.records >= u_sink.records_expected)
      fail("the last records left while the output was held");
    read_expect(STATUS, status, OKAY);
    if (status[1] !== 1'b0)
      fail($sformatf("STATUS %h is DRAINED while records are held in the crossbar", status));
    u_sink.hold = 0;
  endtask

  // resets
  task automatic wait_data_phase();
    while (!u_ahb.data_phase)
      #0.05;
  endtask

  task automatic assert_main_reset();
    u_sink.armed = 0;
    records_base = 0;
    rst_n = 1'b0;
  endtask

  // The source restarts only once the input is held, or a beat taken on the
  // edge where the copies fall would be counted against the new stream.
  task automatic wait_regions_in_reset();
    for (int waited = 0; region_reset_n !== 1'b0; waited++) begin
      if (waited > 8) begin
        fail("the main reset's region copies never fell");
        finish_run();
      end
      @(posedge clk);
    end
    @(posedge clk);
    #(clk_period * 0.25);
  endtask

  task automatic wait_regions_released();
    for (int waited = 0; region_reset_n !== 1'b1; waited++) begin
      if (waited > 16) begin
        fail("the main reset's region copies never rose");
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  task automatic check_after_main_reset();
    logic [31:0] data;
    for (int i = 0; i < 16; i++) begin
      @(posedge clk);
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready high after rst_n with ENABLE clear");
    end
    read_check(CTRL, 32'h0, '1, "CTRL after rst_n");
    wait_drained("after rst_n");
    read_check(RECORDS, 32'h0, '1, "RECORDS after rst_n");
  endtask

  // hresetn for the given hclk cycles, starting that many cycles into the data
  // phase of a read, then an access in the first cycle after it. The read's
  // acknowledge may still come from the main domain, and must not end the
  // new access. TILE_SEL holds a value that neither read can return.
  task automatic fabric_reset_during_read(input logic [15:0] address, input int delay, input int width,
                                          input bit write_after, inout int hits);
    logic [31:0] data;
    int outcome;
    bit in_flight;
    in_flight = 0;
    fork
      begin
        @(posedge hclk);
        u_ahb.access(1'b0, address, 32'h0, 3'd2, NONSEQ, data, outcome);
      end
      begin
        wait_data_phase();
        repeat (delay) @(posedge hclk);
        #0.05;
        if (u_ahb.data_phase && ahb_hreadyout === 1'b0) begin
          in_flight = 1;
          #0.05;
          hresetn = 1'b0;
        end
      end
    join
    if (!in_flight)
      return;
    hits++;
    if (outcome != DROPPED)
      fail($sformatf("read of %h in flight at hresetn ended %s", address, outcome_name(outcome)));
    repeat (width - 1) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    if (write_after) begin
      u_ahb.access(1'b1, TILE_SEL, 32'h5, 3'd2, NONSEQ, data, outcome);
      if (outcome != OKAY || u_ahb.address_waits != 1)
        fail($sformatf("write of TILE_SEL in the first cycle after hresetn ended %s after %0d address cycles",
                       outcome_name(outcome), u_ahb.address_waits));
      read_check(TILE_SEL, 32'h5, '1, "TILE_SEL written just after hresetn");
      select_tile(6);
    end else begin
      u_ahb.access(1'b0, TILE_SEL, 32'h0, 3'd2, NONSEQ, data, outcome);
      if (outcome != OKAY || u_ahb.address_waits != 1)
        fail($sformatf("read of TILE_SEL in the first cycle after hresetn ended %s after %0d address cycles",
                       outcome_name(outcome), u_ahb.address_waits));
      else if (data !== 32'h6)
        fail($sformatf("read of TILE_SEL just after hresetn during a read of %h returned %h, expected 6", address,
                       data));
    end
  endtask

  task automatic fabric_resets_in_flight();
    int hits;
    int word;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] data;
    int outcome;
    hits = 0;
    word = -1;
    for (int k = 0; k < written_count && word < 0; k++) begin
      word_expectation(written[k], value, mask);
      if ((value & mask) != 32'h5 && (value & mask) != 32'h6 && mask[2:0] == 3'b111)
        word = written[k];
    end
    if (word < 0) begin
      fail("no table word of the case can be told from the values of TILE_SEL");
      return;
    end
    select_tile(6);
    for (int delay = 0; delay < 12; delay++)
      fabric_reset_during_read(TABLE + 16'(4 * word), delay, 1 + delay % 2, delay % 3 == 2, hits);
    for (int delay = 0; delay < 4; delay++)
      fabric_reset_during_read(CONFIG, delay, 1, delay % 2 == 1, hits);
    $display("hresetn during %0d reads in flight, each followed by an access in the first cycle after it", hits);
    if (hits < 8)
      fail($sformatf("only %0d reads were still in flight when hresetn was asserted", hits));

    // a table read in the first cycle after hresetn
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    u_ahb.access(1'b0, TABLE + 16'(4 * word), 32'h0, 3'd2, NONSEQ, data, outcome);
    word_expectation(word, value, mask);
    if (outcome != OKAY || u_ahb.address_waits != 1)
      fail($sformatf("table read in the first cycle after hresetn ended %s after %0d address cycles",
                     outcome_name(outcome), u_ahb.address_waits));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("table word %h read just after hresetn as %h, expected %h (mask %h)", word, data, value, mask));
  endtask

  task automatic run_resets();
    int word;
    logic [31:0] data;
    int outcome;
    int hits;
    real delays [0:4];

    bring_up("traffic");

    // rst_n in mid-traffic with a table read in flight
    start_stream(0, READY_RANDOM, 90);
    wait_cycles_until_records(4, 20000);
    word = written[written_count - 1];
    select_tile(3);
    fork
      begin
        @(posedge hclk);
        u_ahb.access(1'b0, TABLE + 16'(4 * word), 32'h0, 3'd2, NONSEQ, data, outcome);
      end
      begin
        wait_data_phase();
        #1.1;
        $display("rst_n asserted at %t after %0d records, beat %0d offered", $realtime, u_sink.records,
                 u_source.next_beat);
        assert_main_reset();
        wait_regions_in_reset();
        u_source.restart(0, 0);
        repeat (3) @(posedge clk);
      end
    join
    if (outcome != ERROR)
      fail($sformatf("table read in flight at rst_n ended %s", outcome_name(outcome)));

    // a transfer in the first hclk cycle after rst_n, then the other checks
    @(posedge hclk);
    fork
      begin
        u_ahb.access(1'b0, CONFIG, 32'h0, 3'd2, NONSEQ, data, outcome);
      end
      begin
        #0.2;
        rst_n = 1'b1;
      end
    join
    if (outcome == OKAY && data !== config_value)
      fail($sformatf("CONFIG read just after rst_n returned %h, expected %h", data, config_value));
    else if (outcome != OKAY && outcome != ERROR)
      fail($sformatf("CONFIG read just after rst_n ended %s", outcome_name(outcome)));
    read_after_reset(CONFIG, data);
    if (data !== config_value)
      fail($sformatf("CONFIG after rst_n reads %h, expected %h", data, config_value));

    // the same in the first hclk cycle after the region copies rise
    assert_main_reset();
    wait_regions_in_reset();
    @(posedge hclk);
    #0.2;
    rst_n = 1'b1;
    wait_regions_released();
    read_after_reset(CONFIG, data);
    if (data !== config_value)
      fail($sformatf("CONFIG after rst_n reads %h, expected %h", data, config_value));
    check_after_main_reset();
    check_tables(2);

    // fresh traffic, with hresetn in the middle of it
    u_sink.restart();
    write_expect(CTRL, 32'h1, OKAY);
    wait_cycles_until_records(4, 20000);
    fork
      begin
        @(posedge hclk);
        u_ahb.access(1'b0, STATUS, 32'h0, 3'd2, NONSEQ, data, outcome);
      end
      begin
        wait_data_phase();
        @(posedge hclk);
        #0.1;
        hresetn = 1'b0;
        $display("hresetn asserted at %t after %0d records", $realtime, u_sink.records);
        u_ahb.offer(1'b1, CTRL, 32'h0);
      end
    join
    if (outcome != DROPPED)
      fail($sformatf("read in flight at hresetn ended %s", outcome_name(outcome)));
    repeat (3) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    u_ahb.access(1'b0, CTRL, 32'h0, 3'd2, NONSEQ, data, outcome);
    if (u_ahb.address_waits != 1)
      fail("transfer in the first cycle after hresetn was not taken in that cycle");
    if (outcome != OKAY)
      fail($sformatf("transfer in the first cycle after hresetn ended %s", outcome_name(outcome)));
    else if (data[0] !== 1'b1)
      fail($sformatf("CTRL reads %h after hresetn: the write offered in reset was taken", data));
    fabric_resets_in_flight();
    finish_stream(40000);
    settle_and_drain("after hresetn");

    // rst_n in the cycle a write starts
    @(posedge hclk);
    fork
      begin
        u_ahb.access(1'b1, CTRL, 32'h1, 3'd2, NONSEQ, data, outcome);
      end
      begin
        #0.2;
        assert_main_reset();
        repeat (4) @(posedge clk);
        #(clk_period * 0.45);
        rst_n = 1'b1;
      end
    join
    if (outcome != ERROR)
      fail($sformatf("write of CTRL starting with rst_n ended %s", outcome_name(outcome)));
    read_after_reset(CTRL, data);
    if (data !== 32'h0)
      fail($sformatf("CTRL reads %h after a write refused in reset", data));

    // a 0.5 ns rst_n pulse during an access
    fork
      begin
        @(posedge hclk);
        u_ahb.access(1'b0, CONFIG, 32'h0, 3'd2, NONSEQ, data, outcome);
      end
      begin
        wait_data_phase();
        #1.0;
        assert_main_reset();
        #0.5;
        rst_n = 1'b1;
      end
    join
    if (outcome != ERROR)
      fail($sformatf("read during a 0.5 ns rst_n pulse ended %s", outcome_name(outcome)));
    read_after_reset(CONFIG, data);
    if (data !== config_value)
      fail($sformatf("CONFIG after a short rst_n reads %h, expected %h", data, config_value));
    check_after_main_reset();

    // rst_n during a broadcast table write
    word = written[written_count / 3];
    delays[0] = 1.3;
    delays[1] = 4.1;
    delays[2] = 7.7;
    delays[3] = 12.9;
    delays[4] = 19.3;
    hits = 0;
    for (int attempt = 0; attempt < 5; attempt++) begin
      bit in_flight;
      in_flight = 0;
      fork
        begin
          @(posedge hclk);
          u_ahb.access(1'b1, TABLE + 16'(4 * word), ~table_value[word], 3'd2, NONSEQ, data, outcome);
        end
        begin
          wait_data_phase();
          #(delays[attempt]);
          if (u_ahb.data_phase && ahb_hreadyout === 1'b0) begin
            in_flight = 1;
            assert_main_reset();
            repeat (3) @(posedge clk);
            #(clk_period * 0.3);
            rst_n = 1'b1;
          end
        end
      join
      if (outcome == ERROR && in_flight)
        hits++;
      else if (outcome != OKAY)
        fail($sformatf("table write ended %s", outcome_name(outcome)));
      read_after_reset(CONFIG, data);
      wait_drained("after rst_n during a table write");

      // a write that ended OKAY reached every tile
      if (outcome == OKAY) begin
        table_value[word] = ~table_value[word];
        for (int tile = 0; tile < TILES; tile++) begin
          select_tile(tile);
          check_word(tile, word);
        end
        table_value[word] = ~table_value[word];
      end
      for (int tile = 0; tile < TILES; tile++) begin
        select_tile(tile);
        read_expect(TABLE + 16'(4 * word), data, OKAY);
        check_word(tile, written[0]);
        check_word(tile, written[written_count - 1]);
      end
      write_expect(TABLE + 16'(4 * word), table_value[word], OKAY);
      $display("table write with rst_n %0.1f ns into its data phase: %s", delays[attempt],
               in_flight ? outcome_name(outcome) : "completed first");
    end
    if (hits == 0)
      fail("no table write in flight at rst_n ended in ERROR");
    for (int tile = 0; tile < TILES; tile++) begin
      select_tile(tile);
      check_word(tile, word);
    end

    // fresh traffic after the resets
    start_stream(0, READY_RANDOM, 90);
    finish_stream(40000);
    settle_and_drain("after the resets");
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 10);
    failures = 0;
    records_base = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    startup_reset();
    case (test_name)
      "tput128", "tputmix", "tputalt", "tput2049", "tput4096", "tputlong":
        run_throughput(test_name, SUSTAINED);
      "starve":
        run_starve();
      "workload":
        run_throughput(test_name, PLAIN);
      "fields":
        run_fields();
      "short":
        run_short();
      "backpressure":
        run_backpressure();
      "resets":
        run_resets();
      default:
        fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end
endmodule
