module rast_tilelist (
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic        write_parity,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic        read_parity,
  input  logic [7:0]  read_addr,
  output logic        read_valid,
  output logic [31:0] read_data
);

  // macro inputs, registered next to the macros
  logic [1:0]      macro_ce;
  logic [1:0]      macro_we;
  logic [1:0][7:0] macro_addr;
  logic [31:0]     macro_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 2'b00;
      macro_we <= 2'b00;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        macro_ce[parity] <= (write && write_parity == 1'(parity)) || (read && read_parity == 1'(parity));
        macro_we[parity] <= write && write_parity == 1'(parity);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      macro_addr[parity] <= write && write_parity == 1'(parity) ? write_addr : read_addr;
    end
    macro_wdata <= write_data;
  end

  logic [1:0][31:0] macro_rdata;

  sram_sp_256x32 u_list0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata),
    .rdata (macro_rdata[0])
  );

  sram_sp_256x32 u_list1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata),
    .rdata (macro_rdata[1])
  );

  // read data, registered the cycle after the macro read
  logic read_pending;
  logic read_macro_valid;
  logic read_select;
  logic read_macro;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_macro_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= read;
      read_macro_valid <= read_pending;
      read_valid <= read_macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_select <= read_parity;
    read_macro <= read_select;
    read_data <= macro_rdata[read_macro];
  end

endmodule
