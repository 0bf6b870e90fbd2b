module lfx_tile_tables #(
  parameter int NFA_STATES = 48
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [8:0]               cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_rvalid,
  output logic [31:0]              cfg_rdata,

  output logic [1023:0]            class_table,
  output logic [16*NFA_STATES-1:0] reach_table,
  output logic [8*NFA_STATES-1:0]  structure,
  output logic [31:0]              slot_use
);

  localparam int REACH_WORDS = (NFA_STATES + 31) / 32;
  localparam int STRUCTURE_WORDS = NFA_STATES / 4;

  // boundary registers
  logic        valid_q;
  logic        write_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= cfg_write;
    addr_q  <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  logic write_strobe;

  assign write_strobe = valid_q & write_q;

  // classifier words
  for (genvar w = 0; w < 32; w++) begin : g_class
    logic gated_clk;

    lfx_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_strobe && addr_q == 9'(w)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [31:0] word_q;

    always_ff @(posedge gated_clk) begin
      word_q <= wdata_q;
    end

    assign class_table[32*w +: 32] = word_q;
  end

  // reach words, the last word of a class may be partial
  logic [31:0] reach_word [16][4];

  for (genvar c = 0; c < 16; c++) begin : g_reach_class
    for (genvar j = 0; j < 4; j++) begin : g_reach_word
      if (j < REACH_WORDS) begin : g_used
        localparam int WIDTH = (NFA_STATES - 32 * j < 32) ? NFA_STATES - 32 * j : 32;
        logic gated_clk;

        lfx_clock_gate u_gate (
          .clk         (clk),
          .enable      (write_strobe && addr_q == 9'(64 + 4 * c + j)),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        logic [WIDTH-1:0] word_q;

        always_ff @(posedge gated_clk) begin
          word_q <= wdata_q[WIDTH-1:0];
        end

        assign reach_table[NFA_STATES*c + 32*j +: WIDTH] = word_q;
        assign reach_word[c][j] = 32'(word_q);
      end else begin : g_unused
        assign reach_word[c][j] = '0;
      end
    end
  end

  // structure words, four states each
  logic [31:0] structure_word [32];

  for (genvar q = 0; q < 32; q++) begin : g_structure
    if (q < STRUCTURE_WORDS) begin : g_used
      logic gated_clk;

      lfx_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_strobe && addr_q == 9'(256 + q)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      logic [31:0] word_q;

      always_ff @(posedge gated_clk) begin
        word_q <= wdata_q;
      end

      assign structure[32*q +: 32] = word_q;
      assign structure_word[q] = word_q;
    end else begin : g_unused
      assign structure_word[q] = '0;
    end
  end

  // result slots in use
  logic slot_clk;

  lfx_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (write_strobe && addr_q == 9'h180),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_use <= wdata_q;
  end

  // readback
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (addr_q[8:5] == 4'b0000) begin
      read_word = class_table[32*addr_q[4:0] +: 32];
    end else if (addr_q[8:6] == 3'b001) begin
      read_word = reach_word[addr_q[5:2]][addr_q[1:0]];
    end else if (addr_q[8:5] == 4'b1000) begin
      read_word = structure_word[addr_q[4:0]];
    end else if (addr_q == 9'h180) begin
      read_word = slot_use;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= valid_q & ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q && !write_q) begin
      cfg_rdata <= read_word;
    end
  end

endmodule
