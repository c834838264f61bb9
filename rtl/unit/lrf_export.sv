// Export stage: three-entry output buffer that absorbs exp_ready back-pressure.
module lrf_export (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         record_valid,
  input  logic [95:0]  record_force,
  input  logic [15:0]  record_id,
  input  logic         record_last,
  input  logic [3:0]   record_causes,
  output logic         record_space,

  output logic         exp_valid,
  output logic [127:0] exp_data,
  output logic         exp_last,
  input  logic         exp_ready,
  output logic         frame_sent
);

  logic [1:0]        count;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [2:0][112:0] entry;
  logic [112:0]      head;
  logic              pop;

  // A record lands one cycle after its read, so a read is started only if the
  // buffer still has room for it with the record already on its way
  assign record_space = 3'(count) + 3'(record_valid) < 3'd3;

  // Low from the first cycle of the registered reset, like imp_ready
  assign exp_valid = count != 2'd0 && reset_n;
  assign pop = exp_valid && exp_ready;

  always_comb begin
    case (read_pointer)
      2'd1:    head = entry[1];
      2'd2:    head = entry[2];
      default: head = entry[0];
    endcase
  end

  // The buffer entries have no reset, so the flag is qualified to stay known
  assign exp_last = exp_valid && head[112];
  assign exp_data[111:0] = head[111:0];
  assign exp_data[123:112] = '0;
  assign exp_data[127:124] = record_causes;
  assign frame_sent = pop && exp_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= count + 2'(record_valid) - 2'(pop);
      if (record_valid) begin
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
      end
    end
  end

  for (genvar index = 0; index < 3; index++) begin : gen_entry
    logic         entry_clk;
    logic [112:0] data;

    lrf_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (record_valid && write_pointer == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {record_last, record_id, record_force};
    end

    assign entry[index] = data;
  end

endmodule
