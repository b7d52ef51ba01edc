// =============================================================================
// ctp_probe_pkg.sv : samples of the clock gate and tile port probes
// =============================================================================

package ctp_probe_pkg;

  localparam int TILES     = 8;
  localparam int MAX_GATES = 256;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // Each probe sets its flag at every pulse of its gated clock, and the
  // testbench reads and clears the flags.
  string gate_path   [$];
  bit    gate_pulsed [MAX_GATES] = '{default: 1'b0};

  function automatic int gate_register(input string path);
    gate_path.push_back(path);
    return gate_path.size() - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Tile ports
  // ---------------------------------------------------------------------------
  // Tile samples at last edges
  typedef struct packed {
    logic       rst_n;
    logic       cfg_apply;
    logic       tw_valid;
    logic       tw_first;
    logic       rp_valid;
    logic       rp_first;
    logic [8:0] rho;
    logic       row_valid;
    logic       rgn_valid;
    logic       cl_valid;
  } core_sample_t;

  typedef struct packed {
    logic       ring_shift;
    logic [7:0] ring_din;
    logic [7:0] ring_dout;
  } ring_sample_t;

  string        tile_path   [$];
  int           tile_probes [TILES] = '{default: 0};
  core_sample_t core_sample [TILES];
  ring_sample_t ring_sample [TILES];

  // Tile number from path (-1 none)
  function automatic int tile_of(input string path);
    for (int position = 0; position + 6 < path.len(); position++) begin
      if (path.substr(position, position + 5) == "u_tile" && path[position + 6] >= "0" && path[position + 6] <= "9") begin
        return int'(path[position + 6]) - int'("0");
      end
    end
    return -1;
  endfunction

  function automatic int tile_register(input string path);
    int tile;
    tile_path.push_back(path);
    tile = tile_of(path);
    if (tile >= 0 && tile < TILES) begin
      tile_probes[tile]++;
      return tile;
    end
    return -1;
  endfunction

endpackage
