`timescale 1ns / 1ps

module lrf_tile_scan_tb;

  logic       clk;
  logic       scan_en;
  logic [5:0] scan_in;
  wire  [5:0] scan_out;

  lrf_tile dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .scan_en  (scan_en),
    .jb_kind  (2'd0),
    .jb_data  (128'd0),
    .jb_sel   (1'b0),
    .pp_data  (),
    .pt_in    (132'd0),
    .pt_out   (),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  scan_shift #(.WIDTH(6)) u_shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
