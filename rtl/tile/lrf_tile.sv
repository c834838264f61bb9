// Pair tile: evaluates every j atom on the j bus against its own i atom.
module lrf_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   jb_kind,
  input  logic [127:0] jb_data,
  input  logic         jb_sel,
  output logic [95:0]  pp_data,
  input  logic [131:0] pt_in,
  output logic [131:0] pt_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   scan_in,       // unread until the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out
);

  localparam logic [1:0] KIND_PAIR     = 2'd1;
  localparam logic [1:0] KIND_EXCHANGE = 2'd2;
  localparam logic [1:0] KIND_CONFIG   = 2'd3;

  logic         slot_pair;      // rank 1 control
  logic         slot_load;
  logic         slot_config;
  logic [127:0] slot;

  logic         atom_valid;     // i record
  logic [126:0] atom;

  logic         owned;
  logic         within_cutoff;
  logic [17:2]  live;           // evaluated pair per rank
  logic [17:2]  live_d;
  logic [17:2]  clear;          // this tile's exchange per rank
  logic         filled;         // accumulator cleared since reset
  logic         readout;

  logic [47:0]  displacement;
  logic [47:0]  displacement_late;
  logic [31:0]  distance_sq;
  logic [17:0]  charge_product;
  logic [17:0]  charge_product_late;
  logic [17:0]  kernel;
  logic [31:0]  cutoff;
  logic [17:0]  c2;
  logic [17:0]  c1;
  logic [17:0]  c0;
  logic [3:0]   segment_c2;
  logic [3:0]   segment_c1;
  logic [3:0]   segment_c0;

  // J BUS INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pair   <= 1'b0;
      slot_load   <= 1'b0;
      slot_config <= 1'b0;
    end else begin
      slot_pair   <= jb_kind == KIND_PAIR;
      slot_load   <= jb_kind == KIND_EXCHANGE && jb_sel;
      slot_config <= jb_kind == KIND_CONFIG;
    end
  end

  lrf_tile_bank #(.WIDTH(128)) u_slot (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (jb_kind == KIND_PAIR || jb_kind == KIND_CONFIG || (jb_kind == KIND_EXCHANGE && jb_sel)),
    .d       (jb_data),
    .q       (slot)
  );

  // I RECORD
  // An exchange replaces the record at the end of stage 1, and pairs read it only in stage 1,
  // so a pair issued before the exchange still sees the old atom.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atom_valid <= 1'b0;
    end else if (slot_load) begin
      atom_valid <= slot[127];
    end
  end

  lrf_tile_bank #(.WIDTH(127)) u_atom (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (slot_load & slot[127]),
    .d       (slot[126:0]),
    .q       (atom)
  );

  // CONFIGURATION
  // The table is written at the end of stage 1 and read up to stage 11, so a configuration slot
  // must come at least 10 cycles after the last pair slot. The top sends configuration only while loading.
  lrf_tile_coeff_table u_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (slot_config),
    .kind       (slot[127:124]),
    .row        (slot[116:112]),
    .value      (slot[53:0]),
    .segment_c2 (segment_c2),
    .segment_c1 (segment_c1),
    .segment_c0 (segment_c0),
    .c2         (c2),
    .c1         (c1),
    .c0         (c0),
    .cutoff     (cutoff)
  );

  // STAGE 1: OWNERSHIP OF THE PAIR
  lrf_tile_half_shell u_half_shell (
    .cell_i    (atom[126:121]),
    .cell_j    (slot[126:121]),
    .address_i (atom[120:112]),
    .address_j (slot[120:112]),
    .owned     (owned)
  );

  // STAGE CONTROL
  assign live_d[2]    = slot_pair & atom_valid & owned;
  assign live_d[6:3]  = live[5:2];
  assign live_d[7]    = live[6] & within_cutoff;
  assign live_d[17:8] = live[16:7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live   <= '0;
      clear  <= '0;
      filled <= 1'b0;
    end else begin
      live   <= live_d;
      clear  <= {clear[16:2], slot_load};
      filled <= filled | clear[17];
    end
  end

  // The accumulator has no reset, so an exchange reads it out only once an
  // earlier exchange has cleared it. After that an empty tile's accumulator
  // stays zero, since only an evaluated pair adds to it.
  assign readout = clear[17] & filled;

  // STAGES 1 TO 5: DISPLACEMENT AND r2
  lrf_tile_distance u_distance (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (live_d[6:2]),
    .position_i   (atom[95:0]),
    .position_j   (slot[95:0]),
    .displacement (displacement),
    .distance_sq  (distance_sq)
  );

  // STAGES 1 AND 2: qq
  lrf_tile_charge u_charge (
    .clk            (clk),
    .scan_en        (scan_en),
    .enable         (live_d[3:2]),
    .charge_i       (atom[111:96]),
    .charge_j       (slot[111:96]),
    .charge_product (charge_product)
  );

  // STAGES 6 TO 12: CUTOFF AND KERNEL
  lrf_tile_kernel u_kernel (
    .clk           (clk),
    .scan_en       (scan_en),
    .enable        (live_d[13:7]),
    .distance_sq   (distance_sq),
    .cutoff        (cutoff),
    .c2            (c2),
    .c1            (c1),
    .c0            (c0),
    .segment_c2    (segment_c2),
    .segment_c1    (segment_c1),
    .segment_c0    (segment_c0),
    .within_cutoff (within_cutoff),
    .kernel        (kernel)
  );

  // CARRIED d AND qq
  lrf_tile_delay_ring #(.WIDTH(48), .DEPTH(12)) u_displacement (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (live_d[4]),
    .read    (live_d[15]),
    .d       (displacement),
    .q       (displacement_late)
  );

  lrf_tile_delay_ring #(.WIDTH(18), .DEPTH(10)) u_charge_product (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (live_d[4]),
    .read    (live_d[13]),
    .d       (charge_product),
    .q       (charge_product_late)
  );

  // STAGES 13 TO 17: FORCE, ACCUMULATOR AND PARTIAL
  lrf_tile_force u_force (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable         (live_d[17:14]),
    .charge_product (charge_product_late),
    .kernel         (kernel),
    .displacement   (displacement_late),
    .live           (live[17]),
    .clear          (clear[17]),
    .readout        (readout),
    .pp_data        (pp_data)
  );

  // PASS-THROUGH
  always_ff @(posedge clk) begin
    pt_out <= pt_in;
  end

  // SCAN
  assign scan_out = '0;

endmodule
