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
  logic [131:0] partial_d;
  logic [131:0] partial_q;
  logic [86:0]  square_d;
  logic [86:0]  square_q;
  logic [29:0]  square_x;
  logic [29:0]  square_y;
  logic [29:0]  square_z;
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
  // Bit 1 of a square is always zero, so it is dropped from the squares that are carried.
  for (genvar axis = 0; axis < 3; axis++) begin : g_partial
    logic [15:0] high;
    logic [15:0] low;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0] high_square;
    logic [15:0] low_square;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] mixed;

    assign high = {{8{displacement[16*axis+15]}}, displacement[16*axis+8 +: 8]};
    assign low  = {8'd0, displacement[16*axis +: 8]};

    // The square is exact below 2^30, so the high square is only needed modulo 2^14.
    assign high_square = high[13:0] * high[13:0];
    assign mixed       = high * low;
    assign low_square  = low * low;

    assign partial_d[44*axis +: 44] = {high_square[13:2], high_square[0], mixed, low_square[15:2], low_square[0]};
  end

  lrf_tile_bank #(.WIDTH(132)) u_rank4 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[4]),
    .d       (partial_d),
    .q       (partial_q)
  );

  // STAGE 4: SQUARES
  for (genvar axis = 0; axis < 3; axis++) begin : g_square
    logic [12:0] high_square;
    logic [15:0] mixed;
    logic [14:0] low_square;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [29:0] square;
    /* verilator lint_on UNUSEDSIGNAL */

    assign {high_square, mixed, low_square} = partial_q[44*axis +: 44];

    assign square = {high_square[12:1], 1'b0, high_square[0], 16'd0}
                  + {{5{mixed[15]}}, mixed, 9'd0}
                  + {14'd0, low_square[14:1], 1'b0, low_square[0]};

    assign square_d[29*axis +: 29] = {square[29:2], square[0]};
  end

  lrf_tile_bank #(.WIDTH(87)) u_rank5 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[5]),
    .d       (square_d),
    .q       (square_q)
  );

  // STAGE 5: SUM OF SQUARES
  assign square_x = {square_q[28:1], 1'b0, square_q[0]};
  assign square_y = {square_q[57:30], 1'b0, square_q[29]};
  assign square_z = {square_q[86:59], 1'b0, square_q[58]};

  assign distance_sq_d = {2'd0, square_x} + {2'd0, square_y} + {2'd0, square_z};

  lrf_tile_bank #(.WIDTH(32)) u_rank6 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[6]),
    .d       (distance_sq_d),
    .q       (distance_sq)
  );

endmodule
