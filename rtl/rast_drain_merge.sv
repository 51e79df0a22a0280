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

  // Two-entry queue of a head and a tail register. The head drives out_head
  // directly, so that each of the 276 bits leaves the merge on one wire to
  // the final stage. Whether the queue has room is kept in a register, so a
  // move never waits on the pop of the same cycle.
  logic [1:0] count;
  logic [1:0] count_next;
  logic       room;
  logic       head_enable;
  logic       tail_enable;

  assign move = in_valid[pick] && room;
  assign in_pop = move ? 2'b01 << pick : 2'b00;
  assign locked_next = move ? !source[275] : locked;
  assign last_served_next = move && source[275] ? pick : last_served;
  assign count_next = count + 2'(move) - 2'(out_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      last_served <= 1'b1;
      pick <= 1'b0;
      count <= 2'd0;
      room <= 1'b1;
    end else begin
      locked <= locked_next;
      last_served <= last_served_next;
      if (!locked_next) begin
        if (in_valid == 2'b11)
          pick <= !last_served_next;
        else if (in_valid != 2'b00)
          pick <= in_valid[1];
      end
      count <= count_next;
      room <= count_next != 2'd2;
    end
  end

  // An empty head and a tail behind a single entry load the source in every
  // cycle; what they take without a move is never read.
  assign head_enable = count == 2'd0 || out_pop;
  assign tail_enable = count == 2'd1;

  logic         head_clk;
  logic         tail_clk;
  logic [275:0] head;
  logic [275:0] tail;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_enable),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= count == 2'd2 ? tail : source;
  end

  always_ff @(posedge tail_clk) begin
    tail <= source;
  end

  assign out_valid = count != 2'd0;
  assign out_head = head;

endmodule
