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
  wire _0_;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  wire _5_;
  wire _6_;
  wire _7_;
  wire _8_;

  XOR2x2_ASAP7_75t_L _10_ (
    .A(a),
    .B(c),
    .Y(_0_)
  );
  AND4x1_ASAP7_75t_L _11_ (
    .A(w0),
    .B(w1),
    .C(w2),
    .D(w3),
    .Y(_1_)
  );
  AND4x1_ASAP7_75t_L _12_ (
    .A(w4),
    .B(w5),
    .C(w6),
    .D(w7),
    .Y(_2_)
  );
  AND4x1_ASAP7_75t_L _13_ (
    .A(w8),
    .B(w9),
    .C(w10),
    .D(w11),
    .Y(_3_)
  );
  AND4x1_ASAP7_75t_L _14_ (
    .A(w12),
    .B(w13),
    .C(w14),
    .D(w15),
    .Y(_4_)
  );
  NAND4xp25_ASAP7_75t_L _15_ (
    .A(_1_),
    .B(_2_),
    .C(_3_),
    .D(_4_),
    .Y(_5_)
  );
  AND2x2_ASAP7_75t_L _16_ (
    .A(_0_),
    .B(_5_),
    .Y(q)
  );
  DFFHQNx1_ASAP7_75t_L r2 (
    .QN(_6_),
    .CLK(clk),
    .D(a)
  );
  INVx1_ASAP7_75t_L _17_ (
    .A(_6_),
    .Y(_7_)
  );
  AND2x2_ASAP7_75t_L _18_ (
    .A(_7_),
    .B(_0_),
    .Y(z)
  );
  assign scan_out = 1'b0;
endmodule
