module scrubbird_rast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         gl_valid,
  input  logic [1:0]   gl_kind,
  input  logic [127:0] gl_data,
  output logic         gl_credit,
  output logic         px_valid,
  output logic [18:0]  px_addr,
  output logic [255:0] px_data,
  input  logic         px_ready,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,
  input  logic         scan_en,
  input  logic [44:0]  scan_in,
  output logic [44:0]  scan_out
);

  // core reset tree: the synchronizer, a register per region (hub, channel,
  // strip) and one per unit, so that no stage both crosses the die and fans
  // out to a whole unit
  logic core_rst_n;
  logic core_rst;

  sync_bit u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  assign core_rst = !core_rst_n;

  logic hub_rst;
  logic channel_rst;
  logic strip_rst;

  always_ff @(posedge clk) begin
    hub_rst <= core_rst;
    channel_rst <= core_rst;
    strip_rst <= core_rst;
  end

  logic       intake_rst;
  logic       parambuf_rst;
  logic       tilelist_rst;
  logic       dispatch_rst;
  logic       ahb_rst;
  logic       bcast_rst;
  logic [3:0] engine_rst_n;

  always_ff @(posedge clk) begin
    intake_rst <= hub_rst;
    parambuf_rst <= hub_rst;
    tilelist_rst <= hub_rst;
    dispatch_rst <= hub_rst;
    ahb_rst <= hub_rst;
    bcast_rst <= channel_rst;
    engine_rst_n <= {4{!channel_rst}};
  end

  // gl_credit and px_valid are reset from the synchronizer on and held by the
  // region stage until their unit's own stage takes over, so that they fall
  // two cycles before the units and never rise in between
  logic link_port_rst;
  logic pixel_port_rst;

  assign link_port_rst = core_rst || hub_rst;
  assign pixel_port_rst = core_rst || strip_rst;

  // intake and memories
  logic            enable;
  logic            param_write;
  logic            param_write_half;
  logic [8:0]      param_write_index;
  logic [127:0]    param_write_data;
  logic            list_write;
  logic            list_write_parity;
  logic [7:0]      list_write_addr;
  logic [31:0]     list_write_data;
  logic [1:0]      batch_closed;
  logic [1:0][9:0] batch_records;
  logic [1:0][8:0] batch_words;
  logic [1:0]      batch_dropped;
  logic [1:0]      batch_release;
  logic            record_overflow;
  logic            list_overflow;
  logic            no_credit;
  logic            intake_busy;

  rast_intake u_intake (
    .clk             (clk),
    .rst             (intake_rst),
    .port_rst        (link_port_rst),
    .scan_en         (scan_en),
    .gl_valid        (gl_valid),
    .gl_kind         (gl_kind),
    .gl_data         (gl_data),
    .gl_credit       (gl_credit),
    .enable          (enable),
    .param_write     (param_write),
    .param_half      (param_write_half),
    .param_index     (param_write_index),
    .param_data      (param_write_data),
    .list_write      (list_write),
    .list_parity     (list_write_parity),
    .list_addr       (list_write_addr),
    .list_data       (list_write_data),
    .batch_closed    (batch_closed),
    .batch_records   (batch_records),
    .batch_words     (batch_words),
    .batch_dropped   (batch_dropped),
    .batch_release   (batch_release),
    .record_overflow (record_overflow),
    .list_overflow   (list_overflow),
    .no_credit       (no_credit),
    .busy            (intake_busy)
  );

  logic         param_read;
  logic         param_read_half;
  logic [8:0]   param_read_index;
  logic [127:0] param_record;

  rast_parambuf u_parambuf (
    .clk         (clk),
    .rst         (parambuf_rst),
    .scan_en     (scan_en),
    .write       (param_write),
    .write_half  (param_write_half),
    .write_index (param_write_index),
    .write_data  (param_write_data),
    .read        (param_read),
    .read_half   (param_read_half),
    .read_index  (param_read_index),
    .read_data   (param_record)
  );

  logic        list_read;
  logic        list_read_parity;
  logic [7:0]  list_read_addr;
  logic        list_read_valid;
  logic [31:0] list_read_word;

  rast_tilelist u_tilelist (
    .clk          (clk),
    .rst          (tilelist_rst),
    .write        (list_write),
    .write_parity (list_write_parity),
    .write_addr   (list_write_addr),
    .write_data   (list_write_data),
    .read         (list_read),
    .read_parity  (list_read_parity),
    .read_addr    (list_read_addr),
    .read_valid   (list_read_valid),
    .read_data    (list_read_word)
  );

  // dispatch and broadcast
  logic [3:0]   dispatch_valid;
  logic [1:0]   dispatch_kind;
  logic [127:0] dispatch_data;
  logic [3:0]   credit_return;
  logic [3:0]   tile_done;
  logic [3:0]   tile_full;
  logic [3:0]   engines_busy;
  logic         bad_entry;
  logic         tile_limit;
  logic         batch_done;
  logic [31:0]  batches;
  logic         dispatch_busy;

  rast_dispatch u_dispatch (
    .clk           (clk),
    .rst           (dispatch_rst),
    .scan_en       (scan_en),
    .batch_closed  (batch_closed),
    .batch_records (batch_records),
    .batch_words   (batch_words),
    .batch_dropped (batch_dropped),
    .batch_release (batch_release),
    .list_read     (list_read),
    .list_parity   (list_read_parity),
    .list_addr     (list_read_addr),
    .list_valid    (list_read_valid),
    .list_word     (list_read_word),
    .param_read    (param_read),
    .param_half    (param_read_half),
    .param_index   (param_read_index),
    .param_record  (param_record),
    .rec_valid     (dispatch_valid),
    .rec_kind      (dispatch_kind),
    .rec_data      (dispatch_data),
    .rec_credit    (credit_return),
    .tile_done     (tile_done),
    .tile_full     (tile_full),
    .bad_entry     (bad_entry),
    .tile_limit    (tile_limit),
    .batch_done    (batch_done),
    .batches       (batches),
    .busy          (dispatch_busy)
  );

  logic [3:0]   rec_valid;
  logic [1:0]   rec_kind;
  logic [127:0] rec_data;
  logic [3:0]   rec_credit;
  logic [3:0]   stat_busy;
  logic [3:0]   stat_tile_done;
  logic [3:0]   stat_full;

  rast_bcast u_bcast (
    .clk              (clk),
    .rst              (bcast_rst),
    .scan_en          (scan_en),
    .in_valid         (dispatch_valid),
    .in_kind          (dispatch_kind),
    .in_data          (dispatch_data),
    .out_valid        (rec_valid),
    .out_kind         (rec_kind),
    .out_data         (rec_data),
    .engine_credit    (rec_credit),
    .engine_tile_done (stat_tile_done),
    .engine_full      (stat_full),
    .engine_busy      (stat_busy),
    .credit           (credit_return),
    .tile_done        (tile_done),
    .full             (tile_full),
    .busy             (engines_busy)
  );

  // engines: 0 southwest, 1 southeast, 2 northwest, 3 northeast
  logic [3:0]        drn_valid;
  logic [3:0][18:0]  drn_addr;
  logic [3:0][255:0] drn_data;
  logic [3:0]        drn_last;
  logic [3:0]        drn_ready;

  rast_engine u_engine0 (
    .clk            (clk),
    .rst_n          (engine_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .rec_valid      (rec_valid[0]),
    .rec_kind       (rec_kind),
    .rec_data       (rec_data),
    .rec_credit     (rec_credit[0]),
    .drn_valid      (drn_valid[0]),
    .drn_addr       (drn_addr[0]),
    .drn_data       (drn_data[0]),
    .drn_last       (drn_last[0]),
    .drn_ready      (drn_ready[0]),
    .stat_busy      (stat_busy[0]),
    .stat_tile_done (stat_tile_done[0]),
    .stat_full      (stat_full[0])
  );

  rast_engine u_engine1 (
    .clk            (clk),
    .rst_n          (engine_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .rec_valid      (rec_valid[1]),
    .rec_kind       (rec_kind),
    .rec_data       (rec_data),
    .rec_credit     (rec_credit[1]),
    .drn_valid      (drn_valid[1]),
    .drn_addr       (drn_addr[1]),
    .drn_data       (drn_data[1]),
    .drn_last       (drn_last[1]),
    .drn_ready      (drn_ready[1]),
    .stat_busy      (stat_busy[1]),
    .stat_tile_done (stat_tile_done[1]),
    .stat_full      (stat_full[1])
  );

  rast_engine u_engine2 (
    .clk            (clk),
    .rst_n          (engine_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .rec_valid      (rec_valid[2]),
    .rec_kind       (rec_kind),
    .rec_data       (rec_data),
    .rec_credit     (rec_credit[2]),
    .drn_valid      (drn_valid[2]),
    .drn_addr       (drn_addr[2]),
    .drn_data       (drn_data[2]),
    .drn_last       (drn_last[2]),
    .drn_ready      (drn_ready[2]),
    .stat_busy      (stat_busy[2]),
    .stat_tile_done (stat_tile_done[2]),
    .stat_full      (stat_full[2])
  );

  rast_engine u_engine3 (
    .clk            (clk),
    .rst_n          (engine_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .rec_valid      (rec_valid[3]),
    .rec_kind       (rec_kind),
    .rec_data       (rec_data),
    .rec_credit     (rec_credit[3]),
    .drn_valid      (drn_valid[3]),
    .drn_addr       (drn_addr[3]),
    .drn_data       (drn_data[3]),
    .drn_last       (drn_last[3]),
    .drn_ready      (drn_ready[3]),
    .stat_busy      (stat_busy[3]),
    .stat_tile_done (stat_tile_done[3]),
    .stat_full      (stat_full[3])
  );

  // top chains are stitched in the layout
  assign scan_out[44:32] = 13'd0;

  // pixel writer
  logic [31:0] tiles;
  logic        pixwr_busy;

  rast_pixwr u_pixwr (
    .clk       (clk),
    .rst       (strip_rst),
    .port_rst  (pixel_port_rst),
    .scan_en   (scan_en),
    .drn_valid (drn_valid),
    .drn_addr  (drn_addr),
    .drn_data  (drn_data),
    .drn_last  (drn_last),
    .drn_ready (drn_ready),
    .px_valid  (px_valid),
    .px_addr   (px_addr),
    .px_data   (px_data),
    .px_ready  (px_ready),
    .tiles     (tiles),
    .busy      (pixwr_busy)
  );

  // busy: a register per region, then their or; the pixel writer registers
  // its own per column of the strip
  logic hub_busy;
  logic channel_busy;
  logic core_busy;

  always_ff @(posedge clk) begin
    if (dispatch_rst)
      hub_busy <= 1'b0;
    else
      hub_busy <= intake_busy || dispatch_busy;
  end

  always_ff @(posedge clk) begin
    if (bcast_rst)
      channel_busy <= 1'b0;
    else
      channel_busy <= engines_busy != 4'd0;
  end

  always_ff @(posedge clk) begin
    if (ahb_rst)
      core_busy <= 1'b0;
    else
      core_busy <= hub_busy || channel_busy || pixwr_busy;
  end

  // registers
  rast_ahb u_ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .clk        (clk),
    .core_rst   (ahb_rst),
    .error_set  ({tile_limit, no_credit, bad_entry, list_overflow, record_overflow}),
    .batch_done (batch_done),
    .batches    (batches),
    .tiles      (tiles),
    .core_busy  (core_busy),
    .enable     (enable)
  );

endmodule
