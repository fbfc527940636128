diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index cbfaf8f..01453b2 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -20,6 +20,7 @@ module ring_node #(
   output logic [3:0]  cfg_kp,
   output logic [3:0]  cfg_ki,
   output logic        cfg_align_en,
+  output logic [1:0]  cfg_rank_limit,
   input  logic [3:0]  status_flags,
   input  logic [15:0] ue_count,
   input  logic [23:0] error_count,
@@ -45,6 +46,7 @@ module ring_node #(
 
   localparam logic [3:0] KP_DEFAULT = 4'd2;
   localparam logic [3:0] KI_DEFAULT = 4'd5;
+  localparam logic [1:0] RANK_LIMIT_DEFAULT = 2'd3;
 
   // Status word as the core offers it: flags [3:1], counters, then phase and slope of resources 1 to 3
   localparam int STATUS_BITS = 3 + 16 + 24 + 16 + 96;
@@ -56,7 +58,7 @@ module ring_node #(
   logic        config_ack_sync;
   logic        config_changed;
   logic        config_changed_sync;
-  logic [8:0]  config_offer;
+  logic [10:0] config_offer;
   logic        snapshot_request;
   logic        snapshot_request_sync;
   logic        snapshot_ack;
@@ -106,16 +108,19 @@ module ring_node #(
   logic [3:0]  config_kp;
   logic [3:0]  config_ki;
   logic        config_align_en;
+  logic [1:0]  config_rank_limit;
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       config_kp <= KP_DEFAULT;
       config_ki <= KI_DEFAULT;
       config_align_en <= 1'b1;
+      config_rank_limit <= RANK_LIMIT_DEFAULT;
     end else if (config_write) begin
       config_kp <= in_payload[3:0];
       config_ki <= in_payload[7:4];
       config_align_en <= in_payload[8];
+      config_rank_limit <= in_payload[10:9];
     end
   end
 
@@ -140,7 +145,7 @@ module ring_node #(
 
   always_ff @(posedge ring_clk) begin
     if (!config_ack && config_request_sync) begin
-      config_offer <= {config_align_en, config_ki, config_kp};
+      config_offer <= {config_rank_limit, config_align_en, config_ki, config_kp};
     end
   end
 
@@ -183,7 +188,7 @@ module ring_node #(
   always_comb begin
     case (in_address)
       ADDR_CAPABILITY: read_value = {28'd0, 4'(LANES)};
-      ADDR_CONFIG: read_value = {23'd0, config_align_en, config_ki, config_kp};
+      ADDR_CONFIG: read_value = {21'd0, config_rank_limit, config_align_en, config_ki, config_kp};
       ADDR_STATUS: read_value = {28'd0, snapshot_flags & {3{core_running}}, !core_running};
       ADDR_UE_COUNT: read_value = {16'd0, snapshot_ue_count & {16{core_running}}};
       ADDR_ERROR_COUNT: read_value = {8'd0, snapshot_error_count & {24{core_running}}};
@@ -247,6 +252,7 @@ module ring_node #(
       cfg_kp <= KP_DEFAULT;
       cfg_ki <= KI_DEFAULT;
       cfg_align_en <= 1'b1;
+      cfg_rank_limit <= RANK_LIMIT_DEFAULT;
     end else if (!config_request) begin
       if (!config_ack_sync && (pull_pending || config_changed_sync)) begin
         config_request <= 1'b1;
@@ -254,7 +260,7 @@ module ring_node #(
       end
     end else if (config_ack_sync) begin
       config_request <= 1'b0;
-      {cfg_align_en, cfg_ki, cfg_kp} <= config_offer;
+      {cfg_rank_limit, cfg_align_en, cfg_ki, cfg_kp} <= config_offer;
     end
   end
 
diff --git a/rtl/search_seq.sv b/rtl/search_seq.sv
index fa3414c..bb43767 100644
--- a/rtl/search_seq.sv
+++ b/rtl/search_seq.sv
@@ -21,6 +21,7 @@ module search_seq #(
   input  logic [1:0]            req_coherence,
   input  logic [1:0]            req_subset,
   input  logic [1:0]            req_rank,
+  input  logic [1:0]            rank_limit,
 
   output logic                  rsp_valid,
   output logic [7:0]            rsp_tag,
@@ -270,6 +271,7 @@ module search_seq #(
   logic [7:0]  search_tag;
   logic [3:0]  search_four_port;
   logic [1:0]  scan_layers;
+  logic        scan_over_limit;
 
   always_ff @(posedge clk) begin
     if (act_take) begin
@@ -280,6 +282,7 @@ module search_seq #(
     if (act_scan) begin
       search_tag <= req_tag;
       scan_layers <= req_rank;
+      scan_over_limit <= req_rank > rank_limit;
     end
   end
 
@@ -299,7 +302,7 @@ module search_seq #(
   always_ff @(posedge clk) begin
     if (state == ST_EVAL) begin
       for (int b = 0; b < 16; b++) begin
-        if (b[3:2] <= req_num_res && b[1:0] <= req_max_rank) begin
+        if (b[3:2] <= req_num_res && b[1:0] <= req_max_rank && b[1:0] <= rank_limit) begin
           counts[5*b +: 5] <= cb_allowed_count(req_four_port[b[3:2]], b[1:0], request_limit);
         end else begin
           counts[5*b +: 5] <= 5'd0;
@@ -642,7 +645,7 @@ module search_seq #(
     if (!rst_n) begin
       result_valid <= 1'b0;
     end else begin
-      result_valid <= drain_take || (state == ST_SCAN && cap_rd_valid && cap_rd_data[31]);
+      result_valid <= drain_take || (state == ST_SCAN && cap_rd_valid && cap_rd_data[31] && !scan_over_limit);
     end
   end
 
diff --git a/rtl/sunshiner_srs.sv b/rtl/sunshiner_srs.sv
index 4bd984f..d4d5d81 100644
--- a/rtl/sunshiner_srs.sv
+++ b/rtl/sunshiner_srs.sv
@@ -194,6 +194,7 @@ module sunshiner_srs #(
   logic [3:0]   cfg_kp;
   logic [3:0]   cfg_ki;
   logic         cfg_align_en;
+  logic [1:0]   cfg_rank_limit;
   logic         rot_valid;
   logic         rot_last;
   logic [1:0]   rot_res;
@@ -372,6 +373,7 @@ module sunshiner_srs #(
     .req_coherence  (req_coherence),
     .req_subset     (req_subset),
     .req_rank       (req_rank),
+    .rank_limit     (cfg_rank_limit),
     .rsp_valid      (rsp_valid),
     .rsp_tag        (rsp_tag),
     .rsp_status     (rsp_status),
@@ -460,6 +462,7 @@ module sunshiner_srs #(
     .cfg_kp         (cfg_kp),
     .cfg_ki         (cfg_ki),
     .cfg_align_en   (cfg_align_en),
+    .cfg_rank_limit (cfg_rank_limit),
     .status_flags   (status_flags),
     .ue_count       (ue_count),
     .error_count    (error_count),
