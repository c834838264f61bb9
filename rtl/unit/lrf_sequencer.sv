// Slot sequencer: group exchanges, cell walks and the bank stall rule.
module lrf_sequencer #(
  parameter int TILES = 16
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  input  logic                     frame_loaded,
  input  logic [9:0]               atom_count,
  input  logic [26:0][9:0]         cell_start,
  input  logic [26:0]              cell_occupied,
  input  logic                     config_valid,
  input  logic [127:0]             config_word,

  output logic                     position_read,
  output logic [8:0]               position_address,
  input  logic [111:0]             position_data,

  output logic [1:0]               slot_kind,
  output logic [127:0]             slot_data,
  output logic [$clog2(TILES)-1:0] slot_tile,
  output logic                     slot_banked,
  output logic [8:0]               slot_bank_address,
  output logic                     compute_done
);

  localparam int TILE_BITS = $clog2(TILES);
  localparam logic [9:0] GROUP_SIZE = 10'(TILES);

  localparam logic [1:0] KIND_IDLE     = 2'd0;
  localparam logic [1:0] KIND_PAIR     = 2'd1;
  localparam logic [1:0] KIND_EXCHANGE = 2'd2;
  localparam logic [1:0] KIND_CONFIG   = 2'd3;

  // Cells of the half-shell of each home cell
  function automatic logic [26:0][26:0] half_shells();
    logic [26:0][26:0] shells;
    int offset_x;
    int offset_y;
    int offset_z;
    for (int home = 0; home < 27; home++) begin
      for (int c = 0; c < 27; c++) begin
        offset_x = (c % 3 - home % 3 + 3) % 3;
        offset_y = ((c / 3) % 3 - (home / 3) % 3 + 3) % 3;
        offset_z = (c / 9 - home / 9 + 3) % 3;
        shells[home][c] = offset_z == 1 || (offset_z == 0 && offset_y == 1) ||
                          (offset_z == 0 && offset_y == 0 && offset_x != 2);
      end
    end
    return shells;
  endfunction

  localparam logic [26:0][26:0] HALF_SHELL = half_shells();

  // GROUP STATE

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_PRIME,
    STATE_EXCHANGE,
    STATE_WALK
  } state_t;

  state_t               state;
  logic [1:0]           prime_count;
  logic [9:0]           group_base;
  logic [9:0]           next_base;
  logic [9:0]           last_address;
  logic [9:0]           new_address;   // atom loaded into the current tile
  logic [9:0]           old_address;   // atom returned by the current tile
  logic [TILE_BITS-1:0] tile;
  logic                 first_group;
  logic                 final_group;
  logic                 mask_load;

  logic                 exchanging;
  logic                 walking;
  logic                 has_new;
  logic                 exchange_last;
  logic                 walk_last;
  logic                 candidate_banked;
  logic                 candidate_bank;
  logic                 stall;
  logic                 issue;
  logic [2:0]           history_banked;
  logic [2:0]           history_bank;

  logic [9:0]           current_address;
  logic [9:0]           current_end;
  logic                 current_valid;
  logic                 current_run_end;
  logic                 next_valid;

  assign exchanging = state == STATE_EXCHANGE;
  assign walking = state == STATE_WALK;
  assign old_address = new_address - GROUP_SIZE;
  assign has_new = new_address < atom_count;
  assign exchange_last = tile == TILE_BITS'(TILES - 1) ||
                         (first_group ? new_address >= last_address : old_address >= last_address);
  assign current_run_end = current_address + 10'd1 == current_end;
  assign walk_last = current_run_end && !next_valid;

  // A banked slot waits a cycle when the banked slot three cycles before it used the
  // same bank, because its read would meet that slot's write
  assign candidate_banked = walking || (exchanging && !first_group);
  assign candidate_bank = walking ? current_address[0] : old_address[0];
  assign stall = candidate_banked && history_banked[2] && history_bank[2] == candidate_bank;
  assign issue = (exchanging || walking) && !stall;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      prime_count <= '0;
      group_base <= '0;
      next_base <= '0;
      last_address <= '0;
      new_address <= '0;
      tile <= '0;
      first_group <= 1'b0;
      final_group <= 1'b0;
      mask_load <= 1'b0;
    end else begin
      mask_load <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (frame_loaded) begin
            state <= STATE_PRIME;
            prime_count <= '0;
            group_base <= '0;
            next_base <= GROUP_SIZE;
            last_address <= atom_count - 10'd1;
            new_address <= '0;
            tile <= '0;
            first_group <= 1'b1;
            final_group <= 1'b0;
            mask_load <= 1'b1;
          end
        end
        // The walk registers need three cycles to fill before the first group
        STATE_PRIME: begin
          prime_count <= prime_count + 2'd1;
          if (prime_count == 2'd2) begin
            state <= STATE_EXCHANGE;
          end
        end
        STATE_EXCHANGE: begin
          if (issue) begin
            tile <= tile + TILE_BITS'(1);
            new_address <= new_address + 10'd1;
            if (exchange_last) begin
              state <= final_group ? STATE_IDLE : STATE_WALK;
            end
          end
        end
        STATE_WALK: begin
          if (issue && walk_last) begin
            state <= STATE_EXCHANGE;
            group_base <= next_base;
            next_base <= next_base + GROUP_SIZE;
            new_address <= next_base;
            tile <= '0;
            first_group <= 1'b0;
            final_group <= next_base > last_address;
            mask_load <= 1'b1;
          end
        end
      endcase
    end
  end

  // WALK MASK

  logic [26:0][9:0] cell_end;
  logic [26:0]      home_cells;
  logic [26:0]      walk_mask;
  logic [26:0]      walk_cells;

  for (genvar c = 0; c < 27; c++) begin : gen_home
    if (c == 26) begin : gen_last
      assign cell_end[c] = atom_count;
    end else begin : gen_inner
      assign cell_end[c] = cell_start[c + 1];
    end
    assign home_cells[c] = cell_occupied[c] && cell_start[c] < next_base && cell_end[c] > group_base;
  end

  always_comb begin
    walk_mask = '0;
    for (int home = 0; home < 27; home++) begin
      if (home_cells[home]) begin
        walk_mask = walk_mask | HALF_SHELL[home];
      end
    end
  end

  assign walk_cells = walk_mask & cell_occupied;

  // WALK RUNS

  logic [26:0] remaining;
  logic [26:0] search_pick;
  logic [9:0]  search_start;
  logic [9:0]  search_end;
  logic [9:0]  next_start;
  logic [9:0]  next_end;
  logic        walk_step;
  logic        current_take;
  logic        next_take;
  logic        next_clk;
  logic        current_clk;

  assign search_pick = remaining & (~remaining + 27'd1);

  always_comb begin
    search_start = '0;
    search_end = '0;
    for (int c = 0; c < 27; c++) begin
      if (search_pick[c]) begin
        search_start = search_start | cell_start[c];
        search_end = search_end | cell_end[c];
      end
    end
  end

  assign walk_step = walking && issue;
  assign current_take = next_valid && (!current_valid || (walk_step && current_run_end));
  assign next_take = !next_valid || current_take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      remaining <= '0;
      next_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      if (mask_load) begin
        remaining <= walk_cells;
      end else if (next_take) begin
        remaining <= remaining & ~search_pick;
      end
      if (next_take) begin
        next_valid <= |remaining;
      end
      if (current_take) begin
        current_valid <= 1'b1;
      end else if (walk_step && current_run_end) begin
        current_valid <= 1'b0;
      end
    end
  end

  lrf_clock_gate u_gate_next (
    .clk         (clk),
    .enable      (next_take && |remaining),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_start <= search_start;
    next_end <= search_end;
  end

  lrf_clock_gate u_gate_current (
    .clk         (clk),
    .enable      (current_take || walk_step),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (current_take) begin
      current_address <= next_start;
      current_end <= next_end;
    end else begin
      current_address <= current_address + 10'd1;
    end
  end

  // ADDRESS STAGE

  logic                 address_valid;
  logic                 address_last;
  logic                 address_pair;
  logic                 address_load;
  logic                 address_read;
  logic [TILE_BITS-1:0] address_tile;
  logic [8:0]           address_atom;
  logic [8:0]           address_bank;
  logic                 address_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
      address_last <= 1'b0;
      history_banked <= '0;
      history_bank <= '0;
    end else begin
      address_valid <= issue;
      address_last <= issue && exchanging && exchange_last && final_group;
      history_banked <= {history_banked[1:0], issue && candidate_banked};
      history_bank <= {history_bank[1:0], candidate_bank};
    end
  end

  lrf_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_pair <= walking;
    address_load <= exchanging && has_new;
    address_read <= walking || has_new;
    address_tile <= tile;
    address_atom <= walking ? current_address[8:0] : new_address[8:0];
    address_bank <= walking ? current_address[8:0] : old_address[8:0];
  end

  assign position_read = address_valid && address_read;
  assign position_address = address_atom;

  // READ STAGE

  logic                 read_valid;
  logic                 read_last;
  logic                 read_banked;
  logic                 read_pair;
  logic                 read_load;
  logic                 read_read;
  logic [TILE_BITS-1:0] read_tile;
  logic [8:0]           read_atom;
  logic [8:0]           read_bank;
  logic                 read_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      read_banked <= 1'b0;
    end else begin
      read_valid <= address_valid;
      read_last <= address_last;
      read_banked <= history_banked[0];
    end
  end

  lrf_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (address_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_pair <= address_pair;
    read_load <= address_load;
    read_read <= address_read;
    read_tile <= address_tile;
    read_atom <= address_atom;
    read_bank <= address_bank;
  end

  // SLOT REGISTER

  logic [1:0]   atom_cell_x;
  logic [1:0]   atom_cell_y;
  logic [1:0]   atom_cell_z;
  logic [127:0] atom_slot;
  logic         slot_clk;

  lrf_cell_axis u_cell_x (.coordinate(position_data[31:0]),  .index(atom_cell_x));
  lrf_cell_axis u_cell_y (.coordinate(position_data[63:32]), .index(atom_cell_y));
  lrf_cell_axis u_cell_z (.coordinate(position_data[95:64]), .index(atom_cell_z));

  // An exchange that only empties its tile carries no atom and must not pass on unread memory
  assign atom_slot = read_read ? {read_load, atom_cell_z, atom_cell_y, atom_cell_x, read_atom, position_data[111:0]} : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_kind <= KIND_IDLE;
      slot_banked <= 1'b0;
      compute_done <= 1'b0;
    end else begin
      if (config_valid) begin
        slot_kind <= KIND_CONFIG;
      end else if (read_valid) begin
        slot_kind <= read_pair ? KIND_PAIR : KIND_EXCHANGE;
      end else begin
        slot_kind <= KIND_IDLE;
      end
      slot_banked <= read_valid && read_banked;
      compute_done <= read_valid && read_last;
    end
  end

  lrf_clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (config_valid || read_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_data <= config_valid ? config_word : atom_slot;
    slot_tile <= read_tile;
    slot_bank_address <= read_bank;
  end

endmodule
