// Signed division by a power of two, rounded half to even.
module lrf_tile_round #(
  parameter int SHIFT     = 8,
  parameter int OUT_WIDTH = 18
) (
  input  logic [SHIFT+OUT_WIDTH-1:0] value,   // two's complement, bits above the result may be cut off
  input  logic                       sticky,  // OR of the bits cut off below value
  output logic [OUT_WIDTH-1:0]       result   // must not overflow
);

  logic [OUT_WIDTH-1:0] quotient;
  logic                 round_up;

  assign quotient = value[SHIFT +: OUT_WIDTH];
  assign round_up = value[SHIFT-1] & (quotient[0] | sticky | (|value[SHIFT-2:0]));
  assign result   = quotient + {{(OUT_WIDTH-1){1'b0}}, round_up};

endmodule
