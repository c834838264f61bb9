// Kernel coefficients, cutoff and kernel select, written by configuration slots.
module lrf_tile_coeff_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [3:0]  kind,
  input  logic [4:0]  row,            // set, segment
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [53:0] value,          // c2, c1, c0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  segment_c2,
  input  logic [3:0]  segment_c1,
  input  logic [3:0]  segment_c0,
  output logic [17:0] c2,
  output logic [17:0] c1,
  output logic [17:0] c0,
  output logic [31:0] cutoff
);

  logic [53:0] rows [32];
  logic [29:0] cutoff_low;
  logic        kernel_select;

  // COEFFICIENT ROWS
  for (genvar index = 0; index < 32; index++) begin : g_row
    lrf_tile_bank #(.WIDTH(54)) u_row (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (write && kind == 4'd0 && row == 5'(index)),
      .d       (value),
      .q       (rows[index])
    );
  end

  // CUTOFF
  // The top clamps the cutoff to 32767^2, below 2^30, so its two high bits are never set.
  lrf_tile_bank #(.WIDTH(30)) u_cutoff (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (write && kind == 4'd1),
    .d       (value[29:0]),
    .q       (cutoff_low)
  );

  assign cutoff = {2'b00, cutoff_low};

  // KERNEL SELECT
  always_ff @(posedge clk) begin
    if (write && kind == 4'd2) begin
      kernel_select <= value[0];
    end
  end

  // READ PORTS
  assign c2 = rows[{kernel_select, segment_c2}][53:36];
  assign c1 = rows[{kernel_select, segment_c1}][35:18];
  assign c0 = rows[{kernel_select, segment_c0}][17:0];

endmodule
