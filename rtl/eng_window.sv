module eng_window #(
  parameter int LANES = 8,
  localparam int PIX = 256 / LANES
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic                            item_valid,
  output logic                            item_ready,
  input  logic                            item_kind,
  input  logic                            item_half,
  input  logic                            item_last,
  input  logic [6:0]                      item_tile_x,
  input  logic [6:0]                      item_tile_y,
  input  logic [17:0]                     item_dx0,
  input  logic [17:0]                     item_dy0,
  input  logic [20:0]                     item_k,
  input  logic [17:0]                     item_sa,
  input  logic [17:0]                     item_sd,
  input  logic [7:0]                      item_op,
  input  logic [23:0]                     item_rgb,
  input  logic [255:0]                    item_mask,

  input  logic [LANES-1:0][2:0]           lane_pointer,
  input  logic [LANES-1:0][3:0]           lane_slot_busy,

  output logic [2:0]                      window_head,
  output logic [2:0]                      window_count,
  output logic [3:0]                      slot_end,
  output logic [3:0]                      slot_half,
  output logic [3:0][LANES-1:0]           slot_eligible,
  output logic [3:0][LANES-1:0][PIX-1:0]  slot_mask,
  output logic [3:0][17:0]                slot_dx0,
  output logic [3:0][17:0]                slot_dy0,
  output logic [3:0][20:0]                slot_k,
  output logic [3:0][17:0]                slot_sa,
  output logic [3:0][17:0]                slot_sd,
  output logic [3:0][7:0]                 slot_op,
  output logic [3:0][23:0]                slot_rgb,

  output logic                            tile_end_valid,
  output logic                            tile_end_half,
  output logic [6:0]                      tile_end_x,
  output logic [6:0]                      tile_end_y
);

  localparam int ROW_WORDS = 16 / LANES;

  logic [2:0] head;
  logic [2:0] tail;
  logic accept;
  logic release_head;

  assign window_head = head;
  assign window_count = tail - head;
  assign item_ready = window_count != 3'd4;
  assign accept = item_valid && item_ready;

  // mask bits in lane order
  logic [LANES-1:0][PIX-1:0] lane_mask;
  logic [LANES-1:0] lane_eligible;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    for (genvar pixel = 0; pixel < PIX; pixel++) begin : pixels
      localparam int Y = pixel / ROW_WORDS;
      localparam int X = (pixel % ROW_WORDS) * LANES + (lane + (LANES / 2) * (Y % 2)) % LANES;
      assign lane_mask[lane][pixel] = item_mask[Y * 16 + X];
    end
    assign lane_eligible[lane] = item_kind ? item_last : (lane_mask[lane] != '0);
  end

  // the head slot is free once every lane has moved past it and no stage reads it
  always_comb begin
    release_head = window_count != 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_pointer[lane] == head || lane_slot_busy[lane][head[1:0]])
        release_head = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 3'd0;
      tail <= 3'd0;
    end else begin
      if (accept)
        tail <= tail + 3'd1;
      if (release_head)
        head <= head + 3'd1;
    end
  end

  // slot payload, clocked only when an item lands in the slot
  for (genvar slot = 0; slot < 4; slot++) begin : slots
    logic slot_clk;
    logic end_item;
    logic half;
    logic [LANES-1:0] eligible;
    logic [LANES-1:0][PIX-1:0] mask;
    logic [17:0] dx0;
    logic [17:0] dy0;
    logic [20:0] k;
    logic [17:0] sa;
    logic [17:0] sd;
    logic [7:0] op;
    logic [23:0] rgb;

    clock_gate payload_gate (
      .clk         (clk),
      .enable      (accept && tail[1:0] == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      end_item <= item_kind;
      half <= item_half;
      eligible <= lane_eligible;
      mask <= lane_mask;
      dx0 <= item_dx0;
      dy0 <= item_dy0;
      k <= item_k;
      sa <= item_sa;
      sd <= item_sd;
      op <= item_op;
      rgb <= item_rgb;
    end

    assign slot_end[slot] = end_item;
    assign slot_half[slot] = half;
    assign slot_eligible[slot] = eligible;
    assign slot_mask[slot] = mask;
    assign slot_dx0[slot] = dx0;
    assign slot_dy0[slot] = dy0;
    assign slot_k[slot] = k;
    assign slot_sa[slot] = sa;
    assign slot_sd[slot] = sd;
    assign slot_op[slot] = op;
    assign slot_rgb[slot] = rgb;
  end

  assign tile_end_valid = accept && item_kind && item_last;
  assign tile_end_half = item_half;
  assign tile_end_x = item_tile_x;
  assign tile_end_y = item_tile_y;

endmodule
