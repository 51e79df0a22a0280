module survivor_20_unit (
  input  logic         clk,
  input  logic         channel_rst,

  input  logic [3:0]   in_valid,
  input  logic [1:0]   in_kind,
  input  logic [127:0] in_data,
  output logic [3:0]   rec_valid_outside,
  output logic [1:0]   rec_kind,
  output logic [127:0] rec_data,

  input  logic [3:0]   engine_credit,
  input  logic [3:0]   engine_tile_done,
  input  logic [3:0]   engine_full,
  input  logic [3:0]   engine_busy,
  output logic [3:0]   credit,
  output logic [3:0]   tile_done,
  output logic [3:0]   full,
  output logic [3:0]   busy,

  output logic         drn_valid,
  output logic [18:0]  drn_addr,
  output logic [255:0] drn_data,
  output logic         drn_last,
  input  logic         drn_ready
);

  // The two registers repeat the core reset tree of scrubbird_rast, which
  // loads both from channel_rst in one process.
  logic bcast_rst;
  logic engine_rst_n;

  always_ff @(posedge clk) begin
    bcast_rst <= channel_rst;
    engine_rst_n <= !channel_rst;
  end

  // functional mode holds scan_en low
  logic       scan_en;
  logic [7:0] scan_out;

  assign scan_en = 1'b0;

  // broadcast
  logic [3:0] rec_valid;
  logic       rec_credit;
  logic       stat_busy;
  logic       stat_tile_done;
  logic       stat_full;

  rast_bcast u_bcast (
    .clk              (clk),
    .rst              (bcast_rst),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_kind          (in_kind),
    .in_data          (in_data),
    .out_valid        (rec_valid),
    .out_kind         (rec_kind),
    .out_data         (rec_data),
    .engine_credit    ({engine_credit[3], rec_credit, engine_credit[1:0]}),
    .engine_tile_done ({engine_tile_done[3], stat_tile_done, engine_tile_done[1:0]}),
    .engine_full      ({engine_full[3], stat_full, engine_full[1:0]}),
    .engine_busy      ({engine_busy[3], stat_busy, engine_busy[1:0]}),
    .credit           (credit),
    .tile_done        (tile_done),
    .full             (full),
    .busy             (busy)
  );

  // engine 2's valid stays inside the unit
  assign rec_valid_outside = {rec_valid[3], 1'b0, rec_valid[1:0]};

  rast_engine u_engine2 (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .rec_valid      (rec_valid[2]),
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
