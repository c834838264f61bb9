// Cell index floor(3u / 2^32) of one coordinate.
module lrf_cell_axis (
  input  logic [31:0] coordinate,
  output logic [1:0]  index
);

  // Smallest u with 3u >= 2^32 and with 3u >= 2^33
  localparam logic [31:0] FIRST_BOUNDARY  = 32'd1431655766;
  localparam logic [31:0] SECOND_BOUNDARY = 32'd2863311531;

  always_comb begin
    if (coordinate >= SECOND_BOUNDARY) begin
      index = 2'd2;
    end else if (coordinate >= FIRST_BOUNDARY) begin
      index = 2'd1;
    end else begin
      index = 2'd0;
    end
  end

endmodule
