module eco_case (clk,
    rst_n,
    scan_en,
    scan_in,
    a,
    b,
    c,
    y,
    z,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 input a;
 input b;
 input c;
 output y;
 output z;
 output scan_out;

 wire gclk;
 wire n_d1;
 wire r1_qn;
 wire r1c_qn;
 wire r2_qn;
 wire scan_link_1;
 wire spare_g00_tie;

 AND2x2_ASAP7_75t_L u_and (.A(a),
    .B(b),
    .Y(n_d1));
 SDFHx1_ASAP7_75t_L r1 (.CLK(clk),
    .QN(r1_qn),
    .D(n_d1),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L r1_clone (.CLK(clk),
    .QN(r1c_qn),
    .D(n_d1),
    .SE(scan_en),
    .SI(r1_qn));
 ICGx1_ASAP7_75t_L g1 (.GCLK(gclk),
    .CLK(clk),
    .ENA(c),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_L r2 (.CLK(gclk),
    .QN(r2_qn),
    .D(a),
    .SE(scan_en),
    .SI(r1c_qn));
 INVx1_ASAP7_75t_L u_y (.A(r1c_qn),
    .Y(y));
 INVx1_ASAP7_75t_L u_z (.A(r2_qn),
    .Y(z));
 BUFx2_ASAP7_75t_L u_scan_out (.A(scan_link_1),
    .Y(scan_out));
 AND2x2_ASAP7_75t_L spare_g00_and2 (.A(spare_g00_tie),
    .B(spare_g00_tie));
 AO21x1_ASAP7_75t_L spare_g00_ao21 (.A1(spare_g00_tie),
    .A2(spare_g00_tie),
    .B(spare_g00_tie));
 BUFx2_ASAP7_75t_L spare_g00_buf0 (.A(spare_g00_tie));
 BUFx2_ASAP7_75t_L spare_g00_buf1 (.A(spare_g00_tie));
 BUFx2_ASAP7_75t_L spare_g00_buf2 (.A(spare_g00_tie));
 SDFHx1_ASAP7_75t_L spare_g00_flop (.CLK(clk),
    .QN(scan_link_1),
    .D(spare_g00_tie),
    .SE(scan_en),
    .SI(r2_qn));
 HB1xp67_ASAP7_75t_L spare_g00_hb1 (.A(spare_g00_tie));
 HB2xp67_ASAP7_75t_L spare_g00_hb2 (.A(spare_g00_tie));
 HB3xp67_ASAP7_75t_L spare_g00_hb3 (.A(spare_g00_tie));
 HB4xp67_ASAP7_75t_L spare_g00_hb4 (.A(spare_g00_tie));
 INVx1_ASAP7_75t_L spare_g00_inv (.A(spare_g00_tie));
 NAND2x1_ASAP7_75t_L spare_g00_nand2 (.A(spare_g00_tie),
    .B(spare_g00_tie));
 NOR2x1_ASAP7_75t_L spare_g00_nor2 (.A(spare_g00_tie),
    .B(spare_g00_tie));
 OA21x2_ASAP7_75t_L spare_g00_oa21 (.A1(spare_g00_tie),
    .A2(spare_g00_tie),
    .B(spare_g00_tie));
 OR2x2_ASAP7_75t_L spare_g00_or2 (.A(spare_g00_tie),
    .B(spare_g00_tie));
 TIEHIx1_ASAP7_75t_L spare_g00_tiehi ();
 TIELOx1_ASAP7_75t_L spare_g00_tielo (.L(spare_g00_tie));
 XNOR2x2_ASAP7_75t_L spare_g00_xnor2 (.A(spare_g00_tie),
    .B(spare_g00_tie));
 XOR2x2_ASAP7_75t_L spare_g00_xor2 (.A(spare_g00_tie),
    .B(spare_g00_tie));
endmodule
