// the kit's clock gate for the proofs: the enable is latched while the clock is low
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  (* keep *) logic enable;
  logic enable_latched;

  assign enable = ENA || SE;

  always_latch
    if (!CLK)
      enable_latched <= enable;

  assign GCLK = CLK && enable_latched;

endmodule
