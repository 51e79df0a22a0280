module drain_queue_limit #(
  parameter int LANES = 4,
  parameter bit LEMMAS_ASSUMED = 1'b0
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  tile_end_valid,
  input logic [LANES-1:0]      lane_tile_end,
  input logic                  clear_valid,
  input logic [1:0]            queue_count,
  input logic [1:0]            rendered_count,
  input logic [LANES-1:0][1:0] pending_ends,
  input logic                  active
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
  logic [LANES-1:0][1:0] owed;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    always_ff @(posedge clk)
      if (rst)
        owed[lane] <= 2'd0;
      else
        owed[lane] <= owed[lane] + 2'(tile_end_valid) - 2'(lane_tile_end[lane]);

    always_comb
      if (!rst && lane_tile_end[lane])
        assume (owed[lane] != 2'd0);
  end

  // The drain's counters follow from these limits: every queued tile is owed by
  // a lane, waits in its pending count or is rendered. They are proved on the
  // drain alone and then taken as given in the equivalence proof.
  logic [LANES-1:0] balanced;

  for (genvar lane = 0; lane < LANES; lane++) begin : sums
    assign balanced[lane] = 3'(owed[lane]) + 3'(pending_ends[lane]) + 3'(rendered_count) == 3'(queue_count);
  end

  logic lemmas;

  assign lemmas = waiting == queue_count && queue_count <= 2'd2 && &balanced && (!active || rendered_count != 2'd0);

  if (LEMMAS_ASSUMED) begin : assumed
    always_comb
      assume (lemmas);
  end else begin : proved
    always_comb
      assert (lemmas);
  end

endmodule
