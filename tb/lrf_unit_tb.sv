`timescale 1ns / 1ps

module lrf_unit_tb;

  // PARAMETERS
  localparam int TILES = 16;
  localparam int SCAN_WIDTH = 6 * TILES + 6;
  localparam int PASS_DELAY = TILES / 2;
  localparam int HISTORY = 16;
  localparam int RESET_CYCLES = 16;
  localparam int READY_LIMIT = 300;
  localparam int CLEAR_RESET_DELAY = 40;
  localparam int WINDOW = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int MAX_ATOMS = 512;
  localparam logic [31:0] CUTOFF_LIMIT = 32'd1_073_676_289;
  localparam logic [3:0]  CAUSE_BEYOND = 4'b0001;
  localparam logic [3:0]  CAUSE_ORDER = 4'b0010;
  localparam logic [3:0]  CAUSE_CLAMP = 4'b0100;
  localparam logic [3:0]  CAUSE_UNKNOWN = 4'b1000;

  typedef enum int {
    FLAG_ANY,
    FLAG_LOW,
    FLAG_HIGH
  } flag_rule_t;

  typedef enum int {
    RESET_IN_LOAD,
    RESET_IN_COMPUTE,
    RESET_IN_EXPORT,
    RESET_IN_CLEAR,
    RESET_BACK_TO_BACK,
    RESET_DROP_FRAME
  } reset_event_t;

  // DUT
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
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
  string        test_name = "";
  logic [131:0] file_words[$];
  logic [131:0] import_words[$];
  logic [131:0] export_records[$];
  logic [131:0] frame_lines[$];
  int           frame_total = 0;
  int           word_total = 0;
  int           record_total = 0;
  int           word_start[];
  bit           word_error[];
  logic [3:0]   word_causes[];
  int           leading_config[];
  int           record_start[];
  int           measured_cycles[];
  int           longest_issue = 0;

  // RUN STATE
  int           errors = 0;
  int           cycle = 0;
  int           period_ps = 943;
  logic [63:0]  data_seed = 64'h9e37_79b9_7f4a_7c15;
  logic [63:0]  stall_seed = 64'h2545_f491_4f6c_dd1d;
  logic [263:0] pt_history[HISTORY];

  // stall profile, in percent and cycles
  int gap_percent = 0;
  int gap_burst = 1;
  int pause_percent = 0;
  int pause_burst = 1;
  int gap_left = 0;
  int pause_left = 0;

  // import and export progress
  int     word_index = 0;
  int     record_index = 0;
  int     active_frame = 0;
  bit     offer_open = 1'b0;
  bit     hold_offer = 1'b1;
  bit     import_done = 1'b0;
  bit     export_seen = 1'b0;
  bit     ready_dropped = 1'b0;
  bit     frame_started = 1'b0;
  int     last_import_cycle = 0;
  int     idle_cycles = 0;
  int     idle_limit = 0;

  // compute overhead
  bit     overhead_known = 1'b0;
  int     overhead = 0;
  int     overhead_frame = 0;

  // frame_error rule
  flag_rule_t flag_rule = FLAG_ANY;
  flag_rule_t flag_next = FLAG_ANY;
  int         flag_delay = 0;
  int         flag_frame = 0;
  bit         flag_expected = 1'b0;

  // error causes after the edge ahead, and as exported now
  logic [3:0] causes_expected = '0;
  logic [3:0] causes_due = '0;
  bit         causes_known = 1'b0;
  bit         causes_due_known = 1'b0;
  int         rule_age = 0;

  // reset control
  bit     rst_at_edge = 1'b0;
  bit     was_in_reset = 1'b0;
  bit     out_of_reset = 1'b0;
  bit     waiting_ready = 1'b0;
  int     ready_wait = 0;
  int     reset_remaining = RESET_CYCLES - 1;
  int     second_reset_gap = 0;
  int     release_cycle = -1;
  bit     last_imp_ready = 1'b0;
  bit     last_exp_valid = 1'b0;

  // export offer held over a stall
  bit           export_held = 1'b0;
  logic [127:0] held_data = '0;
  logic         held_last = 1'b0;

  reset_event_t reset_events[$];
  int           reset_targets[$];
  int           next_event = 0;
  bit           skip_config = 1'b0;
  bit           drop_frame = 1'b0;
  bit           reset_edge = 1'b0;
  int           words_with_reset = 0;

  // ERRORS AND END OF RUN
  task automatic finish_run();
    if (errors == 0 && next_event < reset_events.size()) begin
      fail($sformatf("reset event %s never applied", reset_events[next_event].name()));
    end
    if (errors == 0 && test_name == "causes" && words_with_reset == 0) begin
      fail("no word with a cause was accepted as rst_n was first sampled low");
    end
    if (errors == 0 && !overhead_known) begin
      fail("no frame was exported, so the compute overhead was never measured");
    end

    $display("%0d cycles simulated", cycle);
    if (errors == 0) begin
      $display("FIGURE compute_overhead_cycles %0d", overhead);
      if (test_name == "workload") print_throughput();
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

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  // RANDOM SOURCES
  function automatic logic [63:0] next_data();
    data_seed ^= data_seed << 13;
    data_seed ^= data_seed >> 7;
    data_seed ^= data_seed << 17;
    return data_seed;
  endfunction

  function automatic logic [63:0] next_stall();
    stall_seed ^= stall_seed << 13;
    stall_seed ^= stall_seed >> 7;
    stall_seed ^= stall_seed << 17;
    return stall_seed;
  endfunction

  function automatic bit chance(input int percent);
    return (next_stall() % 100) < 64'(percent);
  endfunction

  function automatic int burst(input int longest);
    return int'(next_stall() % 64'(longest)) + 1;
  endfunction

  function automatic logic [263:0] random_word();
    logic [263:0] word;
    word[63:0] = next_data();
    word[127:64] = next_data();
    word[191:128] = next_data();
    word[255:192] = next_data();
    word[263:200] = next_data();
    return word;
  endfunction

  // FRAME FIELDS
  function automatic int frame_words(input int f);
    return int'(frame_lines[f][127:112]);
  endfunction

  function automatic int frame_atoms(input int f);
    return int'(frame_lines[f][111:96]);
  endfunction

  function automatic int frame_evaluations(input int f);
    return int'(frame_lines[f][95:64]);
  endfunction

  function automatic int frame_issue(input int f);
    return int'(frame_lines[f][63:32]);
  endfunction

  function automatic int frame_window(input int f);
    return int'(frame_lines[f][31:16]);
  endfunction

  function automatic bit frame_flag(input int f);
    return frame_lines[f][0];
  endfunction

  function automatic logic [3:0] frame_causes(input int f);
    return frame_lines[f][4:1];
  endfunction

  // IMPORT RULES
  function automatic int axis_cell(input logic [31:0] coordinate);
    logic [33:0] scaled;
    scaled = 34'(coordinate) * 34'd3;
    return int'(scaled[33:32]);
  endfunction

  function automatic int atom_cell(input logic [127:0] record);
    return axis_cell(record[31:0]) + 3 * axis_cell(record[63:32]) + 9 * axis_cell(record[95:64]);
  endfunction

  // Marks the words that set frame_error with their causes and counts the atoms each frame stores.
  task automatic classify_imports();
    logic [1:0]   kind;
    logic [127:0] data;
    int           stored;
    int           previous_cell;
    int           home_cell;
    bit           any_error;
    logic [3:0]   causes;

    word_error = new[word_total];
    word_causes = new[word_total];
    leading_config = new[frame_total];
    for (int f = 0; f < frame_total; f++) begin
      stored = 0;
      previous_cell = -1;
      any_error = 1'b0;
      causes = '0;
      leading_config[f] = 0;
      for (int w = word_start[f]; w < word_start[f + 1]; w++) begin
        kind = import_words[w][129:128];
        data = import_words[w][127:0];
        word_causes[w] = '0;
        if (kind == 2'd3) begin
          word_causes[w] = CAUSE_UNKNOWN;
        end else if (kind == 2'd2) begin
          if (data[127:124] > 4'd2) word_causes[w] = CAUSE_UNKNOWN;
          if (data[127:124] == 4'd1 && data[31:0] > CUTOFF_LIMIT) word_causes[w] = CAUSE_CLAMP;
        end else begin
          home_cell = atom_cell(data);
          if (stored == MAX_ATOMS) begin
            word_causes[w] = CAUSE_BEYOND;
          end else if (home_cell < previous_cell) begin
            word_causes[w] = CAUSE_ORDER;
          end else begin
            stored++;
            previous_cell = home_cell;
          end
        end
        word_error[w] = |word_causes[w];
        any_error |= word_error[w];
        causes |= word_causes[w];
        if (kind == 2'd2 && !any_error && leading_config[f] == w - word_start[f]) leading_config[f]++;
      end
      if (stored != frame_atoms(f)) begin
        fail($sformatf("frame %0d: the imports store %0d atoms, frames.hex gives %0d", f, stored, frame_atoms(f)));
      end
      if (any_error != frame_flag(f)) begin
        fail($sformatf("frame %0d: the imports give frame_error %b, frames.hex gives %b", f, any_error, frame_flag(f)));
      end
      if (causes != frame_causes(f)) begin
        fail($sformatf("frame %0d: the imports give causes %b, frames.hex gives %b", f, causes, frame_causes(f)));
      end
      for (int r = record_start[f]; r < record_start[f + 1]; r++) begin
        if (export_records[r][127:112] != {causes, 12'd0}) begin
          fail($sformatf("exports.hex record %0d: bits [127:112] are %h, expected causes %b and zeros", r,
                         export_records[r][127:112], causes));
        end
      end
    end
  endtask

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
    logic [63:0] counts;
    int          atoms;

    read_vectors("counts.hex", 16, 1);
    if (errors > 0) finish_run();
    counts = file_words[0][63:0];
    frame_total = int'(counts[63:48]);
    word_total = int'(counts[31:16]);
    record_total = int'(counts[15:0]);
    if (counts[47:32] != 0) fail("counts.hex: reserved bits are not zero");
    if (frame_total == 0) fail("counts.hex: no frames");

    read_vectors("imports.hex", 33, word_total);
    import_words = file_words;
    read_vectors("exports.hex", 33, record_total);
    export_records = file_words;
    read_vectors("frames.hex", 32, frame_total);
    frame_lines = file_words;
    if (errors > 0) finish_run();

    // frame boundaries
    word_start = new[frame_total + 1];
    record_start = new[frame_total + 1];
    measured_cycles = new[frame_total];
    word_start[0] = 0;
    record_start[0] = 0;
    for (int f = 0; f < frame_total; f++) begin
      word_start[f + 1] = word_start[f] + frame_words(f);
      record_start[f + 1] = record_start[f] + frame_atoms(f);
      measured_cycles[f] = -1;
      if (frame_issue(f) > longest_issue) longest_issue = frame_issue(f);
      if (frame_lines[f][15:5] != 0) fail($sformatf("frames.hex frame %0d: bits [15:5] are not zero", f));
      if (frame_words(f) == 0) fail($sformatf("frames.hex frame %0d: no import words", f));
    end
    if (word_start[frame_total] != word_total) begin
      fail($sformatf("frames.hex gives %0d import words, counts.hex %0d", word_start[frame_total], word_total));
    end
    if (record_start[frame_total] != record_total) begin
      fail($sformatf("frames.hex gives %0d export records, counts.hex %0d", record_start[frame_total], record_total));
    end
    if (errors > 0) finish_run();

    // word kinds and record framing
    for (int f = 0; f < frame_total; f++) begin
      for (int w = word_start[f]; w < word_start[f + 1]; w++) begin
        if (import_words[w][131:130] != 0) fail($sformatf("imports.hex word %0d: bits [131:130] are not zero", w));
        if ((import_words[w][129:128] == 2'd1) != (w == word_start[f + 1] - 1)) begin
          fail($sformatf("imports.hex frame %0d: the type 1 record is not exactly the last word", f));
        end
      end
      atoms = frame_atoms(f);
      for (int r = record_start[f]; r < record_start[f + 1]; r++) begin
        if (export_records[r][131:129] != 0) fail($sformatf("exports.hex record %0d: bits [131:129] are not zero", r));
        if (export_records[r][128] != (r == record_start[f + 1] - 1)) begin
          fail($sformatf("exports.hex frame %0d: exp_last is not exactly on record %0d", f, atoms - 1));
        end
      end
    end
    classify_imports();
    if (errors > 0) finish_run();
  endtask

  // TEST PLAN
  task automatic plan_test();
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    stall_seed ^= 64'(seed) * 64'h0000_0100_0000_01b3;
    data_seed ^= 64'(seed) * 64'h0000_0001_0000_0193;
    if (stall_seed == 0) stall_seed = 64'd1;
    if (data_seed == 0) data_seed = 64'd1;

    case (test_name)
      "workload", "reset": begin
        gap_percent = 0;
        pause_percent = 0;
      end
      "stalls": begin
        gap_percent = 35;
        gap_burst = 12;
        pause_percent = 35;
        pause_burst = 24;
      end
      "causes": begin
        gap_percent = 10;
        gap_burst = 3;
        pause_percent = 30;
        pause_burst = 8;
      end
      default: begin
        gap_percent = 10;
        gap_burst = 4;
        pause_percent = 10;
        pause_burst = 6;
      end
    endcase

    if (test_name == "reset") begin
      reset_events = '{RESET_IN_LOAD, RESET_IN_COMPUTE, RESET_IN_EXPORT, RESET_IN_CLEAR, RESET_BACK_TO_BACK,
                       RESET_DROP_FRAME};
      reset_targets = '{0, 1, 2, 2, 3, 6};
    end

    // Frames 8 and 11 have causes set when the reset comes, in the export and in the load. Every word
    // of frame 11 after the midpoint has a cause, so the word accepted as rst_n is first sampled low
    // would show it in the second cycle of the reset, where the reset must already have cleared all four.
    if (test_name == "causes") begin
      reset_events = '{RESET_IN_EXPORT, RESET_IN_LOAD};
      reset_targets = '{8, 11};
    end
    foreach (reset_targets[i]) begin
      if (reset_targets[i] > frame_total - 1) reset_targets[i] = frame_total - 1;
    end

    idle_limit = longest_issue + 4 * READY_LIMIT + 2000;
  endtask

  // RESET SCHEDULE
  function automatic bit reset_due();
    int f;
    int loaded;
    int atom_words;

    if (next_event >= reset_events.size() || !rst_at_edge) return 1'b0;
    f = active_frame;
    if (f >= frame_total || f < reset_targets[next_event]) return 1'b0;
    loaded = word_index - word_start[f] - leading_config[f];
    atom_words = frame_words(f) - leading_config[f];

    case (reset_events[next_event])
      RESET_IN_LOAD:
        return last_imp_ready && !import_done && loaded >= (atom_words + 1) / 2;
      RESET_IN_COMPUTE, RESET_DROP_FRAME:
        return import_done && !export_seen && cycle - last_import_cycle >= (frame_issue(f) + 1) / 2;
      RESET_IN_EXPORT:
        return last_exp_valid && exp_ready && record_index - record_start[f] >= frame_atoms(f) / 2;
      RESET_IN_CLEAR:
        return release_cycle >= 0 && cycle - release_cycle >= CLEAR_RESET_DELAY;
      RESET_BACK_TO_BACK:
        return last_imp_ready && !import_done && loaded >= (atom_words + 3) / 4;
      default:
        return 1'b0;
    endcase
  endfunction

  task automatic drive_reset();
    if (reset_remaining == 0 && second_reset_gap == 0 && reset_due()) begin
      $display("reset %s in frame %0d at cycle %0d, causes %b", reset_events[next_event].name(), active_frame, cycle,
               exp_data[127:124]);
      if (test_name == "causes" && exp_data[127:124] == 4'd0) fail("reset applied with no cause set");
      reset_remaining = RESET_CYCLES;
      if (reset_events[next_event] == RESET_BACK_TO_BACK) second_reset_gap = 1;
      skip_config = reset_events[next_event] inside {RESET_IN_LOAD, RESET_IN_COMPUTE, RESET_IN_EXPORT};
      drop_frame = reset_events[next_event] == RESET_DROP_FRAME;
      release_cycle = -1;
      next_event++;
    end

    if (reset_remaining > 0) begin
      rst_n = 1'b0;
      reset_remaining--;
    end else if (second_reset_gap > 0) begin
      rst_n = 1'b1;
      second_reset_gap--;
      if (second_reset_gap == 0) reset_remaining = RESET_CYCLES;
    end else begin
      rst_n = 1'b1;
    end
  endtask

  // STIMULUS
  task automatic drive_inputs();
    logic [263:0] junk;

    rst_at_edge = rst_n;
    drive_reset();
    reset_edge = rst_at_edge && !rst_n;

    // import stream
    if (!offer_open && word_index < word_total) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (!hold_offer && chance(gap_percent)) begin
        gap_left = burst(gap_burst) - 1;
      end else begin
        offer_open = 1'b1;
      end
    end
    imp_valid = offer_open;
    if (offer_open) begin
      imp_type = import_words[word_index][129:128];
      imp_data = import_words[word_index][127:0];
    end else begin
      junk = random_word();
      imp_type = junk[129:128];
      imp_data = junk[127:0];
    end

    // export back-pressure
    if (pause_left > 0) begin
      pause_left--;
      exp_ready = 1'b0;
    end else if (chance(pause_percent)) begin
      pause_left = burst(pause_burst) - 1;
      exp_ready = 1'b0;
    end else begin
      exp_ready = 1'b1;
    end

    // pass-through traffic
    pt_in = random_word();
    pt_history[cycle % HISTORY] = pt_in;
  endtask

  // FRAME BOOKKEEPING
  // Configuration survives a reset, so a replay may start at the first atom once the frame's leading
  // configuration words were accepted before the reset. A dropped frame is not replayed, so the tiles
  // that held its atoms stay unloaded when the next frame is smaller than a group.
  task automatic abandon_frame();
    int f;

    f = active_frame;
    if (drop_frame && f + 1 < frame_total) begin
      $display("frame %0d dropped", f);
      active_frame++;
      word_index = word_start[f + 1];
      record_index = record_start[f + 1];
    end else if (f < frame_total) begin
      if (skip_config && word_index >= word_start[f] + leading_config[f]) begin
        word_index = word_start[f] + leading_config[f];
      end else begin
        word_index = word_start[f];
      end
      record_index = record_start[f];
      if (out_of_reset) $display("frame %0d replayed from word %0d of %0d", f, word_index - word_start[f], frame_words(f));
    end
    skip_config = 1'b0;
    drop_frame = 1'b0;
    frame_started = 1'b0;
    import_done = 1'b0;
    export_seen = 1'b0;
    hold_offer = 1'b1;
    gap_left = 0;
    flag_rule = FLAG_ANY;
    flag_delay = 2;
    flag_next = FLAG_LOW;
  endtask

  task automatic close_empty_frame(input int f);
    if (frame_error !== frame_flag(f)) begin
      fail($sformatf("frame %0d: frame_error is %b after the frame, expected %b", f, frame_error, frame_flag(f)));
    end
    $display("frame %0d: no records", f);
    active_frame++;
    frame_started = 1'b0;
    import_done = 1'b0;
    export_seen = 1'b0;
  endtask

  task automatic accept_import();
    int f;

    f = active_frame;
    if (f >= frame_total) begin
      fatal("import accepted after the last frame");
      return;
    end
    if (word_index == word_start[f + 1]) begin
      if (frame_atoms(f) != 0) begin
        fatal($sformatf("frame %0d: a word of the next frame was accepted after %0d of %0d records", f,
                        record_index - record_start[f], frame_atoms(f)));
        return;
      end
      close_empty_frame(f);
      f = active_frame;
    end

    // the first word clears frame_error and the causes, later errors add to them
    if (!frame_started) begin
      flag_expected = 1'b0;
      causes_expected = '0;
    end
    frame_started = 1'b1;
    if (reset_edge && word_error[word_index]) begin
      $display("word %0d accepted as rst_n is first sampled low, causes %b", word_index, word_causes[word_index]);
      words_with_reset++;
    end
    flag_expected |= word_error[word_index];
    causes_expected |= word_causes[word_index];
    flag_rule = flag_expected ? FLAG_HIGH : FLAG_LOW;
    flag_delay = 0;
    flag_frame = f;

    word_index++;
    offer_open = 1'b0;
    hold_offer = 1'b0;
    idle_cycles = 0;
    if (word_index == word_start[f + 1]) begin
      import_done = 1'b1;
      ready_dropped = 1'b0;
      last_import_cycle = cycle;
    end
  endtask

  task automatic measure_overhead(input int f);
    int measured;
    int frame_overhead;

    measured = cycle - last_import_cycle;
    frame_overhead = measured - frame_issue(f);
    measured_cycles[f] = measured;
    if (!overhead_known) begin
      overhead_known = 1'b1;
      overhead = frame_overhead;
      overhead_frame = f;
    end else if (frame_overhead != overhead) begin
      fail($sformatf("frame %0d: %0d cycles from the last import to the first export for %0d issue cycles, overhead %0d differs from %0d in frame %0d",
                     f, measured, frame_issue(f), frame_overhead, overhead, overhead_frame));
    end
  endtask

  task automatic observe_export();
    int           f;
    int           record;
    logic [131:0] expected;

    f = active_frame;
    if (f >= frame_total || record_index >= record_start[f + 1]) begin
      fatal($sformatf("exp_valid with no record left to export (frame %0d)", f));
      return;
    end
    if (!import_done) begin
      fatal($sformatf("frame %0d: exp_valid before the last import word was accepted", f));
      return;
    end

    if (!export_seen) begin
      export_seen = 1'b1;
      measure_overhead(f);
    end
    if (exp_ready !== 1'b1) return;

    // compare the record
    record = record_index - record_start[f];
    expected = export_records[record_index];
    if (exp_data !== expected[127:0] || exp_last !== expected[128]) begin
      fail($sformatf("frame %0d record %0d: expected last=%b data=%h, seen last=%b data=%h", f, record,
                     expected[128], expected[127:0], exp_last, exp_data));
    end
    record_index++;
    idle_cycles = 0;

    // frame complete
    if (record_index == record_start[f + 1]) begin
      if (frame_error !== frame_flag(f)) begin
        fail($sformatf("frame %0d: frame_error is %b after the export, expected %b", f, frame_error, frame_flag(f)));
        flag_rule = FLAG_ANY;
      end
      $display("frame %0d: %0d records, %0d cycles from the last import to the first export", f, frame_atoms(f),
               measured_cycles[f]);
      active_frame++;
      frame_started = 1'b0;
      import_done = 1'b0;
      export_seen = 1'b0;
    end
  endtask

  // RESPONSE CHECKS
  task automatic check_flag();
    if ((flag_rule == FLAG_LOW && frame_error !== 1'b0) || (flag_rule == FLAG_HIGH && frame_error !== 1'b1)) begin
      fail($sformatf("frame_error is %b, expected %b (frame %0d)", frame_error, flag_rule == FLAG_HIGH, flag_frame));
      flag_rule = FLAG_ANY;
    end
    if (flag_delay > 0) begin
      flag_delay--;
      if (flag_delay == 0) flag_rule = flag_next;
    end
  endtask

  // The causes follow the front end's flag one cycle later, bit by bit. A reset clears them together
  // with the flag, in its second cycle, so the causes of a word accepted as rst_n is first sampled low
  // never show. A scan shift leaves them unknown until the next reset.
  task automatic check_causes(input bit in_reset);
    if (causes_due_known && exp_data[127:124] !== causes_due) begin
      fail($sformatf("exp_data[127:124] is %b, expected causes %b (frame %0d)", exp_data[127:124], causes_due,
                     active_frame));
    end
    causes_due = causes_expected;
    causes_due_known = causes_known;
    if (in_reset) begin
      causes_expected = '0;
      causes_known = 1'b1;
      causes_due = '0;
      causes_due_known = 1'b1;
    end
    if (in_reset && !was_in_reset) rule_age = 1;
    else if (rule_age > 0 && rule_age < 3) rule_age++;
    if (scan_en !== 1'b0) begin
      causes_known = 1'b0;
      causes_due_known = 1'b0;
      rule_age = 0;
    end
  endtask

  task automatic check_outputs();
    bit in_reset;

    in_reset = !rst_at_edge;
    check_causes(in_reset);

    // handshakes blocked in reset
    if (in_reset) begin
      if (!was_in_reset) abandon_frame();
      if (imp_ready !== 1'b0 || exp_valid !== 1'b0) begin
        fail($sformatf("imp_ready=%b exp_valid=%b while reset is active", imp_ready, exp_valid));
      end
      waiting_ready = 1'b0;
      idle_cycles = 0;
    end else begin
      if (was_in_reset) begin
        out_of_reset = 1'b1;
        release_cycle = cycle;
        waiting_ready = 1'b1;
        ready_wait = 0;
      end
      if ($isunknown({imp_ready, exp_valid, exp_last, frame_error})) begin
        fail($sformatf("unknown control output: imp_ready=%b exp_valid=%b exp_last=%b frame_error=%b", imp_ready,
                       exp_valid, exp_last, frame_error));
      end
    end
    was_in_reset = in_reset;

    // ready after reset
    if (waiting_ready) begin
      ready_wait++;
      if (imp_ready === 1'b1) begin
        waiting_ready = 1'b0;
        $display("imp_ready rose %0d cycles after reset", ready_wait);
        if (word_index < word_total && imp_valid !== 1'b1) fail("first word after reset not offered");
      end else if (ready_wait >= READY_LIMIT) begin
        fail($sformatf("imp_ready still low %0d cycles after reset", ready_wait));
        waiting_ready = 1'b0;
      end
    end

    // pass-through delay
    if (cycle >= PASS_DELAY && pt_out !== pt_history[(cycle - PASS_DELAY) % HISTORY]) begin
      fail($sformatf("pt_out is not pt_in delayed by %0d cycles: expected %h, seen %h", PASS_DELAY,
                     pt_history[(cycle - PASS_DELAY) % HISTORY], pt_out));
    end

    check_flag();

    // An offered record and exp_last hold until exp_ready, and exp_last needs exp_valid
    if (!in_reset && export_held && (exp_valid !== 1'b1 || exp_data !== held_data || exp_last !== held_last)) begin
      fail($sformatf("export offer changed before exp_ready: held last=%b data=%h, now valid=%b last=%b data=%h",
                     held_last, held_data, exp_valid, exp_last, exp_data));
    end
    if (exp_valid === 1'b0 && exp_last !== 1'b0) fail($sformatf("exp_last is %b while exp_valid is low", exp_last));
    export_held = !in_reset && exp_valid === 1'b1 && exp_ready !== 1'b1;
    held_data = exp_data;
    held_last = exp_last;

    // import closed until the export ends
    if (!in_reset && import_done && cycle > last_import_cycle && active_frame < frame_total
        && frame_atoms(active_frame) > 0 && imp_ready !== 1'b0) begin
      fail($sformatf("frame %0d: imp_ready=%b in the compute or export phase", active_frame, imp_ready));
    end

    if (!in_reset) begin
      if (imp_valid && imp_ready === 1'b1) accept_import();
      if (exp_valid === 1'b1) observe_export();
    end

    // watchdog
    idle_cycles++;
    if (idle_cycles > idle_limit) begin
      fatal($sformatf("watchdog: no handshake for %0d cycles (frame %0d, word %0d, record %0d)", idle_cycles,
                      active_frame, word_index, record_index));
    end

    last_imp_ready = (imp_ready === 1'b1);
    if (imp_ready === 1'b0) ready_dropped = 1'b1;
    last_exp_valid = (exp_valid === 1'b1);
  endtask

  // OR RULE
  // In mode func, from the third cycle after rst_n is first sampled low until a scan shift, the OR of
  // exp_data[127:124] is frame_error of the cycle before. rule_age counts those cycles in check_causes.
  // Every reset starts the count again, because it clears the causes in its second cycle while
  // frame_error of its first cycle may still be high.
  assert property (@(posedge clk) rule_age == 3 && scan_en === 1'b0 |-> (|exp_data[127:124]) === $past(frame_error))
  else fail($sformatf("OR of exp_data[127:124] %b is not frame_error of the cycle before, %b",
                      $sampled(exp_data[127:124]), $past(frame_error)));

  // CYCLE
  task automatic step();
    @(negedge clk);
    cycle++;
    drive_inputs();
    #(((period_ps - period_ps / 2) / 2) * 1ps);
    check_outputs();
  endtask

  // FIGURES
  task automatic print_throughput();
    int     best_window;
    longint evaluations;
    longint cycles;

    best_window = 0;
    evaluations = 0;
    cycles = 0;
    for (int f = 0; f < frame_total; f++) begin
      if (frame_window(f) > best_window) best_window = frame_window(f);
      if (measured_cycles[f] > 0) begin
        evaluations += longint'(frame_evaluations(f));
        cycles += longint'(measured_cycles[f]);
      end
    end
    $display("FIGURE tiles %0d", TILES);
    $display("FIGURE peak_pairs_per_cycle %.3f", real'(best_window) / WINDOW);
    $display("FIGURE pairs_per_cycle %.3f", cycles > 0 ? real'(evaluations) / real'(cycles) : 0.0);
  endtask

  // MAIN
  initial begin
    real period_ns;
    int  cycle_limit;
    int  tail;

    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (!$value$plusargs("test=%s", test_name)) fatal("no +test=NAME given");
    pt_in = random_word();
    pt_history[0] = pt_in;

    load_case();
    plan_test();
    $display("run %s: %0d frames, %0d import words, %0d export records", test_name, frame_total, word_total,
             record_total);

    fork
      forever begin
        #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
        #((period_ps / 2) * 1ps) clk = 1'b0;
      end
    join_none

    // time backstop
    cycle_limit = (reset_events.size() + 1) * (4 * (word_total + record_total) + 2 * longest_issue * frame_total)
                  + 20 * READY_LIMIT + 10000;
    fork
      begin
        #(cycle_limit * period_ps * 1ps);
        fatal($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      end
    join_none

    // frames
    while (active_frame < frame_total && !(active_frame == frame_total - 1 && frame_atoms(active_frame) == 0
                                           && import_done)) begin
      step();
    end

    // back to the load phase
    tail = 0;
    while (imp_ready !== 1'b1 || !ready_dropped) begin
      step();
      tail++;
      if (tail > longest_issue + READY_LIMIT) fatal("imp_ready did not rise after the last frame");
    end
    if (active_frame < frame_total) close_empty_frame(active_frame);
    repeat (4) step();

    finish_run();
  end

endmodule
