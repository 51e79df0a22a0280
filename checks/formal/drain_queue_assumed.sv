bind eng_drain drain_queue_limit #(.LANES(LANES), .GUARANTEES_ASSUMED(1'b1), .LEMMAS_ASSUMED(1'b1)) u_queue_limit (
  .clk,
  .rst,
  .tile_end_valid,
  .lane_tile_end,
  .clear_valid,
  .queue_count,
  .rendered_count,
  .pending_ends,
  .active
);
