// Import front end: word checks, atom store, cell start table and configuration.
module lrf_front_end (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 imp_valid,
  input  logic [127:0]         imp_data,
  input  logic [1:0]           imp_type,
  output logic                 imp_ready,
  output logic                 frame_error,
  output logic [3:0]           error_causes,
  input  logic                 load_start,

  output logic                 position_write,
  output logic [8:0]           position_write_address,
  output logic [127:0]         position_write_data,

  output logic                 config_valid,
  output logic [127:0]         config_word,

  output logic                 frame_loaded,
  output logic [9:0]           atom_count,
  output logic [26:0][9:0]     cell_start,
  output logic [26:0]          cell_occupied
);

  localparam logic [31:0] CUTOFF_LIMIT = 32'd1073676289;
  localparam logic [9:0]  ATOM_LIMIT   = 10'd512;

  // WORD DECODE

  logic       ready;
  logic       accept;
  logic       is_atom;
  logic       is_last;
  logic       is_config;
  logic       is_reserved;
  logic       kind_known;
  logic       cutoff_high;
  logic [1:0] cell_x;
  logic [1:0] cell_y;
  logic [1:0] cell_z;
  logic [5:0] cell_order;
  logic [5:0] previous_order;
  logic       has_previous;
  logic       store;
  logic       word_error;
  logic       first_word;

  // Low from the first cycle of the registered reset, so no word is taken while the front end resets
  assign imp_ready = ready & reset_n;
  assign accept = imp_valid & imp_ready;

  assign is_atom = ~imp_type[1];
  assign is_last = imp_type == 2'd1;
  assign is_config = imp_type == 2'd2;
  assign is_reserved = imp_type == 2'd3;
  assign kind_known = imp_data[127:124] <= 4'd2;
  assign cutoff_high = imp_data[127:124] == 4'd1 && imp_data[31:0] > CUTOFF_LIMIT;

  lrf_cell_axis u_cell_x (.coordinate(imp_data[31:0]),  .index(cell_x));
  lrf_cell_axis u_cell_y (.coordinate(imp_data[63:32]), .index(cell_y));
  lrf_cell_axis u_cell_z (.coordinate(imp_data[95:64]), .index(cell_z));

  // Each field is 0 to 2, so the packed triple orders cells like cx + 3cy + 9cz
  assign cell_order = {cell_z, cell_y, cell_x};

  assign store = is_atom && atom_count != ATOM_LIMIT && !(has_previous && cell_order < previous_order);
  assign word_error = is_reserved || (is_config && (!kind_known || cutoff_high)) || (is_atom && !store);

  // FRAME STATE

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      first_word <= 1'b1;
      frame_error <= 1'b0;
      atom_count <= '0;
      has_previous <= 1'b0;
      previous_order <= '0;
    end else if (load_start) begin
      ready <= 1'b1;
      first_word <= 1'b1;
      atom_count <= '0;
      has_previous <= 1'b0;
    end else if (accept) begin
      ready <= !is_last;
      first_word <= 1'b0;
      frame_error <= word_error | (frame_error & !first_word);
      if (store) begin
        atom_count <= atom_count + 10'd1;
        has_previous <= 1'b1;
        previous_order <= cell_order;
      end
    end
  end

  // ACCEPTED WORD

  logic         word_clk;
  logic         word_store;
  logic         word_last;
  logic         word_config;
  logic         word_clamp;
  logic [127:0] word_data;
  logic [8:0]   word_address;
  logic [5:0]   word_cell;

  lrf_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_store <= 1'b0;
      word_last <= 1'b0;
      word_config <= 1'b0;
    end else begin
      word_store <= accept & store;
      word_last <= accept & is_last;
      word_config <= accept & is_config & kind_known;
    end
  end

  always_ff @(posedge word_clk) begin
    word_data <= imp_data;
    word_address <= atom_count[8:0];
    word_cell <= cell_order;
    word_clamp <= cutoff_high;
  end

  assign position_write = word_store;
  assign position_write_address = word_address;
  assign position_write_data = word_data;

  assign config_valid = word_config;
  assign config_word = {word_data[127:32], word_clamp ? CUTOFF_LIMIT : word_data[31:0]};

  assign frame_loaded = word_last;

  // ERROR CAUSES

  // The causes follow frame_error a cycle later and come from registers of
  // the accepted word, so the compare paths from imp_data keep their loads
  logic       cause_first;    // the accepted word opened a frame
  logic       cause_atom;
  logic       cause_full;     // an atom beyond the 512th
  logic       cause_other;    // a configuration or reserved word
  logic [3:0] word_causes;

  always_ff @(posedge clk) begin
    cause_first <= accept & first_word;
    cause_atom <= accept & is_atom;
    cause_full <= accept & is_atom & atom_count == ATOM_LIMIT;
    cause_other <= accept & imp_type[1];
  end

  assign word_causes[0] = cause_full;
  assign word_causes[1] = cause_atom & !cause_full & !word_store;
  assign word_causes[2] = word_config & word_clamp;
  assign word_causes[3] = cause_other & !word_config;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_causes <= '0;
    end else begin
      error_causes <= word_causes | (error_causes & {4{!cause_first}});
    end
  end

  // CELL START TABLE

  logic [4:0]  word_cell_number;
  logic [26:0] filled;
  logic [26:0] fill_atom;
  logic [26:0] fill_end;
  logic [26:0] occupy;

  assign word_cell_number = 5'(word_cell[1:0]) + 5'd3 * 5'(word_cell[3:2]) + 5'd9 * 5'(word_cell[5:4]);

  // An entry takes the first address at or after its cell, or N at the end
  always_comb begin
    for (int c = 0; c < 27; c++) begin
      fill_atom[c] = word_store && !filled[c] && 5'(c) <= word_cell_number;
      fill_end[c] = word_last && !filled[c] && !fill_atom[c];
      occupy[c] = word_store && 5'(c) == word_cell_number;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || load_start) begin
      filled <= '0;
      cell_occupied <= '0;
    end else begin
      filled <= filled | fill_atom | fill_end;
      cell_occupied <= cell_occupied | occupy;
    end
  end

  for (genvar c = 0; c < 27; c++) begin : gen_start
    logic       entry_clk;
    logic [9:0] entry;

    lrf_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (fill_atom[c] | fill_end[c]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= fill_atom[c] ? {1'b0, word_address} : atom_count;
    end

    assign cell_start[c] = entry;
  end

endmodule
