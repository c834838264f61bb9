// Single-port 256x64 SRAM, clocked only in the cycles that access it.
module lrf_sram_256x64 (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data   // valid the cycle after a read
);

  logic macro_clk;

  // The gate also opens in every reset cycle. Read data holds on idle edges,
  // where the macro's model leaves it unknown, and no reader uses it then.
  lrf_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
