module rast_drain_skid (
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

  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [2:0]   fill;
  logic [2:0]   fill_next;
  logic [1:0]   write_ptr_next;
  logic [3:0]   slot_open;
  logic         ready_before;
  logic [275:0] slot_data [4];

  assign write_ptr_next = write_ptr + 2'(drn_valid);
  assign fill_next = fill + 3'(drn_valid) - 3'(pop);

  // the free slot at the write pointer takes the bus every cycle and is kept
  // only when a beat was valid, so the slot enables come from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      fill <= 3'd0;
      slot_open <= 4'b0001;
      drn_ready <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      write_ptr <= write_ptr_next;
      if (pop)
        read_ptr <= read_ptr + 2'd1;
      fill <= fill_next;
      slot_open <= fill_next[2] ? 4'b0000 : 4'b0001 << write_ptr_next;
      // a beat reaches the slots two cycles after the engine sees ready, so
      // ready is kept only while the beats that may still come fit
      drn_ready <= 4'(fill_next) + 4'(drn_ready) + 4'(ready_before) <= 4'd3;
      ready_before <= drn_ready;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic         slot_clk;
    logic [275:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_open[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= {drn_last, drn_addr, drn_data};
    end

    assign slot_data[slot] = stored;
  end

  assign head_valid = fill != 3'd0;
  assign head = slot_data[read_ptr];

endmodule
