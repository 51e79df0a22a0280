module eng_lane #(
  parameter int LANES = 8,
  parameter int LANE = 0,
  localparam int PIX = 256 / LANES,
  localparam int PIXW = $clog2(PIX),
  localparam int AW = PIXW + 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                gauss_valid,
  input  logic                gauss_end,
  input  logic                gauss_half,
  input  logic [1:0]          gauss_slot,
  input  logic [PIX-1:0]      gauss_mask,
  input  logic [17:0]         slot_dx0,
  input  logic [17:0]         slot_dy0,
  output logic                gauss_advance,

  output logic [1:0]          offset_slot,
  input  logic [20:0]         slot_k,
  input  logic [17:0]         slot_sd,
  output logic [1:0]          scale_slot,
  input  logic [17:0]         slot_sa,
  output logic [1:0]          opacity_slot,
  input  logic [7:0]          slot_op,
  output logic [1:0]          color_slot,
  input  logic [23:0]         slot_rgb,
  output logic [3:0]          slot_busy,

  input  logic                drain_request,
  input  logic                drain_steal,
  input  logic [AW-1:0]       drain_address,
  output logic                drain_grant,
  output logic                drain_word_valid,
  output logic [63:0]         drain_word,
  input  logic                clear_valid,
  input  logic                clear_half,

  output logic [PIX-1:0]      done_half0,
  output logic [PIX-1:0]      done_half1,
  output logic                tile_end
);

  localparam int ROW_WORDS = 16 / LANES;
  localparam int ROW_WORDS_W = $clog2(ROW_WORDS);
  localparam int LANE_W = $clog2(LANES);
  localparam int READ_STAGE = 10;
  localparam int SLOT_LAST = 12;
  localparam int STAGES = 14;
  localparam logic [63:0] FRESH_WORD = 64'h0000_0000_0000_ffff;

  function automatic logic [3:0] pixel_column(input logic [PIXW-1:0] pixel);
    logic [LANE_W-1:0] low;
    low = LANE_W'(LANE) ^ {pixel[ROW_WORDS_W], {(LANE_W - 1){1'b0}}};
    return {pixel[ROW_WORDS_W-1:0], low};
  endfunction

  function automatic logic [15:0] saturate_offset(input logic signed [31:0] value);
    if (value > 32'sd32767)
      return 16'sd32767;
    else if (value < -32'sd32767)
      return -16'sd32767;
    else
      return value[15:0];
  endfunction

  function automatic logic [19:0] saturate_sheared(input logic signed [31:0] value);
    if (value > 32'sd524287)
      return 20'sd524287;
    else if (value < -32'sd524287)
      return -20'sd524287;
    else
      return value[19:0];
  endfunction

  function automatic logic [13:0] limit_term(input logic [25:0] value);
    return (value > 26'd16383) ? 14'd16383 : value[13:0];
  endfunction

  function automatic logic [15:0] add_color(input logic [15:0] weight, input logic [7:0] level,
                                            input logic [15:0] sum);
    logic [24:0] total;
    total = weight * level + {1'b0, sum, 8'b0};
    return total[24] ? 16'hffff : total[23:8];
  endfunction

  logic issue_clk;
  logic stall;

  // common stage fields, on the gated clock up to the read
  logic             stage_valid  [1:STAGES];
  logic             stage_marker [1:STAGES];
  logic             stage_half   [1:STAGES];
  logic [PIXW-1:0]  stage_pixel  [1:STAGES];
  logic [1:0]       stage_slot   [1:SLOT_LAST];
  logic             issue_valid  [1:READ_STAGE];
  logic             issue_marker [1:READ_STAGE];
  logic             issue_half   [1:READ_STAGE];
  logic [PIXW-1:0]  issue_pixel  [1:READ_STAGE];
  logic [1:0]       issue_slot   [1:READ_STAGE];
  logic             loop_valid   [READ_STAGE+1:STAGES];
  logic             loop_marker  [READ_STAGE+1:STAGES];
  logic             loop_half    [READ_STAGE+1:STAGES];
  logic [PIXW-1:0]  loop_pixel   [READ_STAGE+1:STAGES];
  logic [1:0]       loop_slot    [READ_STAGE+1:SLOT_LAST];

  always_comb begin
    for (int stage = 1; stage <= STAGES; stage++) begin
      if (stage <= READ_STAGE) begin
        stage_valid[stage] = issue_valid[stage];
        stage_marker[stage] = issue_marker[stage];
        stage_half[stage] = issue_half[stage];
        stage_pixel[stage] = issue_pixel[stage];
        stage_slot[stage] = issue_slot[stage];
      end else begin
        stage_valid[stage] = loop_valid[stage];
        stage_marker[stage] = loop_marker[stage];
        stage_half[stage] = loop_half[stage];
        stage_pixel[stage] = loop_pixel[stage];
        if (stage <= SLOT_LAST)
          stage_slot[stage] = loop_slot[stage];
      end
    end
  end

  logic [PIX-1:0] issued;
  logic [PIX-1:0] touched_half0;
  logic [PIX-1:0] touched_half1;

  // stage data registers
  logic [17:0]        offset_x1, offset_y1;
  logic signed [15:0] offset_x2, offset_y2;
  logic signed [20:0] shear_k2;
  logic [17:0]        scale_d2;
  logic signed [15:0] offset_x3;
  logic signed [28:0] shear_high3;
  logic signed [20:0] shear_low3;
  logic [24:0]        scale_y_high3;
  logic [17:0]        scale_y_low3;
  logic signed [19:0] sheared4;
  logic [13:0]        scaled_y4;
  logic [17:0]        scale_a4;
  logic [28:0]        scale_x_high5;
  logic [17:0]        scale_x_low5;
  logic [13:0]        scaled_y5;
  logic [13:0]        scaled_x6, scaled_y6;
  logic [14:0]        quadratic7;
  logic [15:0]        falloff8;
  logic [7:0]         opacity8;
  logic [23:0]        opacity_product9;
  logic [15:0]        alpha10;
  logic               read10;
  logic [15:0]        alpha11;
  logic               fresh11;
  logic [23:0]        product_high12;
  logic [15:0]        product_low12;
  logic               product_sticky12;
  logic [15:0]        trans12, red12, green12, blue12;
  logic [15:0]        weight13, trans13, red13, green13, blue13;
  logic               cutoff13;
  logic [23:0]        rgb13;
  logic [63:0]        write_word14;
  logic               write14;
  logic               drain_touched;

  logic [63:0] read_word;

  // pick the lowest free pixel
  logic [PIX-1:0] done_current;
  logic [PIX-1:0] remaining;
  logic [PIX-1:0] busy;
  logic [PIX-1:0] candidates;
  logic [PIX-1:0] pick;
  logic [PIXW-1:0] pick_index;
  logic take_pixel;
  logic take_marker;
  logic finish_gauss;

  assign done_current = gauss_half ? done_half1 : done_half0;
  assign remaining = gauss_mask & ~issued & ~done_current;

  // a pixel issued in the last five cycles is still ahead of its write
  always_comb begin
    busy = '0;
    for (int stage = 1; stage <= 5; stage++) begin
      if (stage_valid[stage] && !stage_marker[stage])
        busy[stage_pixel[stage]] = 1'b1;
    end
  end

  assign candidates = remaining & ~busy;
  assign pick = candidates & (~candidates + 1'b1);

  always_comb begin
    pick_index = '0;
    for (int pixel = 0; pixel < PIX; pixel++) begin
      if (pick[pixel])
        pick_index = pick_index | PIXW'(pixel);
    end
  end

  assign take_pixel = gauss_valid && !gauss_end && (candidates != '0);
  assign take_marker = gauss_valid && gauss_end;

  // the last pixel goes now if at most one remains and it is free; this keeps the pick off the advance path
  assign finish_gauss = gauss_valid && (gauss_end || ((remaining & (remaining - 1'b1)) == '0 && (remaining & busy) == '0));
  assign gauss_advance = finish_gauss && !stall;

  // stages up to the read hold while the drain steals the read port
  clock_gate issue_gate (
    .clk         (clk),
    .enable      (rst || !stall),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      issued <= '0;
    end else if (finish_gauss) begin
      issued <= '0;
    end else if (take_pixel) begin
      issued <= issued | pick;
    end
  end

  always_ff @(posedge issue_clk) begin
    offset_x1 <= slot_dx0;
    offset_y1 <= slot_dy0;
  end

  // stage 1: pixel offsets
  logic [3:0] column1;
  logic [3:0] row1;
  logic signed [18:0] sum_x1, sum_y1;

  assign offset_slot = stage_slot[1];
  assign column1 = pixel_column(stage_pixel[1]);
  assign row1 = stage_pixel[1][PIXW-1:ROW_WORDS_W];
  assign sum_x1 = 19'($signed(offset_x1)) + 19'({column1, 4'b0});
  assign sum_y1 = 19'($signed(offset_y1)) + 19'({row1, 4'b0});

  always_ff @(posedge issue_clk) begin
    offset_x2 <= saturate_offset(32'(sum_x1));
    offset_y2 <= saturate_offset(32'(sum_y1));
    shear_k2 <= slot_k;
    scale_d2 <= slot_sd;
  end

  // stage 2: shear and vertical scale, in two partial products each
  logic signed [29:0] shear_low_full2;
  logic [14:0] offset_y_flip2;
  logic [25:0] scale_y_low_full2;

  assign shear_low_full2 = shear_k2 * $signed({1'b0, offset_y2[7:0]});
  assign offset_y_flip2 = offset_y2[14:0] ^ {15{offset_y2[15]}};
  assign scale_y_low_full2 = scale_d2 * offset_y_flip2[7:0] + 26'(offset_y2[15] ? scale_d2 : 18'd0);

  always_ff @(posedge issue_clk) begin
    offset_x3 <= offset_x2;
    shear_high3 <= shear_k2 * $signed(offset_y2[15:8]);
    shear_low3 <= shear_low_full2[28:8];
    scale_y_high3 <= scale_d2 * offset_y_flip2[14:8];
    scale_y_low3 <= scale_y_low_full2[25:8];
  end

  // stage 3: sheared offset and vertical term
  logic signed [29:0] shear_sum3;
  logic [25:0] scaled_y_full3;

  assign shear_sum3 = 30'(shear_high3) + 30'(shear_low3) + (30'(offset_x3) <<< 6);
  assign scaled_y_full3 = 26'(scale_y_high3) + 26'(scale_y_low3);
  assign scale_slot = stage_slot[3];

  always_ff @(posedge issue_clk) begin
    sheared4 <= saturate_sheared(32'($signed(shear_sum3[29:2])));
    scaled_y4 <= limit_term(scaled_y_full3);
    scale_a4 <= slot_sa;
  end

  // stage 4: horizontal scale, in two partial products
  logic [18:0] sheared_flip4;
  logic [25:0] scale_x_low_full4;

  assign sheared_flip4 = sheared4[18:0] ^ {19{sheared4[19]}};
  assign scale_x_low_full4 = scale_a4 * sheared_flip4[7:0] + 26'(sheared4[19] ? scale_a4 : 18'd0);

  always_ff @(posedge issue_clk) begin
    scale_x_high5 <= scale_a4 * sheared_flip4[18:8];
    scale_x_low5 <= scale_x_low_full4[25:8];
    scaled_y5 <= scaled_y4;
  end

  // stage 5: horizontal term
  logic [29:0] scaled_x_full5;

  assign scaled_x_full5 = 30'(scale_x_high5) + 30'(scale_x_low5);

  always_ff @(posedge issue_clk) begin
    scaled_x6 <= limit_term(scaled_x_full5[29:4]);
    scaled_y6 <= scaled_y5;
  end

  // stage 6: quadratic
  logic [28:0] square_sum6;

  assign square_sum6 = scaled_x6 * scaled_x6 + scaled_y6 * scaled_y6;

  always_ff @(posedge issue_clk) begin
    quadratic7 <= square_sum6[28:14];
  end

  // stage 7: base-2 exponent and exponential
  logic [26:0] exponent_product7;
  logic [4:0] exponent_int7;
  logic [15:0] table_value7;

  assign exponent_product7 = quadratic7 * 12'd2955;
  assign exponent_int7 = exponent_product7[26:22];
  assign opacity_slot = stage_slot[7];

  eng_exp2_table exp2_table (
    .index (exponent_product7[21:14]),
    .value (table_value7)
  );

  always_ff @(posedge issue_clk) begin
    falloff8 <= exponent_int7[4] ? 16'd0 : table_value7 >> exponent_int7[3:0];
    opacity8 <= slot_op;
  end

  // stage 8: opacity product
  always_ff @(posedge issue_clk) begin
    opacity_product9 <= opacity8 * falloff8;
  end

  // stage 9: alpha, floor and clamp, touched and done lookup
  logic [31:0] alpha_product9;
  logic [15:0] alpha9;
  logic blend9;
  logic touched9;
  logic done9;
  logic read9;
  logic fresh9;

  assign alpha_product9 = {opacity_product9, 8'b0} + 32'(opacity_product9);
  assign alpha9 = (alpha_product9[31:16] > 16'd64880) ? 16'd64880 : alpha_product9[31:16];
  assign touched9 = stage_half[9] ? touched_half1[stage_pixel[9]] : touched_half0[stage_pixel[9]];
  assign done9 = stage_half[9] ? done_half1[stage_pixel[9]] : done_half0[stage_pixel[9]];
  assign blend9 = stage_valid[9] && !stage_marker[9] && (alpha_product9[31:16] >= 16'd257) && !done9;
  assign read9 = blend9 && touched9;
  assign fresh9 = blend9 && !touched9;

  always_ff @(posedge issue_clk) begin
    read10 <= read9;
    alpha10 <= alpha9;
  end

  // stage 10: accumulator read, shared with the drain
  logic blend_read10;

  assign blend_read10 = stage_valid[10] && read10;
  assign stall = drain_request && drain_steal && blend_read10;
  assign drain_grant = drain_request && (!blend_read10 || drain_steal);

  sram_tp_acc #(.DEPTH(2 * PIX)) accumulator (
    .clk   (clk),
    .re    (blend_read10 || drain_grant),
    .raddr (drain_grant ? drain_address : {stage_half[10], stage_pixel[10]}),
    .rdata (read_word),
    .we    (write14),
    .waddr ({stage_half[14], stage_pixel[14]}),
    .wdata (write_word14)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_word_valid <= 1'b0;
    end else begin
      drain_word_valid <= drain_grant;
    end
    alpha11 <= alpha10;
    fresh11 <= !read10;
    drain_touched <= drain_address[AW-1] ? touched_half1[drain_address[PIXW-1:0]]
                                         : touched_half0[drain_address[PIXW-1:0]];
  end

  assign drain_word = drain_touched ? read_word : FRESH_WORD;

  // stage 11: read data times alpha, in two partial products
  logic [15:0] trans11, red11, green11, blue11;
  logic [23:0] product_low11;

  assign {blue11, green11, red11, trans11} = fresh11 ? FRESH_WORD : read_word;
  assign product_low11 = trans11 * alpha11[7:0];

  always_ff @(posedge clk) begin
    product_high12 <= trans11 * alpha11[15:8];
    product_low12 <= product_low11[23:8];
    product_sticky12 <= product_low11[7:0] != 8'd0;
    trans12 <= trans11;
    red12 <= red11;
    green12 <= green11;
    blue12 <= blue11;
  end

  // stage 12: weight, new transmittance and cutoff
  logic [24:0] product_sum12;
  logic [24:0] remaining_full12;
  logic [15:0] remaining12;

  assign product_sum12 = 25'(product_high12) + 25'(product_low12);
  assign remaining_full12 = {1'b0, trans12, 8'b0} - 25'(product_high12) - 25'(product_low12) - 25'(product_sticky12);
  assign remaining12 = remaining_full12[23:8];
  assign color_slot = stage_slot[12];

  always_ff @(posedge clk) begin
    weight13 <= product_sum12[23:8];
    trans13 <= remaining12;
    cutoff13 <= remaining12 <= 16'd6;
    red13 <= red12;
    green13 <= green12;
    blue13 <= blue12;
    rgb13 <= slot_rgb;
  end

  // stage 13: color sums
  always_ff @(posedge clk) begin
    if (rst) begin
      write14 <= 1'b0;
    end else begin
      write14 <= stage_valid[13] && !stage_marker[13] && !cutoff13;
    end
    write_word14 <= {add_color(weight13, rgb13[23:16], blue13),
                     add_color(weight13, rgb13[15:8], green13),
                     add_color(weight13, rgb13[7:0], red13),
                     trans13};
  end

  // stage 14: accumulator write
  assign tile_end = stage_valid[14] && stage_marker[14];

  // common fields down the stages
  always_ff @(posedge issue_clk) begin
    if (rst) begin
      for (int stage = 1; stage <= READ_STAGE; stage++)
        issue_valid[stage] <= 1'b0;
    end else begin
      issue_valid[1] <= take_pixel || take_marker;
      for (int stage = 2; stage < READ_STAGE; stage++)
        issue_valid[stage] <= issue_valid[stage-1];
      issue_valid[READ_STAGE] <= blend9 || (stage_valid[9] && stage_marker[9]);
    end
    issue_marker[1] <= take_marker;
    issue_pixel[1] <= pick_index;
    issue_half[1] <= gauss_half;
    issue_slot[1] <= gauss_slot;
    for (int stage = 2; stage <= READ_STAGE; stage++) begin
      issue_marker[stage] <= issue_marker[stage-1];
      issue_pixel[stage] <= issue_pixel[stage-1];
      issue_half[stage] <= issue_half[stage-1];
      issue_slot[stage] <= issue_slot[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = READ_STAGE + 1; stage <= STAGES; stage++)
        loop_valid[stage] <= 1'b0;
    end else begin
      loop_valid[READ_STAGE+1] <= stage_valid[READ_STAGE] && !stall;
      for (int stage = READ_STAGE + 2; stage <= STAGES; stage++)
        loop_valid[stage] <= loop_valid[stage-1];
    end
    for (int stage = READ_STAGE + 1; stage <= STAGES; stage++) begin
      loop_marker[stage] <= stage_marker[stage-1];
      loop_pixel[stage] <= stage_pixel[stage-1];
      loop_half[stage] <= stage_half[stage-1];
      if (stage <= SLOT_LAST)
        loop_slot[stage] <= stage_slot[stage-1];
    end
  end

  // window slots still read by a stage
  always_comb begin
    slot_busy = '0;
    for (int stage = 1; stage <= SLOT_LAST; stage++) begin
      if (stage_valid[stage] && !stage_marker[stage])
        slot_busy[stage_slot[stage]] = 1'b1;
    end
  end

  // touched and done bits
  always_ff @(posedge clk) begin
    if (rst) begin
      touched_half0 <= '0;
      touched_half1 <= '0;
      done_half0 <= '0;
      done_half1 <= '0;
    end else begin
      if (clear_valid && !clear_half) begin
        touched_half0 <= '0;
        done_half0 <= '0;
      end
      if (clear_valid && clear_half) begin
        touched_half1 <= '0;
        done_half1 <= '0;
      end
      if (fresh9 && !stall) begin
        if (stage_half[9])
          touched_half1[stage_pixel[9]] <= 1'b1;
        else
          touched_half0[stage_pixel[9]] <= 1'b1;
      end
      if (stage_valid[13] && !stage_marker[13] && cutoff13) begin
        if (stage_half[13])
          done_half1[stage_pixel[13]] <= 1'b1;
        else
          done_half0[stage_pixel[13]] <= 1'b1;
      end
    end
  end

  // a drain read must never meet a blend of the same word
  logic drain_meets_blend;

  always_comb begin
    drain_meets_blend = 1'b0;
    for (int stage = 1; stage <= STAGES; stage++) begin
      if (stage_valid[stage] && !stage_marker[stage] && {stage_half[stage], stage_pixel[stage]} == drain_address)
        drain_meets_blend = 1'b1;
    end
  end

  // The check waits for the first reset, because until the reset reaches the lane, rst and every
  // flop hold power-up values.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    if (reset_seen && !rst && drain_grant)
      assert (!drain_meets_blend)
        else $error("lane %0d: drain read of word %0d while a blend of it is in flight", LANE, drain_address);
  end

endmodule
