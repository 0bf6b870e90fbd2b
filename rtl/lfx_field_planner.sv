module lfx_field_planner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         order_valid,
  input  logic [2:0]   order_tile,
  output logic         order_pop,
  input  logic [7:0]   head_valid,
  input  logic [63:0]  head_first,
  input  logic [95:0]  head_length,
  input  logic [31:0]  head_flags,
  input  logic [63:0]  head_found,
  input  logic [767:0] head_start,
  input  logic [767:0] head_end,
  input  logic [15:0]  field_type,
  input  logic [7:0]   line_release,
  input  logic         plan_take,
  output logic         plan_ready,
  output logic         plan_busy,
  output logic [2:0]   plan_tile,
  output logic [7:0]   plan_first,
  output logic         plan_raw,
  output logic         plan_raw_head,
  output logic         plan_raw_last,
  output logic         plan_tlast,
  output logic [7:0]   plan_raw_words,
  output logic [3:0]   plan_raw_tail,
  output logic [3:0]   plan_used_count,
  output logic [7:0]   plan_used,
  output logic [23:0]  plan_rank,
  output logic [7:1]   plan_break_by_rank,
  output logic [7:0]   plan_integer,
  output logic [7:0]   plan_hex,
  output logic [7:0]   plan_empty,
  output logic [95:0]  plan_start,
  output logic [95:0]  plan_last
);

  logic        loaded;
  logic        ready;
  logic [7:0]  in_use;
  logic [7:0]  release_seen;
  logic        take_line;
  logic        next_valid;
  logic [2:0]  next_tile;
  logic [3:0]  flags;
  logic [11:0] length;
  logic [7:0]  found;
  logic [95:0] field_end;
  logic [15:0] types;
  logic [7:0]  used;
  logic [23:0] rank;
  logic [7:0]  integer_field;
  logic [7:0]  hex_field;
  logic [7:0]  empty_field;
  logic [95:0] field_last;
  logic [7:0]  overlapped;
  logic [7:1]  break_by_rank;
  logic [3:0]  used_count;

  // the next tile number is held in a register ahead of the head select
  assign order_pop = order_valid && (!next_valid || take_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (!next_valid || take_line) begin
      next_valid <= order_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      next_tile <= order_tile;
    end
  end

  // take the next line once its buffer shows it
  assign take_line = next_valid && head_valid[next_tile] && !in_use[next_tile] && !loaded;

  always_ff @(posedge clk) begin
    if (take_line) begin
      plan_tile <= next_tile;
      plan_first <= head_first[8*next_tile +: 8];
      length <= head_length[12*next_tile +: 12];
      flags <= head_flags[4*next_tile +: 4];
      found <= head_found[8*next_tile +: 8];
      plan_start <= head_start[96*next_tile +: 96];
      field_end <= head_end[96*next_tile +: 96];
      types <= field_type;
    end
  end

  // a buffer's head moves on the cycle after its release is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
      release_seen <= '0;
    end else begin
      release_seen <= line_release;
      for (int t = 0; t < 8; t++) begin
        if (take_line && next_tile == 3'(t)) begin
          in_use[t] <= 1'b1;
        end else if (release_seen[t]) begin
          in_use[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (take_line) begin
        loaded <= 1'b1;
        ready <= 1'b0;
      end else if (plan_take) begin
        loaded <= 1'b0;
        ready <= 1'b0;
      end else if (loaded) begin
        ready <= 1'b1;
      end
    end
  end

  assign plan_ready = ready;
  assign plan_busy = loaded || next_valid;

  // field order by capture start, then field number
  for (genvar f = 0; f < 8; f++) begin : g_field
    logic [11:0] start;
    logic [11:0] stop;
    logic [7:0]  earlier;
    logic [7:0]  covers;

    assign start = plan_start[12*f +: 12];
    assign stop = field_end[12*f +: 12];
    assign integer_field[f] = types[2*f +: 2] == 2'd1 || types[2*f +: 2] == 2'd2;
    assign hex_field[f] = types[2*f +: 2] == 2'd2;
    assign empty_field[f] = stop <= start;
    assign used[f] = found[f] && (integer_field[f] || !empty_field[f]);
    assign field_last[12*f +: 12] = stop - 12'd1;

    for (genvar g = 0; g < 8; g++) begin : g_other
      if (g < f) begin : g_lower
        assign earlier[g] = used[g] && plan_start[12*g +: 12] <= start;
      end else if (g > f) begin : g_higher
        assign earlier[g] = used[g] && plan_start[12*g +: 12] < start;
      end else begin : g_self
        assign earlier[g] = 1'b0;
      end
      assign covers[g] = earlier[g] && !integer_field[g] && field_end[12*g +: 12] > start;
    end

    always_comb begin
      rank[3*f +: 3] = '0;
      for (int g = 0; g < 8; g++) begin
        rank[3*f +: 3] = rank[3*f +: 3] + {2'd0, earlier[g]};
      end
    end

    assign overlapped[f] = |covers;
  end

  always_comb begin
    used_count = '0;
    break_by_rank = '0;
    for (int f = 0; f < 8; f++) begin
      used_count = used_count + {3'd0, used[f]};
      if (used[f] && (integer_field[f] || overlapped[f]) && rank[3*f +: 3] != 3'd0) begin
        break_by_rank[rank[3*f +: 3]] = 1'b1;
      end
    end
  end

  // overlong heads and chunks pass as raw bytes

  always_ff @(posedge clk) begin
    if (loaded && !ready) begin
      plan_used <= used;
      plan_rank <= rank;
      plan_break_by_rank <= break_by_rank;
      plan_used_count <= used_count;
      plan_integer <= integer_field;
      plan_hex <= hex_field;
      plan_empty <= empty_field;
      plan_last <= field_last;
      plan_raw <= |flags[2:0];
      plan_raw_head <= flags[0];
      plan_raw_last <= flags[2];
      plan_tlast <= flags[3];
      plan_raw_words <= 8'((length + 12'd15) >> 4);
      plan_raw_tail <= length[3:0];
    end
  end

endmodule
