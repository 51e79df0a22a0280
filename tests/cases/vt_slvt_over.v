module rast_engine (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire reset;
 wire state;
 wire next;
 wire gated_clk;
 wire chain;

 TAPCELL_ASAP7_75t_L TAP_0 ();
 TAPCELL_ASAP7_75t_L TAP_1 ();
 ICGx1_ASAP7_75t_L clock_gate (.CLK(clk),
    .ENA(rst_n),
    .SE(scan_en),
    .GCLK(gated_clk));
 INVx1_ASAP7_75t_SL reset_inverter (.A(rst_n),
    .Y(reset));
 NOR2x1_ASAP7_75t_SL next_state (.A(reset),
    .B(state),
    .Y(next));
 SDFHx1_ASAP7_75t_L state_register (.CLK(gated_clk),
    .D(next),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain));
 INVx2_ASAP7_75t_L state_inverter (.A(chain),
    .Y(state));
 BUFx2_ASAP7_75t_SL output_buffer (.A(chain),
    .Y(scan_out[0]));
 fakeregfile_128x64 memory ();
endmodule
