// Delay line kept in a ring of gated register banks, with one bank written a cycle.
module lrf_tile_delay_ring #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 3   // ranks from write to the last rank, at least 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,   // first rank loads
  input  logic             read,    // last rank loads
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int ENTRIES = DEPTH - 1;

  logic [ENTRIES-1:0] slot;         // one-hot, the entry written DEPTH - 1 cycles ago
  logic [WIDTH-1:0]   entry [ENTRIES];
  logic [WIDTH-1:0]   oldest;

  // POINTER
  // It advances every cycle, so an entry is read exactly DEPTH - 1 cycles
  // after it was written, whatever the ranks between carried.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= ENTRIES'(1);
    end else begin
      slot <= {slot[ENTRIES-2:0], slot[ENTRIES-1]};
    end
  end

  // ENTRIES
  // Each bank clocks only in the cycle that writes it. The gates stay open in
  // reset, like every gate of the tile.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    lrf_tile_bank #(.WIDTH(WIDTH)) u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  ((write && slot[index]) || !rst_n),
      .d       (d),
      .q       (entry[index])
    );
  end

  // LAST RANK
  // The entry under the pointer is read in the same cycle that may write it
  // again, so the last rank takes the value written DEPTH - 1 cycles before.
  always_comb begin
    oldest = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      oldest |= entry[index] & {WIDTH{slot[index]}};
    end
  end

  lrf_tile_bank #(.WIDTH(WIDTH)) u_last (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read),
    .d       (oldest),
    .q       (q)
  );

endmodule
