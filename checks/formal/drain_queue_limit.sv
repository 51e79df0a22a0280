module drain_queue_limit #(
  parameter int LANES = 4,
  parameter bit GUARANTEES_ASSUMED = 1'b1,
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
  logic two_at_most;

  assign two_at_most = rst || !tile_end_valid || waiting != 2'd2 || clear_valid;

  // A lane ends a tile at least fourteen cycles after the window took its end,
  // so a lane never reports an end that the drain has not queued.
  logic [LANES-1:0][1:0] owed;
  logic [LANES-1:0] queued_first;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    always_ff @(posedge clk)
      if (rst)
        owed[lane] <= 2'd0;
      else
        owed[lane] <= owed[lane] + 2'(tile_end_valid) - 2'(lane_tile_end[lane]);

    assign queued_first[lane] = rst || !lane_tile_end[lane] || owed[lane] != 2'd0;
  end

  // Every queued tile is owed by a lane, waits in its pending count or is
  // rendered, and an active drain has a rendered tile.
  logic [LANES-1:0] balanced;

  for (genvar lane = 0; lane < LANES; lane++) begin : sums
    assign balanced[lane] = 3'(owed[lane]) + 3'(pending_ends[lane]) + 3'(rendered_count) == 3'(queue_count);
  end

  logic lemmas;

  assign lemmas = waiting == queue_count && queue_count <= 2'd2 && &balanced && (!active || rendered_count != 2'd0);

  if (GUARANTEES_ASSUMED) begin : guarantees_assumed
    always_comb begin
      assume (two_at_most);
      assume (&queued_first);
    end
  end

  if (LEMMAS_ASSUMED) begin : lemmas_assumed
    always_comb
      assume (lemmas);
  end else if (GUARANTEES_ASSUMED) begin : lemmas_proved
    always_comb
      assert (lemmas);
  end

  // In simulation every relation is checked at the clock, from the first
  // reset on, because until then rst and every register hold power-up values.
  if (!GUARANTEES_ASSUMED) begin : checked
    logic reset_seen;

    initial reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (rst)
        reset_seen <= 1'b1;
      if (reset_seen && !rst) begin
        assert (two_at_most)
          else $error("drain guarantee: a third tile reached the drain");
        assert (&queued_first)
          else $error("drain guarantee: a lane ended a tile that the drain had not queued");
        assert (lemmas)
          else $error("drain guarantee: the drain's counters lost their relation");
      end
    end
  end

endmodule
