module lfx_value_converter #(
  parameter int RESULTS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_word,
  input  logic [15:0]  in_mask,
  input  logic         in_hex,
  input  logic         in_last,
  input  logic [3:0]   in_end_lane,
  output logic         result_valid,
  input  logic         result_accept,
  output logic [63:0]  result_value,
  output logic [4:0]   result_count,
  output logic         result_convert,
  output logic         idle
);

  localparam int RW = RESULTS > 1 ? $clog2(RESULTS) : 1;
  localparam int CW = $clog2(RESULTS + 1);
  // 10^16 as signed powers of two, and the ones that negated terms add
  localparam int Terms = 11;
  localparam int Shift [Terms] = '{16, 22, 28, 31, 33, 36, 40, 43, 47, 50, 53};
  localparam logic [Terms-1:0] Negative = 11'b00101100110;
  localparam int Operands = 2 * Terms + 2;

  logic [63:0]  digits;
  logic [15:0]  bad;
  logic [63:0]  previous;
  logic         in_field;
  logic [127:0] window;

  logic         chunk_valid;
  logic [63:0]  chunk;
  logic         chunk_hex;
  logic         chunk_last;
  logic         chunk_first;
  logic         chunk_bad;

  logic         quad_valid;
  logic [55:0]  quads;
  logic [63:0]  reversed;
  logic [63:0]  quad_chunk;
  logic [4:0]   quad_significant;
  logic         quad_hex;
  logic         quad_last;
  logic         quad_first;
  logic         quad_bad;
  logic [4:0]   significant_now;

  logic         scale_valid;
  logic [53:0]  scale_product;
  logic [27:0]  scale_addend;
  logic [63:0]  scale_chunk;
  logic [4:0]   scale_significant;
  logic         scale_hex;
  logic         scale_last;
  logic         scale_first;
  logic         scale_bad;

  logic         octet_valid;
  logic [53:0]  octets;
  logic [63:0]  octet_chunk;
  logic [4:0]   octet_significant;
  logic         octet_hex;
  logic         octet_last;
  logic         octet_first;
  logic         octet_bad;

  logic         wide_valid;
  logic [53:0]  wide_product;
  logic [26:0]  wide_addend;
  logic [63:0]  wide_chunk;
  logic [4:0]   wide_significant;
  logic         wide_hex;
  logic         wide_last;
  logic         wide_first;
  logic         wide_bad;

  logic         part_valid;
  logic [63:0]  part;
  logic [4:0]   part_significant;
  logic         part_hex;
  logic         part_last;
  logic         part_first;
  logic         part_bad;

  logic [71:0]  value_sum;
  logic [71:0]  value_carry;
  logic [71:0]  scaled_sum;
  logic [71:0]  scaled_carry;
  logic [71:0]  value;
  logic [4:0]   significant;
  logic         field_hex;
  logic         field_bad;
  logic         field_over;
  logic         finishing;
  logic [4:0]   sum_significant;

  logic [63:0]  fifo_value [RESULTS];
  logic [4:0]   fifo_count [RESULTS];
  logic         fifo_convert [RESULTS];
  logic [RW-1:0] write_pointer;
  logic [RW-1:0] read_pointer;
  logic [CW-1:0] held;
  logic [63:0]  final_value;
  logic [4:0]   final_count;
  logic         final_convert;

  lfx_digit_decoder u_decoder (
    .word   (in_word),
    .mask   (in_mask),
    .hex    (in_hex),
    .digits (digits),
    .bad    (bad)
  );

  // Digits are regrouped into chunks of 16 that end where the field ends, so every chunk but the last
  // is whole and each step scales the value by the same power. A chunk is the previous word's digits
  // after the end lane and this word's up to it, lane 0 first.
  assign window = {digits, previous};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous <= '0;
      in_field <= 1'b0;
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= in_valid;
      if (in_valid) begin
        previous <= in_last ? '0 : digits;
        in_field <= !in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      chunk <= 64'(window >> {in_end_lane + 4'd1 == 4'd0, in_end_lane + 4'd1, 2'd0});
      chunk_hex <= in_hex;
      chunk_last <= in_last;
      chunk_first <= !in_field;
      chunk_bad <= |bad;
    end
  end

  // decimal groups of four digits, and the number of digits from the first nonzero one
  for (genvar n = 0; n < 16; n++) begin : g_nibble
    assign reversed[4*(15-n) +: 4] = chunk[4*n +: 4];
  end

  always_comb begin
    significant_now = '0;
    for (int n = 15; n >= 0; n--) begin
      if (chunk[4*n +: 4] != 4'd0) begin
        significant_now = 5'(16 - n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      scale_valid <= 1'b0;
      octet_valid <= 1'b0;
      wide_valid <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      quad_valid <= chunk_valid;
      scale_valid <= quad_valid;
      octet_valid <= scale_valid;
      wide_valid <= octet_valid;
      part_valid <= wide_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_valid) begin
      for (int q = 0; q < 4; q++) begin
        quads[14*q +: 14] <= 14'(chunk[16*q +: 4]) * 14'd1000 + 14'(chunk[16*q + 4 +: 4]) * 14'd100
                           + 14'(chunk[16*q + 8 +: 4]) * 14'd10 + 14'(chunk[16*q + 12 +: 4]);
      end
      quad_chunk <= reversed;
      quad_significant <= significant_now;
      quad_hex <= chunk_hex;
      quad_last <= chunk_last;
      quad_first <= chunk_first;
      quad_bad <= chunk_bad;
    end
    // each multiply by a constant has a stage of its own, ahead of the add
    if (quad_valid) begin
      scale_product[27 +: 27] <= 27'(quads[0 +: 14]) * 27'd10000;
      scale_product[0 +: 27] <= 27'(quads[28 +: 14]) * 27'd10000;
      scale_addend <= {quads[14 +: 14], quads[42 +: 14]};
      scale_chunk <= quad_chunk;
      scale_significant <= quad_significant;
      scale_hex <= quad_hex;
      scale_last <= quad_last;
      scale_first <= quad_first;
      scale_bad <= quad_bad;
    end
    if (scale_valid) begin
      octets[27 +: 27] <= scale_product[27 +: 27] + 27'(scale_addend[14 +: 14]);
      octets[0 +: 27] <= scale_product[0 +: 27] + 27'(scale_addend[0 +: 14]);
      octet_chunk <= scale_chunk;
      octet_significant <= scale_significant;
      octet_hex <= scale_hex;
      octet_last <= scale_last;
      octet_first <= scale_first;
      octet_bad <= scale_bad;
    end
    if (octet_valid) begin
      wide_product <= 54'(octets[27 +: 27]) * 54'd100000000;
      wide_addend <= octets[0 +: 27];
      wide_chunk <= octet_chunk;
      wide_significant <= octet_significant;
      wide_hex <= octet_hex;
      wide_last <= octet_last;
      wide_first <= octet_first;
      wide_bad <= octet_bad;
    end
    if (wide_valid) begin
      part <= wide_hex ? wide_chunk : 64'(wide_product + 54'(wide_addend));
      part_significant <= wide_significant;
      part_hex <= wide_hex;
      part_last <= wide_last;
      part_first <= wide_first;
      part_bad <= wide_bad;
    end
  end

  // The value is kept modulo 2^72 as sum and carry words, so the step holds no carry chain. Below 21
  // significant digits it is exact, so a value of 2^64 or more shows in its high bits, and from 21
  // digits on it is an overflow whatever the bits say. A hex value is its last chunk, and any digit
  // before that is an overflow.
  // Each carry-save adder takes the three oldest operands and appends its two results, which makes
  // a tree of about eight levels.
  always_comb begin
    logic [71:0] tree [3*Operands-4];
    for (int t = 0; t < Terms; t++) begin
      tree[2*t] = Negative[t] ? ~(value_sum << Shift[t]) : value_sum << Shift[t];
      tree[2*t+1] = Negative[t] ? ~(value_carry << Shift[t]) : value_carry << Shift[t];
    end
    tree[2*Terms] = {8'd0, part};
    tree[2*Terms+1] = 72'(2 * $countones(Negative));
    for (int c = 0; c < Operands - 2; c++) begin
      tree[Operands + 2*c] = tree[3*c] ^ tree[3*c+1] ^ tree[3*c+2];
      tree[Operands + 2*c + 1] = {(tree[3*c][70:0] & tree[3*c+1][70:0]) | (tree[3*c][70:0] & tree[3*c+2][70:0])
                                | (tree[3*c+1][70:0] & tree[3*c+2][70:0]), 1'b0};
    end
    scaled_sum = tree[3*Operands-6];
    scaled_carry = tree[3*Operands-5];
  end

  assign sum_significant = 6'(significant) + 6'd16 > 6'd21 ? 5'd21 : significant + 5'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
    end else begin
      finishing <= part_valid && part_last;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      field_hex <= part_hex;
      if (part_first || part_hex) begin
        value_sum <= {8'd0, part};
        value_carry <= '0;
      end else begin
        value_sum <= scaled_sum;
        value_carry <= scaled_carry;
      end
      if (part_first) begin
        significant <= part_significant;
        field_bad <= part_bad;
        field_over <= 1'b0;
      end else begin
        significant <= significant != 5'd0 ? sum_significant : part_significant;
        field_bad <= field_bad | part_bad;
        field_over <= field_over | (part_hex && value_sum != '0);
      end
    end
  end

  // fewest bytes, at least one
  assign value = value_sum + value_carry;
  assign final_value = value[63:0];
  assign final_convert = field_bad || field_over || (!field_hex && (significant > 5'd20 || value[71:64] != '0));

  always_comb begin
    final_count = 5'd1;
    for (int b = 1; b < 8; b++) begin
      if (final_value[8*b +: 8] != 8'd0) begin
        final_count = 5'(b + 1);
      end
    end
  end

  // results wait here for the compactor, and the fetcher's count of fields keeps a place for each
  always_ff @(posedge clk) begin
    if (finishing) begin
      fifo_value[write_pointer] <= final_value;
      fifo_count[write_pointer] <= final_count;
      fifo_convert[write_pointer] <= final_convert;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      held <= '0;
    end else begin
      if (finishing) begin
        write_pointer <= write_pointer == RW'(RESULTS - 1) ? '0 : write_pointer + RW'(1);
      end
      if (result_accept) begin
        read_pointer <= read_pointer == RW'(RESULTS - 1) ? '0 : read_pointer + RW'(1);
      end
      held <= held + CW'(finishing) - CW'(result_accept);
    end
  end

  assign result_valid = held != '0;
  assign result_value = fifo_value[read_pointer];
  assign result_count = fifo_count[read_pointer];
  assign result_convert = fifo_convert[read_pointer];

  assign idle = !chunk_valid && !quad_valid && !scale_valid && !octet_valid && !wide_valid && !part_valid && !finishing && held == '0 && !in_field;

  // result pointers wrap below RESULTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(write_pointer) < RESULTS && 32'(read_pointer) < RESULTS && 32'(held) <= RESULTS)
        else $error("value result index out of range");
    end
  end

endmodule
