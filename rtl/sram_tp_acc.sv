module sram_tp_acc #(
  parameter int DEPTH = 64,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic          clk,
  input  logic          re,
  input  logic [AW-1:0] raddr,
  output logic [63:0]   rdata,
  input  logic          we,
  input  logic [AW-1:0] waddr,
  input  logic [63:0]   wdata
);

  if (DEPTH == 64) begin : regfile_64
    fakeregfile_64x64 macro (
      .rclk      (clk),
      .ren_in    (re),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (we),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}})
    );
  end else begin : regfile_128
    fakeregfile_128x64 macro (
      .rclk      (clk),
      .ren_in    (re),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (we),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}})
    );
  end

endmodule
