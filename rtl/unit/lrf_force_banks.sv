// Force banks: clear walk, read-modify-write of slot sums, export read and clear.
module lrf_force_banks (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         slot_banked,
  input  logic [8:0]   slot_bank_address,
  input  logic         compute_done,
  output logic [3:0]   level_valid,
  input  logic [95:0]  partial_sum,

  input  logic [9:0]   atom_count,
  input  logic         export_space,
  output logic         position_read,
  output logic [8:0]   position_address,
  output logic         record_valid,
  output logic [95:0]  record_force,
  output logic         record_last,

  output logic         clear_done
);

  // A slot's sum reaches the final tree register 23 cycles after issue (1 to the
  // tile pins, 18 in the tile, 4 in the tree)
  localparam int TILE_LATENCY = 18;
  localparam int SUM_STAGE    = 1 + TILE_LATENCY + 4;
  localparam int READ_STAGE   = SUM_STAGE - 2;

  function automatic logic [95:0] add_forces(logic [95:0] left, logic [95:0] right);
    return {left[95:64] + right[95:64], left[63:32] + right[63:32], left[31:0] + right[31:0]};
  endfunction

  // PHASE

  typedef enum logic [1:0] {
    STATE_CLEAR,
    STATE_COMPUTE,
    STATE_DRAIN,
    STATE_EXPORT
  } state_t;

  state_t     state;
  logic [7:0] clear_index;
  logic [8:0] export_address;
  logic       export_issue;
  logic       export_final;
  logic       pipeline_busy;

  assign clear_done = state == STATE_CLEAR && clear_index == 8'd255;
  assign export_issue = state == STATE_EXPORT && export_space;
  assign export_final = {1'b0, export_address} == atom_count - 10'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_CLEAR;
      clear_index <= '0;
      export_address <= '0;
    end else begin
      case (state)
        STATE_CLEAR: begin
          clear_index <= clear_index + 8'd1;
          if (clear_done) begin
            state <= STATE_COMPUTE;
          end
        end
        STATE_COMPUTE: begin
          if (compute_done) begin
            state <= STATE_DRAIN;
          end
        end
        // Export waits until the last write of the compute phase is in the banks
        STATE_DRAIN: begin
          export_address <= '0;
          if (!pipeline_busy) begin
            state <= STATE_EXPORT;
          end
        end
        STATE_EXPORT: begin
          if (export_issue) begin
            export_address <= export_address + 9'd1;
            if (export_final) begin
              state <= STATE_COMPUTE;
            end
          end
        end
      endcase
    end
  end

  // SLOT DELAY LINE

  logic [SUM_STAGE:1]      stage_valid;
  logic [SUM_STAGE:1][8:0] stage_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[SUM_STAGE-1:1], slot_banked};
    end
  end

  for (genvar stage = 1; stage <= SUM_STAGE; stage++) begin : gen_stage
    logic       stage_clk;
    logic       enable;
    logic [8:0] address_in;
    logic [8:0] address;

    if (stage == 1) begin : gen_first
      assign enable = slot_banked;
      assign address_in = slot_bank_address;
    end else begin : gen_next
      assign enable = stage_valid[stage - 1];
      assign address_in = stage_address[stage - 1];
    end

    lrf_clock_gate u_gate_stage (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      address <= address_in;
    end

    assign stage_address[stage] = address;
  end

  assign level_valid = stage_valid[SUM_STAGE-1:SUM_STAGE-4];

  // READ-MODIFY-WRITE

  logic        data_stage_valid;
  logic [8:0]  data_stage_address;
  logic        add_valid;
  logic [8:0]  add_address;
  logic        write_valid;
  logic [8:0]  write_address;
  logic [95:0] write_sum;
  logic [95:0] previous_sum;
  logic [95:0] read_force;
  logic [95:0] read_force_q;
  logic        forward_write;
  logic        forward_previous;
  logic [95:0] old_force;
  logic        data_clk;
  logic        add_clk;
  logic        write_clk;

  assign data_stage_valid = stage_valid[SUM_STAGE - 1];
  assign data_stage_address = stage_address[SUM_STAGE - 1];
  assign add_valid = stage_valid[SUM_STAGE];
  assign add_address = stage_address[SUM_STAGE];

  lrf_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (data_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Forwarding from the two writes still in flight when the entry was read
  always_ff @(posedge data_clk) begin
    read_force_q <= read_force;
    forward_write <= add_valid && add_address == data_stage_address;
    forward_previous <= write_valid && write_address == data_stage_address;
  end

  always_comb begin
    if (forward_write) begin
      old_force = write_sum;
    end else if (forward_previous) begin
      old_force = previous_sum;
    end else begin
      old_force = read_force_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  lrf_clock_gate u_gate_add (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    write_sum <= add_forces(old_force, partial_sum);
    write_address <= add_address;
  end

  lrf_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    previous_sum <= write_sum;
  end

  assign pipeline_busy = |stage_valid || write_valid;

  // EXPORT READ

  logic       zero_valid;
  logic [8:0] zero_address;
  logic       record_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      zero_valid <= 1'b0;
    end else begin
      zero_valid <= export_issue;
    end
  end

  lrf_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (export_issue),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    zero_address <= export_address;
    record_last <= export_final;
  end

  assign position_read = export_issue;
  assign position_address = export_address;
  assign record_valid = zero_valid;
  assign record_force = read_force;

  // BANK PORTS

  logic       compute_read;
  logic [8:0] read_address;
  logic       read_odd;
  logic       read_bank_clk;
  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0][95:0] bank_write_data;
  logic [1:0][95:0] bank_read_data;

  assign compute_read = stage_valid[READ_STAGE];
  assign read_address = compute_read ? stage_address[READ_STAGE] : export_address;

  // A bank never sees a read and a write in one cycle. The stall rule keeps compute
  // slots apart, and an export read and the clear before it use opposite banks.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank_port
    logic compute_write;
    logic zero_write;
    logic read;

    assign compute_write = write_valid && write_address[0] == bank[0];
    assign zero_write = zero_valid && zero_address[0] == bank[0];
    assign read = (compute_read || export_issue) && read_address[0] == bank[0];

    assign bank_write[bank] = state == STATE_CLEAR || compute_write || zero_write;
    assign bank_enable[bank] = bank_write[bank] || read;

    always_comb begin
      if (state == STATE_CLEAR) begin
        bank_address[bank] = clear_index;
      end else if (compute_write) begin
        bank_address[bank] = write_address[8:1];
      end else if (zero_write) begin
        bank_address[bank] = zero_address[8:1];
      end else begin
        bank_address[bank] = read_address[8:1];
      end
    end

    assign bank_write_data[bank] = compute_write ? write_sum : '0;
  end

  lrf_clock_gate u_gate_read_bank (
    .clk         (clk),
    .enable      (compute_read || export_issue),
    .test_enable (scan_en),
    .gated_clk   (read_bank_clk)
  );

  always_ff @(posedge read_bank_clk) begin
    read_odd <= read_address[0];
  end

  assign read_force = bank_read_data[read_odd];

  // MACROS

  lrf_sram_256x64 u_force_xy_even (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0][63:0]),
    .read_data    (bank_read_data[0][63:0])
  );

  lrf_sram_256x32 u_force_z_even (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0][95:64]),
    .read_data    (bank_read_data[0][95:64])
  );

  lrf_sram_256x64 u_force_xy_odd (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1][63:0]),
    .read_data    (bank_read_data[1][63:0])
  );

  lrf_sram_256x32 u_force_z_odd (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1][95:64]),
    .read_data    (bank_read_data[1][95:64])
  );

endmodule
