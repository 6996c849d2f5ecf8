diff -ru a/rtl/sack.sv b/rtl/sack.sv
--- a/rtl/sack.sv
+++ b/rtl/sack.sv
@@ -36,6 +36,7 @@
     logic [31:0]  crossing_read_data;
 
     logic         enable;
+    logic         dsack_enable;
     logic         ready;
     logic         sweep_request;
     logic         sweep_last;
@@ -122,6 +123,7 @@
         .acknowledge        (crossing_acknowledge),
         .read_data          (crossing_read_data),
         .enable             (enable),
+        .dsack_enable       (dsack_enable),
         .ready              (ready),
         .sweep_request      (sweep_request),
         .sweep_last         (sweep_last),
@@ -176,25 +178,26 @@
 
     // Scoreboard pipeline
     sack_pipeline pipeline (
-        .clk         (clk),
-        .rst_n       (core_rst_n),
-        .scan_en     (scan_en),
-        .stall       (stall),
-        .in_valid    (in_valid),
-        .in_kind     (in_kind),
-        .in_conn     (in_conn),
-        .in_first    (in_first),
-        .in_length   (in_length),
-        .ack_push    (ack_push),
-        .ack_entry   (ack_entry),
-        .done_valid  (done_valid),
-        .done_read   (done_read),
-        .read_ack    (read_ack),
-        .read_count0 (read_count0),
-        .read_count1 (read_count1),
-        .read_count2 (read_count2),
-        .read_count3 (read_count3),
-        .busy        (pipeline_busy)
+        .clk          (clk),
+        .rst_n        (core_rst_n),
+        .scan_en      (scan_en),
+        .stall        (stall),
+        .dsack_enable (dsack_enable),
+        .in_valid     (in_valid),
+        .in_kind      (in_kind),
+        .in_conn      (in_conn),
+        .in_first     (in_first),
+        .in_length    (in_length),
+        .ack_push     (ack_push),
+        .ack_entry    (ack_entry),
+        .done_valid   (done_valid),
+        .done_read    (done_read),
+        .read_ack     (read_ack),
+        .read_count0  (read_count0),
+        .read_count1  (read_count1),
+        .read_count2  (read_count2),
+        .read_count3  (read_count3),
+        .busy         (pipeline_busy)
     );
 
     // Output buffer
diff -ru a/rtl/sack_control.sv b/rtl/sack_control.sv
--- a/rtl/sack_control.sv
+++ b/rtl/sack_control.sv
@@ -17,6 +17,7 @@
 
     // Input side
     output logic        enable,
+    output logic        dsack_enable,
     output logic        ready,
     output logic        sweep_request,
     input  logic        sweep_last,
@@ -197,11 +198,14 @@
     // Writable registers
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            enable     <= 1'b0;
-            connection <= '0;
+            enable       <= 1'b0;
+            dsack_enable <= 1'b0;
+            connection   <= '0;
         end else if (take && write) begin
-            if (address == ADDRESS_CONTROL)
-                enable <= write_data[0];
+            if (address == ADDRESS_CONTROL) begin
+                enable       <= write_data[0];
+                dsack_enable <= write_data[1];
+            end
             if (address == ADDRESS_CONNECTION)
                 connection <= write_data[6:0];
         end
@@ -277,7 +281,7 @@
     always_comb begin
         register_value = '0;
         case (address)
-            ADDRESS_CONTROL:     register_value[0]   = enable;
+            ADDRESS_CONTROL:     register_value[1:0] = {dsack_enable, enable};
             ADDRESS_STATUS:      register_value[1:0] = {busy, ready};
             ADDRESS_CONNECTION:  register_value[6:0] = connection;
             ADDRESS_BASE:        register_value      = base;
diff -ru a/rtl/sack_format.sv b/rtl/sack_format.sv
--- a/rtl/sack_format.sv
+++ b/rtl/sack_format.sv
@@ -9,6 +9,7 @@
     input  logic              new_valid,
     input  logic [31:0]       new_left,
     input  logic [31:0]       new_right,
+    input  logic              dsack,
     input  logic [2:0]        aged_count,
     input  logic [3:0][10:0]  aged_left,
     input  logic [3:0][10:0]  aged_right,
@@ -57,6 +58,7 @@
     always_comb begin
         ack_entry = '0;
         ack_entry[6:0] = conn;
+        ack_entry[7] = dsack;
         ack_entry[10:8] = count;
         ack_entry[47:16] = ack;
         for (int block = 0; block < 4; block++) begin
diff -ru a/rtl/sack_pipeline.sv b/rtl/sack_pipeline.sv
--- a/rtl/sack_pipeline.sv
+++ b/rtl/sack_pipeline.sv
@@ -7,6 +7,7 @@
     input  logic         rst_n,
     input  logic         scan_en,
     input  logic         stall,
+    input  logic         dsack_enable,
     input  logic         in_valid,
     input  logic [1:0]   in_kind,
     input  logic [6:0]   in_conn,
@@ -624,14 +625,30 @@
     // Segment counts
     logic [6:0]  rb_duplicate;
     logic [6:0]  rb_beyond;
+    logic        rb_all_duplicate;
 
     sack_segment_count segment_count (
-        .first     (rb_first),
-        .length    (rb_length),
-        .ack       (rb_ack_before),
-        .duplicate (rb_duplicate),
-        .beyond    (rb_beyond)
-    );
+        .first         (rb_first),
+        .length        (rb_length),
+        .ack           (rb_ack_before),
+        .duplicate     (rb_duplicate),
+        .beyond        (rb_beyond),
+        .all_duplicate (rb_all_duplicate)
+    );
+
+    // D-SACK block
+    // The flag selects the edges of the AG register, so it is taken from the
+    // compare inside the segment count rather than from the finished count.
+    // The enable is sampled as the slot leaves RB.
+    logic        rb_dsack;
+    logic [31:0] rb_dsack_right;
+
+    assign rb_dsack = dsack_enable & (rb_kind == KIND_RANGE) & rb_all_duplicate;
+
+    // The low six bits of the range end have no other reader, so synthesis
+    // drops their flops in WB and RB. They are formed again from the start
+    // and length rather than kept in eleven more flops.
+    assign rb_dsack_right = {rb_finish[31:6], rb_first[5:0] + rb_length[5:0]};
 
     // Context 1 to 4 read
     logic [63:0] context1_read;
@@ -696,6 +713,7 @@
     logic        ag_new_valid;
     logic [31:0] ag_new_left;
     logic [31:0] ag_new_right;
+    logic        ag_dsack;
     logic        ag_forward;
     logic [6:0]  ag_duplicate;
     logic [6:0]  ag_beyond;
@@ -717,14 +735,17 @@
         end
     end
 
+    // A D-SACK range brings its own edges in the new-block registers while
+    // the new block stays marked absent, so the stored list never takes it.
     always_ff @(posedge ag_clk) begin
         ag_kind <= rb_kind;
         ag_conn <= rb_conn;
         ag_base <= rb_base;
         ag_ack <= rb_ack;
         ag_new_valid <= rb_block_valid;
-        ag_new_left <= rb_block_left;
-        ag_new_right <= rb_block_right;
+        ag_new_left <= rb_dsack ? rb_first : rb_block_left;
+        ag_new_right <= rb_dsack ? rb_dsack_right : rb_block_right;
+        ag_dsack <= rb_dsack;
         ag_forward <= ag_valid & (ag_conn == rb_conn);
         ag_duplicate <= rb_duplicate;
         ag_beyond <= rb_beyond;
@@ -869,6 +890,7 @@
     logic             fm_new_valid;
     logic [31:0]      fm_new_left;
     logic [31:0]      fm_new_right;
+    logic             fm_dsack;
     logic [2:0]       fm_aged_count;
     logic [3:0][10:0] fm_aged_left;
     logic [3:0][10:0] fm_aged_right;
@@ -889,14 +911,16 @@
         end
     end
 
+    // The D-SACK block goes into the ACK as a new block would
     always_ff @(posedge fm_clk) begin
         fm_kind <= ag_kind;
         fm_conn <= ag_conn;
         fm_ack <= ag_ack;
         fm_base <= ag_base;
-        fm_new_valid <= ag_new_valid;
+        fm_new_valid <= ag_new_valid | ag_dsack;
         fm_new_left <= ag_new_left;
         fm_new_right <= ag_new_right;
+        fm_dsack <= ag_dsack;
         fm_aged_count <= ag_aged_count;
         fm_aged_left <= ag_aged_left;
         fm_aged_right <= ag_aged_right;
@@ -931,6 +955,7 @@
         .new_valid  (fm_new_valid),
         .new_left   (fm_new_left),
         .new_right  (fm_new_right),
+        .dsack      (fm_dsack),
         .aged_count (fm_aged_count),
         .aged_left  (fm_aged_left),
         .aged_right (fm_aged_right),
diff -ru a/rtl/sack_segment_count.sv b/rtl/sack_segment_count.sv
--- a/rtl/sack_segment_count.sv
+++ b/rtl/sack_segment_count.sv
@@ -7,7 +7,8 @@
     input  logic [6:0]  length,
     input  logic [31:0] ack,
     output logic [6:0]  duplicate,
-    output logic [6:0]  beyond
+    output logic [6:0]  beyond,
+    output logic        all_duplicate
 );
 
     logic [31:0] start_offset;
@@ -15,6 +16,7 @@
     logic [31:0] finish_offset;
     logic [10:0] window_offset;
     logic [31:0] window_room;
+    logic        below_whole;
     logic [6:0]  accepted;
 
 `ifdef SACK_BANKS
@@ -31,10 +33,11 @@
     assign finish_offset = start_offset + {25'd0, length};
     assign window_offset = 11'(64 * BANKS) - {5'd0, ack[5:0]};
     assign window_room = {21'd0, window_offset} - start_offset;
+    assign below_whole = below_ack >= {25'd0, length};
 
     always_comb begin
         if (start_offset[31]) begin
-            duplicate = (below_ack >= {25'd0, length}) ? length : below_ack[6:0];
+            duplicate = below_whole ? length : below_ack[6:0];
             accepted = length - duplicate;
         end else begin
             duplicate = finish_offset[31] ? finish_offset[6:0] : 7'd0;
@@ -50,4 +53,7 @@
 
     assign beyond = length - duplicate - accepted;
 
+    // Every segment a duplicate
+    assign all_duplicate = start_offset[31] & below_whole;
+
 endmodule
