module rast_drain_merge (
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

  // two-entry buffer; whether the slot at the write pointer is free is kept
  // in a register, so a move never waits on the pop of the same cycle
  logic         write_ptr;
  logic         read_ptr;
  logic [1:0]   slot_full;
  logic [1:0]   slot_full_next;
  logic         write_ptr_next;
  logic [1:0]   slot_open;
  logic [275:0] slot_data [2];

  assign move = in_valid[pick] && slot_open != 2'b00;
  assign in_pop = move ? 2'b01 << pick : 2'b00;
  assign write_ptr_next = write_ptr ^ move;
  assign locked_next = move ? !source[275] : locked;
  assign last_served_next = move && source[275] ? pick : last_served;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_full_next[slot] = (slot_full[slot] && !(out_pop && read_ptr == 1'(slot)))
                             || (move && write_ptr == 1'(slot));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      last_served <= 1'b1;
      pick <= 1'b0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      slot_full <= 2'b00;
      slot_open <= 2'b01;
    end else begin
      locked <= locked_next;
      last_served <= last_served_next;
      if (!locked_next) begin
        if (in_valid == 2'b11)
          pick <= !last_served_next;
        else if (in_valid != 2'b00)
          pick <= in_valid[1];
      end
      write_ptr <= write_ptr_next;
      if (out_pop)
        read_ptr <= !read_ptr;
      slot_full <= slot_full_next;
      for (int slot = 0; slot < 2; slot++) begin
        slot_open[slot] <= write_ptr_next == 1'(slot) && !slot_full_next[slot];
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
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

    assign slot_data[slot] = stored;
  end

  assign out_valid = slot_full != 2'b00;
  assign out_head = slot_data[read_ptr];

endmodule
