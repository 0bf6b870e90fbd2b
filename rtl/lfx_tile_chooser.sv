module lfx_tile_chooser #(
  parameter int TILES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [TILES-1:0]      room,
  input  logic [16*TILES-1:0]   stream_left,
  input  logic                  take,
  input  logic [2:0]            take_tile,
  input  logic [TILES-1:0]      first_sent,
  output logic                  choice_valid,
  output logic [2:0]            choice_tile
);

  localparam int KEY = 13;

  logic [TILES-1:0]  room_seen;
  logic [8:0]        load_seen [TILES];
  logic [2:0]        hold [TILES];
  logic [TILES-1:0]  pending;
  logic [2:0]        last_tile;

  logic [KEY-1:0]    key [TILES];
  logic [KEY-1:0]    pair_key [TILES/2];
  logic [2:0]        pair_tile [TILES/2];
  logic [KEY-1:0]    pair_key_seen [TILES/2];
  logic [2:0]        pair_tile_seen [TILES/2];
  logic [KEY-1:0]    half_key [2];
  logic [2:0]        half_tile [2];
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
      load_seen[tile] <= stream_left[16*tile+4 +: 9];
    end
  end

  // A chosen tile stays out of the choice until its buffer has seen the
  // first word and its room has come back through both pipelines.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tile = 0; tile < TILES; tile++) begin
        hold[tile] <= 3'd0;
      end
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (take && (take_tile == 3'(tile))) begin
          hold[tile] <= 3'd7;
        end else if (hold[tile] == 3'd7) begin
          if (first_sent[tile]) begin
            hold[tile] <= 3'd6;
          end
        end else if (hold[tile] != 3'd0) begin
          hold[tile] <= hold[tile] - 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      pending[tile] = hold[tile] != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_tile <= 3'(TILES - 1);
    end else if (take) begin
      last_tile <= take_tile;
    end
  end

  // key: not eligible, then load, then place in the rotation after the last tile
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      key[tile] = {!(room_seen[tile] && !pending[tile]), load_seen[tile], 3'(tile) - last_tile - 3'd1};
    end
  end

  always_comb begin
    for (int pair = 0; pair < TILES/2; pair++) begin
      if (key[2*pair+1] < key[2*pair]) begin
        pair_key[pair] = key[2*pair+1];
        pair_tile[pair] = 3'(2*pair+1);
      end else begin
        pair_key[pair] = key[2*pair];
        pair_tile[pair] = 3'(2*pair);
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_key_seen <= pair_key;
    pair_tile_seen <= pair_tile;
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (pair_key_seen[2*half+1] < pair_key_seen[2*half]) begin
        half_key[half] = pair_key_seen[2*half+1];
        half_tile[half] = pair_tile_seen[2*half+1];
      end else begin
        half_key[half] = pair_key_seen[2*half];
        half_tile[half] = pair_tile_seen[2*half];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_tile <= 3'd0;
    end else begin
      if (half_key[1] < half_key[0]) begin
        best_tile <= half_tile[1];
      end else begin
        best_tile <= half_tile[0];
      end
      best_valid <= !(half_key[0][KEY-1] && half_key[1][KEY-1]);
    end
  end

  assign choice_valid = best_valid && !pending[best_tile];
  assign choice_tile = best_tile;

endmodule
