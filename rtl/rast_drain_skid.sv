module rast_drain_skid #(
  parameter int DEPTH = 3,
  localparam int BODY = DEPTH - 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         drn_valid,
  input  logic [18:0]  drn_addr,
  input  logic [255:0] drn_data,
  input  logic         drn_last,
  output logic         drn_ready,
  output logic         head_valid,
  output logic [275:0] head,
  input  logic         pop
);

  // A head register, which drives the merge on one wire a bit, and DEPTH - 1
  // slots behind it. A beat into an empty skid, or into a skid whose
  // only beat leaves, goes straight to the head. As in the merge, the body's
  // fill is a thermometer code and its pointers are one-hot.
  logic [2:0]      fill;
  logic [2:0]      fill_next;
  logic            ready_before;
  logic            to_head;
  logic            body_push;
  logic            body_pop;
  logic [BODY-1:0] filled;
  logic [BODY-1:0] filled_next;
  logic [BODY-1:0] write_at;
  logic [BODY-1:0] write_at_next;
  logic [BODY-1:0] read_at;
  logic [BODY-1:0] slot_open;
  logic [275:0]    beat;

  assign beat = {drn_last, drn_addr, drn_data};
  assign fill_next = fill + 3'(drn_valid) - 3'(pop);
  assign to_head = !head_valid || (!filled[0] && pop);
  assign body_push = drn_valid && !to_head;
  assign body_pop = pop && filled[0];
  assign write_at_next = body_push ? {write_at[BODY-2:0], write_at[BODY-1]} : write_at;

  always_comb begin
    case ({body_push, body_pop})
      2'b10: filled_next = {filled[BODY-2:0], 1'b1};
      2'b01: filled_next = {1'b0, filled[BODY-1:1]};
      default: filled_next = filled;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 3'd0;
      head_valid <= 1'b0;
      filled <= '0;
      write_at <= BODY'(1);
      read_at <= BODY'(1);
      slot_open <= BODY'(1);
      drn_ready <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      fill <= fill_next;
      head_valid <= drn_valid || (head_valid && !(pop && !filled[0]));
      filled <= filled_next;
      write_at <= write_at_next;
      if (body_pop)
        read_at <= {read_at[BODY-2:0], read_at[BODY-1]};
      // the free slot at the write pointer takes the bus every cycle and is
      // kept only by a push, so the slot enables come from registers
      slot_open <= filled_next[BODY-1] ? '0 : write_at_next;
      // a beat reaches the skid two cycles after the engine sees ready, so
      // ready is kept only while the beats that may still come fit
      drn_ready <= 4'(fill_next) + 4'(drn_ready) + 4'(ready_before) <= 4'(DEPTH - 1);
      ready_before <= drn_ready;
    end
  end

  logic                   head_clk;
  logic [275:0]           body_out;
  logic [BODY-1:0][275:0] body;

  always_comb begin
    body_out = '0;
    for (int slot = 0; slot < BODY; slot++)
      body_out |= read_at[slot] ? body[slot] : '0;
  end

  // an empty head takes the bus every cycle; what it takes without a beat is
  // never read
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (!head_valid || pop),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= filled[0] ? body_out : beat;
  end

  for (genvar slot = 0; slot < BODY; slot++) begin : g_slot
    logic         slot_clk;
    logic [275:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_open[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= beat;
    end

    assign body[slot] = stored;
  end

endmodule
