module lfx_order_queue (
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
  output logic       idle
);

  logic [3:0] entries [64];
  logic [5:0] read_pointer;
  logic [5:0] write_pointer;
  logic [6:0] count;
  logic [5:0] next_pointer;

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
        write_pointer <= write_pointer + 6'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 6'd1;
      end
      count <= count + {6'd0, push} - {6'd0, pop};
    end
  end

  // first two entries
  assign next_pointer = read_pointer + 6'd1;
  assign first_valid = count != 7'd0;
  assign first_tile = entries[read_pointer][2:0];
  assign first_chunk = entries[read_pointer][3];
  assign second_valid = count > 7'd1;
  assign second_tile = entries[next_pointer][2:0];
  assign second_chunk = entries[next_pointer][3];
  assign idle = count == 7'd0;

endmodule
