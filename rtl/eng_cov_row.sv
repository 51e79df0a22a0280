module eng_cov_row #(
  parameter int ROW = 0
) (
  input  logic               clk,
  input  logic [1:0]         phase,
  input  logic signed [36:0] front_sd_dy,
  input  logic [17:0]        front_sd,
  input  logic [13:0]        front_w_clamped,
  input  logic [4:0]         front_low_rows,
  input  logic [4:0]         front_high_row,
  input  logic [14:0]        qmax,
  input  logic [4:0]         reciprocal_shift,
  input  logic [9:0]         reciprocal,
  input  logic signed [37:0] back_shear,
  input  logic signed [20:0] back_k,
  input  logic signed [26:0] back_center_low,
  input  logic signed [26:0] back_center_high,
  input  logic [4:0]         back_first_saturated,
  input  logic [4:0]         back_saturated,
  output logic [15:0]        row_mask
);

  logic [3:0] y;

  assign y = {phase, 2'(ROW)};

  // w of the row, and whether its dy saturates below or above; a negative product
  // gives floor((|sd_dy| - 1) / 256), one below the lane's w when |sd_dy| is a
  // multiple of 256, which only widens the row
  logic signed [36:0] sd_dy;
  logic [28:0]        sd_dy_floor;
  logic               dy_low_next;
  logic               dy_high_next;
  logic [13:0]        w_next;
  logic [13:0]        w;
  logic               w_dy_low;
  logic               w_dy_high;

  if (ROW == 3) begin : front_three
    assign sd_dy = front_sd_dy + 37'($signed({1'b0, front_sd, 5'd0})) + 37'($signed({1'b0, front_sd, 4'd0}));
  end
  else begin : front_shift
    assign sd_dy = front_sd_dy + 37'($signed({1'b0, front_sd, 4'd0} * ROW));
  end

  assign sd_dy_floor = sd_dy[36] ? ~sd_dy[36:8] : sd_dy[36:8];
  assign dy_low_next = {1'b0, y} < front_low_rows;
  assign dy_high_next = {1'b0, y} >= front_high_row;

  always_comb begin
    if (dy_low_next || dy_high_next)
      w_next = front_w_clamped;
    else if (sd_dy_floor > 29'd16383)
      w_next = 14'd16383;
    else
      w_next = sd_dy_floor[13:0];
  end

  always_ff @(posedge clk) begin
    w <= w_next;
    w_dy_low <= dy_low_next;
    w_dy_high <= dy_high_next;
  end

  // n = (QMAX + 1) * 2^14 - 1 - w^2, the largest v^2 that still blends
  logic [27:0]        w_square;
  logic signed [29:0] n_next;
  logic [28:0]        n;
  logic               n_live;
  logic               n_dy_low;
  logic               n_dy_high;

  assign w_square = w * w;
  assign n_next = $signed({1'b0, qmax, 14'h3fff}) - $signed({2'b00, w_square});

  always_ff @(posedge clk) begin
    n <= n_next[28:0];
    n_live <= !n_next[29];
    n_dy_low <= w_dy_low;
    n_dy_high <= w_dy_high;
  end

  // isqrt(n) + 1 rounded up to eight significant bits, (isqrt(n >> 2e) + 1) << e,
  // in two steps of five and three iterations
  logic [2:0]  scale;
  logic [15:0] n_top;
  logic [8:0]  first_remainder;
  logic [10:0] first_shifted;
  logic [11:0] first_difference;
  logic [4:0]  first_root;
  logic [8:0]  root_remainder;
  logic [4:0]  root_first;
  logic [5:0]  root_pairs;
  logic [4:0]  u_shift;
  logic        root_live;
  logic        root_dy_low;
  logic        root_dy_high;

  always_comb begin
    if (n[28])
      scale = 3'd7;
    else if (n[27:26] != 2'd0)
      scale = 3'd6;
    else if (n[25:24] != 2'd0)
      scale = 3'd5;
    else if (n[23:22] != 2'd0)
      scale = 3'd4;
    else if (n[21:20] != 2'd0)
      scale = 3'd3;
    else if (n[19:18] != 2'd0)
      scale = 3'd2;
    else if (n[17:16] != 2'd0)
      scale = 3'd1;
    else
      scale = 3'd0;
  end

  assign n_top = 16'(n >> {scale, 1'b0});

  always_comb begin
    first_remainder = 9'd0;
    first_root = 5'd0;
    for (int i = 7; i >= 3; i--) begin
      first_shifted = {first_remainder, n_top[2*i +: 2]};
      first_difference = {1'b0, first_shifted} - {5'd0, first_root, 2'b01};
      if (first_difference[11]) begin
        first_remainder = first_shifted[8:0];
        first_root = {first_root[3:0], 1'b0};
      end
      else begin
        first_remainder = first_difference[8:0];
        first_root = {first_root[3:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    root_remainder <= first_remainder;
    root_first <= first_root;
    root_pairs <= n_top[5:0];
    u_shift <= reciprocal_shift - 5'(scale);
    root_live <= n_live;
    root_dy_low <= n_dy_low;
    root_dy_high <= n_dy_high;
  end

  // largest |u| of the row before its shift: (root + 1) * Q * 16, with Q * 2^(l - 4) >= 2^22 / SA.
  // The rounding of the root and of Q only widens the row, by at most 1.4% of its
  // half width plus one code of u (1/256 px).
  logic [8:0]  last_remainder;
  logic [10:0] last_shifted;
  logic [11:0] last_difference;
  logic [7:0]  root;
  logic [17:0] u_product;
  logic [4:0]  u_product_shift;
  logic        u_live;
  logic        u_dy_low;
  logic        u_dy_high;

  always_comb begin
    last_remainder = root_remainder;
    root = {3'd0, root_first};
    for (int i = 2; i >= 0; i--) begin
      last_shifted = {last_remainder, root_pairs[2*i +: 2]};
      last_difference = {1'b0, last_shifted} - {2'b00, root, 2'b01};
      if (last_difference[11]) begin
        last_remainder = last_shifted[8:0];
        root = {root[6:0], 1'b0};
      end
      else begin
        last_remainder = last_difference[8:0];
        root = {root[6:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    u_product <= 18'(root * reciprocal) + 18'(reciprocal);
    u_product_shift <= u_shift;
    u_live <= root_live;
    u_dy_low <= root_dy_low;
    u_dy_high <= root_dy_high;
  end

  // center of the row in Q.8: 16 * dx0 + floor(K * dy / 2^10)
  logic signed [37:0] shear;
  logic signed [26:0] center;
  logic [21:0]        u_wide;
  logic [18:0]        u_max;
  logic               u_full;

  if (ROW == 3) begin : back_three
    assign shear = back_shear + 38'($signed({back_k, 5'd0})) + 38'($signed({back_k, 4'd0}));
  end
  else begin : back_shift
    assign shear = back_shear + 38'($signed({back_k, 4'd0}) * ROW);
  end

  always_comb begin
    if (u_dy_low)
      center = back_center_low;
    else if (u_dy_high)
      center = back_center_high;
    else
      center = 27'(shear >>> 10);
  end

  assign u_wide = {u_product, 4'd0} >> u_product_shift;
  assign u_full = u_wide >= 22'd524287;
  assign u_max = u_wide[18:0];

  // pixel range: -U <= 256x + center <= U; pixels whose dx saturates sit next to the last
  // unsaturated one, so they follow it
  logic signed [27:0] above;
  logic signed [27:0] below;
  logic [4:0]         first_x_line;
  logic [4:0]         end_x_line;
  logic [4:0]         first_x_next;
  logic [4:0]         end_x_next;
  logic [4:0]         first_x;
  logic [4:0]         end_x;

  assign above = $signed({9'd0, u_max}) - 28'(center);
  assign below = $signed({9'd0, u_max}) + 28'(center);

  always_comb begin
    if (above < 0)
      end_x_line = 5'd0;
    else if (above >= 28'sd3840)
      end_x_line = 5'd16;
    else
      end_x_line = 5'(above[11:8]) + 5'd1;
    if (below >= 0)
      first_x_line = 5'd0;
    else if (below < -28'sd3840)
      first_x_line = 5'd16;
    else
      first_x_line = 5'd0 - 5'(below[12:8]);
  end

  always_comb begin
    end_x_next = end_x_line;
    first_x_next = first_x_line;
    if (u_full || end_x_line >= back_first_saturated)
      end_x_next = 5'd16;
    if (u_full || first_x_line <= back_saturated)
      first_x_next = 5'd0;
    if (!u_live)
      end_x_next = 5'd0;
  end

  always_ff @(posedge clk) begin
    first_x <= first_x_next;
    end_x <= end_x_next;
  end

  always_comb
    for (int x = 0; x < 16; x++)
      row_mask[x] = 5'(x) >= first_x && 5'(x) < end_x;

endmodule
