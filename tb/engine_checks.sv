// root of a coverage row: the exact integer square root of the value that
// the row unit took in the cycle before, whenever the row is live
module check_row_root (
  input  logic        clk,
  input  logic [15:0] n_top,
  input  logic [7:0]  root,
  input  logic        root_live
);

  logic [15:0] value;
  bit          primed = 0;

  always_ff @(posedge clk) begin
    value <= n_top;
    primed <= 1;
  end

  always_ff @(posedge clk) begin
    if (primed && root_live) begin
      exact_root: assert (int'(root) * int'(root) <= int'(value) && (int'(root) + 1) * (int'(root) + 1) > int'(value))
      else
        bench_pkg::error($sformatf("%m: root %0d is not the integer square root of %0d", root, value));
    end
  end

endmodule

// a lane stage that reads a window slot keeps that slot busy
module check_lane_slots (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] valid,
  input  logic [3:0] marker,
  input  logic [3:0] [1:0] slot,
  input  logic [3:0] slot_busy
);

  localparam int READ_STAGES [4] = '{1, 3, 7, 12};

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!rst && valid[port] && !marker[port]) begin
        held: assert (slot_busy[slot[port]])
        else
          bench_pkg::error($sformatf("%m: stage %0d reads slot %0d, which the lane does not hold", READ_STAGES[port],
                                     slot[port]));
      end
    end
  end

endmodule

// a lane's pointer moves past every leading entry that has nothing for the
// lane, up to four entries, in the step that leaves its current one
module check_xbar_skip #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [2:0]            window_head,
  input  logic [2:0]            window_count,
  input  logic [3:0][LANES-1:0] slot_eligible,
  input  logic [LANES-1:0][2:0] lane_pointer,
  input  logic [LANES-1:0]      lane_advance
);

  function automatic bit held(input logic [2:0] position);
    return 3'(position - window_head) < window_count;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [2:0] pointer;
    logic       leaving;
    logic [2:0] landing;

    assign pointer = lane_pointer[lane];
    assign leaving = held(pointer) && (!slot_eligible[pointer[1:0]][lane] || lane_advance[lane]);

    always_comb begin
      landing = pointer + 3'd4;
      for (int ahead = 3; ahead >= 1; ahead--) begin
        if (!held(pointer + 3'(ahead)) || slot_eligible[2'(pointer + 3'(ahead))][lane])
          landing = pointer + 3'(ahead);
      end
    end

    logic       left;
    logic       kept;
    logic [2:0] from;
    logic [2:0] expected;

    always_ff @(posedge clk) begin
      left <= !rst && leaving;
      kept <= !rst && !leaving;
      from <= pointer;
      expected <= landing;
      if (!rst && left) begin
        lands: assert (pointer == expected)
        else
          bench_pkg::error($sformatf("%m: lane %0d left entry %0d for %0d, not %0d", lane, from, pointer, expected));
      end
      if (!rst && kept) begin
        stays: assert (pointer == from)
        else
          bench_pkg::error($sformatf("%m: lane %0d moved from entry %0d while it still holds it", lane, from));
      end
    end
  end

endmodule

bind eng_cov_row check_row_root row_root_check (
  .clk       (clk),
  .n_top     (n_top),
  .root      (root),
  .root_live (root_live)
);

bind eng_lane check_lane_slots lane_slot_check (
  .clk       (clk),
  .rst       (rst),
  .valid     ({stage_valid[12], stage_valid[7], stage_valid[3], stage_valid[1]}),
  .marker    ({stage_marker[12], stage_marker[7], stage_marker[3], stage_marker[1]}),
  .slot      ({color_slot, opacity_slot, scale_slot, offset_slot}),
  .slot_busy (slot_busy)
);

bind eng_xbar check_xbar_skip #(.LANES(LANES)) xbar_skip_check (
  .clk           (clk),
  .rst           (rst),
  .window_head   (window_head),
  .window_count  (window_count),
  .slot_eligible (slot_eligible),
  .lane_pointer  (lane_pointer),
  .lane_advance  (lane_advance)
);
