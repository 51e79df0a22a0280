`ifndef FAR_TERM
`define FAR_TERM 14'd15871
`endif

module lane_far_term #(
  parameter logic [13:0] FAR_TERM = 14'd15871
) (
  input logic        issue_clk,
  input logic [13:0] scaled_x6,
  input logic [4:0]  exponent_int7,
  input logic [15:0] falloff8,
  input logic [31:0] alpha_product9,
  input logic        blend9
);

  logic far7;
  logic far8;
  logic far9;

  initial begin
    far7 = 1'b0;
    far8 = 1'b0;
    far9 = 1'b0;
  end

  always_ff @(posedge issue_clk) begin
    far7 <= scaled_x6 >= FAR_TERM;
    far8 <= far7;
    far9 <= far8;
  end

  // An entry whose horizontal term is 15871 or more at stage 6 is never
  // blended, so a saturation value anywhere from 15871 to 16383 writes the
  // same accumulator words.
  always_comb begin
    if (far7)
      assert (exponent_int7 >= 5'd10);
    if (far8)
      assert (falloff8 <= 16'd63);
    if (far9)
      assert (alpha_product9[31:16] < 16'd257);
    if (far9)
      assert (!blend9);
  end

endmodule

bind eng_lane lane_far_term #(.FAR_TERM(`FAR_TERM)) far_term (
  .issue_clk      (issue_clk),
  .scaled_x6      (scaled_x6),
  .exponent_int7  (exponent_int7),
  .falloff8       (falloff8),
  .alpha_product9 (alpha_product9),
  .blend9         (blend9)
);
