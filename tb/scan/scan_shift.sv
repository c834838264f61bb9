`timescale 1ns / 1ps

module scan_shift #(
  parameter int WIDTH = 6
) (
  output logic             clk,
  output logic             scan_en,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out
);

  localparam int PERIOD_NS = 10;
  localparam int LIMIT = 1000;
  localparam int EXTRA = 256;            // bits compared on each chain once it is full
  localparam int ERROR_LIMIT = 10;

  int length [WIDTH];
  bit sent [WIDTH][LIMIT + EXTRA + 2];
  int errors = 0;
  int shifts = 0;

  // CHAIN TABLE
  task automatic read_table();
    string path;
    string line;
    int    file;
    int    chain;
    int    flops;

    foreach (length[c]) length[c] = -1;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=FILE given");
      $error("SCAN FAIL");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $error("SCAN FAIL");
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%d %d", chain, flops) != 2 || chain < 0 || chain >= WIDTH || flops < 1 || flops > LIMIT) begin
        $display("SCAN FAIL: %s: unreadable line %s", path, line);
        $error("SCAN FAIL");
        $finish;
      end
      length[chain] = flops;
    end
    $fclose(file);
    foreach (length[c]) begin
      if (length[c] < 0) begin
        $display("SCAN FAIL: %s gives no length for chain %0d", path, c);
        $error("SCAN FAIL");
        $finish;
      end
    end
  endtask

  // SHIFT
  // Bit n enters on edge n, and after edge n the output of a chain of L
  // flops shows bit n - L + 1, inverted when L is odd.
  task automatic compare(input int edges);
    int  first;
    bit  expected;

    for (int c = 0; c < WIDTH; c++) begin
      if (edges < length[c]) continue;
      first = edges - length[c] + 1;
      expected = sent[c][first] ^ length[c][0];
      if (scan_out[c] !== expected) begin
        errors++;
        if (errors <= ERROR_LIMIT) begin
          $display("ERROR chain %0d after %0d shifts: scan_out %b, expected %b (bit %0d of scan_in, %0d flops)",
                   c, edges, scan_out[c], expected, first, length[c]);
        end
      end
    end
  endtask

  initial begin
    int longest;
    int seed;

    clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    read_table();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    longest = 0;
    foreach (length[c]) if (length[c] > longest) longest = length[c];

    #(PERIOD_NS);
    scan_en = 1'b1;
    fork
      forever begin
        #(PERIOD_NS / 2) clk = 1'b1;
        #(PERIOD_NS / 2) clk = 1'b0;
      end
    join_none

    for (int n = 0; n <= longest + EXTRA; n++) begin
      if (n > 0) compare(n);
      for (int c = 0; c < WIDTH; c++) begin
        sent[c][n + 1] = 1'($urandom);
        scan_in[c] = sent[c][n + 1];
      end
      shifts = n;
      #(PERIOD_NS);
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts, longest %0d flops", WIDTH, shifts, longest);
    end else begin
      $display("SCAN FAIL: %0d mismatches over %0d chains in %0d shifts", errors, WIDTH, shifts);
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
