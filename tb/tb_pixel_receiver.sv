module tb_pixel_receiver #(
  parameter int BEATS_MAX = 32768
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         px_valid,
  input  logic [18:0]  px_addr,
  input  logic [255:0] px_data,
  output logic         px_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam int BEATS_PER_TILE = 32;

  logic [275:0] expected [0:BEATS_MAX];
  int expected_count = 0;

  int instance_count = 0;
  int instance_tile [$];
  int instance_beat [$];
  bit instance_used [$];
  int instance_next [$];
  int tile_first_instance [int];
  int instances_used = 0;

  int ready_percent = 100;
  logic [31:0] random_state = 32'h6b8b_4567;

  longint cycle = 0;
  int beats_received = 0;
  int tiles_received = 0;
  int tiles_lost = 0;
  longint last_beat_cycle = -1;
  real last_beat_ns = 0.0;
  longint last_tile_start_cycle = -1;
  int ready_unused = 0;
  longint offer_start_cycle;
  bit offer_pending = 0;

  // port rate window, opened by the first beat after rate_after_tiles tiles
  // and closed by the last beat of tile rate_until_tiles, or of the case
  int rate_after_tiles = -1;
  int rate_until_tiles = -1;
  bit rate_open = 0;
  int rate_tiles = 0;
  longint rate_first_cycle = -1;
  longint rate_last_cycle = -1;
  int rate_ready_unused = 0;
  int rate_tile_ready = 0;
  int rate_tile_worst = 0;

  int current_tile = -1;
  int current_slot = 0;
  longint current_start_cycle;
  logic [255:0] tile_data [0:BEATS_PER_TILE-1];

  bit stalled = 0;
  logic [18:0] stalled_addr;
  logic [255:0] stalled_data;
  int reset_low_edges = 0;
  int release_edges = 0;
  bit core_reset_acted = 0;
  bit reset_recent = 1;

  initial begin
    px_ready = 0;
  end

  function automatic void clear_progress();
    beats_received = 0;
    tiles_received = 0;
    instances_used = 0;
    last_beat_cycle = -1;
    last_beat_ns = 0.0;
    last_tile_start_cycle = -1;
    ready_unused = 0;
    offer_pending = 0;
    rate_open = 0;
    rate_tiles = 0;
    rate_first_cycle = -1;
    rate_last_cycle = -1;
    rate_ready_unused = 0;
    rate_tile_ready = 0;
    rate_tile_worst = 0;
    current_tile = -1;
    current_slot = 0;
    foreach (instance_used[i]) begin
      instance_used[i] = 0;
    end
  endfunction

  function automatic void set_seed(int seed);
    random_state = seed_state(seed, 2);
  endfunction

  // a case may drain a tile more than once, so the nth copy of an address
  // belongs to the nth instance of its tile
  task automatic load(string name);
    string path;
    int handle;
    int occurrences [int];
    int instance_of_key [longint];
    int tile_last_instance [int];
    logic [19:0] address_field;
    int address;
    int tile;
    int slot;
    int seen;
    longint key;
    int id;

    path = {"tests/cases/", name, ".pixels.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fatal($sformatf("case file %s is missing", path));
    end
    $fclose(handle);
    for (int i = 0; i <= BEATS_MAX; i++) begin
      expected[i] = 'x;
    end
    $readmemh(path, expected);
    if ($isunknown(expected[0]) || expected[0] > BEATS_MAX) begin
      fatal($sformatf("%s: bad beat count", path));
    end
    expected_count = int'(expected[0]);

    instance_count = 0;
    instance_tile.delete();
    instance_beat.delete();
    instance_used.delete();
    instance_next.delete();
    tile_first_instance.delete();
    for (int i = 1; i <= expected_count; i++) begin
      if ($isunknown(expected[i])) begin
        fatal($sformatf("%s: beat %0d is missing or malformed", path, i - 1));
      end
      address_field = expected[i][275:256];
      if (address_field[19]) begin
        fatal($sformatf("%s: beat %0d has an address beyond 19 bits", path, i - 1));
      end
      address = int'(address_field[18:0]);
      tile = address >> 5;
      slot = address & 31;
      seen = occurrences.exists(address) ? occurrences[address] : 0;
      occurrences[address] = seen + 1;
      key = longint'(tile) * 65536 + seen;
      if (!instance_of_key.exists(key)) begin
        id = instance_count;
        instance_count++;
        instance_of_key[key] = id;
        instance_tile.push_back(tile);
        instance_used.push_back(0);
        instance_next.push_back(-1);
        for (int k = 0; k < BEATS_PER_TILE; k++) begin
          instance_beat.push_back(-1);
        end
        if (tile_first_instance.exists(tile)) begin
          instance_next[tile_last_instance[tile]] = id;
        end else begin
          tile_first_instance[tile] = id;
        end
        tile_last_instance[tile] = id;
      end
      id = instance_of_key[key];
      instance_beat[id * BEATS_PER_TILE + slot] = i;
    end
    foreach (instance_beat[k]) begin
      if (instance_beat[k] < 0) begin
        fatal($sformatf("%s: tile %s lacks beat %0d", path, tile_name(instance_tile[k / BEATS_PER_TILE]),
                        k % BEATS_PER_TILE));
      end
    end
    clear_progress();
    tiles_lost = 0;
    note($sformatf("%s: %0d beats, %0d tiles", path, expected_count, instance_count));
  endtask

  function automatic string tile_name(int tile);
    return $sformatf("(column %0d, row %0d)", tile & 127, tile >> 7);
  endfunction

  function automatic logic [255:0] expected_data(int id, int slot);
    return expected[instance_beat[id * BEATS_PER_TILE + slot]][255:0];
  endfunction

  function automatic bit all_done();
    return instances_used == instance_count;
  endfunction

  function automatic bit copy_matches(int id, int beats);
    for (int k = 0; k < beats; k++) begin
      if (tile_data[k] !== expected_data(id, k)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int first_unused(int tile);
    int id;
    id = tile_first_instance.exists(tile) ? tile_first_instance[tile] : -1;
    while (id >= 0 && instance_used[id]) begin
      id = instance_next[id];
    end
    return id;
  endfunction

  function automatic void report_difference(int id, int beats, string what);
    int beats_wrong;
    int pixels_wrong;
    int shown;
    logic [255:0] want;
    beats_wrong = 0;
    pixels_wrong = 0;
    shown = 0;
    for (int k = 0; k < beats; k++) begin
      want = expected_data(id, k);
      if (tile_data[k] !== want) begin
        beats_wrong++;
        for (int p = 0; p < 8; p++) begin
          if (tile_data[k][32*p +: 32] !== want[32*p +: 32]) begin
            pixels_wrong++;
            if (shown < 16) begin
              note($sformatf("tile %s pixel x %0d y %0d: got rgba %02x %02x %02x %02x, expected %02x %02x %02x %02x",
                             tile_name(current_tile), (k & 1) * 8 + p, k >> 1, tile_data[k][32*p +: 8],
                             tile_data[k][32*p+8 +: 8], tile_data[k][32*p+16 +: 8], tile_data[k][32*p+24 +: 8],
                             want[32*p +: 8], want[32*p+8 +: 8], want[32*p+16 +: 8], want[32*p+24 +: 8]));
              shown++;
            end
          end
        end
      end
    end
    error($sformatf("%s %s: %0d pixels in %0d of its %0d beats differ from the model", what, tile_name(current_tile),
                    pixels_wrong, beats_wrong, beats));
  endfunction

  function automatic void close_tile();
    int id;
    id = tile_first_instance.exists(current_tile) ? tile_first_instance[current_tile] : -1;
    while (id >= 0 && (instance_used[id] || !copy_matches(id, BEATS_PER_TILE))) begin
      id = instance_next[id];
    end
    if (id < 0) begin
      id = first_unused(current_tile);
      if (id < 0) begin
        error($sformatf("tile %s is drained but not expected: not in the case, or drained again",
                        tile_name(current_tile)));
      end else begin
        report_difference(id, BEATS_PER_TILE, "tile");
      end
    end
    if (id >= 0) begin
      instance_used[id] = 1;
      instances_used++;
    end
    tiles_received++;
    if (rate_open) begin
      rate_tiles++;
      rate_last_cycle = cycle;
      if (rate_tile_ready > rate_tile_worst) begin
        rate_tile_worst = rate_tile_ready;
      end
      rate_tile_ready = 0;
      rate_open = !all_done() && (rate_until_tiles < 0 || tiles_received < rate_until_tiles);
    end
    if (current_start_cycle > last_tile_start_cycle) begin
      last_tile_start_cycle = current_start_cycle;
    end
    current_slot = 0;
    current_tile = -1;
  endfunction

  // a core reset may cut a tile short, and the beats that came must still match
  function automatic void abandon_tile();
    int id;
    bit found;
    if (current_slot == 0) begin
      return;
    end
    found = 0;
    id = tile_first_instance.exists(current_tile) ? tile_first_instance[current_tile] : -1;
    while (id >= 0 && !found) begin
      found = !instance_used[id] && copy_matches(id, current_slot);
      id = instance_next[id];
    end
    if (!found) begin
      id = first_unused(current_tile);
      if (id < 0) begin
        error($sformatf("cut tile %s is not expected", tile_name(current_tile)));
      end else begin
        report_difference(id, current_slot, "cut tile");
      end
    end
    tiles_lost++;
    current_slot = 0;
    current_tile = -1;
  endfunction

  function automatic void accept(logic [18:0] addr, logic [255:0] data);
    int tile;
    int slot;
    tile = int'(addr[18:5]);
    slot = int'(addr[4:0]);
    beats_received++;
    last_beat_cycle = cycle;
    last_beat_ns = $realtime;
    if (current_slot == 0) begin
      current_tile = tile;
      current_start_cycle = offer_start_cycle;
      if (slot != 0) begin
        error($sformatf("tile %s starts with row %0d half %0d", tile_name(tile), slot >> 1, slot & 1));
      end
    end else if (tile != current_tile) begin
      error($sformatf("beat of tile %s among the beats of tile %s after %0d of 32", tile_name(tile),
                      tile_name(current_tile), current_slot));
      current_tile = tile;
    end else if (slot != current_slot) begin
      error($sformatf("tile %s: row %0d half %0d where row %0d half %0d was due", tile_name(tile), slot >> 1,
                      slot & 1, current_slot >> 1, current_slot & 1));
    end
    tile_data[slot] = data;
    current_slot = slot + 1;
    if (current_slot == BEATS_PER_TILE) begin
      close_tile();
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    random_state = xorshift(random_state);

    if (!rst_n) begin
      reset_low_edges++;
      release_edges = 0;
      if (reset_low_edges >= 4) begin
        core_reset_acted = 1;
      end
    end else if (reset_low_edges > 0) begin
      release_edges++;
      if (release_edges == 1) begin
        abandon_tile();
        clear_progress();
      end
      if (release_edges > 3) begin
        reset_low_edges = 0;
      end
    end

    if (core_reset_acted && $isunknown(px_valid)) begin
      error("px_valid is unknown");
    end

    if (reset_low_edges >= 4 && px_valid === 1'b1) begin
      error("px_valid is 1 while the core is in reset");
    end

    if (stalled && !reset_recent) begin
      if (px_valid !== 1'b1) begin
        error($sformatf("px_valid fell while beat %05x was waiting for px_ready", stalled_addr));
      end else if (px_addr !== stalled_addr || px_data !== stalled_data) begin
        error($sformatf("px_addr or px_data changed while px_ready was 0 (from %05x to %05x)", stalled_addr,
                        px_addr));
      end
    end

    // a tile's ready cycles run from the last beat of the tile before it
    if (rate_open && px_ready) begin
      rate_tile_ready++;
      if (px_valid !== 1'b1) begin
        rate_ready_unused++;
      end
    end

    if (px_valid === 1'b1 && !offer_pending) begin
      offer_pending = 1;
      offer_start_cycle = cycle;
    end

    if (px_valid === 1'b1 && px_ready) begin
      offer_pending = 0;
      if ($isunknown(px_addr) || $isunknown(px_data)) begin
        error($sformatf("pixel beat with unknown bits at address %05x", px_addr));
      end
      if (core_reset_acted && reset_low_edges < 4) begin
        if (rate_after_tiles >= 0 && rate_first_cycle < 0 && current_slot == 0
            && tiles_received == rate_after_tiles) begin
          rate_open = 1;
          rate_first_cycle = cycle;
          rate_tile_ready = 1;
        end
        accept(px_addr, px_data);
      end
    end else if (px_valid !== 1'b1) begin
      offer_pending = 0;
    end

    if (px_ready && px_valid !== 1'b1 && beats_received > 0 && !all_done() && reset_low_edges == 0) begin
      ready_unused++;
    end

    stalled = px_valid === 1'b1 && !px_ready;
    stalled_addr = px_addr;
    stalled_data = px_data;
    reset_recent = !rst_n || reset_low_edges > 0;

    px_ready <= ready_percent >= 100 || (random_state[23:16] % 100) < ready_percent;
  end

endmodule
