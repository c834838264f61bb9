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

  // An unknown write enable or address spoils every word, as an unknown
  // access would in the macro. A cycle without ce_in leaves rd_out unknown.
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
    end else if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end else begin
      for (word = 0; word < 256; word = word + 1) begin
        memory[word] <= {128{1'bx}};
      end
      rd_out <= {128{1'bx}};
    end
  end

endmodule
