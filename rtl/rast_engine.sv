module rast_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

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

  localparam int LANES = 4;
  localparam int PIX = 256 / LANES;
  localparam int AW = $clog2(PIX) + 1;

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // input pins
  logic         rst;
  logic         beat_valid;
  logic [1:0]   beat_kind;
  logic [111:0] beat_data;
  logic         drain_ready;
  logic         clk_link;

  always_ff @(posedge clk)
    rst <= !rst_n;

  always_ff @(posedge clk)
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= rec_valid;

  clock_gate gate_link (
    .clk         (clk),
    .enable      (rec_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_link)
  );

  // the index field of a record, rec_data[127:112], is not used in the engine
  always_ff @(posedge clk_link) begin
    beat_kind <= rec_kind;
    beat_data <= rec_data[111:0];
  end

  always_ff @(posedge clk)
    if (rst)
      drain_ready <= 1'b0;
    else
      drain_ready <= drn_ready;

  // record queue
  logic         head_valid;
  logic         head_record;
  logic         head_start;
  logic         head_end;
  logic [111:0] head_data;
  logic [6:0]   head_tile_x;
  logic [6:0]   head_tile_y;
  logic         head_later;
  logic         head_last;
  logic         head_pop;
  logic         credit;
  logic         start_pending;
  logic         queue_busy;

  eng_inq inq (
    .clk,
    .rst,
    .scan_en,
    .beat_valid,
    .beat_kind,
    .beat_data,
    .head_valid,
    .head_record,
    .head_start,
    .head_end,
    .head_data,
    .head_tile_x,
    .head_tile_y,
    .head_later,
    .head_last,
    .head_pop,
    .credit,
    .start_pending,
    .busy          (queue_busy)
  );

  // coverage
  logic         item_valid;
  logic         item_ready;
  logic         item_kind;
  logic         item_half;
  logic         item_last;
  logic [6:0]   item_tile_x;
  logic [6:0]   item_tile_y;
  logic [17:0]  item_dx0;
  logic [17:0]  item_dy0;
  logic [20:0]  item_k;
  logic [17:0]  item_sa;
  logic [17:0]  item_sd;
  logic [7:0]   item_op;
  logic [23:0]  item_rgb;
  logic [255:0] item_mask;
  logic [255:0] done_mask_0;
  logic [255:0] done_mask_1;
  logic [1:0]   half_drained;
  logic         tile_rendered;
  logic         tile_full;
  logic         coverage_busy;

  eng_coverage coverage (
    .clk,
    .rst,
    .scan_en,
    .head_valid,
    .head_record,
    .head_start,
    .head_end,
    .head_data,
    .head_tile_x,
    .head_tile_y,
    .head_later,
    .head_last,
    .start_pending,
    .head_pop,
    .done_mask_0,
    .done_mask_1,
    .half_drained,
    .item_valid,
    .item_ready,
    .item_kind,
    .item_half,
    .item_last,
    .item_tile_x,
    .item_tile_y,
    .item_dx0,
    .item_dy0,
    .item_k,
    .item_sa,
    .item_sd,
    .item_op,
    .item_rgb,
    .item_mask,
    .tile_full,
    .busy          (coverage_busy)
  );

  // window and crossbar
  logic [2:0]                     window_head;
  logic [2:0]                     window_count;
  logic [3:0]                     slot_end;
  logic [3:0]                     slot_half;
  logic [3:0][LANES-1:0]          slot_eligible;
  logic [3:0][LANES-1:0][PIX-1:0] slot_mask;
  logic [3:0][17:0]               slot_dx0;
  logic [3:0][17:0]               slot_dy0;
  logic [3:0][20:0]               slot_k;
  logic [3:0][17:0]               slot_sa;
  logic [3:0][17:0]               slot_sd;
  logic [3:0][7:0]                slot_op;
  logic [3:0][23:0]               slot_rgb;
  logic                           tile_end_valid;
  logic                           tile_end_half;
  logic [6:0]                     tile_end_x;
  logic [6:0]                     tile_end_y;

  logic [LANES-1:0][2:0]     lane_pointer;
  logic [LANES-1:0][3:0]     lane_slot_busy;
  logic [LANES-1:0]          lane_valid;
  logic [LANES-1:0]          lane_end;
  logic [LANES-1:0]          lane_half;
  logic [LANES-1:0][1:0]     lane_slot;
  logic [LANES-1:0][PIX-1:0] lane_mask;
  logic [LANES-1:0]          lane_advance;
  logic [LANES-1:0][1:0]     lane_offset_slot;
  logic [LANES-1:0][17:0]    lane_dx0;
  logic [LANES-1:0][17:0]    lane_dy0;
  logic [LANES-1:0][20:0]    lane_k;
  logic [LANES-1:0][17:0]    lane_sd;
  logic [LANES-1:0][1:0]     lane_scale_slot;
  logic [LANES-1:0][17:0]    lane_sa;
  logic [LANES-1:0][1:0]     lane_opacity_slot;
  logic [LANES-1:0][7:0]     lane_op;
  logic [LANES-1:0][1:0]     lane_color_slot;
  logic [LANES-1:0][23:0]    lane_rgb;
  logic [LANES-1:0]          lane_tile_end;
  logic [LANES-1:0][PIX-1:0] lane_done_half0;
  logic [LANES-1:0][PIX-1:0] lane_done_half1;

  eng_window #(.LANES(LANES)) window (
    .clk,
    .rst,
    .scan_en,
    .item_valid,
    .item_ready,
    .item_kind,
    .item_half,
    .item_last,
    .item_tile_x,
    .item_tile_y,
    .item_dx0,
    .item_dy0,
    .item_k,
    .item_sa,
    .item_sd,
    .item_op,
    .item_rgb,
    .item_mask,
    .lane_pointer,
    .lane_slot_busy,
    .window_head,
    .window_count,
    .slot_end,
    .slot_half,
    .slot_eligible,
    .slot_mask,
    .slot_dx0,
    .slot_dy0,
    .slot_k,
    .slot_sa,
    .slot_sd,
    .slot_op,
    .slot_rgb,
    .tile_end_valid,
    .tile_end_half,
    .tile_end_x,
    .tile_end_y
  );

  eng_xbar #(.LANES(LANES)) xbar (
    .clk,
    .rst,
    .window_head,
    .window_count,
    .slot_end,
    .slot_half,
    .slot_eligible,
    .slot_mask,
    .slot_dx0,
    .slot_dy0,
    .slot_k,
    .slot_sa,
    .slot_sd,
    .slot_op,
    .slot_rgb,
    .lane_pointer,
    .lane_valid,
    .lane_end,
    .lane_half,
    .lane_slot,
    .lane_mask,
    .lane_advance,
    .lane_offset_slot,
    .lane_dx0,
    .lane_dy0,
    .lane_k,
    .lane_sd,
    .lane_scale_slot,
    .lane_sa,
    .lane_opacity_slot,
    .lane_op,
    .lane_color_slot,
    .lane_rgb
  );

  // blend lanes
  logic [LANES-1:0]         drain_request;
  logic                     drain_steal;
  logic [LANES-1:0][AW-1:0] drain_address;
  logic [LANES-1:0]         drain_grant;
  logic [LANES-1:0]         drain_word_valid;
  logic [LANES-1:0][63:0]   drain_word;
  logic                     clear_valid;
  logic                     clear_half;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    eng_lane #(.LANES(LANES), .LANE(lane)) lane_unit (
      .clk,
      .rst,
      .scan_en,
      .gauss_valid      (lane_valid[lane]),
      .gauss_end        (lane_end[lane]),
      .gauss_half       (lane_half[lane]),
      .gauss_slot       (lane_slot[lane]),
      .gauss_mask       (lane_mask[lane]),
      .gauss_advance    (lane_advance[lane]),
      .offset_slot      (lane_offset_slot[lane]),
      .slot_dx0         (lane_dx0[lane]),
      .slot_dy0         (lane_dy0[lane]),
      .slot_k           (lane_k[lane]),
      .slot_sd          (lane_sd[lane]),
      .scale_slot       (lane_scale_slot[lane]),
      .slot_sa          (lane_sa[lane]),
      .opacity_slot     (lane_opacity_slot[lane]),
      .slot_op          (lane_op[lane]),
      .color_slot       (lane_color_slot[lane]),
      .slot_rgb         (lane_rgb[lane]),
      .slot_busy        (lane_slot_busy[lane]),
      .drain_request    (drain_request[lane]),
      .drain_steal      (drain_steal),
      .drain_address    (drain_address[lane]),
      .drain_grant      (drain_grant[lane]),
      .drain_word_valid (drain_word_valid[lane]),
      .drain_word       (drain_word[lane]),
      .clear_valid      (clear_valid),
      .clear_half       (clear_half),
      .done_half0       (lane_done_half0[lane]),
      .done_half1       (lane_done_half1[lane]),
      .tile_end         (lane_tile_end[lane])
    );
  end

  // drain
  logic         drain_valid;
  logic [18:0]  drain_addr;
  logic [255:0] drain_data;
  logic         drain_last;
  logic         clk_drain;

  eng_drain #(.LANES(LANES)) drain (
    .clk,
    .rst,
    .scan_en,
    .tile_end_valid,
    .tile_end_half,
    .tile_end_x,
    .tile_end_y,
    .lane_tile_end,
    .lane_done_half0,
    .lane_done_half1,
    .done_mask_0,
    .done_mask_1,
    .tile_rendered,
    .half_drained,
    .drain_request,
    .drain_address,
    .drain_steal,
    .drain_grant,
    .drain_word_valid,
    .drain_word,
    .clear_valid,
    .clear_half,
    .drn_valid   (drain_valid),
    .drn_addr    (drain_addr),
    .drn_data    (drain_data),
    .drn_last    (drain_last),
    .drn_ready   (drain_ready)
  );

  // output pins
  always_ff @(posedge clk)
    if (rst) begin
      rec_credit <= 1'b0;
      drn_valid <= 1'b0;
      stat_busy <= 1'b0;
      stat_tile_done <= 1'b0;
      stat_full <= 1'b0;
    end
    else begin
      rec_credit <= credit;
      drn_valid <= drain_valid;
      stat_busy <= beat_valid || queue_busy || coverage_busy;
      stat_tile_done <= tile_rendered;
      stat_full <= tile_full;
    end

  clock_gate gate_drain (
    .clk         (clk),
    .enable      (drain_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_drain)
  );

  always_ff @(posedge clk_drain) begin
    drn_addr <= drain_addr;
    drn_data <= drain_data;
    drn_last <= drain_last;
  end

endmodule
