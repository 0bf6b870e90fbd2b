`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam real DRIVE_DELAY = 0.1;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [71:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [34:0]  scan_out;

  lfx_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (35'd0),
    .scan_out      (scan_out)
  );

  // clocks
  always #0.4715 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // main reset rule
  // The region copies of rst_n fall on the 2nd rising clk edge after it falls
  // and rise on the 4th after it rises, and the logic is reset from the 3rd
  // edge after it falls. Until the copies fall a control output may still be
  // unknown.
  localparam int COPIES_FALL_EDGE = 2;
  localparam int LOGIC_RESET_EDGE = 3;
  localparam int COPIES_RISE_EDGE = 4;

  int fall_edges = 0;
  int rise_edges = 0;
  bit copies_low = 0;

  always @(negedge rst_n)
    fall_edges = 0;

  // unknown outputs
  // The fabric domain's outputs are judged from the first hclk edge in reset.
  bit main_acted = 0;
  bit fabric_acted = 0;
  int unknowns = 0;
  int open_handshakes = 0;
  int main_samples = 0;
  int fabric_samples = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      fall_edges++;
      rise_edges = 0;
      if (fall_edges == COPIES_FALL_EDGE)
        copies_low = 1;
      if (fall_edges == LOGIC_RESET_EDGE)
        main_acted = 1;
    end else if (copies_low) begin
      rise_edges++;
      if (rise_edges == COPIES_RISE_EDGE)
        copies_low = 0;
    end
  end

  // The design's own assertions start once rst_n has acted and its copies have risen again, because its
  // registers start unknown here, and one that no reset has yet cleared can break a rule that holds after
  // reset.
  initial begin
    $assertoff(0, dut);
    wait (main_acted);
    wait (rst_n === 1'b1 && !copies_low);
    $asserton(0, dut);
  end

  task automatic judge_main(input string when);
    main_samples++;
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
      unknowns++;
      $error("%s at %0t: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b", when, $realtime,
             s_axis_tready, m_axis_tvalid, m_axis_tlast);
    end
  endtask

  task automatic judge_copies(input string when);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      open_handshakes++;
      $error("%s at %0t, rst_n %b: s_axis_tready %b m_axis_tvalid %b while the reset copies are low", when,
             $realtime, rst_n, s_axis_tready, m_axis_tvalid);
    end
  endtask

  task automatic judge_fabric(input string when);
    fabric_samples++;
    if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknowns++;
      $error("%s at %0t: ahb_hreadyout %b ahb_hresp %b", when, $realtime, ahb_hreadyout, ahb_hresp);
    end
  endtask

  always @(posedge hclk) begin
    if (hresetn === 1'b0)
      fabric_acted <= 1;
  end

  always @(negedge clk) begin
    if (copies_low)
      judge_copies("clk low");
    if (main_acted)
      judge_main("clk low");
  end

  always @(posedge clk) begin
    #0.05;
    if (copies_low)
      judge_copies("clk high");
    if (main_acted)
      judge_main("clk high");
  end

  always @(negedge hclk) begin
    if (fabric_acted)
      judge_fabric("hclk low");
  end

  always @(posedge hclk) begin
    #0.05;
    if (fabric_acted)
      judge_fabric("hclk high");
  end

  // input stream
  // Lines of 1 to 40 bytes, each ended by a newline, offered on most cycles.
  bit stream_on = 0;
  int line_left = 0;

  function automatic logic [7:0] next_byte();
    if (line_left == 0) begin
      line_left = 1 + $urandom_range(39);
      return 8'h0a;
    end
    line_left--;
    return 8'h61 + 8'($urandom_range(25));
  endfunction

  always @(posedge clk) begin
    automatic bit taken = s_axis_tvalid && s_axis_tready === 1'b1;
    #DRIVE_DELAY;
    if (taken || !s_axis_tvalid) begin
      s_axis_tvalid = stream_on && $urandom_range(9) < 8;
      for (int lane = 0; lane < 16; lane++)
        s_axis_tdata[8 * lane +: 8] = next_byte();
      s_axis_tkeep = '1;
      s_axis_tlast = $urandom_range(63) == 0;
    end
    m_axis_tready = $urandom_range(9) < 7;
  end

  // traffic seen
  int beats_in = 0;
  int records_out = 0;
  int bus_errors = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1)
      beats_in++;
    if (m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tlast === 1'b1)
      records_out++;
  end

  // bus master
  bit access_error;
  logic [31:0] access_rdata;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                        input logic [2:0] size);
    int waits;
    @(posedge hclk);
    #DRIVE_DELAY;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = size;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && hresetn === 1'b1 && waits < 1000);
    #DRIVE_DELAY;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && hresetn === 1'b1 && waits < 1000);
    if (waits >= 1000)
      $error("access to 0x%h had no response", address);
    access_error = ahb_hresp === 1'b1;
    bus_errors += access_error;
    access_rdata = ahb_hrdata;
  endtask

  task automatic idle_transfers(input int count);
    @(posedge hclk);
    #DRIVE_DELAY;
    ahb_hsel = 1'b1;
    ahb_htrans = IDLE;
    repeat (count) @(posedge hclk);
    #DRIVE_DELAY;
    ahb_hsel = 1'b0;
  endtask

  task automatic register_reads();
    access(1'b0, 16'h0004, 32'h0, 3'd2);
    access(1'b0, 16'h0014, 32'h0, 3'd2);
    access(1'b1, 16'h000c, 32'h3, 3'd2);
    access(1'b0, 16'h000c, 32'h0, 3'd2);
    access(1'b1, 16'h0001, 32'h0, 3'd0);
    access(1'b0, 16'h0010, 32'h0, 3'd2);
  endtask

  // empty tables, so that enabled lines run through known state
  task automatic clear_tables();
    for (int word = 0; word < 'h20; word++)
      access(1'b1, 16'h1000 + 16'(4 * word), 32'h0, 3'd2);
    for (int word = 'h40; word < 'h80; word++)
      access(1'b1, 16'h1000 + 16'(4 * word), 32'h0, 3'd2);
    for (int word = 'h100; word < 'h120; word++)
      access(1'b1, 16'h1000 + 16'(4 * word), 32'h0, 3'd2);
    access(1'b1, 16'h1000 + 16'(4 * 'h180), 32'h0, 3'd2);
  endtask

  // resets
  // rst_n falls and rises away from any edge, hresetn changes just after an hclk edge.
  task automatic main_reset(input int cycles);
    @(posedge clk);
    #0.23;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.31;
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset(input int cycles);
    @(posedge hclk);
    #DRIVE_DELAY;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #DRIVE_DELAY;
    hresetn = 1'b1;
  endtask

  task automatic both_resets();
    fork
      main_reset(12);
      fabric_reset(4);
    join
  endtask

  string name;

  initial begin
    if (!$value$plusargs("case=%s", name))
      name = "both";
    $display("XCHECK case %s", name);
    repeat (3) @(posedge hclk);

    case (name)
      "both": begin
        stream_on = 1;
        both_resets();
        register_reads();
        repeat (400) @(posedge clk);
      end
      "main": begin
        stream_on = 1;
        main_reset(12);
        repeat (500) @(posedge clk);
      end
      "fabric": begin
        fabric_reset(4);
        idle_transfers(200);
      end
      "traffic": begin
        both_resets();
        clear_tables();
        access(1'b1, 16'h0000, 32'h1, 3'd2);
        stream_on = 1;
        repeat (300) @(posedge clk);
        fork
          access(1'b0, 16'h0010, 32'h0, 3'd2);
          begin
            repeat (2) @(posedge hclk);
            main_reset(6);
          end
        join
        access(1'b1, 16'h0000, 32'h1, 3'd2);
        repeat (300) @(posedge clk);
        fork
          access(1'b0, 16'h0004, 32'h0, 3'd2);
          begin
            repeat (2) @(posedge hclk);
            fabric_reset(3);
          end
        join
        register_reads();
        repeat (400) @(posedge clk);
      end
      default: $error("no case %s", name);
    endcase

    $display("XCHECK %s: %0d main and %0d fabric samples, %0d unknown, %0d open in reset, %0d beats in, %0d records out, %0d bus errors",
             name, main_samples, fabric_samples, unknowns, open_handshakes, beats_in, records_out, bus_errors);
    if (unknowns == 0 && open_handshakes == 0 && (main_samples > 0 || fabric_samples > 0)
        && (name != "traffic" || records_out > 0))
      $display("XCHECK PASS %s", name);
    else
      $display("XCHECK FAIL %s", name);
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
