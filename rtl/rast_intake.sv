module rast_intake (
  input  logic            clk,
  input  logic            rst,
  input  logic            port_rst,
  input  logic            scan_en,
  input  logic            gl_valid,
  input  logic [1:0]      gl_kind,
  input  logic [127:0]    gl_data,
  output logic            gl_credit,
  input  logic            enable,
  output logic            param_write,
  output logic            param_half,
  output logic [8:0]      param_index,
  output logic [127:0]    param_data,
  output logic            list_write,
  output logic            list_parity,
  output logic [7:0]      list_addr,
  output logic [31:0]     list_data,
  output logic [1:0]      batch_closed,
  output logic [1:0][9:0] batch_records,
  output logic [1:0][8:0] batch_words,
  output logic [1:0]      batch_dropped,
  input  logic [1:0]      batch_release,
  output logic            record_overflow,
  output logic            list_overflow,
  output logic            no_credit,
  output logic            busy
);

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_BODY = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  // input registers
  logic         in_valid;
  logic [1:0]   in_kind;
  logic [127:0] in_data;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= gl_valid;
  end

  always_ff @(posedge clk) begin
    in_kind <= gl_kind;
    in_data <= gl_data;
  end

  // fifo
  logic [3:0]   write_ptr;
  logic [3:0]   read_ptr;
  logic [4:0]   fill;
  logic         full;
  logic         push;
  logic         pop;
  logic [129:0] row_data [16];
  logic [129:0] head;
  logic [1:0]   head_kind;

  assign full = fill[4];
  assign push = in_valid && !full;
  assign no_credit = in_valid && full;

  for (genvar row = 0; row < 16; row++) begin : g_row
    logic         row_clk;
    logic [129:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == 4'(row)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      entry <= {in_kind, in_data};
    end

    assign row_data[row] = entry;
  end

  assign head = row_data[read_ptr];
  assign head_kind = head[129:128];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      fill <= 5'd0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 4'd1;
      if (pop)
        read_ptr <= read_ptr + 4'd1;
      fill <= fill + 5'(push) - 5'(pop);
    end
  end

  // batch admission at the fifo head
  logic pop_open;
  logic pop_parity;
  logic hold;
  logic stage_ready;

  assign hold = !pop_open && (!enable || batch_closed[pop_parity]);
  assign pop = fill != 5'd0 && !hold && stage_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_open <= 1'b0;
      pop_parity <= 1'b0;
    end else if (pop) begin
      pop_open <= head_kind != KIND_END;
      if (head_kind == KIND_END)
        pop_parity <= !pop_parity;
    end
  end

  // credits: 16 granted after reset, then one per beat taken from the fifo
  logic [4:0] credits_owed;

  always_ff @(posedge clk) begin
    if (rst)
      credits_owed <= 5'd16;
    else
      credits_owed <= credits_owed - 5'(credits_owed != 5'd0) + 5'(pop);
  end

  // the port reset clears gl_credit two cycles before the intake's own reset
  always_ff @(posedge clk) begin
    if (port_rst || rst)
      gl_credit <= 1'b0;
    else
      gl_credit <= credits_owed != 5'd0;
  end

  // beat stage
  logic         stage_valid;
  logic [1:0]   stage_kind;
  logic [127:0] stage_data;
  logic         stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_kind <= head_kind;
    stage_data <= head[127:0];
  end

  // batch and list state; the words that the next body beat needs and the
  // words still free are kept in registers, off the fifo pop path
  logic       write_parity;
  logic [9:0] record_count;
  logic [8:0] word_count;
  logic [8:0] words_free;
  logic [8:0] entries_left;
  logic       in_part;
  logic [2:0] part_words;
  logic [1:0] word_index;
  logic [7:0] header_addr;
  logic [6:0] header_column;
  logic [6:0] header_row;
  logic [8:0] header_count;
  logic       header_continued;
  logic       header_dropped;

  logic        premature;
  logic [3:0]  beat_entries;
  logic [8:0]  entries_next;
  logic        body_fits;
  logic        last_word;
  logic        finish;
  logic        list_append;
  logic [31:0] header_word;
  logic [31:0] patched_header;

  assign premature = in_part && stage_kind != KIND_BODY;
  assign beat_entries = entries_left > 9'd8 ? 4'd8 : entries_left[3:0];
  assign body_fits = words_free >= 9'(part_words);
  assign last_word = 3'(word_index) == part_words - 3'd1;
  assign header_word = {3'd0, stage_data[28], 3'd0, stage_data[24:16], 1'b0, stage_data[14:8], 1'b0, stage_data[6:0]};

  // a part cut short keeps only the entries stored, so the list stays walkable
  assign patched_header = {3'd0, header_continued, 3'd0, header_count - entries_left, 1'b0, header_row, 1'b0,
                           header_column};

  always_comb begin
    finish = 1'b0;
    param_write = 1'b0;
    list_write = 1'b0;
    list_append = 1'b0;
    list_addr = word_count[7:0];
    list_data = stage_data[32 * word_index +: 32];
    record_overflow = 1'b0;
    list_overflow = 1'b0;
    entries_next = entries_left;
    if (stage_valid) begin
      if (premature) begin
        list_write = 1'b1;
        list_addr = header_addr;
        list_data = patched_header;
        entries_next = 9'd0;
      end else begin
        case (stage_kind)
          KIND_RECORD: begin
            finish = 1'b1;
            param_write = !record_count[9];
            record_overflow = record_count[9];
          end
          KIND_HEADER: begin
            finish = 1'b1;
            list_write = words_free != 9'd0;
            list_append = words_free != 9'd0;
            list_data = header_word;
            list_overflow = words_free == 9'd0;
            if (words_free != 9'd0)
              entries_next = stage_data[24:16];
          end
          KIND_BODY: begin
            if (!in_part) begin
              finish = 1'b1;
              list_overflow = 1'b1;
            end else if (word_index == 2'd0 && !body_fits) begin
              finish = 1'b1;
              list_overflow = 1'b1;
              list_write = 1'b1;
              list_addr = header_addr;
              list_data = patched_header;
              entries_next = 9'd0;
            end else begin
              finish = last_word;
              list_write = 1'b1;
              list_append = 1'b1;
              if (last_word)
                entries_next = entries_left - 9'(beat_entries);
            end
          end
          default: begin
            finish = 1'b1;
          end
        endcase
      end
    end
  end

  assign stage_ready = !stage_valid || finish;
  assign param_half = write_parity;
  assign param_index = record_count[8:0];
  assign param_data = stage_data;
  assign list_parity = write_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      write_parity <= 1'b0;
      record_count <= 10'd0;
      word_count <= 9'd0;
      words_free <= 9'd256;
      entries_left <= 9'd0;
      in_part <= 1'b0;
      part_words <= 3'd0;
      word_index <= 2'd0;
      header_dropped <= 1'b0;
      batch_closed <= 2'b00;
    end else begin
      if (stage_ready)
        stage_valid <= pop;
      batch_closed <= batch_closed & ~batch_release;
      entries_left <= entries_next;
      in_part <= entries_next != 9'd0;
      part_words <= entries_next > 9'd8 ? 3'd4 : 3'((entries_next[3:0] + 4'd1) >> 1);
      if (list_append) begin
        word_count <= word_count + 9'd1;
        words_free <= words_free - 9'd1;
      end
      if (stage_valid && !premature) begin
        case (stage_kind)
          KIND_RECORD: begin
            if (!record_count[9])
              record_count <= record_count + 10'd1;
          end
          KIND_HEADER: begin
            if (words_free == 9'd0)
              header_dropped <= 1'b1;
          end
          KIND_BODY: begin
            if (in_part && (word_index != 2'd0 || body_fits))
              word_index <= last_word ? 2'd0 : word_index + 2'd1;
          end
          KIND_END: begin
            batch_closed[write_parity] <= 1'b1;
            write_parity <= !write_parity;
            record_count <= 10'd0;
            word_count <= 9'd0;
            words_free <= 9'd256;
            header_dropped <= 1'b0;
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && stage_kind == KIND_HEADER && !premature && words_free != 9'd0) begin
      header_addr <= word_count[7:0];
      header_column <= stage_data[6:0];
      header_row <= stage_data[14:8];
      header_count <= stage_data[24:16];
      header_continued <= stage_data[28];
    end
    if (stage_valid && stage_kind == KIND_END && !premature) begin
      batch_records[write_parity] <= record_count;
      batch_words[write_parity] <= word_count;
      batch_dropped[write_parity] <= header_dropped;
    end
  end

  assign busy = in_valid || fill != 5'd0 || stage_valid || pop_open || batch_closed != 2'b00;

endmodule
