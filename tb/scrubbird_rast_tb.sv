module scrubbird_rast_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam int LANES = 4;
  localparam int ENGINES = 4;
  localparam int TILE_PIXELS = 256;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.317;
  localparam real WATCHDOG_NS = 500000.0;
  localparam int STALL_CYCLES = 20000;
  localparam int BEATS_PER_TILE = 32;
  localparam int RATE_AFTER_TILES = 8;
  localparam int RATE_ALLOWANCE = 1;
  localparam int CLEAR_TO_ERROR_CYCLES [3] = '{0, 3, 6};
  localparam int PAIRS_UNTIL_TILES = 56;
  localparam real PAIRS_TILE_LIMIT = 1.1 * BEATS_PER_TILE;
  localparam int CLEAR_RESET_QUARTERS = 48;
  localparam int CLEAR_RESET_READS = 32;
  localparam int CLEAR_RESET_SETTLE = 40;

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;

  logic         gl_valid;
  logic [1:0]   gl_kind;
  logic [127:0] gl_data;
  logic         gl_credit;

  logic         px_valid;
  logic [18:0]  px_addr;
  logic [255:0] px_data;
  logic         px_ready;

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;

  logic         scan_en;
  logic [44:0]  scan_in;
  logic [44:0]  scan_out;

  string test_name;
  int seed;
  real period_ns;

  // totals of the cases that a run rendered before its current one
  int batches_before = 0;
  int tiles_before = 0;
  logic [4:0] errors_before = 0;

  longint case_batch_end_cycle = -1;
  int batches_sent_before = 0;

  scrubbird_rast dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .gl_valid  (gl_valid),
    .gl_kind   (gl_kind),
    .gl_data   (gl_data),
    .gl_credit (gl_credit),
    .px_valid  (px_valid),
    .px_addr   (px_addr),
    .px_data   (px_data),
    .px_ready  (px_ready),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  tb_link_sender u_sender (
    .clk       (clk),
    .rst_n     (rst_n),
    .gl_valid  (gl_valid),
    .gl_kind   (gl_kind),
    .gl_data   (gl_data),
    .gl_credit (gl_credit)
  );

  tb_pixel_receiver u_receiver (
    .clk      (clk),
    .rst_n    (rst_n),
    .px_valid (px_valid),
    .px_addr  (px_addr),
    .px_data  (px_data),
    .px_ready (px_ready)
  );

  tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq)
  );

  // clocks
  task automatic run_core_clock();
    real high;
    high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(high) clk = 1;
      #(period_ns - high) clk = 0;
    end
  endtask

  task automatic run_fabric_clock();
    #(HCLK_PHASE_NS);
    forever begin
      #(HCLK_PERIOD_NS / 2.0) hclk = 1;
      #(HCLK_PERIOD_NS / 2.0) hclk = 0;
    end
  endtask

  // fabric out of reset before the core
  task automatic bring_up();
    repeat (8) @(posedge hclk);
    u_ahb.release_reset_with(u_ahb.make(0, REG_ID, 0, RESP_OKAY, ID_VALUE, 32'hffff_ffff));
    repeat (20) @(posedge clk);
    u_ahb.poll(REG_STATUS, 32'h1, 32'h1, 20, "STATUS.CORE_RESET during the core reset");
    u_ahb.check_error(0, REG_TILES);
    u_ahb.check_error(0, REG_BATCHES);
    u_ahb.check_error(0, REG_ERROR);
    u_ahb.check_error(1, REG_ERROR);
    @(posedge clk);
    rst_n <= 1;
    u_ahb.poll(REG_STATUS, 32'h0, 32'h1, 40, "STATUS.CORE_RESET after the core reset");
    u_ahb.check(REG_ERROR, 0);
    u_ahb.check(REG_BATCHES, 0);
    u_ahb.check(REG_TILES, 0);
  endtask

  task automatic enable(logic [1:0] irq_enable);
    u_ahb.write(REG_IRQ_ENABLE, {30'b0, irq_enable});
    u_ahb.write(REG_CTRL, 1);
    u_ahb.poll(REG_STATUS, 32'h4, 32'h4, 40, "STATUS.ENABLED after CTRL.ENABLE");
  endtask

  task automatic load_case(string name);
    u_sender.load(name);
    u_receiver.load(name);
    if (u_sender.tile_count != u_receiver.instance_count) begin
      error($sformatf("case %s: %0d tiles in the lists, %0d in the pixels", name, u_sender.tile_count,
                      u_receiver.instance_count));
    end
  endtask

  task automatic wait_done(string what);
    int idle;
    int last_received;
    int last_sent;
    idle = 0;
    last_received = -1;
    last_sent = -1;
    while (!u_receiver.all_done()) begin
      @(posedge clk);
      if (u_receiver.beats_received != last_received || u_sender.beats_sent != last_sent) begin
        idle = 0;
        last_received = u_receiver.beats_received;
        last_sent = u_sender.beats_sent;
      end else begin
        idle++;
      end
      if (idle > STALL_CYCLES) begin
        fatal($sformatf("%s stalls: %0d of %0d beats sent, %0d of %0d tiles drained", what, u_sender.next_index,
                        u_sender.beat_count, u_receiver.tiles_received, u_receiver.instance_count));
      end
    end
  endtask

  task automatic wait_quiet(int cycles, int limit);
    int idle;
    int waited;
    int last_received;
    idle = 0;
    waited = 0;
    last_received = u_receiver.beats_received;
    while (idle < cycles) begin
      @(posedge clk);
      waited++;
      if (u_receiver.beats_received != last_received || px_valid) begin
        idle = 0;
        last_received = u_receiver.beats_received;
      end else begin
        idle++;
      end
      if (waited > limit) begin
        fatal($sformatf("the pixel port does not go quiet within %0d cycles", limit));
      end
    end
  endtask

  task automatic final_checks(bit check_irq_status, logic [1:0] irq_enable, logic [4:0] case_errors);
    logic [1:0] status;
    logic [4:0] error_bits;
    int batches;
    error_bits = case_errors | errors_before;
    batches = batches_before + u_sender.batch_count;
    repeat (300) @(posedge clk);
    if (u_receiver.current_slot != 0) begin
      error($sformatf("a tile stopped after %0d beats", u_receiver.current_slot));
    end
    if (u_receiver.tiles_received != u_receiver.instance_count) begin
      error($sformatf("%0d tiles drained, %0d expected", u_receiver.tiles_received, u_receiver.instance_count));
    end
    u_sender.check_settled();
    u_ahb.check(REG_BATCHES, batches);
    u_ahb.check(REG_TILES, tiles_before + u_receiver.instance_count);
    u_ahb.check(REG_ERROR, {27'b0, error_bits});
    u_ahb.check(REG_STATUS, 32'h4, 32'h7);
    if (check_irq_status) begin
      status = {error_bits != 0, batches > 0};
      u_ahb.check(REG_IRQ_STATUS, {30'b0, status}, 32'h3);
      u_ahb.expect_irq((status & irq_enable) != 0, "irq after the case");
    end
  endtask

  task automatic print_cycles();
    $display("FIGURE cycles %0d", u_receiver.last_beat_cycle - u_sender.first_beat_cycle);
  endtask

  task automatic run_plain(string name, int ready_percent, int gap_percent);
    load_case(name);
    bring_up();
    enable(2'b11);
    u_receiver.ready_percent = ready_percent;
    u_sender.gap_percent = gap_percent;
    u_sender.running = 1;
    wait_done(name);
    print_cycles();
    final_checks(1, 2'b11, u_sender.expected_errors);
  endtask

  // a further case on the same link after the last one has settled, with no
  // reset between them
  task automatic run_next(string name);
    longint start;
    batches_before += u_sender.batch_count;
    tiles_before += u_receiver.instance_count;
    errors_before |= u_sender.expected_errors;
    u_sender.running = 0;
    load_case(name);
    u_sender.restart();
    start = u_receiver.cycle;
    u_sender.running = 1;
    wait_done(name);
    note($sformatf("case %s: %0d cycles from its first beat to its last pixel beat", name,
                   u_receiver.last_beat_cycle - start));
    final_checks(1, 2'b11, u_sender.expected_errors);
  endtask

  // the span starts when the first batch end is sent, before any blend can
  // start, and ends when the last tile's first beat is offered, after its
  // last blend, so it takes no pipeline allowance off
  task automatic report_tile_time(string name, longint span_start, bit figures);
    real entries_per_tile;
    real tile_cycles;
    real span;
    real ratio;
    entries_per_tile = real'(u_sender.entry_count) / real'(u_sender.tile_count);
    tile_cycles = real'(TILE_PIXELS) * entries_per_tile / real'(LANES);
    span = real'(u_receiver.last_tile_start_cycle - span_start);
    ratio = span / (real'(u_receiver.instance_count) / real'(ENGINES) * tile_cycles);
    note($sformatf("%s: %0d tiles, N = %0.2f, %0.0f cycles a tile at %0d lanes, span %0.0f cycles",
                   name, u_receiver.instance_count, entries_per_tile, tile_cycles, LANES, span));
    if (figures) begin
      $display("FIGURE tile_time_ratio %0.4f", ratio);
      $display("FIGURE render_start_ns %0.1f", u_sender.first_batch_end_ns);
      $display("FIGURE render_end_ns %0.1f", u_receiver.last_beat_ns);
    end else begin
      note($sformatf("%s: tile time ratio %0.4f", name, ratio));
    end
  endtask

  // the sender keeps the first batch end of the run's first case, so a later
  // case takes its own from the count of batch ends sent
  task automatic watch_first_batch_end();
    batches_sent_before = u_sender.batches_sent;
    case_batch_end_cycle = -1;
    fork
      begin
        while (u_sender.batches_sent == batches_sent_before) begin
          @(negedge clk);
        end
        case_batch_end_cycle = u_sender.cycle;
      end
    join_none
  endtask

  task automatic test_workload(int ready_percent);
    load_case("workload");
    bring_up();
    enable(2'b11);
    u_receiver.ready_percent = ready_percent;
    u_sender.running = 1;
    wait_done("workload");
    print_cycles();
    if (ready_percent >= 100) begin
      report_tile_time("workload", u_sender.first_batch_end_cycle, 1);
    end
    final_checks(1, 2'b11, u_sender.expected_errors);
  endtask

  // at 10% ready the pixel port needs about 320 cycles a tile, far more than
  // the engines, so the port sets the rate and no ready cycle may pass without
  // a beat between the first beat and the last
  task automatic test_backpressure();
    run_plain("random", 10, 0);
    note($sformatf("backpressure: %0d ready cycles without a beat", u_receiver.ready_unused));
    if (u_receiver.ready_unused != 0) begin
      error($sformatf("px_ready was 1 in %0d cycles without a beat while tiles were still due",
                      u_receiver.ready_unused));
    end
  endtask

  // From the ninth tile on the engines hold rendered tiles, so the port must
  // carry a beat in every ready cycle. A tile may take one ready cycle more
  // than its 32 beats, counted from the last beat of the tile before it, to
  // allow for a grant change between tiles.
  task automatic test_port_rate(string name);
    int tile_limit;
    real span;
    tile_limit = BEATS_PER_TILE + RATE_ALLOWANCE;
    u_receiver.rate_after_tiles = RATE_AFTER_TILES;
    run_next(name);
    u_receiver.rate_after_tiles = -1;
    if (u_receiver.rate_tiles != u_receiver.instance_count - RATE_AFTER_TILES) begin
      error($sformatf("port rate measured over %0d tiles, the case has %0d after the first %0d",
                      u_receiver.rate_tiles, u_receiver.instance_count - RATE_AFTER_TILES, RATE_AFTER_TILES));
      return;
    end
    span = real'(u_receiver.rate_last_cycle - u_receiver.rate_first_cycle + 1);
    note($sformatf("port rate: %0d tiles from tile %0d in %0.0f cycles, %0.2f cycles a tile, worst %0d ready cycles",
                   u_receiver.rate_tiles, RATE_AFTER_TILES + 1, span, span / real'(u_receiver.rate_tiles),
                   u_receiver.rate_tile_worst));
    note($sformatf("port rate: %0d ready cycles without a beat from tile %0d on", u_receiver.rate_ready_unused,
                   RATE_AFTER_TILES + 1));
    if (u_receiver.rate_tile_worst > tile_limit) begin
      error($sformatf("a tile took %0d ready cycles at the pixel port, more than %0d (%0d without a beat)",
                      u_receiver.rate_tile_worst, tile_limit, u_receiver.rate_ready_unused));
    end
  endtask

  // with two Gaussians a pixel four engines need 32 cycles a tile, the port's
  // own rate, so the window leaves out the first eight tiles and the last
  // eight, which fewer engines drain
  task automatic test_port_pairs(string name);
    int tiles;
    real span;
    real tile_cycles;
    tiles = PAIRS_UNTIL_TILES - RATE_AFTER_TILES;
    u_receiver.rate_after_tiles = RATE_AFTER_TILES;
    u_receiver.rate_until_tiles = PAIRS_UNTIL_TILES;
    watch_first_batch_end();
    run_next(name);
    u_receiver.rate_after_tiles = -1;
    u_receiver.rate_until_tiles = -1;
    if (case_batch_end_cycle < 0) begin
      error($sformatf("case %s: no batch end seen on the link", name));
    end else begin
      report_tile_time(name, case_batch_end_cycle, 0);
    end
    if (u_receiver.rate_tiles != tiles) begin
      error($sformatf("port rate measured over %0d tiles, expected tiles %0d to %0d", u_receiver.rate_tiles,
                      RATE_AFTER_TILES + 1, PAIRS_UNTIL_TILES));
      return;
    end
    span = real'(u_receiver.rate_last_cycle - u_receiver.rate_first_cycle + 1);
    tile_cycles = span / real'(tiles);
    note($sformatf("port rate at N = 2: tiles %0d to %0d in %0.0f cycles, %0.2f cycles a tile, worst %0d",
                   RATE_AFTER_TILES + 1, PAIRS_UNTIL_TILES, span, tile_cycles, u_receiver.rate_tile_worst));
    note($sformatf("port rate at N = 2: %0d ready cycles without a beat from tile %0d to %0d",
                   u_receiver.rate_ready_unused, RATE_AFTER_TILES + 1, PAIRS_UNTIL_TILES));
    if (tile_cycles > PAIRS_TILE_LIMIT) begin
      error($sformatf("the pixel port took %0.2f cycles a tile at N = 2, more than %0.1f (%0d ready cycles unused)",
                      tile_cycles, PAIRS_TILE_LIMIT, u_receiver.rate_ready_unused));
    end
  endtask

  // overflows, bad entries and a beat without credit
  task automatic test_errors();
    int waited;
    load_case("errors");
    bring_up();
    u_ahb.write(REG_IRQ_ENABLE, 32'h2);
    u_sender.running = 1;

    waited = 0;
    while (u_sender.beats_sent < 16) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fatal($sformatf("only %0d beats sent after the credit grant", u_sender.beats_sent));
      end
    end
    repeat (60) @(posedge clk);
    if (u_sender.credits != 0 || u_sender.credits_received != 16) begin
      error($sformatf("credits came back while CTRL.ENABLE is 0 (%0d received)", u_sender.credits_received));
    end
    u_sender.inject(16);
    repeat (60) @(posedge clk);
    if (u_sender.credits_received != 16) begin
      error("a credit came back for a beat sent without credit");
    end
    u_ahb.poll(REG_ERROR, 32'h8, 32'h8, 40, "ERROR.NO_CREDIT after a beat without credit");
    u_ahb.check(REG_ERROR, 32'h8);
    u_ahb.check(REG_IRQ_STATUS, 32'h2, 32'h3);
    u_ahb.expect_irq(1, "IRQ_STATUS.ERROR with IRQ_ENABLE.ERROR");

    u_ahb.write(REG_ERROR, 32'h7);
    u_ahb.check(REG_ERROR, 32'h8);
    u_ahb.write(REG_ERROR, 32'h8);
    u_ahb.poll(REG_ERROR, 32'h0, 32'h1f, 40, "ERROR after writing 1 to NO_CREDIT");
    u_ahb.write(REG_IRQ_STATUS, 32'h1);
    u_ahb.check(REG_IRQ_STATUS, 32'h2, 32'h3);
    u_ahb.write(REG_IRQ_STATUS, 32'h2);
    u_ahb.check(REG_IRQ_STATUS, 32'h0, 32'h3);
    u_ahb.expect_irq(0, "after IRQ_STATUS.ERROR is cleared");

    u_ahb.write(REG_CTRL, 1);
    wait_done("errors");
    print_cycles();
    if (u_sender.expected_errors == 0) begin
      error("the errors case holds no overflow or bad entry");
    end
    final_checks(1, 2'b10, u_sender.expected_errors);

    u_ahb.write(REG_ERROR, 32'h1f);
    u_ahb.poll(REG_ERROR, 32'h0, 32'h1f, 40, "ERROR after writing ones");
    u_ahb.write(REG_IRQ_STATUS, 32'h3);
    u_ahb.check(REG_IRQ_STATUS, 32'h0, 32'h3);
    u_ahb.expect_irq(0, "after IRQ_STATUS is cleared");
  endtask

  // core reset alone in mid-traffic, cut inside a tile
  task automatic test_core_reset(string name);
    int waited;
    int first_id;
    bit seen;
    load_case(name);
    bring_up();
    enable(2'b11);
    u_sender.running = 1;

    waited = 0;
    while (!(u_receiver.tiles_received >= 1 && u_receiver.current_slot >= 8)) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        fatal("no traffic to cut with the core reset");
      end
    end
    note($sformatf("core reset: %0d of %0d beats sent, %0d tiles drained", u_sender.next_index,
                   u_sender.beat_count, u_receiver.tiles_received));
    if (u_sender.finished()) begin
      note("the link had sent the whole case before the core reset");
    end
    u_sender.noise_in_reset = 1;
    rst_n <= 0;

    repeat (8) @(posedge hclk);
    u_ahb.poll(REG_STATUS, 32'h1, 32'h1, 20, "STATUS.CORE_RESET during the core reset");
    u_ahb.check_error(0, REG_ERROR);
    u_ahb.check_error(0, REG_BATCHES);
    u_ahb.check_error(0, REG_TILES);
    u_ahb.check_error(1, REG_ERROR);
    u_ahb.check_error(1, REG_TILES);
    u_ahb.check(REG_CTRL, 32'h1);
    u_ahb.check(REG_IRQ_ENABLE, 32'h3);
    u_ahb.write(REG_IRQ_ENABLE, 32'h3);
    u_ahb.check(REG_ID, ID_VALUE);
    u_ahb.check(REG_STATUS, 32'h1, 32'h1);
    repeat (20) @(posedge clk);

    u_sender.noise_in_reset = 0;
    @(posedge clk);
    rst_n <= 1;
    void'(u_ahb.push_read(REG_TILES, 0, 0, RESP_ERROR));
    void'(u_ahb.push_read(REG_BATCHES, 0, 0, RESP_ERROR));
    void'(u_ahb.push_read(REG_CTRL, 32'h1));
    void'(u_ahb.push_read(REG_ERROR, 0, 32'hffff_ffff, RESP_EITHER));
    u_ahb.wait_all();
    u_ahb.poll(REG_STATUS, 32'h4, 32'h5, 40, "STATUS after the core reset");

    waited = 0;
    while (u_sender.first_credit_cycle < 0 || u_sender.beats_sent == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 1000) begin
        fatal("no credit grant or no beat after the core reset");
      end
    end
    if (u_sender.first_beat_cycle != u_sender.first_credit_cycle) begin
      error("the first beat after the core reset did not go in the cycle after the first credit");
    end

    wait_done(name);
    note($sformatf("core reset cut %0d tiles short", u_receiver.tiles_lost));
    print_cycles();
    final_checks(1, 2'b11, u_sender.expected_errors);

    // a one-cycle core reset is still seen on the fabric side
    u_sender.running = 0;
    @(posedge clk);
    rst_n <= 0;
    @(posedge clk);
    rst_n <= 1;
    first_id = u_ahb.next_id;
    for (int i = 0; i < 16; i++) begin
      void'(u_ahb.push_read(REG_STATUS, 0, 0));
    end
    u_ahb.wait_all();
    seen = 0;
    for (int i = first_id; i < first_id + 16; i++) begin
      seen |= u_ahb.result_data[i][0];
    end
    if (!seen) begin
      error("STATUS.CORE_RESET does not rise for a one-cycle core reset");
    end
    u_ahb.poll(REG_STATUS, 32'h4, 32'h5, 40, "STATUS after a one-cycle core reset");
    u_ahb.check(REG_TILES, 0);
    u_ahb.check(REG_BATCHES, 0);
    u_ahb.check(REG_ERROR, 0);
    repeat (100) @(posedge clk);
    u_sender.check_settled();
  endtask

  // An ERROR clear written just before a short core reset names bits that the
  // reset has lost, so an error flagged after the reset with no write since
  // must read 1. The reset falls from a quarter to twelve core cycles after the
  // write's address phase starts, stays low two or three cycles, and the stray
  // body beat goes in the cycle after the first credit or one cycle later.
  task automatic test_clear_then_core_reset(string name);
    int failures;
    int trials;
    int quarters;
    int low_cycles;
    int beat_delay;
    int write_id;
    int first_read;
    int rise;
    int fall;
    int waited;
    longint fall_cycle;
    real issue_ns;
    real address_ns;
    logic [31:0] value;
    u_sender.running = 0;
    load_case(name);
    if (u_sender.expected_errors != 5'h2 || u_sender.tile_count != 0) begin
      fatal($sformatf("case %s must hold a stray body beat and no tile", name));
    end
    u_ahb.check(REG_CTRL, 32'h1);
    failures = 0;
    trials = 4 * CLEAR_RESET_QUARTERS;

    for (int trial = 0; trial < trials; trial++) begin
      quarters = 1 + trial / 4;
      low_cycles = 2 + trial % 2;
      beat_delay = (trial / 2) % 2;

      // error before the clear
      u_sender.restart();
      u_sender.running = 1;
      waited = 0;
      while (!u_sender.finished()) begin
        @(posedge clk);
        waited++;
        if (waited > 200) begin
          fatal($sformatf("trial %0d: the stray body beat is not sent", trial));
        end
      end
      u_sender.running = !beat_delay;
      u_ahb.poll(REG_ERROR, 32'h2, 32'h2, 40,
                 $sformatf("trial %0d: ERROR.LIST_OVERFLOW after a stray body beat", trial));
      u_ahb.check(REG_ERROR, 32'h2);

      // clear, then the core reset
      @(negedge hclk);
      write_id = u_ahb.push_write(REG_ERROR, 32'h2);
      first_read = u_ahb.next_id;
      for (int i = 0; i < CLEAR_RESET_READS; i++) begin
        void'(u_ahb.push_read(REG_STATUS, 0, 0));
      end
      @(posedge hclk);
      issue_ns = $realtime;
      fork
        begin
          #(real'(quarters) * period_ns / 4.0);
          rst_n <= 0;
          #(real'(low_cycles) * period_ns);
          rst_n <= 1;
        end
        begin
          do begin
            @(posedge hclk);
          end while (!(hsel === 1'b1 && hready === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b1
                       && haddr == REG_ERROR));
          address_ns = $realtime;
        end
      join
      if (address_ns - issue_ns > HCLK_PERIOD_NS + 0.01) begin
        error($sformatf("trial %0d: the ERROR write was not issued in the cycle after it was queued", trial));
      end

      // error after the reset
      if (beat_delay) begin
        waited = 0;
        while (u_sender.first_credit_cycle < 0) begin
          @(negedge clk);
          waited++;
          if (waited > 100) begin
            fatal($sformatf("trial %0d: no credit grant after the core reset", trial));
          end
        end
        u_sender.running = 1;
      end
      waited = 0;
      while (!u_sender.finished()) begin
        @(posedge clk);
        waited++;
        if (waited > 200) begin
          fatal($sformatf("trial %0d: the stray body beat is not sent after the core reset", trial));
        end
      end
      if (u_sender.first_beat_cycle - u_sender.first_credit_cycle != beat_delay) begin
        error($sformatf("trial %0d: the beat went %0d cycles after the first credit, not %0d", trial,
                        u_sender.first_beat_cycle - u_sender.first_credit_cycle + 1, beat_delay + 1));
      end

      // read ERROR once CORE_RESET has fallen
      u_ahb.wait_all();
      if (u_ahb.result_resp[write_id] != RESP_OKAY) begin
        error($sformatf("trial %0d: the ERROR clear did not get OKAY", trial));
      end
      rise = -1;
      fall = -1;
      for (int id = first_read; id < first_read + CLEAR_RESET_READS; id++) begin
        if (u_ahb.result_data[id][0]) begin
          rise = rise < 0 ? id : rise;
        end else if (rise >= 0 && fall < 0) begin
          fall = id;
        end
      end
      if (rise < 0) begin
        error($sformatf("trial %0d: STATUS.CORE_RESET does not rise for a %0d-cycle core reset", trial,
                        low_cycles));
      end
      if (fall < 0) begin
        u_ahb.poll(REG_STATUS, 32'h0, 32'h1, 40,
                   $sformatf("trial %0d: STATUS.CORE_RESET after the core reset", trial));
        fall_cycle = u_ahb.cycle;
      end else begin
        fall_cycle = u_ahb.result_cycle[fall];
      end
      while (u_ahb.cycle < fall_cycle + CLEAR_RESET_SETTLE) begin
        @(posedge hclk);
      end
      u_ahb.read(REG_ERROR, value);
      if (value !== 32'h2) begin
        failures++;
        note($sformatf("trial %0d: ERROR reads %08x, expected 00000002 (reset %0.2f after the write, %0d low, %s)",
                       trial, value, real'(quarters) / 4.0, low_cycles,
                       beat_delay ? "beat a cycle late" : "beat after the first credit"));
      end
    end

    note($sformatf("clear before a core reset: %0d of %0d trials failed", failures, trials));
    if (failures != 0) begin
      error($sformatf("ERROR.LIST_OVERFLOW flagged after a core reset read 0 in %0d of %0d trials", failures,
                      trials));
    end
    u_sender.running = 0;
    final_checks(1, 2'b11, u_sender.expected_errors);
  endtask

  // fabric reset alone in mid-traffic, with batch 1 in progress at the reset
  // and batch 2 arriving after ENABLE has fallen in the core
  task automatic test_fabric_reset(string name);
    int waited;
    int batches;
    logic [31:0] value;
    load_case(name);
    if (u_sender.batch_count < 3) begin
      fatal($sformatf("case %s has %0d batches, the fabric reset run needs three", name, u_sender.batch_count));
    end
    bring_up();
    enable(2'b11);
    u_sender.stop_at = u_sender.batch_end_index[1];
    u_sender.running = 1;

    waited = 0;
    while (irq !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        fatal("no BATCH_DONE interrupt for batch 0");
      end
    end
    u_sender.stop_at = u_sender.batch_end_index[1] + 1;
    waited = 0;
    while (u_sender.next_index <= u_sender.batch_end_index[1]) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fatal("the batch end of batch 1 is not sent");
      end
    end
    note($sformatf("fabric reset after the batch end of batch 1, %0d tiles drained", u_receiver.tiles_received));
    void'(u_ahb.push_read(REG_ID, ID_VALUE));
    void'(u_ahb.push_read(REG_CTRL, 32'h1));
    void'(u_ahb.push_read(REG_IRQ_ENABLE, 32'h3));
    void'(u_ahb.push_read(REG_IRQ_STATUS, 32'h1, 32'h3));
    u_ahb.traffic_in_reset = 1;
    u_ahb.assert_reset();
    repeat (40) @(posedge clk);
    u_sender.stop_at = 1 << 30;

    waited = 0;
    while (u_receiver.tiles_received < u_sender.tiles_through_batch[1]) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        fatal("batch 1 is not drained during the fabric reset");
      end
    end
    wait_quiet(2000, 200000);
    if (!u_sender.finished()) begin
      note($sformatf("link stopped at beat %0d of %0d while the core holds batch 2", u_sender.next_index,
                     u_sender.beat_count));
    end

    u_ahb.traffic_in_reset = 0;
    u_ahb.release_reset_with(u_ahb.make(1, REG_IRQ_ENABLE, 32'h2, RESP_OKAY, 0, 0));
    u_ahb.check(REG_IRQ_ENABLE, 32'h2);
    u_ahb.check(REG_CTRL, 32'h0);
    u_ahb.poll(REG_IRQ_STATUS, 32'h1, 32'h1, 20, "BATCH_DONE held through the fabric reset");
    u_ahb.check(REG_IRQ_STATUS, 32'h1, 32'h3);
    u_ahb.expect_irq(0, "BATCH_DONE masked by IRQ_ENABLE");
    u_ahb.write(REG_IRQ_ENABLE, 32'h3);
    u_ahb.expect_irq(1, "BATCH_DONE enabled");
    u_ahb.write(REG_IRQ_STATUS, 32'h1);
    u_ahb.check(REG_IRQ_STATUS, 32'h0, 32'h3);
    u_ahb.expect_irq(0, "BATCH_DONE cleared");
    u_ahb.check(REG_STATUS, 32'h0, 32'h5);

    repeat (500) @(posedge clk);
    u_ahb.read(REG_BATCHES, value);
    batches = int'(value);
    if (batches != 2) begin
      error($sformatf("%0d batches broadcast while the core holds batch 2", batches));
    end
    if (u_receiver.tiles_received != u_sender.tiles_through_batch[1]) begin
      error($sformatf("%0d tiles drained while batch 2 is held, batches 0 and 1 hold %0d", u_receiver.tiles_received,
                      u_sender.tiles_through_batch[1]));
    end
    u_ahb.check(REG_TILES, u_sender.tiles_through_batch[1]);

    u_ahb.write(REG_CTRL, 1);
    wait_done(name);
    print_cycles();
    final_checks(1, 2'b11, u_sender.expected_errors);
  endtask

  task automatic ahb_sequence();
    transfer_t sequential;
    sequential = u_ahb.make(0, REG_ID, 0, RESP_OKAY, ID_VALUE, 32'hffff_ffff);
    sequential.trans = 2'd3;
    void'(u_ahb.push_write(REG_CTRL, 32'h1));
    void'(u_ahb.push_read(REG_CTRL, 32'h1));
    void'(u_ahb.push_read(REG_ID, ID_VALUE));
    void'(u_ahb.push_idle(1));
    void'(u_ahb.push_write(REG_IRQ_ENABLE, 32'hffff_ffff));
    void'(u_ahb.push_read(REG_IRQ_ENABLE, 32'h3));
    void'(u_ahb.push_read(12'h020, 0, 0, RESP_ERROR));
    void'(u_ahb.push_read(REG_ID, ID_VALUE));
    void'(u_ahb.push_sized(1, REG_CTRL, 3'd1, 32'h0, RESP_ERROR));
    void'(u_ahb.push_read(REG_CTRL, 32'h1));
    void'(u_ahb.push_other(0, 3));
    void'(u_ahb.push_read(REG_STATUS, 32'h0, 32'hffff_fffb));
    void'(u_ahb.push_sized(1, 12'h100, 3'd2, 32'hffff_ffff, RESP_ERROR));
    void'(u_ahb.push_sized(1, 12'hffc, 3'd2, 32'hffff_ffff, RESP_ERROR));
    void'(u_ahb.push_idle(1, 2'd1));
    void'(u_ahb.push(sequential));
    void'(u_ahb.push_idle(0, 2'd0));
    void'(u_ahb.push_write(REG_ID, 32'h0));
    void'(u_ahb.push_read(REG_ID, ID_VALUE));
    void'(u_ahb.push_other(1, 0));
    void'(u_ahb.push_other(0, 2));
    void'(u_ahb.push_read(12'h7fc, 0, 0, RESP_ERROR));
    void'(u_ahb.push_write(REG_IRQ_ENABLE, 32'h0));
    void'(u_ahb.push_write(REG_CTRL, 32'h0));
    void'(u_ahb.push_read(REG_CTRL, 32'h0));
    void'(u_ahb.push_read(REG_IRQ_ENABLE, 32'h0));
    void'(u_ahb.push_sized(0, REG_ID, 3'd0, 0, RESP_ERROR));
    void'(u_ahb.push_sized(0, REG_ID, 3'd1, 0, RESP_ERROR));
    void'(u_ahb.push_sized(0, REG_ID, 3'd3, 0, RESP_ERROR));
    void'(u_ahb.push_sized(1, REG_IRQ_ENABLE, 3'd0, 32'h3, RESP_ERROR));
    void'(u_ahb.push_read(REG_IRQ_ENABLE, 32'h0));
    void'(u_ahb.push_write(REG_STATUS, 32'hffff_ffff));
    void'(u_ahb.push_read(REG_STATUS, 32'h0, 32'hffff_fffb));
    void'(u_ahb.push_write(REG_BATCHES, 32'hffff_ffff));
    void'(u_ahb.push_write(REG_TILES, 32'hffff_ffff));
    void'(u_ahb.push_read(REG_BATCHES, 32'h0));
    void'(u_ahb.push_read(REG_TILES, 32'h0));
    void'(u_ahb.push_write(REG_ERROR, 32'hffff_ffff));
    void'(u_ahb.push_read(REG_ERROR, 32'h0));
    void'(u_ahb.push_write(REG_IRQ_STATUS, 32'hffff_ffff));
    void'(u_ahb.push_read(REG_IRQ_STATUS, 32'h0));
    u_ahb.wait_all();
  endtask

  // An error flagged in the core after an ERROR clear has reached it sets its
  // bit again. The clear request rises as the write's data phase ends and acts
  // in the core after its two-flop synchronizer, so a beat without credit sent
  // from half a fabric cycle later must show NO_CREDIT in a later read, also
  // while the clear's handshake is still completing.
  task automatic ahb_clear_then_error();
    int id;
    foreach (CLEAR_TO_ERROR_CYCLES[i]) begin
      repeat (20) @(posedge hclk);
      id = u_ahb.push_write(REG_ERROR, 32'h8);
      while (!u_ahb.result_resp.exists(id)) begin
        @(negedge hclk);
      end
      repeat (CLEAR_TO_ERROR_CYCLES[i]) @(posedge clk);
      u_sender.inject(16);
      u_ahb.poll(REG_ERROR, 32'h8, 32'h1f, 40,
                 $sformatf("ERROR.NO_CREDIT flagged %0d core cycles after its clear", CLEAR_TO_ERROR_CYCLES[i]));
    end
  endtask

  // A read in the cycle after a write shows what the write did. ERROR.NO_CREDIT
  // is set first by a beat sent without credit while the held batch fills the
  // intake, and once cleared it must not read as set in any later cycle.
  task automatic ahb_write_then_read();
    int waited;
    u_sender.running = 1;
    waited = 0;
    while (u_sender.beats_sent < 16) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fatal($sformatf("only %0d beats sent after the credit grant", u_sender.beats_sent));
      end
    end
    repeat (60) @(posedge clk);
    u_sender.inject(16);
    u_ahb.poll(REG_ERROR, 32'h8, 32'h1f, 40, "ERROR.NO_CREDIT after a beat without credit");
    u_ahb.poll(REG_IRQ_STATUS, 32'h2, 32'h3, 20, "IRQ_STATUS.ERROR after a beat without credit");
    ahb_clear_then_error();

    void'(u_ahb.push_write(REG_IRQ_ENABLE, 32'h2));
    void'(u_ahb.push_read(REG_IRQ_ENABLE, 32'h2));
    void'(u_ahb.push_write(REG_IRQ_ENABLE, 32'h0));
    void'(u_ahb.push_read(REG_IRQ_ENABLE, 32'h0));
    void'(u_ahb.push_write(REG_IRQ_STATUS, 32'h2));
    void'(u_ahb.push_read(REG_IRQ_STATUS, 32'h0, 32'h3));
    void'(u_ahb.push_write(REG_ERROR, 32'h8));
    for (int i = 0; i < 40; i++) begin
      void'(u_ahb.push_read(REG_ERROR, 32'h0, 32'h1f));
    end
    void'(u_ahb.push_write(REG_CTRL, 32'h1));
    void'(u_ahb.push_read(REG_CTRL, 32'h1));
    u_ahb.wait_all();
  endtask

  // register access over AHB-Lite
  task automatic test_ahb(string name);
    load_case(name);
    bring_up();

    u_ahb.check(REG_ID, ID_VALUE);
    u_ahb.check(REG_CTRL, 0);
    u_ahb.check(REG_STATUS, 0);
    u_ahb.check(REG_IRQ_STATUS, 0);
    u_ahb.check(REG_IRQ_ENABLE, 0);
    u_ahb.check(REG_ERROR, 0);
    u_ahb.check(REG_BATCHES, 0);
    u_ahb.check(REG_TILES, 0);

    ahb_sequence();

    u_ahb.cancel_on_error = 1;
    void'(u_ahb.push_read(12'h020, 0, 0, RESP_ERROR));
    void'(u_ahb.push_write(REG_CTRL, 32'h1));
    void'(u_ahb.push_read(REG_CTRL, 32'h0));
    void'(u_ahb.push_sized(1, REG_IRQ_ENABLE, 3'd4, 32'h3, RESP_ERROR));
    void'(u_ahb.push_write(REG_IRQ_ENABLE, 32'h3));
    void'(u_ahb.push_read(REG_IRQ_ENABLE, 32'h0));
    u_ahb.wait_all();
    u_ahb.cancel_on_error = 0;

    ahb_sequence();
    ahb_write_then_read();

    enable(2'b00);
    u_sender.running = 1;
    wait_done(name);
    print_cycles();
    u_ahb.poll(REG_IRQ_STATUS, 32'h1, 32'h1, 40, "IRQ_STATUS.BATCH_DONE");
    u_ahb.check(REG_IRQ_STATUS, {31'b0, u_sender.expected_errors != 0} << 1 | 32'h1, 32'h3);
    u_ahb.expect_irq(0, "IRQ_ENABLE is 0");
    u_ahb.write_irq_step(REG_IRQ_ENABLE, 32'h1, 0, 1, "IRQ_ENABLE.BATCH_DONE set");
    u_ahb.write_irq_step(REG_IRQ_STATUS, 32'h2, 1, 1, "IRQ_STATUS.ERROR cleared");
    u_ahb.check(REG_IRQ_STATUS, 32'h1, 32'h1);
    u_ahb.write_irq_step(REG_IRQ_STATUS, 32'h0, 1, 1, "IRQ_STATUS written with 0");
    u_ahb.check(REG_IRQ_STATUS, 32'h1, 32'h1);
    u_ahb.write_irq_step(REG_IRQ_ENABLE, 32'h2, 1, 0, "IRQ_ENABLE.BATCH_DONE cleared");
    u_ahb.write_irq_step(REG_IRQ_ENABLE, 32'h1, 0, 1, "IRQ_ENABLE.BATCH_DONE set again");
    u_ahb.write_irq_step(REG_IRQ_STATUS, 32'h1, 1, 0, "IRQ_STATUS.BATCH_DONE cleared");
    u_ahb.check(REG_IRQ_STATUS, 32'h0, 32'h1);
    u_ahb.expect_irq(0, "IRQ_STATUS.BATCH_DONE cleared");
    final_checks(0, 2'b01, u_sender.expected_errors);
  endtask

  initial begin
    clk = 0;
    hclk = 0;
    rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
      note("no +period_ns, the core clock runs at 0.943 ns");
    end
    if (period_ns <= 0.01) begin
      fatal($sformatf("core clock period %f ns", period_ns));
    end
    note($sformatf("test %s, seed %0d, core clock %0.3f ns, fabric clock %0.3f ns", test_name, seed, period_ns,
                   HCLK_PERIOD_NS));
    u_sender.set_seed(seed);
    u_receiver.set_seed(seed);
    u_ahb.set_seed(seed);

    fork
      run_core_clock();
      run_fabric_clock();
      begin
        #(WATCHDOG_NS);
        fatal($sformatf("watchdog: test %s still running after %0.0f ns", test_name, WATCHDOG_NS));
      end
    join_none

    case (test_name)
      "workload": test_workload(100);
      "random": run_plain("random", 60, 30);
      "split": begin
        run_plain("split", 90, 10);
        run_next("parts");
        run_next("five_open");
        run_next("tile_limit");
        run_next("close_out");
        run_next("reopen");
      end
      "offscreen": begin
        run_plain("offscreen", 90, 10);
        run_next("edges");
      end
      "loop": begin
        run_plain("loop", 100, 0);
        run_next("stacks");
        run_next("skips");
        run_next("queued");
        test_port_rate("port_rate");
        test_port_pairs("port_pairs");
      end
      "cutoff": begin
        run_plain("cutoff", 100, 0);
        run_next("last_done");
        run_next("halves");
      end
      "errors": test_errors();
      "core_reset": begin
        test_core_reset("random");
        test_clear_then_core_reset("stray_body");
      end
      "fabric_reset": test_fabric_reset("random");
      "ahb": test_ahb("offscreen");
      "ready": test_workload(50);
      "backpressure": test_backpressure();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
