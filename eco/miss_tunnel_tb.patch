diff -ru a/tb/tte_tb.sv b/tb/tte_tb.sv
--- a/tb/tte_tb.sv
+++ b/tb/tte_tb.sv
@@ -273,6 +273,12 @@
   int      mac_ready_falls;
   bit      mac_ready_previous;
 
+  // MISS_TUNNEL cases, by the value of the bit that each packet took
+  longint  stat_unterminated[2][2][4];
+  longint  stat_unlooked[2][3];
+  longint  stat_mode_free[2];
+  bit      packet_mode_free;
+
   // Core reset
   bit      core_in_reset;
   bit      core_reset_start;
@@ -295,6 +301,9 @@
   int      reg_reset_hold;
   int      reg_rise_count;
   longint  reg_release_cycle;
+  realtime reg_reset_fall_time;
+  bit      reg_abandon_open;
+  int      reg_open_version;
   longint  reg_fall_cycle;
   longint  reg_fall_due_cycle;
 
@@ -382,10 +391,11 @@
     endfunction
 
     function string describe(decision_t d);
-      return $sformatf("walk(levels %0d ip %0d@%0d v6 %0d tunnel %0d type %0d at %0d inner %0d) lookup %0d key %h hash %02h/%02h hit %0d bank %0d terminated %0d out_of_reach %0d context %05h",
+      return $sformatf("walk(levels %0d ip %0d@%0d v6 %0d tunnel %0d type %0d at %0d inner %0d) lookup %0d key %h hash %02h/%02h hit %0d bank %0d terminated %0d out_of_reach %0d context %05h miss_tunnel %0d type %0d",
                        d.walk.levels, d.walk.ip_found, d.walk.ip_offset, d.walk.ipv6, d.walk.tunnel,
                        d.walk.tunnel_type, d.walk.tunnel_offset, d.walk.inner_offset, d.looked_up, d.key,
-                       d.hash0, d.hash1, d.hit, d.hit_bank, d.terminated, d.out_of_reach, d.context_id);
+                       d.hash0, d.hash1, d.hit, d.hit_bank, d.terminated, d.out_of_reach, d.context_id,
+                       d.miss_tunnel, d.tunnel_type);
     endfunction
 
     function void dump_packet(tb_packet p);
@@ -566,9 +576,15 @@
           if (reg_version_index != versions.size() - 1) begin
             fail("bench: abandoned write is not the newest version");
           end
-          void'(versions.pop_back());
-          void'(version_acked.pop_back());
-          void'(version_time.pop_back());
+
+          // Keep a write that may have run as a candidate until a read settles it
+          if (reg_abandon_open) begin
+            reg_open_version = reg_version_index;
+          end else begin
+            void'(versions.pop_back());
+            void'(version_acked.pop_back());
+            void'(version_time.pop_back());
+          end
         end
         reg_active = 0;
         reg_done_count++;
@@ -618,6 +634,7 @@
         reg_reset_start = 0;
         reg_fall_due_cycle = 0;
         reg_rst_n = 1'b0;
+        reg_reset_fall_time = $realtime;
         reg_fall_cycle = reg_cycle_count;
         reg_fall_edges = 0;
       end else if (!reg_rst_n) begin
@@ -880,6 +897,16 @@
         end else begin
           stat_no_lookup++;
         end
+
+        // Count the MISS_TUNNEL cases, and the cause of each missing lookup
+        if (d.looked_up && !d.terminated) begin
+          stat_unterminated[d.miss_tunnel][d.out_of_reach][d.walk.tunnel_type]++;
+        end else if (!d.looked_up) begin
+          stat_unlooked[d.miss_tunnel][(d.walk.levels == 0) ? 2 : d.walk.tunnel ? 1 : 0]++;
+        end
+        if (packet_mode_free) begin
+          stat_mode_free[d.miss_tunnel]++;
+        end
       end
       if (p.error) begin
         stat_error_flag++;
@@ -914,6 +941,13 @@
           fail($sformatf("packet %0d left before its window was complete", p.number));
         end
         compute_candidates(p);
+        packet_mode_free = 0;
+        foreach (candidates[i]) begin
+          if (candidates[i].looked_up && !candidates[i].terminated
+              && candidates[i].miss_tunnel != candidates[0].miss_tunnel) begin
+            packet_mode_free = 1;
+          end
+        end
         latency = cycle - p.accept_cycle;
         if (latency_check) begin
           if (latency > latency_max) begin
@@ -1159,6 +1193,41 @@
       end
     endtask
 
+    // Read back a write cut by a register reset, and keep its version only if it ran
+    // A write that ran did so by the second core_clk edge after reg_rst_n fell, so packets accepted from then on
+    // take it.
+    task settle_open_write(bit [15:0] address, output string outcome);
+      bit [31:0] value;
+      int open;
+      open = reg_open_version;
+      reg_open_version = -1;
+      reg_read(address, value);
+      if (open < 0) begin
+        outcome = "acknowledged before the reset";
+        if (value !== model_read(address)) begin
+          fail($sformatf("read %04h after the register reset gave %08h, expected %08h", address, value,
+                         model_read(address)));
+        end
+      end else begin
+        if (open != versions.size() - 1) begin
+          fail("bench: open write is not the newest version");
+        end
+        if (value === versions[open].read_register(address)) begin
+          outcome = "ran and was never acknowledged";
+          version_acked[open] = 1'b1;
+          version_time[open] = reg_reset_fall_time + 3.0 * core_period_ns;
+        end else if (value === versions[open - 1].read_register(address)) begin
+          outcome = "was dropped";
+          void'(versions.pop_back());
+          void'(version_acked.pop_back());
+          void'(version_time.pop_back());
+        end else begin
+          fail($sformatf("read %04h after a register reset cut a write gave %08h, expected %08h or %08h", address,
+                         value, versions[open - 1].read_register(address), versions[open].read_register(address)));
+        end
+      end
+    endtask
+
     task wait_table_access();
       while (!(reg_active && {reg_current.addr[15:2], 2'b00} == ADDR_TABLE_ACCESS)) begin
         @(negedge reg_clk);
@@ -1661,6 +1730,83 @@
                count_discarded);
     endtask
 
+    // Flip MISS_TUNNEL at random gaps until the source is idle
+    task toggle_miss_tunnel();
+      while (!source_idle()) begin
+        reg_write(ADDR_CTRL, {30'h0, !versions[$].miss_tunnel, 1'b1});
+        wait_reg_cycles(rand_range(0, 12));
+      end
+    endtask
+
+    // Each tunnel of the pool missed by its VNI and out of reach by its length, and GENEVE past the reach
+    task send_unterminated(string label);
+      stack_t s;
+      foreach (pool[i]) begin
+        s = vary_stack(tunnel_stack(pool[i]), 128);
+        s.vni = pool[i].vni ^ 24'(rand_range(1, 'hFF_FFFF));
+        s.inner_bytes = pick_inner_bytes();
+        send_stack(s, {label, ", unknown VNI"}, INTENT_MISS, rand_range(0, 2));
+
+        s = vary_stack(tunnel_stack(pool[i]), 128);
+        s.total_bytes = stack_inner_offset(s);
+        send_stack(s, {label, ", cut at the inner offset"}, INTENT_REACH, rand_range(0, 2));
+
+        if (pool[i].tunnel == TUNNEL_GENEVE) begin
+          s = tunnel_stack(pool[i]);
+          s.geneve_options = 4 * ((STRIP_REACH - stack_inner_offset(s)) / 4 + 1);
+          send_stack(s, {label, ", inner offset past the reach"}, INTENT_REACH, rand_range(0, 2));
+        end
+      end
+    endtask
+
+    // Packets of each tunnel of the pool that take no lookup
+    task send_unlooked(string label);
+      stack_t s;
+      foreach (pool[i]) begin
+        // Break the tunnel's own test
+        s = vary_stack(tunnel_stack(pool[i]), 128);
+        if (s.transport == TRANSPORT_GRE) begin
+          s.tunnel_protocol = 16'h88BE;
+        end else begin
+          s.udp_port = 16'd53;
+        end
+        send_stack(s, {label, ", no tunnel"}, INTENT_NO_LOOKUP, rand_range(0, 2));
+
+        // End the packet inside the VNI, after the tunnel's own fields
+        s = vary_stack(tunnel_stack(pool[i]), 128);
+        s.total_bytes = stack_key_end(s) - 2;
+        send_stack(s, {label, ", VNI past the packet"}, INTENT_NO_LOOKUP, rand_range(0, 2));
+
+        // Push the VNI just past the window with IPv4 options
+        s = tunnel_stack(pool[i]);
+        s.ipv4_options = 4 * ((HEADER_BYTES + 4 - stack_key_end(s)) / 4);
+        if (!s.ipv6 && s.ipv4_options <= 40) begin
+          send_stack(s, {label, ", VNI past the window"}, INTENT_NO_LOOKUP, rand_range(0, 2));
+        end
+      end
+    endtask
+
+    // Fail unless each MISS_TUNNEL case has left the block with one outcome
+    task check_miss_tunnel_cases();
+      string causes[3];
+      causes = '{"no tunnel", "its key past the valid bytes", "PARSE_EN 0"};
+      for (int setting = 0; setting < 2; setting++) begin
+        for (int reach = 0; reach < 2; reach++) begin
+          for (int tunnel = TUNNEL_VXLAN; tunnel <= TUNNEL_NVGRE; tunnel++) begin
+            if (stat_unterminated[setting][reach][tunnel] == 0) begin
+              fail($sformatf("bench: no packet of tunnel type %0d %s with MISS_TUNNEL %0d", tunnel,
+                             reach ? "out of reach" : "missed", setting));
+            end
+          end
+        end
+      end
+      foreach (causes[c]) begin
+        if (stat_unlooked[1][c] == 0) begin
+          fail($sformatf("bench: no packet without a lookup for %s with MISS_TUNNEL 1", causes[c]));
+        end
+      end
+    endtask
+
     // Parse program
     task program_parser(tte_model parse_program, bit enable);
       int used;
@@ -1741,6 +1887,14 @@
                stat_bank[1]);
       $display("summary: out of reach %0d, looked up and missed %0d, not looked up %0d, error flag %0d, strip %0d..%0d",
                stat_reach, stat_lookup_miss, stat_no_lookup, stat_error_flag, stat_strip_min, stat_strip_max);
+      $display("summary: MISS_TUNNEL set: missed %0d/%0d/%0d, out of reach %0d/%0d/%0d (VXLAN/GENEVE/NVGRE); not looked up: no tunnel %0d, key past the valid bytes %0d, PARSE_EN 0 %0d",
+               stat_unterminated[1][0][1], stat_unterminated[1][0][2], stat_unterminated[1][0][3],
+               stat_unterminated[1][1][1], stat_unterminated[1][1][2], stat_unterminated[1][1][3],
+               stat_unlooked[1][0], stat_unlooked[1][1], stat_unlooked[1][2]);
+      $display("summary: MISS_TUNNEL clear: missed %0d/%0d/%0d, out of reach %0d/%0d/%0d; in flight at a change, left with the bit set %0d, clear %0d",
+               stat_unterminated[0][0][1], stat_unterminated[0][0][2], stat_unterminated[0][0][3],
+               stat_unterminated[0][1][1], stat_unterminated[0][1][2], stat_unterminated[0][1][3],
+               stat_mode_free[1], stat_mode_free[0]);
       $display("BENCH PASS");
       $finish;
     endtask
@@ -1787,6 +1941,12 @@
           || d.key != 156'h1123456_00000000_00000000_00000000_0a010203 || d.hash1 != 8'h4E || d.hit) begin
         fail($sformatf("model self-test: IPv4 VXLAN walk gives %s", describe(d)));
       end
+      m.miss_tunnel = 1;
+      d = m.decide(p, p.bytes.size());
+      if (m.packet_user(d) != {8'd0, 20'd0, 2'd1, 1'b0, 1'b0}) begin
+        fail($sformatf("model self-test: IPv4 VXLAN miss with MISS_TUNNEL gives %s", describe(d)));
+      end
+      m.miss_tunnel = 0;
       m.bank[1][8'h4E] = {15'h0, 1'b1, 20'hABCDE, d.key};
       d = m.decide(p, p.bytes.size());
       if (!d.terminated || d.hit_bank != 1 || d.context_id != 20'hABCDE
@@ -1794,9 +1954,15 @@
         fail($sformatf("model self-test: IPv4 VXLAN lookup gives %s", describe(d)));
       end
       d = m.decide(p, 50);
-      if (!d.out_of_reach || d.terminated) begin
+      if (!d.out_of_reach || d.terminated || m.packet_user(d) != 32'h0) begin
         fail("model self-test: strip rule at the packet length");
       end
+      m.miss_tunnel = 1;
+      d = m.decide(p, 50);
+      if (m.packet_user(d) != {8'd0, 20'd0, 2'd1, 1'b0, 1'b0}) begin
+        fail("model self-test: out of reach with MISS_TUNNEL");
+      end
+      m.miss_tunnel = 0;
 
       s = default_stack();
       s.vlans = 2;
@@ -1940,8 +2106,15 @@
       measure_armed = 1;
       window_cycles = 0;
       window_beats = 0;
-      $display("workload: %0d packets queued", source_queue.size());
+      $display("workload: %0d packets queued, MISS_TUNNEL toggled while they pass", source_queue.size());
+      fork
+        toggle_miss_tunnel();
+      join_none
       wait_drained(40000);
+      reg_wait_idle();
+      if (stat_mode_free[0] + stat_mode_free[1] == 0) begin
+        fail("bench: no packet was in flight at a MISS_TUNNEL change");
+      end
       $display("workload: %0d beats accepted in a window of %0d cycles", window_beats, window_cycles);
       $display("FIGURE accepted_beats_per_kcycle %0d", (window_beats * 1000) / window_cycles);
       $display("FIGURE first_beat_latency_cycles %0d", latency_max);
@@ -2548,7 +2721,19 @@
       reg_write(ADDR_TABLE_DATA0 + 16'h08, 32'h8421_1248);
       reg_expect_model(ADDR_TABLE_DATA0 + 16'h08, "TABLE_DATA2");
       reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
-      reg_expect(ADDR_CTRL, 32'h1, "CTRL reserved bits");
+      reg_expect(ADDR_CTRL, 32'h3, "CTRL reserved bits");
+
+      // Write both CTRL bits at once, each value in turn
+      reg_write(ADDR_CTRL, 32'h2);
+      reg_expect(ADDR_CTRL, 32'h2, "CTRL with MISS_TUNNEL alone");
+      reg_write(ADDR_PROFILE + 16'(4 * 4), spec_program().profile[4]);
+      reg_expect(ADDR_PARSE_STATUS, 32'h0, "profile write with MISS_TUNNEL alone");
+      reg_write(ADDR_CTRL, 32'h1);
+      reg_expect(ADDR_CTRL, 32'h1, "CTRL with PARSE_EN alone");
+      reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
+      reg_expect(ADDR_CTRL, 32'h0, "CTRL with both bits written 0");
+      reg_write(ADDR_CTRL, 32'h3);
+      reg_expect(ADDR_CTRL, 32'h3, "CTRL with both bits");
       reg_expect(ADDR_PARSE_STATUS, 32'h0, "PARSE_STATUS clear");
 
       // Read the parse program back
@@ -2648,15 +2833,15 @@
         fail("bench: hits missing in one bank");
       end
 
-      // PARSE_EN falls in traffic and a parse write follows at once
-      $display("registers: PARSE_EN cleared during traffic");
+      // PARSE_EN falls in traffic and a parse write follows at once, then both CTRL bits change in traffic
+      $display("registers: PARSE_EN cleared during traffic, MISS_TUNNEL kept");
       for (int n = 0; n < 200; n++) begin
         p = mixed_packet(70);
         p.intent = INTENT_ANY;
         send(p, rand_range(0, 2));
       end
       wait_core_cycles(100);
-      reg_post(1'b1, ADDR_CTRL, 32'h0);
+      reg_post(1'b1, ADDR_CTRL, 32'h2);
       reg_post(1'b1, ADDR_PROFILE + 16'(4 * 4), spec_program().profile[4]);
       reg_post(1'b1, ADDR_ENTRY + 16'(64 * 2 + 8 * 7), 32'hFFFF_2000);
       reg_wait_idle();
@@ -2716,7 +2901,11 @@
     endtask
 
     // Core reset alone, in traffic and between packets
-    task core_reset_straddle(bit [15:0] address, bit [31:0] data, int offset);
+    task core_reset_straddle(bit [15:0] address, bit [31:0] data, int offset, output string outcome);
+      // Keep traffic flowing through the reset
+      for (int n = 0; n < 24; n++) begin
+        send(mixed_packet(0), rand_range(0, 3));
+      end
       reg_post(1'b1, address, data);
       while (!(reg_active && reg_current.addr == address)) begin
         @(negedge reg_clk);
@@ -2724,10 +2913,14 @@
       if (offset > 0) begin
         wait_reg_cycles(offset);
       end
+      if (source_idle()) begin
+        fail("bench: traffic ended before the core reset");
+      end
       core_reset(5, 1'b0);
       reg_wait_idle();
-      $display("core reset: %0d reg_clk cycles after a write to %04h, the write %s", offset, address,
-               reg_last_straddle);
+      outcome = reg_last_straddle;
+      $display("core reset: %0d reg_clk cycles after a write to %04h in traffic, the write %s", offset, address,
+               outcome);
       while ($realtime < core_clear_end_time) begin
         @(negedge core_clk);
       end
@@ -2740,17 +2933,23 @@
       int quiet_latency;
       int offsets[3];
       int index;
+      string outcome;
+      bit ctrl_outcomes[string];
 
       ready_percent = 100;
       setup(2);
       reg_write(ADDR_SCRATCH, 32'hC0DE_0001);
+      reg_write(ADDR_CTRL, 32'h3);
 
-      // Reset in mid-packet on both streams
+      // Reset in mid-packet on both streams, with MISS_TUNNEL set
       $display("core reset: in mid-packet on mac_ and cls_");
       ready_percent = 85;
       for (int n = 0; n < 160; n++) begin
         s = vary_stack(tunnel_stack(pool[rand_range(0, pool.size() - 1)]), 128);
         s.inner_bytes = rand_range(200, 700);
+        if (n % 4 == 0) begin
+          s.vni = ~s.vni;
+        end
         send_stack(s, "before reset", INTENT_ANY, 0);
       end
       wait_core_cycles(300);
@@ -2781,7 +2980,7 @@
         fail("bench: no beats discarded after the reset");
       end
       check_entry_readback(t.bank, t.index, "entry written after the reset");
-      reg_expect(ADDR_CTRL, 32'h0, "CTRL cleared by the core reset");
+      reg_expect(ADDR_CTRL, 32'h0, "both CTRL bits cleared by the core reset");
       reg_expect(ADDR_PROFILE + 16'(4 * 2), 32'h0, "profile cleared by the core reset");
       reg_expect_model(ADDR_ENTRY + 16'(64 * 1 + 4), "level entry after the core reset");
       reg_expect(ADDR_SCRATCH, 32'hC0DE_0001, "SCRATCH kept through a core reset");
@@ -2796,9 +2995,11 @@
       wait_drained(20000);
       check_counters("after the first packets");
 
-      // Reset between packets drops the whole next packet
-      $display("core reset: between packets");
-      core_reset(6, 1'b0);
+      // Reset between packets, which drops the whole next packet, and write CTRL from the first reg_clk cycle
+      $display("core reset: between packets, then a CTRL write in the first reg_clk cycle");
+      reg_start_hold = 1;
+      reg_post(1'b1, ADDR_CTRL, 32'h2);
+      core_reset(6, 1'b1);
       pool.delete();
       clear_bank_used();
       s = tunnel_stack(t);
@@ -2811,6 +3012,7 @@
       if (count_discarded != 6) begin
         fail($sformatf("bench: %0d beats discarded, expected the 6 of the next packet", count_discarded));
       end
+      reg_expect(ADDR_CTRL, 32'h2, "CTRL written in the first reg_clk cycle after the core reset");
       check_counters("after the reset between packets");
 
       // Accesses during a long reset
@@ -2833,9 +3035,17 @@
       quiet_latency = reg_last_latency;
       $display("core reset: a parse-table write takes %0d reg_clk cycles when idle", quiet_latency);
       offsets = '{0, quiet_latency - 3, quiet_latency - 1};
+      ctrl_outcomes.delete();
       foreach (offsets[i]) begin
-        core_reset_straddle(ADDR_PROFILE + 16'(4 * 7), 32'h0000_5670 + 32'(i), offsets[i]);
-        core_reset_straddle(ADDR_CTRL, 32'h1, offsets[i]);
+        core_reset_straddle(ADDR_PROFILE + 16'(4 * 7), 32'h0000_5670 + 32'(i), offsets[i], outcome);
+        core_reset_straddle(ADDR_CTRL, 32'h3, offsets[i], outcome);
+        ctrl_outcomes[outcome] = 1;
+      end
+
+      // Require a CTRL write acknowledged after the reset acted, which leaves MISS_TUNNEL clear, and one held
+      // through the clear
+      if (!ctrl_outcomes.exists("ran before the reset") || !ctrl_outcomes.exists("ran after the clear")) begin
+        fail("bench: the CTRL writes did not both run before a core reset and after its clear");
       end
       table_access_sweep();
       reg_expect(ADDR_STATUS, 32'h0, "CORE_BUSY at the end");
@@ -2982,13 +3192,16 @@
     task test_register_reset();
       tunnel_t t;
       stack_t s;
+      tb_packet p;
       int ticket;
       realtime reset_fall;
+      string outcome;
 
       ready_percent = 100;
       ready_hold_check = 1;
       setup(2);
       reg_write(ADDR_SCRATCH, 32'h1357_9BDF);
+      reg_write(ADDR_CTRL, 32'h3);
 
       $display("register reset: table write waiting under a flood");
       t = new_tunnel(TUNNEL_VXLAN, 0);
@@ -3023,7 +3236,7 @@
       end
       reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after the register reset");
       reg_expect(ADDR_ID, ID_VALUE, "ID after the register reset");
-      reg_expect(ADDR_CTRL, 32'h1, "CTRL kept through a register reset");
+      reg_expect(ADDR_CTRL, 32'h3, "both CTRL bits kept through a register reset");
       if (source_idle()) begin
         fail("bench: flood ended before the register reset was checked");
       end
@@ -3068,14 +3281,46 @@
         end
       end
 
-      // Reset with no access, then a core access in the first cycle
+      // Reset in traffic with a CTRL write in flight, which may run or be dropped
+      $display("register reset: in traffic, with a CTRL write in flight");
+      wait_drained(40000);
+      for (int offset = 0; offset <= 2; offset++) begin
+        for (int n = 0; n < 20; n++) begin
+          p = mixed_packet(60);
+          p.intent = INTENT_ANY;
+          send(p, rand_range(0, 2));
+        end
+        wait_core_cycles(100);
+        reg_post(1'b1, ADDR_CTRL, 32'h2);
+        while (!(reg_active && reg_current.addr == ADDR_CTRL)) begin
+          @(negedge reg_clk);
+        end
+        wait_reg_cycles(offset);
+        if (source_idle()) begin
+          fail("bench: traffic ended before the register reset");
+        end
+        reg_abandon_open = 1;
+        register_reset(4);
+        reg_abandon_open = 0;
+        settle_open_write(ADDR_CTRL, outcome);
+        $display("register reset: %0d reg_clk cycles after a CTRL write, the write %s", offset, outcome);
+        reg_write(ADDR_CTRL, 32'h3);
+      end
+
+      // Reset with no access, then a core read and a core write in the first cycle
       reg_start_hold = 1;
       reg_post(1'b0, ADDR_CTRL, 32'h0);
       register_reset(4);
       reg_wait_idle();
-      if (reg_last_rdata !== 32'h1) begin
+      if (reg_last_rdata !== 32'h3) begin
         fail($sformatf("CTRL read after the register reset gave %08h", reg_last_rdata));
       end
+      reg_start_hold = 1;
+      reg_post(1'b1, ADDR_CTRL, 32'h1);
+      register_reset(4);
+      reg_wait_idle();
+      reg_expect(ADDR_CTRL, 32'h1, "CTRL written in the first cycle after the register reset");
+      reg_write(ADDR_CTRL, 32'h3);
       wait_drained(40000);
 
       // Drop a core write that waits for the table clear
@@ -3098,7 +3343,7 @@
         @(negedge core_clk);
       end
       reg_expect_model(ADDR_PROFILE + 16'(4 * 5), "profile write dropped by a register reset in the table clear");
-      reg_expect(ADDR_CTRL, 32'h0, "CTRL cleared by the core reset");
+      reg_expect(ADDR_CTRL, 32'h0, "both CTRL bits cleared by the core reset");
       finish_run();
     endtask
 
@@ -3993,7 +4238,7 @@
     // Load a program with PARSE_EN low, writing only the words that change
     task load_program_changes(tte_model parse_program);
       wait_drained(20000);
-      reg_write(ADDR_CTRL, 32'h0);
+      reg_write(ADDR_CTRL, {30'h0, versions[$].miss_tunnel, 1'b0});
       for (int t = 0; t < 16; t++) begin
         if (versions[$].profile[t] != parse_program.profile[t]) begin
           reg_post(1'b1, ADDR_PROFILE + 16'(4 * t), parse_program.profile[t]);
@@ -4009,7 +4254,7 @@
           end
         end
       end
-      reg_post(1'b1, ADDR_CTRL, 32'h1);
+      reg_post(1'b1, ADDR_CTRL, {30'h0, versions[$].miss_tunnel, 1'b1});
       reg_wait_idle();
     endtask
 
@@ -4045,6 +4290,7 @@
       ready_percent = 100;
       ready_hold_check = 1;
       setup(2);
+      reg_write(ADDR_CTRL, 32'h3);
 
       // Turn one compared bit of each rule at each level it serves
       rule_names = '{"Ether to VLAN", "Ether to QinQ", "Ether to IPv4", "Ether to IPv6", "VLAN to VLAN", "IP to UDP",
@@ -4165,6 +4411,24 @@
         send(mixed_packet(60), rand_range(0, 1));
       end
       wait_drained(20000);
+
+      // Report the key's tunnel type on every miss, and none on a packet without a lookup
+      $display("near miss: MISS_TUNNEL set, misses, hits out of reach and packets without a lookup");
+      send_unterminated("MISS_TUNNEL set");
+      send_unlooked("MISS_TUNNEL set");
+      wait_drained(20000);
+      reg_write(ADDR_CTRL, 32'h2);
+      foreach (pool[i]) begin
+        send_stack(vary_stack(tunnel_stack(pool[i]), 128), "MISS_TUNNEL set, PARSE_EN 0", INTENT_NO_LOOKUP, 1);
+      end
+      wait_drained(20000);
+      $display("near miss: MISS_TUNNEL clear, the same misses");
+      reg_write(ADDR_CTRL, 32'h1);
+      send_unterminated("MISS_TUNNEL clear");
+      send_unlooked("MISS_TUNNEL clear");
+      wait_drained(20000);
+      check_miss_tunnel_cases();
+      check_counters("after the MISS_TUNNEL cases");
       finish_run();
     endtask
 
@@ -4648,6 +4912,14 @@
     ready_seen_high = 0;
     mac_ready_falls = 0;
     mac_ready_previous = 0;
+    foreach (stat_unterminated[setting, reach, tunnel]) begin
+      stat_unterminated[setting][reach][tunnel] = 0;
+    end
+    foreach (stat_unlooked[setting, cause]) begin
+      stat_unlooked[setting][cause] = 0;
+    end
+    stat_mode_free = '{default: 0};
+    packet_mode_free = 0;
     core_in_reset = 1;
     core_reset_start = 0;
     core_reset_hold = 0;
@@ -4665,6 +4937,9 @@
     reg_reset_hold = 0;
     reg_rise_count = 0;
     reg_release_cycle = 0;
+    reg_reset_fall_time = 0.0;
+    reg_abandon_open = 0;
+    reg_open_version = -1;
     reg_fall_cycle = 0;
     reg_fall_due_cycle = 0;
     edge_check = 0;
