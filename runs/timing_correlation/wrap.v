// The tile as the one instance of a wrapper, for timing it as the unit holds it.
module wrap (clk, jb_sel, rst_n, scan_en, jb_data, jb_kind, pp_data, pt_in, pt_out, scan_in, scan_out);
  input clk;
  input jb_sel;
  input rst_n;
  input scan_en;
  input [127:0] jb_data;
  input [1:0] jb_kind;
  output [95:0] pp_data;
  input [131:0] pt_in;
  output [131:0] pt_out;
  input [5:0] scan_in;
  output [5:0] scan_out;

  lrf_tile u_tile (.clk(clk), .jb_sel(jb_sel), .rst_n(rst_n), .scan_en(scan_en), .jb_data(jb_data),
    .jb_kind(jb_kind), .pp_data(pp_data), .pt_in(pt_in), .pt_out(pt_out), .scan_in(scan_in),
    .scan_out(scan_out));
endmodule
