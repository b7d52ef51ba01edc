// =============================================================================
// ctp_xcheck_tb.sv : four-state reset check and table load order
// =============================================================================

module ctp_xcheck_tb;

  timeunit      1ns;
  timeprecision 1fs;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int  WORDS          = 13;
  localparam int  RING_BYTES     = 304;
  localparam int  SCAN_CHAINS    = 48;
  localparam real CLK_PERIOD_NS  = 0.998;
  localparam real RING_PERIOD_NS = 20.0;
  localparam real RING_PHASE_NS  = 3.1415927;
  localparam real RUN_LIMIT_NS   = 60000.0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic clk;
  logic ring_clk;

  initial begin
    clk = 1'b0;
    #(0.1);
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic                   rst_n;
  logic                   in_valid;
  logic                   in_first;
  logic [383:0]           in_tower;
  logic [35:0]            in_halo;
  wire                    res_valid;
  wire                    res_first;
  wire  [63:0]            res_data;
  logic                   ring_rst_n;
  logic                   ring_shift;
  logic                   ring_update;
  logic [7:0]             ring_din;
  wire  [7:0]             ring_dout;
  wire                    ring_done;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;

  ctp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_tower    (in_tower),
    .in_halo     (in_halo),
    .res_valid   (res_valid),
    .res_first   (res_first),
    .res_data    (res_data),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_din    (ring_din),
    .ring_dout   (ring_dout),
    .ring_done   (ring_done),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------
  logic [7:0]   case_cfg   [0:RING_BYTES-1];
  logic [419:0] case_words [0:64*WORDS-1];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int error_count   = 0;
  bit core_checked  = 0;
  bit ring_checked  = 0;
  bit dout_checked  = 0;
  bit data_checked  = 0;
  int result_words  = 0;
  int core_samples  = 0;
  int ring_samples  = 0;
  bit unknown_seen  = 0;

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= 20) begin
      $display("UNKNOWN %t: %s", $realtime, text);
    end
  endfunction

  // Core outputs between rising edges
  always @(negedge clk) begin
    if ($isunknown({res_valid, res_first})) begin
      unknown_seen = 1;
    end
    if (core_checked) begin
      core_samples++;
      if ($isunknown(res_valid)) begin
        fail("res_valid");
      end
      if ($isunknown(res_first)) begin
        fail("res_first");
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out %b", scan_out));
      end
      if (data_checked && res_valid === 1'b1) begin
        result_words++;
        if ($isunknown(res_data)) begin
          fail($sformatf("res_data %h with res_valid", res_data));
        end
      end
    end
  end

  // Ring outputs
  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
    end
    if (ring_checked && $isunknown(ring_done)) begin
      fail("ring_done");
    end
    if (dout_checked && $isunknown(ring_dout)) begin
      fail($sformatf("ring_dout %b", ring_dout));
    end
  end

  // ---------------------------------------------------------------------------
  // Loads after last shift
  // ---------------------------------------------------------------------------
  // Every load of the table sets or the coefficients must come at least one
  // ring cycle after the last accepted shift, so that the copy paths have
  // settled. A load is the core's apply out of reset, the registered
  // coefficient load, or a tile's cfg_apply at a clk edge.
  real last_shift_ns = -1.0e9;
  int  load_edges    = 0;
  int  load_errors   = 0;
  real load_nearest  = 1.0e9;

  always @(posedge ring_clk) begin
    if (dut.u_ring.shift === 1'b1) begin
      last_shift_ns = $realtime;
    end
  end

  always @(posedge clk) begin
    if (dut.core_reset_n === 1'b1
        && (dut.u_handshake.apply === 1'b1 || dut.coefficient_load === 1'b1 || dut.tw_apply !== '0)) begin
      load_edges++;
      if ($realtime - last_shift_ns < load_nearest) begin
        load_nearest = $realtime - last_shift_ns;
      end
      load_after_shift : assert ($realtime - last_shift_ns >= RING_PERIOD_NS) else begin
        load_errors++;
        $display("LOAD %t: table load %0.3f ns after the last accepted shift, less than a ring cycle",
                 $realtime, $realtime - last_shift_ns);
        $error("table load within a ring cycle of the last accepted shift");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  task automatic send_crossing(input int src);
    for (int word = 0; word < 25; word++) begin
      @(negedge clk);
      in_valid = (word < WORDS);
      in_first = (word == 0);
      if (word < WORDS) begin
        {in_halo, in_tower} = case_words[WORDS * src + word];
      end
    end
    in_valid = 1'b0;
    in_first = 1'b0;
  endtask

  // The request is raised with the last shift to hold the load order at its
  // tightest.
  task automatic load_with_request();
    @(negedge ring_clk);
    for (int position = 0; position < RING_BYTES; position++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_din   = case_cfg[position];
      if (position == RING_BYTES - 1) begin
        ring_update = 1'b1;
      end
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
  endtask

  task automatic wait_ring_done(input logic level);
    int cycles;
    cycles = 0;
    while (ring_done !== level) begin
      @(negedge ring_clk);
      cycles++;
      if (cycles > 100) begin
        fail($sformatf("ring_done not %b after 100 ring cycles", level));
        return;
      end
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    $readmemh("tests/cases/directed/cfg.hex",   case_cfg);
    $readmemh("tests/cases/directed/words.hex", case_words);

    // Known inputs, both resets asserted
    rst_n       = 1'b0;
    ring_rst_n  = 1'b0;
    in_valid    = 1'b0;
    in_first    = 1'b0;
    in_tower    = '0;
    in_halo     = '0;
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    ring_din    = 8'd0;
    scan_en     = 1'b0;
    scan_in     = '0;

    // Judged once reset has acted
    repeat (3) @(negedge clk);
    core_checked = 1;
    repeat (2) @(negedge ring_clk);
    ring_checked = 1;

    // 20 cycles, ring idle
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (100) @(negedge clk);

    // Ring bytes have no reset, so ring_dout is judged only once they are loaded.
    @(negedge ring_clk);
    for (int position = 0; position < RING_BYTES; position++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_din   = case_cfg[position];
    end
    @(negedge ring_clk);
    ring_shift   = 1'b0;
    ring_update  = 1'b1;
    dout_checked = 1;

    // Two crossings load the tables
    repeat (2) @(negedge ring_clk);
    data_checked = 1;
    send_crossing(0);
    send_crossing(1);
    wait_ring_done(1'b1);
    @(negedge ring_clk);
    ring_update = 1'b0;
    wait_ring_done(1'b0);
    repeat (100) @(negedge clk);

    // Last-shift request, input idle
    load_with_request();
    wait_ring_done(1'b1);
    @(negedge ring_clk);
    ring_update = 1'b0;
    wait_ring_done(1'b0);

    // Same, back-to-back crossings
    fork
      load_with_request();
      for (int crossing = 0; crossing < 260; crossing++) begin
        send_crossing(crossing % 2);
      end
    join_any
    wait_ring_done(1'b1);
    @(negedge ring_clk);
    ring_update = 1'b0;
    wait_ring_done(1'b0);
    wait fork;
    repeat (100) @(negedge clk);

    $display("%0d core samples, %0d ring samples, %0d result words; unknown before the reset acted: %0d",
             core_samples, ring_samples, result_words, unknown_seen);
    $display("%0d clk edges with a table load, the nearest %0.3f ns after the last accepted shift",
             load_edges, load_nearest);
    if (result_words < 8) begin
      fail($sformatf("%0d result words, 8 expected", result_words));
    end
    if (load_edges < 6) begin
      fail($sformatf("%0d clk edges with a table load, at least 6 expected", load_edges));
    end
    if (error_count == 0 && load_errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown outputs, %0d table loads within a ring cycle of a shift",
               error_count, load_errors);
      $error("XCHECK FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(RUN_LIMIT_NS);
    $display("XCHECK FAIL: watchdog");
    $error("XCHECK FAIL");
    $finish;
  end

endmodule
