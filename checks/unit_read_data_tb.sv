`timescale 1ns / 1ps

module unit_read_data_tb;

  localparam int MACROS = 6;
  localparam int USES = 3;

  localparam string MACRO_NAMES [MACROS] = '{
    "u_position_even", "u_position_odd",
    "u_force_xy_even", "u_force_z_even", "u_force_xy_odd", "u_force_z_odd"
  };
  localparam string USE_NAMES [USES] = '{
    "u_sequencer.slot_data", "u_export entry", "u_force_banks.read_force_q"
  };

  lrf_unit_tb bench ();

  // MACRO PORTS
  // Ordered as MACRO_NAMES. A force bank's xy and z macros share one parity
  // and follow each other, even bank first.
  logic [MACROS-1:0] enable;
  logic [MACROS-1:0] write_enable;

  assign enable = {
    bench.dut.u_force_banks.u_force_z_odd.enable,
    bench.dut.u_force_banks.u_force_xy_odd.enable,
    bench.dut.u_force_banks.u_force_z_even.enable,
    bench.dut.u_force_banks.u_force_xy_even.enable,
    bench.dut.u_position_memory.u_position_odd.enable,
    bench.dut.u_position_memory.u_position_even.enable
  };

  assign write_enable = {
    bench.dut.u_force_banks.u_force_z_odd.write_enable,
    bench.dut.u_force_banks.u_force_xy_odd.write_enable,
    bench.dut.u_force_banks.u_force_z_even.write_enable,
    bench.dut.u_force_banks.u_force_xy_even.write_enable,
    bench.dut.u_position_memory.u_position_odd.write_enable,
    bench.dut.u_position_memory.u_position_even.write_enable
  };

  // USES OF READ DATA
  // Each use is a register that loads a macro's read data at a rising edge,
  // named by the clock gate enable of that register and the selects in front
  // of it. Every macro of the selected bank must have been read at the edge
  // before.
  //
  //   u_sequencer.slot_data        u_gate_slot.enable, config_valid low and
  //                                read_read high (atom_slot takes
  //                                position_data); position bank read_odd
  //   u_export entry               gen_entry[0..2].u_gate_entry.enable,
  //                                record_id from the position bank and
  //                                record_force from the force bank, each by
  //                                its own read_odd
  //   u_force_banks.read_force_q   u_gate_data.enable; force bank read_odd
  logic slot_use;
  logic record_use;
  logic sum_use;

  assign slot_use = bench.dut.u_sequencer.u_gate_slot.enable && !bench.dut.u_sequencer.config_valid &&
                    bench.dut.u_sequencer.read_read;
  assign record_use = bench.dut.u_export.gen_entry[0].u_gate_entry.enable ||
                      bench.dut.u_export.gen_entry[1].u_gate_entry.enable ||
                      bench.dut.u_export.gen_entry[2].u_gate_entry.enable;
  assign sum_use = bench.dut.u_force_banks.u_gate_data.enable;

  // RUN STATE
  logic [MACROS-1:0] read_before = '0;   // macros read at the edge before
  int since_reset = -1;                  // rising edges since the registered reset was first low
  int checked [MACROS][USES];
  int total = 0;
  int errors = 0;

  initial begin
    foreach (checked[macro, kind]) checked[macro][kind] = 0;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", bench.cycle, message);
    end
    $error("READ DATA FAIL");
  endtask

  // A bank is one macro of the position memory or two of the force banks,
  // from first_macro for the even bank on
  task automatic check_use(input int kind, input logic taken, input logic odd, input int first_macro,
                           input int bank_macros);
    int macro;

    if (taken === 1'b0) return;
    if (taken !== 1'b1) begin
      report($sformatf("the load enable of %s is unknown", USE_NAMES[kind]));
      return;
    end
    if (odd !== 1'b0 && odd !== 1'b1) begin
      report($sformatf("%s loads read data from an unknown bank", USE_NAMES[kind]));
      return;
    end
    for (int part = 0; part < bank_macros; part++) begin
      macro = first_macro + int'(odd) * bank_macros + part;
      checked[macro][kind]++;
      total++;
      if (!read_before[macro]) begin
        report($sformatf("%s loads read data of %s, which was not read at the edge before",
                         USE_NAMES[kind], MACRO_NAMES[macro]));
      end
    end
  endtask

  // Every value is taken before the edge acts, since the registers and the
  // macros load in the region after this one
  always @(posedge bench.clk) begin
    if (since_reset >= 0) begin
      since_reset++;
    end else if (bench.dut.reset_n === 1'b0) begin
      since_reset = 0;
    end

    if (since_reset >= 1) begin
      check_use(0, slot_use, bench.dut.u_position_memory.read_odd, 0, 1);
      check_use(1, record_use, bench.dut.u_position_memory.read_odd, 0, 1);
      check_use(1, record_use, bench.dut.u_force_banks.read_odd, 2, 2);
      check_use(2, sum_use, bench.dut.u_force_banks.read_odd, 2, 2);
    end

    for (int macro = 0; macro < MACROS; macro++) begin
      read_before[macro] = enable[macro] === 1'b1 && write_enable[macro] === 1'b0;
    end
  end

  // RESULT
  final begin
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("READ DATA USES %s slot_data=%0d entry=%0d read_force_q=%0d", MACRO_NAMES[macro],
               checked[macro][0], checked[macro][1], checked[macro][2]);
    end
    if (total == 0) begin
      $display("READ DATA FAIL: no use of read data was checked");
      $error("READ DATA FAIL");
    end else if (errors == 0) begin
      $display("READ DATA PASS: %0d uses checked, each against a read of its macro at the edge before", total);
    end else begin
      $display("READ DATA FAIL: %0d faults in %0d uses checked", errors, total);
    end
  end

endmodule
