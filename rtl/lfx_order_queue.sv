module lfx_order_queue #(
  parameter int DEPTH = 128
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [2:0] push_tile,
  input  logic       push_chunk,
  input  logic       pop,
  output logic       first_valid,
  output logic [2:0] first_tile,
  output logic       first_chunk,
  output logic       second_valid,
  output logic [2:0] second_tile,
  output logic       second_chunk,
  output logic       popped,
  output logic       idle
);

  // DEPTH is a power of two, so the pointers wrap by themselves
  localparam int AW = $clog2(DEPTH);

  if (DEPTH != 2 ** AW) begin : g_depth_check
    $error("DEPTH must be a power of two");
  end

  logic [3:0]  entries [DEPTH];
  logic [AW-1:0] read_pointer;
  logic [AW-1:0] write_pointer;
  logic [AW:0]   count;
  logic [AW-1:0] next_pointer;

  // entry store
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= {push_chunk, push_tile};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (AW+1)'(push) - (AW+1)'(pop);
    end
  end

  // pops go back to the distributor's count from this register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
    end else begin
      popped <= pop;
    end
  end

  // first two entries
  assign next_pointer = read_pointer + 1'b1;
  assign first_valid = count != '0;
  assign first_tile = entries[read_pointer][2:0];
  assign first_chunk = entries[read_pointer][3];
  assign second_valid = count > (AW+1)'(1);
  assign second_tile = entries[next_pointer][2:0];
  assign second_chunk = entries[next_pointer][3];
  assign idle = count == '0;

  // the distributor counts entries, so the queue never overflows
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && (count == (AW+1)'(DEPTH))))
        else $error("order queue overflow");
    end
  end

endmodule
