module rast_parambuf (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         write,
  input  logic         write_half,
  input  logic [8:0]   write_index,
  input  logic [127:0] write_data,
  input  logic         read,
  input  logic         read_half,
  input  logic [8:0]   read_index,
  output logic [127:0] read_data
);

  // macro inputs, registered next to the macros
  logic [3:0]      macro_ce;
  logic [1:0]      half_we;
  logic [1:0][7:0] half_addr;
  logic [127:0]    macro_wdata;
  logic            write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 4'b0000;
      half_we <= 2'b00;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        macro_ce[bank] <= (write && {write_half, write_index[0]} == 2'(bank))
                          || (read && {read_half, read_index[0]} == 2'(bank));
      end
      for (int half = 0; half < 2; half++) begin
        half_we[half] <= write && write_half == 1'(half);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      half_addr[half] <= write && write_half == 1'(half) ? write_index[8:1] : read_index[8:1];
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    macro_wdata <= write_data;
  end

  // macros: half by batch parity, bank by record position bit 0
  logic [3:0][127:0] bank_rdata;

  sram_sp_256x128 u_half0_bank0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (half_we[0]),
    .addr  (half_addr[0]),
    .wdata (macro_wdata),
    .rdata (bank_rdata[0])
  );

  sram_sp_256x128 u_half0_bank1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (half_we[0]),
    .addr  (half_addr[0]),
    .wdata (macro_wdata),
    .rdata (bank_rdata[1])
  );

  sram_sp_256x128 u_half1_bank0 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (half_we[1]),
    .addr  (half_addr[1]),
    .wdata (macro_wdata),
    .rdata (bank_rdata[2])
  );

  sram_sp_256x128 u_half1_bank1 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (half_we[1]),
    .addr  (half_addr[1]),
    .wdata (macro_wdata),
    .rdata (bank_rdata[3])
  );

  // read data, registered the cycle after the macro read
  logic       read_pending;
  logic [1:0] read_bank;
  logic       read_data_valid;
  logic [1:0] read_data_bank;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_pending <= read;
      read_data_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= {read_half, read_index[0]};
    read_data_bank <= read_bank;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_data_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_rdata[read_data_bank];
  end

endmodule
