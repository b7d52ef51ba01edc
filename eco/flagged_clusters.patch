diff --git a/model/README.rst b/model/README.rst
index 4b13160..1c6c5e1 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -60,13 +60,18 @@ Function                   Section    Content
 ``tile_list``              6.3, 6.4   the K best clusters of a tile by ET, then position 24φ + η
 ``merge``                  7.1        the best eight of the tile lists
 ``sums``                   7.2        ΣET, Ex and Ey with floor and saturation
-``pack_result``            8          the four 64-bit result words
+``pack_result``            8          the four 64-bit result words, valid bits low where flagged
 ``tables_to_ring``         12.1       table set to 304 ring bytes, position 303 first
 ``ring_to_tables``         12.1       ring bytes back to a table set, unused bits ignored
 ``pack_words``             3          crossing to 13 input words of 420 bits
 ``run_crossing``           3 to 8     every unit above in order, with all intermediate values
 =========================  =========  =====================================================
 
+A crossing with the input error flag reports no cluster. Each of its slots
+keeps the ET, η and φ of the cluster that it would have held, with the valid
+bit (bit 23) low, so such a slot is not zero. Word 0 and every crossing
+without the flag are not affected.
+
 The two passes of a crossing use the same table set, so the model takes one
 table set for a whole crossing. The crossing count in result word 0 is an
 argument. The table set that the count selects (section 4.1) is not modelled,
@@ -125,8 +130,9 @@ random        20         1           random crossings in five styles with random
 workload      220        1           sustained run
 update        60         3           table update during traffic, and the mixed tables that a
                                      core reset leaves when it drops a second load
-errors        16         1           E1, E2 and E3 alone and together, a missing word 5, and
-                                     ``in_first`` at edges 0, 13 and 26
+errors        18         1           E1, E2 and E3 alone and together, a missing word 5,
+                                     ``in_first`` at edges 0, 13 and 26, and one crossing with
+                                     eight clusters, clean and with E3
 resets        41         2           core and ring resets in mid-traffic, with a partly
                                      shifted ring
 thresholds    25         4           seeds at and one above each tile's threshold on every
diff --git a/model/ctp_model.py b/model/ctp_model.py
index b8f60bf..c08c812 100644
--- a/model/ctp_model.py
+++ b/model/ctp_model.py
@@ -309,11 +309,11 @@ def sums(row_totals, tables):
 # -----------------------------------------------------------------------------
 # Result words
 # -----------------------------------------------------------------------------
-def pack_cluster(cluster):
+def pack_cluster(cluster, valid=True):
     # ET, ring, row, valid
     if cluster is None:
         return 0
-    return cluster.et | (cluster.eta << 13) | (cluster.phi << 18) | (1 << 23)
+    return cluster.et | (cluster.eta << 13) | (cluster.phi << 18) | (int(valid) << 23)
 
 
 def pack_result(sum_et, ex, ey, error_flag, count, clusters):
@@ -329,11 +329,12 @@ def pack_result(sum_et, ex, ey, error_flag, count, clusters):
     first |= int(bool(error_flag)) << 52
     first |= (count % COUNT_MODULO) << 53
 
-    # Words 1 to 3
+    # Words 1 to 3. A flagged crossing keeps its clusters' fields with the
+    # valid bit low, so its slots are not zero.
     slots = list(clusters) + [None] * (RESULT_CLUSTERS - len(clusters))
     packed = 0
     for slot, cluster in enumerate(slots):
-        packed |= pack_cluster(cluster) << (24 * slot)
+        packed |= pack_cluster(cluster, not error_flag) << (24 * slot)
 
     mask = (1 << 64) - 1
     return [first, packed & mask, (packed >> 64) & mask, (packed >> 128) & mask]
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 213e16f..1f829bd 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -851,7 +851,8 @@ def errors_case():
         "Random crossings with the input errors E1 (in_valid low on words 1 to 12, taken as zero,",
         "towers and halo), E2 (in_first with word k) and E3 (an extra word in the idle slot).",
         "Each zeroed word carries towers that change the result, among them halo towers that",
-        "suppress a seed in the next word. One calibrated table set.",
+        "suppress a seed in the next word. A flagged crossing reports its clusters with the valid",
+        "bit low. One calibrated table set.",
     ])
     case.add_tables(realistic_tables(rng), f"calibrated tables from seed {SEED_ERRORS}")
 
@@ -914,6 +915,22 @@ def errors_case():
                                           "at edge 0: no result")
     case.add(random_crossing(rng, "typical"), "source crossing at edge 26, one edge after the idle slot: "
                                               "no error")
+
+    # A crossing with eight clusters, clean and with E3. The testbench also
+    # flags the clean one itself around core resets and clean neighbours.
+    while True:
+        crossing = random_crossing(rng, "hot")
+        result = model.run_crossing(crossing, InputControl(), tables, 0, clusters_per_tile)
+        if len(result.clusters) == model.RESULT_CLUSTERS:
+            break
+    case.add(crossing, "eight clusters, no error")
+    case.add(crossing, "eight clusters, E3 at edge 20: every slot holds its cluster with valid low",
+             control=InputControl(extra_edge=20))
+
+    # E3 alone, with clusters to report
+    for index in (6, 7):
+        crossing, control, _, _ = case.crossings[index]
+        assert model.run_crossing(crossing, control, tables, index, clusters_per_tile).clusters
     return case
 
 
diff --git a/rtl/ctp.sv b/rtl/ctp.sv
index 32b9886..3c99426 100644
--- a/rtl/ctp.sv
+++ b/rtl/ctp.sv
@@ -229,6 +229,7 @@ module ctp
   logic [TILES-1:0]                cl_valid;
   logic [TILES-1:0][LIST_BITS-1:0] cl_data;
   logic [8*CLUSTER_BITS-1:0]       clusters;
+  logic                            held_error;
 
   ctp_merge u_merge (
     .clk          (clk),
@@ -237,6 +238,7 @@ module ctp
     .late_edge    (late_edge),
     .cl_valid     (cl_valid),
     .cl_data      (cl_data),
+    .held_error   (held_error),
     .clusters     (clusters)
   );
 
@@ -252,6 +254,7 @@ module ctp
     .sum_x        (sum_x),
     .sum_y        (sum_y),
     .clusters     (clusters),
+    .held_error   (held_error),
     .res_valid    (res_valid),
     .res_first    (res_first),
     .res_data     (res_data)
diff --git a/rtl/ctp_merge.sv b/rtl/ctp_merge.sv
index 1ac5fd9..e15f4d9 100644
--- a/rtl/ctp_merge.sv
+++ b/rtl/ctp_merge.sv
@@ -11,6 +11,7 @@ module ctp_merge
   input  logic [6:0]                                                late_edge,
   input  logic [TILES-1:0]                                          cl_valid,
   input  logic [TILES-1:0][CLUSTERS_PER_TILE*TILE_CLUSTER_BITS-1:0] cl_data,
+  input  logic                                                      held_error,
   output logic [8*CLUSTER_BITS-1:0]                                 clusters
 );
 
@@ -137,8 +138,16 @@ module ctp_merge
     .gated_clk (pick_clk)
   );
 
+  // A crossing with the input error flag reports no cluster: one gate at the
+  // shift input clears the valid bit of each winner and keeps its other
+  // fields, so that every slot of that crossing holds its cluster with the
+  // valid bit low (specification, section 8)
+  logic [CLUSTER_BITS-1:0] shift_in;
+
+  assign shift_in = {choice[CLUSTER_BITS-1] && !held_error, choice[CLUSTER_BITS-2:0]};
+
   always_ff @(posedge pick_clk) begin
-    clusters <= {choice, clusters[RESULT_CLUSTERS*CLUSTER_BITS-1:CLUSTER_BITS]};
+    clusters <= {shift_in, clusters[RESULT_CLUSTERS*CLUSTER_BITS-1:CLUSTER_BITS]};
   end
 
 endmodule
diff --git a/rtl/ctp_results.sv b/rtl/ctp_results.sv
index 765e991..5509338 100644
--- a/rtl/ctp_results.sv
+++ b/rtl/ctp_results.sv
@@ -16,6 +16,7 @@ module ctp_results
   input  logic [17:0]               sum_x,
   input  logic [17:0]               sum_y,
   input  logic [8*CLUSTER_BITS-1:0] clusters,
+  output logic                      held_error,
   output logic                      res_valid,
   output logic                      res_first,
   output logic [63:0]               res_data
@@ -66,6 +67,11 @@ module ctp_results
     summary_word <= {middle_count, middle_error, sum_y, sum_x, sum_et};
   end
 
+  // The input error flag of the crossing whose clusters the merge picks: it
+  // is loaded at edge 40 and held until the next crossing's edge 40, at least
+  // edge 65, across the picks at edges 50 to 57
+  assign held_error = summary_word[52];
+
   // ---------------------------------------------------------------------------
   // Output registers
   // ---------------------------------------------------------------------------
diff --git a/tb/ctp_tb.sv b/tb/ctp_tb.sv
index 405e26d..6cd1d95 100644
--- a/tb/ctp_tb.sv
+++ b/tb/ctp_tb.sv
@@ -14,6 +14,8 @@ module ctp_tb;
   localparam int  SLOT              = 25;
   localparam int  LATENCY           = 66;
   localparam int  RESULT_WORDS      = 4;
+  localparam int  RESULT_CLUSTERS   = 8;
+  localparam int  CLUSTER_BITS      = 24;
   localparam int  RING_BYTES        = 304;
   localparam int  COUNT_MODULO      = 2048;
   localparam int  SCAN_CHAINS       = 48;
@@ -162,6 +164,20 @@ module ctp_tb;
     return case_expect[RESULT_WORDS * (case_configs * src + cfg) + word];
   endfunction
 
+  // Valid bits of the eight slots (bit 24j+23 of words 1 to 3)
+  function automatic logic [63:0] valid_mask(input int word);
+    logic [63:0] mask;
+    int          position;
+    mask = '0;
+    for (int slot = 0; slot < RESULT_CLUSTERS; slot++) begin
+      position = CLUSTER_BITS * slot + CLUSTER_BITS - 1 - 64 * (word - 1);
+      if (word > 0 && position >= 0 && position < 64) begin
+        mask[position] = 1'b1;
+      end
+    end
+    return mask;
+  endfunction
+
   task automatic load_case(input string name);
     string folder;
     folder = {case_root, name, "/"};
@@ -182,7 +198,7 @@ module ctp_tb;
     $readmemh({folder, "ctrl.hex"},   case_ctrl);
     $readmemh({folder, "expect.hex"}, case_expect);
 
-    // Error flags against control words
+    // Error flags against control words, and no valid slot where flagged
     for (int src = 0; src < case_crossings; src++) begin
       for (int cfg = 0; cfg < case_configs; cfg++) begin
         logic [63:0] word;
@@ -191,6 +207,13 @@ module ctp_tb;
           fail($sformatf("case %s crossing %0d: error flag %b in expect.hex, %b from ctrl.hex",
                          name, src, word[52], control_flag(case_ctrl[src])));
         end
+        for (int index = 1; index < RESULT_WORDS; index++) begin
+          word = case_result(src, cfg, index);
+          if (control_flag(case_ctrl[src]) && (word & valid_mask(index)) != '0) begin
+            fail($sformatf("case %s crossing %0d: flagged in ctrl.hex, valid slot in word %0d of expect.hex (%h)",
+                           name, src, index, word));
+          end
+        end
       end
     end
 
@@ -246,6 +269,7 @@ module ctp_tb;
   bit serial_flag       [0:MAX_SERIALS-1];
   int serial_first_edge [0:MAX_SERIALS-1];
   bit serial_dropped    [0:MAX_SERIALS-1];
+  bit serial_passed     [0:MAX_SERIALS-1];
 
   // Serials in flight, oldest first
   int pending [$];
@@ -409,6 +433,8 @@ module ctp_tb;
     if (word == 0) begin
       value[63:53] = serial_count[serial][10:0];
       value[52]    = serial_flag[serial];
+    end else if (serial_flag[serial]) begin
+      value = value & ~valid_mask(word);
     end
     return value;
   endfunction
@@ -458,6 +484,7 @@ module ctp_tb;
         report_result(serial, cfg_old, "result differs");
       end else if (cfg_old >= 0) begin
         parity_seen[cfg_old][parity]++;
+        serial_passed[serial] = 1;
       end
       return;
     end
@@ -685,6 +712,12 @@ module ctp_tb;
     drive_active  = 0;
     shadow_active = 0;
     script_serial = -1;
+
+    // Scripted words of a cut crossing
+    script_src.delete();
+    script_word.delete();
+    script_valid.delete();
+    script_first.delete();
     foreach (pending[index]) begin
       serial_dropped[pending[index]] = 1;
     end
@@ -750,6 +783,7 @@ module ctp_tb;
     serial_flag[serial]       = flag;
     serial_first_edge[serial] = -1;
     serial_dropped[serial]    = 0;
+    serial_passed[serial]     = 0;
     pending.push_back(serial);
     crossing_count++;
     last_start = edge_number;
@@ -2579,6 +2613,7 @@ module ctp_tb;
     run_start(0);
     quiesce();
     errors_directed();
+    errors_no_cluster();
     send(4 * case_crossings, SLOT, SLOT + 15);
   endtask
 
@@ -2645,6 +2680,192 @@ module ctp_tb;
     $display("directed errors: serials %0d to %0d checked", first, serial_next - 1);
   endtask
 
+  // Flagged crossings report no cluster
+  localparam int          SOURCE_E2_WORD_1 = 4;
+  localparam int          SOURCE_E3_AT_13  = 6;
+  localparam int          SOURCE_E3_AT_24  = 7;
+  localparam int          SOURCE_EIGHT     = 16;
+  localparam int          SOURCE_EIGHT_E3  = 17;
+  localparam logic [31:0] CONTROL_CLEAN    = 32'h1fff;
+  localparam logic [31:0] CONTROL_E2_1     = CONTROL_CLEAN | (32'd1 << 13);
+  localparam logic [31:0] CONTROL_E3_13    = CONTROL_CLEAN | (32'd13 << 17);
+  localparam logic [31:0] CONTROL_E3_16    = CONTROL_CLEAN | (32'd16 << 17);
+
+  // One crossing slot of 25 edges from a control word
+  task automatic script_crossing(input int src, input logic [31:0] control);
+    for (int offset = 0; offset < SLOT; offset++) begin
+      if (offset < WORDS) begin
+        script_src.push_back(src);
+        script_word.push_back(offset);
+        script_valid.push_back(control[offset]);
+        script_first.push_back(offset == 0 || int'(control[16:13]) == offset);
+      end else if (int'(control[21:17]) == offset) begin
+        script_src.push_back(src);
+        script_word.push_back(0);
+        script_valid.push_back(1'b1);
+        script_first.push_back(1'b0);
+      end else begin
+        script_idle(1);
+      end
+    end
+  endtask
+
+  task automatic script_wait();
+    while (script_src.size() > 0) begin
+      @(negedge clk);
+    end
+    drain(200);
+  endtask
+
+  function automatic logic [191:0] expected_slots(input int serial);
+    return {expected_word(serial, 0, 3), expected_word(serial, 0, 2), expected_word(serial, 0, 1)};
+  endfunction
+
+  // A step's crossing, whose words the monitor compares in full
+  function automatic void check_step(input string step, input int serial, input bit flag, input int clusters = 1);
+    logic [191:0] slots;
+    int           filled;
+    int           valid;
+
+    if (serial < 0 || serial >= serial_next) begin
+      fail($sformatf("%s: crossing not started", step));
+      return;
+    end
+    slots  = expected_slots(serial);
+    filled = 0;
+    valid  = 0;
+    for (int slot = 0; slot < RESULT_CLUSTERS; slot++) begin
+      filled += int'(slots[CLUSTER_BITS*slot +: CLUSTER_BITS] != '0);
+      valid  += int'(slots[CLUSTER_BITS*slot + CLUSTER_BITS - 1]);
+    end
+
+    if (serial_flag[serial] != flag) begin
+      fail($sformatf("%s: serial %0d taken with flag %b, %b intended", step, serial, serial_flag[serial], flag));
+    end else if (filled < clusters) begin
+      fail($sformatf("%s: case %s crossing %0d has %0d clusters, at least %0d needed", step, case_name,
+                     serial_src[serial], filled, clusters));
+    end else if ((flag && valid != 0) || (!flag && valid != filled)) begin
+      fail($sformatf("%s: %0d valid slots of %0d expected with flag %b", step, valid, filled, flag));
+    end else if (serial_dropped[serial] || serial_first_edge[serial] < 0) begin
+      fail($sformatf("%s: no result of serial %0d", step, serial));
+    end else if (!serial_passed[serial]) begin
+      fail($sformatf("%s: result of serial %0d differs", step, serial));
+    end else begin
+      $display("%s: serial %0d, edge 0 at %0d, flag %b, %0d clusters, %0d valid", step, serial, serial_e0[serial],
+               flag, filled, valid);
+    end
+  endfunction
+
+  // Clean crossings 25 edges before and after a flagged one keep their valid
+  // bits, which shows a flag taken early or held into the next crossing.
+  task automatic flagged_between_clean(input int src, input logic [31:0] control, input string what);
+    int first;
+
+    quiesce();
+    first = serial_next;
+    script_crossing(SOURCE_EIGHT, CONTROL_CLEAN);
+    script_crossing(src, control);
+    script_crossing(SOURCE_EIGHT, CONTROL_CLEAN);
+    script_wait();
+
+    if (serial_next != first + 3 || serial_e0[first + 1] - serial_e0[first] != SLOT
+        || serial_e0[first + 2] - serial_e0[first + 1] != SLOT) begin
+      fail($sformatf("%s: %0d crossings, not three 25 edges apart", what, serial_next - first));
+      return;
+    end
+    check_step({what, ", clean before"}, first, 1'b0, RESULT_CLUSTERS);
+    check_step({what, ", flagged"}, first + 1, 1'b1);
+    check_step({what, ", clean after"}, first + 2, 1'b0, RESULT_CLUSTERS);
+  endtask
+
+  // Core reset inside a flagged crossing, then a clean crossing at the first
+  // accepted edge after the reset
+  task automatic reset_in_flagged(input int src, input logic [31:0] control, input int offset, input string what);
+    int flagged;
+    int after;
+
+    quiesce();
+    flagged = serial_next;
+    script_crossing(src, control);
+    while (serial_next == flagged) begin
+      @(negedge clk);
+    end
+    reset_length  = 3;
+    reset_at_edge = serial_e0[flagged] + offset;
+    while (rst_n !== 1'b0) begin
+      @(negedge clk);
+    end
+
+    after = serial_next;
+    script_crossing(SOURCE_EIGHT, CONTROL_CLEAN);
+    while (rst_n !== 1'b1) begin
+      @(negedge clk);
+    end
+    script_wait();
+
+    if (!serial_dropped[flagged]) begin
+      fail($sformatf("%s: flagged serial %0d not cut by the reset at its edge %0d", what, flagged, offset));
+    end
+    if (serial_next != after + 1 || serial_e0[after] != release_edge + 2) begin
+      fail($sformatf("%s: clean crossing not started at edge 2 after the reset", what));
+      return;
+    end
+    check_step({what, ", clean crossing at edge 2 after it"}, after, 1'b0, RESULT_CLUSTERS);
+  endtask
+
+  task automatic errors_no_cluster();
+    int          first;
+    logic [63:0] clean;
+    logic [63:0] flagged;
+
+    if (case_crossings <= SOURCE_EIGHT_E3) begin
+      fail($sformatf("case %s has no crossings with eight clusters", case_name));
+      return;
+    end
+
+    // Model's flagged crossing against its clean twin
+    for (int word = 0; word < RESULT_WORDS; word++) begin
+      clean   = case_result(SOURCE_EIGHT, 0, word);
+      flagged = case_result(SOURCE_EIGHT_E3, 0, word);
+      if (word == 0) begin
+        clean[63:52]   = '0;
+        flagged[63:52] = '0;
+      end
+      if (flagged !== (clean & ~valid_mask(word))) begin
+        fail($sformatf("case %s crossing %0d word %0d: %h, not crossing %0d's %h without valid bits", case_name,
+                       SOURCE_EIGHT_E3, word, flagged, SOURCE_EIGHT, clean));
+      end
+    end
+
+    // Eight clusters, flagged by the case and by the testbench
+    quiesce();
+    first = serial_next;
+    script_crossing(SOURCE_EIGHT_E3, case_ctrl[SOURCE_EIGHT_E3]);
+    script_crossing(SOURCE_EIGHT, CONTROL_E3_16);
+    script_crossing(SOURCE_EIGHT, CONTROL_E2_1);
+    script_wait();
+    check_step("eight clusters, E3 at edge 20 from the case", first, 1'b1, RESULT_CLUSTERS);
+    check_step("eight clusters, E3 at edge 16", first + 1, 1'b1, RESULT_CLUSTERS);
+    check_step("eight clusters, E2 on word 1", first + 2, 1'b1, RESULT_CLUSTERS);
+
+    // Flag from word 1 and from the last idle edge
+    flagged_between_clean(SOURCE_EIGHT, CONTROL_E2_1, "E2 on word 1 between clean crossings");
+    flagged_between_clean(SOURCE_E3_AT_24, case_ctrl[SOURCE_E3_AT_24], "E3 at edge 24 between clean crossings");
+
+    // E3 alone
+    quiesce();
+    first = serial_next;
+    script_crossing(SOURCE_E3_AT_13, case_ctrl[SOURCE_E3_AT_13]);
+    script_crossing(SOURCE_EIGHT, CONTROL_E3_13);
+    script_wait();
+    check_step("E3 at edge 13 alone", first, 1'b1);
+    check_step("eight clusters, E3 at edge 13 alone", first + 1, 1'b1, RESULT_CLUSTERS);
+
+    // Core resets with the flag in the schedule and in the results
+    reset_in_flagged(SOURCE_EIGHT, CONTROL_E3_13, 16, "core reset at edge 16 after E3 at edge 13");
+    reset_in_flagged(SOURCE_E2_WORD_1, case_ctrl[SOURCE_E2_WORD_1], 52, "core reset at edge 52 after E2 on word 1");
+  endtask
+
   task automatic run_early_first();
     order_random  = 1;
     early_percent = 60;
diff --git a/tests/test_model.py b/tests/test_model.py
index 5ed13e1..d706266 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -359,9 +359,15 @@ def test_sums():
 # -----------------------------------------------------------------------------
 def test_pack_result():
     clusters = [Cluster(4599, 23, 23), Cluster(1, 0, 0), Cluster(100, 5, 7)]
+    words = model.pack_result(0x1234, -1, 5, False, 2049, clusters)
+    expect(["%016X" % word for word in words],
+           ["00200017FFFF1234", "A064800001DEF1F7", "000000000000009C", "0000000000000000"], "three clusters")
+
+    # Flagged, valid bits 23, 47 and 71 low
     words = model.pack_result(0x1234, -1, 5, True, 2049, clusters)
     expect(["%016X" % word for word in words],
-           ["00300017FFFF1234", "A064800001DEF1F7", "000000000000009C", "0000000000000000"], "three clusters")
+           ["00300017FFFF1234", "A0640000015EF1F7", "000000000000001C", "0000000000000000"],
+           "three clusters, flagged")
 
     clusters = [Cluster(number + 1, number, 2 * number) for number in range(8)]
     words = model.pack_result(0, 0, 0, False, 0, clusters)
@@ -474,6 +480,48 @@ def test_run_crossing():
            ["00AFFF10000A004B", "E00880400ADD403C", "00000000000000B2", "0000000000000000"], "words")
 
 
+# -----------------------------------------------------------------------------
+# Flagged crossings
+# -----------------------------------------------------------------------------
+VALID_BITS = sum(1 << (24 * slot + 23) for slot in range(8))
+
+
+def cluster_bits(words):
+    return words[1] | (words[2] << 64) | (words[3] << 128)
+
+
+def test_flagged_crossing():
+    tables = traffic_tables(3)
+    clusters_per_tile = model.read_clusters_per_tile()
+    crossing = traffic_grids()[9]
+    clean = model.run_crossing(crossing, InputControl(), tables, 3, clusters_per_tile)
+    expect(len(clean.clusters), 8, "eight clusters without a flag")
+    expect(cluster_bits(clean.words) & VALID_BITS, VALID_BITS, "every slot valid without a flag")
+
+    # E2 and E3 change no tower, so only the flag and the valid bits differ
+    for control in (InputControl([], 1), InputControl([], 12), InputControl([], 0, 13), InputControl([], 0, 24)):
+        flagged = model.run_crossing(crossing, control, tables, 3, clusters_per_tile)
+        where = f"control {model.pack_control(control):06X}"
+        expect(flagged.words[0], clean.words[0] | (1 << 52), f"{where}: word 0")
+        expect(flagged.clusters, clean.clusters, f"{where}: clusters")
+        expect(cluster_bits(flagged.words) & VALID_BITS, 0, f"{where}: no valid bit")
+        expect(cluster_bits(flagged.words), cluster_bits(clean.words) & ~VALID_BITS, f"{where}: other fields kept")
+        for slot in range(8):
+            expect(((cluster_bits(flagged.words) >> (24 * slot)) & 0xFFFFFF) != 0, True,
+                   f"{where}: slot {slot} not zero")
+
+    # E1 zeroes a word, and what is left is reported without valid bits
+    flagged = model.run_crossing(crossing, InputControl([6]), tables, 3, clusters_per_tile)
+    expect(bool(flagged.clusters), True, "E1 on word 6: clusters left")
+    expect(cluster_bits(flagged.words) & VALID_BITS, 0, "E1 on word 6: no valid bit")
+    packed = model.pack_result(flagged.sum_et, flagged.ex, flagged.ey, False, 3, flagged.clusters)
+    expect(cluster_bits(flagged.words), cluster_bits(packed) & ~VALID_BITS, "E1 on word 6: other fields kept")
+
+    # Empty slots stay zero
+    sparse = model.run_crossing(grid_of([(5, 5, 50)]), InputControl([], 0, 20), identity_tables(1), 0, 4)
+    expect(sparse.words[1:], [(5 << 18) | (5 << 13) | 50, 0, 0], "one flagged cluster, seven zero slots")
+
+
 # -----------------------------------------------------------------------------
 # Generated cases
 # -----------------------------------------------------------------------------
@@ -532,7 +580,7 @@ def case_files(name):
 
 def test_directed_error_crossings():
     crossing_count, set_count, words, controls, results, ring = case_files("errors")
-    expect(crossing_count, 16, "errors case crossings")
+    expect(crossing_count, 18, "errors case crossings")
     tables = model.ring_to_tables(ring[:304])
     clusters_per_tile = model.read_clusters_per_tile()
 
@@ -553,6 +601,15 @@ def test_directed_error_crossings():
     expect(controls[14:16], [0x1FFF, 0x1FFF], "crossings 14 and 15 control")
     expect([(results[4 * set_count * index] >> 52) & 1 for index in (13, 14, 15)], [1, 0, 0], "flags")
 
+    # Crossings 16 and 17, one grid with eight clusters, clean and with E3
+    expect(words[13 * 16:13 * 17], words[13 * 17:13 * 18], "crossings 16 and 17 words")
+    expect(model.unpack_control(controls[17]), InputControl([], 0, 20), "crossing 17 control")
+    clean = results[4 * set_count * 16:4 * set_count * 16 + 4]
+    flagged = results[4 * set_count * 17:4 * set_count * 17 + 4]
+    expect(cluster_bits(clean) & VALID_BITS, VALID_BITS, "crossing 16 eight valid slots")
+    expect(flagged[0], (clean[0] | (1 << 52)) + (1 << 53), "crossing 17 word 0")
+    expect(cluster_bits(flagged), cluster_bits(clean) & ~VALID_BITS, "crossing 17 slots without valid bits")
+
 
 def test_resets_configurations():
     crossing_count, set_count, _, _, results, ring = case_files("resets")
