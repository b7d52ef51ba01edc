// =============================================================================
// ctp_handshake_tb.sv : ring update handshake at release, resets, re-requests
// =============================================================================

module ctp_handshake_tb;

  timeunit      1ns;
  timeprecision 1fs;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int  RING_BYTES      = 304;
  localparam int  SCAN_CHAINS     = 48;
  localparam int  WORDS           = 13;
  localparam int  LOADER_BYTES    = 8;
  localparam int  HISTORY         = 1024;
  localparam int  PRINT_LIMIT     = 10;
  localparam int  BASELINE_RUNS   = 8;

  // ring_done falls at L+4 and shifts are taken from L+5
  localparam int  FALL_EDGE       = 4;
  localparam int  FIRST_SHIFT     = 5;

  // Last load after a core reset, at the crossing's idle edge
  localparam int  IDLE_EDGE       = 50;

  localparam int  DONE_TIMEOUT    = 80;
  localparam int  LOADER_TIMEOUT  = 60;
  localparam int  SETTLE_TIMEOUT  = 200;

  // ring_clk phase unrelated to clk
  localparam real CLK_DEFAULT_PS  = 998.0;
  localparam real RING_PERIOD_NS  = 20.0;
  localparam real RING_PHASE_NS   = 7.3137;
  localparam real SAMPLE_LEAD_NS  = 0.25;
  localparam real RUN_LIMIT_NS    = 5.0e6;

  // Core reset sweeps
  localparam real RELEASE_SPAN_NS = 40.0;
  localparam real RELEASE_STEP_NS = 0.5;
  localparam int  RELEASE_HOLDS   = 3;
  localparam int  SERVE_FIRST_NS  = 1;
  localparam int  SERVE_LAST_NS   = 19;
  localparam int  SERVE_HOLDS [4] = '{50, 70, 90, 110};

  // Groups
  localparam int  BASELINE        = 0;
  localparam int  RESET_RELEASE   = 1;
  localparam int  RESET_CROSSING  = 2;
  localparam int  RAISED_AGAIN    = 3;
  localparam int  RESET_SERVING   = 4;
  localparam int  READBACK        = 5;
  localparam int  GROUPS          = 6;

  // Loaders
  localparam int  LOADER_A        = 0;
  localparam int  LOADER_B        = 1;
  localparam int  LOADER_C        = 2;

  // Reset placement
  localparam int  NO_RESET        = 0;
  localparam int  FROM_RELEASE    = 1;
  localparam int  FROM_REQUEST    = 2;

  // Lowering stages
  localparam int  STAGE_WAIT      = 0;
  localparam int  STAGE_LOW       = 1;
  localparam int  STAGE_AGAIN     = 2;
  localparam int  STAGE_RELEASED  = 3;

  string group_names [GROUPS] = '{
    "S0 baseline",
    "S1 core reset at the release",
    "S2 core reset at the release, crossing after it",
    "S3 ring_update raised again in Released",
    "S4 core reset while the request is served",
    "ring read-back"
  };
  string loader_names [3] = '{"A", "B", "C"};

  // ---------------------------------------------------------------------------
  // Clocks and ring samples
  // ---------------------------------------------------------------------------
  logic clk;
  logic ring_clk;

  // The grade runs clk at 950 ps (+clk_period_ps=950)
  real clk_period_ps = CLK_DEFAULT_PS;
  real clk_period_ns = CLK_DEFAULT_PS / 1000.0;

  initial begin
    if ($value$plusargs("clk_period_ps=%f", clk_period_ps)) begin
      clk_period_ns = clk_period_ps / 1000.0;
    end
    $display("handshake: clk period %0.3f ns", clk_period_ns);
    clk = 1'b0;
    #(0.1);
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Ring outputs and inputs are recorded just before each ring edge, which is
  // the value a register clocked at that edge takes.
  int         ring_edge = 0;
  real        edge_time     [HISTORY];
  logic       done_sample   [HISTORY];
  logic [7:0] dout_sample   [HISTORY];
  logic       shift_sample  [HISTORY];
  logic       update_sample [HISTORY];
  logic [7:0] din_sample    [HISTORY];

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

  initial begin
    int slot;
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      slot                = (ring_edge + 1) % HISTORY;
      done_sample[slot]   = ring_done;
      dout_sample[slot]   = ring_dout;
      shift_sample[slot]  = ring_shift;
      update_sample[slot] = ring_update;
      din_sample[slot]    = ring_din;
      #(SAMPLE_LEAD_NS);
      edge_time[slot] = $realtime;
      ring_edge++;
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  function automatic logic done_at(input int edge_number);
    return done_sample[edge_number % HISTORY];
  endfunction

  function automatic logic [7:0] dout_at(input int edge_number);
    return dout_sample[edge_number % HISTORY];
  endfunction

  function automatic logic shift_at(input int edge_number);
    return shift_sample[edge_number % HISTORY];
  endfunction

  function automatic logic update_at(input int edge_number);
    return update_sample[edge_number % HISTORY];
  endfunction

  function automatic logic [7:0] din_at(input int edge_number);
    return din_sample[edge_number % HISTORY];
  endfunction

  function automatic real time_at(input int edge_number);
    return edge_time[edge_number % HISTORY];
  endfunction

  // ---------------------------------------------------------------------------
  // Ring model
  // ---------------------------------------------------------------------------
  // Index 0 is position 0 and index 303 drives ring_dout. Every byte ever
  // sent is a step of one counter, so neighbours differ and each accepted
  // shift changes ring_dout.
  logic [7:0] ring_model [$];
  logic [7:0] next_byte = 8'd0;
  bit         model_stale = 0;

  function automatic void model_shift(input logic [7:0] value);
    ring_model.push_front(value);
    void'(ring_model.pop_back());
  endfunction

  function automatic bit model_has_twins();
    for (int position = 1; position < RING_BYTES; position++) begin
      if (ring_model[position] === ring_model[position - 1]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  int group_runs     [GROUPS];
  int group_failures [GROUPS];
  int moved_release  [GROUPS];
  int early_done     = 0;

  // The waveform facts are printed for the first failures of each group only.
  function automatic void report_failure(input int group, input string head, input string facts);
    group_failures[group]++;
    if (group_failures[group] <= PRINT_LIMIT) begin
      $display("FAIL %s: %s: %s", group_names[group], head, facts);
    end
    $error("%s: %s", group_names[group], head);
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset and the crossing after it
  // ---------------------------------------------------------------------------
  bit  reset_running     = 0;
  real reset_fall_ns     = 0.0;
  real reset_rise_ns     = 0.0;
  real crossing_start_ns = -1.0;

  // rst_n falls at at_ns and rises between clk edges after hold_edges rising
  // edges have sampled it low. The crossing starts at edge 2 after that.
  task automatic core_reset(input real at_ns, input int hold_edges, input bit crossing);
    reset_running     = 1;
    crossing_start_ns = -1.0;
    #(at_ns - $realtime);
    rst_n         = 1'b0;
    reset_fall_ns = $realtime;
    repeat (hold_edges) @(posedge clk);
    @(negedge clk);
    rst_n         = 1'b1;
    reset_rise_ns = $realtime;

    if (crossing) begin
      @(posedge clk);
      @(posedge clk);
      @(negedge clk);
      in_valid = 1'b1;
      in_first = 1'b1;
      @(posedge clk);
      crossing_start_ns = $realtime;
      @(negedge clk);
      in_first = 1'b0;
      repeat (WORDS - 1) @(posedge clk);
      @(negedge clk);
      in_valid = 1'b0;
      repeat (IDLE_EDGE + 20) @(posedge clk);
    end
    reset_running = 0;
  endtask

  // ---------------------------------------------------------------------------
  // One update and the loader's next bytes
  // ---------------------------------------------------------------------------
  // Edge numbers in messages count from L, the edge that samples the last
  // lowering of ring_update.
  int  baseline_release = -1;
  int  last_release     = 0;

  function automatic string edge_name(input int edge_number, input int release_edge, input int request_edge);
    if (release_edge < 0) begin
      return $sformatf("R+%0d", edge_number - request_edge);
    end
    if (edge_number >= release_edge) begin
      return $sformatf("L+%0d", edge_number - release_edge);
    end
    return $sformatf("L-%0d", release_edge - edge_number);
  endfunction

  task automatic run_update(input int    group,
                            input int    loader,
                            input int    reset_place,
                            input real   offset_ns,
                            input int    hold_edges,
                            input bit    crossing,
                            input int    again_edge,
                            input string label);
    int         request_edge;
    int         done_edge;
    int         first_low;
    int         release_edge;
    int         last_low;
    int         stage;
    int         sent;
    int         last_shift;
    int         edge_number;
    int         fall_seen;
    bit         started;
    bit         finished;
    bit         failed;
    bit         expected [HISTORY];
    bit         believed [HISTORY];
    string      reasons;
    string      done_trace;
    string      accepted_trace;
    string      reset_facts;
    string      this_name;
    string      previous_name;
    real        reset_lead;
    logic       next_update;
    logic       next_shift;
    logic [7:0] next_din;
    logic [7:0] loader_bytes [LOADER_BYTES];
    real        reset_at_ns;

    group_runs[group]++;
    failed         = 0;
    reasons        = "";
    accepted_trace = "";
    done_edge      = -1;
    first_low      = -1;
    release_edge   = -1;
    last_low       = -1;
    stage          = STAGE_WAIT;
    sent           = 0;
    last_shift     = -1;
    fall_seen      = -1;
    started        = 0;
    finished       = 0;
    for (int index = 0; index < LOADER_BYTES; index++) begin
      loader_bytes[index] = next_byte + index;
    end
    next_byte = next_byte + LOADER_BYTES;

    // Request
    @(negedge ring_clk);
    ring_update  = 1'b1;
    request_edge = ring_edge + 1;
    next_update  = 1'b1;
    next_shift   = 1'b0;
    next_din     = ring_din;

    if (reset_place == FROM_RELEASE) begin
      reset_at_ns = $realtime + RING_PERIOD_NS / 2.0
                    + baseline_release * RING_PERIOD_NS + offset_ns;
    end else begin
      reset_at_ns = $realtime + RING_PERIOD_NS / 2.0 + 2 * RING_PERIOD_NS + offset_ns;
    end
    if (reset_place != NO_RESET) begin
      fork
        core_reset(reset_at_ns, hold_edges, crossing);
      join_none
      #0;
    end

    while (!finished) begin
      @(posedge ring_clk);
      edge_number   = ring_edge;
      this_name     = edge_name(edge_number, release_edge, request_edge);
      previous_name = edge_name(edge_number - 1, release_edge, request_edge);

      // Lowerings
      if (update_at(edge_number) === 1'b0 && update_at(edge_number - 1) === 1'b1) begin
        last_low = edge_number;
      end

      // ring_done against the count
      if (done_edge >= 0) begin
        if (release_edge < 0 || edge_number <= release_edge + FALL_EDGE) begin
          if (done_at(edge_number) !== 1'b1) begin
            failed  = 1;
            reasons = {reasons, $sformatf(" ring_done low at %s;", this_name)};
          end
        end else if (done_at(edge_number) !== 1'b0) begin
          failed  = 1;
          reasons = {reasons, $sformatf(" ring_done high at %s;", this_name)};
        end
      end
      if (release_edge >= 0 && edge_number > release_edge && fall_seen < 0
          && done_at(edge_number) === 1'b0) begin
        fall_seen = edge_number;
      end

      // Rule and loader view of this edge
      expected[edge_number % HISTORY] = shift_at(edge_number) === 1'b1
                                        && update_at(edge_number) === 1'b0
                                        && last_low >= 0 && edge_number > last_low
                                        && done_at(edge_number) === 1'b0;
      if (loader == LOADER_C) begin
        believed[edge_number % HISTORY] = expected[edge_number % HISTORY];
      end else begin
        believed[edge_number % HISTORY] = shift_at(edge_number) === 1'b1;
      end

      // Previous edge, as seen at ring_dout
      if (edge_number > request_edge) begin
        int  previous;
        bit  moved;
        bit  rule;
        bit  view;
        previous = edge_number - 1;
        rule     = expected[previous % HISTORY];
        view     = believed[previous % HISTORY];
        if (shift_at(previous) === 1'b1 && ring_model[RING_BYTES - 2] === ring_model[RING_BYTES - 1]) begin
          moved       = rule;
          model_stale = 1;
        end else begin
          moved = dout_at(edge_number) !== dout_at(previous);
        end
        if (moved) begin
          accepted_trace = {accepted_trace, " ", previous_name};
          model_shift(din_at(previous));
          if (shift_at(previous) !== 1'b1) begin
            failed  = 1;
            reasons = {reasons, $sformatf(" ring_dout moved without a shift at %s;", previous_name)};
          end
          if (dout_at(edge_number) !== ring_model[RING_BYTES - 1]) begin
            failed      = 1;
            model_stale = 1;
            reasons     = {reasons, $sformatf(" ring_dout %h after the shift at %s, %h expected;",
                                              dout_at(edge_number), previous_name,
                                              ring_model[RING_BYTES - 1])};
          end
        end
        if (moved && !rule) begin
          failed  = 1;
          reasons = {reasons, $sformatf(" shift accepted at %s with ring_done %b, ring_update %b;",
                                        previous_name, done_at(previous), update_at(previous))};
        end
        if (!moved && rule) begin
          failed  = 1;
          reasons = {reasons, $sformatf(" shift ignored at %s with ring_done low;", previous_name)};
        end
        if (view && !rule) begin
          failed  = 1;
          reasons = {reasons, $sformatf(" loader byte lost at %s;", previous_name)};
        end
        if (!view && rule) begin
          failed  = 1;
          reasons = {reasons, $sformatf(" loader byte duplicated at %s;", previous_name)};
        end
      end

      // Lowering of ring_update
      case (stage)
        STAGE_WAIT: begin
          if (edge_number >= request_edge && done_at(edge_number) === 1'b1) begin
            done_edge   = edge_number;
            next_update = 1'b0;
            if (again_edge > 0) begin
              first_low = edge_number + 1;
              stage     = STAGE_LOW;
            end else begin
              release_edge = edge_number + 1;
              stage        = STAGE_RELEASED;
            end
          end else if (edge_number > request_edge + DONE_TIMEOUT) begin
            failed       = 1;
            reasons      = {reasons, $sformatf(" ring_done not sampled high by R+%0d;", DONE_TIMEOUT)};
            next_update  = 1'b0;
            release_edge = edge_number + 1;
            stage        = STAGE_RELEASED;
          end
        end
        STAGE_LOW: begin
          if (edge_number + 1 == first_low + again_edge) begin
            next_update = 1'b1;
            stage       = STAGE_AGAIN;
          end
        end
        STAGE_AGAIN: begin
          if (done_at(edge_number) === 1'b1) begin
            next_update  = 1'b0;
            release_edge = edge_number + 1;
            stage        = STAGE_RELEASED;
          end else if (edge_number > first_low + DONE_TIMEOUT) begin
            failed       = 1;
            reasons      = {reasons, " ring_done not sampled high after the second raise;"};
            next_update  = 1'b0;
            release_edge = edge_number + 1;
            stage        = STAGE_RELEASED;
          end
        end
        default: begin
        end
      endcase

      // Loader shifts
      case (loader)
        LOADER_A: begin
          if (stage == STAGE_RELEASED && edge_number + 1 >= release_edge + FIRST_SHIFT
              && sent < LOADER_BYTES) begin
            next_shift = 1'b1;
            next_din   = loader_bytes[sent];
            sent++;
            last_shift = edge_number + 1;
          end else begin
            next_shift = 1'b0;
          end
        end
        LOADER_B: begin
          if (stage == STAGE_RELEASED && !started && edge_number >= release_edge
              && done_at(edge_number) === 1'b0) begin
            started = 1;
          end
          if (started && sent < LOADER_BYTES) begin
            next_shift = 1'b1;
            next_din   = loader_bytes[sent];
            sent++;
            last_shift = edge_number + 1;
          end else begin
            next_shift = 1'b0;
          end
        end
        default: begin
          if (shift_at(edge_number) === 1'b1 && believed[edge_number % HISTORY]) begin
            sent++;
            last_shift = edge_number;
          end
          if (sent < LOADER_BYTES) begin
            next_shift = 1'b1;
            next_din   = loader_bytes[sent];
          end else begin
            next_shift = 1'b0;
          end
        end
      endcase

      // End of the run
      if (stage == STAGE_RELEASED && sent == LOADER_BYTES && edge_number >= last_shift + 2
          && edge_number >= release_edge + FIRST_SHIFT + 1) begin
        finished = 1;
      end else if (stage == STAGE_RELEASED && edge_number > release_edge + LOADER_TIMEOUT) begin
        failed   = 1;
        reasons  = {reasons, $sformatf(" loader sent %0d of %0d bytes by L+%0d;",
                                       sent, LOADER_BYTES, LOADER_TIMEOUT)};
        finished = 1;
      end

      @(negedge ring_clk);
      ring_update = next_update;
      if (finished) begin
        ring_shift = 1'b0;
      end else begin
        ring_shift = next_shift;
        ring_din   = next_din;
      end
    end

    // Count rule of the release
    if (release_edge >= 0 && fall_seen != release_edge + FIRST_SHIFT) begin
      failed = 1;
      if (fall_seen < 0) begin
        reasons = {reasons, " ring_done did not fall;"};
      end else begin
        reasons = {reasons, $sformatf(" ring_done first sampled low at %s, L+%0d expected;",
                                      edge_name(fall_seen, release_edge, request_edge), FIRST_SHIFT)};
      end
    end

    // Reset and crossing over
    while (reset_running) begin
      @(negedge ring_clk);
    end

    if (reset_place == FROM_RELEASE && release_edge - request_edge != baseline_release) begin
      moved_release[group]++;
    end
    last_release = release_edge - request_edge;
    if (group == RESET_SERVING && done_edge > 0 && crossing_start_ns >= 0.0
        && time_at(done_edge - 1) < crossing_start_ns + IDLE_EDGE * clk_period_ns) begin
      early_done++;
    end

    if (failed) begin
      done_trace = "";
      for (int edge_offset = 1; edge_offset <= FIRST_SHIFT + 3; edge_offset++) begin
        done_trace = {done_trace, $sformatf("%b", done_at(release_edge + edge_offset))};
      end
      reset_facts = "";
      if (reset_place != NO_RESET) begin
        reset_lead  = reset_fall_ns - time_at(release_edge);
        reset_facts = $sformatf("rst_n fell %0.3f ns %s L and rose %0.3f ns later, ",
                                reset_lead < 0.0 ? -reset_lead : reset_lead,
                                reset_lead < 0.0 ? "before" : "after",
                                reset_rise_ns - reset_fall_ns);
      end
      report_failure(group, $sformatf("loader %s, %s", loader_names[loader], label),
                     $sformatf("%sL = R+%0d, ring_done at L+1..L+%0d %s, accepted at%s;%s",
                               reset_facts, release_edge - request_edge, FIRST_SHIFT + 3, done_trace,
                               accepted_trace.len() > 0 ? accepted_trace : " none", reasons));
    end

    settle(group);
  endtask

  // ---------------------------------------------------------------------------
  // Between runs
  // ---------------------------------------------------------------------------
  task automatic settle(input int group);
    int low_edges;
    int waited;
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    low_edges   = 0;
    waited      = 0;
    while (low_edges < 3) begin
      @(posedge ring_clk);
      low_edges = (done_at(ring_edge) === 1'b0) ? low_edges + 1 : 0;
      waited++;

      // A stuck ring_done is cleared by a ring reset, which keeps the bytes.
      if (waited == SETTLE_TIMEOUT) begin
        report_failure(group, "after the run", "ring_done stuck high, ring reset applied");
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (8) @(negedge ring_clk);
        waited = 0;
      end
    end
    @(negedge ring_clk);

    // A model out of step, or a byte taken twice, would hide later shifts.
    if (model_stale || model_has_twins()) begin
      fill_ring();
    end
  endtask

  // Whole ring from the counter, ring idle
  task automatic fill_ring();
    @(negedge ring_clk);
    for (int position = 0; position < RING_BYTES; position++) begin
      ring_shift = 1'b1;
      ring_din   = next_byte;
      model_shift(next_byte);
      next_byte  = next_byte + 1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    model_stale = 0;
    repeat (2) @(negedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    $timeformat(-9, 3, " ns", 12);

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
    for (int position = 0; position < RING_BYTES; position++) begin
      ring_model.push_back(8'hxx);
    end

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);

    // Whole ring
    fill_ring();

    // S0
    for (int repeat_count = 0; repeat_count < BASELINE_RUNS; repeat_count++) begin
      for (int loader = LOADER_A; loader <= LOADER_C; loader++) begin
        run_update(BASELINE, loader, NO_RESET, 0.0, 0, 0, 0, "no reset");
        if (baseline_release < 0) begin
          baseline_release = last_release;
        end else if (last_release != baseline_release) begin
          moved_release[BASELINE]++;
        end
      end
    end
    $display("%s: %0d runs, %0d failures, L at R+%0d, %0d runs with another L",
             group_names[BASELINE], group_runs[BASELINE], group_failures[BASELINE],
             baseline_release, moved_release[BASELINE]);

    // S1 and S2
    for (int group = RESET_RELEASE; group <= RESET_CROSSING; group++) begin
      for (int step = -$rtoi(RELEASE_SPAN_NS / RELEASE_STEP_NS);
           step <= $rtoi(RELEASE_SPAN_NS / RELEASE_STEP_NS); step++) begin
        for (int hold = 1; hold <= RELEASE_HOLDS; hold++) begin
          for (int loader = LOADER_A; loader <= LOADER_C; loader++) begin
            run_update(group, loader, FROM_RELEASE, step * RELEASE_STEP_NS, hold,
                       group == RESET_CROSSING, 0,
                       $sformatf("offset %0.1f ns from L, held %0d clk edges", step * RELEASE_STEP_NS, hold));
          end
        end
      end
      $display("%s: %0d runs, %0d failures, %0d runs with L away from R+%0d",
               group_names[group], group_runs[group], group_failures[group],
               moved_release[group], baseline_release);
    end

    // S3
    for (int again_edge = 1; again_edge <= 4; again_edge++) begin
      for (int loader = LOADER_A; loader <= LOADER_C; loader++) begin
        run_update(RAISED_AGAIN, loader, NO_RESET, 0.0, 0, 0, again_edge,
                   $sformatf("raised again for edge %0d after the first lowering", again_edge));
      end
    end
    $display("%s: %0d runs, %0d failures",
             group_names[RAISED_AGAIN], group_runs[RAISED_AGAIN], group_failures[RAISED_AGAIN]);

    // S4
    for (int offset = SERVE_FIRST_NS; offset <= SERVE_LAST_NS; offset++) begin
      foreach (SERVE_HOLDS[index]) begin
        for (int loader = LOADER_A; loader <= LOADER_C; loader++) begin
          run_update(RESET_SERVING, loader, FROM_REQUEST, real'(offset), SERVE_HOLDS[index], 1, 0,
                     $sformatf("rst_n %0d ns after R+2, held %0d clk edges", offset, SERVE_HOLDS[index]));
        end
      end
    end
    $display("%s: %0d runs, %0d failures, ring_done rose from loads before the reset in %0d runs",
             group_names[RESET_SERVING], group_runs[RESET_SERVING], group_failures[RESET_SERVING],
             early_done);

    // Read-back of the whole ring, the loaders' last bytes included
    group_runs[READBACK]++;
    begin
      int wrong;
      wrong = 0;
      @(negedge ring_clk);
      for (int position = 0; position < RING_BYTES; position++) begin
        ring_shift = 1'b1;
        ring_din   = next_byte;
        next_byte  = next_byte + 1;
        @(posedge ring_clk);
        model_shift(ring_din);
        @(negedge ring_clk);
        if (ring_dout !== ring_model[RING_BYTES - 1]) begin
          if (wrong < 4) begin
            $display("read-back byte %0d: ring_dout %h, %h expected", position, ring_dout,
                     ring_model[RING_BYTES - 1]);
          end
          wrong++;
        end
      end
      ring_shift = 1'b0;
      if (wrong > 0) begin
        report_failure(READBACK, "whole ring", $sformatf("%0d of %0d bytes differ from the model",
                                                          wrong, RING_BYTES));
      end
    end
    $display("%s: %0d bytes, %0d failures", group_names[READBACK], RING_BYTES, group_failures[READBACK]);

    begin
      int failures;
      failures = 0;
      foreach (group_failures[group]) begin
        failures += group_failures[group];
      end
      if (failures == 0) begin
        $display("HANDSHAKE PASS");
      end else begin
        $display("HANDSHAKE FAIL");
      end
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(RUN_LIMIT_NS);
    $error("watchdog");
    $display("HANDSHAKE FAIL");
    $finish;
  end

endmodule
