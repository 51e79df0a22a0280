module eng_xbar #(
  parameter int LANES = 8,
  localparam int PIX = 256 / LANES
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic [2:0]                      window_head,
  input  logic [2:0]                      window_count,
  input  logic [3:0]                      slot_end,
  input  logic [3:0]                      slot_half,
  input  logic [3:0][LANES-1:0]           slot_eligible,
  input  logic [3:0][LANES-1:0][PIX-1:0]  slot_mask,
  input  logic [3:0][17:0]                slot_dx0,
  input  logic [3:0][17:0]                slot_dy0,
  input  logic [3:0][20:0]                slot_k,
  input  logic [3:0][17:0]                slot_sa,
  input  logic [3:0][17:0]                slot_sd,
  input  logic [3:0][7:0]                 slot_op,
  input  logic [3:0][23:0]                slot_rgb,

  output logic [LANES-1:0][2:0]           lane_pointer,
  output logic [LANES-1:0]                lane_valid,
  output logic [LANES-1:0]                lane_end,
  output logic [LANES-1:0]                lane_half,
  output logic [LANES-1:0][1:0]           lane_slot,
  output logic [LANES-1:0][PIX-1:0]       lane_mask,
  input  logic [LANES-1:0]                lane_advance,

  input  logic [LANES-1:0][1:0]           lane_offset_slot,
  output logic [LANES-1:0][17:0]          lane_dx0,
  output logic [LANES-1:0][17:0]          lane_dy0,
  output logic [LANES-1:0][20:0]          lane_k,
  output logic [LANES-1:0][17:0]          lane_sd,
  input  logic [LANES-1:0][1:0]           lane_scale_slot,
  output logic [LANES-1:0][17:0]          lane_sa,
  input  logic [LANES-1:0][1:0]           lane_opacity_slot,
  output logic [LANES-1:0][7:0]           lane_op,
  input  logic [LANES-1:0][1:0]           lane_color_slot,
  output logic [LANES-1:0][23:0]          lane_rgb
);

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [2:0] pointer;
    logic [3:0] filled;
    logic [3:0] eligible;
    logic [3:0] stop;
    logic [2:0] next_pointer;
    logic skip;

    // window entries at the pointer and the three after it
    for (genvar ahead = 0; ahead < 4; ahead++) begin : ahead_slots
      logic [2:0] position;
      logic [2:0] distance;

      assign position = pointer + 3'(ahead);
      assign distance = position - window_head;
      assign filled[ahead] = distance < window_count;
      assign eligible[ahead] = slot_eligible[position[1:0]][lane];
      assign stop[ahead] = !filled[ahead] || eligible[ahead];
    end

    // skip entries that hold no pixel for this lane
    always_comb begin
      if (stop[1])
        next_pointer = pointer + 3'd1;
      else if (stop[2])
        next_pointer = pointer + 3'd2;
      else if (stop[3])
        next_pointer = pointer + 3'd3;
      else
        next_pointer = pointer + 3'd4;
    end

    assign skip = filled[0] && !eligible[0];

    always_ff @(posedge clk) begin
      if (rst)
        pointer <= 3'd0;
      else if (skip || (lane_valid[lane] && lane_advance[lane]))
        pointer <= next_pointer;
    end

    assign lane_pointer[lane] = pointer;
    assign lane_valid[lane] = filled[0] && eligible[0];
    assign lane_end[lane] = slot_end[pointer[1:0]];
    assign lane_half[lane] = slot_half[pointer[1:0]];
    assign lane_slot[lane] = pointer[1:0];
    assign lane_mask[lane] = slot_mask[pointer[1:0]][lane];

    // payload multiplexers of the lane's stages
    assign lane_dx0[lane] = slot_dx0[pointer[1:0]];
    assign lane_dy0[lane] = slot_dy0[pointer[1:0]];
    assign lane_k[lane] = slot_k[lane_offset_slot[lane]];
    assign lane_sd[lane] = slot_sd[lane_offset_slot[lane]];
    assign lane_sa[lane] = slot_sa[lane_scale_slot[lane]];
    assign lane_op[lane] = slot_op[lane_opacity_slot[lane]];
    assign lane_rgb[lane] = slot_rgb[lane_color_slot[lane]];
  end

endmodule
