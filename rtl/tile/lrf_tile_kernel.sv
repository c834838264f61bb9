// Cutoff test and kernel g(r2) by Horner's rule on the selected segment.
module lrf_tile_kernel (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [13:7] enable,        // by destination rank
  input  logic [31:0] distance_sq,   // rank 6
  input  logic [31:0] cutoff,
  input  logic [17:0] c2,
  input  logic [17:0] c1,
  input  logic [17:0] c0,
  output logic [3:0]  segment_c2,
  output logic [3:0]  segment_c1,
  output logic [3:0]  segment_c0,
  output logic        within_cutoff, // stage 6
  output logic [17:0] kernel         // rank 13
);

  logic [17:0] offset;
  logic [17:0] offset_late;
  logic [17:0] leading;
  logic [3:0]  segment;
  logic [17:0] partial_sum;

  // STAGE 6: CUTOFF, SEGMENT AND c2
  assign within_cutoff = distance_sq < cutoff;
  assign segment_c2    = distance_sq[29:26];

  lrf_tile_bank #(.WIDTH(40)) u_rank7 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[7]),
    .d       ({distance_sq[25:8], c2, distance_sq[29:26]}),
    .q       ({offset, leading, segment})
  );

  // CARRIED t AND SEGMENT
  lrf_tile_delay #(.WIDTH(18), .DEPTH(3)) u_offset (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[10:8]),
    .d       (offset),
    .q       (offset_late)
  );

  lrf_tile_delay #(.WIDTH(4), .DEPTH(1)) u_segment_c1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[8]),
    .d       (segment),
    .q       (segment_c1)
  );

  lrf_tile_delay #(.WIDTH(4), .DEPTH(3)) u_segment_c0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable[11:9]),
    .d       (segment_c1),
    .q       (segment_c0)
  );

  // STAGES 7 TO 9: s1 = sat(c1 + rhe(t * c2))
  lrf_tile_horner u_first (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (enable[10:8]),
    .offset       (offset),
    .multiplicand (leading),
    .coefficient  (c1),
    .result       (partial_sum)
  );

  // STAGES 10 TO 12: g = sat(c0 + rhe(t * s1))
  lrf_tile_horner u_second (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (enable[13:11]),
    .offset       (offset_late),
    .multiplicand (partial_sum),
    .coefficient  (c0),
    .result       (kernel)
  );

endmodule
