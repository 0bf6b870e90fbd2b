module lfx_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        fabric_acted,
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
endmodule
