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

  logic [35:0] product;            // t * s
  logic [18:0] rounded_d;
  logic [18:0] rounded_q;
  logic [36:0] addend_d;
  logic [36:0] addend_q;
  logic [17:0] coefficient_q;
  logic [17:0] quotient_q;
  logic        round_up_q;
  logic [18:0] sum;
  logic [17:0] result_d;

  // WHOLE PRODUCT
  // The product is formed in one stage, so only its 18-bit quotient and the
  // round-up bit are registered.
  assign product = $signed(multiplicand) * $signed({1'b0, offset});

  assign rounded_d = {product[35:18], product[17] & (product[18] | (|product[16:0]))};

  lrf_tile_bank #(.WIDTH(19)) u_partial (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[0]),
    .d       (rounded_d),
    .q       (rounded_q)
  );

  // COEFFICIENT READ
  // The round-up bit goes in as the carry of the next addition.
  assign addend_d = {coefficient, rounded_q};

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
