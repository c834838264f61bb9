// A register behind a gate with an unknown enable still loads on the 0 to X
// edge of the gated clock, so such edges are counted here once armed.
package clock_gate_watch;
  bit armed = 1'b0;
  int unknown = 0;
endpackage

module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      latched = ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

  always @(posedge CLK) begin
    if (clock_gate_watch::armed && latched !== 1'b0 && latched !== 1'b1) begin
      if (clock_gate_watch::unknown < 10) begin
        $display("ERROR %m: clock gate enable is unknown at %0.3f ns", $realtime);
      end
      clock_gate_watch::unknown++;
    end
  end

endmodule
