`timescale 1ns / 1ps

module lrf_tile_tb;

  // PARAMETERS
  localparam int LATENCY = 18;
  localparam int RESET_CYCLES = 16;
  localparam int FIRST_SLOT = RESET_CYCLES + 1;
  localparam int DRAIN = LATENCY + 4;
  localparam int ERROR_LIMIT = 20;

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
    foreach (slots[n]) begin
      if (slots[n][131] != 1'b0) fail($sformatf("slots.hex line %0d: bit 131 is not zero", n));
    end
    if (errors > 0) finish_run();
  endtask

  // CYCLE
  task automatic drive_inputs();
    int           slot;
    logic [131:0] junk;

    rst_n = (cycle >= RESET_CYCLES);

    // j bus, idle with random contents outside the slots
    slot = cycle - FIRST_SLOT;
    if (slot >= 0 && slot < slot_total) begin
      jb_kind = slots[slot][130:129];
      jb_sel = slots[slot][128];
      jb_data = slots[slot][127:0];
    end else begin
      junk = random_word();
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
    slot = cycle - FIRST_SLOT - LATENCY;
    if (slot >= -1) begin
      expected = (slot >= 0 && slot < slot_total) ? partials[slot] : '0;
      if (pp_data !== expected[95:0]) begin
        if (slot >= 0 && slot < slot_total) begin
          fail($sformatf("slot %0d (kind %0d): expected pp_data %h, seen %h", slot, slots[slot][130:129],
                         expected[95:0], pp_data));
        end else begin
          fail($sformatf("idle slot %0d: expected pp_data zero, seen %h", slot, pp_data));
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
    $display("run %s: %0d slots", test_name, slot_total);

    fork
      forever begin
        #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
        #((period_ps / 2) * 1ps) clk = 1'b0;
      end
    join_none

    // time backstop
    cycle_limit = FIRST_SLOT + slot_total + LATENCY + DRAIN + 100;
    fork
      begin
        #(cycle_limit * period_ps * 1ps);
        fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
        finish_run();
      end
    join_none

    while (cycle < FIRST_SLOT + slot_total + LATENCY + DRAIN) step();
    finish_run();
  end

endmodule
