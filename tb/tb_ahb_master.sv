module tb_ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  input  logic        irq
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] NONSEQ = 2'd2;

  typedef enum int {
    DATA_NONE,
    DATA_OURS,
    DATA_OTHER
  } owner_t;

  typedef enum int {
    MONITOR_IDLE,
    MONITOR_TRANSFER,
    MONITOR_ERROR
  } monitor_t;

  transfer_t pending [$];
  int result_resp [int];
  logic [31:0] result_data [int];
  longint result_cycle [int];
  int next_id = 0;

  owner_t data_owner = DATA_NONE;
  logic other_ready = 1;
  bit cancel_on_error = 0;
  bit reset_request = 0;
  bit release_request = 0;
  bit traffic_in_reset = 0;
  logic [31:0] random_state = 32'h3c6e_f372;

  transfer_t address_item;
  transfer_t data_item;
  bit address_valid = 0;
  bit data_valid = 0;
  bit error_first_seen = 0;
  int waits_left = 0;

  monitor_t monitor_state = MONITOR_IDLE;
  longint monitor_cycle = 0;
  logic irq_seen [0:63];
  int reset_low_edges = 0;
  bit fabric_reset_acted = 0;
  longint cycle = 0;

  assign hready = data_owner == DATA_OURS ? hreadyout : (data_owner == DATA_OTHER ? other_ready : 1'b1);

  initial begin
    hresetn = 0;
    hsel = 0;
    haddr = 0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 0;
    hprot = 0;
    hwdata = 0;
  end

  function automatic void set_seed(int seed);
    random_state = seed_state(seed, 3);
  endfunction

  function automatic string response_name(int resp);
    string name;
    name = resp == RESP_ERROR ? "ERROR" : "OKAY";
    return name;
  endfunction

  function automatic string describe(transfer_t item);
    string direction;
    direction = item.write ? "write" : "read";
    return $sformatf("%s %03x (htrans %0d, hsize %0d)", direction, item.addr, item.trans, item.size);
  endfunction

  task automatic drive_quiet();
    random_state = xorshift(random_state);
    hsel <= 0;
    htrans <= IDLE;
    haddr <= {random_state[6:2], 2'b00};
    hwrite <= random_state[7];
    hsize <= 3'd2;
    hburst <= random_state[10:8];
    hprot <= random_state[14:11];
  endtask

  task automatic drive_address(transfer_t item);
    random_state = xorshift(random_state);
    hsel <= item.select;
    htrans <= item.trans;
    haddr <= item.addr;
    hwrite <= item.write;
    hsize <= item.size;
    hburst <= random_state[2:0];
    hprot <= random_state[6:3];
  endtask

  function automatic void complete(transfer_t item, logic response, logic [31:0] data);
    int resp;
    resp = response ? RESP_ERROR : RESP_OKAY;
    if (item.select) begin
      if (response && !error_first_seen) begin
        error($sformatf("%s: ERROR response without its first cycle", describe(item)));
      end
      if (!response && error_first_seen) begin
        error($sformatf("%s: OKAY after a wait state", describe(item)));
      end
      if (!item.trans[1] && response) begin
        error($sformatf("%s: IDLE or BUSY transfer got ERROR", describe(item)));
      end
      if (item.expect_resp != RESP_EITHER && resp != item.expect_resp) begin
        error($sformatf("%s: response %s, expected %s", describe(item), response_name(resp),
                        response_name(item.expect_resp)));
      end
      if (!response && !item.write && item.trans[1]) begin
        if ($isunknown(data)) begin
          error($sformatf("%s: hrdata has unknown bits", describe(item)));
        end else if (((data ^ item.expect_data) & item.data_mask) != 0) begin
          error($sformatf("%s: read %08x, expected %08x under mask %08x", describe(item), data, item.expect_data,
                          item.data_mask));
        end
      end
    end else begin
      resp = RESP_OKAY;
    end
    if (item.id >= 0) begin
      result_resp[item.id] = resp;
      result_data[item.id] = data;
      result_cycle[item.id] = cycle;
    end
  endfunction

  function automatic void abort_all();
    if (data_valid) begin
      result_resp[data_item.id] = RESP_RESET;
      result_data[data_item.id] = 0;
    end
    if (address_valid) begin
      result_resp[address_item.id] = RESP_RESET;
      result_data[address_item.id] = 0;
    end
    while (pending.size() > 0 && !release_request) begin
      transfer_t item;
      item = pending.pop_front();
      result_resp[item.id] = RESP_RESET;
      result_data[item.id] = 0;
    end
    data_valid = 0;
    address_valid = 0;
  endfunction

  // bus driver, with one address phase and one data phase in flight
  always @(posedge hclk) begin
    logic ready_now;
    logic response_now;
    logic [31:0] data_now;

    cycle++;
    ready_now = hready;
    response_now = hresp;
    data_now = hrdata;

    if (reset_request) begin
      reset_request = 0;
      hresetn <= 0;
    end

    if (!hresetn) begin
      abort_all();
      data_owner <= DATA_NONE;
      other_ready <= 1;
      random_state = xorshift(random_state);
      hwdata <= random_state;
      if (release_request && pending.size() > 0) begin
        release_request = 0;
        hresetn <= 1;
        address_item = pending.pop_front();
        address_valid = 1;
        drive_address(address_item);
      end else if (traffic_in_reset) begin
        hsel <= 1;
        htrans <= NONSEQ;
        haddr <= random_state[8] ? REG_CTRL : REG_IRQ_ENABLE;
        hwrite <= 1;
        hsize <= 3'd2;
      end else begin
        drive_quiet();
      end
    end else begin
      if (data_valid) begin
        if (ready_now) begin
          complete(data_item, response_now, data_now);
          data_valid = 0;
        end else if (data_owner == DATA_OURS) begin
          if (error_first_seen) begin
            error($sformatf("%s: more than one wait state", describe(data_item)));
          end
          error_first_seen = 1;
          if (cancel_on_error && address_valid && address_item.trans[1]) begin
            result_resp[address_item.id] = RESP_CANCELLED;
            result_data[address_item.id] = 0;
            address_item.trans = IDLE;
            address_item.expect_resp = RESP_OKAY;
            address_item.id = -1;
            htrans <= IDLE;
          end
        end else begin
          waits_left--;
          other_ready <= waits_left <= 0;
        end
      end

      if (ready_now) begin
        random_state = xorshift(random_state);
        if (address_valid) begin
          data_item = address_item;
          error_first_seen = 0;
          if (address_item.select) begin
            data_valid = 1;
            data_owner <= DATA_OURS;
          end else if (address_item.trans[1]) begin
            data_valid = 1;
            data_owner <= DATA_OTHER;
            waits_left = address_item.other_waits;
            other_ready <= waits_left <= 0;
          end else begin
            data_valid = 0;
            data_owner <= DATA_NONE;
            if (address_item.id >= 0) begin
              result_resp[address_item.id] = RESP_OKAY;
              result_data[address_item.id] = 0;
            end
          end
          hwdata <= address_item.write && address_item.trans[1] ? address_item.wdata : random_state;
        end else begin
          data_valid = 0;
          data_owner <= DATA_NONE;
          hwdata <= random_state;
        end
        if (pending.size() > 0) begin
          address_item = pending.pop_front();
          address_valid = 1;
          drive_address(address_item);
        end else begin
          address_valid = 0;
          drive_quiet();
        end
      end
    end
  end

  // protocol checks on the slave's outputs
  always @(posedge hclk) begin
    monitor_cycle++;
    irq_seen[monitor_cycle % 64] = irq;
    if (fabric_reset_acted && ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(irq))) begin
      error("hreadyout, hresp or irq is unknown");
    end
    if (!hresetn) begin
      if (reset_low_edges >= 1) begin
        fabric_reset_acted = 1;
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          error("while hresetn is low, hreadyout must be 1 and hresp 0");
        end
        if (irq !== 1'b0) begin
          error("irq does not fall while hresetn is low");
        end
      end
      reset_low_edges++;
      monitor_state = MONITOR_IDLE;
    end else begin
      reset_low_edges = 0;
      case (monitor_state)
        MONITOR_IDLE: begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
            error($sformatf("hreadyout %b hresp %b outside a transfer of this slave", hreadyout, hresp));
          end
        end
        MONITOR_TRANSFER: begin
          if (hreadyout === 1'b0 && hresp === 1'b1) begin
            monitor_state = MONITOR_ERROR;
          end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
            error($sformatf("hreadyout %b hresp %b in the first data cycle: neither OKAY nor ERROR's first cycle",
                            hreadyout, hresp));
          end
        end
        MONITOR_ERROR: begin
          if (hreadyout !== 1'b1 || hresp !== 1'b1) begin
            error($sformatf("hreadyout %b hresp %b in the second cycle of an ERROR response", hreadyout, hresp));
          end
        end
        default: begin
        end
      endcase
      if (hready === 1'b1) begin
        monitor_state = hsel === 1'b1 && htrans[1] === 1'b1 ? MONITOR_TRANSFER : MONITOR_IDLE;
      end
    end
  end

  function automatic transfer_t make(logic write, logic [11:0] addr, logic [31:0] wdata, int expect_resp,
                                     logic [31:0] expect_data, logic [31:0] data_mask);
    transfer_t item;
    item.id = next_id;
    next_id++;
    item.trans = NONSEQ;
    item.select = 1;
    item.write = write;
    item.addr = addr;
    item.size = 3'd2;
    item.wdata = wdata;
    item.other_waits = 0;
    item.expect_resp = expect_resp;
    item.expect_data = expect_data;
    item.data_mask = data_mask;
    return item;
  endfunction

  function automatic int push(transfer_t item);
    pending.push_back(item);
    return item.id;
  endfunction

  function automatic int push_write(logic [11:0] addr, logic [31:0] data, int expect_resp = RESP_OKAY);
    return push(make(1, addr, data, expect_resp, 0, 0));
  endfunction

  function automatic int push_read(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = 32'hffff_ffff,
                                   int expect_resp = RESP_OKAY);
    return push(make(0, addr, 0, expect_resp, value, mask));
  endfunction

  function automatic int push_idle(logic select = 1, logic [1:0] trans = IDLE);
    transfer_t item;
    item = make(1, REG_CTRL, 32'h0000_0001, RESP_OKAY, 0, 0);
    item.select = select;
    item.trans = trans;
    return push(item);
  endfunction

  function automatic int push_other(logic write, int waits);
    transfer_t item;
    item = make(write, REG_CTRL, 32'h0000_0001, RESP_OKAY, 0, 0);
    item.select = 0;
    item.other_waits = waits;
    return push(item);
  endfunction

  function automatic int push_sized(logic write, logic [11:0] addr, logic [2:0] size, logic [31:0] wdata,
                                    int expect_resp);
    transfer_t item;
    item = make(write, addr, wdata, expect_resp, 0, 0);
    item.size = size;
    return push(item);
  endfunction

  task automatic wait_for(int id, int limit = 2000);
    int waited;
    waited = 0;
    while (!result_resp.exists(id)) begin
      @(posedge hclk);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("AHB transfer %0d did not complete in %0d cycles", id, limit));
      end
    end
  endtask

  task automatic wait_all(int limit = 4000);
    wait_for(next_id - 1, limit);
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data, int expect_resp = RESP_OKAY);
    int id;
    id = push_write(addr, data, expect_resp);
    wait_for(id);
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data, input int expect_resp = RESP_OKAY);
    int id;
    id = push_read(addr, 0, 0, expect_resp);
    wait_for(id);
    data = result_data[id];
  endtask

  task automatic check(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = 32'hffff_ffff);
    int id;
    id = push_read(addr, value, mask);
    wait_for(id);
  endtask

  task automatic check_error(logic write, logic [11:0] addr);
    int id;
    id = push(make(write, addr, 32'hffff_ffff, RESP_ERROR, 0, 0));
    wait_for(id);
  endtask

  // the fabric copies of core state lag by a few cycles, so reads repeat
  task automatic poll(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, int reads, string what);
    int id;
    for (int i = 0; i < reads; i++) begin
      id = push_read(addr, 0, 0);
      wait_for(id);
      if (result_resp[id] == RESP_OKAY && (result_data[id] & mask) == (value & mask)) begin
        return;
      end
    end
    error($sformatf("%s: register %03x reads %08x after %0d reads, expected %08x under mask %08x", what, addr,
                    result_data[id], reads, value, mask));
  endtask

  task automatic assert_reset();
    reset_request = 1;
    @(posedge hclk);
    @(posedge hclk);
  endtask

  // the queued transfer takes the address phase of the first cycle after the reset
  task automatic release_reset_with(transfer_t item);
    pending.push_back(item);
    release_request = 1;
    wait_for(item.id);
  endtask

  // irq follows IRQ_STATUS AND IRQ_ENABLE one cycle after the write that
  // changes them, so it still shows the old term at the next edge
  task automatic write_irq_step(logic [11:0] addr, logic [31:0] data, logic old_value, logic new_value,
                                string what);
    int id;
    longint edge_done;
    id = push_write(addr, data);
    wait_for(id);
    edge_done = result_cycle[id];
    while (monitor_cycle < edge_done + 2) begin
      @(posedge hclk);
    end
    if (irq_seen[(edge_done + 1) % 64] !== old_value || irq_seen[(edge_done + 2) % 64] !== new_value) begin
      error($sformatf("%s: irq is %b and %b in the two cycles after the write, expected %b and %b", what,
                      irq_seen[(edge_done + 1) % 64], irq_seen[(edge_done + 2) % 64], old_value, new_value));
    end
  endtask

  task automatic expect_irq(logic value, string what);
    repeat (3) @(posedge hclk);
    if (irq !== value) begin
      error($sformatf("%s: irq is %b, expected %b", what, irq, value));
    end
  endtask

endmodule
