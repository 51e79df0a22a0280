module drain_queue_limit #(
  parameter int LANES = 4
) (
  input logic             clk,
  input logic             rst,
  input logic             tile_end_valid,
  input logic [LANES-1:0] lane_tile_end,
  input logic             clear_valid
);

  // tiles that reached the drain and are not yet drained
  logic [1:0] waiting;

  always_ff @(posedge clk)
    if (rst)
      waiting <= 2'd0;
    else
      waiting <= waiting + 2'(tile_end_valid) - 2'(clear_valid);

  // The engine claims a half only after its drain, so a third tile never
  // arrives while two wait, unless the oldest leaves in that cycle.
  always_comb
    if (!rst && tile_end_valid)
      assume (waiting != 2'd2 || clear_valid);

  // A lane ends a tile at least fourteen cycles after the window took its end,
  // so a lane never reports an end that the drain has not queued.
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [1:0] owed;

    always_ff @(posedge clk)
      if (rst)
        owed <= 2'd0;
      else
        owed <= owed + 2'(tile_end_valid) - 2'(lane_tile_end[lane]);

    always_comb
      if (!rst && lane_tile_end[lane])
        assume (owed != 2'd0);
  end

endmodule

bind eng_drain drain_queue_limit #(.LANES(LANES)) u_queue_limit (
  .clk,
  .rst,
  .tile_end_valid,
  .lane_tile_end,
  .clear_valid
);
