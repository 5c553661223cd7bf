diff -ru a/tb/froghopper_tsr_tb.sv b/tb/froghopper_tsr_tb.sv
--- a/tb/froghopper_tsr_tb.sv
+++ b/tb/froghopper_tsr_tb.sv
@@ -598,6 +598,9 @@
   int port_sync_errors[2];
   int port_framing_errors[2];
   int port_stray_beats[2];
+  int port_nulls[2];                             // null packets among port_packets
+
+  localparam logic [12:0] NULL_PACKET_PID = 13'h1FFF;
 
   // INGRESS OBSERVER
   bit port_inside[2];
@@ -614,6 +617,7 @@
   longint last_sop_accept = -1;
   int bus_packets = 0;
   longint header_log[$];                         // header acceptance cycles in bus order
+  longint null_header_log[$];
   int header_port_log[$];
 
   typedef struct {
@@ -635,6 +639,7 @@
       port_sync_errors[p] = 0;
       port_framing_errors[p] = 0;
       port_stray_beats[p] = 0;
+      port_nulls[p] = 0;
       for (int g = 0; g < GROUPS; g++)
         port_expect[p][g] = null;
     end
@@ -683,6 +688,10 @@
         port_sync_errors[p]++;
       end else begin
         port_packets[p]++;
+        if (ts_pid(port_packet[p]) == NULL_PACKET_PID) begin
+          port_nulls[p]++;
+          null_header_log.push_back(t);
+        end
         if (!capture_mode)
           for (int g = 0; g < GROUPS; g++)
             port_expect[p][g] = groups[g].header(0, data[127:112], port_packet[p], t);
@@ -979,6 +988,21 @@
       return streams.size() - 1;
     endfunction
 
+    // A stream with a given tag and PID, in the next way of its set. The caller checks that the set has room.
+    function int add_pid_stream(logic [15:0] tag, logic [12:0] pid, int channel);
+      stream_t s;
+      logic [7:0] set = tsr_hash(tag, pid);
+      s.tag = tag;
+      s.pid = pid;
+      s.way = set_use[set];
+      set_use[set]++;
+      s.channel = channel;
+      s.out_pid = 13'(rng.next());
+      s.next_cc = 4'(rng.next());
+      streams.push_back(s);
+      return streams.size() - 1;
+    endfunction
+
     function logic [7:0] stream_set(int index);
       return tsr_hash(streams[index].tag, streams[index].pid);
     endfunction
@@ -1344,7 +1368,7 @@
       logic [31:0] drop_miss, drop_cap, drop_full, drop_abort;
       longint enqueued_total = 0;
       int emitted_total = 0;
-      int total = port_packets[0] + port_packets[1];
+      int total = port_packets[0] + port_packets[1] - port_nulls[0] - port_nulls[1];
       bit used[CHANNELS];
 
       foreach (used[c])
@@ -2900,12 +2924,328 @@
       load_entry(6, 1, 200, 64'h0);
     endtask
 
+
+    task automatic expect_null_entry(string step, int g, int index, entry_t written);
+      entry_t seen;
+      read_entry(g, stim.streams[index].way, stim.stream_set(index), seen);
+      if (seen !== written)
+        fail($sformatf("%s: group %0d entry %h read back, written %h (output counter %0d, last input counter %0d, known %0d, written %0d, %0d, %0d)",
+                       step, g, seen, written, e_out_cc(seen), e_last_cc(seen), e_known(seen), e_out_cc(written),
+                       e_last_cc(written), e_known(written)));
+    endtask
+
+
+    task automatic expect_model_entry(string step, int g, int index);
+      entry_t seen, want;
+      want = groups[g].table_way[stim.streams[index].way][stim.stream_set(index)];
+      read_entry(g, stim.streams[index].way, stim.stream_set(index), seen);
+      if (seen !== want)
+        fail($sformatf("%s: group %0d entry of PID %h read back %h, expected %h", step, g, stim.streams[index].pid, seen, want));
+    endtask
+
+
+    task automatic expect_enqueued(int sent_on[CHANNELS]);
+      for (int g = 0; g < GROUPS; g++)
+        for (int c = 0; c < CHANNELS; c++)
+          if (sent_on[c] > 0)
+            read_expect(g, g_enqueued(c), sent_on[c]);
+    endtask
+
+
+    task automatic expect_misses(int misses);
+      for (int g = 0; g < GROUPS; g++)
+        read_expect(g, G_DROP_MISS, misses);
+    endtask
+
+
+    task automatic test_null_packets();
+      int r[4];
+      int victim[3];
+      int fill[8];
+      int n1, nall, same, near_low, near_high, partner;
+      logic [15:0] tag;
+      logic [12:0] pid;
+      entry_t n1_entry[GROUPS];
+      entry_t nall_entry;
+      int sent_on[CHANNELS];
+      int misses = 0;
+      int aborted = 0;
+      int first_null;
+      int kinds[4] = '{SHORT, LONG, SOP_MID, SHORT};
+      int wheres[4] = '{3, 2, 6, 0};
+      start_up();
+      foreach (stim.set_use[s])
+        stim.set_use[s] = 0;
+      foreach (sent_on[c])
+        sent_on[c] = 0;
+
+      // NULLS AT THE FIRST READY AFTER RESET
+      // Both ports offer a null from inside rst_n on, so the first header taken after the table clear
+      // is a null. A broadcast entry for its tag with input PID 0x1FFF is committed during the clear.
+      nall = stim.add_pid_stream(16'(stim.rng.next()), NULL_PACKET_PID, 8);
+      nall_entry = make_entry(1, 0, stim.streams[nall].tag, NULL_PACKET_PID, 5'd8, 13'(stim.rng.next()),
+                              4'(stim.rng.next()), stim.streams[nall].next_cc, 7'(stim.rng.next()));
+      first_null = null_header_log.size();
+      fork
+        core_reset(12);
+        begin
+          wait (rst_n == 0);
+          wait_cycles(6);
+          first_ready_after_release = -1;
+          send_stream(0, nall);
+          send_stream(1, nall, 0, 2'b11, 0, 1);
+          write_expect(BROADCAST, G_TABLE_INDEX, {23'd0, 1'(stim.streams[nall].way), stim.stream_set(nall)});
+        end
+      join
+      begin
+        longint issue;
+        write_expect(BROADCAST, G_TABLE_LO, nall_entry[31:0]);
+        write_expect(BROADCAST, G_TABLE_HI, nall_entry[63:32]);
+        issue = cycle;
+        write_expect(BROADCAST, G_TABLE_CMD, 1);
+        if (issue - core_release_cycle >= SETS)
+          fail("the null entry was committed after the table clear, so the case was not exercised");
+        for (int g = 0; g < GROUPS; g++)
+          groups[g].table_way[stim.streams[nall].way][stim.stream_set(nall)] = nall_entry;
+      end
+      wait_ingress_idle();
+      wait_cycles(40);
+      if (null_header_log.size() != first_null + 2 || null_header_log[first_null] != first_ready_after_release)
+        fail($sformatf("first null header at %0d, first ingress ready at %0d, so the case was not exercised",
+                       null_header_log.size() > first_null ? null_header_log[first_null] : -1, first_ready_after_release));
+      note($sformatf("nulls taken %0d and %0d cycles after rst_n rose", null_header_log[first_null] - core_release_cycle,
+                     null_header_log[first_null + 1] - core_release_cycle));
+      for (int g = 0; g < GROUPS; g++)
+        expect_null_entry("nulls at the first ready", g, nall, nall_entry);
+      expect_group_state("nulls at the first ready", SLOTS, 0, 0, 0);
+      expect_misses(0);
+      check_port_counters();
+
+      // STREAMS
+      // n1 is a null stream in way 1 of a set whose way 0 holds a stream of channel 10. Its entry is
+      // in four groups: channel 4 in groups 1 and 3, channel 7 in group 5 and an invalid channel in
+      // group 6. PIDs 0x1FFE and 0x0FFF with its tag are streams in every group.
+      for (int c = 0; c < 4; c++) begin
+        r[c] = stim.add_stream(c);
+        load_stream(BROADCAST, r[c]);
+      end
+      foreach (victim[i]) begin
+        victim[i] = stim.add_stream(i == 0 ? 4 : i == 1 ? 7 : 8);
+        load_stream(BROADCAST, victim[i]);
+      end
+      do begin
+        tag = 16'(stim.rng.next());
+        tag[7:0] = tag[15:8] ^ 8'hE0 ^ 8'(stim.rng.next());
+      end while (stim.set_use[tsr_hash(tag, NULL_PACKET_PID)] != 0 || stim.set_use[tsr_hash(tag, 13'h1FFE)] != 0
+                 || stim.set_use[tsr_hash(tag, 13'h0FFF)] != 0);
+      same = stim.add_stream(10, tsr_hash(tag, NULL_PACKET_PID));
+      load_stream(BROADCAST, same);
+      n1 = stim.add_pid_stream(tag, NULL_PACKET_PID, 4);
+      foreach (n1_entry[g])
+        n1_entry[g] = '0;
+      n1_entry[1] = stim.stream_entry(n1, 0, 4'(stim.rng.next()), stim.streams[n1].next_cc);
+      n1_entry[3] = stim.stream_entry(n1, 1, 4'(stim.rng.next()), stim.streams[n1].next_cc + 4'd8);
+      n1_entry[5] = stim.stream_entry(n1, 1, 4'(stim.rng.next()), stim.streams[n1].next_cc + 4'd3, 7);
+      n1_entry[6] = stim.stream_entry(n1, 0, 4'(stim.rng.next()), 0, CHANNELS + 2);
+      foreach (n1_entry[g])
+        if (n1_entry[g] != 0)
+          load_entry(g, stim.streams[n1].way, stim.stream_set(n1), n1_entry[g]);
+      near_low = stim.add_pid_stream(tag, 13'h1FFE, 5);
+      load_stream(BROADCAST, near_low, 1, 4'(stim.rng.next()), stim.streams[near_low].next_cc - 4'd1);
+      near_high = stim.add_pid_stream(tag, 13'h0FFF, 6);
+      load_stream(BROADCAST, near_high, 0, 4'(stim.rng.next()), 0);
+      do
+        pid = 13'(stim.rng.next());
+      while (pid == NULL_PACKET_PID || stim.set_use[tsr_hash(stim.streams[nall].tag, pid)] != 0);
+      partner = stim.add_pid_stream(stim.streams[nall].tag, pid, 9);
+      load_stream(BROADCAST, partner);
+      fill = '{r[0], r[1], r[2], r[3], near_low, near_high, partner, same};
+      open_pacing();
+
+      // NULLS IN MID-TRAFFIC
+      for (int i = 0; i < 64; i++) begin
+        int port, gap, index;
+        logic [1:0] afc;
+        port = stim.rng.range(0, 1);
+        gap = stim.rng.chance(50) ? 0 : stim.rng.range(1, 24);
+        afc = 2'(stim.rng.next());
+        index = -1;
+        case (i % 8)
+          0: send_stream(port, n1, gap, afc, 0, afc[1]);
+          3: send_stream(port, nall, gap, afc, 0, afc[1]);
+          2: index = near_low;
+          5: index = near_high;
+          6: index = i % 16 == 6 ? partner : same;
+          default: index = r[stim.rng.range(0, 3)];
+        endcase
+        if (i % 16 == 15) begin
+          send_stream(port, i % 32 == 15 ? n1 : nall, gap, 2'b01, 0, 0, kinds[i / 16], wheres[i / 16]);
+        end else if (i % 16 == 7) begin
+          do
+            pid = 13'(stim.rng.next());
+          while (pid == NULL_PACKET_PID);
+          send(port, 16'(stim.rng.next()), stim.build_packet(pid, 2'b01, 4'(stim.rng.next())), gap);
+          misses++;
+        end else if (i == 50) begin
+          send_stream(port, r[0], gap, 2'b01, 0, 0, SHORT, 5);
+          aborted++;
+        end else if (index >= 0) begin
+          send_stream(port, index, gap, afc == 2'b00 ? 2'b01 : afc, (index == near_low || index == near_high) && i % 5 == 0,
+                      afc[1]);
+          sent_on[stim.streams[index].channel]++;
+        end
+      end
+      wait_ingress_idle();
+      drain(0);
+      expect_misses(misses);
+      expect_group_state("nulls in mid-traffic", SLOTS, 0, 0, aborted);
+      for (int g = 0; g < GROUPS; g++) begin
+        expect_null_entry("nulls in mid-traffic", g, n1, n1_entry[g]);
+        if (g == 0 || g == GROUPS - 1)
+          expect_null_entry("nulls in mid-traffic", g, nall, nall_entry);
+        expect_model_entry("nulls in mid-traffic", g, g % 2 ? near_high : near_low);
+      end
+
+      // TABLE COMMANDS AROUND NULL LOOKUPS
+      // The n1 entry is written or read while a burst of nulls of its set, with one hit on way 0 among
+      // them, is looked up. The entry holds PID 0x1FFF before the command, after it, or both. The
+      // burst starts from 12 cycles ahead of the command to 32 cycles after it.
+      begin
+        logic [7:0] set = stim.stream_set(n1);
+        int way = stim.streams[n1].way;
+        int exercised = 0;
+        for (int offset = 0; offset < 8; offset++) begin
+          entry_t null_like, other, old_entry, new_entry;
+          bit read_command = offset % 4 == 1;
+          int reader = offset % GROUPS;
+          int first = null_header_log.size();
+          int in_window = 0;
+          longint issue, response;
+          null_like = make_entry(1, stim.rng.chance(50), tag, NULL_PACKET_PID, 5'd4, 13'(stim.rng.next()),
+                                 4'(stim.rng.next()), 4'(stim.rng.next()), 7'(stim.rng.next()));
+          other = make_entry(1, 0, tag ^ 16'h0101, NULL_PACKET_PID ^ 13'h0101, 5'd4, 13'(stim.rng.next()),
+                             4'(stim.rng.next()), 4'(stim.rng.next()), 7'(stim.rng.next()));
+          old_entry = offset % 3 == 1 ? other : null_like;
+          new_entry = offset % 3 == 2 ? other : null_like ^ 64'h0000_0000_0000_7F80;
+          load_entry(BROADCAST, way, set, old_entry);
+          if (read_command) begin
+            write_expect(reader, G_TABLE_LO, ~old_entry[31:0]);
+            write_expect(reader, G_TABLE_HI, ~old_entry[63:32]);
+          end
+          write_expect(read_command ? reader : BROADCAST, G_TABLE_INDEX, {23'd0, 1'(way), set});
+          if (!read_command) begin
+            write_expect(BROADCAST, G_TABLE_LO, new_entry[31:0]);
+            write_expect(BROADCAST, G_TABLE_HI, new_entry[63:32]);
+          end
+          fork
+            begin
+              wait_cycles(offset * 4);
+              for (int i = 0; i < 5; i++)
+                if (i == 2)
+                  send_stream(i % 2, same);
+                else
+                  send_stream(i % 2, n1);
+              sent_on[stim.streams[same].channel]++;
+            end
+            begin
+              logic [1:0] resp;
+              wait_cycles(12);
+              issue = cycle;
+              axi_write(reg_addr(read_command ? reader : BROADCAST, G_TABLE_CMD), read_command ? 2 : 1, resp);
+              response = cycle;
+              if (resp !== OKAY)
+                fail("table command refused");
+            end
+          join
+          wait_ingress_idle();
+          wait_cycles(60);
+          for (int k = first; k < null_header_log.size(); k++)
+            if (null_header_log[k] >= issue && null_header_log[k] <= response)
+              in_window++;
+          if (in_window > 0)
+            exercised++;
+          if (read_command) begin
+            logic [31:0] low, high;
+            read_value(reader, G_TABLE_LO, low);
+            read_value(reader, G_TABLE_HI, high);
+            if ({high, low} !== old_entry)
+              fail($sformatf("offset %0d group %0d: read command around nulls returned %h, entry %h", offset, reader,
+                             {high, low}, old_entry));
+            new_entry = old_entry;
+          end
+          for (int g = 0; g < GROUPS; g++)
+            groups[g].table_way[way][set] = new_entry;
+          for (int g = offset % 4; g < GROUPS; g += 4)
+            expect_null_entry($sformatf("%s command at offset %0d", read_command ? "read" : "write", offset), g, n1, new_entry);
+          note($sformatf("offset %0d: %s command issued at %0d, answered at %0d, %0d null headers in between", offset,
+                         read_command ? "read" : "write", issue, response, in_window));
+        end
+        if (exercised < 7)
+          fail($sformatf("null headers fell between a table command and its response at %0d offsets only", exercised));
+      end
+
+      drain(0);
+      expect_misses(misses);
+      for (int g = 0; g < GROUPS; g++)
+        expect_null_entry("after the table commands", g, nall, nall_entry);
+      check_counters();
+
+      // CAPS AND A FULL POOL
+      // Nothing leaves the groups. Nulls of both tags go ahead of one hit on each channel at cap 1,
+      // then sit behind 79 held slots and behind a full pool. The run ends with the packets held,
+      // because draining 80 packets would take over 4,000 cycles.
+      for (int c = 0; c <= 10; c++)
+        set_depth(c, 0);
+      wait_cycles(2 * mclk_period);
+      foreach (victim[i])
+        set_cap(BROADCAST, stim.streams[victim[i]].channel, 1);
+      for (int k = 0; k < 3; k++) begin
+        send_stream(k % 2, n1);
+        send_stream(1 - k % 2, nall);
+      end
+      foreach (victim[i]) begin
+        send_stream(0, victim[i]);
+        sent_on[stim.streams[victim[i]].channel]++;
+      end
+      foreach (victim[i])
+        send_stream(1, victim[i]);
+      wait_ingress_idle();
+      wait_cycles(30);
+      foreach (victim[i])
+        expect_channel_state(stim.streams[victim[i]].channel, 1, sent_on[stim.streams[victim[i]].channel]);
+      expect_group_state("nulls ahead of hits at cap 1", SLOTS - 3, 3, 0, aborted);
+
+      for (int i = 0; i < SLOTS - 4; i++) begin
+        send_stream(i % 2, fill[i % 8]);
+        sent_on[stim.streams[fill[i % 8]].channel]++;
+      end
+      wait_ingress_idle();
+      for (int k = 0; k < 2; k++) begin
+        send_stream(k, n1);
+        send_stream(1 - k, nall, 0, 2'b11, 0, 1);
+      end
+      wait_ingress_idle();
+      wait_cycles(30);
+      expect_group_state("nulls behind 79 held slots", 1, 3, 0, aborted);
+      send_stream(0, r[0]);
+      sent_on[0]++;
+      send_stream(1, n1);
+      send_stream(0, nall);
+      send_stream(1, n1, 0, 2'b01, 0, 0, SHORT, 4);
+      send_stream(0, r[1]);
+      wait_ingress_idle();
+      wait_cycles(30);
+      expect_group_state("nulls and a hit behind a full pool", 0, 3, 1, aborted);
+      expect_misses(misses);
+      expect_enqueued(sent_on);
+    endtask
+
   endclass
 
   tsr_bench bench;
 
   // RUN
-  // +test= names one test, or several separated by commas, which run one after the other in one
+  // +test= names one test, or several separated by commas, which run one new_entry the other in one
   // simulation. Each starts with both resets. A test that fails ends the run.
   string tests[$];
 
@@ -2992,6 +3332,7 @@
         "registers": bench.test_registers();
         "enqueue_count": bench.test_enqueue_count();
         "counter_carry": bench.test_counter_carry();
+        "null_packets": bench.test_null_packets();
         default: fail($sformatf("unknown test %s", tests[i]));
       endcase
       if (tests.size() > 1)
