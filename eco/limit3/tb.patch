diff -ru a/tb/sack_reference.sv b/tb/sack_reference.sv
--- a/tb/sack_reference.sv
+++ b/tb/sack_reference.sv
@@ -104,14 +104,16 @@
   // ACK layout
   // ===========================================================================
 
-  function automatic bit [319:0] pack_ack(bit [6:0] conn, conn_state_t st);
+  // With limit3 set, the ACK shows the first three blocks of the list
+  function automatic bit [319:0] pack_ack(bit [6:0] conn, conn_state_t st, bit limit3 = 0);
     /* verilator no_inline_task */
     bit [319:0] a = '0;
+    int         shown = limit3 && st.count > 3 ? 3 : st.count;
     a[6:0]   = conn;
-    a[10:8]  = 3'(st.count);
+    a[10:8]  = 3'(shown);
     a[47:16] = st.ack;
     for (int i = 0; i < BLOCKS; i++) begin
-      if (i < st.count) begin
+      if (i < shown) begin
         a[64 + 64*i +: 32] = st.left[i];
         a[96 + 64*i +: 32] = st.right[i];
       end
@@ -154,7 +156,9 @@
   // Processing a range
   // ===========================================================================
 
-  function automatic conn_state_t process(conn_state_t st, bit [63:0] data, output bit [319:0] ack);
+  // LIMIT3 changes only the ACK. The state that follows is the same either way.
+  function automatic conn_state_t process(conn_state_t st, bit [63:0] data, output bit [319:0] ack,
+                                          input bit limit3 = 0);
     /* verilator no_inline_task */
     range_t      r = unpack_range(data);
     conn_state_t next = st;
@@ -174,7 +178,7 @@
 
     if (malformed(r.length)) begin
       next.counter[3]++;
-      ack = pack_ack(r.conn, next);
+      ack = pack_ack(r.conn, next, limit3);
       return next;
     end
 
@@ -240,7 +244,7 @@
       end
     end
 
-    ack = pack_ack(r.conn, next);
+    ack = pack_ack(r.conn, next, limit3);
     return next;
   endfunction
 
diff -ru a/tb/sack_tb.sv b/tb/sack_tb.sv
--- a/tb/sack_tb.sv
+++ b/tb/sack_tb.sv
@@ -111,6 +111,7 @@
 
   real          period_ns;
   string        test_name;
+  string        current;
   int unsigned  seed;
   bit           configured;
   logic [399:0] vector [0:8191];
@@ -154,7 +155,7 @@
 
     function void fail(string text);
       if (!failed)
-        $display("BENCH FAIL: %s [test %s, %0.3f ns, clk cycle %0d]", text, test_name, $realtime, cycle);
+        $display("BENCH FAIL: %s [test %s, %0.3f ns, clk cycle %0d]", text, current, $realtime, cycle);
       failed = 1;
       $finish;
     endfunction
@@ -166,6 +167,13 @@
       return $sformatf("conn %0d [%0d, %0d)", r.conn, r.first, r.first + 32'(r.length));
     endfunction
 
+    // The ACK that LIMIT3 gives for one with the bit at 0
+    function bit [319:0] three_blocks(bit [319:0] a);
+      if (a[10:8] > 3) a[10:8] = 3'd3;
+      a[319:256] = '0;
+      return a;
+    endfunction
+
     // =======================================================================
     // Scoreboard state
     // =======================================================================
@@ -185,6 +193,7 @@
       bit          has_expect;
       bit [319:0]  expected;
       int          line;
+      bit [1:0]    limit3;
     } event_t;
 
     // One candidate state of a connection. A command that meets ranges of its
@@ -231,12 +240,23 @@
 
     // shadows of the core registers
     bit          shadow_enable;
+    bit          shadow_limit3;
     bit [6:0]    shadow_connection;
     bit [31:0]   shadow_base;
     bit          enable_allowed;
     bit          enable_in_flight;
     int          core_resets;
 
+    // LIMIT3 as the ranges see it. A range may take either value from the
+    // CONTROL write request until reg_ack rises, and so may every range whose
+    // ACK is still to come when the request is raised.
+    bit          limit3_now;
+    bit          limit3_next;
+    bit          limit3_moving;
+    int          limit3_cut;
+    int          limit3_either;
+    int          limit3_either_cut;
+
     // Whether some cycle since the last request had no range in flight, or one
     bit          gap_seen;
     bit          flight_seen;
@@ -274,6 +294,8 @@
       for (int k = 0; k < 4; k++)
         for (int i = 0; i < 256; i++) history[k][i] = 0;
       shadow_enable     = 0;
+      shadow_limit3     = 0;
+      limit3_now        = 0;
       shadow_connection = 0;
       shadow_base       = 0;
       enable_allowed    = enable_in_flight;
@@ -388,15 +410,17 @@
       end
       foreach (trial[i]) trial[i] = range_writes(trial[i], ev);
 
-      foreach (trial[i]) begin
-        hyp_t h = trial[i];
-        h.st = process(trial[i].st, ev.data, want);
-        if (!have_first) begin
-          first_want = want;
-          have_first = 1;
-        end
-        if (want == got) kept.push_back(h);
-      end
+      foreach (trial[i])
+        for (int v = 1; v >= 0; v--)
+          if (ev.limit3[v]) begin
+            hyp_t h = trial[i];
+            h.st = process(trial[i].st, ev.data, want, v[0]);
+            if (!have_first) begin
+              first_want = want;
+              have_first = 1;
+            end
+            if (want == got) kept.push_back(h);
+          end
 
       if (kept.size() > 0) begin
         hyp_t written [$];
@@ -414,9 +438,20 @@
                          ack_text(got), ack_text(first_want));
         if (trial.size() > 1)
           text = {text, $sformatf(" (%0d candidate orders with a command in flight)", trial.size())};
+        if (ev.limit3 != 2'b01)
+          text = {text, ev.limit3 == 2'b11 ? " (LIMIT3 0 or 1)" : " (LIMIT3 1)"};
         fail(text);
         return;
       end
+
+      // ACKs that the bit cut to three blocks, by the state that matched
+      for (int i = 0; i < kept.size(); i++)
+        if (kept[i].st.count == 4 && got[10:8] == 3) begin
+          limit3_cut++;
+          if (ev.limit3 == 2'b11) limit3_either_cut++;
+          break;
+        end
+      if (ev.limit3 == 2'b11 && kept[0].st.count == 4) limit3_either++;
       hyps[c] = kept;
       if (kept.size() > 1) dedupe(c);
     endfunction
@@ -441,14 +476,21 @@
                        ev.number, range_text(ev.data), latency, LATENCY));
       note_range(ev, got);
       ack_log.push_back(got);
-      if (ev.has_expect && got != ev.expected)
-        fail($sformatf("vector line %0d, range %s: %s; got {%s}, file gives {%s}", ev.line, range_text(ev.data),
-                       ack_difference(got, ev.expected), ack_text(got), ack_text(ev.expected)));
+      if (ev.has_expect) begin
+        // The files give the ACKs with the bit at 0, and the bit caps them.
+        bit [319:0] file_ack = ev.limit3[0] ? ev.expected : three_blocks(ev.expected);
+        if (ev.limit3 == 2'b11 && got == three_blocks(ev.expected)) file_ack = got;
+        if (got != file_ack)
+          fail($sformatf("vector line %0d, range %s: %s; got {%s}, file gives {%s}%s", ev.line, range_text(ev.data),
+                         ack_difference(got, file_ack), ack_text(got), ack_text(file_ack),
+                         ev.limit3 == 2'b10 ? " with LIMIT3 applied" : ""));
+        if (file_ack != ev.expected) limit3_cut++;
+      end
       if (ev.has_expect) begin
         // The file is the reference here. The own model only follows along.
         int c = ev.data[45:39];
         bit [319:0] want;
-        foreach (hyps[c][i]) hyps[c][i].st = process(hyps[c][i].st, ev.data, want);
+        foreach (hyps[c][i]) hyps[c][i].st = process(hyps[c][i].st, ev.data, want, got != ev.expected);
         if (want != got) begin
           if (vector_notes < 5)
             $display("NOTE reference model differs from vector line %0d: %s; model {%s}", ev.line,
@@ -474,6 +516,7 @@
       ev.base       = 0;
       ev.id         = 0;
       ev.optional   = 0;
+      ev.limit3     = limit3_moving ? 2'b11 : limit3_now ? 2'b10 : 2'b01;
       events.push_back(ev);
       outstanding++;
       n_ranges++;
@@ -677,6 +720,12 @@
       smp_ack_data  = ack_data;
       sampled       = 1;
 
+      // ranges taken from this edge on see the written bit
+      if (limit3_moving && reg_ack) begin
+        limit3_now    = limit3_next;
+        limit3_moving = 0;
+      end
+
       if (!test_mode && scan_out != 0) fail($sformatf("scan_out is 0x%03x while test_mode is low", scan_out));
       if (!rst_n && rng_ready) fail("rng_ready high while rst_n is low");
       if (!rst_n && ack_valid) fail("ack_valid high while rst_n is low");
@@ -791,6 +840,11 @@
         enable_allowed   = 1;
         enable_in_flight = 1;
       end
+      if (we && addr == CONTROL && wdata[2] != limit3_now) begin
+        limit3_next   = wdata[2];
+        limit3_moving = 1;
+        foreach (events[i]) if (events[i].kind == EV_RANGE) events[i].limit3 = 2'b11;
+      end
       if (we && addr == COMMAND && (wdata[1:0] == CMD_INITIALISE || wdata[1:0] == CMD_READ))
         push_open(wdata[1:0], shadow_connection, shadow_base);
     endfunction
@@ -835,6 +889,7 @@
       case (addr)
         CONTROL: begin
           shadow_enable = wdata[0];
+          shadow_limit3 = wdata[2];
           if (!wdata[0]) enable_allowed = 0;
         end
         CONNECTION: shadow_connection = wdata[6:0];
@@ -1393,8 +1448,16 @@
       source      = SRC_QUEUE;
     endtask
 
+    function bit [31:0] control_value(bit enable_bit);
+      return {29'd0, shadow_limit3, 1'b0, enable_bit};
+    endfunction
+
     task enable();
-      reg_write(CONTROL, 32'd1);
+      reg_write(CONTROL, control_value(1));
+    endtask
+
+    task set_limit3(bit on);
+      reg_write(CONTROL, {29'd0, on, 2'b01});
     endtask
 
     // Both resets from the start of the run
@@ -1510,7 +1573,8 @@
         "4.4 dsack_right_edge_across_2_32", "4.4 dsack_below_initialise_base",
         "4.4 dsack_behind_advance_1", "4.4 dsack_behind_advance_2", "4.4 dsack_behind_advance_3",
         "4.4 dsack_behind_advance_4", "4.4 dsack_behind_advance_5", "4.4 dsack_behind_advance_6",
-        "4.5 limit3_cut", "4.5 limit3_fourth_block_shown_again",
+        "4.5 limit3_cut", "4.5 limit3_fourth_block_shown_again", "4.5 limit3_set_three_or_fewer",
+        "7 limit3_either_cut", "7 limit3_either_kept",
         "5.1 read_control", "5.1 read_status", "5.1 read_connection", "5.1 read_base", "5.1 read_command",
         "5.1 read_read_ack", "5.1 read_read_count", "5.1 read_ranges", "5.1 read_acks", "5.1 read_malformed",
         "5.1 read_stalls", "5.1 read_unlisted",
@@ -1902,12 +1966,20 @@
       if (case_cut[c] && got[10:8] == 4)                 note("4.5", "limit3_fourth_block_shown_again");
       if (!flagged) case_cut[c] = want[10:8] == 4 && got[10:8] == 3;
 
+      note_limit3(ev, want, got);
       case_taken[c] = 1;
       case_take[c]  = ev.cycle;
       case_moved[c] = next.ack != st.ack;
       if (next.ack != st.ack) case_fresh[c] = 0;
     endfunction
 
+    // ACKs under LIMIT3 that keep every block, and ACKs of four blocks by
+    // the value of the bit that they saw
+    function void note_limit3(event_t ev, bit [319:0] want, bit [319:0] got);
+      if (ev.limit3 == 2'b10 && want[10:8] <= 3) note("4.5", "limit3_set_three_or_fewer");
+      if (ev.limit3 == 2'b11 && want[10:8] == 4) note("7", got[10:8] == 3 ? "limit3_either_cut" : "limit3_either_kept");
+    endfunction
+
     function void print_cases();
       note_stall_end();
       if (case_order.size() == 0) declare_cases();
@@ -1915,13 +1987,17 @@
         $display("CASE %s %s %0d", case_section[case_order[i]], case_order[i], case_count[case_order[i]]);
     endfunction
 
-    task finish_pass();
+    task finish_test();
       stop_stream();
       ack_ready_pct = 100;
       drain();
       if (window_open) fail("a command window is still open at the end");
       writes_settled();
       $display("ranges %0d, acks %0d, largest latency %0d cycles, %0d cycles", ranges_total, acks_total, max_latency, cycle);
+    endtask
+
+    task finish_pass();
+      finish_test();
       print_cases();
       $display("BENCH PASS");
       $finish;
@@ -2096,7 +2172,7 @@
           check_status(v, "during traffic");
         end
         6: begin
-          reg_write(CONTROL, 0);
+          reg_write(CONTROL, control_value(0));
           wait_cycles(20 + below(80));
           enable();
         end
@@ -2104,7 +2180,7 @@
         8: begin
           reg_expect(CONNECTION, {25'd0, shadow_connection}, "CONNECTION during traffic");
           reg_expect(BASE, shadow_base, "BASE during traffic");
-          reg_expect(CONTROL, 32'd1, "CONTROL during traffic");
+          reg_expect(CONTROL, control_value(1), "CONTROL during traffic");
         end
         default: check_counters();
       endcase
@@ -2623,7 +2699,7 @@
     endfunction
 
     task check_map(string what);
-      reg_expect(CONTROL,    {31'd0, shadow_enable},       {what, " CONTROL"});
+      reg_expect(CONTROL,    control_value(shadow_enable), {what, " CONTROL"});
       reg_expect(CONNECTION, {25'd0, shadow_connection},   {what, " CONNECTION"});
       reg_expect(BASE,       shadow_base,                  {what, " BASE"});
       reg_expect(COMMAND,    0,                            {what, " COMMAND"});
@@ -2694,12 +2770,12 @@
       reg_write(CONTROL, 0);
       reg_write(CONNECTION, 0);
 
-      // CONTROL
-      reg_write(CONTROL, 32'hFFFF_FFFE);
-      reg_expect(CONTROL, 0, "CONTROL after 0xfffffffe");
+      // CONTROL, with LIMIT3 left clear
+      reg_write(CONTROL, 32'hFFFF_FFFA);
+      reg_expect(CONTROL, 0, "CONTROL after 0xfffffffa");
       wait_cycles(30);
-      reg_write(CONTROL, 32'hFFFF_FFFF);
-      reg_expect(CONTROL, 1, "CONTROL after 0xffffffff");
+      reg_write(CONTROL, 32'hFFFF_FFFB);
+      reg_expect(CONTROL, 1, "CONTROL after 0xfffffffb");
       reg_write(CONTROL, 32'h2);
       reg_expect(CONTROL, 0, "CONTROL after 0x2");
       enable();
@@ -3813,12 +3889,15 @@
       join
       if (completed) fail("plain read completed through a register reset");
       reg_expect(CONNECTION, {25'd0, shadow_connection}, "CONNECTION after a vector register reset");
-      reg_expect(CONTROL, 32'd1, "CONTROL after a vector register reset");
+      reg_expect(CONTROL, control_value(1), "CONTROL after a vector register reset");
     endtask
 
-    task play_vectors(int index);
+    // With flip above 0, LIMIT3 is inverted between every flip ranges, with
+    // no ACK outstanding, so that each range of the file has one value.
+    task play_vectors(int index, int flip = 0);
       int        fd;
       int        operations = 0;
+      int        ranges = 0;
       bit [7:0]  kind;
       bit [63:0] payload;
       bit [31:0] got [5];
@@ -3841,6 +3920,12 @@
         case (kind)
           8'h00, 8'h01: begin
             item_t it;
+            ranges++;
+            if (flip > 0 && ranges % flip == 0) begin
+              while (range_queue.size() > 0 || offering) wait_cycles(1);
+              drain();
+              set_limit3(!shadow_limit3);
+            end
             it.data       = payload;
             it.gap        = vector[i][391:384];
             it.has_expect = 1;
@@ -4318,11 +4403,273 @@
       expect_counters_exact();
     endtask
 
+    // -----------------------------------------------------------------------
+    // three-block limit
+    // -----------------------------------------------------------------------
+
+    // Lists of 0 to 4 blocks on one connection, with the bit set, then clear,
+    // then set again. Duplicate, beyond-window and malformed ranges keep a
+    // list of four, and the block cut from it stays received.
+    task limit3_lists(bit [6:0] c);
+      set_limit3(1);
+      clear_logs();
+      send(c, 0, 4);
+      send(c, 10, 2);
+      send(c, 20, 2);
+      send(c, 30, 2);
+      send(c, 40, 2);
+      send(c, 50, 2);
+      send_raw(pack_range(c, 60, 0));
+      send(c, 0, 2);
+      send(c, 2000, 10);
+      send(c, 6, 1);
+      send(c, 4, 2);
+      drain();
+      expect_logged(0,  c, 4, '{},                             "limit [0,4)");
+      expect_logged(1,  c, 4, '{10, 12},                       "limit one block");
+      expect_logged(2,  c, 4, '{20, 22, 10, 12},               "limit two blocks");
+      expect_logged(3,  c, 4, '{30, 32, 20, 22, 10, 12},       "limit three blocks");
+      expect_logged(4,  c, 4, '{40, 42, 30, 32, 20, 22},       "limit four blocks");
+      expect_logged(5,  c, 4, '{50, 52, 40, 42, 30, 32},       "limit list cut");
+      expect_logged(6,  c, 4, '{50, 52, 40, 42, 30, 32},       "limit malformed");
+      expect_logged(7,  c, 4, '{50, 52, 40, 42, 30, 32},       "limit duplicate");
+      expect_logged(8,  c, 4, '{50, 52, 40, 42, 30, 32},       "limit beyond the window");
+      expect_logged(9,  c, 4, '{6, 7, 50, 52, 40, 42},         "limit new block on four");
+      expect_logged(10, c, 7, '{50, 52, 40, 42, 30, 32},       "limit retire to three");
+
+      set_limit3(0);
+      clear_logs();
+      send(c, 60, 2);
+      send(c, 12, 8);
+      drain();
+      expect_logged(0, c, 7, '{60, 62, 50, 52, 40, 42, 30, 32}, "limit clear four blocks");
+      expect_logged(1, c, 7, '{10, 22, 60, 62, 50, 52, 40, 42}, "limit clear run over the cut block");
+
+      set_limit3(1);
+      clear_logs();
+      send(c, 7, 3);
+      drain();
+      expect_logged(0, c, 22, '{60, 62, 50, 52, 40, 42},        "limit set again, first block retired");
+      expect_read(c, 22, 14, 2, 10, 1);
+    endtask
+
+    // A fourth block hidden while the bit is set, shown again once it is
+    // cleared, retired while hidden, and merged into a new block while hidden
+    task limit3_hidden(bit [6:0] c, bit [6:0] d);
+      set_limit3(1);
+      clear_logs();
+      for (int i = 1; i <= 4; i++) send(c, 10 * i, 2);
+      drain();
+      expect_logged(3, c, 0, '{40, 42, 30, 32, 20, 22},         "hidden set");
+      set_limit3(0);
+      send_raw(pack_range(c, 5, 0));
+      drain();
+      expect_logged(4, c, 0, '{40, 42, 30, 32, 20, 22, 10, 12}, "hidden shown again");
+      set_limit3(1);
+      send(c, 0, 10);
+      send(c, 100, 1);
+      send(c, 12, 8);
+      drain();
+      expect_logged(5, c, 12, '{40, 42, 30, 32, 20, 22},        "hidden retired, three left");
+      expect_logged(6, c, 12, '{100, 101, 40, 42, 30, 32},      "hidden new block");
+      expect_logged(7, c, 22, '{100, 101, 40, 42, 30, 32},      "hidden fourth retired");
+      set_limit3(0);
+      send_raw(pack_range(c, 5, 0, 18'h2AAAA));
+      drain();
+      expect_logged(8, c, 22, '{100, 101, 40, 42, 30, 32},      "hidden retired stays out");
+
+      set_limit3(1);
+      clear_logs();
+      for (int i = 1; i <= 4; i++) send(d, 10 * i, 2);
+      send(d, 12, 8);
+      drain();
+      expect_logged(4, d, 0, '{10, 22, 40, 42, 30, 32},         "hidden merged");
+      set_limit3(0);
+      send_raw(pack_range(d, 5, 0));
+      drain();
+      expect_logged(5, d, 0, '{10, 22, 40, 42, 30, 32},         "hidden merged, three after clear");
+    endtask
+
+    // Right edge across 2^32, as block 0 with the bit set and as the hidden
+    // fourth block that comes back once the bit is cleared
+    task limit3_wrap(bit [6:0] c);
+      initialise(c, 32'hFFFF_FFC0);
+      set_limit3(1);
+      clear_logs();
+      send(c, 32'h20, 4);
+      send(c, 32'h30, 4);
+      send(c, 32'hFFFF_FFF0, 32);
+      send(c, 32'h40, 4);
+      send(c, 32'h50, 4);
+      send(c, 32'h60, 4);
+      drain();
+      expect_logged(2, c, 32'hFFFF_FFC0, '{32'hFFFF_FFF0, 32'h10, 32'h30, 32'h34, 32'h20, 32'h24}, "wrap block 0");
+      expect_logged(3, c, 32'hFFFF_FFC0, '{32'h40, 32'h44, 32'hFFFF_FFF0, 32'h10, 32'h30, 32'h34}, "wrap block 1");
+      expect_logged(4, c, 32'hFFFF_FFC0, '{32'h50, 32'h54, 32'h40, 32'h44, 32'hFFFF_FFF0, 32'h10}, "wrap block 2");
+      expect_logged(5, c, 32'hFFFF_FFC0, '{32'h60, 32'h64, 32'h50, 32'h54, 32'h40, 32'h44},        "wrap hidden");
+      set_limit3(0);
+      send_raw(pack_range(c, 32'h70, 0));
+      drain();
+      expect_logged(6, c, 32'hFFFF_FFC0, '{32'h60, 32'h64, 32'h50, 32'h54, 32'h40, 32'h44, 32'hFFFF_FFF0, 32'h10},
+                    "wrap shown as block 3");
+      set_limit3(1);
+      send(c, 32'hFFFF_FFC0, 48);
+      drain();
+      expect_logged(7, c, 32'h10, '{32'h60, 32'h64, 32'h50, 32'h54, 32'h40, 32'h44}, "wrap retired");
+      read_connection(c);
+    endtask
+
+    // INITIALISE empties a list of four, whichever value the bit has
+    task limit3_initialise(bit [6:0] c);
+      for (int round = 0; round < 2; round++) begin
+        set_limit3(round[0]);
+        clear_logs();
+        for (int i = 1; i <= 4; i++) send(c, 500 + 10 * i, 2);
+        drain();
+        set_limit3(!round[0]);
+        initialise(c, 500);
+        send(c, 505, 2);
+        send_raw(pack_range(c, 505, 0));
+        drain();
+        if (round == 0) expect_logged(3, c, 0, '{540, 542, 530, 532, 520, 522, 510, 512}, "initialise four");
+        else            expect_logged(3, c, 500, '{540, 542, 530, 532, 520, 522},         "initialise three");
+        expect_logged(4, c, 500, '{505, 507}, "initialise one block");
+        expect_logged(5, c, 500, '{505, 507}, "initialise one block, malformed");
+        expect_read(c, 500, 2, 0, 0, 1);
+      end
+    endtask
+
+    task test_limit3_vectors();
+      start_up();
+      enable();
+      limit3_lists(30);
+      limit3_hidden(31, 32);
+      limit3_wrap(33);
+      limit3_initialise(34);
+      expect_counters_exact();
+
+      // the files, with the bit inverted every 250 ranges, then set through a
+      // burst at the full rate
+      for (int f = 0; f < 2; f++) begin
+        core_reset(4, 0.4);
+        reset_streams();
+        enable();
+        set_limit3(1);
+        ack_ready_pct = f == 0 ? 60 + below(35) : 100;
+        valid_gap_pct = f == 0 ? below(15) : 0;
+        withdraw_pct  = f == 0 ? 2 : 0;
+        play_vectors(f == 0 ? 2 : 1, f == 0 ? 250 : 0);
+      end
+      if (vector_notes > 0) $display("NOTE reference model differed from the files on %0d ACKs", vector_notes);
+      $display("limit3 vectors: %0d ACKs cut to three blocks", limit3_cut);
+      if (limit3_cut < 1000) fail($sformatf("only %0d ACKs cut to three blocks", limit3_cut));
+    endtask
+
+    task test_limit3_random();
+      start_up();
+      enable();
+      set_limit3(1);
+      pick          = PICK_HOT;
+      for (int i = 0; i < 4; i++) hot[i] = 7'(below(CONNECTIONS));
+      hold_pct      = 40;
+      max_held      = 8;
+      odd_pct       = 8;
+      valid_gap_pct = 5 + below(20);
+      withdraw_pct  = 3;
+      stream_left   = 6000;
+      source        = SRC_STREAM;
+      fork
+        random_backpressure();
+      join_none
+      while (stream_left > 0) begin
+        random_register_op();
+        wait_reg_cycles(below(8));
+      end
+      stop_stream();
+      ack_ready_pct = 100;
+      drain();
+      for (int i = 0; i < 4; i++) read_connection(hot[i]);
+      expect_counters_exact();
+      reg_expect(CONTROL, 32'h5, "CONTROL after the LIMIT3 run");
+      $display("limit3 random: %0d of %0d ACKs cut to three blocks", limit3_cut, acks_total);
+      if (limit3_cut < 1500) fail($sformatf("only %0d ACKs cut to three blocks", limit3_cut));
+    endtask
+
+    task test_limit3_toggle();
+      bit [7:0]  aliases [3] = '{8'h20, 8'h40, 8'h80};
+      bit [31:0] written;
+
+      start_up();
+
+      // LIMIT3 as a register, with every value of bits 0 to 2 and the
+      // reserved bits clear and set
+      reg_expect(CONTROL, 0, "CONTROL after the sweep");
+      for (int v = 0; v < 16; v++) begin
+        written = {v[3] ? 29'h1FFF_FFFF : 29'd0, 3'(v)};
+        reg_write(CONTROL, written);
+        reg_expect(CONTROL, {29'd0, written[2], 1'b0, written[0]}, $sformatf("CONTROL after 0x%08x", written));
+      end
+      reg_write(CONTROL, 32'h4);
+      foreach (aliases[i]) reg_write(aliases[i], 32'hFFFF_FFFB);
+      reg_expect(CONTROL, 4, "CONTROL after writes to its aliases");
+      foreach (aliases[i]) reg_expect(aliases[i], 0, "CONTROL alias");
+      enable();
+      reg_expect(CONTROL, 5, "CONTROL after ENABLE is set again");
+
+      // the register reset keeps it and the core reset clears it
+      for (int i = 0; i < 4; i++) hot[i] = 7'(9 * i + 5);
+      clear_logs();
+      for (int i = 1; i <= 4; i++) send(hot[0], 10 * i, 5);
+      drain();
+      reg_reset(4);
+      check_map("after reg_rst_n:");
+      send_raw(pack_range(hot[0], 0, 0));
+      drain();
+      expect_logged(4, hot[0], 0, '{40, 45, 30, 35, 20, 25}, "LIMIT3 kept by reg_rst_n");
+      core_reset(6, 0.4);
+      reg_expect(CONTROL, 0, "CONTROL after the core reset");
+      enable();
+      clear_logs();
+      for (int i = 1; i <= 4; i++) send(hot[0], 10 * i, 5);
+      drain();
+      expect_logged(3, hot[0], 0, '{40, 45, 30, 35, 20, 25, 10, 15}, "LIMIT3 cleared by rst_n");
+      limit3_cut = 0;
+
+      // written in mid traffic, at the full rate first, then with gaps and backpressure
+      pick          = PICK_HOT;
+      hold_pct      = 30;
+      max_held      = 6;
+      odd_pct       = 5;
+      valid_gap_pct = 0;
+      withdraw_pct  = 0;
+      ack_ready_pct = 100;
+      stream_left   = 100000;
+      source        = SRC_STREAM;
+      for (int k = 0; k < 60; k++) begin
+        if (k == 20) valid_gap_pct = 10;
+        if (k >= 40) ack_ready_pct = k % 3 == 0 ? 0 : k % 3 == 1 ? 30 : 80;
+        wait_cycles(20 + below(120));
+        set_limit3(!shadow_limit3);
+        if (k % 4 == 0) reg_expect(CONTROL, control_value(1), "CONTROL after a write in mid traffic");
+        if (k % 7 == 0) set_limit3(shadow_limit3);
+      end
+      stop_stream();
+      ack_ready_pct = 100;
+      drain();
+      for (int i = 0; i < 4; i++) read_connection(hot[i]);
+      expect_counters_exact();
+      $display("limit3 toggle: %0d of %0d ACKs cut to three blocks, %0d ranges with four blocks met a write in flight, %0d of them cut",
+               limit3_cut, acks_total, limit3_either, limit3_either_cut);
+      if (limit3_either < 40)
+        fail($sformatf("only %0d ranges with four blocks met a write of LIMIT3 in flight", limit3_either));
+    endtask
+
     // =======================================================================
     // Start of a run
     // =======================================================================
 
     function void setup();
+      string names [$];
       random_state = {32'h9e3779b9 ^ seed, 32'h7f4a7c15 + seed};
       void'(random32());
       failed         = 0;
@@ -4359,6 +4706,11 @@
       max_latency    = 0;
       strict_latency = 0;
       vector_notes   = 0;
+      limit3_next    = 0;
+      limit3_moving  = 0;
+      limit3_cut     = 0;
+      limit3_either  = 0;
+      limit3_either_cut = 0;
       core_resets    = 0;
       reg_resets     = 0;
       enable_in_flight = 0;
@@ -4395,26 +4747,51 @@
       flight_seen    = 0;
       read_gap_seen  = 1;
       read_flight_seen = 0;
-      watchdog_ns    = period_ns * (test_name == "vectors" ? 400000 : 130000);
+      watchdog_ns    = 0;
+      split_names(names);
+      foreach (names[i]) watchdog_ns += period_ns * (names[i] inside {"vectors", "limit3_vectors"} ? 400000 : 130000);
       clear_model();
     endfunction
 
+    // Tests named with commas between them run in turn, each from its own
+    // start-up, so that one run of the bench can hold several.
+    function void split_names(output string names [$]);
+      int from = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name.getc(i) == ",") begin
+          names.push_back(test_name.substr(from, i - 1));
+          from = i + 1;
+        end
+    endfunction
+
     task run();
+      string names [$];
       if (BANKS != 12 && BANKS != 16) fail($sformatf("SACK_BANKS is %0d, expected 12 or 16", BANKS));
-      case (test_name)
-        "workload":    test_workload();
-        "burst":       test_burst();
-        "random":      test_random();
-        "edges":       test_edges();
-        "registers":   test_registers();
-        "resets_core": test_resets_core();
-        "resets_port": test_resets_port();
-        "resets_both": test_resets_both();
-        "review":      test_review();
-        "vectors":     test_vectors();
-        "depth":       test_depth();
-        default:       fail($sformatf("unknown test '%s'", test_name));
-      endcase
+      split_names(names);
+      foreach (names[i]) begin
+        if (i > 0) begin
+          finish_test();
+          setup();
+        end
+        current = names[i];
+        case (names[i])
+          "workload":       test_workload();
+          "burst":          test_burst();
+          "random":         test_random();
+          "edges":          test_edges();
+          "registers":      test_registers();
+          "resets_core":    test_resets_core();
+          "resets_port":    test_resets_port();
+          "resets_both":    test_resets_both();
+          "review":         test_review();
+          "vectors":        test_vectors();
+          "depth":          test_depth();
+          "limit3_vectors": test_limit3_vectors();
+          "limit3_random":  test_limit3_random();
+          "limit3_toggle":  test_limit3_toggle();
+          default:          fail($sformatf("unknown test '%s'", names[i]));
+        endcase
+      end
       finish_pass();
     endtask
 
@@ -4528,6 +4905,7 @@
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    current = test_name;
     tb = new;
     tb.setup();
     configured = 1;
