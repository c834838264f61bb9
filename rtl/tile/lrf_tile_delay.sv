// Chain of gated register banks that carries a field down the pipeline.
module lrf_tile_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [DEPTH-1:0] enable,  // one per rank, first rank in bit 0
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] rank [DEPTH+1];

  assign rank[0] = d;

  for (genvar index = 0; index < DEPTH; index++) begin : g_rank
    lrf_tile_bank #(.WIDTH(WIDTH)) u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (enable[index]),
      .d       (rank[index]),
      .q       (rank[index+1])
    );
  end

  assign q = rank[DEPTH];

endmodule
