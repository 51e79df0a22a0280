module rast_drain_merge #(
  parameter int DEPTH = 18,
  localparam int BODY = DEPTH - 1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [1:0]        in_valid,
  input  logic [1:0][275:0] in_head,
  output logic [1:0]        in_pop,
  output logic              out_valid,
  output logic [275:0]      out_head,
  input  logic              out_pop
);

  // tile grant: the chosen input keeps the grant until its last beat has
  // moved. Between tiles the pick follows the valid inputs a cycle late, so
  // that the select of the 276-bit source is a register.
  logic         locked;
  logic         locked_next;
  logic         last_served;
  logic         last_served_next;
  logic         pick;
  logic         move;
  logic [275:0] source;

  assign source = in_head[pick];

  // Queue of a head register and a body of DEPTH - 1 slots. The head drives
  // out_head directly, so that each of the 276 bits leaves the merge on one
  // wire to the final stage. The queue holds the next tile of the column
  // while the other column's tile is on the port: an engine drains half a
  // beat a cycle, so a tile leaves at one beat a cycle only when half of it
  // is ahead. With exactly half a tile here, an engine held by a full queue
  // restarts its drain too late to keep up, which at two Gaussians a pixel
  // stalled the drains and slowed the engines to 41 port cycles a tile, so
  // the queue holds two beats more. The body's fill is a thermometer code and its pointers are one-hot, so the
  // slot enables, the room flag and the head's select are registers that
  // take no count arithmetic.
  logic            head_valid;
  logic            head_valid_next;
  logic [BODY-1:0] filled;
  logic [BODY-1:0] filled_next;
  logic            room;
  logic            to_head;
  logic            body_push;
  logic            body_pop;
  logic [BODY-1:0] write_at;
  logic [BODY-1:0] write_at_next;
  logic [BODY-1:0] read_at;
  logic [BODY-1:0] slot_open;

  assign move = in_valid[pick] && room;
  assign in_pop = move ? 2'b01 << pick : 2'b00;
  assign locked_next = move ? !source[275] : locked;
  assign last_served_next = move && source[275] ? pick : last_served;
  assign to_head = !head_valid || (!filled[0] && out_pop);
  assign body_push = move && !to_head;
  assign body_pop = out_pop && filled[0];
  assign head_valid_next = move || (head_valid && !(out_pop && !filled[0]));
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
      locked <= 1'b0;
      last_served <= 1'b1;
      pick <= 1'b0;
      head_valid <= 1'b0;
      filled <= '0;
      room <= 1'b1;
      write_at <= BODY'(1);
      read_at <= BODY'(1);
      slot_open <= BODY'(1);
    end else begin
      locked <= locked_next;
      last_served <= last_served_next;
      if (!locked_next) begin
        if (in_valid == 2'b11)
          pick <= !last_served_next;
        else if (in_valid != 2'b00)
          pick <= in_valid[1];
      end
      head_valid <= head_valid_next;
      filled <= filled_next;
      room <= !filled_next[BODY-1];
      write_at <= write_at_next;
      if (body_pop)
        read_at <= {read_at[BODY-2:0], read_at[BODY-1]};
      // the free body slot at the write pointer takes the source in every
      // cycle and is kept only by a push, so the slot enables are registers
      slot_open <= filled_next[BODY-1] ? '0 : write_at_next;
    end
  end

  logic               head_clk;
  logic [275:0]       head;
  logic [275:0]       body_out;
  logic [BODY-1:0][275:0] body;

  always_comb begin
    body_out = '0;
    for (int slot = 0; slot < BODY; slot++)
      body_out |= read_at[slot] ? body[slot] : '0;
  end

  // An empty head loads the source in every cycle; what it takes without a
  // move is never read.
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (!head_valid || out_pop),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= filled[0] ? body_out : source;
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
      stored <= source;
    end

    assign body[slot] = stored;
  end

  assign out_valid = head_valid;
  assign out_head = head;

endmodule
