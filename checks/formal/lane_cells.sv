// clock gate with its enable latched while the clock is low
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enabled;

  always_latch
    if (!CLK)
      enabled = ENA || SE;

  assign GCLK = CLK && enabled;

endmodule

// the accumulator macro is left open: its read data are free in every cycle
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  (* anyseq *) logic [63:0] free_data;

  assign rdata_out = free_data;

endmodule
