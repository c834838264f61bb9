// One Horner step, sat(c + rhe(t * s, 18), 18), over three stages.
module lrf_tile_horner (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  enable,       // the three destination ranks in order
  input  logic [17:0] offset,       // t, unsigned
  input  logic [17:0] multiplicand, // signed
  input  logic [17:0] coefficient,  // signed, read while the step is in its second stage
  output logic [17:0] result
);

  logic [26:0] multiplicand_wide;
  logic [26:0] high_part;
  logic [26:0] low_part;
  logic [45:0] partial_d;
  logic [45:0] partial_q;
  logic [26:0] high_part_q;
  logic [17:0] low_part_q;
  logic        low_sticky_q;
  logic [26:0] product;            // t * s / 2^9
  logic [36:0] addend_d;
  logic [36:0] addend_q;
  logic [17:0] coefficient_q;
  logic [17:0] quotient_q;
  logic        round_up_q;
  logic [18:0] sum;
  logic [17:0] result_d;

  // PARTIAL PRODUCTS BY HALVES OF t
  assign multiplicand_wide = {{9{multiplicand[17]}}, multiplicand};

  assign high_part = multiplicand_wide * {18'd0, offset[17:9]};
  assign low_part  = multiplicand_wide * {18'd0, offset[8:0]};

  // The low 9 bits of the product only decide the rounding, so they travel as one bit.
  assign partial_d = {high_part, low_part[26:9], |low_part[8:0]};

  lrf_tile_bank #(.WIDTH(46)) u_partial (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[0]),
    .d       (partial_d),
    .q       (partial_q)
  );

  // PRODUCT, ROUNDING BIT AND COEFFICIENT READ
  assign {high_part_q, low_part_q, low_sticky_q} = partial_q;

  assign product = high_part_q + {{9{low_part_q[17]}}, low_part_q};

  // The round-up bit goes in as the carry of the next addition.
  assign addend_d = {coefficient, product[26:9], product[8] & (product[9] | low_sticky_q | (|product[7:0]))};

  lrf_tile_bank #(.WIDTH(37)) u_addend (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[1]),
    .d       (addend_d),
    .q       (addend_q)
  );

  // ADD COEFFICIENT AND SATURATE
  assign {coefficient_q, quotient_q, round_up_q} = addend_q;

  assign sum = {coefficient_q[17], coefficient_q} + {quotient_q[17], quotient_q} + {18'd0, round_up_q};

  assign result_d = (sum[18] == sum[17]) ? sum[17:0] : {sum[18], {17{~sum[18]}}};

  lrf_tile_bank #(.WIDTH(18)) u_result (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[2]),
    .d       (result_d),
    .q       (result)
  );

endmodule
