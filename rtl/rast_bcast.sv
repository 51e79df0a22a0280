module rast_bcast (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   in_valid,
  input  logic [1:0]   in_kind,
  input  logic [127:0] in_data,
  output logic [3:0]   out_valid,
  output logic [1:0]   out_kind,
  output logic [127:0] out_data,
  input  logic [3:0]   engine_credit,
  input  logic [3:0]   engine_tile_done,
  input  logic [3:0]   engine_full,
  input  logic [3:0]   engine_busy,
  output logic [3:0]   credit,
  output logic [3:0]   tile_done,
  output logic [3:0]   full,
  output logic [3:0]   busy
);

  // broadcast, two stages
  logic [3:0]   middle_valid;
  logic [1:0]   middle_kind;
  logic [127:0] middle_data;
  logic         middle_clk;
  logic         out_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      middle_valid <= 4'd0;
      out_valid <= 4'd0;
    end else begin
      middle_valid <= in_valid;
      out_valid <= middle_valid;
    end
  end

  clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (in_valid != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_kind <= in_kind;
    middle_data <= in_data;
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (middle_valid != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_kind <= middle_kind;
    out_data <= middle_data;
  end

  // credit and status return, two stages
  logic [3:0] middle_credit;
  logic [3:0] middle_tile_done;
  logic [3:0] middle_full;
  logic [3:0] middle_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      middle_credit <= 4'd0;
      middle_tile_done <= 4'd0;
      middle_full <= 4'd0;
      middle_busy <= 4'd0;
      credit <= 4'd0;
      tile_done <= 4'd0;
      full <= 4'd0;
      busy <= 4'd0;
    end else begin
      middle_credit <= engine_credit;
      middle_tile_done <= engine_tile_done;
      middle_full <= engine_full;
      middle_busy <= engine_busy;
      credit <= middle_credit;
      tile_done <= middle_tile_done;
      full <= middle_full;
      busy <= middle_busy;
    end
  end

endmodule
