module eco_case (clk, scan_en, scan_in, a, c, w0, w1, w2, w3, w4, w5, w6, w7, w8, w9, w10, w11, w12, w13, w14, w15, q, z, scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input a;
 input c;
 input w0;
 input w1;
 input w2;
 input w3;
 input w4;
 input w5;
 input w6;
 input w7;
 input w8;
 input w9;
 input w10;
 input w11;
 input w12;
 input w13;
 input w14;
 input w15;
 output q;
 output z;
 output scan_out;
 wire n_w0;
 wire n_w1;
 wire n_w2;
 wire n_w3;
 wire n_wn;
 wire n_a;
 wire n_c;
 wire n_rare;
 wire r2_qn;
 wire scan_link_1;
 wire spare_g00_tie;

 AND4x1_ASAP7_75t_L u_w0 (.A(w0), .B(w1), .C(w2), .D(w3),
    .Y(n_w0));
 AND4x1_ASAP7_75t_L u_w1 (.A(w4), .B(w5), .C(w6), .D(w7),
    .Y(n_w1));
 AND4x1_ASAP7_75t_L u_w2 (.A(w8), .B(w9), .C(w10), .D(w11),
    .Y(n_w2));
 AND4x1_ASAP7_75t_L u_w3 (.A(w12), .B(w13), .C(w14), .D(w15),
    .Y(n_w3));
 NAND4xp25_ASAP7_75t_L u_wn (.A(n_w0),
    .B(n_w1),
    .C(n_w2),
    .D(n_w3),
    .Y(n_wn));
 AND2x2_ASAP7_75t_L u_ma (.A(a),
    .B(n_wn),
    .Y(n_a));
 AND2x2_ASAP7_75t_L u_mc (.A(c),
    .B(n_wn),
    .Y(n_c));
 XOR2x2_ASAP7_75t_L u_rare (.A(n_a),
    .B(n_c),
    .Y(n_rare));
 BUFx2_ASAP7_75t_L u_q (.A(n_rare),
    .Y(q));
 SDFHx1_ASAP7_75t_L r2 (.CLK(clk),
    .QN(r2_qn),
    .D(a),
    .SE(scan_en),
    .SI(scan_in));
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
