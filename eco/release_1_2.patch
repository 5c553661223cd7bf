diff --git a/model/tsr_model_pkg.sv b/model/tsr_model_pkg.sv
index 3ccd76c..2ac8ec7 100644
--- a/model/tsr_model_pkg.sv
+++ b/model/tsr_model_pkg.sv
@@ -210,6 +210,14 @@ package tsr_model_pkg;
     longint t_word46_accept;
   endclass
 
+  // PCR_OFFSET WRITES
+  // The new value holds for every word 0 accepted from t_end on, and may hold from t_start on.
+  class tsr_offset_write;
+    longint value;
+    longint t_start;                             // write address accepted
+    longint t_end;                               // cycle after the write response
+  endclass
+
   // SERVICE GROUP
   class tsr_group_model;
     int group;
@@ -226,6 +234,7 @@ package tsr_model_pkg;
     int could_drop_count;
     int decision_slack = 24;                     // cycles either side of the nominal decision
     int take_slack = 24;                         // pick to word 0 offered, at most
+    tsr_offset_write offset_writes[$];           // PCR_OFFSET since the last core reset, in order
 
     function new(int index);
       group = index;
@@ -243,6 +252,7 @@ package tsr_model_pkg;
       end
       all.delete();
       waiting.delete();
+      offset_writes.delete();
       misses = 0;
       hits = 0;
       aborted_hits = 0;
@@ -388,6 +398,19 @@ package tsr_model_pkg;
       return n;
     endfunction
 
+    // Values that PCR_OFFSET may hold at a word 0 accepted at t: the settled one, then any being written.
+    function void offsets_at(longint t, ref longint values[$]);
+      longint settled = 0;
+      values.delete();
+      foreach (offset_writes[i])
+        if (offset_writes[i].t_end <= t)
+          settled = offset_writes[i].value;
+      values.push_back(settled);
+      foreach (offset_writes[i])
+        if (offset_writes[i].t_start <= t && offset_writes[i].t_end > t)
+          values.push_back(offset_writes[i].value);
+    endfunction
+
     // Forget packets that left before the oldest undecided one arrived, to keep the bounds cheap.
     function void prune(longint now);
       tsr_expect keep[$];
diff --git a/rtl/egress.sv b/rtl/egress.sv
index fb65770..641652a 100644
--- a/rtl/egress.sv
+++ b/rtl/egress.sv
@@ -5,6 +5,7 @@ module egress
   input  logic               clk,
   input  logic               rst_n,
   input  logic [31:0]        master_time,
+  input  logic [15:0]        pcr_offset,
 
   // pick from the pacer
   output logic               can_take,
@@ -114,6 +115,7 @@ module egress
     .start         (word_0_taken),
     .master_time   (master_time),
     .stamp         (head_data[127:96]),
+    .offset        (pcr_offset),
     .base_in       (head_data[47:15]),
     .extension_in  (head_data[8:0]),
     .done          (pcr_done),
diff --git a/rtl/pcr_correct.sv b/rtl/pcr_correct.sv
index d1e3e09..6ea89c8 100644
--- a/rtl/pcr_correct.sv
+++ b/rtl/pcr_correct.sv
@@ -5,6 +5,7 @@ module pcr_correct (
   input  logic        start,            // word 0 accepted
   input  logic [31:0] master_time,
   input  logic [31:0] stamp,
+  input  logic [15:0] offset,           // master-time steps after the egress link
   input  logic [32:0] base_in,          // held from start to done
   input  logic [8:0]  extension_in,
   output logic        done,
@@ -14,6 +15,7 @@ module pcr_correct (
 
   logic        residence_valid, nine_valid, split_valid;
   logic [31:0] residence;
+  logic [31:0] time_ahead;                  // count plus offset, three cycles old
   logic [35:0] nine;
   logic [8:0]  fraction;
   logic [32:0] base_plain;
@@ -31,9 +33,29 @@ module pcr_correct (
     end
   end
 
+  // OFFSET
+  // The count plus the offset is added a byte at a time over three stages, because the count's
+  // registers lie across the partition from here. The residence then takes a count three
+  // cycles old, which the tolerance on the count at word 0 acceptance covers.
+  logic [8:0]  low_sum, middle_sum;
+  logic [7:0]  low_byte, middle_offset;
+  logic [7:0]  middle_count;
+  logic [15:0] high_count, high_count_q;
+
+  always_ff @(posedge clk) begin
+    low_sum       <= {1'b0, master_time[7:0]} + {1'b0, offset[7:0]};
+    middle_count  <= master_time[15:8];
+    middle_offset <= offset[15:8];
+    high_count    <= master_time[31:16];
+    middle_sum    <= {1'b0, middle_count} + {1'b0, middle_offset} + {8'd0, low_sum[8]};
+    low_byte      <= low_sum[7:0];
+    high_count_q  <= high_count;
+    time_ahead    <= {high_count_q + {15'd0, middle_sum[8]}, middle_sum[7:0], low_byte};
+  end
+
   // 75 r / 256 is below 300, so nine bits hold it.
   always_ff @(posedge clk) begin
-    residence  <= master_time - stamp;
+    residence  <= time_ahead - stamp;
     nine       <= {1'b0, residence, 3'b000} + {4'b0000, residence};
     fraction   <= 9'((17'd75 * {7'd0, nine[9:0]}) >> 8);
     base_plain <= base_in + {7'd0, nine[35:10]};
diff --git a/rtl/ring_stop.sv b/rtl/ring_stop.sv
index d19e102..169687e 100644
--- a/rtl/ring_stop.sv
+++ b/rtl/ring_stop.sv
@@ -25,6 +25,7 @@ module ring_stop
   output logic [CHANNELS-1:0][SLOT_W-1:0]    cap,
   output logic [CHANNELS-1:0][RATE_W-1:0]    rate,
   output logic [CHANNELS-1:0][TOKEN_W-1:0]   depth,
+  output logic [15:0]                        pcr_offset,
 
   // table command, held until done
   output logic                               command_valid,
@@ -60,11 +61,12 @@ module ring_stop
   kind_t         kind_q;
   logic [CW-1:0] channel_q;
   logic          legal_q;
+  logic          offset_selected;           // PCR_OFFSET, decoded beside the older registers
 
   // DECODE
   kind_t         kind;
   logic [CW-1:0] channel;
-  logic          writable, legal;
+  logic          writable, legal, offset_here;
   logic [13:0]   channel_offset, enqueued_offset, tokens_offset;
 
   assign channel_offset  = in_q.addr - CHANNEL_BASE;
@@ -108,9 +110,11 @@ module ring_stop
 
   assign writable = kind inside {K_SCRATCH, K_INDEX, K_LOW, K_HIGH, K_COMMAND,
                                  K_CAP, K_RATE, K_DEPTH};
-  assign legal    = in_q.write ? writable && (kind != K_COMMAND || in_q.data == 32'd1
-                                              || in_q.data == 32'd2)
-                               : kind != K_NONE && kind != K_COMMAND;
+  assign offset_here = in_q.addr == 14'h003;
+  assign legal       = offset_here
+                       || (in_q.write ? writable && (kind != K_COMMAND || in_q.data == 32'd1
+                                                    || in_q.data == 32'd2)
+                                      : kind != K_NONE && kind != K_COMMAND);
 
   // FLIT HANDLING
   logic local_access, writing, table_start, table_load, respond;
@@ -139,6 +143,7 @@ module ring_stop
       kind_q         <= K_NONE;
       channel_q      <= '0;
       legal_q        <= 1'b0;
+      offset_selected <= 1'b0;
     end else begin
       case (state)
         IDLE: begin
@@ -152,6 +157,7 @@ module ring_stop
             kind_q         <= kind;
             channel_q      <= channel;
             legal_q        <= legal;
+            offset_selected <= offset_here;
           end
         end
         ACCESS: begin
@@ -166,7 +172,7 @@ module ring_stop
   end
 
   // RESPONSE
-  logic [31:0] read_value;
+  logic [31:0] read_value, read_data;
   ring_t       response;
 
   always_comb begin
@@ -180,7 +186,7 @@ module ring_stop
       response.error = held_error | !legal_q;
     end else begin
       response.group = 4'd0;
-      response.data  = (held_write || !legal_q) ? 32'd0 : read_value;
+      response.data  = (held_write || !legal_q) ? 32'd0 : read_data;
       response.done  = 1'b1;
       response.error = !legal_q;
     end
@@ -245,6 +251,22 @@ module ring_stop
       table_high <= table_load ? command_read_entry[63:32] : held_data;
   end
 
+  // PCR OFFSET
+  logic [15:0] offset_q;
+  logic        clk_offset;
+
+  clock_gate u_gate_offset  (.clk(clk), .enable((writing && offset_selected) || !rst_n),
+                             .test_enable(scan_en), .gated_clk(clk_offset));
+
+  always_ff @(posedge clk_offset) begin
+    if (!rst_n)
+      offset_q <= '0;
+    else
+      offset_q <= held_data[15:0];
+  end
+
+  assign pcr_offset = offset_q;
+
   assign command_valid = state == TABLE;
   assign command_write = held_data[0];
   assign command_way   = table_index[8];
@@ -369,6 +391,9 @@ module ring_stop
     endcase
   end
 
+  // The offset joins the read data after the register select.
+  assign read_data = offset_selected ? {16'd0, offset_q} : read_value;
+
   // ASSERTIONS
   // The checks wait for a first reset of the specified length, because the state before it is
   // arbitrary and a random start can pass a shorter pulse through the reset stages.
diff --git a/rtl/service_group.sv b/rtl/service_group.sv
index 8800043..40f1520 100644
--- a/rtl/service_group.sv
+++ b/rtl/service_group.sv
@@ -36,6 +36,7 @@ module service_group
   logic [127:0] beat_data;
   logic [7:0]   beat_hash;
   logic [31:0]  beat_time, master_time;
+  logic [15:0]  pcr_offset;
   logic         time_step;
 
   bus_capture u_bus (
@@ -189,6 +190,7 @@ module service_group
     .clk           (clk),
     .rst_n         (rst_n),
     .master_time   (master_time),
+    .pcr_offset    (pcr_offset),
     .can_take      (can_take),
     .grant_valid   (grant_valid),
     .grant_channel (grant_channel),
@@ -229,6 +231,7 @@ module service_group
     .cap                (cap),
     .rate               (rate),
     .depth              (depth),
+    .pcr_offset         (pcr_offset),
     .command_valid      (command_valid),
     .command_write      (command_write),
     .command_way        (command_way),
diff --git a/tb/README.rst b/tb/README.rst
index fddc4a9..8875a25 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -24,7 +24,8 @@ Structure
      - egress link of one group: random or stalled ready, hold rule, framing, 51-cycle limit
    * - ``model/tsr_model_pkg.sv``
      - transport packet fields, hash, table entry, continuity counter rule, PCR correction,
-       token step, and a model of each service group (table, caps, expected packets per channel)
+       token step, and a model of each service group (table, caps, ``PCR_OFFSET`` writes,
+       expected packets per channel)
 
 ``clk`` runs at ``+period_ns`` (0.9765625 ns by default) and ``aclk`` at twice that period,
 toggled in the same time step as every ``clk`` rising edge. ``mclk_sync`` is high for one cycle
@@ -56,6 +57,11 @@ The PCR is checked against every residence that the master-clock pulses within 1
 header acceptance and of word 0 acceptance allow. The ``pcr`` run places the pulses well away
 from both, so there the residence is exact.
 
+Each group model keeps the ``PCR_OFFSET`` writes since the last core reset, with the ``clk`` edges at
+which the write address and the write response were accepted. A packet whose word 0 was accepted
+after the response is checked with the new value, one accepted before the address with the old
+value, and one in between with either. A core reset sets the model's value to 0.
+
 At the end of a run the bench opens every channel, waits until egress is quiet and reads the
 counters: port counters, and in every group ``DROP_*``, ``ENQUEUED[c]`` and ``QUEUE[c]`` of the
 channels in use and ``FREE_SLOTS``. Every expected packet that was never sent must be explained
@@ -145,7 +151,11 @@ eleven tests are a run each. A run of several tests also prints ``test NAME: N c
        field control 00, counter wraps, known duplicate, with the entry read back in every group. PCR left alone when absent (field
        control 01, zero length, flag clear). Eight PCR cases with egress stalled and an exact
        residence (0, 1, 113, 114, 300 and 700 steps) including an extension sum of exactly 299
-       and 300, base wrap and extension carry.
+       and 300, base wrap and extension carry, all with ``PCR_OFFSET`` at 0. Then every group gets
+       an offset of its own (0xFFFF in group 0, 1 in group 1, and 0x0100, 0x8000, 0x00FF, 0x1234,
+       0xA5A5 and 0x7F00), read back, and three more exact cases, in which the offset carries the
+       extension over 300 and the base across 2^33. Last, 36 PCR packets leave every group while
+       ``PCR_OFFSET`` is written twelve times in steps of 1,000 (once to group 15).
    * - ``+test=pacer``
      - Token arithmetic one step at a time (``TOKENS`` read after each step in a different
        group, packets counted in every group), depth limit, a change of rate. Then, with the
@@ -159,15 +169,26 @@ eleven tests are a run each. A run of several tests also prints ``test NAME: N c
    * - ``+test=backpressure``
      - Random egress ready from 15% to 99% by group, random traffic with PCR.
    * - ``+test=core_reset +mclk_period=20``
-     - ``rst_n`` alone in mid-traffic and during a group 7 read (which must get SLVERR and
-       rdata 0). A write is held through the reset and must be accepted within four ``aclk``
-       cycles of the release. ``STATUS`` is polled against the first ingress ready, then
+     - First, two core resets while a ``PCR_OFFSET`` response is on offer and held by bready or
+       rready. A read must keep its data and a write its OKAY, and every group must read
+       ``PCR_OFFSET`` 0 after the reset. Then, with an offset of its own in every group, ``rst_n``
+       alone in mid-traffic and during a group 7 read (which must get SLVERR and rdata 0). A
+       ``PCR_OFFSET`` write to group 3 is held through the reset and must be accepted within
+       four ``aclk`` cycles of the release. ``STATUS`` is polled against the first ingress
+       ready, ``SCRATCH`` must read 0 and ``PCR_OFFSET`` 0 except in group 3, then
        ``MASTER_TIME`` is compared with the pulses since the release, the table is reloaded
        and traffic with PCR follows at once.
    * - ``+test=axi_reset``
-     - ``aresetn`` alone in mid-traffic, once during a write to group 7 and once during a read
-       of group 7. The first access after each release must be answered with its own data, the
-       write must have landed, and no stray response may appear. Traffic is checked throughout.
+     - ``aresetn`` alone in mid-traffic with an offset of its own in every group, once during a
+       write to group 7, once during a read of group 7 and once during a ``PCR_OFFSET`` write to
+       group 6 that is still on its way, its address and data accepted at the third ``aclk``
+       edge before the fall. The first
+       access after each release must be answered with its own data, both writes must have
+       landed, the other offsets must be unchanged, and no stray response may appear. Traffic is
+       checked throughout. Then ``aresetn`` falls during a write, ``rst_n`` falls inside it and
+       ends last. A ``PCR_OFFSET`` read offered before ``rst_n`` rises must be accepted within
+       four ``aclk`` cycles of the release and read 0, as must every group, and PCR traffic with
+       a broadcast offset follows.
    * - ``+test=latency``
      - Both ports present sop in one cycle: port 0 first after reset, then the port not granted
        last. Each header's latency to word 0 is measured in idle groups, must be equal in every
@@ -183,7 +204,9 @@ eleven tests are a run each. A run of several tests also prints ``test NAME: N c
        unknown offsets, read-only writes, ``TABLE_CMD`` values other than 1 and 2, blocks 9 to
        14 and group 15 reads, with no change. Address bits [1:0] ignored, broadcast writes,
        write-then-read, a write and a read accepted at one edge in every group, and the table
-       read command. bready and rready are high only 40% of the cycles in which a response is
+       read command. ``PCR_OFFSET`` is written at once to all groups, to one group through an
+       unaligned address, refused with partial strobes (one group and group 15) and written and
+       read at one edge. bready and rready are high only 40% of the cycles in which a response is
        due, except during the channel sweep.
    * - ``+test=enqueue_count``
      - ``ENQUEUED[c]`` past 4,096. One stream hits in every group, on a channel of each group's
@@ -204,12 +227,13 @@ Run length
 
 The sign-off asks that all runs together stay under 40 s of simulation, and says so in a note
 when they do not, as gate-level simulation and the mutant check repeat every run. The bench's
-``"seconds": 60`` in ``designs/*.json`` is not read by signoff. The figures below come from one
-bench check of the sign-off (``signoff run signoff/froghopper_tsr.toml --only lock,design,bench
--j 3 --out build/bench``), which reported 49.6 s in total: over the 40 s, by
-the 21 s or so of ``enqueue_count``, which cannot be shorter (see its row in Runs). The same
-check of the partition took 44.3 s. Cycle counts are fixed for a seed, but the CPU time of a run
-moves by 10 to 30% with the load of the machine.
+``"seconds": 60`` in ``designs/*.json`` is not read by signoff. The cycle counts below come from
+the bench check of the partition's release 1.2 configuration (``signoff run
+signoff/service_group_eco.toml --only design,bench -j 4``), which reported 20.3 s of simulation.
+The CPU seconds come from one more pass of the program that this check built, four runs at a
+time, and add up to 24.6 s. Most of it is the 14 s of ``registers,enqueue_count``, which cannot
+be much shorter (see the ``enqueue_count`` row in Runs). Cycle counts are fixed for a seed, but
+the CPU time of a run moved by up to a factor of two with the load of the machine.
 
 .. list-table::
    :header-rows: 1
@@ -219,46 +243,47 @@ moves by 10 to 30% with the load of the machine.
      - CPU s
    * - ``workload``
      - 18,101
-     - 1.5
+     - 0.8
    * - ``random``
      - 25,671
-     - 2.6
+     - 1.2
    * - ``malformed``
      - 31,639
-     - 3.1
+     - 1.4
    * - ``buffer``
      - 23,597
-     - 2.4
+     - 1.0
    * - ``table``
      - 22,103
-     - 2.1
+     - 1.2
    * - ``pcr``
-     - 13,017
-     - 1.3
+     - 17,545
+     - 0.6
    * - ``pacer``
      - 52,469
-     - 4.1
+     - 2.1
    * - ``backpressure``
      - 27,459
-     - 2.3
+     - 1.0
    * - ``core_reset``
-     - 13,309
-     - 1.3
+     - 15,725
+     - 0.6
    * - ``axi_reset``
-     - 13,447
-     - 1.0
+     - 18,471
+     - 0.7
    * - ``latency``
      - 9,251
-     - 1.0
+     - 0.3
    * - ``registers,enqueue_count``
-     - 274,435 (65,362 and 209,072)
-     - 26.7
+     - 276,173 (67,100 and 209,072)
+     - 13.9
 
-Alone, with the program that this check built
-(``build/bench/bench/obj/bench +verilator+seed+1 +test=NAME +period_ns=0.976562``), ``registers`` took 65,363 cycles and 5.7 s, and ``enqueue_count``
-209,073 cycles and 22.3 s, of which 204,700 cycles link the 4,100 packets (49.9 cycles a
+Of the 209,072 cycles of ``enqueue_count``, 204,700 link the 4,100 packets (49.9 cycles a
 packet). The rest is the start, the table load and the drain with the end of run check.
 
+Release 1.2 lengthened four runs: ``pcr`` from 13,017 cycles, ``core_reset`` from 13,309,
+``axi_reset`` from 13,447 and ``registers`` from 65,362.
+
 What the bench does not check
 -----------------------------
 
@@ -291,6 +316,16 @@ What the bench does not check
 - ``enqueue_count`` sends ``mclk_sync`` pulses every 32 cycles, three times as often as the
   10.24 MHz master clock, so that ``RATE`` 0xFFFF refills a packet's tokens faster than egress
   sends it.
+- A ``PCR_OFFSET`` write lands in each group at its own time between its address and its
+  response, and a broadcast write in each group at a different time. The bench accepts either
+  value in that window in every group, so the cycle at which a packet takes the offset (its
+  word 0 acceptance) is not checked. In the ``pcr`` run of seed 1 only 7 packets had word 0
+  accepted inside such a window, 3 of them with the new value.
+- The exact ``PCR_OFFSET`` cases compare hand-worked results in group 0 or group 1 only. The
+  other groups' packets are checked against the model.
+- A ``PCR_OFFSET`` write accepted at the last ``aclk`` edge before ``aresetn`` falls (which may
+  land or not), and a write cut by both resets, are not aimed at. The write that is on its way
+  when both resets fall goes to ``SCRATCH`` and is not read back.
 
 Known weaknesses
 ----------------
@@ -303,6 +338,27 @@ check of the partition (``signoff run signoff/service_group.toml --only
 lock,design,bench,mutants -j 3 --out build/mutants_sg``, 7 minutes 16 s)
 caught 30 of 30 and 20 of 20.
 
+These figures are from release 1.1. No mutant check has been run with release 1.2's runs. Its
+new checks were tried on copies of release 1.2's RTL with one fault planted in each, and the
+bench failed on every one (``pcr``, ``registers``, ``core_reset`` and ``axi_reset`` run with
+seed 1):
+
+.. list-table::
+   :header-rows: 1
+
+   * - fault
+     - runs that failed
+   * - offset not added to the residence
+     - ``pcr``, ``core_reset``, ``axi_reset``
+   * - bits [15:8] of the offset dropped from the residence
+     - ``pcr``, ``core_reset``, ``axi_reset``
+   * - ``PCR_OFFSET`` not reset by ``rst_n``
+     - ``core_reset``, ``axi_reset``
+   * - ``PCR_OFFSET`` also reset by the synchronized ``aresetn``
+     - ``axi_reset``
+   * - reads of 0x000C return 0
+     - all four
+
 The survivor that the runs before ``enqueue_count`` left on bit 12 of ``ENQUEUED[c]``'s read path
 (mutant 29, the term of channel 20 in group 4, stuck at 0) is now caught: group 4 reads
 ``ENQUEUED[20]`` as 4 instead of 4,100. No run reaches the two survivors left.
diff --git a/tb/froghopper_tsr_tb.sv b/tb/froghopper_tsr_tb.sv
index 6a87479..8792e5f 100644
--- a/tb/froghopper_tsr_tb.sv
+++ b/tb/froghopper_tsr_tb.sv
@@ -329,6 +329,7 @@ module froghopper_tsr_tb;
   localparam int G_STATUS = 'h000;
   localparam int G_SCRATCH = 'h004;
   localparam int G_FREE_SLOTS = 'h008;
+  localparam int G_PCR_OFFSET = 'h00C;
   localparam int G_TABLE_INDEX = 'h010;
   localparam int G_TABLE_LO = 'h014;
   localparam int G_TABLE_HI = 'h018;
@@ -394,10 +395,14 @@ module froghopper_tsr_tb;
 
   axi_request_t axi_queue[$];
   int axi_ready_percent = 100;                   // bready and rready while a response is due
+  bit axi_hold_responses = 0;                    // bready and rready low
   int axi_issued = 0;
   int axi_completed = 0;
   logic [1:0] axi_resp_of[int];
   logic [31:0] axi_data_of[int];
+  longint axi_aw_edge_of[int];                   // clk edges of the handshakes, as the egress monitors count them
+  longint axi_w_edge_of[int];
+  longint axi_response_edge_of[int];
   int writes_open = 0;
   int reads_open = 0;
   longint last_aw_accept = -1;
@@ -428,6 +433,9 @@ module froghopper_tsr_tb;
       waited = 0;
       axi_resp_of[axi_completed] = 2'bxx;
       axi_data_of[axi_completed] = 'x;
+      axi_aw_edge_of[axi_completed] = -1;
+      axi_w_edge_of[axi_completed] = -1;
+      axi_response_edge_of[axi_completed] = -1;
       if (r.kind != AXI_READ) begin
         s_axi_awaddr = r.addr;
         s_axi_awprot = 3'(r.addr[4:2]);
@@ -444,8 +452,8 @@ module froghopper_tsr_tb;
         reads_open++;
       end
       while (!(write_answered && read_answered)) begin
-        s_axi_bready = axi_ready_percent >= 100 || $urandom_range(99) < axi_ready_percent;
-        s_axi_rready = axi_ready_percent >= 100 || $urandom_range(99) < axi_ready_percent;
+        s_axi_bready = !axi_hold_responses && (axi_ready_percent >= 100 || $urandom_range(99) < axi_ready_percent);
+        s_axi_rready = !axi_hold_responses && (axi_ready_percent >= 100 || $urandom_range(99) < axi_ready_percent);
         aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
         w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
         ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
@@ -471,15 +479,20 @@ module froghopper_tsr_tb;
           cut = 1;
           break;
         end
+        // The clk edge of a handshake is one below the cycle count seen here, after the edge.
         if (aw_fire) begin
           address_done = 1;
           last_aw_accept = acycle;
+          axi_aw_edge_of[axi_completed] = cycle - 1;
           s_axi_awvalid = 0;
         end
         if (w_fire) begin
           data_done = 1;
+          axi_w_edge_of[axi_completed] = cycle - 1;
           s_axi_wvalid = 0;
         end
+        if (b_fire || r_fire)
+          axi_response_edge_of[axi_completed] = cycle - 1;
         if (ar_fire) begin
           read_done = 1;
           last_ar_accept = acycle;
@@ -726,6 +739,8 @@ module froghopper_tsr_tb;
 
   // EGRESS SCOREBOARD
   int egress_matched = 0;
+  int pcr_offset_either = 0;                     // PCR packets whose word 0 met a PCR_OFFSET write
+  int pcr_offset_either_new = 0;
   longint last_egress = 0;
   int latency_min[GROUPS];
   bit check_latency = 0;
@@ -754,6 +769,7 @@ module froghopper_tsr_tb;
     bit matched = 0;
     ts_t expected;
     longint d_low, d_high;
+    longint offsets[$];
 
     last_egress = cycle;
     if (capture_mode) begin
@@ -800,19 +816,28 @@ module froghopper_tsr_tb;
     if (groups[g].drop_allowed(x))
       groups[g].could_drop_count++;
 
-    // content, with the PCR over the residence window
+    // content, with the PCR over the residence window and every PCR_OFFSET the group may hold
     expected = x.expected;
     if (ts_has_pcr(expected)) begin
       d_low = master_count(accept - HEADER_SLACK) - master_count(x.t_header + HEADER_SLACK);
       d_high = master_count(accept + HEADER_SLACK) - master_count(x.t_header - HEADER_SLACK);
       if (d_low < 0)
         d_low = 0;
-      for (longint d = d_low; d <= d_high && !matched; d++)
-        if (got === pcr_correct(expected, d))
-          matched = 1;
+      groups[g].offsets_at(accept, offsets);
+      foreach (offsets[k])
+        for (longint d = d_low; d <= d_high && !matched; d++)
+          if (got === pcr_correct(expected, d + offsets[k])) begin
+            matched = 1;
+            if (offsets.size() > 1) begin
+              pcr_offset_either++;
+              if (k > 0)
+                pcr_offset_either_new++;
+            end
+          end
       if (!matched)
-        fail($sformatf("eg%0d: packet %0d channel %0d PCR or content wrong for residence %0d to %0d: %s",
-                       g, id, channel, d_low, d_high, first_difference(got, pcr_correct(expected, d_low))));
+        fail($sformatf("eg%0d: packet %0d channel %0d PCR or content wrong for residence %0d to %0d and PCR_OFFSET %p: %s",
+                       g, id, channel, d_low, d_high, offsets,
+                       first_difference(got, pcr_correct(expected, d_low + offsets[offsets.size() - 1]))));
     end else if (got !== expected) begin
       fail($sformatf("eg%0d: packet %0d channel %0d content wrong: %s", g, id, channel, first_difference(got, expected)));
     end
@@ -1184,6 +1209,38 @@ module froghopper_tsr_tb;
     endtask
 
 
+    // The model takes the new value from the write address on and for certain after the response.
+    task automatic write_pcr_offset(int block, logic [31:0] value);
+      tsr_offset_write change[$];
+      int id;
+      for (int g = 0; g < GROUPS; g++)
+        if (block == BROADCAST || block == g) begin
+          tsr_offset_write w;
+          w = new();
+          w.value = value[15:0];
+          w.t_start = cycle;
+          w.t_end = 64'h7FFF_FFFF_FFFF_FFFF;
+          groups[g].offset_writes.push_back(w);
+          change.push_back(w);
+        end
+      id = axi_submit(AXI_WRITE, reg_addr(block, G_PCR_OFFSET), value, 4'hF);
+      wait (axi_completed > id);
+      if (axi_response_edge_of[id] < 0 || axi_resp_of[id] !== OKAY)
+        fail($sformatf("write of %h to PCR_OFFSET of block %0d: response %b", value, block, axi_resp_of[id]));
+      foreach (change[i]) begin
+        change[i].t_start = axi_aw_edge_of[id];
+        change[i].t_end = axi_response_edge_of[id] + 1;
+      end
+    endtask
+
+
+    task automatic expect_pcr_offsets(string step, logic [15:0] expected[GROUPS]);
+      for (int g = 0; g < GROUPS; g++)
+        read_expect(g, G_PCR_OFFSET, expected[g]);
+      note($sformatf("%s: PCR_OFFSET read back in every group", step));
+    endtask
+
+
     task automatic start_up();
       rst_n = 0;
       aresetn = 0;
@@ -1814,8 +1871,9 @@ module froghopper_tsr_tb;
     endtask
 
 
+    // The expected PCR is checked in every group, or in 'group' alone where the groups' offsets differ.
     task automatic pcr_case(int index, logic [32:0] base, logic [8:0] ext, int residence, logic [32:0] want_base,
-                            logic [8:0] want_ext);
+                            logic [8:0] want_ext, int group = -1);
       int earlier = mon_packets[0];
       ts_t p;
       for (int g = 0; g < GROUPS; g++)
@@ -1835,7 +1893,8 @@ module froghopper_tsr_tb;
         @(posedge clk);
       wait_cycles(4);
       for (int g = 0; g < GROUPS; g++)
-        if (pcr_base(last_packet_seen[g]) !== want_base || pcr_ext(last_packet_seen[g]) !== want_ext)
+        if ((group < 0 || g == group)
+            && (pcr_base(last_packet_seen[g]) !== want_base || pcr_ext(last_packet_seen[g]) !== want_ext))
           fail($sformatf("group %0d: residence %0d gave PCR %h/%0d, expected %h/%0d", g, residence,
                          pcr_base(last_packet_seen[g]), pcr_ext(last_packet_seen[g]), want_base, want_ext));
     endtask
@@ -1845,6 +1904,7 @@ module froghopper_tsr_tb;
       int s1, s2, s3;
       entry_t seen;
       ts_t p;
+      logic [15:0] offsets[GROUPS] = '{16'hFFFF, 16'h0001, 16'h0100, 16'h8000, 16'h00FF, 16'h1234, 16'hA5A5, 16'h7F00};
       start_up();
       open_pacing();
       s1 = stim.add_stream(1);
@@ -1916,8 +1976,34 @@ module froghopper_tsr_tb;
       pcr_case(s1, 33'h0_0000_1000, 9'd10, 114, 33'h0_0000_1001, 9'd10);
       pcr_case(s1, 33'h1_FFFF_FFFF, 9'd250, 300, 33'h0_0000_0002, 9'd141);
       pcr_case(s1, 33'h0_ABCD_0123, 9'd299, 700, 33'h0_ABCD_012A, 9'd44);
+
+      // a PCR_OFFSET of its own in every group, 0xFFFF in group 0 and 1 in group 1
+      foreach (offsets[g])
+        write_pcr_offset(g, {16'hDEAD, offsets[g]});
+      expect_pcr_offsets("offsets of each group", offsets);
+      pcr_case(s1, 33'h0_0000_1000, 9'd10, 0, 33'h0_0000_1240, 9'd7, 0);
+      pcr_case(s1, 33'h1_FFFF_FFFF, 9'd299, 3, 33'h0_0000_0000, 9'd9, 1);
+      pcr_case(s1, 33'h1_FFFF_FE00, 9'd200, 700, 33'h0_0000_0046, 9'd243, 0);
       mclk_auto = 1;
-      drain(0);
+
+      // PCR_OFFSET rewritten in steps of 1000 while packets leave every group
+      begin
+        int either = pcr_offset_either;
+        int either_new = pcr_offset_either_new;
+        wait_cycles(2 * mclk_period);
+        fork
+          for (int i = 0; i < 36; i++)
+            send_stream(i % 2, s1, stim.rng.range(0, 20), 2'b11, 0, 1);
+          for (int k = 0; k < 12; k++) begin
+            wait_cycles(stim.rng.range(40, 120));
+            write_pcr_offset(k % 9 == 8 ? BROADCAST : k % 9, 1000 * (k + 1));
+          end
+        join
+        wait_ingress_idle();
+        drain(0);
+        note($sformatf("PCR_OFFSET writes: %0d packets had word 0 accepted between write address and response, %0d of them took the new value",
+                       pcr_offset_either - either, pcr_offset_either_new - either_new));
+      end
       check_counters();
     endtask
 
@@ -2140,6 +2226,33 @@ module froghopper_tsr_tb;
     endtask
 
 
+    // A PCR_OFFSET access whose response is on offer when rst_n falls. bready and rready are held low
+    // until well into the reset, so the handshake completes while rst_n is low.
+    task automatic response_through_core_reset(int kind, int block, logic [31:0] data, logic [31:0] expected);
+      int id;
+      axi_hold_responses = 1;
+      id = axi_submit(kind, reg_addr(block, G_PCR_OFFSET), data, 4'hF);
+      if (kind == AXI_READ)
+        wait (s_axi_rvalid === 1'b1);
+      else
+        wait (s_axi_bvalid === 1'b1);
+      fork
+        core_reset(24);
+        begin
+          wait_cycles(14);
+          axi_hold_responses = 0;
+        end
+      join
+      wait (axi_completed > id);
+      if (axi_response_edge_of[id] < 0 || axi_resp_of[id] !== OKAY || (kind == AXI_READ && axi_data_of[id] !== expected))
+        fail($sformatf("%s of PCR_OFFSET offered before rst_n fell answered %b with %h", kind == AXI_READ ? "read" : "write",
+                       axi_resp_of[id], axi_data_of[id]));
+      wait_tables_cleared();
+      if (axi_response_edge_of[id] >= core_release_cycle)
+        fail("the response was not taken while rst_n was low, so the case was not exercised");
+    endtask
+
+
     task automatic test_core_reset();
       int packets = 60 * scale / 100;
       int s[4];
@@ -2147,7 +2260,21 @@ module froghopper_tsr_tb;
       logic [1:0] resp;
       longint accepted;
       int miss_stream;
+      logic [15:0] offsets[GROUPS];
+      logic [15:0] cleared[GROUPS];
       start_up();
+
+      // responses on offer keep through rst_n, which clears PCR_OFFSET
+      foreach (offsets[g]) begin
+        offsets[g] = 16'h1C00 + 16'h0E1 * g;
+        cleared[g] = 0;
+        write_pcr_offset(g, offsets[g]);
+      end
+      response_through_core_reset(AXI_READ, 2, 0, offsets[2]);
+      expect_pcr_offsets("after rst_n with a read response on offer", cleared);
+      response_through_core_reset(AXI_WRITE, 5, 16'h0BAD, 0);
+      expect_pcr_offsets("after rst_n with a write response on offer", cleared);
+
       for (int i = 0; i < 4; i++) begin
         s[i] = stim.add_stream(i + 4);
         load_stream(BROADCAST, s[i]);
@@ -2155,6 +2282,8 @@ module froghopper_tsr_tb;
       miss_stream = stim.add_stream(9);
       open_pacing();
       write_expect(3, G_SCRATCH, 32'h1111_2222);
+      foreach (offsets[g])
+        write_pcr_offset(g, offsets[g]);
       for (int i = 0; i < packets; i++)
         send_stream(i % 2, s[stim.rng.range(0, 3)], stim.rng.range(0, 8), stim.rng.chance(30) ? 2'b11 : 2'b01, 0, 1);
       wait_cycles(400);
@@ -2188,10 +2317,8 @@ module froghopper_tsr_tb;
           rst_n = 1;
         end
         begin
-          axi_write(reg_addr(3, G_SCRATCH), 32'h3333_4444, resp);
+          write_pcr_offset(3, 32'h3333_4444);
           accepted = last_aw_accept;
-          if (resp !== OKAY)
-            fail("write held through rst_n was refused");
         end
       join
       note($sformatf("write held through rst_n accepted %0d aclk cycles after the release", accepted - core_release_cycle / 2));
@@ -2218,7 +2345,9 @@ module froghopper_tsr_tb;
         end
         note($sformatf("ingress ready first high %0d cycles after the release", first_ready_after_release - core_release_cycle));
       end
-      read_expect(3, G_SCRATCH, 32'h3333_4444);
+      read_expect(3, G_SCRATCH, 0);
+      cleared[3] = 16'h4444;
+      expect_pcr_offsets("after rst_n in mid-traffic", cleared);
       read_value(TOP, T_MASTER_TIME, value);
       if (longint'(value) > master_count(cycle) - master_count(core_release_cycle) + 1
           || longint'(value) + 2 < master_count(cycle) - master_count(core_release_cycle))
@@ -2249,12 +2378,17 @@ module froghopper_tsr_tb;
       int packets = 80 * scale / 100;
       logic [31:0] value;
       logic [1:0] resp;
+      logic [15:0] offsets[GROUPS];
       start_up();
       for (int c = 0; c < 8; c++)
         load_stream(BROADCAST, stim.add_stream(c));
       open_pacing();
       write_expect(0, G_SCRATCH, 32'hA0A0_0000);
       write_expect(7, G_SCRATCH, 32'h0707_0000);
+      foreach (offsets[g]) begin
+        offsets[g] = 16'h0400 * (g + 1) + 16'h0011 * g;
+        write_pcr_offset(g, offsets[g]);
+      end
       for (int i = 0; i < packets; i++)
         send_stream(i % 2, stim.rng.range(0, 7), stim.rng.range(0, 10), stim.rng.chance(30) ? 2'b11 : 2'b01, 0, 1);
       wait_cycles(300);
@@ -2273,6 +2407,7 @@ module froghopper_tsr_tb;
       if (resp !== OKAY || value !== 32'hA0A0_0000)
         fail($sformatf("first read after aresetn: %h (%b), expected A0A00000", value, resp));
       read_expect(7, G_SCRATCH, 32'h0707_BEEF);
+      expect_pcr_offsets("after aresetn during a write", offsets);
 
       // a read on its way when aresetn falls: its data never reaches the next access
       fork
@@ -2289,9 +2424,86 @@ module froghopper_tsr_tb;
         fail($sformatf("first write after aresetn answered %b", resp));
       read_expect(0, G_SCRATCH, 32'hA0A0_1111);
       read_expect(7, G_SCRATCH, 32'h0707_BEEF);
+
+      // A PCR_OFFSET write still on its way when aresetn falls, its address and data accepted at the
+      // third aclk edge before the fall, lands, and the first access after the release reads it.
+      // Its response is dropped, so the model allows either value until then.
+      begin
+        tsr_offset_write change = new();
+        int id;
+        change.value = 16'h3A98;
+        change.t_start = cycle;
+        change.t_end = 64'h7FFF_FFFF_FFFF_FFFF;
+        groups[6].offset_writes.push_back(change);
+        id = axi_submit(AXI_WRITE, reg_addr(6, G_PCR_OFFSET), 32'h0000_3A98, 4'hF);
+        begin
+          longint mark = last_aw_accept;
+          while (last_aw_accept == mark)
+            @(posedge aclk);
+          @(posedge aclk);
+          areset_pulse();
+        end
+        wait (axi_completed > id);
+        if (axi_aw_edge_of[id] < 0 || axi_w_edge_of[id] != axi_aw_edge_of[id] || axi_response_edge_of[id] >= 0)
+          fail("PCR_OFFSET write not accepted whole, or answered, before aresetn fell, so the case was not exercised");
+        change.t_start = axi_aw_edge_of[id];
+        id = axi_submit(AXI_READ, reg_addr(6, G_PCR_OFFSET), 0, 0);
+        wait (axi_completed > id);
+        if (axi_response_edge_of[id] < 0 || axi_resp_of[id] !== OKAY || axi_data_of[id] !== 32'h3A98)
+          fail($sformatf("first read of PCR_OFFSET after aresetn: %h (%b), expected 00003a98", axi_data_of[id],
+                         axi_resp_of[id]));
+        change.t_end = axi_response_edge_of[id] + 1;
+        offsets[6] = 16'h3A98;
+        expect_pcr_offsets("after aresetn during a PCR_OFFSET write", offsets);
+      end
       wait_ingress_idle();
       drain(0);
       check_counters();
+
+      // Both resets: aresetn falls with a write on its way, rst_n falls inside it and ends last. A
+      // PCR_OFFSET read offered while rst_n is still low is taken in the first aclk cycles after.
+      begin
+        int id;
+        logic [15:0] cleared[GROUPS];
+        foreach (cleared[g])
+          cleared[g] = 0;
+        id = axi_submit(AXI_WRITE, reg_addr(7, G_SCRATCH), 32'h0707_CAFE, 4'hF);
+        begin
+          longint mark = last_aw_accept;
+          while (last_aw_accept == mark)
+            @(posedge aclk);
+          #(period_ns * 0.3);
+          aresetn = 0;
+          wait_cycles(6);
+          #(period_ns * 0.3);
+          rst_n = 0;
+          wait_cycles(14);
+          #(period_ns * 0.3);
+          aresetn = 1;
+        end
+        id = axi_submit(AXI_READ, reg_addr(5, G_PCR_OFFSET), 0, 0);
+        wait_cycles(10);
+        #(period_ns * 0.4);
+        rst_n = 1;
+        wait (axi_completed > id);
+        if (axi_response_edge_of[id] < 0 || axi_resp_of[id] !== OKAY || axi_data_of[id] !== 0)
+          fail($sformatf("first read of PCR_OFFSET after both resets: %h (%b), expected 0", axi_data_of[id],
+                         axi_resp_of[id]));
+        note($sformatf("read after both resets accepted %0d aclk cycles after rst_n rose", last_ar_accept - core_release_cycle / 2));
+        if (last_ar_accept - core_release_cycle / 2 > 4)
+          fail("read after both resets was not accepted in the first aclk cycles after rst_n rose");
+        expect_pcr_offsets("after both resets", cleared);
+        wait_tables_cleared();
+        for (int c = 0; c < 8; c++)
+          load_stream(BROADCAST, c);
+        open_pacing();
+        write_pcr_offset(BROADCAST, 16'h2710);
+        for (int i = 0; i < 16; i++)
+          send_stream(i % 2, i % 8, 0, 2'b11, 0, 1);
+        wait_ingress_idle();
+        drain(0);
+        check_equal("packets left in the model after both resets", pending_packets(), 0);
+      end
     endtask
 
 
@@ -2500,6 +2712,7 @@ module froghopper_tsr_tb;
         check_ro(g, G_STATUS, 1);
         check_rw(g, G_SCRATCH, 32'hFFFF_FFFF, 0);
         check_ro(g, G_FREE_SLOTS, SLOTS);
+        check_rw(g, G_PCR_OFFSET, 32'hFFFF, 0);
         check_rw(g, G_TABLE_INDEX, 32'h1FF, 0);
         check_rw(g, G_TABLE_LO, 32'hFFFF_FFFF, 0);
         check_rw(g, G_TABLE_HI, 32'hFFFF_FFFF, 0);
@@ -2531,7 +2744,7 @@ module froghopper_tsr_tb;
       read_expect(4, G_SCRATCH, 32'h4444_4444);
       read_expect(TOP, T_SCRATCH, 0);
       begin
-        int group_holes[8] = '{'h00C, 'h030, 'h0FC, 'h400 + 'h10 * CHANNELS, 'h800 + 4 * CHANNELS, 'hC00 + 4 * CHANNELS, 'h8000, 'hFFFC};
+        int group_holes[7] = '{'h030, 'h0FC, 'h400 + 'h10 * CHANNELS, 'h800 + 4 * CHANNELS, 'hC00 + 4 * CHANNELS, 'h8000, 'hFFFC};
         int top_holes[4] = '{'h030, 'h034, 'h100, 'hFFFC};
         foreach (group_holes[i]) begin
           read_expect(2, group_holes[i], 0, SLVERR);
@@ -2567,6 +2780,17 @@ module froghopper_tsr_tb;
       end
       write_expect(BROADCAST, g_cap(2), SLOTS);
 
+      // PCR_OFFSET: broadcast, one group apart, a partial strobe refused
+      write_expect(BROADCAST, G_PCR_OFFSET, 32'h8421_A5C3);
+      write_expect(4, G_PCR_OFFSET + 2, 32'h7BDE_5A3C);
+      write_expect(4, G_PCR_OFFSET, 32'h0000_FFFF, SLVERR, 4'b0011);
+      write_expect(BROADCAST, G_PCR_OFFSET, 32'h0000_FFFF, SLVERR, 4'b1101);
+      for (int g = 0; g < GROUPS; g++)
+        read_expect(g, G_PCR_OFFSET, g == 4 ? 32'h5A3C : 32'hA5C3);
+      write_read_same_edge(3, G_PCR_OFFSET, 32'h0000_C35A);
+      write_expect(BROADCAST, G_PCR_OFFSET, 0);
+      read_expect(3, G_PCR_OFFSET, 0);
+
       // ordering
       for (int g = 0; g < GROUPS; g++) begin
         write_expect(g, G_SCRATCH, 32'hC0DE_0000 + g);
@@ -2621,6 +2845,7 @@ module froghopper_tsr_tb;
     mclk_auto = 1;
     mclk_requests = 0;
     axi_ready_percent = 100;
+    axi_hold_responses = 0;
     capture_mode = 0;
     check_latency = 0;
     ing_hold[0] = 0;
