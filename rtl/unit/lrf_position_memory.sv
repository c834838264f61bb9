// Position memory: two 256x128 banks by address parity.
module lrf_position_memory (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         write,
  input  logic [8:0]   write_address,
  input  logic [127:0] write_data,

  input  logic         sequence_read,
  input  logic [8:0]   sequence_address,
  input  logic         export_read,
  input  logic [8:0]   export_address,
  output logic [127:0] read_data
);

  logic                read;
  logic [8:0]          read_address;
  logic                read_odd;
  logic                read_clk;
  logic [1:0]          bank_enable;
  logic [1:0][7:0]     bank_address;
  logic [1:0][127:0]   bank_read_data;

  // Load, compute and export never overlap, so the three ports share the banks
  assign read = sequence_read || export_read;
  assign read_address = sequence_read ? sequence_address : export_address;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank_port
    assign bank_enable[bank] = (write && write_address[0] == bank[0]) || (read && read_address[0] == bank[0]);
    assign bank_address[bank] = write ? write_address[8:1] : read_address[8:1];
  end

  lrf_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_odd <= read_address[0];
  end

  assign read_data = bank_read_data[read_odd];

  lrf_sram_256x128 u_position_even (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .enable       (bank_enable[0]),
    .write_enable (write),
    .address      (bank_address[0]),
    .write_data   (write_data),
    .read_data    (bank_read_data[0])
  );

  lrf_sram_256x128 u_position_odd (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .enable       (bank_enable[1]),
    .write_enable (write),
    .address      (bank_address[1]),
    .write_data   (write_data),
    .read_data    (bank_read_data[1])
  );

endmodule
