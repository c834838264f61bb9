`timescale 1ns / 1ps

module unit_known_tb;

  localparam int TILES = 16;

  lrf_unit_tb bench ();

  int since_reset = -1;                  // rising edges since rst_n was first sampled low
  int known_inputs = 0;                  // rising edges in a row with pt_in known
  int checked = 0;
  int errors = 0;
  bit reported [string];

  always @(posedge bench.clk) begin
    if (since_reset >= 0) begin
      since_reset++;
    end else if (bench.rst_n === 1'b0) begin
      since_reset = 0;
    end
    known_inputs = $isunknown(bench.pt_in) ? 0 : known_inputs + 1;
  end

  task automatic expect_known(input string name, input logic [263:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("ERROR cycle %0d: %s is unknown %0d cycles after reset was first sampled",
                 bench.cycle, name, since_reset);
        $error("KNOWN FAIL");
      end
    end
  endtask

  // The outputs follow the registered reset from the second cycle on. Clock
  // gate enables count from the third, once the reset that reaches the tiles
  // through two registers has acted.
  always @(negedge bench.clk) begin
    clock_gate_watch::armed = since_reset >= 2;
    if (since_reset >= 1) begin
      checked++;
      expect_known("imp_ready", 264'(bench.imp_ready));
      expect_known("exp_valid", 264'(bench.exp_valid));
      expect_known("exp_last", 264'(bench.exp_last));
      expect_known("frame_error", 264'(bench.frame_error));
      expect_known("scan_out", 264'(bench.scan_out));
    end
    if (known_inputs >= TILES / 2) begin
      expect_known("pt_out", bench.pt_out);
    end
  end

  final begin
    if (clock_gate_watch::unknown > 0) begin
      $display("ERROR %0d rising clock edges met a clock gate with an unknown enable", clock_gate_watch::unknown);
      $error("KNOWN FAIL");
      errors += clock_gate_watch::unknown;
    end
    if (checked == 0) begin
      $display("KNOWN FAIL: no cycle after reset was checked");
    end else if (errors == 0) begin
      $display("KNOWN PASS: %0d cycles after reset with every control output and clock gate enable known", checked);
    end else begin
      $display("KNOWN FAIL: %0d unknown values in %0d cycles", errors, checked);
    end
  end

endmodule
