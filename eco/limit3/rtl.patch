diff -ru a/rtl/sack.sv b/rtl/sack.sv
--- a/rtl/sack.sv
+++ b/rtl/sack.sv
@@ -36,6 +36,7 @@
     logic [31:0]  crossing_read_data;
 
     logic         enable;
+    logic         limit3;
     logic         ready;
     logic         sweep_request;
     logic         sweep_last;
@@ -122,6 +123,7 @@
         .acknowledge        (crossing_acknowledge),
         .read_data          (crossing_read_data),
         .enable             (enable),
+        .limit3             (limit3),
         .ready              (ready),
         .sweep_request      (sweep_request),
         .sweep_last         (sweep_last),
@@ -180,6 +182,7 @@
         .rst_n       (core_rst_n),
         .scan_en     (scan_en),
         .stall       (stall),
+        .limit3      (limit3),
         .in_valid    (in_valid),
         .in_kind     (in_kind),
         .in_conn     (in_conn),
diff -ru a/rtl/sack_control.sv b/rtl/sack_control.sv
--- a/rtl/sack_control.sv
+++ b/rtl/sack_control.sv
@@ -17,6 +17,7 @@
 
     // Input side
     output logic        enable,
+    output logic        limit3,
     output logic        ready,
     output logic        sweep_request,
     input  logic        sweep_last,
@@ -198,10 +199,13 @@
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             enable     <= 1'b0;
+            limit3     <= 1'b0;
             connection <= '0;
         end else if (take && write) begin
-            if (address == ADDRESS_CONTROL)
+            if (address == ADDRESS_CONTROL) begin
                 enable <= write_data[0];
+                limit3 <= write_data[2];
+            end
             if (address == ADDRESS_CONNECTION)
                 connection <= write_data[6:0];
         end
@@ -277,7 +281,7 @@
     always_comb begin
         register_value = '0;
         case (address)
-            ADDRESS_CONTROL:     register_value[0]   = enable;
+            ADDRESS_CONTROL:     register_value[2:0] = {limit3, 1'b0, enable};
             ADDRESS_STATUS:      register_value[1:0] = {busy, ready};
             ADDRESS_CONNECTION:  register_value[6:0] = connection;
             ADDRESS_BASE:        register_value      = base;
diff -ru a/rtl/sack_format.sv b/rtl/sack_format.sv
--- a/rtl/sack_format.sv
+++ b/rtl/sack_format.sv
@@ -12,6 +12,7 @@
     input  logic [2:0]        aged_count,
     input  logic [3:0][10:0]  aged_left,
     input  logic [3:0][10:0]  aged_right,
+    input  logic              limit3,
     output logic [319:0]      ack_entry
 );
 
@@ -20,6 +21,7 @@
     logic [3:0][31:0] block_left;
     logic [3:0][31:0] block_right;
     logic [2:0]       count;
+    logic [2:0]       sent_count;
 
     // Edge expansion
     // A stored edge lies less than 2,048 above the acknowledgment, so its
@@ -53,14 +55,19 @@
         end
     end
 
+    // Three-block limit
+    // The cap applies to the ACK alone. The list keeps its fourth block, and
+    // block 3 is cleared by the count rule below.
+    assign sent_count = (limit3 && count > 3'd3) ? 3'd3 : count;
+
     // ACK fields
     always_comb begin
         ack_entry = '0;
         ack_entry[6:0] = conn;
-        ack_entry[10:8] = count;
+        ack_entry[10:8] = sent_count;
         ack_entry[47:16] = ack;
         for (int block = 0; block < 4; block++) begin
-            if (3'(block) < count) begin
+            if (3'(block) < sent_count) begin
                 ack_entry[64 + 64 * block +: 32] = block_left[block];
                 ack_entry[96 + 64 * block +: 32] = block_right[block];
             end
diff -ru a/rtl/sack_pipeline.sv b/rtl/sack_pipeline.sv
--- a/rtl/sack_pipeline.sv
+++ b/rtl/sack_pipeline.sv
@@ -7,6 +7,7 @@
     input  logic         rst_n,
     input  logic         scan_en,
     input  logic         stall,
+    input  logic         limit3,
     input  logic         in_valid,
     input  logic [1:0]   in_kind,
     input  logic [6:0]   in_conn,
@@ -934,6 +935,7 @@
         .aged_count (fm_aged_count),
         .aged_left  (fm_aged_left),
         .aged_right (fm_aged_right),
+        .limit3     (limit3),
         .ack_entry  (ack_entry)
     );
 
