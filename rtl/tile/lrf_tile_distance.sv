// Minimum-image displacement and squared distance from atom i to atom j.
module lrf_tile_distance (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [6:2]  enable,        // by destination rank
  input  logic [95:0] position_i,    // z, y, x
  input  logic [95:0] position_j,
  output logic [47:0] displacement,  // rank 3, dz, dy, dx
  output logic [31:0] distance_sq    // rank 6
);

  logic [50:0]  difference_d;
  logic [50:0]  difference_q;
  logic [47:0]  displacement_d;
  logic [137:0] partial_d;
  logic [137:0] partial_q;
  logic [89:0]  square_d;
  logic [89:0]  square_q;
  logic [31:0]  distance_sq_d;

  // STAGE 1: WRAPPING DIFFERENCE
  for (genvar axis = 0; axis < 3; axis++) begin : g_difference
    logic [31:0] wrapped;

    assign wrapped = position_j[32*axis +: 32] - position_i[32*axis +: 32];

    assign difference_d[17*axis +: 17] = {wrapped[31:16], wrapped[15] & (wrapped[16] | (|wrapped[14:0]))};
  end

  lrf_tile_bank #(.WIDTH(51)) u_rank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[2]),
    .d       (difference_d),
    .q       (difference_q)
  );

  // STAGE 2: ROUND AND CLAMP TO +-32767
  for (genvar axis = 0; axis < 3; axis++) begin : g_clamp
    logic [15:0] quotient;
    logic        round_up;
    logic        increment;

    assign quotient = difference_q[17*axis+1 +: 16];
    assign round_up = difference_q[17*axis];

    // Both -32768 and a rounded 32768 land on the symmetric limit.
    assign increment = (round_up & (quotient != 16'h7fff)) | (quotient == 16'h8000);

    assign displacement_d[16*axis +: 16] = quotient + {15'd0, increment};
  end

  lrf_tile_bank #(.WIDTH(48)) u_rank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[3]),
    .d       (displacement_d),
    .q       (displacement)
  );

  // STAGE 3: SQUARE PARTIAL PRODUCTS
  for (genvar axis = 0; axis < 3; axis++) begin : g_partial
    logic [15:0] high;
    logic [15:0] low;
    logic [13:0] high_square;
    logic [15:0] mixed;
    logic [15:0] low_square;

    assign high = {{8{displacement[16*axis+15]}}, displacement[16*axis+8 +: 8]};
    assign low  = {8'd0, displacement[16*axis +: 8]};

    // The square is exact below 2^30, so the high square is only needed modulo 2^14.
    assign high_square = high[13:0] * high[13:0];
    assign mixed       = high * low;
    assign low_square  = low * low;

    assign partial_d[46*axis +: 46] = {high_square, mixed, low_square};
  end

  lrf_tile_bank #(.WIDTH(138)) u_rank4 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[4]),
    .d       (partial_d),
    .q       (partial_q)
  );

  // STAGE 4: SQUARES
  for (genvar axis = 0; axis < 3; axis++) begin : g_square
    logic [13:0] high_square;
    logic [15:0] mixed;
    logic [15:0] low_square;

    assign {high_square, mixed, low_square} = partial_q[46*axis +: 46];

    assign square_d[30*axis +: 30] = {high_square, 16'd0}
                                   + {{5{mixed[15]}}, mixed, 9'd0}
                                   + {14'd0, low_square};
  end

  lrf_tile_bank #(.WIDTH(90)) u_rank5 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[5]),
    .d       (square_d),
    .q       (square_q)
  );

  // STAGE 5: SUM OF SQUARES
  assign distance_sq_d = {2'd0, square_q[29:0]} + {2'd0, square_q[59:30]} + {2'd0, square_q[89:60]};

  lrf_tile_bank #(.WIDTH(32)) u_rank6 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[6]),
    .d       (distance_sq_d),
    .q       (distance_sq)
  );

endmodule
