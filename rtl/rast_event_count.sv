module rast_event_count (
  input  logic        clk,
  input  logic        rst,
  input  logic        increment,
  output logic [31:0] count
);

  // the upper half steps on a registered all-ones flag of the lower half, so
  // no carry runs through all 32 bits within a cycle. The increment is added
  // rather than used as an enable, which keeps the reset out of the enables.
  logic low_ones;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 32'd0;
      low_ones <= 1'b0;
    end else begin
      count[15:0] <= count[15:0] + 16'(increment);
      count[31:16] <= count[31:16] + 16'(increment && low_ones);
      if (increment)
        low_ones <= count[15:0] == 16'hfffe;
    end
  end

endmodule
