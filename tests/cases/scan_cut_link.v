module rast_engine (clk,
    rst_n,
    rec_valid,
    rec_kind,
    rec_data,
    drn_ready,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input rec_valid;
 input [1:0] rec_kind;
 input [127:0] rec_data;
 input drn_ready;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire gated_clk;
 wire shift;
 wire cut;
 wire chain0_first;
 wire chain0_second;
 wire chain0_link;
 wire chain1_first;
 wire chain1_second;
 wire chain1_link;
 wire chain2_first;
 wire chain2_second;
 wire chain2_link;
 wire chain3_first;
 wire chain3_second;
 wire chain3_link;
 wire chain4_first;
 wire chain4_second;
 wire chain4_link;
 wire chain5_first;
 wire chain5_second;
 wire chain5_link;
 wire chain6_first;
 wire chain6_second;
 wire chain6_link;
 wire chain7_first;
 wire chain7_second;
 wire chain7_link;

 BUFx2_ASAP7_75t_L shift_buffer (.A(scan_en),
    .Y(shift));
 ICGx1_ASAP7_75t_L clock_gate (.CLK(clk),
    .ENA(rec_valid),
    .SE(shift),
    .GCLK(gated_clk));
 TIELOx1_ASAP7_75t_L tie (.L(cut));
 SDFHx1_ASAP7_75t_L chain0_first_register (.CLK(clk),
    .D(rec_data[0]),
    .SE(shift),
    .SI(scan_in[0]),
    .QN(chain0_first));
 BUFx2_ASAP7_75t_L chain0_buffer (.A(chain0_first),
    .Y(chain0_link));
 SDFHx1_ASAP7_75t_L chain0_second_register (.CLK(clk),
    .D(rec_data[8]),
    .SE(shift),
    .SI(chain0_link),
    .QN(chain0_second));
 BUFx2_ASAP7_75t_L chain0_output (.A(chain0_second),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L chain1_first_register (.CLK(gated_clk),
    .D(rec_data[1]),
    .SE(shift),
    .SI(scan_in[1]),
    .QN(chain1_first));
 BUFx2_ASAP7_75t_L chain1_buffer (.A(chain1_first),
    .Y(chain1_link));
 SDFHx1_ASAP7_75t_L chain1_second_register (.CLK(gated_clk),
    .D(rec_data[9]),
    .SE(shift),
    .SI(chain1_link),
    .QN(chain1_second));
 BUFx2_ASAP7_75t_L chain1_output (.A(chain1_second),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L chain2_first_register (.CLK(clk),
    .D(rec_data[2]),
    .SE(shift),
    .SI(scan_in[2]),
    .QN(chain2_first));
 INVx1_ASAP7_75t_L chain2_inverter (.A(chain2_first),
    .Y(chain2_link));
 SDFHx1_ASAP7_75t_L chain2_second_register (.CLK(clk),
    .D(rec_data[10]),
    .SE(shift),
    .SI(chain2_link),
    .QN(chain2_second));
 BUFx2_ASAP7_75t_L chain2_output (.A(chain2_second),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_L chain3_first_register (.CLK(gated_clk),
    .D(rec_data[3]),
    .SE(shift),
    .SI(scan_in[3]),
    .QN(chain3_first));
 BUFx2_ASAP7_75t_L chain3_buffer (.A(chain3_first),
    .Y(chain3_link));
 SDFHx1_ASAP7_75t_L chain3_second_register (.CLK(gated_clk),
    .D(rec_data[11]),
    .SE(shift),
    .SI(chain3_link),
    .QN(chain3_second));
 BUFx2_ASAP7_75t_L chain3_output (.A(chain3_second),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_L chain4_first_register (.CLK(clk),
    .D(rec_data[4]),
    .SE(shift),
    .SI(scan_in[4]),
    .QN(chain4_first));
 BUFx2_ASAP7_75t_L chain4_buffer (.A(chain4_first),
    .Y(chain4_link));
 SDFHx1_ASAP7_75t_L chain4_second_register (.CLK(clk),
    .D(rec_data[12]),
    .SE(shift),
    .SI(chain4_link),
    .QN(chain4_second));
 BUFx2_ASAP7_75t_L chain4_output (.A(chain4_second),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_L chain5_first_register (.CLK(gated_clk),
    .D(rec_data[5]),
    .SE(shift),
    .SI(scan_in[5]),
    .QN(chain5_first));
 BUFx2_ASAP7_75t_L chain5_buffer (.A(chain5_first),
    .Y(chain5_link));
 SDFHx1_ASAP7_75t_L chain5_second_register (.CLK(gated_clk),
    .D(rec_data[13]),
    .SE(shift),
    .SI(cut),
    .QN(chain5_second));
 BUFx2_ASAP7_75t_L chain5_output (.A(chain5_second),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_L chain6_first_register (.CLK(clk),
    .D(rec_data[6]),
    .SE(shift),
    .SI(scan_in[6]),
    .QN(chain6_first));
 BUFx2_ASAP7_75t_L chain6_buffer (.A(chain6_first),
    .Y(chain6_link));
 SDFHx1_ASAP7_75t_L chain6_second_register (.CLK(clk),
    .D(rec_data[14]),
    .SE(shift),
    .SI(chain6_link),
    .QN(chain6_second));
 BUFx2_ASAP7_75t_L chain6_output (.A(chain6_second),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_L chain7_first_register (.CLK(gated_clk),
    .D(rec_data[7]),
    .SE(shift),
    .SI(scan_in[7]),
    .QN(chain7_first));
 BUFx2_ASAP7_75t_L chain7_buffer (.A(chain7_first),
    .Y(chain7_link));
 SDFHx1_ASAP7_75t_L chain7_second_register (.CLK(gated_clk),
    .D(rec_data[15]),
    .SE(shift),
    .SI(chain7_link),
    .QN(chain7_second));
 BUFx2_ASAP7_75t_L chain7_output (.A(chain7_second),
    .Y(scan_out[7]));
endmodule
