module lfx_tile_chooser #(
  parameter int TILES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [TILES-1:0]      room,
  input  logic [9*TILES-1:0]    load,
  input  logic [TILES-1:0]      written,
  input  logic                  take,
  input  logic [2:0]            take_tile,
  output logic                  choice_valid,
  output logic [2:0]            choice_tile
);

  localparam int ORDER = 12;
  localparam int PAIRS = TILES * (TILES - 1) / 2;

  function automatic int pair_index(input int low, input int high);
    return low * (2 * TILES - low - 1) / 2 + high - low - 1;
  endfunction

  logic [TILES-1:0]  room_seen;
  logic [8:0]        load_seen [TILES];
  logic [1:0]        hold [TILES];
  logic [TILES-1:0]  pending;
  logic [TILES-1:0]  pending_seen;
  logic [2:0]        last_tile;

  logic [ORDER-1:0]  order [TILES];
  logic [PAIRS-1:0]  lower;
  logic [PAIRS-1:0]  lower_seen;
  logic [TILES-1:0]  eligible;
  logic [TILES-1:0]  winner;
  logic [TILES-1:0]  best_onehot;
  logic [2:0]        best_tile;
  logic              best_valid;

  // inputs from the buffers, registered on arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_seen <= '0;
    end else begin
      room_seen <= room;
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      load_seen[tile] <= load[9*tile +: 9];
    end
  end

  // A tile stays out of the choice for three cycles after each word sent to
  // it, until its load and room have come through the registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tile = 0; tile < TILES; tile++) begin
        hold[tile] <= 2'd0;
      end
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (written[tile]) begin
          hold[tile] <= 2'd3;
        end else if (hold[tile] != 2'd0) begin
          hold[tile] <= hold[tile] - 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      pending[tile] = hold[tile] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_seen <= '0;
    end else begin
      pending_seen <= pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_tile <= 3'(TILES - 1);
    end else if (take) begin
      last_tile <= take_tile;
    end
  end

  // order among eligible tiles: load, then place in the rotation after the last tile
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      order[tile] = {load_seen[tile], 3'(tile) - last_tile - 3'd1};
    end
  end

  // Every pair of tiles is ordered in one cycle, and the first eligible tile
  // is found in the next. No two orders are equal, because their rotation
  // fields differ. Eligibility is applied in the second cycle, from room one
  // cycle later and pending one cycle earlier, so that both are as old as in
  // a key compared in the first.
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      for (int other = tile + 1; other < TILES; other++) begin
        lower[pair_index(tile, other)] = order[tile] < order[other];
      end
    end
  end

  always_ff @(posedge clk) begin
    lower_seen <= lower;
  end

  assign eligible = room_seen & ~pending_seen;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      winner[tile] = eligible[tile];
      for (int other = 0; other < TILES; other++) begin
        if (other > tile) begin
          winner[tile] = winner[tile] && (!eligible[other] || lower_seen[pair_index(tile, other)]);
        end else if (other < tile) begin
          winner[tile] = winner[tile] && (!eligible[other] || !lower_seen[pair_index(other, tile)]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_onehot <= '0;
      best_tile <= 3'd0;
    end else begin
      best_valid <= |eligible;
      best_onehot <= winner;
      best_tile <= 3'd0;
      for (int tile = 0; tile < TILES; tile++) begin
        if (winner[tile]) begin
          best_tile <= 3'(tile);
        end
      end
    end
  end

  assign choice_valid = best_valid && !(|(best_onehot & pending));
  assign choice_tile = best_tile;

endmodule
