module eng_inq (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [1:0]   beat_kind,
  input  logic [111:0] beat_data,

  output logic         head_valid,
  output logic         head_record,
  output logic         head_start,
  output logic         head_end,
  output logic [111:0] head_data,
  output logic [6:0]   head_tile_x,
  output logic [6:0]   head_tile_y,
  output logic         head_later,
  output logic         head_last,
  input  logic         head_pop,

  output logic         credit,
  output logic         start_pending,
  output logic         busy
);

  // the sender holds eight credits, so the queue never overflows
  logic [7:0]   entry_valid;
  logic [1:0]   entry_kind [8];
  logic [111:0] entry_data [8];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [7:0]   entry_start;

  always_ff @(posedge clk)
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      entry_valid <= 8'd0;
    end
    else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 3'd1;
        entry_valid[write_pointer] <= 1'b1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 3'd1;
        entry_valid[read_pointer] <= 1'b0;
      end
    end

  for (genvar i = 0; i < 8; i++) begin : entries
    logic         clk_entry;
    logic [1:0]   kind_stored;
    logic [111:0] data_stored;

    clock_gate gate_entry (
      .clk         (clk),
      .enable      (beat_valid && write_pointer == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      kind_stored <= beat_kind;
      data_stored <= beat_data;
    end

    assign entry_kind[i] = kind_stored;
    assign entry_data[i] = data_stored;

    assign entry_start[i] = entry_valid[i] && entry_kind[i] == 2'd1;
  end

  // head decode
  logic [1:0] kind;

  assign kind = entry_kind[read_pointer];
  assign head_valid = entry_valid[read_pointer];
  assign head_data = entry_data[read_pointer];
  assign head_record = kind == 2'd0;
  assign head_start = kind == 2'd1;
  assign head_end = kind == 2'd2;
  assign head_tile_x = head_data[6:0];
  assign head_tile_y = head_data[14:8];
  assign head_later = head_data[16];
  assign head_last = head_data[0];

  assign credit = head_valid && head_pop;
  assign start_pending = entry_start != 8'd0 || (beat_valid && beat_kind == 2'd1);
  assign busy = entry_valid != 8'd0;

endmodule
