// Charge product qq of the pair.
module lrf_tile_charge (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:2]  enable,         // by destination rank
  input  logic [15:0] charge_i,
  input  logic [15:0] charge_j,
  output logic [17:0] charge_product  // rank 3
);

  logic [31:0] product;
  logic [21:0] product_d;
  logic [21:0] product_q;
  logic [18:0] rounded;
  logic [17:0] charge_product_d;

  // STAGE 1: PRODUCT
  // Only the OR of the low 11 bits matters to the rounding, so they are carried as one bit.
  assign product   = {{16{charge_i[15]}}, charge_i} * {{16{charge_j[15]}}, charge_j};
  assign product_d = {product[31:11], |product[10:0]};

  lrf_tile_bank #(.WIDTH(22)) u_rank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[2]),
    .d       (product_d),
    .q       (product_q)
  );

  // STAGE 2: ROUND AND SATURATE
  lrf_tile_round #(
    .SHIFT     (2),
    .OUT_WIDTH (19)
  ) u_round (
    .value  (product_q[21:1]),
    .sticky (product_q[0]),
    .result (rounded)
  );

  // Only (-32768)^2 rounds above the range, to 2^17.
  assign charge_product_d = (rounded[18] != rounded[17]) ? 18'h1ffff : rounded[17:0];

  lrf_tile_bank #(.WIDTH(18)) u_rank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[3]),
    .d       (charge_product_d),
    .q       (charge_product)
  );

endmodule
