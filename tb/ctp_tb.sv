// =============================================================================
// ctp_tb.sv : self-checking testbench of the block
// =============================================================================

module ctp_tb;

  timeunit      1ns;
  timeprecision 1fs;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int  WORDS             = 13;
  localparam int  SLOT              = 25;
  localparam int  LATENCY           = 66;
  localparam int  RESULT_WORDS      = 4;
  localparam int  RING_BYTES        = 304;
  localparam int  COUNT_MODULO      = 2048;
  localparam int  SCAN_CHAINS       = 48;

  localparam int  MAX_CROSSINGS     = 512;
  localparam int  MAX_CONFIGS       = 4;
  localparam int  MAX_SERIALS       = 4096;
  localparam int  MAX_REPORTS       = 40;

  // Grace before a result is lost
  localparam int  RESULT_GRACE      = 16;

  // ring_done fall after request low
  localparam int  RELEASE_EDGES     = 4;

  // The core acts on the request 2 to 4 edges after the window opens, which
  // gives the two synchronizer flops an edge of margin either side.
  localparam int  SEEN_FIRST        = 2;
  localparam int  SEEN_LAST         = 4;

  // Core idle again from here
  localparam int  IDLE_EDGE         = 50;

  // ring_done is seen 4 ring cycles after the completing load because of the
  // flag synchronizer, the ring_done register and the half cycle to sampling.
  localparam int  DONE_CYCLES       = 4;

  // Request to ring_done, input idle
  localparam int  IDLE_DONE_CYCLES  = 8;

  // Latest accepted shift after reset
  localparam int  SHIFT_LATEST      = 5;

  localparam real RING_PERIOD_NS    = 20.0;
  localparam real RING_PHASE_NS     = 3.1415927;
  localparam real RUN_LIMIT_NS      = 250000.0;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------
  string test_name;
  string case_name;
  int    seed;
  real   period_ns;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic clk;
  logic ring_clk;

  initial begin
    clk = 1'b0;
    #(0.1);
    forever begin
      #(period_ns / 2.0);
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

  // Rising clk edges
  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Ring cycles in core edges
  function automatic int ring_cycles_in_edges(input int cycles);
    return int'(cycles * RING_PERIOD_NS / period_ns) + 1;
  endfunction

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
  logic [31:0]  case_meta   [0:1];
  logic [7:0]   case_cfg    [0:MAX_CONFIGS*RING_BYTES-1];
  logic [419:0] case_words  [0:MAX_CROSSINGS*WORDS-1];
  logic [31:0]  case_ctrl   [0:MAX_CROSSINGS-1];
  logic [63:0]  case_expect [0:MAX_CROSSINGS*MAX_CONFIGS*RESULT_WORDS-1];
  int           case_crossings;
  int           case_configs;

  function automatic bit control_flag(input logic [31:0] control);
    bit flag;
    flag = (control[12:0] != 13'h1fff);
    flag = flag || (control[16:13] != 4'd0);
    flag = flag || (control[21:17] != 5'd0);
    return flag;
  endfunction

  function automatic logic [63:0] case_result(input int src, input int cfg, input int word);
    return case_expect[RESULT_WORDS * (case_configs * src + cfg) + word];
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};

    case_meta[0] = '0;
    case_meta[1] = '0;
    $readmemh({folder, "meta.hex"},   case_meta);
    case_crossings = int'(case_meta[0]);
    case_configs   = int'(case_meta[1]);
    if (case_crossings < 1 || case_crossings > MAX_CROSSINGS || case_configs < 1 || case_configs > MAX_CONFIGS) begin
      fail($sformatf("case %s: missing or out of range (%0d crossings, %0d configurations)",
                     name, case_crossings, case_configs));
      finish_run();
    end

    $readmemh({folder, "cfg.hex"},    case_cfg);
    $readmemh({folder, "words.hex"},  case_words);
    $readmemh({folder, "ctrl.hex"},   case_ctrl);
    $readmemh({folder, "expect.hex"}, case_expect);

    // Error flags against control words
    for (int src = 0; src < case_crossings; src++) begin
      for (int cfg = 0; cfg < case_configs; cfg++) begin
        logic [63:0] word;
        word = case_result(src, cfg, 0);
        if (word[52] !== control_flag(case_ctrl[src])) begin
          fail($sformatf("case %s crossing %0d: error flag %b in expect.hex, %b from ctrl.hex",
                         name, src, word[52], control_flag(case_ctrl[src])));
        end
      end
    end

    $display("case %s: %0d crossings, %0d configurations", name, case_crossings, case_configs);
  endtask

  // ---------------------------------------------------------------------------
  // Failures and figures
  // ---------------------------------------------------------------------------
  int error_count  = 0;
  int latency_min  = 1 << 30;
  int latency_max  = -1;
  int checked      = 0;
  int result_words = 0;

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= MAX_REPORTS) begin
      $display("MISMATCH %t: %s", $realtime, text);
    end
    if (error_count == MAX_REPORTS + 1) begin
      $display("MISMATCH further reports suppressed");
    end
  endfunction

  task automatic finish_run();
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end else begin
      fail("no crossing gave a result");
    end
    $display("run %s: %0d crossings checked, %0d result words, %0d requests lowered after ring_done, %0d errors",
             test_name, checked, result_words, releases, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Crossing records by serial
  // ---------------------------------------------------------------------------
  int serial_next = 0;
  int serial_e0         [0:MAX_SERIALS-1];
  int serial_count      [0:MAX_SERIALS-1];
  int serial_src        [0:MAX_SERIALS-1];
  int serial_cfg_old    [0:MAX_SERIALS-1];
  int serial_cfg_new    [0:MAX_SERIALS-1];
  bit serial_flag       [0:MAX_SERIALS-1];
  int serial_first_edge [0:MAX_SERIALS-1];
  bit serial_dropped    [0:MAX_SERIALS-1];

  // Serials in flight, oldest first
  int pending [$];

  int cfg_current = -1;

  // Forced configuration, next crossing
  int cfg_forced  = -1;

  // A core reset that drops the second load of an update leaves the two table
  // sets different, so the configuration is then kept by count parity.
  int cfg_by_parity [0:1] = '{-1, -1};

  // Parity result counts and bases
  int parity_seen [0:MAX_CONFIGS-1][0:1];
  int parity_base [0:MAX_CONFIGS-1][0:1];

  task automatic parity_begin();
    parity_base = parity_seen;
  endtask

  // Parity coverage
  function automatic void parity_end(input int cfg, input string where, input int only = -1);
    for (int parity = 0; parity < 2; parity++) begin
      if ((only < 0 || only == parity) && parity_seen[cfg][parity] == parity_base[cfg][parity]) begin
        fail($sformatf("no crossing of count parity %0d ran on configuration %0d %s", parity, cfg, where));
      end
    end
  endfunction

  // Core resets, from the first edge with rst_n low to edge 0 after it. The
  // power-up reset records only its edge 0.
  int reset_fall    [$];
  int reset_release [$];

  function automatic bit in_core_reset(input int edge_number);
    for (int index = 0; index < reset_fall.size(); index++) begin
      if (edge_number >= reset_fall[index] && edge_number <= reset_release[index] + 1) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Update state
  // ---------------------------------------------------------------------------
  // Clk counts at the ring edge that registers the request and at the next
  // one, which opens the window in which the request reaches the core.
  bit upd_active        = 0;
  int upd_old           = -1;
  int upd_new           = -1;
  int upd_r_edge        = -1;
  int upd_open_edge     = -1;
  int upd_switch_serial = -1;
  bit upd_new_seen      = 0;
  bit upd_may_lapse     = 0;
  bit done_allowed      = 0;
  bit done_seen         = 0;
  int done_rise_edge    = -1;

  task automatic update_begin(input int cfg);
    upd_active        = 1;
    upd_old           = cfg_current;
    upd_new           = cfg;
    upd_r_edge        = -1;
    upd_open_edge     = -1;
    upd_switch_serial = -1;
    upd_new_seen      = 0;
    upd_may_lapse     = 0;
    done_allowed      = 1;
    done_seen         = 0;
    done_rise_edge    = -1;
  endtask

  // Predicted first and completing loads, -1 where none. A core reset returns
  // the core side to waiting and drops the crossings in flight, while the
  // request stays high.
  function automatic void predict_update(input int seen_edge, input int limit_edge,
                                         output int first_edge, output int complete_edge);
    int state;
    int last_start;
    int next;
    bit start;
    int from_edge;

    state         = 0;
    first_edge    = -1;
    complete_edge = -1;
    last_start    = -(1 << 20);

    // Start one idle span before the request, so that the crossings in flight
    // are known.
    from_edge = seen_edge - IDLE_EDGE;
    next      = serial_next;
    while (next > 0 && serial_e0[next - 1] >= from_edge) begin
      next--;
    end

    for (int edge_number = from_edge; edge_number <= limit_edge; edge_number++) begin
      if (in_core_reset(edge_number)) begin
        state      = 0;
        last_start = -(1 << 20);
        continue;
      end
      start = (next < serial_next && serial_e0[next] == edge_number);
      if (start) begin
        next++;
      end

      if (edge_number >= seen_edge) begin

        // Loads at crossing starts
        if (start && state == 0) begin
          state = 1;
          if (first_edge < 0) begin
            first_edge = edge_number;
          end
        end else if (start && state == 1) begin
          state         = 2;
          complete_edge = edge_number;

        // Idle load, counted twice from waiting
        end else if (!start && state != 2 && edge_number - last_start >= IDLE_EDGE) begin
          state         = 2;
          complete_edge = edge_number;
          if (first_edge < 0) begin
            first_edge = edge_number;
          end
        end
      end

      if (start) begin
        last_start = edge_number;
      end
    end
  endfunction

  // First crossing from an edge
  function automatic int first_serial_from(input int edge_number);
    for (int serial = 0; serial < serial_next; serial++) begin
      if (serial_e0[serial] >= edge_number && !serial_dropped[serial]) begin
        return serial;
      end
    end
    return serial_next;
  endfunction

  // ---------------------------------------------------------------------------
  // Result checker
  // ---------------------------------------------------------------------------
  bit          monitor_armed = 0;
  bit          result_busy   = 0;
  int          result_serial;
  int          result_word;
  logic [63:0] result_data [0:RESULT_WORDS-1];

  function automatic logic [63:0] expected_word(input int serial, input int cfg, input int word);
    logic [63:0] value;
    value = case_result(serial_src[serial], cfg, word);
    if (word == 0) begin
      value[63:53] = serial_count[serial][10:0];
      value[52]    = serial_flag[serial];
    end
    return value;
  endfunction

  function automatic bit result_matches(input int serial, input int cfg);
    for (int word = 0; word < RESULT_WORDS; word++) begin
      if (result_data[word] !== expected_word(serial, cfg, word)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void report_result(input int serial, input int cfg, input string why);
    fail($sformatf("%s: case %s crossing %0d (serial %0d, count %0d, edge 0 at %0d), configuration %0d",
                   why, case_name, serial_src[serial], serial, serial_count[serial], serial_e0[serial], cfg));
    for (int word = 0; word < RESULT_WORDS; word++) begin
      if (result_data[word] !== expected_word(serial, cfg, word) && error_count <= MAX_REPORTS) begin
        $display("    word %0d expected %h seen %h", word, expected_word(serial, cfg, word), result_data[word]);
      end
    end
    for (int other = 0; other < case_configs; other++) begin
      if (other != cfg && result_matches(serial, other) && error_count <= MAX_REPORTS) begin
        $display("    the result matches configuration %0d", other);
      end
    end
  endfunction

  function automatic void judge_result(input int serial);
    int    cfg_old;
    int    cfg_new;
    int    parity;
    bit    match_old;
    bit    match_new;
    bit    must_old;
    bit    must_new;
    string place;

    cfg_old = serial_cfg_old[serial];
    cfg_new = serial_cfg_new[serial];
    parity  = serial_count[serial] % 2;
    checked++;

    // Fixed configuration
    if (cfg_old == cfg_new) begin
      if (cfg_old >= 0 && !result_matches(serial, cfg_old)) begin
        report_result(serial, cfg_old, "result differs");
      end else if (cfg_old >= 0) begin
        parity_seen[cfg_old][parity]++;
      end
      return;
    end

    // A crossing that starts before the request can reach the core runs on the
    // old tables, and one that starts after the core has seen it on the new.
    // Every crossing after the first on the new tables does too.
    match_old = (cfg_old >= 0) && result_matches(serial, cfg_old);
    match_new = result_matches(serial, cfg_new);
    must_old  = 0;
    must_new  = 0;

    if (upd_open_edge < 0 || serial_e0[serial] < upd_open_edge + SEEN_FIRST) begin
      place    = $sformatf("edge 0 at %0d, before the request can reach the core (request after edge %0d)",
                           serial_e0[serial], upd_r_edge);
      must_old = 1;
    end else if (upd_new_seen) begin
      place    = $sformatf("after serial %0d ran on the new tables", upd_switch_serial);
      must_new = 1;
    end else if (!upd_may_lapse && serial_e0[serial] >= upd_open_edge + SEEN_LAST) begin
      place    = $sformatf("edge %0d after the window opened at edge %0d, once the core has seen the request",
                           serial_e0[serial] - upd_open_edge, upd_open_edge);
      must_new = 1;
    end else begin
      place    = $sformatf("edge %0d after the window opened at edge %0d",
                           serial_e0[serial] - upd_open_edge, upd_open_edge);
    end

    if (must_new && !match_new) begin
      if (match_old) begin
        report_result(serial, cfg_new, {"old configuration at ", place});
      end else begin
        report_result(serial, cfg_new, {"result differs from the new configuration at ", place});
      end
    end else if (must_old && !match_old && cfg_old >= 0) begin
      if (match_new) begin
        report_result(serial, cfg_old, {"new configuration too early, at ", place});
      end else begin
        report_result(serial, cfg_old, {"result differs from the old configuration at ", place});
      end
    end else if (!must_old && !must_new && !match_old && !match_new && cfg_old >= 0) begin
      report_result(serial, cfg_new, {"result matches neither configuration at ", place});
    end else if (!must_new && !match_new && cfg_old < 0) begin
      $display("serial %0d ran before the first tables were taken (%s), not checked", serial, place);
    end

    if (match_new) begin
      parity_seen[cfg_new][parity]++;
    end else if (match_old) begin
      parity_seen[cfg_old][parity]++;
    end

    // A result that fits the new tables does not show the switch while the
    // power-up tables are unknown.
    if (match_new && !match_old && !upd_new_seen && cfg_old >= 0) begin
      upd_new_seen      = 1;
      upd_switch_serial = serial;
      $display("update to configuration %0d: first at serial %0d, count %0d, %s",
               cfg_new, serial, serial_count[serial], place);
    end
  endfunction

  task automatic monitor_step(input int edge_number);
    int serial;
    int latency;

    if (!monitor_armed) begin
      return;
    end

    if ($isunknown(res_valid) || $isunknown(res_first)) begin
      fail($sformatf("res_valid or res_first unknown at edge %0d", edge_number));
      return;
    end

    // Words 1 to 3
    if (result_busy) begin
      if (res_valid !== 1'b1) begin
        fail($sformatf("word %0d of serial %0d missing at edge %0d", result_word, result_serial, edge_number));
        result_busy = 0;
      end else begin
        if (res_first === 1'b1) begin
          fail($sformatf("res_first with word %0d of serial %0d at edge %0d", result_word, result_serial, edge_number));
        end
        result_data[result_word] = res_data;
        result_words++;
        result_word++;
        if (result_word == RESULT_WORDS) begin
          result_busy = 0;
          judge_result(result_serial);
        end
      end
    end else if (res_valid === 1'b1) begin
      if (res_first !== 1'b1) begin
        fail($sformatf("res_valid without res_first at edge %0d", edge_number));
      end else if (pending.size() == 0) begin
        fail($sformatf("result word 0 at edge %0d with no crossing in flight", edge_number));
      end else begin
        serial = pending.pop_front();
        latency = edge_number + RESULT_WORDS - 1 - serial_e0[serial];
        serial_first_edge[serial] = edge_number;
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency != LATENCY) begin
          fail($sformatf("latency %0d, not %0d: case %s crossing %0d (serial %0d, edge 0 at %0d)",
                         latency, LATENCY, case_name, serial_src[serial], serial, serial_e0[serial]));
        end
        result_data[0] = res_data;
        result_words++;
        result_busy    = 1;
        result_serial  = serial;
        result_word    = 1;
      end
    end else if (res_first === 1'b1) begin
      fail($sformatf("res_first without res_valid at edge %0d", edge_number));
    end

    // Lost results
    while (pending.size() > 0 && edge_number > serial_e0[pending[0]] + LATENCY + RESULT_GRACE) begin
      serial = pending.pop_front();
      fail($sformatf("no result: case %s crossing %0d (serial %0d, edge 0 at %0d)",
                     case_name, serial_src[serial], serial, serial_e0[serial]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Input driver
  // ---------------------------------------------------------------------------
  // Traffic settings
  bit traffic_on     = 0;
  int traffic_limit  = 1 << 30;
  int traffic_sent   = 0;
  int gap_min        = SLOT;
  int gap_max        = SLOT;
  bit order_random   = 0;
  int junk_percent   = 0;
  int early_percent  = 0;
  int src_next       = 0;

  // Core reset requests
  int reset_at_edge  = -1;
  int reset_length   = 0;
  int reset_left     = 0;
  int reset_elapsed  = 0;

  // Block crossing timing
  int core_ready_edge = 1 << 30;
  int release_edge    = -1;
  int last_start      = -(1 << 20);
  int crossing_count  = 0;
  int next_start_edge = 0;

  // Crossing on the input
  bit          drive_active = 0;
  int          drive_e0;
  int          drive_src;
  int          drive_serial;
  logic [31:0] drive_control;
  int          drive_early;

  // Early in_first, next crossing
  bit shadow_active = 0;
  int shadow_e0;
  int shadow_src;

  // Directed input by edge (-1 idle)
  int script_src   [$];
  int script_word  [$];
  bit script_valid [$];
  bit script_first [$];
  int script_serial = -1;

  function automatic logic [419:0] random_word();
    logic [419:0] value;
    for (int part = 0; part < 14; part++) begin
      value[30*part +: 30] = 30'($urandom);
    end
    return value;
  endfunction

  task automatic drive_word(input int src, input int word, input logic valid, input logic first);
    logic [419:0] value;
    value    = case_words[WORDS * src + word];
    in_valid = valid;
    in_first = first;
    in_halo  = value[419:384];
    in_tower = value[383:0];
  endtask

  task automatic drive_idle(input bit junk);
    logic [419:0] value;
    int           draw;
    value    = random_word();
    in_halo  = value[419:384];
    in_tower = value[383:0];
    in_valid = 1'b0;
    in_first = 1'b0;
    if (junk) begin
      draw = $urandom_range(99);
      if (draw < junk_percent) begin
        in_valid = 1'b1;
      end else if (draw < 2 * junk_percent) begin
        in_first = 1'b1;
      end
    end
  endtask

  function automatic int pick_source();
    int src;
    if (order_random) begin
      src = $urandom_range(case_crossings - 1);
    end else begin
      src      = src_next;
      src_next = (src_next + 1) % case_crossings;
    end
    return src;
  endfunction

  task automatic core_reset_fall(input int edge_number);
    rst_n         = 1'b0;
    drive_active  = 0;
    shadow_active = 0;
    script_serial = -1;
    foreach (pending[index]) begin
      serial_dropped[pending[index]] = 1;
    end
    if (result_busy) begin
      serial_dropped[result_serial] = 1;
    end
    result_busy   = 0;
    pending.delete();
    core_ready_edge = 1 << 30;
    reset_fall.push_back(edge_number);
    reset_release.push_back(1 << 30);

    // After ring_done both sets are loaded and a reload copies the same bytes,
    // so every later crossing runs on the new tables.
    if (upd_active && done_seen) begin
      cfg_current = upd_new;
    end
    $display("core reset at edge %0d for %0d edges", edge_number, reset_left);
  endtask

  task automatic core_reset_release(input int edge_number);
    rst_n           = 1'b1;
    release_edge    = edge_number;
    core_ready_edge = edge_number + 2;
    next_start_edge = edge_number + 2;
    last_start      = -(1 << 20);
    crossing_count  = 0;
    if (reset_release.size() > 0 && reset_release[$] == (1 << 30)) begin
      reset_release[$] = edge_number;
    end else begin
      reset_fall.push_back(0);
      reset_release.push_back(edge_number);
    end
  endtask

  // Record a crossing start
  task automatic accept_crossing(input int edge_number, input int src, input bit flag, output int serial);
    int cfg;

    serial = -1;
    if (edge_number < core_ready_edge || edge_number - last_start < SLOT) begin
      return;
    end
    if (serial_next >= MAX_SERIALS) begin
      fail("more crossings than the testbench records");
      finish_run();
    end

    cfg = cfg_current;
    if (cfg_forced >= 0) begin
      cfg = cfg_forced;
    end else if (cfg_by_parity[crossing_count % 2] >= 0) begin
      cfg = cfg_by_parity[crossing_count % 2];
    end

    serial                    = serial_next;
    serial_next++;
    serial_e0[serial]         = edge_number;
    serial_count[serial]      = crossing_count % COUNT_MODULO;
    serial_src[serial]        = src;
    serial_cfg_old[serial]    = cfg;
    serial_cfg_new[serial]    = (cfg == cfg_current && upd_active) ? upd_new : cfg;
    serial_flag[serial]       = flag;
    serial_first_edge[serial] = -1;
    serial_dropped[serial]    = 0;
    pending.push_back(serial);
    crossing_count++;
    last_start = edge_number;
  endtask

  task automatic start_crossing(input int edge_number);
    int src;

    src           = pick_source();
    drive_active  = 1;
    drive_e0      = edge_number;
    drive_src     = src;
    drive_control = case_ctrl[src];
    drive_early   = 0;
    traffic_sent++;
    accept_crossing(edge_number, src, control_flag(drive_control), drive_serial);

    // Early in_first, no errors
    if (drive_control == 32'h1fff && $urandom_range(99) < early_percent) begin
      drive_early = $urandom_range(SLOT - 1, 1);
    end

    next_start_edge = edge_number + $urandom_range(gap_max, gap_min);
    drive_word(src, 0, 1'b1, 1'b1);
  endtask

  // Ignored early in_first
  task automatic start_shadow(input int edge_number);
    shadow_active = 1;
    shadow_e0     = edge_number;
    shadow_src    = $urandom_range(case_crossings - 1);
    if (drive_serial >= 0) begin
      serial_flag[drive_serial] = 1;
    end
    if (next_start_edge < edge_number + WORDS) begin
      next_start_edge = edge_number + WORDS;
    end
  endtask

  // One directed edge
  task automatic script_step(input int edge_number);
    int src;
    int word;
    bit valid;
    bit first;
    int offset;
    int serial;

    src   = script_src.pop_front();
    word  = script_word.pop_front();
    valid = script_valid.pop_front();
    first = script_first.pop_front();
    if (src < 0) begin
      drive_idle(0);
    end else begin
      drive_word(src, word, valid, first);
    end

    if (script_serial >= 0) begin
      offset = edge_number - serial_e0[script_serial];
      if (offset >= 1 && offset < WORDS && (!valid || first)) begin
        serial_flag[script_serial] = 1;
      end
      if (offset >= WORDS && offset < SLOT && valid) begin
        serial_flag[script_serial] = 1;
      end
    end

    if (valid && first) begin
      accept_crossing(edge_number, src, 1'b0, serial);
      if (serial >= 0) begin
        script_serial = serial;
      end
    end
  endtask

  task automatic driver_step(input int edge_number);
    int word;

    // Core reset
    if (edge_number == reset_at_edge) begin
      reset_at_edge = -1;
      reset_left    = reset_length;
      reset_elapsed = 0;
    end
    if (reset_left > 0) begin
      if (rst_n !== 1'b0) begin
        core_reset_fall(edge_number);
      end
      reset_left--;
      reset_elapsed++;
      if (reset_elapsed == 3) begin
        monitor_armed = 1;
      end
      drive_idle(0);
      in_valid = 1'($urandom_range(1));
      in_first = 1'($urandom_range(1));
      return;
    end
    if (rst_n !== 1'b1) begin
      core_reset_release(edge_number);
    end

    // Ignored before first accepted edge
    if (edge_number < core_ready_edge) begin
      drive_idle(0);
      in_valid = 1'($urandom_range(1));
      in_first = 1'($urandom_range(1));
      return;
    end

    // Input crossing end
    if (drive_active && edge_number - drive_e0 >= SLOT) begin
      drive_active = 0;
    end
    if (shadow_active && edge_number - shadow_e0 >= WORDS) begin
      shadow_active = 0;
    end
    word = drive_active ? edge_number - drive_e0 : -1;

    // Directed sequence
    if (script_src.size() > 0 && !drive_active && !shadow_active) begin
      script_step(edge_number);
      return;
    end

    // Words 1 to 12, E1, E2
    if (drive_active && word < WORDS) begin
      if (word == drive_early) begin
        start_shadow(edge_number);
        drive_word(drive_src, word, 1'b1, 1'b1);
        return;
      end
      drive_word(drive_src, word, drive_control[word], (int'(drive_control[16:13]) == word));
      return;
    end

    // Words after early in_first
    if (shadow_active) begin
      drive_word(shadow_src, edge_number - shadow_e0, 1'b1, 1'b0);
      return;
    end

    if (drive_active) begin

      // E3 in the idle slot
      if (int'(drive_control[21:17]) == word) begin
        drive_word(drive_src, 0, 1'b1, 1'b0);
        return;
      end

      // Early in_first, idle slot
      if (word == drive_early) begin
        start_shadow(edge_number);
        drive_word(shadow_src, 0, 1'b1, 1'b1);
        return;
      end

      drive_idle(0);
      return;
    end

    // Next crossing
    if (traffic_on && edge_number >= next_start_edge && traffic_sent < traffic_limit) begin
      start_crossing(edge_number);
      return;
    end

    drive_idle(1);
  endtask

  // Step between rising edges
  always @(negedge clk) begin
`ifdef CTP_PROBES
    probe_step(edge_count);
`endif
    monitor_step(edge_count + 1);
    driver_step(edge_count + 1);
  end

  // ---------------------------------------------------------------------------
  // Ring monitor
  // ---------------------------------------------------------------------------
  bit ring_armed = 0;

  // Ring edges since request fell
  int   fall_edge      = -1;
  bit   update_sampled = 0;
  bit   release_judged = 0;
  logic done_last      = 1'b0;
  int   releases       = 0;

  // Set when the request falls with a core load left, so that the scenario
  // judges the fall of ring_done itself.
  bit   fall_by_scenario = 0;

  // Ring edge timing, ring reset age
  int   ring_edge_clk    = 0;
  int   ring_edge_number = -1;
  real  ring_edge_ns     = 0.0;

  always @(posedge ring_clk) begin
    ring_edge_clk = edge_count;
    ring_edge_ns  = $realtime;
    if (ring_rst_n !== 1'b1) begin
      ring_edge_number = -1;
    end else begin
      ring_edge_number++;
    end
  end

  // Request and window edges
  always @(posedge ring_clk) begin
    if (upd_active && upd_r_edge >= 0 && upd_open_edge < 0) begin
      upd_open_edge = edge_count;
      $display("update to configuration %0d: request registered after edge %0d, window open after edge %0d",
               upd_new, upd_r_edge, upd_open_edge);
    end
    if (upd_active && upd_r_edge < 0 && ring_rst_n === 1'b1 && ring_update === 1'b1) begin
      upd_r_edge = edge_count;
    end

    if (ring_rst_n !== 1'b1 || ring_update !== 1'b0) begin
      fall_edge = -1;
    end else if (update_sampled) begin
      fall_edge = 0;
    end else if (fall_edge >= 0 && fall_edge < 1000) begin
      fall_edge++;
    end
    update_sampled = (ring_rst_n === 1'b1 && ring_update === 1'b1);
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      if ($isunknown(ring_done)) begin
        fail("ring_done unknown");
      end else if (ring_rst_n === 1'b0 && ring_done === 1'b1) begin
        fail("ring_done high during the ring reset");
      end else if (ring_done === 1'b1) begin
        if (upd_active && !done_seen) begin
          done_seen      = 1;
          done_rise_edge = edge_count;
        end
        if (!done_allowed) begin
          fail("ring_done high with no update to complete");
        end
      end

      // A ring_done that is high when the request falls stays high at ring edges
      // 0 to 3 and falls at edge 4, and at no other time out of ring reset.
      if (fall_edge == 0) begin
        release_judged = (done_last === 1'b1) && !fall_by_scenario;
      end
      if (release_judged && fall_edge == RELEASE_EDGES) begin
        releases++;
      end
      if (release_judged && fall_edge >= 0 && fall_edge <= RELEASE_EDGES) begin
        if (ring_done !== (fall_edge < RELEASE_EDGES)) begin
          fail($sformatf("ring_done %b at ring edge %0d after the request fell, expected to fall at edge %0d",
                         ring_done, fall_edge, RELEASE_EDGES));
        end
      end else if (done_last === 1'b1 && ring_done === 1'b0 && ring_rst_n === 1'b1 && !fall_by_scenario) begin
        if (fall_edge < 0) begin
          fail("ring_done fell while the request was high");
        end else begin
          fail($sformatf("ring_done fell at ring edge %0d after the request fell, expected at edge %0d",
                         fall_edge, RELEASE_EDGES));
        end
      end
      done_last = ring_done;
    end
  end

`ifdef CTP_PROBES
  // ---------------------------------------------------------------------------
  // Clock gates and tile ports
  // ---------------------------------------------------------------------------
  // Probes bound to the clock gate cell and to ctp_tile report every gate's
  // pulses and every tile's port values. Each gate is held to the crossing
  // edges at which it may open, and each tile to its port sequence. The
  // sign-off bench may not bind into the design, so this section is built
  // only with CTP_PROBES.
  localparam int GATE_KINDS    = 37;
  localparam int GATE_SHIFT    = 36;
  localparam int GATE_SET      = 16;
  localparam int GATE_COEFF    = 25;
  localparam int GATE_MERGE    = 26;
  localparam int PROBE_TILES   = 8;

  // Gate locations
  localparam int IN_TILE       = 0;
  localparam int IN_TOP        = 1;
  localparam int FOR_EACH_TILE = 2;

  // Power-up reset before this edge
  localparam int JUDGE_FROM    = 4;

  // Look-back in crossing edges
  localparam int LOOK_BACK     = 70;

  // Late load window, clk edges
  localparam int LOAD_MARGIN   = 200;

  // Gate path, location and opening edges. The table set, coefficient, merge
  // list and ring gates have rules of their own and no edges here.
  function automatic void gate_kind(input int kind, output string token, output int scope,
                                    output int first, output int last, output int step);
    scope = IN_TILE;
    first = 0;
    last  = -1;
    step  = 1;
    case (kind)
      0  : begin token = "u_pass_one.u_input_gate";           first = 1;  last = 13; end
      1  : begin token = "u_pass_one.u_select_gate";          first = 2;  last = 14; end
      2  : begin token = "u_pass_one.u_product_gate";         first = 3;  last = 15; end
      3  : begin token = "u_pass_one.u_row_gate";             first = 4;  last = 16; end
      4  : begin token = "u_pass_one.u_partial_gate";         first = 5;  last = 17; end
      5  : begin token = "u_pass_one.u_region_gate";          first = 7;  last = 17; step = 2; end
      6  : begin token = "u_pass_two.u_replay_gate";          first = 27; last = 39; end
      7  : begin token = "u_pass_two.u_select_gate";          first = 28; last = 40; end
      8  : begin token = "u_pass_two.u_product_gate";         first = 29; last = 41; end
      9  : begin token = "u_pass_two.u_tower_gate";           first = 30; last = 42; end
      10 : begin token = "u_pass_two.u_window_gate";          first = 31; last = 43; end
      11 : begin token = "u_pass_two.u_seed_gate";            first = 33; last = 44; end
      12 : begin token = "u_pass_two.u_compact_gate";         first = 34; last = 45; end
      13 : begin token = "u_pass_two.u_cluster_gate";         first = 35; last = 46; end
      14 : begin token = "u_sort.u_order_gate";               first = 36; last = 47; end
      15 : begin token = "u_list.u_list_gate";                first = 37; last = 49; end
      16 : begin token = "u_tables.g_set[0].u_set_gate";                             end
      17 : begin token = "u_tables.g_set[1].u_set_gate";                             end
      18 : begin token = "u_median.u_select_gate";   scope = IN_TOP;        first = 18; last = 25; end
      19 : begin token = "u_median.u_product_gate";  scope = IN_TOP;        first = 26; last = 26; end
      20 : begin token = "u_median.u_rho_gate";      scope = IN_TOP;        first = 27; last = 27; end
      21 : begin token = "u_median.g_tile[#].u_value_gate"; scope = FOR_EACH_TILE; first = 18; last = 25; end
      22 : begin token = "u_sums.g_tile[#].u_sample_gate";  scope = FOR_EACH_TILE; first = 5;  last = 17; end
      23 : begin token = "u_sums.u_accumulate_gate"; scope = IN_TOP;        first = 8;  last = 21; end
      24 : begin token = "u_sums.u_hold_gate";       scope = IN_TOP;        first = 22; last = 22; end
      25 : begin token = "u_sums.u_coefficient_gate"; scope = IN_TOP;                    end
      26 : begin token = "u_merge.g_list[#].u_list_gate";   scope = FOR_EACH_TILE;              end
      27 : begin token = "u_merge.u_pick_gate";      scope = IN_TOP;        first = 50; last = 57; end
      28 : begin token = "u_results.u_summary_gate"; scope = IN_TOP;        first = 40; last = 40; end
      29 : begin token = "u_results.u_send_gate";    scope = IN_TOP;        first = 62; last = 65; end
      30 : begin token = "u_feeder.g_tile[#].u_word_gate"; scope = FOR_EACH_TILE; first = 0;  last = 12; end
      31 : begin token = "u_replay.u_west_write_gate"; scope = IN_TOP;        first = 1;  last = 13; end
      32 : begin token = "u_replay.u_east_write_gate"; scope = IN_TOP;        first = 1;  last = 13; end
      33 : begin token = "u_replay.g_tile[#].u_word_gate"; scope = FOR_EACH_TILE; first = 26; last = 38; end
      34 : begin token = "u_replay.u_west_halo_gate"; scope = IN_TOP;        first = 26; last = 42; end
      35 : begin token = "u_replay.u_east_halo_gate"; scope = IN_TOP;        first = 26; last = 42; end
      default : begin token = "u_ring.u_shift_gate"; scope = IN_TOP; end
    endcase
  endfunction

  // Top gate per tile (# is tile)
  function automatic string gate_name(input string token, input int number);
    string name;
    name = "";
    for (int position = 0; position < token.len(); position++) begin
      if (token[position] == "#") begin
        name = {name, $sformatf("%0d", number)};
      end else begin
        name = {name, token.substr(position, position)};
      end
    end
    return name;
  endfunction

  // Gate path below dut
  function automatic string gate_label(input int kind, input int index);
    string token;
    string label;
    int    scope;
    int    first;
    int    last;
    int    step;
    gate_kind(kind, token, scope, first, last, step);
    label = token;
    if (scope == IN_TILE) begin
      label = $sformatf("u_tile%0d.%s", index, token);
    end else if (scope == FOR_EACH_TILE) begin
      label = gate_name(token, index);
    end
    return label;
  endfunction

  function automatic bit has_text(input string text, input string part);
    for (int position = 0; position + part.len() <= text.len(); position++) begin
      if (text.substr(position, position + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Gate probe index (-1 missing)
  int gate_slot [0:GATE_KINDS-1][0:PROBE_TILES-1];
  bit probes_mapped = 0;

  task automatic map_probes();
    string token;
    string path;
    string name;
    int    scope;
    int    first;
    int    last;
    int    step;
    int    tile;
    int    found;
    int    found_kind;
    int    found_index;
    string found_name;
    int    copies;

    probes_mapped = 1;
    for (int kind = 0; kind < GATE_KINDS; kind++) begin
      for (int index = 0; index < PROBE_TILES; index++) begin
        gate_slot[kind][index] = -1;
      end
    end

    for (int probe = 0; probe < ctp_probe_pkg::gate_path.size(); probe++) begin
      path        = ctp_probe_pkg::gate_path[probe];
      tile        = ctp_probe_pkg::tile_of(path);
      found       = 0;
      found_kind  = -1;
      found_index = -1;
      for (int kind = 0; kind < GATE_KINDS; kind++) begin
        gate_kind(kind, token, scope, first, last, step);
        copies = (scope == FOR_EACH_TILE) ? PROBE_TILES : 1;
        for (int index = 0; index < copies; index++) begin
          name = (scope == FOR_EACH_TILE) ? gate_name(token, index) : token;
          if ((scope == IN_TILE) == (tile >= 0) && has_text(path, name)) begin
            found++;
            found_kind  = kind;
            found_index = (scope == IN_TILE) ? tile : index;
            found_name  = name;
          end
        end
      end
      if (found != 1) begin
        fail($sformatf("clock gate %s is none of the specified gates", path));
      end else if (probe >= ctp_probe_pkg::MAX_GATES) begin
        fail($sformatf("clock gate %s beyond the %0d that the probes record", path, ctp_probe_pkg::MAX_GATES));
      end else if (gate_slot[found_kind][found_index] >= 0) begin
        fail($sformatf("clock gate %s found twice: %s and %s", found_name, path,
                       ctp_probe_pkg::gate_path[gate_slot[found_kind][found_index]]));
      end else begin
        gate_slot[found_kind][found_index] = probe;
      end
    end

    for (int kind = 0; kind < GATE_KINDS; kind++) begin
      gate_kind(kind, token, scope, first, last, step);
      for (int index = 0; index < PROBE_TILES; index++) begin
        if ((scope != IN_TOP || index == 0) && gate_slot[kind][index] < 0) begin
          fail($sformatf("clock gate %s not found", gate_label(kind, index)));
        end
      end
    end

    for (int tile_number = 0; tile_number < PROBE_TILES; tile_number++) begin
      if (ctp_probe_pkg::tile_probes[tile_number] != 1) begin
        fail($sformatf("%0d port probes on tile %0d, not one", ctp_probe_pkg::tile_probes[tile_number], tile_number));
      end
    end
    if (ctp_probe_pkg::tile_path.size() != PROBE_TILES) begin
      fail($sformatf("%0d tile port probes, not %0d", ctp_probe_pkg::tile_path.size(), PROBE_TILES));
    end
    $display("probes: %0d clock gates, %0d tiles", ctp_probe_pkg::gate_path.size(), ctp_probe_pkg::tile_path.size());
  endtask

  // Crossing cut by core reset
  function automatic bit crossing_cut(input int e0, input int edge_number);
    foreach (reset_fall[index]) begin
      if (reset_fall[index] > e0 && reset_fall[index] <= edge_number) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // In-flight crossing edges and serials
  int live_offset [$];
  int live_serial [$];

  function automatic void find_live(input int edge_number);
    live_offset.delete();
    live_serial.delete();
    for (int serial = serial_next - 1; serial >= 0 && serial_e0[serial] >= edge_number - LOOK_BACK; serial--) begin
      if (serial_e0[serial] <= edge_number && !crossing_cut(serial_e0[serial], edge_number - 1)) begin
        live_offset.push_back(edge_number - serial_e0[serial]);
        live_serial.push_back(serial);
      end
    end
  endfunction

  function automatic bit live_within(input int first, input int last, input int step = 1);
    foreach (live_offset[index]) begin
      if (live_offset[index] >= first && live_offset[index] <= last && (live_offset[index] - first) % step == 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic string live_text();
    string text;
    text = "";
    foreach (live_offset[index]) begin
      text = {text, $sformatf(" %0d", live_offset[index])};
    end
    return (text == "") ? " none" : text;
  endfunction

  // Count parity at crossing edge 1
  function automatic int starting_parity();
    foreach (live_offset[index]) begin
      if (live_offset[index] == 1) begin
        return serial_count[live_serial[index]] % 2;
      end
    end
    return -1;
  endfunction

  function automatic bit pulsed(input int kind, input int index);
    return gate_slot[kind][index] >= 0 && ctp_probe_pkg::gate_pulsed[gate_slot[kind][index]];
  endfunction

  function automatic void judge_gate(input int kind, input int index, input bit expected, input int edge_number);
    string state;
    if (gate_slot[kind][index] >= 0 && pulsed(kind, index) != expected) begin
      state = "open";
      if (expected) begin
        state = "closed";
      end
      fail($sformatf("clock gate %s %s at edge %0d (crossing edges in flight:%s)", gate_label(kind, index), state,
                     edge_number, live_text()));
    end
  endfunction

  // Update loads as the tiles see them. A core side in Complete that still
  // sees the request has loads left only after a core reset.
  bit first_pending   = 0;
  bit complete_watch  = 0;
  int complete_budget = 0;
  int load_until      = -1;
  int rho_held [0:PROBE_TILES-1];

  task automatic probe_step(input int edge_number);
    bit                          reset;
    bit                          open;
    bit                          load_first;
    bit                          load_idle;
    int                          parity;
    int                          winners;
    int                          loads;
    string                       token;
    int                          scope;
    int                          first;
    int                          last;
    int                          step;
    ctp_probe_pkg::core_sample_t sample;
    ctp_probe_pkg::core_sample_t base;

    if (!probes_mapped) begin
      map_probes();
    end
    if (edge_number < JUDGE_FROM) begin
      for (int kind = 0; kind < GATE_KINDS; kind++) begin
        for (int index = 0; index < PROBE_TILES; index++) begin
          if (kind != GATE_SHIFT && gate_slot[kind][index] >= 0) begin
            ctp_probe_pkg::gate_pulsed[gate_slot[kind][index]] = 1'b0;
          end
        end
      end
      return;
    end

    reset = reset_release.size() == 0 || in_core_reset(edge_number);
    find_live(edge_number);
    base = ctp_probe_pkg::core_sample[0];

    // Crossing schedule gates
    for (int kind = 0; kind < GATE_KINDS; kind++) begin
      gate_kind(kind, token, scope, first, last, step);
      if (last >= first) begin
        open = reset || live_within(first, last, step);
        for (int index = 0; index < PROBE_TILES; index++) begin
          if (scope != IN_TOP || index == 0) begin
            judge_gate(kind, index, open, edge_number);
          end
        end
      end
    end

    // Merge lists all take the tile lists, then one moves at each pick.
    if (reset || live_within(49, 49)) begin
      for (int index = 0; index < PROBE_TILES; index++) begin
        judge_gate(GATE_MERGE, index, 1'b1, edge_number);
      end
    end else if (live_within(50, 57)) begin
      winners = 0;
      for (int index = 0; index < PROBE_TILES; index++) begin
        winners += int'(pulsed(GATE_MERGE, index));
      end
      if (winners != 1) begin
        fail($sformatf("%0d merge list gates open at pick edge %0d, not one", winners, edge_number));
      end
    end else begin
      for (int index = 0; index < PROBE_TILES; index++) begin
        judge_gate(GATE_MERGE, index, 1'b0, edge_number);
      end
    end

    // Table set and coefficient gates
    parity = starting_parity();
    for (int tile = 0; tile < PROBE_TILES; tile++) begin
      sample = ctp_probe_pkg::core_sample[tile];
      for (int set = 0; set < 2; set++) begin
        open = reset || sample.cfg_apply && (!(sample.tw_valid && sample.tw_first) || parity == set);
        judge_gate(GATE_SET + set, tile, open, edge_number);
      end
    end
    load_first = !reset && base.cfg_apply && base.tw_valid && base.tw_first;
    load_idle  = !reset && base.cfg_apply && !base.tw_valid;
    judge_gate(GATE_COEFF, 0, reset || load_idle || load_first && !first_pending, edge_number);
    if (reset || load_idle) begin
      first_pending = 0;
    end else if (load_first) begin
      first_pending = !first_pending;
    end

    for (int kind = 0; kind < GATE_KINDS; kind++) begin
      for (int index = 0; index < PROBE_TILES; index++) begin
        if (kind != GATE_SHIFT && gate_slot[kind][index] >= 0) begin
          ctp_probe_pkg::gate_pulsed[gate_slot[kind][index]] = 1'b0;
        end
      end
    end

    // Tile ports
    for (int tile = 0; tile < PROBE_TILES; tile++) begin
      sample = ctp_probe_pkg::core_sample[tile];
      if (sample.rst_n !== !reset) begin
        fail($sformatf("tile %0d: rst_n %b at edge %0d", tile, sample.rst_n, edge_number));
      end
      if (sample.tw_valid !== live_within(1, 13) || sample.tw_first !== live_within(1, 1)) begin
        fail($sformatf("tile %0d: tw_valid %b, tw_first %b at edge %0d (crossing edges in flight:%s)",
                       tile, sample.tw_valid, sample.tw_first, edge_number, live_text()));
      end
      if (sample.rp_valid !== live_within(27, 39) || sample.rp_first !== live_within(27, 27)) begin
        fail($sformatf("tile %0d: rp_valid %b, rp_first %b at edge %0d (crossing edges in flight:%s)",
                       tile, sample.rp_valid, sample.rp_first, edge_number, live_text()));
      end
      if (sample.row_valid !== live_within(5, 17) || sample.rgn_valid !== live_within(18, 18)
          || sample.cl_valid !== live_within(49, 49)) begin
        fail($sformatf("tile %0d: row_valid %b, rgn_valid %b, cl_valid %b at edge %0d (crossing edges in flight:%s)",
                       tile, sample.row_valid, sample.rgn_valid, sample.cl_valid, edge_number, live_text()));
      end
      if (sample.cfg_apply !== base.cfg_apply) begin
        fail($sformatf("tile %0d: cfg_apply %b at edge %0d, tile 0 has %b", tile, sample.cfg_apply, edge_number,
                       base.cfg_apply));
      end
      if (sample.cfg_apply === 1'b1 && sample.tw_valid === 1'b1 && sample.tw_first !== 1'b1) begin
        fail($sformatf("tile %0d: cfg_apply inside a crossing's words at edge %0d", tile, edge_number));
      end

      // rho held from edge 29 to 41
      if (live_within(29, 29)) begin
        rho_held[tile] = int'(sample.rho);
      end else if (live_within(30, 41) && int'(sample.rho) != rho_held[tile]) begin
        fail($sformatf("tile %0d: rho %0d at edge %0d, %0d at edge 29 of the crossing", tile, sample.rho,
                       edge_number, rho_held[tile]));
      end
    end

    // Every load falls in an update and none while the core side is Complete.
    // An idle load needs no crossing between its edges 1 and 49.
    if (reset && complete_watch) begin
      complete_budget = 2;
    end
    if (!reset && base.cfg_apply === 1'b1) begin
      loads = load_idle ? 2 : 1;
      if (load_idle && live_within(2, 50)) begin
        fail($sformatf("idle load at edge %0d with a crossing in flight (crossing edges in flight:%s)", edge_number - 1,
                       live_text()));
      end
      if (edge_number > load_until) begin
        fail($sformatf("cfg_apply at edge %0d with no update in progress", edge_number));
      end
      if (complete_watch && loads > complete_budget) begin
        fail($sformatf("cfg_apply at edge %0d while the core side is Complete and sees the request", edge_number));
      end else if (complete_watch) begin
        complete_budget -= loads;
      end
    end
  endtask

  // Ring pins, ring_done before edge
  logic shift_pin_at_edge = 1'b0;
  logic reset_pin_at_edge = 1'b0;
  logic done_before_edge  = 1'b0;
  logic done_seen_last    = 1'b0;
  bit   ring_previous     = 0;

  ctp_probe_pkg::ring_sample_t ring_last [0:PROBE_TILES-1];

  always @(posedge ring_clk) begin
    shift_pin_at_edge = ring_shift;
    reset_pin_at_edge = ring_rst_n;
  end

  always @(negedge ring_clk) begin
    ctp_probe_pkg::ring_sample_t sample;
    ctp_probe_pkg::ring_sample_t base;
    bit                          opened;

    if (ring_armed && probes_mapped) begin
      base   = ctp_probe_pkg::ring_sample[0];
      opened = gate_slot[GATE_SHIFT][0] >= 0 && ctp_probe_pkg::gate_pulsed[gate_slot[GATE_SHIFT][0]];
      if (opened && base.ring_shift !== 1'b1) begin
        fail($sformatf("ring gate open with the tiles' ring_shift %b", base.ring_shift));
      end else if (!opened && base.ring_shift !== 1'b0) begin
        fail($sformatf("ring gate closed with the tiles' ring_shift %b", base.ring_shift));
      end
      if (base.ring_shift === 1'b1 && (shift_pin_at_edge !== 1'b1 || reset_pin_at_edge !== 1'b1
                                       || done_before_edge !== 1'b0)) begin
        fail($sformatf("tiles shift with ring_shift %b, ring_rst_n %b and ring_done %b at the block pins",
                       shift_pin_at_edge, reset_pin_at_edge, done_before_edge));
      end
      for (int tile = 0; tile < PROBE_TILES; tile++) begin
        sample = ctp_probe_pkg::ring_sample[tile];
        if (sample.ring_shift !== base.ring_shift) begin
          fail($sformatf("tile %0d: ring_shift %b, tile 0 has %b", tile, sample.ring_shift, base.ring_shift));
        end
        if (tile > 0 && sample.ring_din !== ctp_probe_pkg::ring_sample[tile - 1].ring_dout) begin
          fail($sformatf("tile %0d: ring_din %h, not tile %0d's ring_dout %h", tile, sample.ring_din, tile - 1,
                         ctp_probe_pkg::ring_sample[tile - 1].ring_dout));
        end
        if (ring_previous && sample.ring_dout !== ring_last[tile].ring_dout && ring_last[tile].ring_shift !== 1'b1) begin
          fail($sformatf("tile %0d: ring_dout changed from %h to %h without a shift", tile,
                         ring_last[tile].ring_dout, sample.ring_dout));
        end
        ring_last[tile] = sample;
      end
      ring_previous = 1;
    end
    if (probes_mapped && gate_slot[GATE_SHIFT][0] >= 0) begin
      ctp_probe_pkg::gate_pulsed[gate_slot[GATE_SHIFT][0]] = 1'b0;
    end

    // Update progress and completion
    if (ring_update === 1'b1 || ring_done === 1'b1) begin
      load_until = edge_count + LOAD_MARGIN;
    end
    if (ring_update !== 1'b1) begin
      complete_watch = 0;
    end else if (ring_done === 1'b1 && done_seen_last === 1'b0) begin
      complete_watch  = 1;
      complete_budget = 0;
    end
    done_seen_last   = ring_done;
    done_before_edge = ring_done;
  end
`endif

  // ---------------------------------------------------------------------------
  // Ring loader
  // ---------------------------------------------------------------------------
  // Ring contents in shift order, entry k leaving at ring_dout after k more
  // shifts. An entry holds its configuration, -2 for other known bytes or -1
  // when unknown.
  int         ring_contents = -1;
  logic [7:0] ring_image [0:RING_BYTES-1];

  // Request: 0 none, 1 in the ring cycle after the last shift, 2 with it
  localparam int REQUEST_NONE  = 0;
  localparam int REQUEST_AFTER = 1;
  localparam int REQUEST_WITH  = 2;
  localparam int RING_RANDOM   = -2;

  // Bytes being shifted in
  logic [7:0] load_image [0:RING_BYTES-1];
  int         load_cfg;

  // Configuration to shift (-2 random)
  task automatic ring_load_begin(input int cfg);
    load_cfg = cfg;
    for (int position = 0; position < RING_BYTES; position++) begin
      load_image[position] = (cfg >= 0) ? case_cfg[RING_BYTES * cfg + position] : 8'($urandom);
    end
  endtask

  // Byte range with readback
  task automatic ring_load_bytes(input bit check, input int first, input int count, input int request,
                                 input bit immediate = 0);
    if (check && ring_contents == -1) begin
      fail("ring contents unknown to the testbench");
    end
    for (int position = first; position < first + count; position++) begin
      if (position > first || !immediate) begin
        @(negedge ring_clk);
      end
      if (check && ring_dout !== ring_image[position]) begin
        fail($sformatf("ring_dout byte %0d: expected %h seen %h (configuration %0d)",
                       position, ring_image[position], ring_dout, ring_contents));
      end
      ring_shift = 1'b1;
      ring_din   = load_image[position];
      if (request == REQUEST_WITH && position == RING_BYTES - 1) begin
        ring_update = 1'b1;
      end
    end
  endtask

  task automatic ring_load_end(input int request);
    @(negedge ring_clk);
    ring_shift    = 1'b0;
    ring_din      = 8'($urandom);
    ring_contents = load_cfg;
    ring_image    = load_image;
    if (request == REQUEST_AFTER) begin
      ring_update = 1'b1;
    end
    if (ring_dout !== ring_image[0]) begin
      fail($sformatf("ring_dout after loading: expected %h seen %h", ring_image[0], ring_dout));
    end
  endtask

  // Configuration with readback
  task automatic ring_load(input int cfg, input bit check, input int request, input bit immediate = 0);
    ring_load_begin(cfg);
    ring_load_bytes(check, 0, RING_BYTES, request, immediate);
    ring_load_end(request);
  endtask

  // Random bytes offered from this ring negedge on, with the accepted shifts
  // told from ring_dout. Once one is accepted, so must the rest be.
  task automatic ring_offer(input int cycles, output int first_clk, output int first_ring_edge,
                            output int accepted, output real first_ns);
    logic [7:0] offered;

    first_ns        = 0.0;
    first_clk       = -1;
    first_ring_edge = -1;
    accepted        = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      offered    = 8'($urandom);
      ring_shift = 1'b1;
      ring_din   = offered;
      if (ring_image[0] === ring_image[1]) begin
        fail("ring_offer: two equal bytes at ring_dout, the shift cannot be told");
      end
      @(negedge ring_clk);
      if (ring_dout === ring_image[1]) begin
        if (accepted == 0) begin
          first_clk       = ring_edge_clk;
          first_ring_edge = ring_edge_number;
          first_ns        = ring_edge_ns;
        end
        accepted++;
        for (int position = 0; position < RING_BYTES - 1; position++) begin
          ring_image[position] = ring_image[position + 1];
        end
        ring_image[RING_BYTES - 1] = offered;
        ring_contents              = RING_RANDOM;
      end else if (ring_dout !== ring_image[0]) begin
        fail($sformatf("ring_offer: ring_dout %h is neither %h nor %h", ring_dout, ring_image[0], ring_image[1]));
      end else if (accepted > 0) begin
        fail($sformatf("shift ignored at ring edge %0d after one was accepted", ring_edge_number));
      end
    end
    ring_shift = 1'b0;
  endtask

  // Shifts ignored while busy
  bit ring_noise = 0;

  task automatic ring_wait_done(input bit level, input int limit);
    int cycles;
    cycles = 0;
    while (ring_done !== level) begin
      @(negedge ring_clk);
      if (ring_noise && ring_update === 1'b1) begin
        ring_shift = 1'b1;
        ring_din   = 8'($urandom);
      end
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("ring_done not %b after %0d ring cycles", level, limit));
        finish_run();
      end
    end
  endtask

  // Wait for every result
  task automatic drain(input int limit);
    int last;
    int cycles;
    last   = serial_next - 1;
    cycles = 0;
    while ((pending.size() > 0 && pending[0] <= last) || result_busy) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit) begin
        fail("results still outstanding");
        finish_run();
      end
    end
  endtask

  // Request lowered at this ring negedge. A shift offered at ring edge 4, where
  // ring_done falls, must be ignored, so the task ends after it and the
  // caller's next shift comes at edge 5.
  task automatic request_fall();
    for (int ring_edge = 0; ring_edge <= RELEASE_EDGES; ring_edge++) begin
      if (ring_edge == RELEASE_EDGES) begin
        ring_shift = 1'b1;
        ring_din   = 8'($urandom);
      end
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    if (ring_contents != -1 && ring_dout !== ring_image[0]) begin
      fail($sformatf("shift at ring edge %0d after the request fell was accepted: ring_dout %h, expected %h",
                     RELEASE_EDGES, ring_dout, ring_image[0]));
    end
    ring_wait_done(1'b0, 200);
  endtask

  // Second half of the handshake. The request is held a few ring cycles past
  // ring_done, which must stay high until a ring edge samples the request low.
  task automatic update_release();
    int hold;
    ring_wait_done(1'b1, 200);
    hold = $urandom_range(3);
    repeat (hold + 1) begin
      @(negedge ring_clk);
      if (ring_done !== 1'b1) begin
        fail("ring_done fell while the request was high");
      end
    end
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    request_fall();
    cfg_current = upd_new;
  endtask

  // The first crossing on the new tables and the rise of ring_done must match
  // the predicted loads for one of the edges that the synchronizer allows.
  task automatic update_check();
    int    observed;
    bit    known;
    int    done_edges;
    int    first_edge;
    int    complete_edge;
    int    predicted;
    bit    agreed;
    string tried;

    drain(200);

    known      = (upd_old >= 0 && upd_old != upd_new);
    observed   = upd_new_seen ? upd_switch_serial : serial_next;
    done_edges = ring_cycles_in_edges(DONE_CYCLES);
    agreed     = 0;
    tried      = "";

    if (!done_seen || upd_open_edge < 0) begin
      fail($sformatf("update to configuration %0d: no ring_done or no request seen", upd_new));
    end else begin
      for (int seen = upd_open_edge + SEEN_FIRST; seen <= upd_open_edge + SEEN_LAST; seen++) begin
        predict_update(seen, done_rise_edge, first_edge, complete_edge);
        predicted = first_serial_from(first_edge < 0 ? (1 << 30) : first_edge);
        tried = {tried, $sformatf("\n    request seen at edge %0d: first load at %0d, complete at %0d, first new serial %0d",
                                  seen, first_edge, complete_edge, predicted)};
        if (complete_edge >= 0 && done_rise_edge > complete_edge && done_rise_edge <= complete_edge + done_edges
            && (!known || predicted == observed)) begin
          agreed = 1;
        end
      end
      if (!agreed) begin
        fail($sformatf("update to configuration %0d: first new serial %0d and ring_done seen at edge %0d fit no order of loads:%s",
                       upd_new, observed, done_rise_edge, tried));
      end
    end

    upd_active   = 0;
    done_allowed = 0;
    $display("update to configuration %0d complete", upd_new);
  endtask

  task automatic update_finish();
    update_release();
    update_check();
  endtask

  // ---------------------------------------------------------------------------
  // Scenario helpers
  // ---------------------------------------------------------------------------
  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset(input int offset, input int length);
    reset_length  = length;
    reset_at_edge = edge_count + 2 + offset;
    wait_edges(offset + 2);
    while (reset_at_edge >= 0 || reset_left > 0 || rst_n !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  // Up to first accepted edge
  task automatic ring_reset(input int length);
    @(negedge ring_clk);
    ring_rst_n  = 1'b0;
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
  endtask

  task automatic traffic(input bit on, input int low, input int high);
    gap_min    = low;
    gap_max    = high;
    traffic_on = on;
  endtask

  // Drain the input
  task automatic quiesce();
    traffic_on = 0;
    drain(2000);
  endtask

  // Crossings, then drain
  task automatic send(input int count, input int low, input int high);
    traffic_limit = traffic_sent + count;
    traffic(1, low, high);
    while (traffic_sent < traffic_limit) begin
      @(negedge clk);
    end
    traffic_limit = 1 << 30;
    quiesce();
  endtask

  // Crossing at a given edge
  task automatic start_one_at(input int edge_number, output int serial);
    traffic_limit   = traffic_sent + 1;
    next_start_edge = edge_number;
    traffic_on      = 1;
    while (traffic_sent < traffic_limit) begin
      @(negedge clk);
    end
    traffic_on    = 0;
    traffic_limit = 1 << 30;
    serial        = drive_serial;
    if (serial < 0 || serial_e0[serial] != edge_number) begin
      fail($sformatf("crossing meant for edge %0d not started there", edge_number));
    end
  endtask

  // Ring cycles with ring_done low
  task automatic ring_done_low(input int cycles, input string where);
    repeat (cycles) begin
      @(negedge ring_clk);
      if (ring_done !== 1'b0) begin
        fail($sformatf("ring_done high %s", where));
      end
    end
  endtask

  // Load and apply a configuration
  task automatic update(input int cfg, input int delay_cycles);
    update_begin(cfg);
    if (delay_cycles == 0) begin
      ring_load(cfg, 1'b1, REQUEST_AFTER);
    end else begin
      ring_load(cfg, 1'b1, REQUEST_NONE);
      repeat (delay_cycles) @(negedge ring_clk);
      ring_update = 1'b1;
    end
    update_finish();
  endtask

  // Resets and first configuration
  task automatic run_start(input int cfg, input bit with_traffic = 1);
    reset_left = 20;

    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_armed = 1;
    while (rst_n !== 1'b1) begin
      @(negedge clk);
    end

    update_begin(cfg);
    ring_load(cfg, 1'b0, REQUEST_AFTER);
    if (with_traffic) begin
      while (upd_open_edge < 0) begin
        @(negedge clk);
      end
      traffic(1, SLOT, SLOT);
    end else begin
      ring_wait_done(1'b1, IDLE_DONE_CYCLES);
    end
    update_finish();
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  // Three kinds of mutant change nothing at the block ports, which are all that
  // the testbench may watch: a clock-gate enable stuck open, the feeder's
  // tw_valid held high in a crossing's idle slot, and the handshake's first
  // load decoded without its state. The extra gate pulses and tile words clock
  // registers that are loaded again before any output reads them. The extra
  // loads come at crossing starts while the core side is in First or Complete
  // with the request seen, and the busy flag then holds every shift off, so
  // they copy the bytes that the tables and coefficients already hold. Runs
  // update_reset, ring_reset, update_idle and update_late show no difference.
  // Each is a fault at the gates or tile ports, where the probe section (built
  // with CTP_PROBES) catches it.
  task automatic run_directed();
    run_start(0);
    send(case_crossings, SLOT, SLOT);

    // Ring contents after traffic
    ring_load(0, 1'b1, REQUEST_NONE);
  endtask

  task automatic run_random();
    order_random = 1;
    run_start(0);
    send(60, SLOT, SLOT + 12);

    // Same, unused bits included
    ring_load(0, 1'b1, REQUEST_NONE);
  endtask

  task automatic run_workload();
    int gap;
    int gap_largest;
    int first;
    int last;

    run_start(0);
    quiesce();

    // Back-to-back crossings
    first = serial_next;
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    send(210, SLOT, SLOT);
    last = serial_next - 1;
    $display("FIGURE workload_end_ns %0d", int'($realtime));

    // Result spacing
    gap_largest = 0;
    for (int serial = first + 1; serial <= last; serial++) begin
      if (serial_e0[serial] - serial_e0[serial - 1] != SLOT) begin
        fail($sformatf("workload input gap %0d at serial %0d", serial_e0[serial] - serial_e0[serial - 1], serial));
      end
      if (serial_first_edge[serial] < 0 || serial_first_edge[serial - 1] < 0) begin
        fail($sformatf("workload serial %0d or the one before has no result", serial));
      end else begin
        gap = serial_first_edge[serial] - serial_first_edge[serial - 1];
        if (gap > gap_largest) begin
          gap_largest = gap;
        end
      end
    end
    if (last - first + 1 < 200) begin
      fail("workload shorter than 200 crossings");
    end
    $display("FIGURE crossing_cycles %0d", gap_largest);
  endtask

  // Updates in sustained traffic
  task automatic run_update_traffic();
    run_start(0);
    traffic(1, SLOT, SLOT);
    update(1, 1);
    wait_edges(200);
    update(0, 2);
    wait_edges(150);
    update(1, 3);
    wait_edges(100);
    quiesce();
  endtask

  // Request after the last shift
  task automatic run_update_late();
    int early;

    run_start(0);
    traffic(1, SLOT, SLOT);

    update_begin(1);
    ring_load(1, 1'b1, REQUEST_AFTER);
    ring_noise = 1;
    update_release();
    ring_noise = 0;

    // Readback once ring_done is low
    ring_load(1, 1'b1, REQUEST_NONE, 1'b1);
    update_check();

    // Request with the last shift and a crossing three edges after that ring
    // edge. The crossing must run on the old tables because no load comes within
    // a ring cycle of the last shift.
    update_begin(0);
    ring_load_begin(0);
    ring_load_bytes(1'b1, 0, RING_BYTES - 3, REQUEST_NONE);
    traffic_on = 0;
    ring_load_bytes(1'b1, RING_BYTES - 3, 3, REQUEST_WITH);
    start_one_at(edge_count + 14, early);
    ring_load_end(REQUEST_NONE);
    traffic(1, SLOT, SLOT);
    update_finish();
    if (serial_e0[early] >= upd_open_edge) begin
      fail($sformatf("crossing at edge %0d not inside the ring cycle after the last shift (window open at %0d)",
                     serial_e0[early], upd_open_edge));
    end else if (upd_switch_serial >= 0 && upd_switch_serial <= early) begin
      fail($sformatf("crossing at edge %0d, %0d edges after the last shift, ran on the new tables",
                     serial_e0[early], serial_e0[early] - upd_r_edge));
    end else begin
      $display("crossing at edge %0d, %0d edges after the last shift, ran on the old tables",
               serial_e0[early], serial_e0[early] - upd_r_edge);
    end
    wait_edges(100);
    quiesce();
    ring_load(0, 1'b1, REQUEST_NONE);
  endtask

  // Crossing right after core reset
  task automatic check_first_after_reset();
    int serial;
    serial = serial_next;
    while (serial_next <= serial) begin
      @(negedge clk);
    end
    if (serial_e0[serial] != release_edge + 2) begin
      fail($sformatf("first crossing after the core reset at edge %0d, not at edge 2 (%0d)",
                     serial_e0[serial] - release_edge, release_edge + 2));
    end
  endtask

  // Every gain, both table sets
  task automatic send_every_bin();
    for (int parity = 0; parity < 2; parity++) begin
      src_next = case_crossings - 1;
      send(1, SLOT, SLOT);
    end
  endtask

  // Core resets in mid-traffic
  task automatic run_core_reset();
    run_start(0);
    traffic(1, SLOT, SLOT);
    wait_edges(300);

    core_reset($urandom_range(24), 20);
    check_first_after_reset();
    wait_edges(400);
    send_every_bin();
    traffic(1, SLOT, SLOT);

    // One during a result
    while (!result_busy) begin
      @(negedge clk);
    end
    core_reset(0, 3);
    check_first_after_reset();
    wait_edges(300);

    // Ring bytes unlike the tables
    ring_load(RING_RANDOM, 1'b1, REQUEST_NONE);
    core_reset($urandom_range(24), 20);
    check_first_after_reset();
    wait_edges(300);
    ring_load(0, 1'b1, REQUEST_NONE);

    partial_shift_reset(1);

    // Configuration 1 complements configuration 0 in every table bit, so a bit
    // that a reset loses shows with one of them.
    traffic(1, SLOT, SLOT);
    wait_edges(100);
    core_reset($urandom_range(24), 20);
    check_first_after_reset();
    parity_begin();
    wait_edges(300);
    quiesce();
    send_every_bin();
    parity_end(1, "after a core reset with configuration 1 in effect");

    short_resets();
  endtask

  // One-cycle resets in pass two
  //
  // A pass-two valid flag that has lost its reset shows at no port. The tile's
  // rst_n is low for at least two edges and each flag takes the stage before
  // it, which the first reset edge clears, so the flag is clear after the
  // second edge anyway. Until then the next stage is held in reset and its
  // clock gate is open regardless.
  task automatic short_resets();
    int serial;

    quiesce();
    for (int offset = 27; offset <= 49; offset += 2) begin
      start_one_at(edge_count + 3, serial);
      next_start_edge = 1 << 30;
      traffic_limit   = traffic_sent + 1;
      traffic_on      = 1;
      core_reset(serial_e0[serial] + offset - edge_count - 2, 1);
      check_first_after_reset();
      traffic_on    = 0;
      traffic_limit = 1 << 30;
      drain(200);
    end
  endtask

  // Core reset a third of the way into a shift, with shifting going on through
  // it. Crossings of both parities after it run on the tables held before.
  task automatic partial_shift_reset(input int cfg);
    int old_cfg;

    old_cfg = cfg_current;
    $display("core reset with configuration %0d shifted in part, configuration %0d in effect", cfg, old_cfg);
    ring_load_begin(cfg);
    ring_load_bytes(1'b1, 0, 100, REQUEST_NONE);
    fork
      ring_load_bytes(1'b1, 100, 120, REQUEST_NONE);
      begin
        repeat (30) @(negedge ring_clk);
        core_reset($urandom_range(24), 20);
      end
    join
    parity_begin();
    ring_load_bytes(1'b1, 220, RING_BYTES - 220, REQUEST_NONE);
    parity_end(old_cfg, "after a core reset with the ring shifted in part");

    update_begin(cfg);
    ring_load_end(REQUEST_AFTER);
    update_finish();
    parity_begin();
    wait_edges(200);
    quiesce();
    parity_end(cfg, "after the update that followed");
  endtask

  // Update cuts between loads. A fall two ring cycles after the rise comes
  // before the core's busy flag has reached the ring side.
  localparam int CUT_RING_RESET = 0;
  localparam int CUT_FALL       = 1;
  localparam int CUT_FALL_SOON  = 2;

  // Update cut after the first load. The core still makes its second load (the
  // idle one at edge 50 or the next crossing's), raises no ring_done and holds
  // every shift off until then, so crossings of both parities run on cfg.
  task automatic cut_between_loads(input int how, input int gap, input int cfg);
    int    base;
    int    previous;
    int    taker;
    int    second_edge;
    int    first_clk;
    int    first_ring_edge;
    int    accepted;
    int    latest_clk;
    real   first_ns;
    string what;

    case (how)
      CUT_RING_RESET : what = "ring reset";
      CUT_FALL       : what = "fall of ring_update after the first load";
      default        : what = "fall of ring_update two ring cycles after its rise";
    endcase
    $display("%s between the two loads of an update to configuration %0d, crossings every %0d edges (0: input stopped)",
             what, cfg, gap);
    quiesce();
    done_allowed = 0;
    if (ring_contents != cfg) begin
      ring_load(cfg, 1'b1, REQUEST_NONE);
    end

    // Request, busy crossing, taker
    @(negedge ring_clk);
    ring_update = 1'b1;
    base        = edge_count;
    gap_min     = SLOT;
    gap_max     = SLOT;
    start_one_at(base + 30, previous);
    cfg_current = cfg;
    if (how == CUT_FALL_SOON) begin
      @(negedge ring_clk);
      ring_update = 1'b0;
    end
    gap_min = gap;
    gap_max = gap;
    start_one_at(base + 55, taker);
    if (gap > 0) begin
      traffic_on = 1;
    end

    // Cut, then other bytes
    if (how == CUT_RING_RESET) begin
      ring_reset(1);
      @(negedge ring_clk);
    end else begin
      @(negedge ring_clk);
      if (how == CUT_FALL) begin
        ring_update = 1'b0;
      end
    end
    ring_offer(10, first_clk, first_ring_edge, accepted, first_ns);
    ring_done_low(4, $sformatf("after the %s", what));
    traffic_on = 0;

    // Second load
    second_edge = serial_e0[taker] + IDLE_EDGE;
    if (taker + 1 < serial_next && serial_e0[taker + 1] < second_edge) begin
      second_edge = serial_e0[taker + 1];
    end
    latest_clk = second_edge + ring_cycles_in_edges(4);
    if (accepted == 0) begin
      fail($sformatf("no shift accepted after the %s", what));
    end else if (first_clk <= second_edge) begin
      fail($sformatf("shift accepted at the ring edge at %0.3f ns (after clk edge %0d), between the first load at edge %0d and the second at edge %0d",
                     first_ns, first_clk, serial_e0[taker], second_edge));
    end else if (first_clk > latest_clk) begin
      fail($sformatf("first shift accepted at clk edge %0d, later than four ring cycles after the second load at %0d",
                     first_clk, second_edge));
    end else if (how == CUT_RING_RESET && first_ring_edge > SHIFT_LATEST) begin
      fail($sformatf("first shift after the ring reset accepted at ring edge %0d, not by edge %0d",
                     first_ring_edge, SHIFT_LATEST));
    end
    $display("first load at edge %0d, second at %0d, first shift accepted at ring edge %0d (clk edge %0d)",
             serial_e0[taker], second_edge, first_ring_edge, first_clk);

    // Both sets hold cfg
    parity_begin();
    send(4, SLOT, SLOT);
    parity_end(cfg, $sformatf("after the %s", what));

    // Repeated update
    update(cfg, 0);
  endtask

  task automatic run_ring_reset();
    int opened;

    run_start(0);
    traffic(1, SLOT, SLOT);
    wait_edges(150);

    // Ring reset alone
    ring_reset(3);
    update(1, 1);
    wait_edges(200);

    // Ring reset after window opens
    traffic(1, 60, 60);
    update_begin(0);
    ring_load(0, 1'b1, REQUEST_AFTER);
    while (upd_open_edge < 0) begin
      @(negedge ring_clk);
    end
    opened = upd_open_edge;
    while (serial_e0[serial_next - 1] <= opened) begin
      @(negedge ring_clk);
    end
    upd_may_lapse = 1;
    done_allowed  = 0;
    ring_reset(3);
    traffic(1, SLOT, SLOT);
    wait_edges(200);
    quiesce();
    cfg_current = upd_new_seen ? 0 : 1;
    upd_active  = 0;
    $display("update cut by the ring reset: %s", upd_new_seen ? "taken by the core" : "not taken");

    // Repeated update, then another
    traffic(1, SLOT, SLOT);
    update(0, 0);
    wait_edges(100);
    update(1, 2);
    wait_edges(100);
    quiesce();

    // Cuts between the two loads
    cut_between_loads(CUT_RING_RESET, 0,  0);
    cut_between_loads(CUT_RING_RESET, 45, 1);
    cut_between_loads(CUT_FALL,       0,  0);
    cut_between_loads(CUT_FALL,       45, 1);
    cut_between_loads(CUT_FALL_SOON,  0,  0);
    cut_between_loads(CUT_FALL_SOON,  45, 1);
  endtask

  task automatic run_update_reset();
    int base;
    int previous;
    int taker;

    run_start(0);
    traffic(1, SLOT, SLOT);
    wait_edges(100);

    // A core reset as the request reaches the core, with the input idle, is
    // followed by an idle load at edge 2 after the reset.
    quiesce();
    update_begin(1);
    ring_load(1, 1'b1, REQUEST_AFTER);
    while (upd_open_edge < 0) begin
      @(negedge clk);
    end
    core_reset(0, 20);
    ring_wait_done(1'b1, IDLE_DONE_CYCLES);
    update_finish();
    parity_begin();
    send(4, SLOT, SLOT);
    parity_end(1, "after a core reset as the request arrived");

    // Same, crossing at edge 2
    update_begin(0);
    ring_load(0, 1'b1, REQUEST_AFTER);
    while (upd_open_edge < 0) begin
      @(negedge clk);
    end
    fork
      core_reset(0, 20);
      begin
        while (rst_n !== 1'b0) begin
          @(negedge clk);
        end
        traffic(1, SLOT, SLOT);
      end
    join
    check_first_after_reset();
    update_finish();
    wait_edges(100);

    // Taker dropped by core reset
    quiesce();
    update_begin(1);
    ring_load(1, 1'b1, REQUEST_NONE);
    @(negedge ring_clk);
    ring_update = 1'b1;
    base        = edge_count;
    start_one_at(base + 20, previous);
    start_one_at(base + 45, taker);
    core_reset(8, 20);
    update_finish();
    parity_begin();
    send(4, SLOT, SLOT);
    parity_end(1, "after a core reset that dropped the crossing of the first load");

    // Core reset with ring_done high. ring_done stays high while the request
    // is, shifts stay ignored, and the reloads copy the same bytes, so later
    // crossings run on the new tables.
    traffic(1, SLOT, SLOT);
    update_begin(0);
    ring_load(0, 1'b1, REQUEST_AFTER);
    ring_wait_done(1'b1, 200);
    for (int cycles = 0; !upd_new_seen; cycles++) begin
      @(negedge clk);
      if (cycles > 400) begin
        fail("update to configuration 0: no result on it before the core reset");
        break;
      end
    end
    $display("core reset with ring_done high");
    reset_length  = 20;
    reset_at_edge = edge_count + 2 + $urandom_range(24);
    repeat (16) begin
      @(negedge ring_clk);
      if (ring_done !== 1'b1) begin
        fail("ring_done low with the request high, across a core reset");
      end
      if (ring_dout !== ring_image[0]) begin
        fail($sformatf("shift accepted with ring_done high: ring_dout %h, expected %h", ring_dout, ring_image[0]));
      end
      ring_shift = 1'b1;
      ring_din   = 8'($urandom);
    end
    update_finish();
    wait_edges(100);
    quiesce();

    core_reset_done_idle(1);
    core_reset_drops_second_load(0, 1, 2);
  endtask

  // With the request high, ring_done stays high through a core reset and the
  // core reloads by an idle load at edge 2. With a crossing at edge 2 and the
  // request lowered after its load, ring_done stays high until the idle load
  // at edge 50.
  task automatic core_reset_done_idle(input int cfg);
    int taker;
    int second_edge;
    int fall_clk;

    traffic(1, SLOT, SLOT);
    update_begin(cfg);
    ring_load(cfg, 1'b1, REQUEST_AFTER);
    ring_wait_done(1'b1, 200);
    for (int cycles = 0; !upd_new_seen; cycles++) begin
      @(negedge clk);
      if (cycles > 400) begin
        fail($sformatf("update to configuration %0d: no result on it before the core reset", cfg));
        break;
      end
    end
    quiesce();

    $display("core reset with ring_done high and the input idle");
    fork
      core_reset(2, 20);
      repeat (8) begin
        @(negedge ring_clk);
        if (ring_done !== 1'b1) begin
          fail("ring_done low with the request high, across a core reset with the input idle");
        end
        if (ring_dout !== ring_image[0]) begin
          fail($sformatf("shift accepted with ring_done high: ring_dout %h, expected %h", ring_dout, ring_image[0]));
        end
        ring_shift = 1'b1;
        ring_din   = 8'($urandom);
      end
    join
    ring_shift = 1'b0;
    parity_begin();
    send(4, SLOT, SLOT);
    parity_end(cfg, "after a core reset with ring_done high and the input idle");

    // Reset, then crossing at edge 2
    $display("core reset with ring_done high, a crossing at edge 2 and the request lowered after it");
    next_start_edge = 1 << 30;
    traffic_limit   = traffic_sent + 1;
    traffic_on      = 1;
    core_reset(2, 20);
    while (traffic_sent < traffic_limit) begin
      @(negedge clk);
    end
    traffic_on    = 0;
    traffic_limit = 1 << 30;
    taker         = drive_serial;
    if (taker < 0 || serial_e0[taker] != release_edge + 2) begin
      fail("no crossing at edge 2 after the core reset");
    end
    second_edge = serial_e0[taker] + IDLE_EDGE;

    fall_by_scenario = 1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    fall_clk    = -1;
    for (int cycle = 0; cycle < 12 && fall_clk < 0; cycle++) begin
      ring_shift = 1'b1;
      ring_din   = 8'($urandom);
      @(negedge ring_clk);
      if (ring_done === 1'b1 && ring_dout !== ring_image[0]) begin
        fail($sformatf("shift accepted with ring_done high: ring_dout %h, expected %h", ring_dout, ring_image[0]));
      end
      if (ring_done !== 1'b1) begin
        fall_clk = ring_edge_clk;
      end
    end
    ring_shift = 1'b0;
    if (fall_clk < 0) begin
      fail("ring_done did not fall after the request was lowered");
    end else if (fall_clk <= second_edge) begin
      fail($sformatf("ring_done fell at clk edge %0d, before the core's second load at edge %0d", fall_clk, second_edge));
    end else if (fall_clk > second_edge + ring_cycles_in_edges(DONE_CYCLES)) begin
      fail($sformatf("ring_done fell at clk edge %0d, long after the core's second load at edge %0d",
                     fall_clk, second_edge));
    end
    $display("second load at edge %0d, ring_done fell at the ring edge after clk edge %0d", second_edge, fall_clk);

    // Readback and restore
    ring_contents = -1;
    @(negedge ring_clk);
    ring_load(cfg, 1'b0, REQUEST_NONE);
    fall_by_scenario = 0;
    update_check();
    parity_begin();
    send(4, SLOT, SLOT);
    parity_end(cfg, "after the second reset with ring_done high");
  endtask

  // An update taken by one crossing, then a ring reset and a core reset before
  // the second load. Until the update is repeated, crossings of the taker's
  // parity run on to_cfg and the others on mixed_cfg (gains and thresholds of
  // from_cfg, coefficients of to_cfg).
  task automatic core_reset_drops_second_load(input int from_cfg, input int to_cfg, input int mixed_cfg);
    int base;
    int previous;
    int taker;
    int parity;

    if (case_configs <= mixed_cfg) begin
      fail($sformatf("case %s has no configuration %0d", case_name, mixed_cfg));
      return;
    end
    quiesce();
    if (cfg_current != from_cfg) begin
      update(from_cfg, 0);
    end
    $display("core reset that drops the second load of an update to configuration %0d", to_cfg);
    done_allowed = 0;
    if (ring_contents != to_cfg) begin
      ring_load(to_cfg, 1'b1, REQUEST_NONE);
    end

    @(negedge ring_clk);
    ring_update = 1'b1;
    base        = edge_count;
    gap_min     = SLOT;
    gap_max     = SLOT;
    start_one_at(base + 20, previous);
    cfg_current = to_cfg;
    start_one_at(base + 45, taker);
    parity      = serial_count[taker] % 2;

    // Ring reset, then a core reset before edge 50 of the taker, where the idle
    // load would be.
    reset_length  = 20;
    reset_at_edge = serial_e0[taker] + 40;
    ring_reset(1);
    while (reset_at_edge >= 0 || reset_left > 0 || rst_n !== 1'b1) begin
      @(negedge clk);
    end

    // Both parities, counts from 0
    cfg_by_parity[parity]     = to_cfg;
    cfg_by_parity[1 - parity] = mixed_cfg;
    parity_begin();
    send(4, SLOT, SLOT);
    parity_end(to_cfg, "with the set that the first load wrote", parity);
    parity_end(mixed_cfg, "with the set whose load the core reset dropped", 1 - parity);
    cfg_by_parity[0] = -1;
    cfg_by_parity[1] = -1;

    // Repeated update
    update(to_cfg, 0);
    parity_begin();
    send(4, SLOT, SLOT);
    parity_end(to_cfg, "after the repeated update");
  endtask

  // Updates around idle input
  task automatic run_update_idle();
    int base;
    int previous;
    int taker;
    int cfg;
    int serial;

    run_start(0, 0);
    parity_begin();
    send(6, SLOT, SLOT);
    parity_end(0, "after the first configuration, loaded with the input idle");

    // Input stopped in mid-session
    traffic(1, SLOT, SLOT + 10);
    wait_edges(150);
    quiesce();
    update_begin(1);
    ring_load(1, 1'b1, REQUEST_AFTER);
    ring_wait_done(1'b1, IDLE_DONE_CYCLES);
    update_finish();
    parity_begin();
    send(6, SLOT, SLOT);
    parity_end(1, "after an update with the input stopped");

    // Traffic stopping after first load
    update_begin(0);
    ring_load(0, 1'b1, REQUEST_NONE);
    @(negedge ring_clk);
    ring_update = 1'b1;
    base        = edge_count;
    gap_min     = SLOT;
    gap_max     = SLOT;
    start_one_at(base + 20, previous);
    start_one_at(base + 45, taker);
    update_finish();
    if (upd_switch_serial != taker) begin
      fail($sformatf("update with traffic stopping: serial %0d took it, not %0d", upd_switch_serial, taker));
    end
    if (done_rise_edge <= serial_e0[taker] + IDLE_EDGE) begin
      fail($sformatf("ring_done seen at edge %0d, before the idle load at edge %0d",
                     done_rise_edge, serial_e0[taker] + IDLE_EDGE));
    end
    parity_begin();
    send(6, SLOT, SLOT);
    parity_end(0, "after an update whose traffic stopped after the first load");

    // Crossings around the edge at which the core can first act on the request,
    // about 33 edges after it rises. Either outcome is allowed.
    for (int offset = -4; offset <= 4; offset++) begin
      cfg = 1 - cfg_current;
      quiesce();
      update_begin(cfg);
      ring_load(cfg, 1'b1, REQUEST_NONE);
      @(negedge ring_clk);
      ring_update = 1'b1;
      base        = edge_count;
      gap_min     = SLOT;
      gap_max     = SLOT;
      start_one_at(base + 33 + offset, serial);
      traffic_limit = traffic_sent + 3;
      traffic_on    = 1;
      update_finish();
      $display("crossing at edge %0d after the window opened: %s", serial_e0[serial] - upd_open_edge,
               (upd_switch_serial == serial) ? "on the new tables" : "on the old tables");
      traffic_limit = 1 << 30;
      parity_begin();
      send(4, SLOT, SLOT);
      parity_end(cfg, "after an update near the idle load");
    end
  endtask

  // Input errors
  task automatic run_errors();
    order_random = 1;
    junk_percent = 20;
    run_start(0);
    quiesce();
    errors_directed();
    send(4 * case_crossings, SLOT, SLOT + 15);
  endtask

  // Directed error crossings
  localparam int SOURCE_WORD_FIVE = 12;
  localparam int SOURCE_AT_0      = 13;
  localparam int SOURCE_AT_13     = 14;
  localparam int SOURCE_AT_26     = 15;

  task automatic script_words(input int src, input int words, input int low_word);
    for (int word = 0; word < words; word++) begin
      script_src.push_back(src);
      script_word.push_back(word);
      script_valid.push_back(word != low_word);
      script_first.push_back(word == 0);
    end
  endtask

  task automatic script_idle(input int edges);
    repeat (edges) begin
      script_src.push_back(-1);
      script_word.push_back(0);
      script_valid.push_back(1'b0);
      script_first.push_back(1'b0);
    end
  endtask

  // E1 on word 5 alone, then in_first at edges 0, 13 and 26 with in_valid high
  // throughout. The crossing at 0 is flagged by E3, the word at 25 is ignored
  // without a flag, the one meant for 13 gives no result, and 26 is clean.
  task automatic errors_directed();
    int first;
    int at_0;
    int at_26;

    if (case_crossings <= SOURCE_AT_26) begin
      fail($sformatf("case %s has no directed error crossings", case_name));
      return;
    end
    first = serial_next;
    script_words(SOURCE_WORD_FIVE, WORDS, 5);
    script_idle(SLOT - WORDS + 3);
    script_words(SOURCE_AT_0,  WORDS, -1);
    script_words(SOURCE_AT_13, WORDS, -1);
    script_words(SOURCE_AT_26, WORDS, -1);
    script_idle(SLOT);
    while (script_src.size() > 0) begin
      @(negedge clk);
    end
    drain(200);

    at_0  = first + 1;
    at_26 = first + 2;
    if (serial_next != first + 3) begin
      fail($sformatf("directed errors: %0d crossings started, 3 expected", serial_next - first));
    end else if (serial_src[first] != SOURCE_WORD_FIVE || !serial_flag[first]) begin
      fail("directed errors: the crossing with word 5 missing is not flagged");
    end else if (serial_src[at_0] != SOURCE_AT_0 || !serial_flag[at_0]) begin
      fail("directed errors: the crossing at edge 0 is not flagged");
    end else if (serial_src[at_26] != SOURCE_AT_26 || serial_flag[at_26]
                 || serial_e0[at_26] - serial_e0[at_0] != 2 * WORDS) begin
      fail("directed errors: the crossing at edge 26 is not a clean start there");
    end
    $display("directed errors: serials %0d to %0d checked", first, serial_next - 1);
  endtask

  task automatic run_early_first();
    order_random  = 1;
    early_percent = 60;
    run_start(0);
    send(4 * case_crossings, SLOT, SLOT + 5);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.998;
    end

    rst_n       = 1'b0;
    ring_rst_n  = 1'b0;
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    ring_din    = 8'd0;
    in_valid    = 1'b0;
    in_first    = 1'b0;
    in_tower    = '0;
    in_halo     = '0;
    scan_en     = 1'b0;
    scan_in     = '0;

    for (int cfg = 0; cfg < MAX_CONFIGS; cfg++) begin
      parity_seen[cfg] = '{0, 0};
    end

    void'($urandom(seed));
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "directed"      : case_name = "directed";
        "random"        : case_name = "random";
        "workload"      : case_name = "workload";
        "errors"        : case_name = "errors";
        "early_first"   : case_name = "random";
        "core_reset"    : case_name = "resets";
        default         : case_name = "update";
      endcase
    end
    $display("run %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, period_ns);
    load_case(case_name);

    case (test_name)
      "directed"       : run_directed();
      "random"         : run_random();
      "workload"       : run_workload();
      "update_traffic" : run_update_traffic();
      "update_late"    : run_update_late();
      "update_idle"    : run_update_idle();
      "core_reset"     : run_core_reset();
      "ring_reset"     : run_ring_reset();
      "update_reset"   : run_update_reset();
      "errors"         : run_errors();
      "early_first"    : run_early_first();
      default          : fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  // Watchdog
  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, RUN_LIMIT_NS));
    finish_run();
  end

endmodule
