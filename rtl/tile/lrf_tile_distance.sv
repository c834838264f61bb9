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
  logic [86:0]  square_d;
  logic [86:0]  square_q;
  logic [29:0]  square [3];
  logic [31:0]  distance_sum;
  logic [30:0]  distance_sq_d;
  logic [30:0]  distance_sq_q;
  logic [30:0]  distance_sq_late;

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

  // STAGE 3: SQUARES
  // Bit 1 of a square is always zero, so it is dropped from the squares that are carried.
  for (genvar axis = 0; axis < 3; axis++) begin : g_square
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] full_square;
    /* verilator lint_on UNUSEDSIGNAL */

    assign full_square = $signed(displacement[16*axis +: 16]) * $signed(displacement[16*axis +: 16]);

    assign square_d[29*axis +: 29] = {full_square[29:2], full_square[0]};
  end

  lrf_tile_bank #(.WIDTH(87)) u_rank4 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[4]),
    .d       (square_d),
    .q       (square_q)
  );

  // STAGE 4: SUM OF SQUARES
  // Rank 5 holds r2, and rank 6 only carries it to the kernel at the frozen latency.
  for (genvar axis = 0; axis < 3; axis++) begin : g_unpack
    assign square[axis] = {square_q[29*axis+1 +: 28], 1'b0, square_q[29*axis]};
  end

  assign distance_sum = {2'd0, square[0]} + {2'd0, square[1]} + {2'd0, square[2]};

  // The cutoff is below 2^30, so bits 31 and 30 only tell that r2 is past it and travel as one bit.
  assign distance_sq_d = {|distance_sum[31:30], distance_sum[29:0]};

  lrf_tile_bank #(.WIDTH(31)) u_rank5 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[5]),
    .d       (distance_sq_d),
    .q       (distance_sq_q)
  );

  // STAGE 5: CARRY r2
  lrf_tile_bank #(.WIDTH(31)) u_rank6 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[6]),
    .d       (distance_sq_q),
    .q       (distance_sq_late)
  );

  assign distance_sq = {1'b0, distance_sq_late};

endmodule
