// Force scale and force of the pair, the f_i accumulator and the partial output.
module lrf_tile_force (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [17:14] enable,          // by destination rank
  input  logic [17:0]  charge_product,  // rank 13
  input  logic [17:0]  kernel,          // rank 13
  input  logic [47:0]  displacement,    // rank 15, dz, dy, dx
  input  logic         live,            // rank 17 holds an evaluated pair
  input  logic         clear,           // rank 17 holds this tile's exchange
  input  logic         readout,         // the exchange returns f_i
  output logic [95:0]  pp_data
);

  logic [25:0]  charge_wide;
  logic [25:0]  scale_high;
  logic [26:0]  scale_low;
  logic [44:0]  scale_partial_d;
  logic [44:0]  scale_partial_q;
  logic [25:0]  scale_product;     // qq * g / 2^9, modulo 2^26
  logic [17:0]  scale_d;
  logic [17:0]  scale;
  logic [25:0]  scale_wide;
  logic [131:0] force_partial_d;
  logic [131:0] force_partial_q;
  logic [53:0]  force_d;
  logic [53:0]  force_q;
  logic [95:0]  accumulator;
  logic [95:0]  pp_data_d;
  logic         pp_load;
  logic         pp_dirty;

  // STAGE 13: qq * g PARTIAL PRODUCTS
  // Bits of a product below its rounding point only decide the rounding, so they travel as one bit.
  // Bits above the 18-bit result are dropped too, because k and f always fit.
  assign charge_wide = {{8{charge_product[17]}}, charge_product};

  assign scale_high = charge_wide * {{17{kernel[17]}}, kernel[17:9]};
  assign scale_low  = {charge_wide[25], charge_wide} * {18'd0, kernel[8:0]};

  assign scale_partial_d = {scale_high, scale_low[26:9], |scale_low[8:0]};

  lrf_tile_bank #(.WIDTH(45)) u_rank14 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[14]),
    .d       (scale_partial_d),
    .q       (scale_partial_q)
  );

  // STAGE 14: k = rhe(qq * g, 17)
  assign scale_product = scale_partial_q[44:19] + {{8{scale_partial_q[18]}}, scale_partial_q[18:1]};

  lrf_tile_round #(
    .SHIFT     (8),
    .OUT_WIDTH (18)
  ) u_scale_round (
    .value  (scale_product),
    .sticky (scale_partial_q[0]),
    .result (scale_d)
  );

  lrf_tile_bank #(.WIDTH(18)) u_rank15 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[15]),
    .d       (scale_d),
    .q       (scale)
  );

  // STAGE 15: k * d PARTIAL PRODUCTS
  assign scale_wide = {{8{scale[17]}}, scale};

  for (genvar axis = 0; axis < 3; axis++) begin : g_force_partial
    logic [24:0] high_part;
    logic [25:0] low_part;

    assign high_part = scale_wide[24:0] * {{17{displacement[16*axis+15]}}, displacement[16*axis+8 +: 8]};
    assign low_part  = scale_wide * {18'd0, displacement[16*axis +: 8]};

    assign force_partial_d[44*axis +: 44] = {high_part, low_part[25:8], |low_part[7:0]};
  end

  lrf_tile_bank #(.WIDTH(132)) u_rank16 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[16]),
    .d       (force_partial_d),
    .q       (force_partial_q)
  );

  // STAGE 16: f = rhe(k * d, 15)
  for (genvar axis = 0; axis < 3; axis++) begin : g_force
    logic [24:0] high_part;
    logic [17:0] low_part;
    logic        low_sticky;
    logic [24:0] product;

    assign {high_part, low_part, low_sticky} = force_partial_q[44*axis +: 44];

    assign product = high_part + {{7{low_part[17]}}, low_part};

    lrf_tile_round #(
      .SHIFT     (7),
      .OUT_WIDTH (18)
    ) u_round (
      .value  (product),
      .sticky (low_sticky),
      .result (force_d[18*axis +: 18])
    );
  end

  lrf_tile_bank #(.WIDTH(54)) u_rank17 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[17]),
    .d       (force_d),
    .q       (force_q)
  );

  // STAGE 17: ACCUMULATE f_i AND RETURN -f
  for (genvar axis = 0; axis < 3; axis++) begin : g_accumulate
    logic [31:0] force_wide;
    logic [31:0] negated;

    assign force_wide = {{14{force_q[18*axis+17]}}, force_q[18*axis +: 18]};
    assign negated    = 32'd0 - force_wide;

    always_ff @(posedge clk) begin
      if (clear) begin
        accumulator[32*axis +: 32] <= 32'd0;
      end else if (live) begin
        accumulator[32*axis +: 32] <= accumulator[32*axis +: 32] + force_wide;
      end
    end

    assign pp_data_d[32*axis +: 32] = ({32{live}} & negated) | ({32{readout}} & accumulator[32*axis +: 32]);
  end

  // PARTIAL OUTPUT REGISTER
  // Load once more after every non-zero partial to return to zero. pp_dirty resets to one
  // so that the first cycle after reset clears the register.
  assign pp_load = live | readout | pp_dirty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pp_dirty <= 1'b1;
    end else begin
      pp_dirty <= live | readout;
    end
  end

  lrf_tile_bank #(.WIDTH(96)) u_pp (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pp_load),
    .d       (pp_data_d),
    .q       (pp_data)
  );

endmodule
