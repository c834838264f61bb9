// Decides whether the tile holding atom i evaluates the pair with atom j.
module lrf_tile_half_shell (
  input  logic [5:0] cell_i,     // cz, cy, cx
  input  logic [5:0] cell_j,
  input  logic [8:0] address_i,
  input  logic [8:0] address_j,
  output logic       owned
);

  logic [2:0] same;
  logic [2:0] forward;

  // PER AXIS OFFSET
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [1:0] index_i;
    logic [1:0] index_j;
    logic [1:0] next_i;

    assign index_i = cell_i[2*axis +: 2];
    assign index_j = cell_j[2*axis +: 2];
    assign next_i  = (index_i == 2'd2) ? 2'd0 : index_i + 2'd1;

    assign same[axis]    = index_j == index_i;
    assign forward[axis] = index_j == next_i;
  end

  // FORWARD NEIGHBOUR OR LOWER ADDRESS
  assign owned = forward[2]
               | (same[2] & forward[1])
               | (same[2] & same[1] & forward[0])
               | ((&same) & (address_j > address_i));

endmodule
