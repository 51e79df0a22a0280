module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:63];
  integer word;

  // read port
  always @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in)))
      rdata_out <= {64{1'bx}};
    else if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // an unknown write enable or address spoils the masked bits of every word
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (word = 0; word < 64; word = word + 1)
        memory[word] <= (memory[word] & ~wmask_in) | ({64{1'bx}} & wmask_in);
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
