package bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00c;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_ERROR = 12'h014;
  localparam logic [11:0] REG_BATCHES = 12'h018;
  localparam logic [11:0] REG_TILES = 12'h01c;

  localparam logic [31:0] ID_VALUE = 32'h5342_0100;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_EITHER = 2;
  localparam int RESP_CANCELLED = -1;
  localparam int RESP_RESET = -2;

  localparam int ERROR_LIMIT = 20;

  typedef struct {
    int          id;
    logic [1:0]  trans;
    logic        select;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          other_waits;
    int          expect_resp;
    logic [31:0] expect_data;
    logic [31:0] data_mask;
  } transfer_t;

  int error_count;
  string first_error;

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first at %s", error_count, first_error);
    end
    $finish;
  endfunction

  function automatic void error(string message);
    string line;
    line = $sformatf("%0.3f ns: %s", $realtime, message);
    if (error_count == 0) begin
      first_error = line;
    end
    error_count++;
    $display("ERROR %s", line);
    if (error_count >= ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  function automatic void fatal(string message);
    error(message);
    finish_run();
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic [31:0] seed_state(int seed, int stream);
    logic [31:0] value;
    value = 32'h9e37_79b9 * (seed + 1) + 32'h7f4a_7c15 * (stream + 1);
    if (value == 0) begin
      value = 32'h1234_5678;
    end
    return xorshift(xorshift(value));
  endfunction

endpackage
