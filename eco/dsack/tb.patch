diff -ru a/tb/sack_reference.sv b/tb/sack_reference.sv
--- a/tb/sack_reference.sv
+++ b/tb/sack_reference.sv
@@ -119,6 +119,24 @@
     return a;
   endfunction
 
+  // D-SACK block, then the first three stored blocks
+  function automatic bit [319:0] pack_dsack(range_t r, conn_state_t st);
+    /* verilator no_inline_task */
+    bit [319:0] a = '0;
+    int         count = st.count < BLOCKS ? st.count + 1 : BLOCKS;
+    a[6:0]    = r.conn;
+    a[7]      = 1'b1;
+    a[10:8]   = 3'(count);
+    a[47:16]  = st.ack;
+    a[95:64]  = r.first;
+    a[127:96] = r.first + 32'(r.length);
+    for (int i = 1; i < count; i++) begin
+      a[64 + 64*i +: 32] = st.left[i - 1];
+      a[96 + 64*i +: 32] = st.right[i - 1];
+    end
+    return a;
+  endfunction
+
   function automatic string ack_text(bit [319:0] a);
     /* verilator no_inline_task */
     string s;
@@ -154,9 +172,13 @@
   // Processing a range
   // ===========================================================================
 
-  function automatic conn_state_t process(conn_state_t st, bit [63:0] data, output bit [319:0] ack);
+  // With dsack set, a range whose every segment is duplicate is answered with
+  // the D-SACK ACK. The state that follows is the same either way.
+  function automatic conn_state_t process(conn_state_t st, bit [63:0] data, output bit [319:0] ack,
+                                          input bit dsack = 0);
     /* verilator no_inline_task */
     range_t      r = unpack_range(data);
+    int          duplicates = 0;
     conn_state_t next = st;
     bit [31:0]   top = window_top(st.ack);
     bit [31:0]   span = top - st.ack;
@@ -182,9 +204,10 @@
     for (int i = 0; i < r.length; i++) begin
       bit [31:0] s = r.first + i;
       bit [31:0] d = s - st.ack;
-      if (d[31])
+      if (d[31]) begin
         next.counter[1]++;
-      else if (d >= span)
+        duplicates++;
+      end else if (d >= span)
         next.counter[2]++;
       else begin
         next.received[s[9:0]] = 1'b1;
@@ -241,6 +264,7 @@
     end
 
     ack = pack_ack(r.conn, next);
+    if (dsack && duplicates == int'(r.length)) ack = pack_dsack(r, next);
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
@@ -185,6 +186,7 @@
       bit          has_expect;
       bit [319:0]  expected;
       int          line;
+      bit [1:0]    dsack;
     } event_t;
 
     // One candidate state of a connection. A command that meets ranges of its
@@ -228,15 +230,28 @@
     bit [319:0]  ack_log [$];
     longint      take_log [$];
     int          vector_notes;
+    longint      line_taken [int];
+    int          follows_missed;
 
     // shadows of the core registers
     bit          shadow_enable;
+    bit          shadow_dsack;
     bit [6:0]    shadow_connection;
     bit [31:0]   shadow_base;
     bit          enable_allowed;
     bit          enable_in_flight;
     int          core_resets;
 
+    // D-SACK enable as the ranges see it. A range may take either value from
+    // the CONTROL write request until reg_ack rises, and so may every range
+    // whose ACK is still to come when the request is raised.
+    bit          dsack_now;
+    bit          dsack_next;
+    bit          dsack_moving;
+    int          dsack_acks;
+    int          dsack_either;
+    int          dsack_either_set;
+
     // Whether some cycle since the last request had no range in flight, or one
     bit          gap_seen;
     bit          flight_seen;
@@ -274,6 +289,8 @@
       for (int k = 0; k < 4; k++)
         for (int i = 0; i < 256; i++) history[k][i] = 0;
       shadow_enable     = 0;
+      shadow_dsack      = 0;
+      dsack_now         = 0;
       shadow_connection = 0;
       shadow_base       = 0;
       enable_allowed    = enable_in_flight;
@@ -388,15 +405,17 @@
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
+          if (ev.dsack[v]) begin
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
@@ -414,9 +433,15 @@
                          ack_text(got), ack_text(first_want));
         if (trial.size() > 1)
           text = {text, $sformatf(" (%0d candidate orders with a command in flight)", trial.size())};
+        if (ev.dsack != 2'b01)
+          text = {text, ev.dsack == 2'b11 ? " (DSACK_ENABLE 0 or 1)" : " (DSACK_ENABLE 1)"};
         fail(text);
         return;
       end
+      if (ev.dsack == 2'b11 && first_want[7]) begin
+        dsack_either++;
+        if (got[7]) dsack_either_set++;
+      end
       hyps[c] = kept;
       if (kept.size() > 1) dedupe(c);
     endfunction
@@ -441,6 +466,7 @@
                        ev.number, range_text(ev.data), latency, LATENCY));
       note_range(ev, got);
       ack_log.push_back(got);
+      if (got[7]) dsack_acks++;
       if (ev.has_expect && got != ev.expected)
         fail($sformatf("vector line %0d, range %s: %s; got {%s}, file gives {%s}", ev.line, range_text(ev.data),
                        ack_difference(got, ev.expected), ack_text(got), ack_text(ev.expected)));
@@ -448,7 +474,7 @@
         // The file is the reference here. The own model only follows along.
         int c = ev.data[45:39];
         bit [319:0] want;
-        foreach (hyps[c][i]) hyps[c][i].st = process(hyps[c][i].st, ev.data, want);
+        foreach (hyps[c][i]) hyps[c][i].st = process(hyps[c][i].st, ev.data, want, ev.dsack[1]);
         if (want != got) begin
           if (vector_notes < 5)
             $display("NOTE reference model differs from vector line %0d: %s; model {%s}", ev.line,
@@ -474,11 +500,13 @@
       ev.base       = 0;
       ev.id         = 0;
       ev.optional   = 0;
+      ev.dsack      = dsack_moving ? 2'b11 : dsack_now ? 2'b10 : 2'b01;
       events.push_back(ev);
       outstanding++;
       n_ranges++;
       ranges_total++;
       take_log.push_back(cycle);
+      if (has_expect) line_taken[line] = cycle;
       if (malformed(data[38:32])) n_malformed++;
     endfunction
 
@@ -515,9 +543,11 @@
     int          hold_pct;
     int          max_held;
     int          odd_pct;
+    int          dup_pct;
     longint      stream_left;
     bit [31:0]   stream_next [CONNECTIONS];
     bit [63:0]   stream_held [CONNECTIONS][$];
+    bit [63:0]   stream_last [CONNECTIONS];
 
     bit          sampled;
     bit          smp_rng_valid;
@@ -551,6 +581,20 @@
       return quiet_conn + 7'd1;
     endfunction
 
+    // Ranges at and below A as the model has it, which lags the block's own
+    // by the ranges in flight, and the last in-order range sent again
+    function bit [63:0] duplicate_range(bit [6:0] c);
+      bit [31:0] a      = model_state(c).ack;
+      bit [6:0]  length = 7'(1 + below(64));
+      case (below(5))
+        0: return pack_range(c, a - 32'(length) - below(3000), length, spare_bits());
+        1: return pack_range(c, a - 32'(length), length, spare_bits());
+        2: return pack_range(c, a - below(32'(length) + 1), length, spare_bits());
+        3: return pack_range(c, stream_next[c] - 32'(length) - below(200), length, spare_bits());
+        default: return stream_last[c];
+      endcase
+    endfunction
+
     // In-order traffic of a connection, with ranges held back to leave holes
     // and a share of odd ranges (old, far ahead, anywhere, malformed).
     function bit [63:0] stream_range(bit [6:0] c);
@@ -558,6 +602,10 @@
       bit [6:0]  length;
       bit [63:0] r;
 
+      // a share of duplicates only where a run asks for them, so the others
+      // draw the same numbers as before
+      if (dup_pct > 0 && chance(dup_pct)) return duplicate_range(c);
+
       if (n > 0 && (n >= max_held || chance(25) || stream_next[c] - stream_held[c][0][31:0] > 600)) begin
         int i = (stream_next[c] - stream_held[c][0][31:0] > 400 || chance(50)) ? 0 : below(n);
         r = stream_held[c][i];
@@ -580,6 +628,7 @@
         length = 7'(1 + below(64));
         r = pack_range(c, stream_next[c], length, spare_bits());
         stream_next[c] += 32'(length);
+        stream_last[c] = r;
         if (!(chance(hold_pct) && stream_held[c].size() < max_held)) return r;
         stream_held[c].push_back(r);
       end
@@ -589,6 +638,7 @@
     function void reset_streams();
       for (int c = 0; c < CONNECTIONS; c++) begin
         stream_next[c] = 0;
+        stream_last[c] = pack_range(7'(c), 0, 1);
         stream_held[c].delete();
       end
     endfunction
@@ -677,6 +727,12 @@
       smp_ack_data  = ack_data;
       sampled       = 1;
 
+      // ranges taken from this edge on see the written enable
+      if (dsack_moving && reg_ack) begin
+        dsack_now    = dsack_next;
+        dsack_moving = 0;
+      end
+
       if (!test_mode && scan_out != 0) fail($sformatf("scan_out is 0x%03x while test_mode is low", scan_out));
       if (!rst_n && rng_ready) fail("rng_ready high while rst_n is low");
       if (!rst_n && ack_valid) fail("ack_valid high while rst_n is low");
@@ -791,6 +847,11 @@
         enable_allowed   = 1;
         enable_in_flight = 1;
       end
+      if (we && addr == CONTROL && wdata[1] != dsack_now) begin
+        dsack_next   = wdata[1];
+        dsack_moving = 1;
+        foreach (events[i]) if (events[i].kind == EV_RANGE) events[i].dsack = 2'b11;
+      end
       if (we && addr == COMMAND && (wdata[1:0] == CMD_INITIALISE || wdata[1:0] == CMD_READ))
         push_open(wdata[1:0], shadow_connection, shadow_base);
     endfunction
@@ -835,6 +896,7 @@
       case (addr)
         CONTROL: begin
           shadow_enable = wdata[0];
+          shadow_dsack  = wdata[1];
           if (!wdata[0]) enable_allowed = 0;
         end
         CONNECTION: shadow_connection = wdata[6:0];
@@ -1394,7 +1456,11 @@
     endtask
 
     task enable();
-      reg_write(CONTROL, 32'd1);
+      reg_write(CONTROL, {30'd0, shadow_dsack, 1'b1});
+    endtask
+
+    task set_dsack(bit on);
+      reg_write(CONTROL, {30'd0, on, 1'b1});
     endtask
 
     // Both resets from the start of the run
@@ -1510,6 +1576,8 @@
         "4.4 dsack_right_edge_across_2_32", "4.4 dsack_below_initialise_base",
         "4.4 dsack_behind_advance_1", "4.4 dsack_behind_advance_2", "4.4 dsack_behind_advance_3",
         "4.4 dsack_behind_advance_4", "4.4 dsack_behind_advance_5", "4.4 dsack_behind_advance_6",
+        "4.4 dsack_straddle_enabled", "4.4 dsack_malformed_enabled", "4.4 dsack_beyond_enabled",
+        "4.4 dsack_duplicate_disabled", "7 dsack_enable_either_flagged", "7 dsack_enable_either_unflagged",
         "4.5 limit3_cut", "4.5 limit3_fourth_block_shown_again",
         "5.1 read_control", "5.1 read_status", "5.1 read_connection", "5.1 read_base", "5.1 read_command",
         "5.1 read_read_ack", "5.1 read_read_count", "5.1 read_ranges", "5.1 read_acks", "5.1 read_malformed",
@@ -1902,12 +1970,26 @@
       if (case_cut[c] && got[10:8] == 4)                 note("4.5", "limit3_fourth_block_shown_again");
       if (!flagged) case_cut[c] = want[10:8] == 4 && got[10:8] == 3;
 
+      note_dsack(ev, r, duplicate, beyond, accepted, flagged);
       case_taken[c] = 1;
       case_take[c]  = ev.cycle;
       case_moved[c] = next.ack != st.ack;
       if (next.ack != st.ack) case_fresh[c] = 0;
     endfunction
 
+    // Ranges that are not D-SACK ranges with the enable set, and D-SACK
+    // ranges by the value of the enable that they saw
+    function void note_dsack(event_t ev, range_t r, int duplicate, int beyond, int accepted, bit flagged);
+      bit whole = !malformed(r.length) && duplicate == r.length;
+      if (ev.dsack == 2'b10) begin
+        if (malformed(r.length))                 note("4.4", "dsack_malformed_enabled");
+        else if (duplicate > 0 && accepted > 0)  note("4.4", "dsack_straddle_enabled");
+        else if (beyond > 0)                     note("4.4", "dsack_beyond_enabled");
+      end
+      if (ev.dsack == 2'b01 && whole) note("4.4", "dsack_duplicate_disabled");
+      if (ev.dsack == 2'b11 && whole) note("7", flagged ? "dsack_enable_either_flagged" : "dsack_enable_either_unflagged");
+    endfunction
+
     function void print_cases();
       note_stall_end();
       if (case_order.size() == 0) declare_cases();
@@ -1915,13 +1997,17 @@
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
@@ -2096,7 +2182,7 @@
           check_status(v, "during traffic");
         end
         6: begin
-          reg_write(CONTROL, 0);
+          reg_write(CONTROL, {30'd0, shadow_dsack, 1'b0});
           wait_cycles(20 + below(80));
           enable();
         end
@@ -2104,7 +2190,7 @@
         8: begin
           reg_expect(CONNECTION, {25'd0, shadow_connection}, "CONNECTION during traffic");
           reg_expect(BASE, shadow_base, "BASE during traffic");
-          reg_expect(CONTROL, 32'd1, "CONTROL during traffic");
+          reg_expect(CONTROL, {30'd0, shadow_dsack, 1'b1}, "CONTROL during traffic");
         end
         default: check_counters();
       endcase
@@ -2623,10 +2709,10 @@
     endfunction
 
     task check_map(string what);
-      reg_expect(CONTROL,    {31'd0, shadow_enable},       {what, " CONTROL"});
-      reg_expect(CONNECTION, {25'd0, shadow_connection},   {what, " CONNECTION"});
-      reg_expect(BASE,       shadow_base,                  {what, " BASE"});
-      reg_expect(COMMAND,    0,                            {what, " COMMAND"});
+      reg_expect(CONTROL,    {30'd0, shadow_dsack, shadow_enable}, {what, " CONTROL"});
+      reg_expect(CONNECTION, {25'd0, shadow_connection},           {what, " CONNECTION"});
+      reg_expect(BASE,       shadow_base,                          {what, " BASE"});
+      reg_expect(COMMAND,    0,                                    {what, " COMMAND"});
     endtask
 
     // Requests at the minimum spacing, each raised at the first input change
@@ -2694,14 +2780,14 @@
       reg_write(CONTROL, 0);
       reg_write(CONNECTION, 0);
 
-      // CONTROL
-      reg_write(CONTROL, 32'hFFFF_FFFE);
-      reg_expect(CONTROL, 0, "CONTROL after 0xfffffffe");
+      // CONTROL, with DSACK_ENABLE left clear
+      reg_write(CONTROL, 32'hFFFF_FFFC);
+      reg_expect(CONTROL, 0, "CONTROL after 0xfffffffc");
       wait_cycles(30);
-      reg_write(CONTROL, 32'hFFFF_FFFF);
-      reg_expect(CONTROL, 1, "CONTROL after 0xffffffff");
-      reg_write(CONTROL, 32'h2);
-      reg_expect(CONTROL, 0, "CONTROL after 0x2");
+      reg_write(CONTROL, 32'hFFFF_FFFD);
+      reg_expect(CONTROL, 1, "CONTROL after 0xfffffffd");
+      reg_write(CONTROL, 32'h4);
+      reg_expect(CONTROL, 0, "CONTROL after 0x4");
       enable();
 
       // read-only and reserved bits
@@ -3779,7 +3865,8 @@
         0:       return {"tests/cases/review", suffix, ".hex"};
         1:       return {"tests/cases/burst", suffix, ".hex"};
         2:       return {"tests/cases/random", suffix, ".hex"};
-        default: return {"tests/cases/resets", suffix, ".hex"};
+        3:       return {"tests/cases/resets", suffix, ".hex"};
+        default: return "tests/cases/dsack.hex";
       endcase
     endfunction
 
@@ -3813,7 +3900,7 @@
       join
       if (completed) fail("plain read completed through a register reset");
       reg_expect(CONNECTION, {25'd0, shadow_connection}, "CONNECTION after a vector register reset");
-      reg_expect(CONTROL, 32'd1, "CONTROL after a vector register reset");
+      reg_expect(CONTROL, {30'd0, shadow_dsack, 1'b1}, "CONTROL after a vector register reset");
     endtask
 
     task play_vectors(int index);
@@ -3822,6 +3909,7 @@
       bit [7:0]  kind;
       bit [63:0] payload;
       bit [31:0] got [5];
+      bit        follows;
       string     file = vector_file(index);
 
       fd = $fopen(file, "r");
@@ -3832,6 +3920,7 @@
       $fclose(fd);
       for (int i = 0; i < 8192; i++) vector[i] = {8'hFF, 392'd0};
       $readmemh(file, vector);
+      line_taken.delete();
 
       for (int i = 0; i < 8192; i++) begin
         kind    = vector[i][399:392];
@@ -3869,12 +3958,24 @@
                                  file, i, payload[45:39], READ_ACK + 8'(k), got[k], vector[i][32*k +: 32]));
             end
           end
+          8'h06: begin
+            drain();
+            reg_write(CONTROL, payload[31:0]);
+          end
           default: fail($sformatf("%s entry %0d has unknown kind %02x", file, i, kind));
         endcase
       end
       drain();
       expect_counters_exact();
-      $display("%s: %0d operations played", file, operations);
+
+      // ranges that the file places in consecutive slots
+      follows_missed = 0;
+      for (int i = 1; i < 8192 && vector[i][399:392] != 8'hFF; i++) begin
+        follows = vector[i][399:392] <= 8'h01 && vector[i - 1][399:392] <= 8'h01 && vector[i][391:384] == 0;
+        if (follows && line_taken[i] != line_taken[i - 1] + 1) follows_missed++;
+      end
+      $display("%s: %0d operations played, %0d ranges not in the slot after the one before",
+               file, operations, follows_missed);
     endtask
 
     task test_vectors();
@@ -4318,11 +4419,137 @@
       expect_counters_exact();
     endtask
 
+    // -----------------------------------------------------------------------
+    // D-SACK
+    // -----------------------------------------------------------------------
+
+    // The first pass runs at the full rate, so that the file's probes meet
+    // the range that moved A at each distance it gives.
+    task test_dsack_vectors();
+      start_up();
+      for (int pass = 0; pass < 2; pass++) begin
+        if (pass > 0) begin
+          core_reset(4, 0.4);
+          reset_streams();
+        end
+        enable();
+        ack_ready_pct = pass == 0 ? 100 : 60 + below(35);
+        valid_gap_pct = pass == 0 ? 0 : below(15);
+        withdraw_pct  = pass == 0 ? 0 : 2;
+        play_vectors(4);
+        if (pass == 0 && follows_missed > 0)
+          fail($sformatf("%0d ranges of the full-rate pass missed the slot after the one before", follows_missed));
+      end
+      if (vector_notes > 0) $display("NOTE reference model differed from the file on %0d ACKs", vector_notes);
+      $display("D-SACK vectors: %0d ACKs flagged", dsack_acks);
+    endtask
+
+    task test_dsack_random();
+      start_up();
+      enable();
+      set_dsack(1);
+      pick          = PICK_HOT;
+      for (int i = 0; i < 4; i++) hot[i] = 7'(below(CONNECTIONS));
+      hold_pct      = 20;
+      max_held      = 6;
+      odd_pct       = 8;
+      dup_pct       = 35;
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
+      reg_expect(CONTROL, 32'h3, "CONTROL after the D-SACK run");
+      $display("D-SACK random: %0d of %0d ACKs flagged", dsack_acks, acks_total);
+      if (dsack_acks < 600) fail($sformatf("only %0d ACKs flagged, the run is meant to make many more", dsack_acks));
+    endtask
+
+    task test_dsack_toggle();
+      bit [7:0] aliases [3] = '{8'h20, 8'h40, 8'h80};
+
+      start_up();
+
+      // DSACK_ENABLE as a register
+      reg_expect(CONTROL, 0, "CONTROL after the sweep");
+      reg_write(CONTROL, 32'hFFFF_FFFF);
+      reg_expect(CONTROL, 3, "CONTROL after 0xffffffff");
+      reg_write(CONTROL, 32'hFFFF_FFFD);
+      reg_expect(CONTROL, 1, "CONTROL after 0xfffffffd");
+      reg_write(CONTROL, 32'hFFFF_FFFE);
+      reg_expect(CONTROL, 2, "CONTROL after 0xfffffffe");
+      wait_cycles(30);
+      foreach (aliases[i]) reg_write(aliases[i], 32'hFFFF_FFFD);
+      reg_expect(CONTROL, 2, "CONTROL after writes to its aliases");
+      enable();
+      reg_expect(CONTROL, 3, "CONTROL after ENABLE is set again");
+
+      // the register reset keeps it and the core reset clears it
+      for (int i = 0; i < 4; i++) hot[i] = 7'(9 * i + 5);
+      initialise(hot[0], 1000);
+      send(hot[0], 900, 64);
+      drain();
+      reg_reset(4);
+      check_map("after reg_rst_n:");
+      send(hot[0], 901, 64);
+      drain();
+      core_reset(6, 0.4);
+      reg_expect(CONTROL, 0, "CONTROL after the core reset");
+      enable();
+      initialise(hot[0], 1000);
+      send(hot[0], 900, 64);
+      drain();
+      set_dsack(1);
+      send(hot[0], 902, 64);
+      drain();
+      if (dsack_acks != 3) fail($sformatf("%0d ACKs flagged around the resets, expected 3", dsack_acks));
+
+      // written in mid traffic, at the full rate first, then with gaps and backpressure
+      pick          = PICK_HOT;
+      hold_pct      = 15;
+      max_held      = 4;
+      odd_pct       = 5;
+      dup_pct       = 45;
+      valid_gap_pct = 0;
+      withdraw_pct  = 0;
+      ack_ready_pct = 100;
+      stream_left   = 100000;
+      source        = SRC_STREAM;
+      for (int k = 0; k < 60; k++) begin
+        if (k == 20) valid_gap_pct = 10;
+        if (k >= 40) ack_ready_pct = k % 3 == 0 ? 0 : k % 3 == 1 ? 30 : 80;
+        wait_cycles(20 + below(120));
+        set_dsack(!shadow_dsack);
+        if (k % 4 == 0) reg_expect(CONTROL, {30'd0, shadow_dsack, 1'b1}, "CONTROL after a write in mid traffic");
+        if (k % 7 == 0) set_dsack(shadow_dsack);
+      end
+      stop_stream();
+      ack_ready_pct = 100;
+      drain();
+      for (int i = 0; i < 4; i++) read_connection(hot[i]);
+      expect_counters_exact();
+      $display("D-SACK toggle: %0d of %0d ACKs flagged, %0d D-SACK ranges met a write in flight, %0d of them flagged",
+               dsack_acks, acks_total, dsack_either, dsack_either_set);
+      if (dsack_either < 40)
+        fail($sformatf("only %0d D-SACK ranges met a write of the enable in flight", dsack_either));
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
@@ -4347,6 +4574,7 @@
       hold_pct       = 10;
       max_held       = 4;
       odd_pct        = 5;
+      dup_pct        = 0;
       stream_left    = 0;
       for (int i = 0; i < 4; i++) hot[i] = 7'(i);
       reset_streams();
@@ -4359,6 +4587,12 @@
       max_latency    = 0;
       strict_latency = 0;
       vector_notes   = 0;
+      follows_missed = 0;
+      dsack_next     = 0;
+      dsack_moving   = 0;
+      dsack_acks     = 0;
+      dsack_either   = 0;
+      dsack_either_set = 0;
       core_resets    = 0;
       reg_resets     = 0;
       enable_in_flight = 0;
@@ -4395,26 +4629,51 @@
       flight_seen    = 0;
       read_gap_seen  = 1;
       read_flight_seen = 0;
-      watchdog_ns    = period_ns * (test_name == "vectors" ? 400000 : 130000);
+      watchdog_ns    = 0;
+      split_names(names);
+      foreach (names[i]) watchdog_ns += period_ns * (names[i] inside {"vectors", "dsack_vectors"} ? 400000 : 130000);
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
+          "workload":      test_workload();
+          "burst":         test_burst();
+          "random":        test_random();
+          "edges":         test_edges();
+          "registers":     test_registers();
+          "resets_core":   test_resets_core();
+          "resets_port":   test_resets_port();
+          "resets_both":   test_resets_both();
+          "review":        test_review();
+          "vectors":       test_vectors();
+          "depth":         test_depth();
+          "dsack_vectors": test_dsack_vectors();
+          "dsack_random":  test_dsack_random();
+          "dsack_toggle":  test_dsack_toggle();
+          default:         fail($sformatf("unknown test '%s'", names[i]));
+        endcase
+      end
       finish_pass();
     endtask
 
@@ -4528,6 +4787,7 @@
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    current = test_name;
     tb = new;
     tb.setup();
     configured = 1;
