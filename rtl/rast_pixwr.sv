module rast_pixwr (
  input  logic              clk,
  input  logic              rst,
  input  logic              port_rst,
  input  logic              scan_en,
  input  logic [3:0]        drn_valid,
  input  logic [3:0][18:0]  drn_addr,
  input  logic [3:0][255:0] drn_data,
  input  logic [3:0]        drn_last,
  output logic [3:0]        drn_ready,
  output logic              px_valid,
  output logic [18:0]       px_addr,
  output logic [255:0]      px_data,
  input  logic              px_ready,
  output logic [31:0]       tiles,
  output logic              busy
);

  // every block of the strip registers the reset once more, so that its stage
  // is placed with the block

  // skid per engine
  logic [3:0]        skid_valid;
  logic [3:0][275:0] skid_head;
  logic [3:0]        skid_pop;

  for (genvar engine = 0; engine < 4; engine++) begin : g_skid
    logic skid_rst;

    always_ff @(posedge clk) begin
      skid_rst <= rst;
    end

    rast_drain_skid u_skid (
      .clk        (clk),
      .rst        (skid_rst),
      .scan_en    (scan_en),
      .drn_valid  (drn_valid[engine]),
      .drn_addr   (drn_addr[engine]),
      .drn_data   (drn_data[engine]),
      .drn_last   (drn_last[engine]),
      .drn_ready  (drn_ready[engine]),
      .head_valid (skid_valid[engine]),
      .head       (skid_head[engine]),
      .pop        (skid_pop[engine])
    );
  end

  // first level: engine0 with engine2 under the west engines, engine1 with
  // engine3 under the east ones
  logic [1:0]        merge_valid;
  logic [1:0][275:0] merge_head;
  logic [1:0]        merge_pop;
  logic [1:0]        column_busy;

  for (genvar side = 0; side < 2; side++) begin : g_merge
    logic merge_rst;
    logic holding;

    always_ff @(posedge clk) begin
      merge_rst <= rst;
    end

    rast_drain_merge u_merge (
      .clk       (clk),
      .rst       (merge_rst),
      .scan_en   (scan_en),
      .in_valid  ({skid_valid[side + 2], skid_valid[side]}),
      .in_head   ({skid_head[side + 2], skid_head[side]}),
      .in_pop    ({skid_pop[side + 2], skid_pop[side]}),
      .out_valid (merge_valid[side]),
      .out_head  (merge_head[side]),
      .out_pop   (merge_pop[side])
    );

    // busy of the column, registered beside its merge
    always_ff @(posedge clk) begin
      if (merge_rst)
        holding <= 1'b0;
      else
        holding <= drn_valid[side] || drn_valid[side + 2] || skid_valid[side] || skid_valid[side + 2]
                   || merge_valid[side];
    end

    assign column_busy[side] = holding;
  end

  // final level and output stage
  logic         output_rst;
  logic         locked;
  logic         locked_side;
  logic         last_served;
  logic         pick;
  logic         load;
  logic         move;
  logic         px_last;
  logic [275:0] source;

  always_ff @(posedge clk) begin
    output_rst <= rst;
  end

  always_comb begin
    if (locked)
      pick = locked_side;
    else if (merge_valid == 2'b11)
      pick = !last_served;
    else
      pick = merge_valid[1];
  end

  assign source = merge_head[pick];

  // px_ready drives the load enable of the output stage in the same cycle
  assign load = px_ready || !px_valid;
  assign move = load && merge_valid[pick];
  assign merge_pop = move ? 2'b01 << pick : 2'b00;

  always_ff @(posedge clk) begin
    if (output_rst) begin
      locked <= 1'b0;
      locked_side <= 1'b0;
      last_served <= 1'b1;
    end else if (move) begin
      locked <= !source[275];
      locked_side <= pick;
      if (source[275])
        last_served <= pick;
    end
  end

  // the port reset clears px_valid two cycles before the output stage's own
  // reset, and the beat that it cuts off is lost with the rest
  always_ff @(posedge clk) begin
    if (port_rst || output_rst)
      px_valid <= 1'b0;
    else if (load)
      px_valid <= merge_valid[pick];
  end

  // The output registers load through a clock gate, so that px_ready ends at
  // its enable rather than at the load multiplexers of 276 flip-flops, which
  // synthesis otherwise folds into the merges' read multiplexers along the
  // strip.
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    px_last <= source[275];
    px_addr <= source[274:256];
    px_data <= source[255:0];
  end

  // drained tiles
  logic tile_sent;

  always_ff @(posedge clk) begin
    if (output_rst)
      tile_sent <= 1'b0;
    else
      tile_sent <= px_valid && px_ready && px_last;
  end

  rast_event_count u_tiles (
    .clk       (clk),
    .rst       (output_rst),
    .increment (tile_sent),
    .count     (tiles)
  );

  always_ff @(posedge clk) begin
    if (output_rst)
      busy <= 1'b0;
    else
      busy <= column_busy != 2'b00 || px_valid;
  end

endmodule
