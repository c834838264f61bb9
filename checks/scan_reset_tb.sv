`timescale 1ns / 1ps

module scan_reset_tb;

  localparam int TILES = 16;
  localparam int SCAN_WIDTH = 6 * TILES + 6;
  localparam int PERIOD_NS = 10;         // the cell models carry no delays, so shift and func share it
  localparam int RESET_CYCLES = 16;
  localparam int READY_LIMIT = 300;
  localparam int IDLE_LIMIT = 2000;
  localparam int ERROR_LIMIT = 10;

  // The first two patterns are complements, so every flop is reset once from
  // each value. The alternating one loads every flop of a chain alike.
  typedef enum int {
    ALTERNATING,
    INVERTED,
    RANDOM
  } pattern_t;

  // A stale i record in a tile shows only where it falls within the cutoff of
  // a real atom, so several random patterns are drawn. One alone missed a
  // tile's atom_valid held through reset on one routed netlist.
  localparam int RANDOM_PATTERNS = 3;
  localparam int PATTERNS = 2 + RANDOM_PATTERNS;

  // DUT
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  scan_en = 1'b0;
  logic                  imp_valid = 1'b0;
  logic [127:0]          imp_data = '0;
  logic [1:0]            imp_type = '0;
  logic                  imp_ready;
  logic                  exp_valid;
  logic [127:0]          exp_data;
  logic                  exp_last;
  logic                  exp_ready = 1'b0;
  logic [263:0]          pt_in = '0;
  logic [263:0]          pt_out;
  logic                  frame_error;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  lrf_unit dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .imp_valid   (imp_valid),
    .imp_data    (imp_data),
    .imp_type    (imp_type),
    .imp_ready   (imp_ready),
    .exp_valid   (exp_valid),
    .exp_data    (exp_data),
    .exp_last    (exp_last),
    .exp_ready   (exp_ready),
    .pt_in       (pt_in),
    .pt_out      (pt_out),
    .frame_error (frame_error),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // VECTORS
  string        case_path = "";
  logic [131:0] file_words[$];
  logic [131:0] import_words[$];
  logic [131:0] export_records[$];
  logic [131:0] frame_lines[$];
  int           frames = 1;
  int           word_start[];
  int           record_start[];

  // RUN STATE
  pattern_t     pattern = ALTERNATING;
  string        label = "alternating";
  int           shift_cycles = 0;
  int           cycle = 0;
  int           errors = 0;
  int           records_compared = 0;

  int           word_index = 0;
  int           record_index = 0;
  int           active_frame = 0;
  bit           import_done = 1'b0;
  bit           flag_low = 1'b1;
  bit           waiting_ready = 1'b1;
  int           ready_wait = 0;
  int           idle_cycles = 0;

  // ERRORS AND END OF RUN
  task automatic finish_run();
    if (errors == 0) begin
      $display("SCAN RESET PASS: %0d patterns of %0d shifts, each followed by a reset of %0d cycles and %0d frames, %0d records compared",
               PATTERNS, shift_cycles, RESET_CYCLES, frames, records_compared);
    end else begin
      $display("SCAN RESET FAIL: %0d checks failed after the %s pattern", errors, label);
      $error("SCAN RESET FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s pattern, cycle %0d: %s", label, cycle, message);
    if (errors >= ERROR_LIMIT) finish_run();
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  // VECTOR FILES
  task automatic read_vectors(input string name, input int digits);
    string        path;
    string        line;
    string        word_text;
    int           file;
    int           line_number;
    logic [131:0] word;

    path = {case_path, "/", name};
    file_words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fatal($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%s", word_text) != 1) continue;
      if (word_text.len() != digits || $sscanf(word_text, "%h", word) != 1) begin
        fatal($sformatf("%s line %0d: not a %0d-digit hexadecimal word", path, line_number, digits));
      end
      file_words.push_back(word);
    end
    $fclose(file);
  endtask

  function automatic int frame_words(input int f);
    return int'(frame_lines[f][127:112]);
  endfunction

  function automatic int frame_atoms(input int f);
    return int'(frame_lines[f][111:96]);
  endfunction

  function automatic bit frame_flag(input int f);
    return frame_lines[f][0];
  endfunction

  task automatic load_case();
    read_vectors("imports.hex", 33);
    import_words = file_words;
    read_vectors("exports.hex", 33);
    export_records = file_words;
    read_vectors("frames.hex", 32);
    frame_lines = file_words;
    if (frames < 1 || frames > frame_lines.size()) fatal($sformatf("%s holds %0d frames, %0d asked for", case_path,
                                                                   frame_lines.size(), frames));

    word_start = new[frames + 1];
    record_start = new[frames + 1];
    word_start[0] = 0;
    record_start[0] = 0;
    for (int f = 0; f < frames; f++) begin
      if (frame_atoms(f) == 0) fatal($sformatf("frame %0d of %s has no records", f, case_path));
      word_start[f + 1] = word_start[f] + frame_words(f);
      record_start[f + 1] = record_start[f] + frame_atoms(f);
    end
    if (word_start[frames] > import_words.size() || record_start[frames] > export_records.size()) begin
      fatal($sformatf("%s holds fewer words or records than its first %0d frames give", case_path, frames));
    end
  endtask

  // SHIFT
  task automatic shift_chains();
    scan_en = 1'b1;
    rst_n = 1'b1;
    imp_valid = 1'b0;
    exp_ready = 1'b0;
    for (int n = 0; n < shift_cycles; n++) begin
      case (pattern)
        ALTERNATING: scan_in = {SCAN_WIDTH{n[0]}};
        INVERTED:    scan_in = {SCAN_WIDTH{!n[0]}};
        default:     for (int c = 0; c < SCAN_WIDTH; c++) scan_in[c] = 1'($urandom);
      endcase
      pt_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 8'($urandom)};
      @(negedge clk);
      cycle++;
    end
  endtask

  // RESET
  // The handshakes are blocked from the first cycle of the registered reset,
  // and frame_error and the causes clear in the second
  task automatic reset_unit();
    scan_en = 1'b0;
    rst_n = 1'b0;
    exp_ready = 1'b1;
    scan_in = '0;
    for (int sampled = 1; sampled <= RESET_CYCLES; sampled++) begin
      @(negedge clk);
      cycle++;
      if (imp_ready !== 1'b0 || exp_valid !== 1'b0) begin
        fail($sformatf("imp_ready=%b exp_valid=%b in reset cycle %0d", imp_ready, exp_valid, sampled));
      end
      if (sampled >= 2) begin
        if (frame_error !== 1'b0) fail($sformatf("frame_error is %b in reset cycle %0d", frame_error, sampled));
        if (exp_last !== 1'b0) fail($sformatf("exp_last is %b in reset cycle %0d", exp_last, sampled));
        if (exp_data[127:124] !== 4'd0) begin
          fail($sformatf("error causes are %b in reset cycle %0d", exp_data[127:124], sampled));
        end
        if ($isunknown(scan_out)) fail($sformatf("scan_out is unknown in reset cycle %0d", sampled));
      end
    end
    rst_n = 1'b1;
  endtask

  // FRAMES
  task automatic accept_import();
    int f;

    f = active_frame;
    if (word_index >= word_start[f + 1]) begin
      fatal($sformatf("a word of frame %0d was accepted before the last record of frame %0d", f + 1, f));
    end
    if (word_index == word_start[f]) flag_low = !frame_flag(f);
    word_index++;
    idle_cycles = 0;
    if (word_index == word_start[f + 1]) import_done = 1'b1;
  endtask

  task automatic observe_export();
    int           f;
    logic [131:0] expected;

    f = active_frame;
    if (!import_done) fatal($sformatf("exp_valid before the last import word of frame %0d", f));
    expected = export_records[record_index];
    if (exp_data !== expected[127:0] || exp_last !== expected[128]) begin
      fail($sformatf("frame %0d record %0d: expected last=%b data=%h, seen last=%b data=%h", f,
                     record_index - record_start[f], expected[128], expected[127:0], exp_last, exp_data));
    end
    record_index++;
    records_compared++;
    idle_cycles = 0;
    if (record_index == record_start[f + 1]) begin
      if (frame_error !== frame_flag(f)) begin
        fail($sformatf("frame %0d: frame_error is %b after the export, expected %b", f, frame_error, frame_flag(f)));
      end
      active_frame++;
      import_done = 1'b0;
    end
  endtask

  task automatic check_outputs();
    if ($isunknown({imp_ready, exp_valid, exp_last, frame_error})) begin
      fatal($sformatf("unknown control output after reset: imp_ready=%b exp_valid=%b exp_last=%b frame_error=%b",
                      imp_ready, exp_valid, exp_last, frame_error));
    end
    if (flag_low && frame_error !== 1'b0) begin
      fail($sformatf("frame_error is %b with no word in error since the reset (frame %0d)", frame_error, active_frame));
    end
    if (exp_valid === 1'b0 && exp_last !== 1'b0) fail("exp_last is high while exp_valid is low");

    // ready after reset
    if (waiting_ready) begin
      ready_wait++;
      if (imp_ready === 1'b1) begin
        waiting_ready = 1'b0;
      end else if (ready_wait >= READY_LIMIT) begin
        fatal($sformatf("imp_ready still low %0d cycles after reset", ready_wait));
      end
    end

    if (import_done && imp_ready !== 1'b0) begin
      fail($sformatf("frame %0d: imp_ready is %b in the compute or export phase", active_frame, imp_ready));
    end
    if (imp_valid && imp_ready === 1'b1) accept_import();
    if (exp_valid === 1'b1) observe_export();

    idle_cycles++;
    if (idle_cycles > IDLE_LIMIT) begin
      fatal($sformatf("watchdog: no handshake for %0d cycles (frame %0d, word %0d, record %0d)", idle_cycles,
                      active_frame, word_index, record_index));
    end
  endtask

  task automatic run_frames();
    word_index = 0;
    record_index = 0;
    active_frame = 0;
    import_done = 1'b0;
    flag_low = 1'b1;
    waiting_ready = 1'b1;
    ready_wait = 0;
    idle_cycles = 0;
    while (active_frame < frames) begin
      imp_valid = word_index < word_start[frames];
      if (imp_valid) begin
        imp_type = import_words[word_index][129:128];
        imp_data = import_words[word_index][127:0];
      end else begin
        imp_type = 2'($urandom);
        imp_data = {$urandom, $urandom, $urandom, $urandom};
      end
      pt_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 8'($urandom)};
      #(PERIOD_NS / 4);
      check_outputs();
      @(negedge clk);
      cycle++;
    end
    imp_valid = 1'b0;
  endtask

  // MEMORIES
  // The SRAMs power up holding some value, as sign-off's gate-level runs fill
  // them. Left unknown, a read of a word never written reaches a spine
  // register at the end of a chain during reset.
  task automatic fill_memories();
    for (int word = 0; word < 256; word++) begin
      dut.\u_position_memory.u_position_even.u_macro .memory[word] = {$urandom, $urandom, $urandom, $urandom};
      dut.\u_position_memory.u_position_odd.u_macro .memory[word] = {$urandom, $urandom, $urandom, $urandom};
      dut.\u_force_banks.u_force_xy_even.u_macro .memory[word] = {$urandom, $urandom};
      dut.\u_force_banks.u_force_xy_odd.u_macro .memory[word] = {$urandom, $urandom};
      dut.\u_force_banks.u_force_z_even.u_macro .memory[word] = $urandom;
      dut.\u_force_banks.u_force_z_odd.u_macro .memory[word] = $urandom;
    end
  endtask

  // MAIN
  initial begin
    int seed;
    int start;

    if (!$value$plusargs("shift_cycles=%d", shift_cycles) || shift_cycles < 1) fatal("no +shift_cycles=N given");
    if (!$value$plusargs("case=%s", case_path)) fatal("no +case=FOLDER given");
    if (!$value$plusargs("frames=%d", frames)) fatal("no +frames=N given");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    load_case();
    fill_memories();

    fork
      forever begin
        #(PERIOD_NS / 2) clk = 1'b1;
        #(PERIOD_NS / 2) clk = 1'b0;
      end
    join_none

    @(negedge clk);
    for (int p = 0; p < PATTERNS; p++) begin
      pattern = p < 2 ? pattern_t'(p) : RANDOM;
      label = p < 2 ? pattern.name().tolower() : $sformatf("random %0d", p - 1);
      start = cycle;
      shift_chains();
      reset_unit();
      run_frames();
      $display("pattern %s: %0d shifts, %0d reset cycles, imp_ready %0d cycles after reset, %0d frames and %0d records in %0d cycles",
               label, shift_cycles, RESET_CYCLES, ready_wait, frames, record_start[frames], cycle - start);
    end
    finish_run();
  end

endmodule
