// The SRAM macros as the scan reset check runs them. A macro keeps its read
// data over an edge without chip enable. The benches' models make it unknown
// there, to show a read used a cycle late, but after a scan shift of random
// data the clock gates hold that unknown value into the reset, where no
// macro in silicon has one.

module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] memory [0:255];

  integer word;

  // An unknown chip enable, write enable or address spoils every word
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= {128{1'bx}};
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else if (ce_in !== 1'b0) begin
      for (word = 0; word < 256; word = word + 1) begin
        memory[word] <= {128{1'bx}};
      end
      rd_out <= {128{1'bx}};
    end
  end

endmodule

module fakeram_256x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] memory [0:255];

  integer word;

  // An unknown chip enable, write enable or address spoils every word
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= {64{1'bx}};
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else if (ce_in !== 1'b0) begin
      for (word = 0; word < 256; word = word + 1) begin
        memory[word] <= {64{1'bx}};
      end
      rd_out <= {64{1'bx}};
    end
  end

endmodule

module fakeram7_256x32 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [31:0] wd_in,
  output reg [31:0] rd_out
);

  reg [31:0] memory [0:255];

  integer word;

  // An unknown chip enable, write enable or address spoils every word
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= {32{1'bx}};
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else if (ce_in !== 1'b0) begin
      for (word = 0; word < 256; word = word + 1) begin
        memory[word] <= {32{1'bx}};
      end
      rd_out <= {32{1'bx}};
    end
  end

endmodule
