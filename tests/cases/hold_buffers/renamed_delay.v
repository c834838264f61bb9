module hold_case (clk,
    scan_en,
    scan_in,
    q_out,
    d_in,
    flag);
 input clk;
 input scan_en;
 input scan_in;
 output q_out;
 input [1:0] d_in;
 output [1:0] flag;

 wire gclk;
 wire n_ce;
 wire n_d1;
 wire n_d3;
 wire n_ena;
 wire n_h2;
 wire n_h8;
 wire n_pad;
 wire n_q;
 wire n_rd;
 wire n_se2;
 wire n_si1;
 wire n_si2;
 wire n_x;
 wire n_y;
 wire q0;
 wire q1;
 wire q2;
 wire q3;

 TAPCELL_ASAP7_75t_L TAP_0 ();
 FILLERxp5_ASAP7_75t_L FILLER_0_1 ();
 DECAPx2_ASAP7_75t_L FILLER_0_2 ();
 SDFHx1_ASAP7_75t_L \q_reg[0]$_DFF_P_  (.CLK(clk),
    .QN(q0),
    .D(d_in[0]),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \q_reg[1]$_DFF_P_  (.CLK(clk),
    .QN(q1),
    .D(n_d1),
    .SE(scan_en),
    .SI(n_si1));
 SDFHx1_ASAP7_75t_L \q_reg[2]$_DFF_P_  (.CLK(clk),
    .QN(q2),
    .D(d_in[1]),
    .SE(n_se2),
    .SI(n_si2));
 DFFHQNx1_ASAP7_75t_L \r_reg$_DFF_P_  (.CLK(gclk),
    .D(n_d3),
    .QN(q3));
 ICGx1_ASAP7_75t_L u_icg (.ENA(n_ena),
    .GCLK(gclk),
    .SE(scan_en),
    .CLK(clk));
 NAND2xp5_ASAP7_75t_L _1_ (.A(q0),
    .B(q1),
    .Y(n_x));
 NAND2xp5_ASAP7_75t_L _2_ (.A(flag[1]),
    .B(q3),
    .Y(n_y));
 fakeram_256x64 u_macro (.rd_out(n_rd),
    .addr_in({q1,
    q0}),
    .we_in(n_y),
    .ce_in(n_ce),
    .clk(clk));
 BUFx2_ASAP7_75t_L hold1 (.A(q0),
    .Y(n_si1));
 BUFx2_ASAP7_75t_L hold2 (.A(q1),
    .Y(n_h2));
 BUFx4_ASAP7_75t_L hold3 (.A(n_h2),
    .Y(n_si2));
 BUFx2_ASAP7_75t_L hold4 (.A(n_x),
    .Y(n_d1));
 BUFx4_ASAP7_75t_L hold5 (.A(q2),
    .Y(n_pad));
 HB2xp67_ASAP7_75t_L pad_d3 (.A(n_pad),
    .Y(n_d3));
 BUFx2_ASAP7_75t_L hold6 (.A(n_x),
    .Y(n_ena));
 HB1xp67_ASAP7_75t_L hold7 (.A(scan_en),
    .Y(n_se2));
 BUFx2_ASAP7_75t_L hold8 (.A(q3),
    .Y(n_h8));
 BUFx2_ASAP7_75t_L rebuffer1 (.A(n_h8),
    .Y(n_ce));
 BUFx2_ASAP7_75t_L hold9 (.A(q2),
    .Y(flag[0]));
 BUFx2_ASAP7_75t_L hold10 (.A(q3),
    .Y(flag[1]));
 BUFx2_ASAP7_75t_L hold11 (.A(q1),
    .Y(n_q));
 assign q_out = n_q;
endmodule
