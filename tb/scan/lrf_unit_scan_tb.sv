`timescale 1ns / 1ps

module lrf_unit_scan_tb;

  localparam int TILES = 16;
  localparam int WIDTH = 6 * TILES + 6;

  logic             clk;
  logic             scan_en;
  logic [WIDTH-1:0] scan_in;
  wire  [WIDTH-1:0] scan_out;

  lrf_unit dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .scan_en     (scan_en),
    .imp_valid   (1'b0),
    .imp_data    (128'd0),
    .imp_type    (2'd0),
    .imp_ready   (),
    .exp_valid   (),
    .exp_data    (),
    .exp_last    (),
    .exp_ready   (1'b0),
    .pt_in       (264'd0),
    .pt_out      (),
    .frame_error (),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift #(.WIDTH(WIDTH)) u_shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
