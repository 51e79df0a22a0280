module rast_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,
  input  logic        clk,
  input  logic        core_rst,
  input  logic [4:0]  error_set,
  input  logic        batch_done,
  input  logic [31:0] batches,
  input  logic [31:0] tiles,
  input  logic        core_busy,
  output logic        enable
);

  localparam logic [31:0] ID_VALUE = 32'h5342_0100;

  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_IRQ_STATUS = 3'd3;
  localparam logic [2:0] REG_IRQ_ENABLE = 3'd4;
  localparam logic [2:0] REG_ERROR = 3'd5;
  localparam logic [2:0] REG_BATCHES = 3'd6;
  localparam logic [2:0] REG_TILES = 3'd7;

  // reset notices: each domain's reset is held as a level until the other
  // domain has seen it, so that a short core reset is never missed
  logic       core_notice;
  logic [2:0] notice_hold;
  logic       core_notice_fabric;
  logic       core_notice_late;
  logic       core_notice_seen;
  logic       core_block;
  logic       fabric_notice;
  logic       fabric_notice_core;
  logic       fabric_notice_late;
  logic       fabric_notice_seen;
  logic       fabric_block;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_notice <= 1'b1;
      notice_hold <= 3'd4;
    end else begin
      if (notice_hold != 3'd0)
        notice_hold <= notice_hold - 3'd1;
      if (core_notice_seen && notice_hold == 3'd0)
        core_notice <= 1'b0;
    end
  end

  sync_bit u_core_notice_sync (
    .clk (hclk),
    .d   (core_notice),
    .q   (core_notice_fabric)
  );

  sync_bit u_core_notice_return (
    .clk (clk),
    .d   (core_notice_fabric),
    .q   (core_notice_seen)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn)
      fabric_notice <= 1'b1;
    else if (fabric_notice_seen)
      fabric_notice <= 1'b0;
  end

  sync_bit u_fabric_notice_sync (
    .clk (clk),
    .d   (fabric_notice),
    .q   (fabric_notice_core)
  );

  sync_bit u_fabric_notice_return (
    .clk (hclk),
    .d   (fabric_notice_core),
    .q   (fabric_notice_seen)
  );

  // a notice and a handshake line that changed together may resolve one
  // cycle apart, so each notice is stretched by a cycle where it is used
  always_ff @(posedge hclk) begin
    core_notice_late <= core_notice_fabric;
  end

  always_ff @(posedge clk) begin
    fabric_notice_late <= fabric_notice_core;
  end

  assign core_block = core_notice_fabric || core_notice_late;
  assign fabric_block = fabric_notice_core || fabric_notice_late;

  // enable into the core
  logic ctrl_enable;

  sync_bit u_enable_sync (
    .clk (clk),
    .d   (ctrl_enable),
    .q   (enable)
  );

  // core side: error register, events and the mirror source
  logic [4:0]  error_reg;
  logic        clear_req_core;
  logic        clear_ack;
  logic        clear_take;
  logic [4:0]  clear_hold;
  logic        clear_req;
  logic        mirror_req;
  logic        mirror_ack_core;
  logic        mirror_start;
  logic        mirror_abort;
  logic [72:0] mirror_hold;
  logic [1:0]  events_new;
  logic [1:0]  events_pending;

  // A clear raised before a core reset names bits that the reset has lost.
  // The fabric side withdraws it only once it sees the reset's notice, and
  // the withdrawal can arrive here after the notice has ended, so after a
  // reset the core takes no clear until it has seen the request low with its
  // notice ended.
  logic clear_armed;

  assign clear_take = clear_req_core && !clear_ack && clear_armed && !fabric_block;

  always_ff @(posedge clk) begin
    if (core_rst)
      clear_armed <= 1'b0;
    else if (!core_notice && !clear_req_core)
      clear_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      clear_ack <= 1'b0;
      error_reg <= 5'd0;
    end else begin
      if (clear_ack && !clear_req_core)
        clear_ack <= 1'b0;
      else if (clear_take)
        clear_ack <= 1'b1;
      error_reg <= (error_reg & ~(clear_take ? clear_hold : 5'd0)) | error_set;
    end
  end

  // events are taken into the mirror one cycle after they happen, when the
  // counts and error bits already show them
  assign events_new = {error_set != 5'd0, batch_done};
  assign mirror_start = !mirror_req && !mirror_ack_core && !fabric_block && !core_notice;
  assign mirror_abort = mirror_req && !mirror_ack_core && fabric_block;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mirror_req <= 1'b0;
      events_pending <= 2'd0;
    end else begin
      if (mirror_start)
        mirror_req <= 1'b1;
      else if (mirror_req && (mirror_ack_core || fabric_block))
        mirror_req <= 1'b0;
      if (mirror_start)
        events_pending <= events_new;
      else if (mirror_abort)
        events_pending <= events_pending | mirror_hold[72:71] | events_new;
      else
        events_pending <= events_pending | events_new;
    end
  end

  always_ff @(posedge clk) begin
    if (mirror_start)
      mirror_hold <= {events_pending, enable, core_busy, error_reg, batches, tiles};
  end

  // fabric side: mirror of the core registers
  logic        mirror_req_fabric;
  logic        mirror_ack;
  logic        capture;
  logic        mirror_enabled;
  logic        mirror_busy;
  logic [4:0]  mirror_error;
  logic [31:0] mirror_batches;
  logic [31:0] mirror_tiles;

  sync_bit u_mirror_req_sync (
    .clk (hclk),
    .d   (mirror_req),
    .q   (mirror_req_fabric)
  );

  assign capture = mirror_req_fabric && !mirror_ack && !fabric_notice && !core_block;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      mirror_ack <= 1'b0;
    else if (mirror_ack && !mirror_req_fabric)
      mirror_ack <= 1'b0;
    else if (capture)
      mirror_ack <= 1'b1;
  end

  sync_bit u_mirror_ack_sync (
    .clk (clk),
    .d   (mirror_ack),
    .q   (mirror_ack_core)
  );

  // the copy outlives a fabric reset and is cleared while the core is in reset
  always_ff @(posedge hclk) begin
    if (core_block)
      {mirror_enabled, mirror_busy, mirror_error, mirror_batches, mirror_tiles} <= 71'd0;
    else if (capture)
      {mirror_enabled, mirror_busy, mirror_error, mirror_batches, mirror_tiles} <= mirror_hold[70:0];
  end

  // address phase, decoded before the edge that ends it
  logic       transfer;
  logic [2:0] index;
  logic       bad_address;
  logic       refused;
  logic       error_start;
  logic       read_start;
  logic       write_start;

  assign transfer = hsel && hready && htrans[1];
  assign index = haddr[4:2];
  assign bad_address = haddr[11:5] != 7'd0 || haddr[1:0] != 2'd0 || hsize != 3'd2;
  assign refused = bad_address || (index >= REG_ERROR && core_block);
  assign error_start = transfer && refused;
  assign read_start = transfer && !refused && !hwrite;
  assign write_start = transfer && !refused && hwrite;

  // data phase
  logic       write_phase;
  logic [2:0] write_index;
  logic       error_first;
  logic       irq_enable_write;
  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic [1:0] irq_clear;
  logic [1:0] irq_enable_next;
  logic       ctrl_next;
  logic [4:0] clear_write;

  assign ctrl_next = write_phase && write_index == REG_CTRL ? hwdata[0] : ctrl_enable;
  assign irq_enable_write = write_phase && write_index == REG_IRQ_ENABLE;
  assign irq_enable_next = irq_enable_write ? hwdata[1:0] : irq_enable;
  assign irq_clear = write_phase && write_index == REG_IRQ_STATUS ? hwdata[1:0] : 2'd0;
  assign clear_write = write_phase && write_index == REG_ERROR ? hwdata[4:0] : 5'd0;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
      write_index <= 3'd0;
      error_first <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      ctrl_enable <= 1'b0;
      irq_enable <= 2'd0;
      irq_status <= 2'd0;
      irq <= 1'b0;
    end else begin
      write_phase <= write_start;
      write_index <= index;
      error_first <= error_start && !error_first;
      hreadyout <= error_first || !error_start;
      hresp <= error_first || error_start;
      ctrl_enable <= ctrl_next;
      irq_enable <= irq_enable_next;
      irq_status <= (irq_status & ~irq_clear) | (capture ? mirror_hold[72:71] : 2'd0);
      irq <= (irq_status & irq_enable) != 2'd0;
    end
  end

  // read data, loaded at the end of the address phase with the values that
  // the write in the data phase leaves
  logic [31:0] read_value;
  logic [4:0]  error_hidden;

  always_comb begin
    case (index)
      REG_CTRL: read_value = {31'd0, ctrl_next};
      REG_STATUS: read_value = {29'd0, mirror_enabled, mirror_busy, core_block};
      REG_IRQ_STATUS: read_value = {30'd0, irq_status & ~irq_clear};
      REG_IRQ_ENABLE: read_value = {30'd0, irq_enable_next};
      REG_ERROR: read_value = {27'd0, mirror_error & ~(error_hidden | clear_write)};
      REG_BATCHES: read_value = mirror_batches;
      REG_TILES: read_value = mirror_tiles;
      default: read_value = ID_VALUE;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      hrdata <= 32'd0;
    else if (read_start)
      hrdata <= read_value;
  end

  // error clears into the core
  logic       clear_ack_fabric;
  logic       clear_start;
  logic [4:0] clear_pending;
  logic [4:0] clear_bits;

  assign clear_bits = clear_pending | clear_write;
  assign clear_start = !clear_req && !clear_ack_fabric && !core_block && !fabric_notice && clear_bits != 5'd0;

  always_ff @(posedge hclk) begin
    if (!hresetn || core_block) begin
      clear_req <= 1'b0;
      clear_pending <= 5'd0;
    end else if (clear_req) begin
      if (clear_ack_fabric)
        clear_req <= 1'b0;
      clear_pending <= clear_bits;
    end else if (clear_start) begin
      clear_req <= 1'b1;
      clear_pending <= 5'd0;
    end else begin
      clear_pending <= clear_bits;
    end
  end

  always_ff @(posedge hclk) begin
    if (clear_start)
      clear_hold <= clear_bits;
  end

  sync_bit u_clear_req_sync (
    .clk (clk),
    .d   (clear_req),
    .q   (clear_req_core)
  );

  sync_bit u_clear_ack_sync (
    .clk (hclk),
    .d   (clear_ack),
    .q   (clear_ack_fabric)
  );

  // ERROR reads hide the bits that a write cleared until the second capture
  // after the clear's acknowledge is seen. The first may carry a snapshot that
  // the core took before the clear, and the core starts the next only after it.
  logic       clears_acknowledged;
  logic [1:0] captures_since;

  assign clears_acknowledged = clear_write == 5'd0 && clear_pending == 5'd0 && (!clear_req || clear_ack_fabric);

  always_ff @(posedge hclk) begin
    if (!hresetn || core_block) begin
      error_hidden <= 5'd0;
      captures_since <= 2'd0;
    end else begin
      if (!clears_acknowledged)
        captures_since <= 2'd0;
      else if (capture && captures_since != 2'd2)
        captures_since <= captures_since + 2'd1;
      if (clears_acknowledged && captures_since == 2'd2)
        error_hidden <= 5'd0;
      else
        error_hidden <= error_hidden | clear_write;
    end
  end

endmodule
