`timescale 1ns / 1ps

module pass_latency_tb;

  localparam int TILES = 16;
  localparam int SCAN_WIDTH = 6 * TILES + 6;
  localparam int PERIOD_PS = 893;
  localparam int RESET_CYCLES = 40;
  localparam int WAIT_LIMIT = 4 * TILES;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [263:0]          pt_in = '0;
  logic [263:0]          pt_out;
  logic                  imp_ready;
  logic                  exp_valid;
  logic [127:0]          exp_data;
  logic                  exp_last;
  logic                  frame_error;
  logic [SCAN_WIDTH-1:0] scan_out;

  lrf_unit #(.TILES(TILES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .imp_valid   (1'b0),
    .imp_data    (128'd0),
    .imp_type    (2'd0),
    .imp_ready   (imp_ready),
    .exp_valid   (exp_valid),
    .exp_data    (exp_data),
    .exp_last    (exp_last),
    .exp_ready   (1'b0),
    .pt_in       (pt_in),
    .pt_out      (pt_out),
    .frame_error (frame_error),
    .scan_in     ({SCAN_WIDTH{1'b0}}),
    .scan_out    (scan_out)
  );

  always #(PERIOD_PS / 2 * 1ps) clk = ~clk;

  int cycle = 0;
  int errors = 0;

  task automatic step();
    @(negedge clk);
    cycle++;
    pt_in = '0;
    #(PERIOD_PS / 4 * 1ps);
  endtask

  // One word on pt_in, then zeros until each row shows its half of it
  task automatic measure(input string name, input logic [263:0] word);
    int sent;
    int north = -1;
    int south = -1;

    @(negedge clk);
    cycle++;
    pt_in = word;
    sent = cycle;
    #(PERIOD_PS / 4 * 1ps);
    for (int waited = 0; waited < WAIT_LIMIT && (north < 0 || south < 0); waited++) begin
      step();
      if (south < 0 && pt_out[131:0] === word[131:0]) south = cycle - sent;
      if (north < 0 && pt_out[263:132] === word[263:132]) north = cycle - sent;
    end
    if (south < 0 || north < 0) begin
      $display("ERROR the %s word did not reach pt_out within %0d cycles", name, WAIT_LIMIT);
      errors++;
    end else begin
      $display("LATENCY south_%s %0d", name, south);
      $display("LATENCY north_%s %0d", name, north);
    end
  endtask

  initial begin
    repeat (4) step();

    // Sent while rst_n is low, because a reset must not disturb the pass-through
    measure("in_reset", {132'h9_3c5a_0f1e_2d4b_6a79_8877_6655_4433, 132'h2_a5c3_e1f0_d2b4_9687_1122_3344_5566});
    while (cycle < RESET_CYCLES) step();
    rst_n = 1'b1;
    repeat (4) step();
    measure("running", {132'h5_0123_4567_89ab_cdef_fedc_ba98_7654, 132'hc_7766_5544_3322_1100_ffee_ddcc_bbaa});

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
