module reset_stage (
  input logic       clk,
  input logic       bcast_rst,
  input logic [3:0] engine_rst_n
);

  // both registers load channel_rst at the same edge, so they agree from the first edge on
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (started)
      assert (engine_rst_n == {4{!bcast_rst}});

endmodule

bind scrubbird_rast reset_stage u_reset_stage (
  .clk,
  .bcast_rst,
  .engine_rst_n
);
