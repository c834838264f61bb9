`timescale 1ns / 1ps

module lrf_tile_tb;

  // PARAMETERS
  localparam int LATENCY = 18;
  localparam int RESET_CYCLES = 16;
  localparam int FIRST_SLOT = RESET_CYCLES + 1;
  localparam int DRAIN = LATENCY + 4;
  localparam int ERROR_LIMIT = 20;
  localparam int ZERO = -1;           // partial expected in a cycle
  localparam int UNCHECKED = -2;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [1:0]   jb_kind = '0;
  logic [127:0] jb_data = '0;
  logic         jb_sel = 1'b0;
  logic [95:0]  pp_data;
  logic [131:0] pt_in = '0;
  logic [131:0] pt_out;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;

  lrf_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .jb_kind  (jb_kind),
    .jb_data  (jb_data),
    .jb_sel   (jb_sel),
    .pp_data  (pp_data),
    .pt_in    (pt_in),
    .pt_out   (pt_out),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // STATE
  string        test_name = "";
  logic [131:0] file_words[$];
  logic [131:0] slots[$];
  logic [131:0] partials[$];
  int           slot_total = 0;
  int           reset_total = 0;
  int           run_cycles = 0;
  int           drive_cycle[];        // cycle in which each slot is driven
  bit           in_reset[];           // rst_n low in this cycle
  int           due[];                // slot whose partial is seen in this cycle, or ZERO or UNCHECKED
  int           next_slot = 0;
  logic [131:0] last_load = '0;       // latest exchange that loaded an atom
  bit           have_load = 1'b0;
  int           errors = 0;
  int           cycle = 0;
  int           period_ps = 943;
  logic [63:0]  data_seed = 64'h9e37_79b9_7f4a_7c15;
  logic [131:0] pt_previous = '0;

  // ERRORS AND END OF RUN
  task automatic finish_run();
    $display("%0d cycles simulated", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in %s", errors, test_name);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) finish_run();
  endtask

  // RANDOM SOURCE
  function automatic logic [63:0] next_data();
    data_seed ^= data_seed << 13;
    data_seed ^= data_seed >> 7;
    data_seed ^= data_seed << 17;
    return data_seed;
  endfunction

  function automatic logic [131:0] random_word();
    logic [131:0] word;
    word[63:0] = next_data();
    word[127:64] = next_data();
    word[131:68] = next_data();
    return word;
  endfunction

  // VECTOR FILES
  function automatic string trim(input string text);
    int first = 0;
    int last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t")) first++;
    while (last >= first && (text[last] == "\n" || text[last] == "\r" || text[last] == " " || text[last] == "\t")) last--;
    if (last < first) return "";
    return text.substr(first, last);
  endfunction

  function automatic bit is_hex(input string text);
    foreach (text[i]) begin
      if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f") || (text[i] >= "A" && text[i] <= "F"))) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic read_vectors(input string name, input int digits, input int expected_lines);
    string        path;
    string        line;
    int           file;
    int           line_number;
    logic [131:0] word;

    path = {"tests/cases/", test_name, "/", name};
    file_words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end

    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      line = trim(line);
      if (line.len() == 0) continue;
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        if (file_words.size() > 0) fail($sformatf("%s line %0d: comment after the data", path, line_number));
        continue;
      end
      if (line.len() != digits || !is_hex(line)) begin
        fail($sformatf("%s line %0d: not a %0d-digit hexadecimal word", path, line_number, digits));
        continue;
      end
      word = '0;
      void'($sscanf(line, "%h", word));
      file_words.push_back(word);
    end
    $fclose(file);

    if (expected_lines >= 0 && file_words.size() != expected_lines) begin
      fail($sformatf("%s holds %0d words, counts.hex gives %0d", path, file_words.size(), expected_lines));
    end
  endtask

  task automatic load_case();
    read_vectors("counts.hex", 8, 1);
    if (errors > 0) finish_run();
    slot_total = int'(file_words[0][31:0]);
    if (slot_total == 0) fail("counts.hex: no slots");

    read_vectors("slots.hex", 33, slot_total);
    slots = file_words;
    read_vectors("partials.hex", 24, slot_total);
    partials = file_words;
    if (errors > 0) finish_run();
    plan_cycles();
  endtask

  // Bit 131 of a slot holds rst_n low for RESET_CYCLES cycles before it. A partial still in the
  // pipeline at a reset is lost, the output after the first reset edge is not judged, and pp_data
  // is zero from the second reset edge until the first partial of a later slot.
  task automatic plan_cycles();
    int resets[$];
    int c;
    int n;
    int next_reset;

    foreach (slots[s]) reset_total += int'(slots[s][131]);
    run_cycles = FIRST_SLOT + slot_total + RESET_CYCLES * reset_total + LATENCY + DRAIN;
    drive_cycle = new[slot_total];
    in_reset = new[run_cycles + 1];
    due = new[run_cycles + 1];

    for (c = 0; c < RESET_CYCLES; c++) in_reset[c] = 1'b1;
    resets.push_back(0);
    c = FIRST_SLOT;
    foreach (slots[s]) begin
      if (slots[s][131]) begin
        resets.push_back(c);
        repeat (RESET_CYCLES) in_reset[c++] = 1'b1;
      end
      drive_cycle[s] = c++;
    end

    for (c = 0; c <= run_cycles; c++) due[c] = (c < 2) ? UNCHECKED : ZERO;
    foreach (resets[r]) due[resets[r] + 1] = UNCHECKED;
    n = 0;
    foreach (slots[s]) begin
      while (n < resets.size() && resets[n] <= drive_cycle[s]) n++;
      next_reset = (n < resets.size()) ? resets[n] : run_cycles;
      if (drive_cycle[s] + LATENCY <= next_reset) due[drive_cycle[s] + LATENCY] = s;
    end
  endtask

  // CYCLE
  task automatic drive_inputs();
    logic [131:0] junk;

    rst_n = !in_reset[cycle];

    // j bus: random pair and exchange slots during a reset, which the tile must ignore, ending on
    // the latest loading exchange, and idle slots with random contents between the vectors
    junk = random_word();
    if (in_reset[cycle] && !in_reset[cycle + 1] && have_load) begin
      jb_kind = last_load[130:129];
      jb_sel = last_load[128];
      jb_data = last_load[127:0];
    end else if (in_reset[cycle]) begin
      jb_kind = (junk[131:130] == 2'd3) ? 2'd0 : junk[131:130];
      jb_sel = junk[128];
      jb_data = junk[127:0];
    end else if (next_slot < slot_total && drive_cycle[next_slot] == cycle) begin
      jb_kind = slots[next_slot][130:129];
      jb_sel = slots[next_slot][128];
      jb_data = slots[next_slot][127:0];
      if (jb_kind == 2'd2 && jb_sel && jb_data[127]) begin
        last_load = slots[next_slot];
        have_load = 1'b1;
      end
      next_slot++;
    end else begin
      jb_kind = 2'd0;
      jb_sel = junk[128];
      jb_data = junk[127:0];
    end

    pt_previous = pt_in;
    pt_in = random_word();
  endtask

  task automatic check_outputs();
    int           slot;
    logic [131:0] expected;

    if (pt_out !== pt_previous) begin
      fail($sformatf("pt_out is not pt_in delayed by one cycle: expected %h, seen %h", pt_previous, pt_out));
    end

    // partial of the slot driven LATENCY cycles earlier
    slot = due[cycle];
    if (slot != UNCHECKED) begin
      expected = (slot >= 0) ? partials[slot] : '0;
      if (pp_data !== expected[95:0]) begin
        if (slot >= 0) begin
          fail($sformatf("slot %0d (kind %0d): expected pp_data %h, seen %h", slot, slots[slot][130:129],
                         expected[95:0], pp_data));
        end else begin
          fail($sformatf("expected pp_data zero, seen %h", pp_data));
        end
      end
    end
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    drive_inputs();
    #(((period_ps - period_ps / 2) / 2) * 1ps);
    check_outputs();
  endtask

  // MAIN
  initial begin
    real period_ns;
    int  cycle_limit;

    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    pt_in = random_word();

    load_case();
    $display("run %s: %0d slots, %0d resets", test_name, slot_total, reset_total);

    fork
      forever begin
        #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
        #((period_ps / 2) * 1ps) clk = 1'b0;
      end
    join_none

    // time backstop
    cycle_limit = run_cycles + 100;
    fork
      begin
        #(cycle_limit * period_ps * 1ps);
        fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
        finish_run();
      end
    join_none

    while (cycle < run_cycles) step();
    if (next_slot != slot_total) fail($sformatf("only %0d of %0d slots were driven", next_slot, slot_total));
    finish_run();
  end

endmodule
