// Signed division by a power of two, rounded half to even and saturated.
module lrf_tile_round #(
  parameter int IN_WIDTH  = 27,
  parameter int SHIFT     = 8,
  parameter int OUT_WIDTH = 18
) (
  input  logic [IN_WIDTH-1:0]  value,   // two's complement, low bits may already be cut off
  input  logic                 sticky,  // OR of the bits cut off below value
  output logic [OUT_WIDTH-1:0] result
);

  localparam int QUOTIENT_WIDTH = IN_WIDTH - SHIFT;

  logic [QUOTIENT_WIDTH-1:0] quotient;
  logic                      round_up;
  logic [QUOTIENT_WIDTH:0]   rounded;
  logic                      in_range;

  // ROUND
  assign quotient = value[IN_WIDTH-1:SHIFT];
  assign round_up = value[SHIFT-1] & (quotient[0] | sticky | (|value[SHIFT-2:0]));
  assign rounded  = {quotient[QUOTIENT_WIDTH-1], quotient} + {{QUOTIENT_WIDTH{1'b0}}, round_up};

  // SATURATE
  assign in_range = (&rounded[QUOTIENT_WIDTH:OUT_WIDTH-1]) | ~(|rounded[QUOTIENT_WIDTH:OUT_WIDTH-1]);
  assign result   = in_range ? rounded[OUT_WIDTH-1:0] : {rounded[QUOTIENT_WIDTH], {(OUT_WIDTH-1){~rounded[QUOTIENT_WIDTH]}}};

endmodule
