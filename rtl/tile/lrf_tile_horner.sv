// One Horner step, sat(c + rhe(t * s, 18), 18), over three stages.
module lrf_tile_horner (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  enable,       // the three destination ranks in order
  input  logic [17:0] offset,       // t, unsigned
  input  logic [17:0] multiplicand, // signed
  input  logic [17:0] coefficient,  // signed, read while the step is in its third stage
  output logic [17:0] result
);

  logic [53:0] partial_d;
  logic [53:0] partial_q;
  logic [35:0] product;
  logic [18:0] quotient_d;
  logic [18:0] quotient_q;
  logic [18:0] sum;
  logic [17:0] result_d;

  // PARTIAL PRODUCTS BY HALVES OF t
  for (genvar half = 0; half < 2; half++) begin : g_partial
    logic [26:0] factor;
    logic [26:0] part;

    assign factor = {18'd0, offset[9*half +: 9]};
    assign part   = {{9{multiplicand[17]}}, multiplicand} * factor;

    assign partial_d[27*half +: 27] = part;
  end

  lrf_tile_bank #(.WIDTH(54)) u_partial (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[0]),
    .d       (partial_d),
    .q       (partial_q)
  );

  // PRODUCT AND ROUNDING BIT
  assign product = {partial_q[53:27], 9'd0} + {{9{partial_q[26]}}, partial_q[26:0]};

  // The round-up bit goes in as the carry of the next addition.
  assign quotient_d = {product[35:18], product[17] & (product[18] | (|product[16:0]))};

  lrf_tile_bank #(.WIDTH(19)) u_quotient (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[1]),
    .d       (quotient_d),
    .q       (quotient_q)
  );

  // ADD COEFFICIENT AND SATURATE
  assign sum = {coefficient[17], coefficient} + {quotient_q[18], quotient_q[18:1]} + {18'd0, quotient_q[0]};

  assign result_d = (sum[18] == sum[17]) ? sum[17:0] : {sum[18], {17{~sum[18]}}};

  lrf_tile_bank #(.WIDTH(18)) u_result (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[2]),
    .d       (result_d),
    .q       (result)
  );

endmodule
