module survivor_91_unit (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rec_valid,
  input  logic [1:0]   rec_kind,
  input  logic [127:0] rec_data,
  output logic         rec_credit,

  output logic         drn_valid,
  output logic [18:0]  drn_addr,
  output logic [255:0] drn_data,
  output logic         drn_last,
  input  logic         drn_ready,

  output logic         stat_busy,
  output logic         stat_tile_done,
  output logic         stat_full
);

  // functional mode holds scan_en low
  logic [7:0] scan_out;

  rast_engine u_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .rec_valid      (rec_valid),
    .rec_kind       (rec_kind),
    .rec_data       (rec_data),
    .rec_credit     (rec_credit),
    .drn_valid      (drn_valid),
    .drn_addr       (drn_addr),
    .drn_data       (drn_data),
    .drn_last       (drn_last),
    .drn_ready      (drn_ready),
    .stat_busy      (stat_busy),
    .stat_tile_done (stat_tile_done),
    .stat_full      (stat_full)
  );

endmodule
