module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = `CHAINS;
  localparam real PERIOD_NS = 10.0;

  logic clk = 0;
  logic hclk = 0;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [15:0] pattern [CHAINS];
  int cycles;
  string dump;
  int dump_file;

`ifdef TOP_LEVEL
  scrubbird_rast dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .hclk     (hclk),
    .hresetn  (1'b0),
    .gl_valid (1'b0),
    .gl_kind  (2'b0),
    .gl_data  (128'b0),
    .px_ready (1'b0),
    .hsel     (1'b0),
    .haddr    (12'b0),
    .htrans   (2'b0),
    .hwrite   (1'b0),
    .hsize    (3'b0),
    .hburst   (3'b0),
    .hprot    (4'b0),
    .hwdata   (32'b0),
    .hready   (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  rast_engine dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .rec_valid (1'b0),
    .rec_kind  (2'b0),
    .rec_data  (128'b0),
    .drn_ready (1'b0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // both clocks in shift, 100 MHz
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) hclk = ~hclk;

  // Each line of the dump holds the bits driven for the next edge and the
  // outputs after the last one, so a chain of N registers repeats its
  // input N lines later.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    if (!$value$plusargs("dump=%s", dump)) begin
      $fatal(1, "no +dump");
    end
    dump_file = $fopen(dump, "w");
    if (dump_file == 0) begin
      $fatal(1, "cannot write %s", dump);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 16'h9e37 * chain | 16'h1;
    end

    repeat (cycles) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][0];
        pattern[chain] = {1'b0, pattern[chain][15:1]} ^ (pattern[chain][0] ? 16'hb400 : 16'h0);
      end
      $fdisplay(dump_file, "%b %b", scan_in, scan_out);
    end
    $fclose(dump_file);
    $finish;
  end

endmodule
