module eng_drain #(
  parameter int LANES = 8,
  localparam int PIX = 256 / LANES,
  localparam int PIXW = $clog2(PIX),
  localparam int AW = PIXW + 1
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        tile_end_valid,
  input  logic                        tile_end_half,
  input  logic [6:0]                  tile_end_x,
  input  logic [6:0]                  tile_end_y,
  input  logic [LANES-1:0]            lane_tile_end,
  input  logic [LANES-1:0][PIX-1:0]   lane_done_half0,
  input  logic [LANES-1:0][PIX-1:0]   lane_done_half1,

  output logic [255:0]                done_mask_0,
  output logic [255:0]                done_mask_1,
  output logic                        tile_rendered,
  output logic [1:0]                  half_drained,

  output logic [LANES-1:0]            drain_request,
  output logic                        drain_steal,
  output logic [LANES-1:0][AW-1:0]    drain_address,
  input  logic [LANES-1:0]            drain_grant,
  input  logic [LANES-1:0]            drain_word_valid,
  input  logic [LANES-1:0][63:0]      drain_word,
  output logic                        clear_valid,
  output logic                        clear_half,

  output logic                        drn_valid,
  output logic [18:0]                 drn_addr,
  output logic [255:0]                drn_data,
  output logic                        drn_last,
  input  logic                        drn_ready
);

  localparam int ROW_WORDS = 16 / LANES;
  localparam int BEAT_WORDS = PIX / 32;
  localparam int DEPTH = 4;

  function automatic logic [7:0] color_level(input logic [15:0] sum);
    logic [16:0] rounded;
    rounded = sum + 17'd128;
    return rounded[16] ? 8'hff : rounded[15:8];
  endfunction

  function automatic logic [31:0] output_pixel(input logic [63:0] word);
    logic [15:0] opacity;
    logic [24:0] scaled;
    opacity = ~word[15:0];
    scaled = {1'b0, opacity, 8'b0} - 25'(opacity) + 25'd32768;
    return {scaled[23:16], color_level(word[63:48]), color_level(word[47:32]), color_level(word[31:16])};
  endfunction

  // done masks in tile order
  for (genvar y = 0; y < 16; y++) begin : rows
    for (genvar x = 0; x < 16; x++) begin : columns
      localparam int LANE = (x + (LANES / 2) * (y % 2)) % LANES;
      localparam int WORD = y * ROW_WORDS + x / LANES;
      assign done_mask_0[y * 16 + x] = lane_done_half0[LANE][WORD];
      assign done_mask_1[y * 16 + x] = lane_done_half1[LANE][WORD];
    end
  end

  // a tile is rendered when every lane has written its last blend
  logic [LANES-1:0][1:0] pending_ends;
  logic all_ended;

  always_comb begin
    all_ended = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pending_ends[lane] == 2'd0)
        all_ended = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_ends <= '0;
      tile_rendered <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        pending_ends[lane] <= pending_ends[lane] + 2'(lane_tile_end[lane]) - 2'(all_ended);
      tile_rendered <= all_ended;
    end
  end

  // tiles waiting for their drain, oldest first
  logic [1:0] queue_half;
  logic [1:0][6:0] queue_x;
  logic [1:0][6:0] queue_y;
  logic [1:0] queue_count;
  logic [1:0] rendered_count;
  logic active;
  logic [4:0] beat;
  logic start;
  logic send;
  logic finish;
  logic beat_ready;
  logic [1:0] push_index;

  assign start = !active && rendered_count != 2'd0;
  assign finish = send && beat == 5'd31;
  assign push_index = queue_count - 2'(finish);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      rendered_count <= 2'd0;
      active <= 1'b0;
      beat <= 5'd0;
      half_drained <= 2'b00;
    end else begin
      queue_count <= queue_count + 2'(tile_end_valid) - 2'(finish);
      rendered_count <= rendered_count + 2'(all_ended) - 2'(finish);
      if (start)
        active <= 1'b1;
      else if (finish)
        active <= 1'b0;
      if (start)
        beat <= 5'd0;
      else if (send)
        beat <= beat + 5'd1;
      half_drained <= finish ? (2'b01 << queue_half[0]) : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      queue_half[0] <= queue_half[1];
      queue_x[0] <= queue_x[1];
      queue_y[0] <= queue_y[1];
    end
    if (tile_end_valid) begin
      queue_half[push_index[0]] <= tile_end_half;
      queue_x[push_index[0]] <= tile_end_x;
      queue_y[push_index[0]] <= tile_end_y;
    end
  end

  // The check waits for the first reset, because until the reset reaches the drain, rst and every
  // flop hold power-up values.
  logic reset_seen;

  initial reset_seen = 1'b0;

  // the engine claims a half only after its drain, so at most two tiles wait here
  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    if (reset_seen && !rst && tile_end_valid)
      assert (queue_count != 2'd2 || finish)
        else $error("a third tile reached the drain before the first was drained");
  end

  assign clear_valid = finish;
  assign clear_half = queue_half[0];
  assign drain_steal = active && drn_ready;

  // per lane: read addresses, credits and a small queue of output pixels
  logic [LANES-1:0][DEPTH-1:0][31:0] pixel_queue;
  logic [LANES-1:0][1:0] queue_read;
  logic [LANES-1:0] lane_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [PIXW:0] read_count;
    logic [2:0] credit;
    logic [2:0] fill;
    logic [1:0] queue_write;
    logic [1:0] read_entry;
    logic [31:0] converted;

    assign drain_request[lane] = active && !read_count[PIXW] && credit != 3'd0;
    assign drain_address[lane] = {queue_half[0], read_count[PIXW-1:0]};
    assign lane_ready[lane] = fill >= 3'(BEAT_WORDS);
    assign converted = output_pixel(drain_word[lane]);
    assign queue_read[lane] = read_entry;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_count <= '0;
        credit <= 3'(DEPTH);
        fill <= 3'd0;
        queue_write <= 2'd0;
        read_entry <= 2'd0;
      end else begin
        if (start)
          read_count <= '0;
        else if (drain_grant[lane])
          read_count <= read_count + 1'b1;
        credit <= credit - 3'(drain_grant[lane]) + (send ? 3'(BEAT_WORDS) : 3'd0);
        fill <= fill + 3'(drain_word_valid[lane]) - (send ? 3'(BEAT_WORDS) : 3'd0);
        if (drain_word_valid[lane])
          queue_write <= queue_write + 2'd1;
        if (send)
          read_entry <= read_entry + 2'(BEAT_WORDS);
      end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
      logic entry_clk;
      logic [31:0] stored;

      clock_gate entry_gate (
        .clk         (clk),
        .enable      (drain_word_valid[lane] && queue_write == 2'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= converted;
      end

      assign pixel_queue[lane][entry] = stored;
    end
  end

  // beats
  assign beat_ready = &lane_ready;
  assign send = active && beat_ready && drn_ready;
  assign drn_valid = send;
  assign drn_addr = {queue_y[0], queue_x[0], beat};
  assign drn_last = beat == 5'd31;

  for (genvar pixel = 0; pixel < 8; pixel++) begin : beat_pixels
    localparam int EVEN_LANE = pixel % LANES;
    localparam int ODD_LANE = (pixel + LANES / 2) % LANES;
    localparam int WORD = pixel / LANES;
    logic [31:0] even_pixel;
    logic [31:0] odd_pixel;

    assign even_pixel = pixel_queue[EVEN_LANE][queue_read[EVEN_LANE] + 2'(WORD)];
    assign odd_pixel = pixel_queue[ODD_LANE][queue_read[ODD_LANE] + 2'(WORD)];
    assign drn_data[32 * pixel +: 32] = beat[1] ? odd_pixel : even_pixel;
  end

endmodule
