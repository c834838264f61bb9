`timescale 1ns / 1ps

module tile_latency_tb;

  localparam int PERIOD_PS = 893;
  localparam int RESET_CYCLES = 16;
  localparam int WAIT_LIMIT = 40;

  localparam logic [1:0] KIND_IDLE     = 2'd0;
  localparam logic [1:0] KIND_PAIR     = 2'd1;
  localparam logic [1:0] KIND_EXCHANGE = 2'd2;
  localparam logic [1:0] KIND_CONFIG   = 2'd3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   jb_kind = KIND_IDLE;
  logic [127:0] jb_data = '0;
  logic         jb_sel = 1'b0;
  logic [95:0]  pp_data;
  logic [131:0] pt_out;
  logic [5:0]   scan_out;

  lrf_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .jb_kind  (jb_kind),
    .jb_data  (jb_data),
    .jb_sel   (jb_sel),
    .pp_data  (pp_data),
    .pt_in    (132'd0),
    .pt_out   (pt_out),
    .scan_in  (6'd0),
    .scan_out (scan_out)
  );

  always #(PERIOD_PS / 2 * 1ps) clk = ~clk;

  int cycle = 0;
  int errors = 0;

  // Inputs change at the falling edge, and pp_data is read a quarter period later
  task automatic drive(input logic [1:0] kind, input logic select, input logic [127:0] data);
    @(negedge clk);
    cycle++;
    jb_kind = kind;
    jb_sel = select;
    jb_data = data;
    #(PERIOD_PS / 4 * 1ps);
  endtask

  function automatic logic [127:0] atom(input logic [31:0] x, input logic [15:0] charge, input logic [8:0] address);
    return {1'b1, 6'd0, address, charge, 32'd0, 32'd0, x};
  endfunction

  // Idle slots until the partial of the slot issued in cycle "issued" shows
  task automatic measure(input string name, input int issued);
    for (int waited = 0; waited < WAIT_LIMIT; waited++) begin
      if ($isunknown(pp_data)) begin
        $display("ERROR cycle %0d: pp_data is unknown while waiting for the %s partial", cycle, name);
        errors++;
        return;
      end
      if (pp_data != '0) begin
        $display("LATENCY %s %0d", name, cycle - issued);
        return;
      end
      drive(KIND_IDLE, 1'b0, '0);
    end
    $display("ERROR no %s partial within %0d cycles of its slot", name, WAIT_LIMIT);
    errors++;
  endtask

  initial begin
    int issued;

    repeat (RESET_CYCLES) drive(KIND_IDLE, 1'b0, '0);
    rst_n = 1'b1;

    // CONFIGURATION
    // Segment 0 of set 0 gives the constant kernel c0 = 100,000
    drive(KIND_CONFIG, 1'b0, {4'd0, 7'd0, 1'b0, 4'd0, 58'd0, 18'd0, 18'd0, 18'd100_000});
    drive(KIND_CONFIG, 1'b0, {4'd1, 92'd0, 32'd1_073_676_289});
    drive(KIND_CONFIG, 1'b0, {4'd2, 124'd0});

    // I ATOM
    drive(KIND_EXCHANGE, 1'b1, atom(32'd0, 16'd32_767, 9'd0));
    repeat (24) drive(KIND_IDLE, 1'b0, '0);

    // PAIR
    // The j atom lies 1,000 displacement units away in x, inside the cutoff
    drive(KIND_PAIR, 1'b0, atom(32'd1_000 << 16, 16'd32_767, 9'd1));
    issued = cycle;
    drive(KIND_IDLE, 1'b0, '0);
    measure("pair", issued);
    repeat (4) drive(KIND_IDLE, 1'b0, '0);

    // EXCHANGE
    // Returns the f_i that the pair left in the accumulator
    drive(KIND_EXCHANGE, 1'b1, '0);
    issued = cycle;
    drive(KIND_IDLE, 1'b0, '0);
    measure("exchange", issued);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
