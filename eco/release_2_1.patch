diff -ru a/model/tsr_model_pkg.sv b/model/tsr_model_pkg.sv
--- a/model/tsr_model_pkg.sv
+++ b/model/tsr_model_pkg.sv
@@ -277,6 +277,9 @@
       entry_t previous;
       entry_t after;
       tsr_expect x;
+      // A null packet is neither looked up nor counted (release 2.1).
+      if (pid == NULL_PID)
+        return null;
       if (way < 0 || e_channel(table_way[way][set]) >= CHANNELS) begin
         misses++;
         return null;
diff -ru a/rtl/buffer_manager.sv b/rtl/buffer_manager.sv
--- a/rtl/buffer_manager.sv
+++ b/rtl/buffer_manager.sv
@@ -11,6 +11,7 @@
   input  logic                               stage_eop,
   input  logic                               stage_abort,
   input  logic                               stage_hit,
+  input  logic                               stage_null,
   input  logic [CW-1:0]                      stage_channel,
 
   input  logic [CHANNELS-1:0][SLOT_W-1:0]    cap,
@@ -266,7 +267,7 @@
       abort_event     <= 1'b0;
     end else begin
       enqueue_event   <= linked;
-      miss_event      <= header & !stage_hit;
+      miss_event      <= header & !stage_hit & !stage_null;
       cap_event       <= header & stage_hit & !cap_pass;
       full_event      <= header & stage_hit & cap_pass & !any_free;
       abort_event     <= aborted;
diff -ru a/rtl/service_group.sv b/rtl/service_group.sv
--- a/rtl/service_group.sv
+++ b/rtl/service_group.sv
@@ -66,6 +66,7 @@
   logic [7:0]         command_set;
   logic [ENTRY_W-1:0] command_entry, command_read_entry;
   logic               stage_valid, stage_sop, stage_eop, stage_abort, stage_hit;
+  logic               stage_null;
   logic [127:0]       stage_data;
   logic [CW-1:0]      stage_channel;
 
@@ -93,6 +94,7 @@
     .stage_abort        (stage_abort),
     .stage_data         (stage_data),
     .stage_hit          (stage_hit),
+    .stage_null         (stage_null),
     .stage_channel      (stage_channel)
   );
 
@@ -117,6 +119,7 @@
     .stage_eop       (stage_eop),
     .stage_abort     (stage_abort),
     .stage_hit       (stage_hit),
+    .stage_null      (stage_null),
     .stage_channel   (stage_channel),
     .cap             (cap),
     .pick_valid      (pick_valid),
diff -ru a/rtl/table_lookup.sv b/rtl/table_lookup.sv
--- a/rtl/table_lookup.sv
+++ b/rtl/table_lookup.sv
@@ -32,6 +32,7 @@
   output logic          stage_abort,
   output logic [127:0]  stage_data,
   output logic          stage_hit,
+  output logic          stage_null,      // input PID is the null PID
   output logic [CW-1:0] stage_channel
 );
 
@@ -57,6 +58,7 @@
   logic [ENTRY_W-1:0] entry_new;
   logic               way_hit [2];
   logic               header_6;
+  logic               null_6;
 
   // SWEEP
   always_ff @(posedge clk) begin
@@ -153,6 +155,10 @@
   end
 
   // CYCLE 7: HIT REGISTERED
+  // A null packet never hits, whatever its set holds, so it takes no slot and
+  // its entry is not written back.
+  assign null_6 = data_6[84:72] == NULL_PID;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       stage_valid <= 1'b0;
@@ -165,7 +171,7 @@
       sop_7       <= sop_6;
       stage_eop   <= eop_6;
       stage_abort <= abort_6;
-      hit_7       <= header_6 & (way_hit[0] | way_hit[1]);
+      hit_7       <= header_6 & (way_hit[0] | way_hit[1]) & !null_6;
     end
   end
 
@@ -176,7 +182,8 @@
     entry_7 <= way_hit[0] ? way_data[0] : way_data[1];
   end
 
-  assign stage_sop = sop_7;
+  assign stage_sop  = sop_7;
+  assign stage_null = data_7[84:72] == NULL_PID;
 
   // CYCLE 7: CONTINUITY AND REWRITE
   logic       payload, duplicate, advance;
diff -ru a/rtl/tsr_pkg.sv b/rtl/tsr_pkg.sv
--- a/rtl/tsr_pkg.sv
+++ b/rtl/tsr_pkg.sv
@@ -10,6 +10,7 @@
   localparam int BEATS = 12;                     // 128-bit beats per packet
   localparam int WORDS = 47;                     // 32-bit egress words per packet
   localparam int SETS = 256;
+  localparam logic [12:0] NULL_PID = 13'h1FFF;  // stuffing, never looked up (release 2.1)
 
   // SCAN
   localparam int GROUP_CHAINS = 20;              // chains per service group
