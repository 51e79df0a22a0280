module rast_dispatch (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic [1:0]      batch_closed,
  input  logic [1:0][9:0] batch_records,
  input  logic [1:0][8:0] batch_words,
  input  logic [1:0]      batch_dropped,
  output logic [1:0]      batch_release,
  output logic            list_read,
  output logic            list_parity,
  output logic [7:0]      list_addr,
  input  logic            list_valid,
  input  logic [31:0]     list_word,
  output logic            param_read,
  output logic            param_half,
  output logic [8:0]      param_index,
  input  logic [127:0]    param_record,
  output logic [3:0]      rec_valid,
  output logic [1:0]      rec_kind,
  output logic [127:0]    rec_data,
  input  logic [3:0]      rec_credit,
  input  logic [3:0]      tile_done,
  input  logic [3:0]      tile_full,
  output logic            bad_entry,
  output logic            tile_limit,
  output logic            batch_done,
  output logic [31:0]     batches,
  output logic            busy
);

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    HEADER,
    LOOKUP,
    PICK,
    START,
    ENTRY,
    FINISH,
    DROP,
    DROP_END,
    CLOSE,
    DONE
  } state_t;

  state_t state;

  // batch in progress
  logic       batch_parity;
  logic [9:0] record_total;
  logic [8:0] word_total;
  logic       close_pending;

  // list word fetch, at most four words fetched and not yet walked
  logic [8:0] fetch_addr;
  logic [2:0] reserved;
  logic       fetching;
  logic       word_pop;
  logic       fetch_done;

  assign fetching = state != IDLE && state != DONE;
  assign list_read = fetching && fetch_addr != word_total && reserved != 3'd4;
  assign list_parity = batch_parity;
  assign list_addr = fetch_addr[7:0];
  assign fetch_done = fetch_addr == word_total && reserved == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_addr <= 9'd0;
      reserved <= 3'd0;
    end else begin
      if (state == IDLE)
        fetch_addr <= 9'd0;
      else if (list_read)
        fetch_addr <= fetch_addr + 9'd1;
      reserved <= reserved + 3'(list_read) - 3'(word_pop);
    end
  end

  // word queue; entry checks are made as a word arrives
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_fill;
  logic [33:0] queue_data [4];
  logic        low_bad;
  logic        high_bad;
  logic [31:0] word;
  logic        word_low_bad;
  logic        word_high_bad;

  assign low_bad = list_word[15:9] != 7'd0 || 10'(list_word[8:0]) >= record_total;
  assign high_bad = list_word[31:25] != 7'd0 || 10'(list_word[24:16]) >= record_total;

  for (genvar slot = 0; slot < 4; slot++) begin : g_queue
    logic        slot_clk;
    logic [33:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (list_valid && queue_write == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= {high_bad, low_bad, list_word};
    end

    assign queue_data[slot] = stored;
  end

  assign {word_high_bad, word_low_bad, word} = queue_data[queue_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_fill <= 3'd0;
    end else begin
      if (list_valid)
        queue_write <= queue_write + 2'd1;
      if (word_pop)
        queue_read <= queue_read + 2'd1;
      queue_fill <= queue_fill + 3'(list_valid) - 3'(word_pop);
    end
  end

  // open tiles: two slots per engine, slot s belongs to engine s/2
  logic [7:0]      slot_valid;
  logic [7:0][6:0] slot_column;
  logic [7:0][6:0] slot_row;
  logic [7:0]      slot_full;
  logic [7:0]      slot_match;

  // part in progress
  logic [6:0] part_column;
  logic [6:0] part_row;
  logic [8:0] part_count;
  logic       part_continued;
  logic [1:0] part_engine;
  logic       part_later;
  logic [2:0] part_slot;
  logic       part_full;
  logic [8:0] entries_left;
  logic       entry_high;
  logic [3:0] start_pending;
  logic       armed;

  // engines
  logic [3:0][3:0] credits;
  logic [3:0][1:0] outstanding;
  logic [1:0]      next_engine;

  // engine choice for a new tile: the next free one in round-robin order
  logic [3:0] engine_free;
  logic       free_found;
  logic [1:0] free_engine;

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      engine_free[engine] = !outstanding[engine][1];
    end
    free_found = 1'b0;
    free_engine = next_engine;
    for (int step = 3; step >= 0; step--) begin
      if (engine_free[2'(next_engine + 2'(step))]) begin
        free_found = 1'b1;
        free_engine = next_engine + 2'(step);
      end
    end
  end

  logic       hit;
  logic [2:0] hit_slot;
  logic       drop;
  logic [2:0] close_slot;

  always_comb begin
    hit = slot_match != 8'd0;
    hit_slot = 3'd0;
    close_slot = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (slot_match[slot])
        hit_slot = 3'(slot);
      if (slot_valid[slot])
        close_slot = 3'(slot);
    end
  end

  // with every slot holding an open tile, no engine can take a new tile
  // before a later part arrives, so a new tile's part is dropped
  assign drop = !hit && slot_valid == 8'hff;
  assign tile_limit = state == PICK && drop;

  // after a batch that lost a list header, every open tile is closed
  state_t part_next;

  assign part_next = !fetch_done ? HEADER : close_pending ? CLOSE : DONE;

  // entry walk
  logic [15:0] entry;
  logic        entry_bad;
  logic        credit_ok;
  logic        skip;
  logic        entry_take;

  assign entry = entry_high ? word[31:16] : word[15:0];
  assign entry_bad = entry_high ? word_high_bad : word_low_bad;
  assign credit_ok = credits[part_engine] != 4'd0;
  assign skip = part_full || (armed && tile_full[part_engine]);
  assign entry_take = queue_fill != 3'd0 && (state == DROP || (state == ENTRY && (entry_bad || skip || credit_ok)));

  // beat issue
  logic        issue;
  logic [1:0]  issue_kind;
  logic [16:0] issue_payload;

  always_comb begin
    issue = 1'b0;
    issue_kind = KIND_RECORD;
    issue_payload = 17'd0;
    word_pop = 1'b0;
    case (state)
      HEADER: begin
        word_pop = queue_fill != 3'd0;
      end
      START: begin
        issue = credit_ok;
        issue_kind = KIND_START;
        issue_payload = {part_later, 1'b0, part_row, 1'b0, part_column};
      end
      ENTRY: begin
        issue = entry_take && !entry_bad && !skip;
        word_pop = entry_take && (entry_high || entries_left == 9'd1);
      end
      DROP: begin
        word_pop = entry_take && (entry_high || entries_left == 9'd1);
      end
      FINISH: begin
        issue = credit_ok;
        issue_kind = KIND_END;
        issue_payload = {16'd0, !part_continued};
      end
      default: begin
      end
    endcase
  end

  assign param_read = issue && issue_kind == KIND_RECORD;
  assign param_half = batch_parity;
  assign param_index = entry[8:0];
  assign bad_entry = entry_take && entry_bad;

  // walk
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      batch_parity <= 1'b0;
      next_engine <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (batch_closed[batch_parity])
            state <= batch_words[batch_parity] == 9'd0 ? DONE : HEADER;
        end
        HEADER: begin
          if (queue_fill != 3'd0)
            state <= LOOKUP;
        end
        LOOKUP: begin
          state <= PICK;
        end
        PICK: begin
          if (hit) begin
            state <= START;
          end else if (drop) begin
            state <= part_count == 9'd0 ? part_next : DROP;
          end else if (free_found) begin
            state <= START;
            next_engine <= free_engine + 2'd1;
          end
        end
        START: begin
          if (credit_ok)
            state <= part_count == 9'd0 ? FINISH : ENTRY;
        end
        ENTRY: begin
          if (entry_take && entries_left == 9'd1)
            state <= FINISH;
        end
        FINISH: begin
          if (credit_ok)
            state <= part_next;
        end
        DROP: begin
          if (entry_take && entries_left == 9'd1)
            state <= DROP_END;
        end
        DROP_END: begin
          state <= part_next;
        end
        CLOSE: begin
          state <= slot_valid == 8'd0 ? DONE : START;
        end
        default: begin
          state <= IDLE;
          batch_parity <= !batch_parity;
        end
      endcase
    end
  end

  // the header fields load through a clock gate, which keeps their
  // multiplexers off the header decode that also times the word pop; a
  // close-out loads them from the open tile as a later part without entries
  logic header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (state == HEADER || state == CLOSE),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (state == CLOSE) begin
      part_column <= slot_column[close_slot];
      part_row <= slot_row[close_slot];
      part_count <= 9'd0;
      part_continued <= 1'b0;
    end else begin
      part_column <= word[6:0];
      part_row <= word[14:8];
      part_count <= word[24:16];
      part_continued <= word[28];
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      record_total <= batch_records[batch_parity];
      word_total <= batch_words[batch_parity];
      close_pending <= batch_dropped[batch_parity];
    end
    if (state == LOOKUP) begin
      for (int slot = 0; slot < 8; slot++) begin
        slot_match[slot] <= slot_valid[slot] && slot_column[slot] == part_column && slot_row[slot] == part_row;
      end
    end
    if (state == PICK) begin
      part_later <= hit;
      part_slot <= hit_slot;
      part_engine <= hit ? hit_slot[2:1] : free_engine;
    end else if (state == CLOSE) begin
      part_later <= 1'b1;
      part_slot <= close_slot;
      part_engine <= close_slot[2:1];
    end
    if (state == PICK || state == START)
      entries_left <= part_count;
    else if (entry_take)
      entries_left <= entries_left - 9'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || state == PICK || state == START)
      entry_high <= 1'b0;
    else if (entry_take)
      entry_high <= !entry_high;
  end

  // done-tile skipping: stat_full is trusted once the part start has left
  // the engine's queue and the engine has shown the new part as not full
  always_ff @(posedge clk) begin
    if (state == PICK) begin
      part_full <= hit && slot_full[hit_slot];
    end else if (state == ENTRY && skip) begin
      part_full <= 1'b1;
    end
    if (state == START) begin
      start_pending <= 4'd9 - credits[part_engine] - 4'(rec_credit[part_engine]);
      armed <= 1'b0;
    end else begin
      if (start_pending != 4'd0)
        start_pending <= start_pending - 4'(rec_credit[part_engine]);
      if (start_pending == 4'd0 && !tile_full[part_engine])
        armed <= 1'b1;
    end
  end

  // open tile slots
  logic [2:0] new_slot;

  assign new_slot = {part_engine, slot_valid[{part_engine, 1'b0}]};

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 8'd0;
    end else if (state == FINISH && credit_ok) begin
      if (part_later)
        slot_valid[part_slot] <= part_continued;
      else if (part_continued)
        slot_valid[new_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FINISH && credit_ok) begin
      if (part_later) begin
        slot_full[part_slot] <= part_full;
      end else if (part_continued) begin
        slot_column[new_slot] <= part_column;
        slot_row[new_slot] <= part_row;
        slot_full[new_slot] <= part_full;
      end
    end
  end

  // credits and tiles outstanding per engine
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int engine = 0; engine < 4; engine++) begin
        credits[engine] <= 4'd8;
        outstanding[engine] <= 2'd0;
      end
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        credits[engine] <= credits[engine] - 4'(issue && part_engine == 2'(engine)) + 4'(rec_credit[engine]);
        outstanding[engine] <= outstanding[engine]
                               + 2'(state == START && credit_ok && !part_later && part_engine == 2'(engine))
                               - 2'(tile_done[engine]);
      end
    end
  end

  assign batch_release = state == DONE ? 2'b01 << batch_parity : 2'b00;
  assign batch_done = state == DONE;

  rast_event_count u_batches (
    .clk       (clk),
    .rst       (rst),
    .increment (batch_done),
    .count     (batches)
  );

  // issue pipeline, aligned with the parameter buffer's read latency
  logic [2:0]       pipe_valid;
  logic [2:0][1:0]  pipe_engine;
  logic [2:0][1:0]  pipe_kind;
  logic [2:0][16:0] pipe_payload;
  logic             output_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= 3'd0;
      rec_valid <= 4'd0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], issue};
      rec_valid <= pipe_valid[2] ? 4'b0001 << pipe_engine[2] : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    pipe_engine <= {pipe_engine[1:0], part_engine};
    pipe_kind <= {pipe_kind[1:0], issue_kind};
    pipe_payload <= {pipe_payload[1:0], issue_payload};
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pipe_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rec_kind <= pipe_kind[2];
    rec_data <= pipe_kind[2] == KIND_RECORD ? param_record : {111'd0, pipe_payload[2]};
  end

  assign busy = state != IDLE || batch_closed != 2'b00;

endmodule
