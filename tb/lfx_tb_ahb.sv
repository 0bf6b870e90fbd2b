module lfx_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        fabric_acted,
  input  logic        rated_clocks,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int DROPPED = 2;
  localparam int HUNG = 3;

  localparam int WAIT_LIMIT = 200;

  // Inputs change this long after an edge, as from a flop, so that no
  // simulator can let the slave see them on the edge itself.
  localparam real DRIVE_DELAY = 0.2;

  bit data_phase;
  int address_waits;
  bit busy;
  int accesses;

  assign hready = hreadyout;

  initial begin
    data_phase = 0;
    address_waits = 0;
    busy = 0;
    accesses = 0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      DROPPED: return "dropped by hresetn";
      default: return "no response (hung)";
    endcase
  endfunction

  // The caller must be at an hclk edge. The address phase is sampled on the
  // next one.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                        input logic [2:0] size, input logic [1:0] trans,
                        output logic [31:0] rdata, output int outcome);
    int waits;
    busy = 1;
    accesses++;
    rdata = 'x;
    #(DRIVE_DELAY);
    hsel = 1'b1;
    haddr = address;
    htrans = trans;
    hwrite = write;
    hsize = size;

    // address phase
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
      if (hresetn !== 1'b1) begin
        #(DRIVE_DELAY);
        hsel = 1'b0;
        htrans = IDLE;
        outcome = DROPPED;
        busy = 0;
        return;
      end
      if (waits > WAIT_LIMIT) begin
        outcome = HUNG;
        busy = 0;
        return;
      end
    end while (hready !== 1'b1);
    address_waits = waits;
    data_phase = 1;
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'h0;

    // data phase
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
      if (hresetn !== 1'b1) begin
        data_phase = 0;
        outcome = DROPPED;
        busy = 0;
        return;
      end
      if (waits > WAIT_LIMIT) begin
        data_phase = 0;
        outcome = HUNG;
        busy = 0;
        return;
      end
    end while (hreadyout !== 1'b1);
    data_phase = 0;
    rdata = hrdata;
    outcome = (hresp === 1'b0) ? OKAY : ERROR;
    busy = 0;
  endtask

  // One address phase with no wait for a response, for a slave held in reset
  task automatic offer(input logic write, input logic [15:0] address, input logic [31:0] wdata);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = wdata;
  endtask

  // protocol rules
  logic transfer_taken;
  logic idle_taken;
  logic last_error_first;
  logic last_transfer;
  logic last_idle;
  logic last_waiting;
  logic [22:0] last_address_phase;

  assign transfer_taken = hsel && hready && (htrans == NONSEQ || htrans == 2'b11);
  assign idle_taken = hready && !(hsel && (htrans == NONSEQ || htrans == 2'b11));

  initial begin
    last_error_first = 1'b0;
    last_transfer = 1'b0;
    last_idle = 1'b0;
    last_waiting = 1'b0;
    last_address_phase = '0;
  end

  always @(posedge hclk) begin
    if (fabric_acted)
      assert (!$isunknown({hreadyout, hresp}))
        else $error("ahb_hreadyout or ahb_hresp unknown after hresetn");
    if (hresetn === 1'b1) begin
      if (last_error_first)
        assert (hresp === 1'b1 && hreadyout === 1'b1)
          else $error("ERROR response is not two cycles");
      if (hresp === 1'b1 && hreadyout === 1'b1)
        assert (last_error_first)
          else $error("ERROR response without its first cycle");

      // every register lies in the main domain, so a transfer always waits
      if (last_transfer)
        assert (hreadyout === 1'b0)
          else $error("transfer to the main domain completed with no wait state");
      if (last_idle)
        assert (hreadyout === 1'b1 && hresp === 1'b0)
          else $error("IDLE, BUSY or deselected cycle did not get a zero-wait OKAY");
      if (last_waiting)
        assert ({hsel, haddr, htrans, hwrite, hsize} == last_address_phase)
          else $error("bench changed the address phase during a wait state");
    end
    last_error_first <= hresetn === 1'b1 && hresp === 1'b1 && hreadyout === 1'b0;
    last_transfer <= hresetn === 1'b1 && transfer_taken === 1'b1;
    last_idle <= hresetn === 1'b1 && idle_taken === 1'b1;
    last_waiting <= hresetn === 1'b1 && hsel && htrans != IDLE && hready !== 1'b1;
    last_address_phase <= {hsel, haddr, htrans, hwrite, hsize};
  end

  // wait-state bounds
  localparam int KINDS = 5;
  localparam int REGISTER = 0;
  localparam int TABLE = 1;
  localparam int REGISTER_AFTER_RESET = 2;
  localparam int TABLE_AFTER_RESET = 3;
  localparam int ERROR_START = 4;
  // bounds at the rated clocks; an ERROR response is held to the bound of its access, so ERROR_START has none
  localparam int BOUND [KINDS] = '{6, 9, 8, 10, 0};
  localparam int ACCESSES_AFTER_RESET = 2;
  localparam int WAIT_FAILURE_LIMIT = 8;

  int main_edges;
  int wait_failures;
  int most_waits [KINDS];
  string summary;
  int after_reset_left;
  bit pending;
  int pending_kind;
  int pending_waits;
  bit pending_error;
  bit pending_reported;
  logic pending_write;
  logic [15:0] pending_address;
  realtime pending_time;

  initial begin
    wait_failures = 0;
    after_reset_left = ACCESSES_AFTER_RESET;
    pending = 0;
    for (int kind = 0; kind < KINDS; kind++)
      most_waits[kind] = -1;
    summary = waits_summary();
  end

  function automatic string kind_name(input int kind);
    case (kind)
      REGISTER: return "register";
      TABLE: return "TABLE";
      REGISTER_AFTER_RESET: return "register after a reset";
      TABLE_AFTER_RESET: return "TABLE after a reset";
      default: return "ERROR start";
    endcase
  endfunction

  function automatic string pending_name();
    string access;
    access = "read";
    if (pending_write)
      access = "write";
    return $sformatf("%s of %h with its address phase at %t", access, pending_address, pending_time);
  endfunction

  task automatic wait_fail(input string message);
    wait_failures++;
    $display("BENCH FAIL: %s (at %t)", message, $realtime);
    if (wait_failures >= WAIT_FAILURE_LIMIT)
      $fatal(1, "BENCH FAIL: stopping after %0d wait-state failures", wait_failures);
  endtask

  task automatic note_waits(input int kind, input int waits);
    if (waits > most_waits[kind]) begin
      most_waits[kind] = waits;
      summary = waits_summary();
    end
    if (rated_clocks !== 1'b1 || waits <= BOUND[kind == ERROR_START ? pending_kind : kind] || pending_reported)
      return;
    if (kind == ERROR_START)
      wait_fail($sformatf("%s: ERROR response after %0d wait states, more than the %0d of a %s access", pending_name(),
                          waits, BOUND[pending_kind], kind_name(pending_kind)));
    else
      wait_fail($sformatf("%s: OKAY after %0d wait states, more than the %0d of a %s access", pending_name(), waits,
                          BOUND[kind], kind_name(kind)));
  endtask

  // The summary is built whenever a count grows, because the report is
  // inlined wherever the bench can end a run, and a loop there doubles the
  // compile time.
  function automatic string waits_summary();
    string line;
    line = "AHB wait states, most seen:";
    for (int kind = 0; kind < KINDS; kind++) begin
      if (kind > 0)
        line = {line, ","};
      if (most_waits[kind] < 0)
        line = {line, " ", kind_name(kind), " none"};
      else
        line = {line, $sformatf(" %s %0d", kind_name(kind), most_waits[kind])};
    end
    return line;
  endfunction

  task automatic report_waits();
    if (rated_clocks === 1'b1)
      $display("%s", summary);
    else
      $display("%s (not judged, the clocks are not the rated ones)", summary);
  endtask

  always @(posedge hclk or negedge rst_n) begin
    if (!rst_n)
      main_edges <= 0;
    else if (main_edges < 1000)
      main_edges <= main_edges + 1;
  end

  // An access counts as one after a reset when its address phase falls while
  // rst_n is low, or when it is one of the first ACCESSES_AFTER_RESET whose
  // address phases follow the release of either reset, however late. The edge
  // count is read before this edge updates it, so a count of 0 is the first
  // edge after a release, or rst_n fell since the last edge. An ERROR is
  // judged at its first cycle, against the bound of its access.
  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      pending = 0;
      after_reset_left = ACCESSES_AFTER_RESET;
    end else begin
      if (rst_n !== 1'b1 || main_edges == 0)
        after_reset_left = ACCESSES_AFTER_RESET;
      if (pending) begin
        if (hreadyout === 1'b1) begin
          if (!pending_error)
            note_waits(hresp === 1'b1 ? ERROR_START : pending_kind, pending_waits);
          pending = 0;
        end else if (hresp === 1'b1) begin
          if (!pending_error)
            note_waits(ERROR_START, pending_waits);
          pending_error = 1;
        end else begin
          pending_waits++;
          if (rated_clocks === 1'b1 && pending_waits > BOUND[pending_kind]
              && !pending_reported) begin
            wait_fail($sformatf("%s: still waiting after %0d wait states, so it has hung", pending_name(),
                                pending_waits));
            pending_reported = 1;
          end
        end
      end
      if (transfer_taken === 1'b1) begin
        pending = 1;
        pending_waits = 0;
        pending_error = 0;
        pending_reported = 0;
        pending_write = hwrite;
        pending_address = haddr;
        pending_time = $realtime;
        if (after_reset_left > 0 || rst_n !== 1'b1)
          pending_kind = (haddr >= 16'h1000 && haddr <= 16'h17FF) ? TABLE_AFTER_RESET : REGISTER_AFTER_RESET;
        else
          pending_kind = (haddr >= 16'h1000 && haddr <= 16'h17FF) ? TABLE : REGISTER;
        if (rst_n === 1'b1 && after_reset_left > 0)
          after_reset_left--;
      end
    end
  end
endmodule
