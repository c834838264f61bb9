// Spine: j bus registers per half and the registered partial-sum tree.
module lrf_spine #(
  parameter int TILES = 16
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  input  logic [1:0]               slot_kind,
  input  logic [127:0]             slot_data,
  input  logic [$clog2(TILES)-1:0] slot_tile,

  output logic [TILES-1:0][1:0]    tile_kind,
  output logic [TILES-1:0][127:0]  tile_data,
  output logic [TILES-1:0]         tile_select,
  input  logic [TILES-1:0][95:0]   tile_partial,

  input  logic [3:0]               level_valid,   // column, pair, half, final
  output logic [95:0]              partial_sum
);

  localparam int COLUMNS      = TILES / 2;
  localparam int PAIRS        = (COLUMNS + 1) / 2;
  localparam int WEST_PAIRS   = (PAIRS + 1) / 2;
  localparam int WEST_COLUMNS = 2 * WEST_PAIRS;

  localparam logic [1:0] KIND_IDLE     = 2'd0;
  localparam logic [1:0] KIND_EXCHANGE = 2'd2;

  function automatic logic [95:0] add_forces(logic [95:0] left, logic [95:0] right);
    return {left[95:64] + right[95:64], left[63:32] + right[63:32], left[31:0] + right[31:0]};
  endfunction

  // J BUS HALVES

  logic [1:0][1:0]   half_kind;
  logic [1:0][127:0] half_data;
  logic              half_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_kind <= '0;
      tile_select <= '0;
    end else begin
      half_kind <= {slot_kind, slot_kind};
      for (int tile = 0; tile < TILES; tile++) begin
        tile_select[tile] <= slot_kind == KIND_EXCHANGE && slot_tile == $clog2(TILES)'(tile);
      end
    end
  end

  lrf_clock_gate u_gate_half (
    .clk         (clk),
    .enable      (slot_kind != KIND_IDLE),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  // One copy per half of the spine, each placed near its own tiles
  always_ff @(posedge half_clk) begin
    half_data <= {slot_data, slot_data};
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile_bus
    localparam int HALF = (tile / 2) < WEST_COLUMNS ? 0 : 1;
    assign tile_kind[tile] = half_kind[HALF];
    assign tile_data[tile] = half_data[HALF];
  end

  // COLUMN SUMS

  logic [COLUMNS-1:0][95:0] column_sum;

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column_sum
    logic column_clk;

    lrf_clock_gate u_gate_column (
      .clk         (clk),
      .enable      (level_valid[0]),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_sum[column] <= add_forces(tile_partial[2 * column], tile_partial[2 * column + 1]);
    end
  end

  // PAIR SUMS

  logic [PAIRS-1:0][95:0] pair_sum;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair_sum
    logic pair_clk;

    lrf_clock_gate u_gate_pair (
      .clk         (clk),
      .enable      (level_valid[1]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    if (2 * pair + 1 < COLUMNS) begin : gen_two
      always_ff @(posedge pair_clk) begin
        pair_sum[pair] <= add_forces(column_sum[2 * pair], column_sum[2 * pair + 1]);
      end
    end else begin : gen_one
      always_ff @(posedge pair_clk) begin
        pair_sum[pair] <= column_sum[2 * pair];
      end
    end
  end

  // HALF SUMS

  logic [1:0][95:0] half_sum;

  for (genvar half = 0; half < 2; half++) begin : gen_half_sum
    localparam int FIRST = half * WEST_PAIRS;
    logic half_sum_clk;

    lrf_clock_gate u_gate_half_sum (
      .clk         (clk),
      .enable      (level_valid[2]),
      .test_enable (scan_en),
      .gated_clk   (half_sum_clk)
    );

    if (FIRST + 1 < PAIRS) begin : gen_two
      always_ff @(posedge half_sum_clk) begin
        half_sum[half] <= add_forces(pair_sum[FIRST], pair_sum[FIRST + 1]);
      end
    end else begin : gen_one
      always_ff @(posedge half_sum_clk) begin
        half_sum[half] <= pair_sum[FIRST];
      end
    end
  end

  // FINAL SUM

  logic final_clk;

  lrf_clock_gate u_gate_final (
    .clk         (clk),
    .enable      (level_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    partial_sum <= add_forces(half_sum[0], half_sum[1]);
  end

endmodule
