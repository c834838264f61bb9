// Long-range force unit: front end, sequencer, spine, force banks, export and the tile array.
module lrf_unit #(
  parameter int TILES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 imp_valid,
  input  logic [127:0]         imp_data,
  input  logic [1:0]           imp_type,
  output logic                 imp_ready,

  output logic                 exp_valid,
  output logic [127:0]         exp_data,
  output logic                 exp_last,
  input  logic                 exp_ready,

  input  logic [263:0]         pt_in,
  output logic [263:0]         pt_out,

  output logic                 frame_error,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6*TILES+5:0]   scan_in,       // the top's own chains are unread until stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [6*TILES+5:0]   scan_out
);

  localparam int COLUMNS = TILES / 2;
  localparam int TILE_BITS = $clog2(TILES);

  // RESET

  logic reset_n;
  logic tile_reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    tile_reset_n <= reset_n;
  end

  // FRONT END

  logic              load_start;
  logic              clear_done;
  logic              frame_sent;
  logic              position_write;
  logic [8:0]        position_write_address;
  logic [127:0]      position_write_data;
  logic              config_valid;
  logic [127:0]      config_word;
  logic              frame_loaded;
  logic [9:0]        atom_count;
  logic [26:0][9:0]  cell_start;
  logic [26:0]       cell_occupied;
  logic [3:0]        error_causes;

  assign load_start = clear_done || frame_sent;

  lrf_front_end u_front_end (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .imp_valid              (imp_valid),
    .imp_data               (imp_data),
    .imp_type               (imp_type),
    .imp_ready              (imp_ready),
    .frame_error            (frame_error),
    .error_causes           (error_causes),
    .load_start             (load_start),
    .position_write         (position_write),
    .position_write_address (position_write_address),
    .position_write_data    (position_write_data),
    .config_valid           (config_valid),
    .config_word            (config_word),
    .frame_loaded           (frame_loaded),
    .atom_count             (atom_count),
    .cell_start             (cell_start),
    .cell_occupied          (cell_occupied)
  );

  // POSITION MEMORY

  logic         sequence_read;
  logic [8:0]   sequence_address;
  logic         export_read;
  logic [8:0]   export_address;
  logic [127:0] position_data;

  lrf_position_memory u_position_memory (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .write            (position_write),
    .write_address    (position_write_address),
    .write_data       (position_write_data),
    .sequence_read    (sequence_read),
    .sequence_address (sequence_address),
    .export_read      (export_read),
    .export_address   (export_address),
    .read_data        (position_data)
  );

  // SEQUENCER

  logic [1:0]           slot_kind;
  logic [127:0]         slot_data;
  logic [TILE_BITS-1:0] slot_tile;
  logic                 slot_banked;
  logic [8:0]           slot_bank_address;
  logic                 compute_done;

  lrf_sequencer #(
    .TILES (TILES)
  ) u_sequencer (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .frame_loaded      (frame_loaded),
    .atom_count        (atom_count),
    .cell_start        (cell_start),
    .cell_occupied     (cell_occupied),
    .config_valid      (config_valid),
    .config_word       (config_word),
    .position_read     (sequence_read),
    .position_address  (sequence_address),
    .position_data     (position_data[111:0]),
    .slot_kind         (slot_kind),
    .slot_data         (slot_data),
    .slot_tile         (slot_tile),
    .slot_banked       (slot_banked),
    .slot_bank_address (slot_bank_address),
    .compute_done      (compute_done)
  );

  // SPINE

  logic [TILES-1:0][1:0]   tile_kind;
  logic [TILES-1:0][127:0] tile_data;
  logic [TILES-1:0]        tile_select;
  logic [TILES-1:0][95:0]  tile_partial;
  logic [3:0]              level_valid;
  logic [95:0]             partial_sum;

  lrf_spine #(
    .TILES (TILES)
  ) u_spine (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .slot_kind    (slot_kind),
    .slot_data    (slot_data),
    .slot_tile    (slot_tile),
    .tile_kind    (tile_kind),
    .tile_data    (tile_data),
    .tile_select  (tile_select),
    .tile_partial (tile_partial),
    .level_valid  (level_valid),
    .partial_sum  (partial_sum)
  );

  // FORCE BANKS

  logic        export_space;
  logic        record_valid;
  logic [95:0] record_force;
  logic        record_last;

  lrf_force_banks u_force_banks (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .slot_banked       (slot_banked),
    .slot_bank_address (slot_bank_address),
    .compute_done      (compute_done),
    .level_valid       (level_valid),
    .partial_sum       (partial_sum),
    .atom_count        (atom_count),
    .export_space      (export_space),
    .position_read     (export_read),
    .position_address  (export_address),
    .record_valid      (record_valid),
    .record_force      (record_force),
    .record_last       (record_last),
    .clear_done        (clear_done)
  );

  // EXPORT

  lrf_export u_export (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_force (record_force),
    .record_id    (position_data[127:112]),
    .record_last  (record_last),
    .record_causes (error_causes),
    .record_space (export_space),
    .exp_valid    (exp_valid),
    .exp_data     (exp_data),
    .exp_last     (exp_last),
    .exp_ready    (exp_ready),
    .frame_sent   (frame_sent)
  );

  // TILE ARRAY

  logic [COLUMNS:0][131:0] south_pass;
  logic [COLUMNS:0][131:0] north_pass;

  assign south_pass[0] = pt_in[131:0];
  assign north_pass[0] = pt_in[263:132];
  assign pt_out = {north_pass[COLUMNS], south_pass[COLUMNS]};

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    localparam int SOUTH = 2 * column;
    localparam int NORTH = 2 * column + 1;

    lrf_tile u_tile_south (
      .clk      (clk),
      .rst_n    (tile_reset_n),
      .scan_en  (scan_en),
      .jb_kind  (tile_kind[SOUTH]),
      .jb_data  (tile_data[SOUTH]),
      .jb_sel   (tile_select[SOUTH]),
      .pp_data  (tile_partial[SOUTH]),
      .pt_in    (south_pass[column]),
      .pt_out   (south_pass[column + 1]),
      .scan_in  (scan_in[6 * SOUTH +: 6]),
      .scan_out (scan_out[6 * SOUTH +: 6])
    );

    lrf_tile u_tile_north (
      .clk      (clk),
      .rst_n    (tile_reset_n),
      .scan_en  (scan_en),
      .jb_kind  (tile_kind[NORTH]),
      .jb_data  (tile_data[NORTH]),
      .jb_sel   (tile_select[NORTH]),
      .pp_data  (tile_partial[NORTH]),
      .pt_in    (north_pass[column]),
      .pt_out   (north_pass[column + 1]),
      .scan_in  (scan_in[6 * NORTH +: 6]),
      .scan_out (scan_out[6 * NORTH +: 6])
    );
  end

  assign scan_out[6 * TILES +: 6] = '0;

endmodule
