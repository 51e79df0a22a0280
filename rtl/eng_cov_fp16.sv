module eng_cov_fp16 (
  input  logic [15:0] half_float,
  output logic        negative,
  output logic [23:0] magnitude
);

  logic [4:0]  exponent;
  logic [9:0]  fraction;
  logic [23:0] shifted;

  assign exponent = half_float[14:10];
  assign fraction = half_float[9:0];
  assign negative = half_float[15];

  // (1024 + f) << (e - 5), truncated, as (1024 + f) << e with five bits dropped
  assign shifted = 24'(({18'd0, 1'b1, fraction} << exponent) >> 5);

  always_comb begin
    if (exponent == 5'd0)
      magnitude = {18'd0, fraction[9:4]};
    else if (exponent >= 5'd19)
      magnitude = 24'hffffff;
    else
      magnitude = shifted;
  end

endmodule
