diff --git a/model/srs_model.sv b/model/srs_model.sv
index a614cf8..bb931a5 100644
--- a/model/srs_model.sv
+++ b/model/srs_model.sv
@@ -16,6 +16,7 @@ class srs_model;
 
   local int lanes;
   local cfg_t config_now;
+  local logic [1:0] rank_limit;
 
   // Ingest
   local bit in_ue;
@@ -27,6 +28,7 @@ class srs_model;
   // Pairing and responses
   local srs_ue complete_ues [$];
   local req_t requests [$];
+  local int request_limits [$];
   local rsp_t responses [$];
 
   // Capacity store of the last completed search
@@ -46,6 +48,7 @@ class srs_model;
   function new(int lanes);
     this.lanes = lanes;
     config_now = CONFIG_DEFAULT;
+    rank_limit = RANK_LIMIT_DEFAULT;
     core_reset();
   endfunction
 
@@ -57,6 +60,7 @@ class srs_model;
     beat_count = 0;
     complete_ues.delete();
     requests.delete();
+    request_limits.delete();
     responses.delete();
     cap_valid = 0;
     last_search_tag = '0;
@@ -75,6 +79,7 @@ class srs_model;
 
   function void ring_reset();
     config_now = CONFIG_DEFAULT;
+    rank_limit = RANK_LIMIT_DEFAULT;
   endfunction
 
   // The pass of a UE uses the configuration current when the UE completes. A change made while a complete UE still
@@ -87,6 +92,12 @@ class srs_model;
     return config_now;
   endfunction
 
+  // RANK_LIMIT as the core holds it once its pull is done. A core reset leaves it alone: the core is back at 3
+  // only until its pull completes, which is long before it can have a UE to search.
+  function void set_rank_limit(logic [1:0] limit);
+    rank_limit = limit;
+  endfunction
+
   // Channel ingest
 
   local function void count_framing_error();
@@ -185,8 +196,11 @@ class srs_model;
 
   // Scheduler port
 
-  function void request(req_t req);
+  // A limit of -1 takes the one set when the model evaluates the request. The testbench gives the limit itself
+  // where the block evaluates the request later than the model does, as behind a search in progress.
+  function void request(req_t req, int limit = -1);
     requests.push_back(req);
+    request_limits.push_back(limit);
     serve();
   endfunction
 
@@ -229,21 +243,23 @@ class srs_model;
   // Serve requests in order until the head must wait for a UE
   local function void serve();
     req_t req;
+    logic [1:0] limit;
     srs_ue ue;
     logic [7:0] distance;
 
     while (requests.size() > 0) begin
       req = requests[0];
+      limit = request_limits[0] < 0 ? rank_limit : 2'(request_limits[0]);
 
       if (req.op == OP_RANK_OVERRIDE) begin
-        rank_override(req);
-        void'(requests.pop_front());
+        rank_override(req, limit);
+        pop_request();
         continue;
       end
 
       if (req.coherence == 2'd3 || req.subset == 2'd3) begin
         respond(req.tag, STATUS_ERROR, 0, 0, 1, '0);
-        void'(requests.pop_front());
+        pop_request();
         continue;
       end
 
@@ -254,25 +270,30 @@ class srs_model;
 
       if (distance == 8'd0) begin
         if (int'(req.num_res) + 1 == ue.resources)
-          search(req, ue);
+          search(req, ue, limit);
         else begin
           respond(req.tag, STATUS_ERROR, 0, 0, 1, '0);
           count_pairing_error();
         end
         release_head_ue();
-        void'(requests.pop_front());
+        pop_request();
       end else if (distance < 8'd128) begin
         count_pairing_error();
         release_head_ue();
       end else begin
         respond(req.tag, STATUS_ERROR, 0, 0, 1, '0);
-        void'(requests.pop_front());
+        pop_request();
       end
     end
   endfunction
 
+  local function void pop_request();
+    void'(requests.pop_front());
+    void'(request_limits.pop_front());
+  endfunction
+
   // Search over resource, rank and TPMI; a tie keeps the earlier job
-  local function void search(req_t req, srs_ue ue);
+  local function void search(req_t req, srs_ue ue, logic [1:0] limit);
     precoder_t p;
     logic [19:0] capacity;
     bit found;
@@ -292,7 +313,7 @@ class srs_model;
     for (int r = 0; r < ue.resources; r++) begin
       for (int rank = 1; rank <= 4; rank++) begin
         for (int tpmi = 0; tpmi < codebook_size(req.four_port[r], rank); tpmi++) begin
-          if (!job_allowed(req.four_port[r], rank, tpmi, req.max_rank, req.coherence, req.subset))
+          if (!job_allowed(req.four_port[r], rank, tpmi, req.max_rank, req.coherence, req.subset, limit))
             continue;
           p = codebook(req.four_port[r], rank, tpmi);
           capacity = job_capacity(ue.entries[r], p.v, int'(p.scale), rank);
@@ -313,7 +334,7 @@ class srs_model;
     respond(req.tag, STATUS_OK, best_sri, best_tpmi, best_rank, best_capacity);
   endfunction
 
-  local function void rank_override(req_t req);
+  local function void rank_override(req_t req, logic [1:0] limit);
     int rank;
     bit found;
     int best_sri;
@@ -326,6 +347,12 @@ class srs_model;
       return;
     end
 
+    // Above the limit nothing is scanned, whatever the last search stored
+    if (req.rank > limit) begin
+      respond(req.tag, STATUS_NO_CANDIDATE, 0, 0, 1, '0);
+      return;
+    end
+
     rank = int'(req.rank) + 1;
     found = 0;
     best_sri = 0;
@@ -370,7 +397,7 @@ class srs_model;
   function logic [31:0] read_reg(logic [7:0] addr);
     case (addr)
       REG_CAPABILITY: return 32'(lanes[3:0]);
-      REG_CONFIG: return {23'd0, config_now.align_en, config_now.ki, config_now.kp};
+      REG_CONFIG: return {21'd0, rank_limit, config_now.align_en, config_now.ki, config_now.kp};
       REG_STATUS: return {28'd0, cap_valid, 1'b0, complete_ues.size() > 0, 1'b0};
       REG_UE_COUNT: return {16'd0, ue_count};
       REG_ERROR_COUNT: return {8'd0, request_errors, pairing_errors, framing_errors};
diff --git a/model/srs_model_pkg.sv b/model/srs_model_pkg.sv
index 5f97bc0..4d12117 100644
--- a/model/srs_model_pkg.sv
+++ b/model/srs_model_pkg.sv
@@ -14,6 +14,9 @@ package srs_model_pkg;
 
   localparam cfg_t CONFIG_DEFAULT = '{kp: 4'd2, ki: 4'd5, align_en: 1'b1};
 
+  // CONFIG[10:9], new in release 1.1. It is kept apart from cfg_t, which is what the pass reads.
+  localparam logic [1:0] RANK_LIMIT_DEFAULT = 2'd3;
+
   typedef struct packed {
     logic       op;
     logic [7:0] tag;
@@ -762,11 +765,12 @@ package srs_model_pkg;
   // Allowed set and capacity words
 
   function automatic bit job_allowed(bit four_port, int rank, int tpmi, logic [1:0] max_rank,
-                                     logic [1:0] coherence, logic [1:0] subset);
+                                     logic [1:0] coherence, logic [1:0] subset,
+                                     logic [1:0] rank_limit = RANK_LIMIT_DEFAULT);
     /*verilator no_inline_task*/
     int limit;
     precoder_t p;
-    if (rank > int'(max_rank) + 1)
+    if (rank > int'(max_rank) + 1 || rank > int'(rank_limit) + 1)
       return 0;
     if (tpmi >= codebook_size(four_port, rank))
       return 0;
diff --git a/tb/sunshiner_srs_tb.sv b/tb/sunshiner_srs_tb.sv
index 845d804..110f600 100644
--- a/tb/sunshiner_srs_tb.sv
+++ b/tb/sunshiner_srs_tb.sv
@@ -7,7 +7,7 @@ module sunshiner_srs_tb;
   import srs_model_pkg::*;
   import srs_tb_pkg::*;
 
-  localparam logic [8:0] CONFIG_AT_RESET = 9'h152;
+  localparam logic [10:0] CONFIG_AT_RESET = 11'h752;
   localparam int MOST_ERRORS = 8;
 
   // Reset edges fall half a picosecond off the clock grid, so that no synchronizer samples a reset on its edge.
@@ -113,8 +113,17 @@ module sunshiner_srs_tb;
   real ring_period = 4.0;
   real ring_phase = 1.313;
   real watchdog_us = 200.0;
+  bit seed_given = 1'b0;
   bit run_started = 1'b0;
 
+  // A folded run goes through its parts one after another, each from a fresh start
+  string part_name = "";
+  string part_label = "";
+  string failed_parts = "";
+  int part_errors = 0;
+  real part_origin = 0.0;
+  int part_turn = 0;
+
   srs_model model = null;
   bench_random rng = null;
   bench_random junk = null;
@@ -125,19 +134,39 @@ module sunshiner_srs_tb;
   //--------------------------------------------------------------------------------------------------------------------
   // Verdict
 
+  function automatic void close_part();
+    if (errors > part_errors) begin
+      $display("part %s: %0d mismatches", part_name, errors - part_errors);
+      failed_parts = {failed_parts, ", part ", part_name};
+    end else begin
+      $display("part %s passed", part_name);
+    end
+    part_errors = errors;
+  endfunction
+
+  // Every check can end the run, and the bench build inlines this into each of them, so it stays short. A part
+  // that ends the run early is named in its mismatch lines.
   function automatic void finish_bench();
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
-      $display("BENCH FAIL: %0d mismatches in run %s", errors, test_name);
+      $display("BENCH FAIL: %0d mismatches in run %s%s", errors, test_name, failed_parts);
       $error("run %s failed", test_name);
     end
     $finish;
   endfunction
 
+  // The end of a run, or of one part of a folded run
+  function automatic void end_turn();
+    if (part_name == "") begin
+      finish_bench();
+    end
+    part_turn = 0;
+  endfunction
+
   function automatic void fail(string message);
     errors++;
-    $display("BENCH MISMATCH at %0.3f ns: %s", $realtime, message);
+    $display("BENCH MISMATCH%s at %0.3f ns: %s", part_label, $realtime, message);
     if (errors >= MOST_ERRORS) begin
       finish_bench();
     end
@@ -342,6 +371,7 @@ module sunshiner_srs_tb;
     int gap;
     int check;
     rsp_t expect_rsp;
+    int rank_limit;
   } request_item_t;
 
   request_item_t request_queue [$];
@@ -394,7 +424,7 @@ module sunshiner_srs_tb;
     if (offer && sch_req_ready === 1'b1 && core_checks) begin
       case (core_window())
         WINDOW_OPEN: begin
-          model.request(req);
+          model.request(req, request_queue[0].rank_limit);
           response_check.push_back(request_queue[0].check);
           response_expect.push_back(request_queue[0].expect_rsp);
           accept_cycle.push_back(core_cycle + 1);
@@ -743,10 +773,16 @@ module sunshiner_srs_tb;
     return cfg;
   endfunction
 
-  // Only between UEs: the core pulls the copy within a few ring cycles, and a pass takes it per resource
-  task automatic write_config(logic [8:0] value, logic [22:0] spare = '0);
-    ring_write(REG_CONFIG, {spare, value});
-    model.set_config(config_of(value));
+  function automatic void model_config(logic [10:0] value);
+    model.set_config(config_of(value[8:0]));
+    model.set_rank_limit(value[10:9]);
+  endfunction
+
+  // Only between UEs and with no request waiting: the core pulls the copy within a few ring cycles, a pass takes it
+  // per resource and the sequencer at each request
+  task automatic write_config(logic [8:0] value, logic [20:0] spare = '0, logic [1:0] rank_limit = RANK_LIMIT_DEFAULT);
+    ring_write(REG_CONFIG, {spare, rank_limit, value});
+    model_config({rank_limit, value});
     ring_cycles(40);
   endtask
 
@@ -845,9 +881,16 @@ module sunshiner_srs_tb;
     item.gap = gap;
     item.check = check;
     item.expect_rsp = expect_rsp;
+    item.rank_limit = -1;
     request_queue.push_back(item);
   endfunction
 
+  // A request that the block evaluates later than the model, under the RANK_LIMIT given here
+  function automatic void queue_limited_request(req_t req, logic [1:0] rank_limit, int gap = 0);
+    queue_checked_request(req, CHECK_MODEL, '0, gap);
+    request_queue[$].rank_limit = int'(rank_limit);
+  endfunction
+
   // A plain check of one response, beside the model's
   function automatic void expect_status(int index, logic [1:0] status, string what);
     if (index >= response_log.size()) begin
@@ -925,6 +968,107 @@ module sunshiner_srs_tb;
     end
   endtask
 
+  // Both resets again before the next part of a folded run. They are held until the two clocks are back at their
+  // phase of time zero, so that the part sees the same edges as it does alone. The memories keep their contents.
+  task automatic restart_bench();
+    longint core_units;
+    longint ring_units;
+    longint divisor;
+    longint remainder;
+    longint step;
+    longint pattern;
+    longint now;
+    real moment;
+
+    #(RESET_SKEW);
+    core_rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    core_checks = 1'b0;
+    core_reset_taken = 1'b0;
+    ring_checks = 1'b0;
+    ring_reset_taken = 1'b0;
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+    scan_in = '0;
+
+    // Periods in steps of the time precision, to which the clock processes round their half periods
+    core_units = 2 * longint'(core_period / 2.0 * 1.0e4);
+    ring_units = 2 * longint'(ring_period / 2.0 * 1.0e4);
+    divisor = core_units;
+    remainder = ring_units;
+    while (remainder != 0) begin
+      step = divisor % remainder;
+      divisor = remainder;
+      remainder = step;
+    end
+    pattern = core_units / divisor * ring_units;
+
+    // With a ring period off the grid the pattern is too long to wait for, and only the core clock's phase is kept
+    if (pattern > 20000000) begin
+      pattern = core_units;
+    end
+    // Taken through a variable, since the bench build rounds $realtime to whole nanoseconds inside an expression
+    moment = $realtime;
+    now = longint'(moment * 1.0e4);
+    #(real'((now / pattern + 1) * pattern - now) * 1.0e-4);
+
+    // Bench state as at time zero
+    core_cycle = 0;
+    ring_cycle = 0;
+    beat_queue.delete();
+    beats_taken = 0;
+    ues_completed = 0;
+    first_beat_cycle.delete();
+    last_beat_cycle.delete();
+    frame_active = 1'b0;
+    frame_beats = 0;
+    ready_expect_now = -1;
+    ready_expect_next = -1;
+    request_queue.delete();
+    requests_taken = 0;
+    accept_cycle.delete();
+    response_log.delete();
+    response_cycle.delete();
+    response_check.delete();
+    response_expect.delete();
+    ring_queue.delete();
+    ring_sequence = 0;
+    ring_done = -1;
+    ring_data_of.delete();
+    ring_dropped_of.delete();
+    resets_running = 0;
+    lanes = 0;
+    next_tag = '0;
+  endtask
+
+  // Random streams and model of a part, seeded as for the run alone. The core clock falls at the origin of a
+  // restarted part, and the bench draws junk at that edge, so the junk stream starts a quarter period later.
+  longint junk_seed = 0;
+  event junk_restart;
+
+  initial begin
+    forever begin
+      @(junk_restart);
+      #(core_period / 4.0);
+      junk = new(junk_seed);
+    end
+  end
+
+  task automatic start_part(string name, string run, int part_seed);
+    if (part_name != "") begin
+      close_part();
+      restart_bench();
+    end
+    part_name = name;
+    part_label = {" in part ", name};
+    part_origin = $realtime;
+    seed = part_seed;
+    rng = new(name_hash(run) ^ longint'(seed));
+    model = new(0);
+    junk_seed = name_hash(run) + longint'(seed) + 1;
+    -> junk_restart;
+  endtask
+
   // Small UEs for runs about framing and pairing: one two-port resource, answered by a short search
   function automatic ue_stimulus small_ue();
     return make_ue(1, 4'h0, CHANNEL_RANDOM, 256, 2048);
@@ -1016,9 +1160,9 @@ module sunshiner_srs_tb;
         setting = 9'(rng.range(0, 511));
         setting[8] = batch == 1;
         if (seed % 2 == 0 && batch == 2) begin
-          setting = CONFIG_AT_RESET & 9'h0FF;
+          setting = CONFIG_AT_RESET[8:0] & 9'h0FF;
         end
-        write_config(setting, 23'(rng.word()));
+        write_config(setting, 21'(rng.word()));
       end
 
       for (int j = 0; j < 3; j++) begin
@@ -1134,7 +1278,7 @@ module sunshiner_srs_tb;
 
     // Overrides queued right behind their search, on identical two-port resources, which tie exactly only without
     // alignment
-    write_config(CONFIG_AT_RESET & 9'h0FF);
+    write_config(CONFIG_AT_RESET[8:0] & 9'h0FF);
     d = make_ue(2, 4'b0000, CHANNEL_RANDOM, 256, 1024);
     d.copy_resource(0, 1);
     queue_request(search_request(d.tag, 2, 4'b0000, 4, 2, 2));
@@ -1769,7 +1913,7 @@ module sunshiner_srs_tb;
       what = $sformatf("after reset %0d of kind %0d in a configuration pull", k, kind);
       setting = settings[k % 4];
       @(posedge ring_clk);
-      serial = ring_push(packet(2'd1, ring_id, REG_CONFIG, {23'(rng.word()), setting}));
+      serial = ring_push(packet(2'd1, ring_id, REG_CONFIG, {21'(rng.word()), RANK_LIMIT_DEFAULT, setting}));
       model.set_config(config_of(setting));
 
       // The write reaches the node one ring cycle after it is queued; the reset follows it by k steps
@@ -1914,7 +2058,7 @@ module sunshiner_srs_tb;
 
   // Random packets. This node's reads are checked, those of the snapshot only with the block at rest, when the
   // flood may also write CONFIG.
-  function automatic logic [8:0] ring_flood(int count, bit at_rest, logic [8:0] setting);
+  function automatic logic [10:0] ring_flood(int count, bit at_rest, logic [10:0] setting);
     logic [1:0] command;
     logic [5:0] node;
     logic [7:0] address;
@@ -1938,7 +2082,7 @@ module sunshiner_srs_tb;
       void'(ring_push(packet(command, node, address, data), gap,
                       at_rest || address < REG_STATUS || address >= 8'd12, expected));
       if (node == ring_id && command == 2'd1 && address == REG_CONFIG) begin
-        setting = data[8:0];
+        setting = data[10:0];
       end
     end
     return setting;
@@ -1948,18 +2092,18 @@ module sunshiner_srs_tb;
     logic [31:0] values [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFF_FEAC, 32'h0000_0155};
     logic [7:0] read_only [14] = '{8'h00, 8'h02, 8'h03, 8'h04, 8'h05, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h06, 8'h07, 8'h0C,
                                    8'h3F, 8'hFF};
-    logic [8:0] setting;
+    logic [10:0] setting;
     ue_stimulus ue;
 
     bench_start();
     next_tag = 8'(rng.range(0, 255));
     check_registers("after reset");
 
-    // CONFIG write and read-back; bits above 8 read 0
+    // CONFIG write and read-back; bits above 10 read 0
     foreach (values[k]) begin
       ring_write(REG_CONFIG, values[k]);
-      expect_register(REG_CONFIG, values[k] & 32'h1FF, "after a write");
-      model.set_config(config_of(values[k][8:0]));
+      expect_register(REG_CONFIG, values[k] & 32'h7FF, "after a write");
+      model_config(values[k][10:0]);
     end
 
     // Writes to read-only and unknown registers are acknowledged and change nothing
@@ -1969,9 +2113,9 @@ module sunshiner_srs_tb;
     check_registers("after writes to read-only registers");
 
     // A flood of packets for this node and others, responses and acknowledges among them
-    setting = ring_flood(400, 1'b1, values[3][8:0]);
+    setting = ring_flood(400, 1'b1, values[3][10:0]);
     ring_wait(ring_sequence - 1);
-    model.set_config(config_of(setting));
+    model_config(setting);
     ring_cycles(40);
     check_registers("after the flood");
 
@@ -1981,7 +2125,7 @@ module sunshiner_srs_tb;
     queue_request(search_request(ue.tag, 2, 4'h3, 2, 1, 1));
     queue_ue(ue);
     while (response_log.size() == 0) begin
-      void'(ring_flood(20, 1'b0, 9'h0D6));
+      void'(ring_flood(20, 1'b0, {RANK_LIMIT_DEFAULT, 9'h0D6}));
       ring_wait(ring_sequence - 1);
       if (core_cycle > 200000) begin
         stop("the search under ring traffic never answered");
@@ -2043,7 +2187,7 @@ module sunshiner_srs_tb;
 
     foreach (settings[n]) begin
       what = $sformatf("with CONFIG %03h", settings[n]);
-      write_config(settings[n], 23'(rng.word()));
+      write_config(settings[n], 21'(rng.word()));
       u = make_ue(4, 4'hF, CHANNEL_RANDOM, 256, 2048);
 
       // Groups 3 and 4 keep random channels, group 3 with full-scale reference samples, so that both need the
@@ -2084,6 +2228,440 @@ module sunshiner_srs_tb;
     check_registers("after the alignment corners");
   endtask
 
+  //--------------------------------------------------------------------------------------------------------------------
+  // Rank limit: shared steps of the runs below
+
+  // Full-rank channels at a high SNR, on which a search always chooses the highest rank that it may
+  function automatic ue_stimulus rich_ue(int resources, logic [3:0] four_port);
+    return make_ue(resources, four_port, CHANNEL_RANDOM, 1, 4);
+  endfunction
+
+  function automatic int top_rank(bit four_port, int max_rank, logic [1:0] rank_limit);
+    int rank;
+    rank = max_rank < int'(rank_limit) + 1 ? max_rank : int'(rank_limit) + 1;
+    return !four_port && rank > 2 ? 2 : rank;
+  endfunction
+
+  function automatic void expect_rank(int index, int rank, string what);
+    if (index >= response_log.size()) begin
+      fail($sformatf("%s: response %0d never came", what, index));
+    end else if (response_log[index].status !== STATUS_OK || int'(response_log[index].rank) + 1 != rank) begin
+      fail($sformatf("%s: response %0d is %s, expected rank %0d", what, index, show_response(response_log[index]),
+                     rank));
+    end
+  endfunction
+
+  // A write of RANK_LIMIT alone, the loop settings kept at their defaults, while requests may be waiting. The model
+  // takes the new limit only for requests that it evaluates after this.
+  task automatic write_rank_limit(logic [1:0] rank_limit);
+    ring_write(REG_CONFIG, {21'(rng.word()), rank_limit, CONFIG_AT_RESET[8:0]});
+    model.set_rank_limit(rank_limit);
+  endtask
+
+  // Overrides at ranks 1 to 4 of one search, judged under the limit given
+  function automatic void queue_overrides(logic [7:0] tag, logic [1:0] rank_limit);
+    for (int rank = 1; rank <= 4; rank++) begin
+      queue_limited_request(override_request(tag, rank), rank_limit);
+    end
+  endfunction
+
+  function automatic void expect_overrides(int first, int allowed, string what);
+    for (int rank = 1; rank <= 4; rank++) begin
+      expect_status(first + rank - 1, rank <= allowed ? STATUS_OK : STATUS_NO_CANDIDATE,
+                    $sformatf("%s, override at rank %0d", what, rank));
+    end
+  endfunction
+
+  //--------------------------------------------------------------------------------------------------------------------
+  // Run limit_sweep: every RANK_LIMIT against every sch_req_max_rank, on a four-port and on a two-port resource
+
+  task automatic run_limit_sweep();
+    ue_stimulus ue [4];
+    logic [3:0] four_port;
+    int first;
+    int allowed;
+    string what;
+
+    bench_start();
+    next_tag = 8'(rng.range(0, 255));
+
+    for (int ports = 0; ports < 2; ports++) begin
+      four_port = ports == 0 ? 4'h1 : 4'h0;
+      for (int limit = 0; limit < 4; limit++) begin
+        write_config(CONFIG_AT_RESET[8:0], 21'(rng.word()), 2'(limit));
+        expect_register(REG_CONFIG, {21'd0, 2'(limit), CONFIG_AT_RESET[8:0]}, "after a write of RANK_LIMIT");
+
+        // Four searches in a stream, each followed by its overrides
+        first = response_log.size();
+        for (int max_rank = 1; max_rank <= 4; max_rank++) begin
+          ue[max_rank - 1] = rich_ue(1, four_port);
+          queue_request(search_request(ue[max_rank - 1].tag, 1, four_port, max_rank, 2, 2));
+          for (int rank = 1; rank <= 4; rank++) begin
+            queue_request(override_request(ue[max_rank - 1].tag, rank));
+          end
+          queue_ue(ue[max_rank - 1]);
+        end
+        wait_responses(first + 20);
+
+        for (int max_rank = 1; max_rank <= 4; max_rank++) begin
+          what = $sformatf("%0d ports, RANK_LIMIT %0d, max rank %0d", ports == 0 ? 4 : 2, limit, max_rank);
+          allowed = top_rank(four_port[0], max_rank, 2'(limit));
+          expect_rank(first + 5 * (max_rank - 1), allowed, what);
+          expect_overrides(first + 5 * (max_rank - 1) + 1, allowed, what);
+        end
+      end
+    end
+
+    expect_quiet(200);
+    check_registers("after the rank limit sweep");
+  endtask
+
+  //--------------------------------------------------------------------------------------------------------------------
+  // Run limit_change: the limit lowered and raised between searches, and written in the middle of one
+
+  task automatic run_limit_change();
+    ue_stimulus a;
+    ue_stimulus b;
+    int first;
+    logic [1:0] old_limits [2] = '{2'd3, 2'd0};
+    logic [1:0] new_limits [2] = '{2'd0, 2'd2};
+    string what;
+
+    bench_start();
+    next_tag = 8'(rng.range(0, 255));
+
+    // Between searches, with the block at rest
+    foreach (new_limits[k]) begin
+      first = response_log.size();
+      write_config(CONFIG_AT_RESET[8:0], 21'(rng.word()), old_limits[k]);
+      a = rich_ue(1, 4'h1);
+      queue_ue(a);
+      queue_request(search_request(a.tag, 1, 4'h1, 4, 2, 2));
+      wait_responses(first + 1);
+      write_config(CONFIG_AT_RESET[8:0], 21'(rng.word()), new_limits[k]);
+      b = rich_ue(1, 4'h1);
+      queue_ue(b);
+      queue_request(search_request(b.tag, 1, 4'h1, 4, 2, 2));
+      wait_responses(first + 2);
+      what = $sformatf("RANK_LIMIT %0d to %0d between searches", old_limits[k], new_limits[k]);
+      expect_rank(first, old_limits[k] + 1, what);
+      expect_rank(first + 1, new_limits[k] + 1, what);
+    end
+
+    // In the middle of a search: the next search is queued and its UE complete when the write comes, and the
+    // search in progress keeps the set that it was evaluated with
+    foreach (new_limits[k]) begin
+      first = response_log.size();
+      what = $sformatf("RANK_LIMIT %0d to %0d during a search", old_limits[k], new_limits[k]);
+      write_config(CONFIG_AT_RESET[8:0], 21'(rng.word()), old_limits[k]);
+      a = rich_ue(3, 4'h7);
+      b = rich_ue(1, 4'h1);
+      queue_limited_request(search_request(a.tag, 3, 4'h7, 4, 2, 2), old_limits[k]);
+      queue_limited_request(search_request(b.tag, 1, 4'h1, 4, 2, 2), new_limits[k]);
+      queue_overrides(b.tag, new_limits[k]);
+      queue_ue(a);
+      queue_ue(b);
+      wait_beats();
+      wait_search_busy();
+      write_rank_limit(new_limits[k]);
+      ring_cycles(40);
+      if (response_log.size() != first) begin
+        stop($sformatf("stimulus: the search ended before the write meant for its middle, %s", what));
+      end
+      wait_responses(first + 6);
+      expect_rank(first, top_rank(1'b1, 4, old_limits[k]), what);
+      expect_rank(first + 1, top_rank(1'b1, 4, new_limits[k]), what);
+      expect_overrides(first + 2, new_limits[k] + 1, what);
+    end
+
+    expect_quiet(200);
+    check_registers("after the limit changes");
+  endtask
+
+  //--------------------------------------------------------------------------------------------------------------------
+  // Run limit_stream: a stream of searches whose max rank and limit alternate. Each search's allowed set must be its
+  // own, whatever the set of the search before it.
+
+  task automatic run_limit_stream();
+    int max_ranks [8] = '{4, 1, 4, 1, 3, 4, 2, 4};
+    logic [1:0] limits [8] = '{2'd3, 2'd3, 2'd1, 2'd3, 2'd2, 2'd0, 2'd3, 2'd3};
+    ue_stimulus ue;
+    int first;
+    int beats_before;
+
+    bench_start();
+    next_tag = 8'(rng.range(0, 255));
+    first = response_log.size();
+    beats_before = beats_taken;
+    foreach (max_ranks[k]) begin
+      ue = rich_ue(1, 4'h1);
+      queue_limited_request(search_request(ue.tag, 1, 4'h1, max_ranks[k], 2, 2), limits[k]);
+      queue_ue(ue);
+    end
+
+    // Search k + 1 is evaluated when search k ends, so the limit that it takes is written in the middle of search k,
+    // once the UE of search k + 1 is complete. The first two share a limit, because the first search waits for its
+    // UE and its evaluation cannot be seen.
+    for (int k = 1; k < 7; k++) begin
+      wait_responses(first + k);
+      if (limits[k + 1] != limits[k]) begin
+        wait_beats_taken(beats_before + 256 * (k + 2));
+        write_rank_limit(limits[k + 1]);
+        ring_cycles(40);
+        if (response_log.size() != first + k) begin
+          stop($sformatf("stimulus: search %0d of the stream ended before the limit for search %0d was in", k, k + 1));
+        end
+      end
+    end
+    wait_responses(first + 8);
+    foreach (max_ranks[k]) begin
+      expect_rank(first + k, top_rank(1'b1, max_ranks[k], limits[k]),
+                  $sformatf("search %0d of the stream, max rank %0d, RANK_LIMIT %0d", k, max_ranks[k], limits[k]));
+    end
+
+    expect_quiet(200);
+    check_registers("after the stream of limits");
+  endtask
+
+  //--------------------------------------------------------------------------------------------------------------------
+  // Run limit_override: overrides after the limit has been lowered below the rank of words already stored
+
+  task automatic run_limit_override();
+    ue_stimulus a;
+    ue_stimulus b;
+    int first;
+    int base;
+    string what;
+
+    bench_start();
+    next_tag = 8'(rng.range(0, 255));
+
+    // A search at limit 3 stores valid words of every rank
+    first = response_log.size();
+    a = rich_ue(2, 4'h3);
+    queue_ue(a);
+    queue_request(search_request(a.tag, 2, 4'h3, 4, 2, 2));
+    queue_overrides(a.tag, 2'd3);
+    wait_responses(first + 5);
+    expect_rank(first, 4, "the search at RANK_LIMIT 3");
+    expect_overrides(first + 1, 4, "after a search at RANK_LIMIT 3");
+
+    // Above the limit no candidate; at or below it the same answers as before. Raised again, the stored words
+    // come back.
+    for (int limit = 2; limit >= 0; limit--) begin
+      write_config(CONFIG_AT_RESET[8:0], 21'(rng.word()), 2'(limit));
+      what = $sformatf("RANK_LIMIT lowered to %0d after the search", limit);
+      base = response_log.size();
+      queue_overrides(a.tag, 2'(limit));
+      wait_responses(base + 4);
+      expect_overrides(base, limit + 1, what);
+      for (int rank = 1; rank <= limit + 1; rank++) begin
+        if (response_log[base + rank - 1] !== response_log[first + rank]) begin
+          fail($sformatf("%s: the override at rank %0d changed", what, rank));
+        end
+      end
+    end
+    write_config(CONFIG_AT_RESET[8:0], 21'(rng.word()), 2'd3);
+    base = response_log.size();
+    queue_overrides(a.tag, 2'd3);
+    wait_responses(base + 4);
+    for (int rank = 1; rank <= 4; rank++) begin
+      if (response_log[base + rank - 1] !== response_log[first + rank]) begin
+        fail($sformatf("RANK_LIMIT raised to 3 again: the override at rank %0d differs from before", rank));
+      end
+    end
+
+    // Overrides queued behind their search, highest rank first, with the limit lowered in the middle of the search:
+    // the search keeps its set, and the overrides are judged against the new limit
+    first = response_log.size();
+    b = rich_ue(3, 4'h7);
+    queue_ue(b);
+    queue_limited_request(search_request(b.tag, 3, 4'h7, 4, 2, 2), 2'd3);
+    for (int rank = 4; rank >= 1; rank--) begin
+      queue_limited_request(override_request(b.tag, rank), 2'd1);
+    end
+    wait_beats();
+    wait_search_busy();
+    write_rank_limit(2'd1);
+    ring_cycles(40);
+    if (response_log.size() != first) begin
+      stop("stimulus: the search ended before the write meant for its middle");
+    end
+    wait_responses(first + 5);
+    expect_rank(first, 4, "a search with RANK_LIMIT lowered to 1 in its middle");
+    for (int rank = 4; rank >= 1; rank--) begin
+      expect_status(first + 5 - rank, rank <= 2 ? STATUS_OK : STATUS_NO_CANDIDATE,
+                    $sformatf("an override at rank %0d behind a search with RANK_LIMIT lowered in its middle", rank));
+    end
+
+    // A two-port search and its rank 2 override at limits 1 and 0
+    first = response_log.size();
+    write_config(CONFIG_AT_RESET[8:0], 21'(rng.word()), 2'd1);
+    a = rich_ue(1, 4'h0);
+    queue_ue(a);
+    queue_request(search_request(a.tag, 1, 4'h0, 4, 2, 2));
+    queue_request(override_request(a.tag, 2));
+    wait_responses(first + 2);
+    write_config(CONFIG_AT_RESET[8:0], 21'(rng.word()), 2'd0);
+    queue_request(override_request(a.tag, 2));
+    queue_request(override_request(a.tag, 1));
+    wait_responses(first + 4);
+    expect_rank(first, 2, "a two-port search at RANK_LIMIT 1");
+    expect_status(first + 1, STATUS_OK, "a two-port override at rank 2, RANK_LIMIT 1");
+    expect_status(first + 2, STATUS_NO_CANDIDATE, "a two-port override at rank 2, RANK_LIMIT 0");
+    expect_status(first + 3, STATUS_OK, "a two-port override at rank 1, RANK_LIMIT 0");
+
+    expect_quiet(200);
+    check_registers("after the overrides under a lowered limit");
+  endtask
+
+  //--------------------------------------------------------------------------------------------------------------------
+  // Run limit_config: CONFIG read-back with RANK_LIMIT, and the value after a ring reset
+
+  task automatic run_limit_config();
+    logic [31:0] values [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0200, 32'h0000_0400, 32'hAAAA_A8A5,
+                                32'h5555_5752};
+    ue_stimulus ue;
+    int serial;
+    int first;
+    logic [31:0] value;
+
+    bench_start();
+    next_tag = 8'(rng.range(0, 255));
+    expect_register(REG_CONFIG, 32'h752, "after the first ring reset");
+    check_registers("after reset");
+
+    // A read right behind each write returns the new value
+    foreach (values[k]) begin
+      void'(ring_push(packet(2'd1, ring_id, REG_CONFIG, values[k])));
+      serial = ring_push(packet(2'd0, ring_id, REG_CONFIG, rng.word()), 0, 1'b1, values[k] & 32'h7FF);
+      ring_wait(serial);
+      model_config(values[k][10:0]);
+    end
+    for (int limit = 0; limit < 4; limit++) begin
+      value = (rng.word() & 32'hFFFF_F9FF) | {21'd0, 2'(limit), 9'd0};
+      ring_write(REG_CONFIG, value);
+      expect_register(REG_CONFIG, value & 32'h7FF, "after a write of RANK_LIMIT");
+      model_config(value[10:0]);
+    end
+    check_registers("after the writes");
+
+    // A ring reset with RANK_LIMIT at 0: CONFIG reads its defaults and the core pulls a limit of 3
+    write_config(CONFIG_AT_RESET[8:0], 21'(rng.word()), 2'd0);
+    expect_register(REG_CONFIG, 32'h152, "with RANK_LIMIT 0");
+    pulse_reset(RESET_RING);
+    ring_cycles(6);
+    expect_register(REG_CONFIG, 32'h752, "after a ring reset");
+    ring_cycles(40);
+    first = response_log.size();
+    ue = rich_ue(1, 4'h1);
+    queue_ue(ue);
+    queue_request(search_request(ue.tag, 1, 4'h1, 4, 2, 2));
+    wait_responses(first + 1);
+    expect_rank(first, 4, "a search after a ring reset from RANK_LIMIT 0");
+
+    expect_quiet(200);
+    check_registers("after a ring reset");
+  endtask
+
+  //--------------------------------------------------------------------------------------------------------------------
+  // Run limit_resets: each reset alone and both in mid-traffic with RANK_LIMIT away from its default, and a ring read
+  // and a request offered across each release
+
+  // Reads of CONFIG on every ring cycle; those that a ring reset does not drop are checked. Reads in the first three
+  // ring cycles of a ring reset may still pass with the old value, so a reset must be that far in when they start.
+  task automatic config_reads(int count, logic [31:0] expected, string what);
+    int last;
+    for (int k = 0; k < count; k++) begin
+      last = ring_push(packet(2'd0, ring_id, REG_CONFIG, rng.word()), 0, 1'b1, expected);
+    end
+    ring_wait(last);
+    if (ring_dropped_of[last]) begin
+      fail($sformatf("the last read of CONFIG was dropped, %s", what));
+    end
+  endtask
+
+  task automatic run_limit_resets();
+    ue_stimulus u;
+    ue_stimulus g;
+    int first;
+
+    bench_start();
+    next_tag = 8'(rng.range(0, 255));
+
+    // Core reset during a search at limit 1: the ring keeps the limit and the core pulls it again. The override
+    // offered across the release finds no search.
+    write_config(CONFIG_AT_RESET[8:0], 21'(rng.word()), 2'd1);
+    first = response_log.size();
+    u = rich_ue(2, 4'h3);
+    queue_ue(u);
+    queue_request(search_request(u.tag, 2, 4'h3, 4, 2, 2));
+    wait_beats();
+    wait_search_busy();
+    core_cycles(200);
+    if (response_log.size() != first) begin
+      stop("stimulus: the search ended before the core reset meant for its middle");
+    end
+    start_reset(RESET_CORE);
+    core_cycles(10);
+    queue_request(override_request(u.tag, 1));
+    g = rich_ue(1, 4'h1);
+    queue_ue(g);
+    queue_request(search_request(g.tag, 1, 4'h1, 4, 2, 2));
+    config_reads(16, {21'd0, 2'd1, CONFIG_AT_RESET[8:0]}, "across a core reset");
+    wait_resets();
+    wait_responses(first + 2);
+    expect_status(first, STATUS_ERROR, "an override right after a core reset");
+    expect_rank(first + 1, 2, "the first search after a core reset at RANK_LIMIT 1");
+    check_registers("after a core reset at RANK_LIMIT 1");
+
+    // Ring reset during a search at limit 1, with the next search queued: the search in progress keeps its set,
+    // CONFIG reads its defaults from the first read after the release, and the next search takes the 3 pulled
+    first = response_log.size();
+    u = rich_ue(3, 4'h7);
+    g = rich_ue(1, 4'h1);
+    queue_limited_request(search_request(u.tag, 3, 4'h7, 4, 2, 2), 2'd1);
+    queue_limited_request(search_request(g.tag, 1, 4'h1, 4, 2, 2), 2'd3);
+    queue_ue(u);
+    queue_ue(g);
+    wait_beats();
+    wait_search_busy();
+    start_reset(RESET_RING);
+    ring_cycles(4);
+    config_reads(16, 32'(CONFIG_AT_RESET), "across a ring reset");
+    wait_resets();
+    ring_cycles(40);
+    if (response_log.size() != first) begin
+      stop("stimulus: the search ended before the ring reset's pull");
+    end
+    wait_responses(first + 2);
+    expect_rank(first, 2, "a search at RANK_LIMIT 1 through a ring reset");
+    expect_rank(first + 1, 4, "the search after a ring reset");
+    check_registers("after a ring reset at RANK_LIMIT 1");
+
+    // Both resets during an ingest at limit 2, with its request taken: the next UE is searched at 3
+    write_config(CONFIG_AT_RESET[8:0], 21'(rng.word()), 2'd2);
+    first = response_log.size();
+    u = rich_ue(2, 4'h3);
+    queue_request(search_request(u.tag, 2, 4'h3, 4, 2, 2));
+    queue_ue(u);
+    wait_requests();
+    wait_beats_taken(beats_taken + 200);
+    start_reset(RESET_BOTH);
+    core_cycles(10);
+    g = rich_ue(1, 4'h1);
+    queue_ue(g);
+    queue_request(search_request(g.tag, 1, 4'h1, 4, 2, 2));
+    ring_cycles(2);
+    config_reads(16, 32'(CONFIG_AT_RESET), "across both resets");
+    wait_resets();
+    wait_responses(first + 1);
+    expect_rank(first, 4, "the first search after both resets at RANK_LIMIT 2");
+
+    expect_quiet(200);
+    check_registers("after both resets at RANK_LIMIT 2");
+  endtask
+
   //--------------------------------------------------------------------------------------------------------------------
   // Run selection, clocks and watchdog
 
@@ -2101,7 +2679,7 @@ module sunshiner_srs_tb;
     // stay off until then
     $assertoff;
     void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
+    seed_given = $value$plusargs("seed=%d", seed);
     void'($value$plusargs("steps=%d", steps));
     void'($value$plusargs("period_ns=%f", core_period));
 
@@ -2143,15 +2721,18 @@ module sunshiner_srs_tb;
           #(ring_period / 2.0);
         end
       end
-      begin
-        #(watchdog_us * 1000.0);
-        stop($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
+      forever begin
+        #(1000.0);
+        if ($realtime - part_origin > watchdog_us * 1000.0) begin
+          stop($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
+        end
       end
     join_none
 
     case (test_name)
       "workload", "mix", "override", "malformed", "noise", "back_to_back", "resets", "reset_sweep", "reset_start",
-      "ring", "align": run_started = 1'b1;
+      "ring", "align", "rank_limit", "limit_sweep", "limit_change", "limit_stream", "limit_override",
+      "limit_config", "limit_resets": run_started = 1'b1;
       default: stop($sformatf("no run is named %s", test_name));
     endcase
   end
@@ -2168,9 +2749,16 @@ module sunshiner_srs_tb;
 
   initial begin
     wait (run_started);
-    if (test_name == "mix") begin
+    if (test_name == "mix" && seed_given) begin
       run_mix();
       finish_bench();
+    end else if (test_name == "mix") begin
+      for (int mix_seed = 1; mix_seed <= 2; mix_seed++) begin
+        start_part($sformatf("seed %0d", mix_seed), "mix", mix_seed);
+        run_mix();
+      end
+      close_part();
+      finish_bench();
     end
   end
 
@@ -2246,4 +2834,78 @@ module sunshiner_srs_tb;
     end
   end
 
+  // The six rank limit runs in one. Each part keeps its own process, and the run hands it the turn.
+  localparam int TURN_LIMIT_SWEEP = 1;
+  localparam int TURN_LIMIT_CHANGE = 2;
+  localparam int TURN_LIMIT_STREAM = 3;
+  localparam int TURN_LIMIT_OVERRIDE = 4;
+  localparam int TURN_LIMIT_CONFIG = 5;
+  localparam int TURN_LIMIT_RESETS = 6;
+
+  task automatic hand_part(string name, int turn);
+    start_part(name, name, seed);
+    part_turn = turn;
+    wait (part_turn == 0);
+  endtask
+
+  initial begin
+    wait (run_started);
+    case (test_name)
+      "rank_limit": begin
+        hand_part("limit_sweep", TURN_LIMIT_SWEEP);
+        hand_part("limit_change", TURN_LIMIT_CHANGE);
+        hand_part("limit_stream", TURN_LIMIT_STREAM);
+        hand_part("limit_override", TURN_LIMIT_OVERRIDE);
+        hand_part("limit_config", TURN_LIMIT_CONFIG);
+        hand_part("limit_resets", TURN_LIMIT_RESETS);
+        close_part();
+        finish_bench();
+      end
+      "limit_sweep": part_turn = TURN_LIMIT_SWEEP;
+      "limit_change": part_turn = TURN_LIMIT_CHANGE;
+      "limit_stream": part_turn = TURN_LIMIT_STREAM;
+      "limit_override": part_turn = TURN_LIMIT_OVERRIDE;
+      "limit_config": part_turn = TURN_LIMIT_CONFIG;
+      "limit_resets": part_turn = TURN_LIMIT_RESETS;
+      default: begin
+      end
+    endcase
+  end
+
+  initial begin
+    wait (part_turn == TURN_LIMIT_SWEEP);
+    run_limit_sweep();
+    end_turn();
+  end
+
+  initial begin
+    wait (part_turn == TURN_LIMIT_CHANGE);
+    run_limit_change();
+    end_turn();
+  end
+
+  initial begin
+    wait (part_turn == TURN_LIMIT_STREAM);
+    run_limit_stream();
+    end_turn();
+  end
+
+  initial begin
+    wait (part_turn == TURN_LIMIT_OVERRIDE);
+    run_limit_override();
+    end_turn();
+  end
+
+  initial begin
+    wait (part_turn == TURN_LIMIT_CONFIG);
+    run_limit_config();
+    end_turn();
+  end
+
+  initial begin
+    wait (part_turn == TURN_LIMIT_RESETS);
+    run_limit_resets();
+    end_turn();
+  end
+
 endmodule
diff --git a/tests/bench.mk b/tests/bench.mk
index d0de416..bc34920 100644
--- a/tests/bench.mk
+++ b/tests/bench.mk
@@ -24,10 +24,9 @@ BENCH_SOURCES := $(BENCH_RTL) -f tb/bench.f
 
 # Runs and their plusargs; Verilator's seed comes first, as sign-off's bench check gives it, and the period of
 # core_clk is added last
-BENCH_RUNS := workload mix1 mix2 override malformed noise back_to_back resets reset_sweep reset_start ring align
+BENCH_RUNS := workload mix override malformed noise back_to_back resets reset_sweep reset_start ring align rank_limit
 bench_args_workload := +test=workload
-bench_args_mix1 := +test=mix +seed=1
-bench_args_mix2 := +test=mix +seed=2
+bench_args_mix := +test=mix
 bench_args_override := +test=override
 bench_args_malformed := +test=malformed
 bench_args_noise := +test=noise
@@ -37,6 +36,7 @@ bench_args_reset_sweep := +test=reset_sweep
 bench_args_reset_start := +test=reset_start
 bench_args_ring := +test=ring
 bench_args_align := +test=align
+bench_args_rank_limit := +test=rank_limit
 
 # The run from a random start state: every register and memory starts at random
 BENCH_RANDOM_START := reset_start
diff --git a/tests/model/model_selftest.sv b/tests/model/model_selftest.sv
index 1dd0293..11846a2 100644
--- a/tests/model/model_selftest.sv
+++ b/tests/model/model_selftest.sv
@@ -586,7 +586,7 @@ module model_selftest;
     model = new(6);
 
     check(model.read_reg(REG_CAPABILITY) == 32'd6, "CAPABILITY");
-    check(model.read_reg(REG_CONFIG) == 32'h152, "CONFIG default");
+    check(model.read_reg(REG_CONFIG) == 32'h752, "CONFIG default");
     check(model.read_reg(REG_STATUS) == 32'd0, "STATUS after reset");
 
     // Override before any search
@@ -699,11 +699,11 @@ module model_selftest;
     model.core_reset();
     check(model.read_reg(REG_STATUS) == 32'd0, "STATUS after core reset");
     check(model.read_reg(REG_ERROR_COUNT) == 32'd0, "ERROR_COUNT after core reset");
-    check(model.read_reg(REG_CONFIG) == 32'h063, "CONFIG kept by a core reset");
+    check(model.read_reg(REG_CONFIG) == 32'h663, "CONFIG kept by a core reset");
     model.request(override_request(8'd4, 1));
     expect_response(model, 8'd4, STATUS_ERROR, "override after core reset");
     model.ring_reset();
-    check(model.read_reg(REG_CONFIG) == 32'h152, "CONFIG after ring reset");
+    check(model.read_reg(REG_CONFIG) == 32'h752, "CONFIG after ring reset");
   endfunction
 
   function automatic void test_framing();
diff --git a/tests/unit/ctrl_tb.sv b/tests/unit/ctrl_tb.sv
index 5c0007b..0e29e21 100644
--- a/tests/unit/ctrl_tb.sv
+++ b/tests/unit/ctrl_tb.sv
@@ -166,6 +166,7 @@ module ctrl_tb;
     .req_coherence  (req_coherence),
     .req_subset     (req_subset),
     .req_rank       (req_rank),
+    .rank_limit     (2'd3),
     .rsp_valid      (rsp_valid),
     .rsp_tag        (rsp_tag),
     .rsp_status     (rsp_status),
diff --git a/tests/unit/ring_tb.sv b/tests/unit/ring_tb.sv
index 497d73a..f736948 100644
--- a/tests/unit/ring_tb.sv
+++ b/tests/unit/ring_tb.sv
@@ -63,6 +63,7 @@ module ring_tb;
   logic [3:0]  cfg_kp;
   logic [3:0]  cfg_ki;
   logic        cfg_align_en;
+  logic [1:0]  cfg_rank_limit;
   logic [3:0]  status_flags = '0;
   logic [15:0] ue_count = '0;
   logic [23:0] error_count = '0;
@@ -83,6 +84,7 @@ module ring_tb;
     .cfg_kp         (cfg_kp),
     .cfg_ki         (cfg_ki),
     .cfg_align_en   (cfg_align_en),
+    .cfg_rank_limit (cfg_rank_limit),
     .status_flags   (status_flags),
     .ue_count       (ue_count),
     .error_count    (error_count),
@@ -99,10 +101,10 @@ module ring_tb;
   endfunction
 
   // Reference of the ring side
-  localparam logic [8:0] CONFIG_DEFAULT = {1'b1, 4'd5, 4'd2};
+  localparam logic [10:0] CONFIG_DEFAULT = {2'd3, 1'b1, 4'd5, 4'd2};
 
-  logic [8:0]  ref_config = CONFIG_DEFAULT;
-  bit          config_seen [logic [8:0]];
+  logic [10:0] ref_config = CONFIG_DEFAULT;
+  bit          config_seen [logic [10:0]];
   bit          status_stable = 0;
   bit          core_held = 0;
 
@@ -201,7 +203,7 @@ module ring_tb;
       taken.check_value = 1;
       case (address)
         8'h00: taken.value = 32'(LANES) ^ 32'(bad_capability);
-        8'h01: taken.value = {23'd0, ref_config};
+        8'h01: taken.value = {21'd0, ref_config};
         8'h02: begin
           if (core_held) begin
             taken.value = 32'd1;
@@ -223,7 +225,7 @@ module ring_tb;
       if (!ring_rst_n) begin
         ref_config = CONFIG_DEFAULT;
       end else if (node == NODE && command == 2'd1 && address == 8'h01) begin
-        ref_config = payload[8:0];
+        ref_config = payload[10:0];
         config_seen[ref_config] = 1;
       end
     end else if (!ring_rst_n) begin
@@ -248,9 +250,13 @@ module ring_tb;
   end
 
   // The core's configuration copy only ever holds a value that CONFIG held
+  logic [10:0] core_config;
+
+  assign core_config = {cfg_rank_limit, cfg_align_en, cfg_ki, cfg_kp};
+
   always @(posedge core_clk) begin
-    if (core_rst_n === 1'b1 && !config_seen.exists({cfg_align_en, cfg_ki, cfg_kp})) begin
-      fail($sformatf("configuration copy %03h was never written", {cfg_align_en, cfg_ki, cfg_kp}));
+    if (core_rst_n === 1'b1 && !config_seen.exists(core_config)) begin
+      fail($sformatf("configuration copy %03h was never written", core_config));
     end
   end
 
@@ -258,7 +264,7 @@ module ring_tb;
     repeat (n) @(posedge ring_clk);
   endtask
 
-  task automatic write_config(logic [8:0] value);
+  task automatic write_config(logic [10:0] value);
     send_queue.push_back(packet(2'd1, NODE, 8'h01, {$urandom, value}));
   endtask
 
@@ -275,9 +281,8 @@ module ring_tb;
       @(posedge ring_clk);
     end
     ring_cycles(60);
-    if ({cfg_align_en, cfg_ki, cfg_kp} !== ref_config) begin
-      fail($sformatf("%s: configuration copy %03h, CONFIG %03h", where, {cfg_align_en, cfg_ki, cfg_kp},
-                     ref_config));
+    if (core_config !== ref_config) begin
+      fail($sformatf("%s: configuration copy %03h, CONFIG %03h", where, core_config, ref_config));
     end
     status_stable = 1;
     read_all();
@@ -331,7 +336,7 @@ module ring_tb;
   task automatic test_registers();
     settle_and_check("after reset");
     for (int n = 0; n < 20; n++) begin
-      write_config(9'($urandom));
+      write_config(11'($urandom));
       read_all();
       ring_cycles($urandom_range(30));
     end
@@ -348,10 +353,10 @@ module ring_tb;
 
   task automatic test_config();
     for (int n = 0; n < 30; n++) begin
-      write_config(9'($urandom));
+      write_config(11'($urandom));
       ring_cycles($urandom_range(40));
       if ($urandom_range(3) == 0) begin
-        write_config(9'($urandom));
+        write_config(11'($urandom));
       end
     end
     settle_and_check("after configuration writes");
@@ -368,10 +373,10 @@ module ring_tb;
 
   // Each reset alone and both, at the minimum length, started at every ring cycle of a configuration pull
   task automatic test_resets();
-    logic [8:0] value;
+    logic [10:0] value;
     for (int offset = 0; offset < 24; offset++) begin
       for (int which = 0; which < 3; which++) begin
-        value = 9'($urandom);
+        value = 11'($urandom);
         write_config(value);
         ring_cycles(offset);
         new_status();
