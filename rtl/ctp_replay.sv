// =============================================================================
// ctp_replay.sv : replay banks, read-back and halo exchange words
// =============================================================================

module ctp_replay
  import ctp_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            core_reset_n,
  input  logic                                            scan_en,
  input  logic [4:0]                                      early_edge,
  input  logic [5:0]                                      middle_edge,
  input  logic                                            early_bank,
  input  logic                                            middle_bank,
  input  logic [TILES-1:0][2*RINGS_PER_TILE*RAW_BITS-1:0] tw_et,
  input  logic [2*CAL_BITS-1:0]                           halo_west,
  input  logic [2*CAL_BITS-1:0]                           halo_east,
  input  logic [CAL_BITS-1:0]                             rho,
  output logic [TILES-1:0]                                rp_valid,
  output logic [TILES-1:0]                                rp_first,
  output logic [TILES-1:0][2*RINGS_PER_TILE*RAW_BITS-1:0] rp_et,
  output logic [2*CAL_BITS-1:0]                           exchange_west,
  output logic [2*CAL_BITS-1:0]                           exchange_east
);

  localparam int TILE_BITS = 2 * RINGS_PER_TILE * RAW_BITS;
  localparam int HALF      = TILES / 2;
  localparam int HALO_BITS = 2 * CAL_BITS;
  localparam int SIDE_BITS = HALF * TILE_BITS + HALO_BITS;
  localparam int HALO_LOW  = HALF * TILE_BITS;

  // Edges at which the control and data registers load
  localparam logic [4:0] WRITE_FIRST  = 5'd1;
  localparam logic [4:0] WRITE_LAST   = 5'(WORDS);
  localparam logic [4:0] READ_FIRST   = 5'd24;
  localparam logic [5:0] READ_LAST    = 6'(int'(READ_FIRST) + WORDS - 1);
  localparam logic [5:0] REPLAY_FIRST = 6'(READ_FIRST) + 6'd2;
  localparam logic [5:0] REPLAY_LAST  = 6'(int'(REPLAY_FIRST) + WORDS - 1);

  // Stages from the read capture to the exchange register
  localparam int         HALO_STAGES = 4;
  localparam logic [5:0] HALO_LAST   = REPLAY_LAST + 6'(HALO_STAGES);

  logic in_reset;

  assign in_reset = !core_reset_n;

  // ---------------------------------------------------------------------------
  // Bank access of the coming edge
  // ---------------------------------------------------------------------------
  logic       write;
  logic       read;
  logic       read_first;
  logic       read_bank;
  logic [5:0] write_address;
  logic [5:0] read_address;

  assign write         = early_edge >= WRITE_FIRST && early_edge <= WRITE_LAST;
  assign read_first    = early_edge == READ_FIRST;
  assign read          = read_first || (middle_edge != '0 && middle_edge <= READ_LAST);
  assign read_bank     = read_first ? early_bank : middle_bank;
  assign write_address = 6'(early_edge - WRITE_FIRST);
  assign read_address  = read_first ? '0 : middle_edge - 6'(READ_FIRST);

  // ---------------------------------------------------------------------------
  // Macro control, one set beside each macro
  // ---------------------------------------------------------------------------
  logic [1:0]      west_ce;
  logic [1:0]      west_we;
  logic [1:0][5:0] west_address;
  logic [1:0]      east_ce;
  logic [1:0]      east_we;
  logic [1:0][5:0] east_address;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write && early_bank == 1'(b);
    assign bank_read  = read && read_bank == 1'(b);

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        west_ce[b] <= 1'b0;
        west_we[b] <= 1'b0;
        east_ce[b] <= 1'b0;
        east_we[b] <= 1'b0;
      end else begin
        west_ce[b] <= bank_write || bank_read;
        west_we[b] <= bank_write;
        east_ce[b] <= bank_write || bank_read;
        east_we[b] <= bank_write;
      end
    end

    always_ff @(posedge clk) begin
      west_address[b] <= bank_write ? write_address : read_address;
      east_address[b] <= bank_write ? write_address : read_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Write data beside the macros
  // ---------------------------------------------------------------------------
  logic                 west_write_clk;
  logic                 east_write_clk;
  logic [SIDE_BITS-1:0] west_write_data;
  logic [SIDE_BITS-1:0] east_write_data;

  ctp_clock_gate u_west_write_gate (
    .clk       (clk),
    .enable    (write || in_reset),
    .scan_en   (scan_en),
    .gated_clk (west_write_clk)
  );

  ctp_clock_gate u_east_write_gate (
    .clk       (clk),
    .enable    (write || in_reset),
    .scan_en   (scan_en),
    .gated_clk (east_write_clk)
  );

  always_ff @(posedge west_write_clk) begin
    west_write_data <= {halo_west, tw_et[HALF-1:0]};
  end

  always_ff @(posedge east_write_clk) begin
    east_write_data <= {halo_east, tw_et[TILES-1:HALF]};
  end

  // ---------------------------------------------------------------------------
  // Macros, west pair for tiles 0 to 3 and east pair for tiles 4 to 7
  // ---------------------------------------------------------------------------
  localparam int MACRO_BITS = 256;
  localparam int SPARE_BITS = MACRO_BITS - SIDE_BITS;

  logic [MACRO_BITS-1:0] west_read_data [2];
  logic [MACRO_BITS-1:0] east_read_data [2];

  ctp_sram u_sram_west0 (
    .clk     (clk),
    .ce_in   (west_ce[0]),
    .we_in   (west_we[0]),
    .addr_in (west_address[0]),
    .wd_in   ({{SPARE_BITS{1'b0}}, west_write_data}),
    .rd_out  (west_read_data[0])
  );

  ctp_sram u_sram_west1 (
    .clk     (clk),
    .ce_in   (west_ce[1]),
    .we_in   (west_we[1]),
    .addr_in (west_address[1]),
    .wd_in   ({{SPARE_BITS{1'b0}}, west_write_data}),
    .rd_out  (west_read_data[1])
  );

  ctp_sram u_sram_east0 (
    .clk     (clk),
    .ce_in   (east_ce[0]),
    .we_in   (east_we[0]),
    .addr_in (east_address[0]),
    .wd_in   ({{SPARE_BITS{1'b0}}, east_write_data}),
    .rd_out  (east_read_data[0])
  );

  ctp_sram u_sram_east1 (
    .clk     (clk),
    .ce_in   (east_ce[1]),
    .we_in   (east_we[1]),
    .addr_in (east_address[1]),
    .wd_in   ({{SPARE_BITS{1'b0}}, east_write_data}),
    .rd_out  (east_read_data[1])
  );

  // ---------------------------------------------------------------------------
  // Replay words under each tile
  // ---------------------------------------------------------------------------
  logic                 replay;
  logic [SIDE_BITS-1:0] west_read;
  logic [SIDE_BITS-1:0] east_read;

  assign replay    = middle_edge >= REPLAY_FIRST && middle_edge <= REPLAY_LAST;
  assign west_read = west_read_data[middle_bank][SIDE_BITS-1:0];
  assign east_read = east_read_data[middle_bank][SIDE_BITS-1:0];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic                 word_clk;
    logic [TILE_BITS-1:0] tile_read;
    logic [TILE_BITS-1:0] tile_word;

    ctp_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (replay || in_reset),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        rp_valid[t] <= 1'b0;
        rp_first[t] <= 1'b0;
      end else begin
        rp_valid[t] <= replay;
        rp_first[t] <= middle_edge == REPLAY_FIRST;
      end
    end

    if (t < HALF) begin : g_west
      assign tile_read = west_read[t*TILE_BITS +: TILE_BITS];
    end else begin : g_east
      assign tile_read = east_read[(t-HALF)*TILE_BITS +: TILE_BITS];
    end

    always_ff @(posedge word_clk) begin
      tile_word <= tile_read;
    end

    assign rp_et[t] = tile_word;
  end

  // ---------------------------------------------------------------------------
  // Halo columns into the exchange inputs of tiles 0 and 7
  // ---------------------------------------------------------------------------
  // The tiles take exchange words four edges after their replay words
  logic                                  halo;
  logic                                  west_halo_clk;
  logic                                  east_halo_clk;
  logic [HALO_STAGES-1:0][HALO_BITS-1:0] west_delay;
  logic [HALO_STAGES-1:0][HALO_BITS-1:0] east_delay;

  assign halo = middle_edge >= REPLAY_FIRST && middle_edge <= HALO_LAST;

  ctp_clock_gate u_west_halo_gate (
    .clk       (clk),
    .enable    (halo || in_reset),
    .scan_en   (scan_en),
    .gated_clk (west_halo_clk)
  );

  ctp_clock_gate u_east_halo_gate (
    .clk       (clk),
    .enable    (halo || in_reset),
    .scan_en   (scan_en),
    .gated_clk (east_halo_clk)
  );

  always_ff @(posedge west_halo_clk) begin
    west_delay <= {west_delay[HALO_STAGES-2:0], west_read[HALO_LOW +: HALO_BITS]};
  end

  always_ff @(posedge east_halo_clk) begin
    east_delay <= {east_delay[HALO_STAGES-2:0], east_read[HALO_LOW +: HALO_BITS]};
  end

  for (genvar h = 0; h < 2; h++) begin : g_row
    logic [CAL_BITS-1:0] west_tower;
    logic [CAL_BITS-1:0] east_tower;

    assign west_tower = west_delay[HALO_STAGES-1][h*CAL_BITS +: CAL_BITS];
    assign east_tower = east_delay[HALO_STAGES-1][h*CAL_BITS +: CAL_BITS];

    // Pile-up subtraction with a floor at zero
    always_ff @(posedge west_halo_clk) begin
      exchange_west[h*CAL_BITS +: CAL_BITS] <= west_tower > rho ? west_tower - rho : '0;
    end

    always_ff @(posedge east_halo_clk) begin
      exchange_east[h*CAL_BITS +: CAL_BITS] <= east_tower > rho ? east_tower - rho : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The next crossing writes the other bank while this one is read back.
  // Judged only with the core reset known to be released, because before
  // the first edge of a four-state run the reset and the counters are unknown.
  assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
                   !(write && read && early_bank == read_bank));

endmodule
