module eng_coverage (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic         head_record,
  input  logic         head_start,
  input  logic         head_end,
  input  logic [111:0] head_data,
  input  logic [6:0]   head_tile_x,
  input  logic [6:0]   head_tile_y,
  input  logic         head_later,
  input  logic         head_last,
  input  logic         start_pending,
  output logic         head_pop,

  input  logic [255:0] done_mask_0,
  input  logic [255:0] done_mask_1,
  input  logic [1:0]   half_drained,

  output logic         item_valid,
  input  logic         item_ready,
  output logic         item_kind,
  output logic         item_half,
  output logic         item_last,
  output logic [6:0]   item_tile_x,
  output logic [6:0]   item_tile_y,
  output logic [17:0]  item_dx0,
  output logic [17:0]  item_dy0,
  output logic [20:0]  item_k,
  output logic [17:0]  item_sa,
  output logic [17:0]  item_sd,
  output logic [7:0]   item_op,
  output logic [23:0]  item_rgb,
  output logic [255:0] item_mask,

  output logic         tile_full,
  output logic         busy
);

  // A Gaussian spends one slot of four cycles in each stage, and all stages
  // move on together at the end of phase 3. The iterative stages run their
  // steps in every phase; in phase 3 the result goes to the next stage. A
  // finished item is offered in phase 1, and the whole pipeline holds in
  // phase 1 until it is taken, because the next mask overwrites its rows.

  logic [1:0] phase;
  logic       advance;
  logic       boundary;

  assign advance = !(phase == 2'd1 && item_valid && !item_ready);
  assign boundary = advance && phase == 2'd3;

  always_ff @(posedge clk)
    if (rst)
      phase <= 2'd0;
    else if (advance)
      phase <= phase + 2'd1;

  logic clk_advance;
  logic clk_boundary;

  clock_gate gate_advance (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_advance)
  );

  clock_gate gate_boundary (
    .clk         (clk),
    .enable      (boundary),
    .test_enable (scan_en),
    .gated_clk   (clk_boundary)
  );

  // record fields
  logic        a_negative;
  logic [23:0] a_magnitude;
  logic        b_negative;
  logic [23:0] b_magnitude;
  logic        c_negative;
  logic [23:0] c_magnitude;
  logic        head_culled;

  eng_cov_fp16 decode_a (
    .half_float (head_data[47:32]),
    .negative   (a_negative),
    .magnitude  (a_magnitude)
  );

  eng_cov_fp16 decode_b (
    .half_float (head_data[63:48]),
    .negative   (b_negative),
    .magnitude  (b_magnitude)
  );

  eng_cov_fp16 decode_c (
    .half_float (head_data[79:64]),
    .negative   (c_negative),
    .magnitude  (c_magnitude)
  );

  // culled at once: A <= 0, C <= 0, and opacity codes 0 and 1, which never reach the alpha floor
  assign head_culled = a_negative || head_data[46:36] == 11'd0 ||
                       c_negative || head_data[78:68] == 11'd0 ||
                       head_data[87:81] == 7'd0;

  // part state and accumulator halves
  logic       part_open;
  logic       part_half;
  logic [1:0] half_claimed;
  logic [1:0] half_open;
  logic [6:0] half_tile_x [2];
  logic [6:0] half_tile_y [2];
  logic [1:0] half_full;
  logic [1:0] half_match;
  logic       continues;
  logic       start_half;
  logic       start_ready;

  always_comb
    for (int h = 0; h < 2; h++)
      half_match[h] = half_open[h] && half_tile_x[h] == head_tile_x && half_tile_y[h] == head_tile_y;

  assign continues = head_later && half_match != 2'b00;
  assign start_half = continues ? !half_match[0] : half_claimed[0];
  assign start_ready = continues || half_claimed != 2'b11;

  // intake
  logic take_start;
  logic take_record;
  logic take_end;
  logic drop;

  assign take_start = head_valid && head_start && start_ready;
  assign take_end = head_valid && head_end && boundary;
  assign take_record = head_valid && head_record && !head_culled && part_open && !half_full[part_half] && boundary;
  assign drop = head_valid && !head_start && !head_end &&
                (!head_record || head_culled || !part_open || half_full[part_half]);
  assign head_pop = take_start || take_end || take_record || drop;

  always_ff @(posedge clk)
    if (rst) begin
      part_open <= 1'b0;
      half_claimed <= 2'b00;
      half_open <= 2'b00;
    end
    else begin
      if (take_start) begin
        part_open <= 1'b1;
        if (!continues) begin
          half_claimed[start_half] <= 1'b1;
          half_open[start_half] <= 1'b1;
        end
      end
      if (take_end) begin
        part_open <= 1'b0;
        if (head_last)
          half_open[part_half] <= 1'b0;
      end
      for (int h = 0; h < 2; h++)
        if (half_drained[h])
          half_claimed[h] <= 1'b0;
    end

  always_ff @(posedge clk)
    if (take_start) begin
      part_half <= start_half;
      if (!continues) begin
        half_tile_x[start_half] <= head_tile_x;
        half_tile_y[start_half] <= head_tile_y;
      end
    end

  always_ff @(posedge clk) begin
    half_full[0] <= &done_mask_0;
    half_full[1] <= &done_mask_1;
  end

  assign tile_full = part_open && half_full[part_half] && !start_pending;

  // step functions

  // state {remainder[23:0], dividend and quotient[20:0]}: the dividend bits leave
  // at the top of the low field as the quotient bits enter at its bottom
  function automatic logic [44:0] divide_step(input logic [44:0] state, input logic [23:0] divisor);
    logic [24:0] shifted;
    logic [25:0] difference;
    shifted = state[44:20];
    difference = {1'b0, shifted} - {2'b00, divisor};
    if (difference[25])
      return {shifted[23:0], state[19:0], 1'b0};
    else
      return {difference[23:0], state[19:0], 1'b1};
  endfunction

  // state {remainder[18:0], root[17:0]}
  function automatic logic [36:0] root_step(input logic [36:0] state, input logic [1:0] pair);
    logic [20:0] shifted;
    logic [21:0] difference;
    shifted = {state[36:18], pair};
    difference = {1'b0, shifted} - {2'b00, state[17:0], 2'b01};
    if (difference[21])
      return {shifted[18:0], state[16:0], 1'b0};
    else
      return {difference[18:0], state[16:0], 1'b1};
  endfunction

  // the first twelve iterations: state {remainder[12:0], root[11:0]}
  function automatic logic [24:0] root_step_first(input logic [24:0] state, input logic [1:0] pair);
    logic [14:0] shifted;
    logic [15:0] difference;
    shifted = {state[24:12], pair};
    difference = {1'b0, shifted} - {2'b00, state[11:0], 2'b01};
    if (difference[15])
      return {shifted[12:0], state[10:0], 1'b0};
    else
      return {difference[12:0], state[10:0], 1'b1};
  endfunction

  // state {remainder[9:0], quotient[8:0]}; the dividend is all ones
  function automatic logic [18:0] reciprocal_step(input logic [18:0] state, input logic [9:0] divisor);
    logic [10:0] shifted;
    logic [11:0] difference;
    shifted = {state[18:9], 1'b1};
    difference = {1'b0, shifted} - {2'b00, divisor};
    if (difference[11])
      return {shifted[9:0], state[7:0], 1'b0};
    else
      return {difference[9:0], state[7:0], 1'b1};
  endfunction

  // stage 0: K division and SA root, iterations 0 to 11; B * K from the quotient bits
  logic        s0_valid;
  logic        s0_end;
  logic        s0_half;
  logic [7:0]  s0_op;
  logic [23:0] s0_rgb;
  logic [17:0] s0_dx0;
  logic [17:0] s0_dy0;
  logic [23:0] s0_a;
  logic [23:0] s0_b;
  logic        s0_b_negative;
  logic [23:0] s0_c;
  logic [44:0] s0_divide;
  logic [24:0] s0_root;
  logic [29:0] s0_product;
  logic [44:0] s0_divide_step;
  logic [24:0] s0_root_step;
  logic [32:0] s0_product_step;

  always_ff @(posedge clk)
    if (rst)
      s0_valid <= 1'b0;
    else if (boundary)
      s0_valid <= take_record || take_end;

  // a part end carries its last flag and tile in the color field
  always_ff @(posedge clk_boundary) begin
    s0_end <= head_end;
    s0_half <= part_half;
    s0_op <= head_data[87:80];
    s0_rgb <= head_end ? {9'd0, head_last, half_tile_y[part_half], half_tile_x[part_half]} : head_data[111:88];
    s0_dx0 <= {2'b00, half_tile_x[part_half], 8'd0} + 18'd16384 - {2'b00, head_data[15:0]};
    s0_dy0 <= {2'b00, half_tile_y[part_half], 8'd0} + 18'd16384 - {2'b00, head_data[31:16]};
    s0_a <= a_magnitude;
    s0_b <= b_magnitude;
    s0_b_negative <= b_negative;
    s0_c <= c_magnitude;
  end

  always_comb begin
    s0_divide_step = s0_divide;
    s0_root_step = s0_root;
    for (int j = 0; j < 3; j++) begin
      s0_divide_step = divide_step(s0_divide_step, s0_a);
      s0_root_step = root_step_first(s0_root_step, s0_a[23 - 2 * (3 * phase + j) -: 2]);
    end
  end

  // Horner steps on the three quotient bits of the previous cycle
  assign s0_product_step = {s0_product, 3'd0} + 33'(s0_b * s0_divide[2:0]);

  // B << 14 is divided into a 21-bit quotient whose top bit is zero unless K saturates
  always_ff @(posedge clk_advance)
    if (phase == 2'd3) begin
      s0_divide <= {7'd0, b_magnitude, 14'd0};
      s0_root <= 25'd0;
      s0_product <= 30'd0;
    end
    else begin
      s0_divide <= s0_divide_step;
      s0_root <= s0_root_step;
      s0_product <= s0_product_step[29:0];
    end

  // stage 1: K iterations 12 to 20, SA iterations 12 to 17, D
  logic        s1_valid;
  logic        s1_end;
  logic        s1_half;
  logic [7:0]  s1_op;
  logic [23:0] s1_rgb;
  logic [17:0] s1_dx0;
  logic [17:0] s1_dy0;
  logic [23:0] s1_a;
  logic [23:0] s1_b;
  logic        s1_b_negative;
  logic [23:0] s1_c;
  logic        s1_overflow;
  logic [44:0] s1_divide;
  logic [36:0] s1_root;
  logic [40:0] s1_product;
  logic [44:0] s1_divide_step;
  logic [36:0] s1_root_step;

  always_ff @(posedge clk)
    if (rst)
      s1_valid <= 1'b0;
    else if (boundary)
      s1_valid <= s0_valid;

  always_ff @(posedge clk_boundary) begin
    s1_end <= s0_end;
    s1_half <= s0_half;
    s1_op <= s0_op;
    s1_rgb <= s0_rgb;
    s1_dx0 <= s0_dx0;
    s1_dy0 <= s0_dy0;
    s1_a <= s0_a;
    s1_b <= s0_b;
    s1_b_negative <= s0_b_negative;
    s1_c <= s0_c;
    s1_overflow <= {6'd0, s0_b} >= {s0_a, 6'd0};
  end

  always_comb begin
    s1_divide_step = s1_divide;
    for (int j = 0; j < 3; j++)
      s1_divide_step = divide_step(s1_divide_step, s1_a);
  end

  always_comb begin
    s1_root_step = s1_root;
    for (int j = 0; j < 2; j++)
      s1_root_step = root_step(s1_root_step, 2'b00);
  end

  always_ff @(posedge clk_advance)
    if (phase == 2'd3) begin
      s1_divide <= s0_divide_step;
      s1_root <= {6'd0, s0_root_step[24:12], 6'd0, s0_root_step[11:0]};
      s1_product <= 41'(s0_product_step);
    end
    else begin
      s1_divide <= s1_divide_step;
      s1_root <= s1_root_step;
      s1_product <= 41'({s1_product, 3'd0} + 44'(s1_b * s1_divide[2:0]));
    end

  // stage 2: SD iterations 0 to 11, reciprocal of SA, SD * dy0 from the root bits
  logic               s2_valid;
  logic               s2_end;
  logic               s2_half;
  logic [7:0]         s2_op;
  logic [23:0]        s2_rgb;
  logic [17:0]        s2_dx0;
  logic [17:0]        s2_dy0;
  logic signed [20:0] s2_k;
  logic [17:0]        s2_sa;
  logic [9:0]         s2_sa_top;
  logic [3:0]         s2_sa_shift;
  logic [23:0]        s2_radicand;
  logic [24:0]        s2_root;
  logic [18:0]        s2_reciprocal;
  logic signed [27:0] s2_sd_dy;
  logic [19:0]        s1_k;
  logic [43:0]        s1_product_final;
  logic [29:0]        s1_bk_high;
  logic signed [30:0] s1_d;
  logic [3:0]         s1_leading_zeros;
  logic [9:0]         s1_sa_top;
  logic [18:0]        s1_reciprocal_step;
  logic [24:0]        s2_root_step;
  logic [18:0]        s2_reciprocal_step;
  logic signed [27:0] s2_sd_dy_step;

  // a saturated K is 2^20 - 1, whatever the quotient bits were
  assign s1_k = s1_overflow ? 20'hfffff : s1_divide[19:0];
  assign s1_product_final = {s1_product, 3'd0} + 44'(s1_b * s1_divide[2:0]);
  assign s1_bk_high = s1_overflow ? 30'(({s1_b, 20'd0} - {20'd0, s1_b}) >> 14) : s1_product_final[43:14];
  assign s1_d = $signed({7'd0, s1_c}) - $signed({1'b0, s1_bk_high});

  // SA >= 64, so at most eleven leading zeros
  always_comb begin
    s1_leading_zeros = 4'd11;
    for (int i = 6; i < 18; i++)
      if (s1_root[i])
        s1_leading_zeros = 4'(17 - i);
  end

  assign s1_sa_top = 10'((s1_root[17:0] << s1_leading_zeros) >> 8);

  // floor((2^18 - 1) / top) with the leading nine ones as the first remainder
  always_comb begin
    s1_reciprocal_step = {10'd511, 9'd0};
    for (int j = 0; j < 3; j++)
      s1_reciprocal_step = reciprocal_step(s1_reciprocal_step, s1_sa_top);
  end

  always_ff @(posedge clk)
    if (rst)
      s2_valid <= 1'b0;
    else if (boundary)
      s2_valid <= s1_valid && (s1_end || s1_d > 0);

  always_ff @(posedge clk_boundary) begin
    s2_end <= s1_end;
    s2_half <= s1_half;
    s2_op <= s1_op;
    s2_rgb <= s1_rgb;
    s2_dx0 <= s1_dx0;
    s2_dy0 <= s1_dy0;
    s2_k <= s1_b_negative ? -$signed({1'b0, s1_k}) : $signed({1'b0, s1_k});
    s2_sa <= s1_root[17:0];
    s2_sa_top <= s1_sa_top;
    s2_sa_shift <= s1_leading_zeros;
  end

  always_comb begin
    s2_root_step = s2_root;
    s2_reciprocal_step = s2_reciprocal;
    for (int j = 0; j < 3; j++) begin
      s2_root_step = root_step_first(s2_root_step, s2_radicand[23 - 2 * j -: 2]);
      s2_reciprocal_step = reciprocal_step(s2_reciprocal_step, s2_sa_top);
    end
  end

  assign s2_sd_dy_step = (s2_sd_dy <<< 3) + 28'($signed(s2_dy0) * $signed({1'b0, s2_root[2:0]}));

  always_ff @(posedge clk_advance)
    if (phase == 2'd3) begin
      s2_radicand <= s1_d[23:0];
      s2_root <= 25'd0;
      s2_reciprocal <= s1_reciprocal_step;
      s2_sd_dy <= 28'sd0;
    end
    else begin
      s2_radicand <= {s2_radicand[17:0], 6'd0};
      s2_root <= s2_root_step;
      s2_sd_dy <= s2_sd_dy_step;
      if (phase != 2'd2)
        s2_reciprocal <= s2_reciprocal_step;
    end

  // stage 3: SD iterations 12 to 17
  logic               s3_valid;
  logic               s3_end;
  logic               s3_half;
  logic [7:0]         s3_op;
  logic [23:0]        s3_rgb;
  logic [17:0]        s3_dx0;
  logic [17:0]        s3_dy0;
  logic signed [20:0] s3_k;
  logic [17:0]        s3_sa;
  logic [9:0]         s3_reciprocal;
  logic [4:0]         s3_reciprocal_shift;
  logic [36:0]        s3_root;
  logic signed [36:0] s3_sd_dy;
  logic [36:0]        s3_root_step;

  always_ff @(posedge clk)
    if (rst)
      s3_valid <= 1'b0;
    else if (boundary)
      s3_valid <= s2_valid;

  // Q = floor((2^18 - 1) / top) + 1 >= 2^18 / top, so Q * 2^(l - 4) >= 2^22 / SA
  always_ff @(posedge clk_boundary) begin
    s3_end <= s2_end;
    s3_half <= s2_half;
    s3_op <= s2_op;
    s3_rgb <= s2_rgb;
    s3_dx0 <= s2_dx0;
    s3_dy0 <= s2_dy0;
    s3_k <= s2_k;
    s3_sa <= s2_sa;
    s3_reciprocal <= 10'(s2_reciprocal[8:0]) + 10'd1;
    s3_reciprocal_shift <= 5'd18 - 5'(s2_sa_shift);
  end

  always_comb begin
    s3_root_step = s3_root;
    for (int j = 0; j < 3; j++)
      s3_root_step = root_step(s3_root_step, 2'b00);
  end

  always_ff @(posedge clk_advance)
    if (phase == 2'd3) begin
      s3_root <= {6'd0, s2_root_step[24:12], 6'd0, s2_root_step[11:0]};
      s3_sd_dy <= 37'(s2_sd_dy_step);
    end
    else begin
      if (phase != 2'd2)
        s3_root <= s3_root_step;
      s3_sd_dy <= (s3_sd_dy <<< 3) + 37'($signed(s3_dy0) * $signed({1'b0, s3_root[2:0]}));
    end

  // stage 4: rows enter the row units; K * dy0 in four steps
  logic               s4_valid;
  logic               s4_end;
  logic               s4_half;
  logic [7:0]         s4_op;
  logic [23:0]        s4_rgb;
  logic [17:0]        s4_dx0;
  logic [17:0]        s4_dy0;
  logic signed [17:0] s4_dx0_line;
  logic signed [20:0] s4_k;
  logic [17:0]        s4_sa;
  logic [17:0]        s4_sd;
  logic [9:0]         s4_reciprocal;
  logic [4:0]         s4_reciprocal_shift;
  logic [13:0]        s4_w_clamped;
  logic [4:0]         s4_low_rows;
  logic [4:0]         s4_high_row;
  logic [14:0]        s4_qmax;
  logic signed [36:0] s4_sd_dy;
  logic signed [37:0] s4_shear;
  logic [14:0]        s4_dy0_low;
  logic [14:0]        s3_qmax;
  logic [24:0]        s3_w_far;
  logic signed [18:0] s3_high_distance;
  logic signed [18:0] s3_low_distance;

  eng_qmax_table qmax_table (
    .opacity (s3_op),
    .qmax    (s3_qmax)
  );

  // floor(32767 * SD / 256) for rows whose dy saturates; the low byte of SD only borrows
  assign s3_w_far = {s3_root[17:0], 7'd0} - 25'(s3_root[17:8]) - 25'(s3_root[7:0] != 8'd0);

  // rows y < low_rows have dy below -32767, rows y >= high_row above 32767
  assign s3_high_distance = 19'sd32767 - 19'($signed(s3_dy0));
  assign s3_low_distance = 19'sd32767 + 19'($signed(s3_dy0));

  always_ff @(posedge clk)
    if (rst)
      s4_valid <= 1'b0;
    else if (boundary)
      s4_valid <= s3_valid;

  always_ff @(posedge clk_boundary) begin
    s4_end <= s3_end;
    s4_half <= s3_half;
    s4_op <= s3_op;
    s4_rgb <= s3_rgb;
    s4_dx0 <= s3_dx0;
    s4_dy0 <= s3_dy0;
    s4_k <= s3_k;
    s4_sa <= s3_sa;
    s4_sd <= s3_root[17:0];
    s4_reciprocal <= s3_reciprocal;
    s4_reciprocal_shift <= s3_reciprocal_shift;
    s4_w_clamped <= s3_w_far > 25'd16383 ? 14'd16383 : s3_w_far[13:0];
    s4_qmax <= s3_qmax;
    if (s3_high_distance < 0)
      s4_high_row <= 5'd0;
    else if (s3_high_distance >= 19'sd240)
      s4_high_row <= 5'd16;
    else
      s4_high_row <= 5'(s3_high_distance[7:4]) + 5'd1;
    if (s3_low_distance >= 0)
      s4_low_rows <= 5'd0;
    else if (s3_low_distance < -19'sd240)
      s4_low_rows <= 5'd16;
    else
      s4_low_rows <= 5'd0 - 5'(s3_low_distance[8:4]);
    // a tile whose every pixel saturates in dx behaves as one whose edge pixel sits at the limit
    if ($signed(s3_dx0) > 18'sd32767)
      s4_dx0_line <= 18'sd32767;
    else if ($signed(s3_dx0) < -18'sd33007)
      s4_dx0_line <= -18'sd33007;
    else
      s4_dx0_line <= $signed(s3_dx0);
  end

  always_ff @(posedge clk_advance)
    if (phase == 2'd3) begin
      s4_sd_dy <= s3_sd_dy;
      s4_shear <= 38'(s3_k * $signed({{2{s3_dy0[17]}}, s3_dy0[17:15]}));
      s4_dy0_low <= s3_dy0[14:0];
    end
    else begin
      s4_sd_dy <= s4_sd_dy + 37'($signed({1'b0, s4_sd, 6'd0}));
      s4_shear <= (s4_shear <<< 5) + 38'(s4_k * $signed({1'b0, s4_dy0_low[14:10]}));
      s4_dy0_low <= {s4_dy0_low[9:0], 5'd0};
    end

  // stage 5: rows leave the row units
  logic               s5_valid;
  logic               s5_end;
  logic               s5_half;
  logic [7:0]         s5_op;
  logic [23:0]        s5_rgb;
  logic [17:0]        s5_dx0;
  logic [17:0]        s5_dy0;
  logic signed [20:0] s5_k;
  logic [17:0]        s5_sa;
  logic [17:0]        s5_sd;
  logic [4:0]         s5_first_saturated;
  logic [4:0]         s5_saturated;
  logic signed [26:0] s5_center_low;
  logic signed [26:0] s5_center_high;
  logic signed [37:0] s5_shear;
  logic signed [35:0] s4_k_far;
  logic signed [35:0] s4_k_far_negative;
  logic signed [18:0] s4_high_distance;
  logic signed [18:0] s4_low_distance;

  assign s4_k_far = 36'($signed({s4_k, 15'd0})) - 36'(s4_k);
  assign s4_k_far_negative = 36'(s4_k) - 36'($signed({s4_k, 15'd0}));
  assign s4_high_distance = 19'sd32767 - 19'(s4_dx0_line);
  assign s4_low_distance = 19'sd32767 + 19'(s4_dx0_line);

  always_ff @(posedge clk)
    if (rst)
      s5_valid <= 1'b0;
    else if (boundary)
      s5_valid <= s4_valid;

  // pixels x >= first_saturated have dx above 32767, pixels x < saturated below -32767
  always_ff @(posedge clk_boundary) begin
    s5_end <= s4_end;
    s5_half <= s4_half;
    s5_op <= s4_op;
    s5_rgb <= s4_rgb;
    s5_dx0 <= s4_dx0;
    s5_dy0 <= s4_dy0;
    s5_k <= s4_k;
    s5_sa <= s4_sa;
    s5_sd <= s4_sd;
    s5_center_low <= 27'(s4_k_far_negative >>> 10) + 27'($signed({s4_dx0_line, 4'd0}));
    s5_center_high <= 27'(s4_k_far >>> 10) + 27'($signed({s4_dx0_line, 4'd0}));
    if (s4_high_distance >= 19'sd240)
      s5_first_saturated <= 5'd16;
    else
      s5_first_saturated <= 5'(s4_high_distance[7:4]) + 5'd1;
    if (s4_low_distance >= 0)
      s5_saturated <= 5'd0;
    else
      s5_saturated <= 5'd0 - 5'(s4_low_distance[8:4]);
  end

  always_ff @(posedge clk_advance)
    if (phase == 2'd3)
      s5_shear <= s4_shear + 38'($signed({s4_dx0_line, 14'd0}));
    else
      s5_shear <= s5_shear + 38'($signed({s5_k, 6'd0}));

  // row units; a row enters at phase p of stage 4 and leaves at phase p + 1 of
  // stage 5. Its steps in phases p + 1, p + 2 and p + 3 need QMAX, the shift
  // and the reciprocal, so these are copied from stage 4 one phase ahead.
  logic [3:0][15:0] row_masks;
  logic [14:0]      row_qmax;
  logic [9:0]       row_reciprocal;
  logic [4:0]       row_reciprocal_shift;

  always_ff @(posedge clk_advance) begin
    if (phase == 2'd0)
      row_qmax <= s4_qmax;
    if (phase == 2'd1)
      row_reciprocal_shift <= s4_reciprocal_shift;
    if (phase == 2'd2)
      row_reciprocal <= s4_reciprocal;
  end

  for (genvar r = 0; r < 4; r++) begin : rows
    eng_cov_row #(.ROW(r)) row_unit (
      .clk                  (clk_advance),
      .phase                (phase),
      .front_sd_dy          (s4_sd_dy),
      .front_sd             (s4_sd),
      .front_w_clamped      (s4_w_clamped),
      .front_low_rows       (s4_low_rows),
      .front_high_row       (s4_high_row),
      .qmax                 (row_qmax),
      .reciprocal_shift     (row_reciprocal_shift),
      .reciprocal           (row_reciprocal),
      .back_shear           (s5_shear),
      .back_k               (s5_k),
      .back_center_low      (s5_center_low),
      .back_center_high     (s5_center_high),
      .back_first_saturated (s5_first_saturated),
      .back_saturated       (s5_saturated),
      .row_mask             (row_masks[r])
    );
  end

  // rows 4g to 4g + 3 arrive in phase g + 1; the finished mask is the item's mask
  logic [255:0] mask_rows;

  for (genvar g = 0; g < 4; g++) begin : groups
    logic        clk_group;
    logic [63:0] rows_stored;

    clock_gate gate_group (
      .clk         (clk),
      .enable      (advance && phase == 2'(g + 1)),
      .test_enable (scan_en),
      .gated_clk   (clk_group)
    );

    always_ff @(posedge clk_group)
      rows_stored <= row_masks;

    assign mask_rows[64*g +: 64] = rows_stored;
  end

  // output
  logic               out_live;
  logic               out_end;
  logic               out_half;
  logic [7:0]         out_op;
  logic [23:0]        out_rgb;
  logic [17:0]        out_dx0;
  logic [17:0]        out_dy0;
  logic signed [20:0] out_k;
  logic [17:0]        out_sa;
  logic [17:0]        out_sd;
  logic [15:0]        subtile_mask;

  always_ff @(posedge clk)
    if (rst)
      out_live <= 1'b0;
    else if (boundary)
      out_live <= s5_valid;

  always_ff @(posedge clk_boundary) begin
    out_end <= s5_end;
    out_half <= s5_half;
    out_op <= s5_op;
    out_rgb <= s5_rgb;
    out_dx0 <= s5_dx0;
    out_dy0 <= s5_dy0;
    out_k <= s5_k;
    out_sa <= s5_sa;
    out_sd <= s5_sd;
  end

  assign item_mask = mask_rows & ~(out_half ? done_mask_1 : done_mask_0);

  always_comb
    for (int sy = 0; sy < 4; sy++)
      for (int sx = 0; sx < 4; sx++) begin
        subtile_mask[sy*4 + sx] = 1'b0;
        for (int y = 0; y < 4; y++)
          subtile_mask[sy*4 + sx] |= |item_mask[(sy*4 + y)*16 + sx*4 +: 4];
      end

  // a Gaussian with no open pixel is dropped here
  assign item_valid = phase == 2'd1 && out_live && (out_end || subtile_mask != 16'd0);
  assign item_kind = out_end;
  assign item_half = out_half;
  assign item_last = out_rgb[14];
  assign item_tile_x = out_rgb[6:0];
  assign item_tile_y = out_rgb[13:7];
  assign item_dx0 = out_dx0;
  assign item_dy0 = out_dy0;
  assign item_k = out_k;
  assign item_sa = out_sa;
  assign item_sd = out_sd;
  assign item_op = out_op;
  assign item_rgb = out_rgb;

  assign busy = s0_valid || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || out_live ||
                part_open || half_claimed != 2'b00;

endmodule
