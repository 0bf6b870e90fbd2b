module lfx_read_port #(
  parameter int DEPTH = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          request_valid,
  input  logic [1:0]    request_buffer,
  input  logic [7:0]    request_address,
  input  logic          request_read,
  input  logic          request_release,
  input  logic [4:0]    request_tag,
  output logic          credit,
  input  logic [3:0]    head_select,

  output logic          return_valid,
  output logic [4:0]    return_tag,
  output logic [127:0]  return_data,
  output logic [223:0]  head,
  output logic [3:0]    head_ready,
  output logic [3:0]    released,

  output logic [3:0]    rd_req,
  output logic [7:0]    rd_addr,
  input  logic [3:0]    rd_gnt,
  input  logic [3:0]    rd_valid,
  input  logic [511:0]  rd_data,
  output logic [3:0]    head_release,
  input  logic [3:0]    buffer_head_valid,
  input  logic [895:0]  buffer_head,

  output logic          idle
);

  localparam int PW = $clog2(DEPTH);

  // request queue
  logic [1:0]      queue_buffer [DEPTH];
  logic [7:0]      queue_address [DEPTH];
  logic [DEPTH-1:0] queue_read;
  logic [DEPTH-1:0] queue_release;
  logic [4:0]      queue_tag [DEPTH];
  logic [PW-1:0]   write_pointer;
  logic [PW-1:0]   read_pointer;
  logic [PW:0]     count;
  logic            front_valid;
  logic [1:0]      front_buffer;
  logic            front_read;
  logic            front_release;
  logic            granted;
  logic            pop;
  logic [4:0]      tag_delay [2];
  logic            release_delay;
  logic [1:0]      release_buffer;

  always_ff @(posedge clk) begin
    if (request_valid) begin
      queue_buffer[write_pointer] <= request_buffer;
      queue_address[write_pointer] <= request_address;
      queue_read[write_pointer] <= request_read;
      queue_release[write_pointer] <= request_release;
      queue_tag[write_pointer] <= request_tag;
    end
  end

  assign front_valid = count != '0;
  assign front_buffer = queue_buffer[read_pointer];
  assign front_read = queue_read[read_pointer];
  assign front_release = queue_release[read_pointer];

  // local grant: a read leaves when its buffer grants it, a release at once
  for (genvar b = 0; b < 4; b++) begin : g_request
    assign rd_req[b] = front_valid && front_read && front_buffer == 2'(b);
  end

  assign rd_addr = queue_address[read_pointer];
  assign granted = |(rd_gnt & rd_req);
  assign pop = front_valid && (!front_read || granted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (request_valid) begin
        write_pointer <= write_pointer == PW'(DEPTH - 1) ? '0 : write_pointer + PW'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer == PW'(DEPTH - 1) ? '0 : read_pointer + PW'(1);
      end
      count <= count + {PW'(0), request_valid} - {PW'(0), pop};
      credit <= pop;
    end
  end

  // The release reaches the buffer with its last word's read data, so the line's words are read
  // before they are freed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_delay <= 1'b0;
      head_release <= '0;
    end else begin
      release_delay <= pop && front_release;
      for (int b = 0; b < 4; b++) begin
        head_release[b] <= release_delay && release_buffer == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      release_buffer <= front_buffer;
    end
  end

  // read data returns tagged, two cycles after the grant
  always_ff @(posedge clk) begin
    if (granted) begin
      tag_delay[0] <= queue_tag[read_pointer];
    end
    tag_delay[1] <= tag_delay[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= |rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|rd_valid) begin
      return_tag <= tag_delay[1];
      return_data <= ({128{rd_valid[0]}} & rd_data[127:0]) | ({128{rd_valid[1]}} & rd_data[255:128])
                   | ({128{rd_valid[2]}} & rd_data[383:256]) | ({128{rd_valid[3]}} & rd_data[511:384]);
    end
  end

  // Heads and their valid flags are registered together. A release shows with the buffer's
  // head_valid already low, so the crossbar sees the next line only after it has seen the release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= '0;
      released <= '0;
    end else begin
      head_ready <= buffer_head_valid;
      released <= head_release;
    end
  end

  always_ff @(posedge clk) begin
    head <= ({224{head_select[0]}} & buffer_head[223:0]) | ({224{head_select[1]}} & buffer_head[447:224])
          | ({224{head_select[2]}} & buffer_head[671:448]) | ({224{head_select[3]}} & buffer_head[895:672]);
  end

  assign idle = count == '0 && !release_delay && head_release == '0;

  // the crossbar's credits keep the queue within its entries
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(write_pointer) < DEPTH && 32'(read_pointer) < DEPTH && 32'(count) <= DEPTH)
        else $error("read port queue index out of range");
      assert (!(request_valid && !pop && 32'(count) == DEPTH))
        else $error("read port queue overflow");
    end
  end

endmodule
