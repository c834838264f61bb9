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

  wire _0_;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  wire _5_;
  wire _6_;
  wire _7_;

  AND2x2_ASAP7_75t_L _10_ (
    .A(a),
    .B(b),
    .Y(_0_)
  );
  OR2x2_ASAP7_75t_L _11_ (
    .A(_0_),
    .B(c),
    .Y(_1_)
  );
  DFFHQNx1_ASAP7_75t_L r1 (
    .QN(_2_),
    .CLK(clk),
    .D(_1_)
  );
  ICGx1_ASAP7_75t_L g1 (
    .GCLK(_3_),
    .CLK(clk),
    .ENA(c),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_L r2 (
    .QN(_4_),
    .CLK(_3_),
    .D(a)
  );
  XNOR2x2_ASAP7_75t_L _12_ (
    .A(b),
    .B(_2_),
    .Y(_5_)
  );
  AND2x2_ASAP7_75t_L _13_ (
    .A(rst_n),
    .B(_5_),
    .Y(_6_)
  );
  DFFHQNx1_ASAP7_75t_L r3 (
    .QN(_7_),
    .CLK(_3_),
    .D(_6_)
  );
  INVx1_ASAP7_75t_L _14_ (
    .A(_2_),
    .Y(y)
  );
  NOR2x1_ASAP7_75t_L _15_ (
    .A(_4_),
    .B(_7_),
    .Y(z)
  );
  TIELOx1_ASAP7_75t_L _16_ (
    .L(scan_out)
  );
endmodule
