module tb_link_sender #(
  parameter int BEATS_MAX = 16384
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         gl_valid,
  output logic [1:0]   gl_kind,
  output logic [127:0] gl_data,
  input  logic         gl_credit
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam int CREDITS = 16;
  localparam int RECORDS_PER_HALF = 512;
  localparam int LIST_WORDS = 256;
  localparam int OPEN_TILES = 8;

  logic [131:0] beats [0:BEATS_MAX];
  int beat_count = 0;

  int batch_count;
  int header_count;
  int tile_count;
  int entry_count;
  int record_count;
  logic [4:0] expected_errors;
  int tiles_through_batch [$];
  int batch_end_index [$];

  bit running = 0;
  int gap_percent = 0;
  int stop_at = 1 << 30;
  bit inject_request = 0;
  logic [131:0] inject_beat;
  bit noise_in_reset = 0;
  logic [31:0] random_state = 32'h2545_f491;

  longint cycle = 0;
  int next_index = 0;
  int credits = 0;
  int credits_received = 0;
  int beats_sent = 0;
  int batches_sent = 0;
  longint first_beat_cycle = -1;
  longint first_batch_end_cycle = -1;
  real first_batch_end_ns = 0.0;
  longint first_credit_cycle = -1;
  int grant_pulses = 0;
  bit grant_done = 0;
  int reset_low_edges = 0;
  int release_edges = 0;
  bit core_reset_acted = 0;

  initial begin
    gl_valid = 0;
    gl_kind = 0;
    gl_data = 0;
  end

  function automatic void clear_state();
    next_index = 0;
    credits = 0;
    credits_received = 0;
    beats_sent = 0;
    batches_sent = 0;
    first_beat_cycle = -1;
    first_batch_end_cycle = -1;
    first_batch_end_ns = 0.0;
    first_credit_cycle = -1;
    grant_pulses = 0;
    grant_done = 0;
  endfunction

  function automatic void set_seed(int seed);
    random_state = seed_state(seed, 1);
  endfunction

  task automatic load(string name);
    string path;
    int handle;
    path = {"tests/cases/", name, ".beats.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fatal($sformatf("case file %s is missing", path));
    end
    $fclose(handle);
    for (int i = 0; i <= BEATS_MAX; i++) begin
      beats[i] = 'x;
    end
    $readmemh(path, beats);
    if ($isunknown(beats[0]) || beats[0] == 0 || beats[0] > BEATS_MAX) begin
      fatal($sformatf("%s: bad beat count", path));
    end
    beat_count = int'(beats[0]);
    for (int i = 1; i <= beat_count; i++) begin
      if ($isunknown(beats[i]) || beats[i][131:130] != 0) begin
        fatal($sformatf("%s: beat %0d is missing or malformed", path, i - 1));
      end
    end
    analyze();
    note($sformatf("%s: %0d beats, %0d batches, %0d records, %0d list parts, %0d tiles, %0d entries, error bits %b",
                   path, beat_count, batch_count, record_count, header_count, tile_count, entry_count,
                   expected_errors));
  endtask

  // A part ends at a body beat that overflows the list memory or at a beat
  // of another kind, and its later body beats are dropped as stray. A new
  // tile's part is dropped while eight tiles are open, and a batch that lost a
  // header drains every open tile once it has been walked.
  function automatic void analyze();
    int records;
    int words;
    int bodies_left;
    int entries_left;
    bit part_kept;
    bit part_cut;
    int entries [$];
    int open_tiles [$];
    int open_index [$];
    bit header_dropped;
    int tile;
    logic [3:0] kind;
    logic [127:0] data;
    int count;
    int taken;
    int needed;
    int limit;

    expected_errors = 0;
    batch_count = 0;
    header_count = 0;
    tile_count = 0;
    entry_count = 0;
    record_count = 0;
    tiles_through_batch.delete();
    batch_end_index.delete();
    records = 0;
    words = 0;
    bodies_left = 0;
    entries_left = 0;
    part_kept = 0;
    part_cut = 0;
    header_dropped = 0;

    for (int i = 1; i <= beat_count; i++) begin
      kind = beats[i][131:128];
      data = beats[i][127:0];
      if (kind != 2) begin
        bodies_left = 0;
        entries_left = 0;
      end
      case (kind)
        4'd0: begin
          records++;
          record_count++;
          if (records > RECORDS_PER_HALF) begin
            expected_errors[0] = 1;
          end
        end
        4'd1: begin
          count = int'(data[24:16]);
          tile = int'(data[14:8]) * 128 + int'(data[6:0]);
          if (words + 1 > LIST_WORDS) begin
            expected_errors[1] = 1;
            part_kept = 0;
            header_dropped = 1;
          end else begin
            words++;
            part_kept = 1;
            header_count++;
            open_index = open_tiles.find_first_index(open_tile) with (open_tile == tile);
            if (open_index.size() == 0 && open_tiles.size() == OPEN_TILES) begin
              expected_errors[4] = 1;
            end else begin
              if (open_index.size() != 0) begin
                open_tiles.delete(open_index[0]);
              end
              if (data[28]) begin
                open_tiles.push_back(tile);
              end else begin
                tile_count++;
              end
            end
          end
          part_cut = 0;
          bodies_left = (count + 7) / 8;
          entries_left = count;
        end
        4'd2: begin
          if (bodies_left == 0) begin
            expected_errors[1] = 1;
          end else begin
            taken = entries_left < 8 ? entries_left : 8;
            needed = (taken + 1) / 2;
            bodies_left--;
            entries_left -= taken;
            if (!part_kept || part_cut) begin
              expected_errors[1] = 1;
            end else if (words + needed > LIST_WORDS) begin
              expected_errors[1] = 1;
              part_cut = 1;
            end else begin
              words += needed;
              entry_count += taken;
              for (int k = 0; k < taken; k++) begin
                entries.push_back(int'(data[16*k +: 16]));
              end
            end
          end
        end
        4'd3: begin
          limit = records > RECORDS_PER_HALF ? RECORDS_PER_HALF : records;
          foreach (entries[k]) begin
            if (entries[k] >= limit) begin
              expected_errors[2] = 1;
            end
          end
          entries.delete();
          if (header_dropped) begin
            tile_count += open_tiles.size();
            open_tiles.delete();
            header_dropped = 0;
          end
          batch_count++;
          tiles_through_batch.push_back(tile_count);
          batch_end_index.push_back(i - 1);
          records = 0;
          words = 0;
          bodies_left = 0;
          entries_left = 0;
        end
        default: begin
          fatal($sformatf("case beat %0d has kind %0d", i - 1, kind));
        end
      endcase
    end
    if (beats[beat_count][131:128] != 3) begin
      note("case does not end with a batch end");
    end
  endfunction

  // the next case starts from its first beat with the credits still held
  function automatic void restart();
    next_index = 0;
  endfunction

  function automatic bit finished();
    return next_index >= beat_count;
  endfunction

  function automatic void inject(int index);
    inject_beat = beats[index + 1];
    inject_request = 1;
  endfunction

  // the sender is reset with the core, so a core reset restarts the case
  always @(posedge clk) begin
    bit gap;
    logic [131:0] beat;

    cycle++;
    random_state = xorshift(random_state);

    if (core_reset_acted && $isunknown(gl_credit)) begin
      error("gl_credit is unknown");
    end

    if (!rst_n) begin
      if (release_edges > 0) begin
        reset_low_edges = 0;
      end
      reset_low_edges++;
      if (reset_low_edges >= 4) begin
        core_reset_acted = 1;
      end
      release_edges = 0;
      if (reset_low_edges >= 4 && gl_credit === 1'b1) begin
        error("gl_credit pulses while the core is in reset");
      end
      clear_state();
      if (noise_in_reset && reset_low_edges >= 4) begin
        gl_valid <= 1;
        gl_kind <= 2'd0;
        gl_data <= {random_state, xorshift(random_state), random_state ^ 32'h5a5a_5a5a, ~random_state};
      end else begin
        gl_valid <= 0;
        gl_kind <= random_state[1:0];
        gl_data <= {4{random_state}};
      end
    end else begin
      release_edges++;

      if (gl_credit === 1'b1) begin
        if (core_reset_acted && release_edges <= 2) begin
          error($sformatf("gl_credit pulses %0d cycles after rst_n rose, inside the synchronizer's hold",
                          release_edges));
        end
        credits++;
        credits_received++;
        if (!grant_done) begin
          if (grant_pulses == 0) begin
            first_credit_cycle = cycle;
            if (core_reset_acted && release_edges > 10) begin
              error($sformatf("credit grant starts %0d cycles after rst_n rose", release_edges));
            end
          end
          grant_pulses++;
          if (grant_pulses == CREDITS) begin
            grant_done = 1;
          end
        end
        if (credits > CREDITS) begin
          error($sformatf("sender holds %0d credits, more than the block's %0d", credits, CREDITS));
        end
      end else if (grant_pulses > 0 && !grant_done) begin
        error($sformatf("credit grant stops after %0d pulses", grant_pulses));
        grant_done = 1;
      end

      gap = gap_percent > 0 && beats_sent > 0 && (random_state[15:8] % 100) < gap_percent;
      if (inject_request) begin
        inject_request = 0;
        gl_valid <= 1;
        gl_kind <= inject_beat[129:128];
        gl_data <= inject_beat[127:0];
      end else if (running && next_index < beat_count && next_index < stop_at && credits > 0 && !gap) begin
        beat = beats[next_index + 1];
        gl_valid <= 1;
        gl_kind <= beat[129:128];
        gl_data <= beat[127:0];
        if (beats_sent == 0) begin
          first_beat_cycle = cycle;
        end
        if (beat[129:128] == 2'd3) begin
          if (batches_sent == 0) begin
            first_batch_end_cycle = cycle;
            first_batch_end_ns = $realtime;
          end
          batches_sent++;
        end
        next_index++;
        credits--;
        beats_sent++;
      end else begin
        gl_valid <= 0;
        gl_kind <= random_state[1:0];
        gl_data <= {4{random_state}};
      end
    end
  end

  function automatic void check_settled();
    if (credits != CREDITS) begin
      error($sformatf("%0d credits held after the case, expected all %0d back (%0d received, %0d beats sent)",
                      credits, CREDITS, credits_received, beats_sent));
    end
    if (credits_received != beats_sent + CREDITS) begin
      error($sformatf("%0d credits received for %0d beats, expected %0d", credits_received, beats_sent,
                      beats_sent + CREDITS));
    end
  endfunction

endmodule
