diff --git a/rtl/top/llr_combiner.sv b/rtl/top/llr_combiner.sv
index c0aaf73..e946ed2 100644
--- a/rtl/top/llr_combiner.sv
+++ b/rtl/top/llr_combiner.sv
@@ -15,6 +15,7 @@ module llr_combiner (
   input  logic         harq_in_tvalid,
   output logic         harq_in_tready,
   input  logic [239:0] harq_in_tdata,
+  input  logic         harq_in_tlast,
   input  logic [10:0]  harq_in_tuser,
 
   output logic         harq_out_tvalid,
@@ -24,10 +25,14 @@ module llr_combiner (
   output logic [12:0]  harq_out_tuser
 );
 
+  // A stored stream that ends without tlast is ended after this many cycles.
+  localparam int WAIT_LIMIT = 4096;
+
   logic         stored_valid;
   logic         stored_ready;
   logic [239:0] stored_data;
   logic [10:0]  stored_user;
+  logic         stored_last;
   logic         stored_error;
 
   logic         retx_word;
@@ -38,6 +43,13 @@ module llr_combiner (
   logic         use_stored;
   logic [239:0] saturated;
 
+  logic         missing;
+  logic         missing_next;
+  logic         ended_early;
+  logic         waiting;
+  logic         timed_out;
+  logic [11:0]  wait_count;
+
   logic         sum_valid;
   logic         sum_last;
   logic [12:0]  sum_user;
@@ -46,17 +58,21 @@ module llr_combiner (
   logic         sum_gated_clk;
 
   // Register the stored beats
+  // Once a window's stream has ended, both entries read as in error, so a word
+  // that leaves without its stored beat passes the sum mux unchanged.
   llr_skid #(
-    .WIDTH (251)
+    .WIDTH    (252),
+    .MARK_BIT (250)
   ) u_stored (
     .clk       (clk),
     .rst_n     (rst_n),
     .in_valid  (harq_in_tvalid),
     .in_ready  (harq_in_tready),
-    .in_data   ({harq_in_tuser, harq_in_tdata}),
+    .in_data   ({harq_in_tlast, harq_in_tuser, harq_in_tdata}),
     .out_valid (stored_valid),
     .out_ready (stored_ready),
-    .out_data  ({stored_user, stored_data})
+    .out_data  ({stored_last, stored_user, stored_data}),
+    .mark      (missing_next)
   );
 
   assign stored_error = stored_user[10];
@@ -67,9 +83,25 @@ module llr_combiner (
   assign sum_free     = ~sum_valid | out_ready;
   assign combine      = retx_word & stored_valid & match;
   assign discard      = retx_word & stored_valid & ~match;
-  assign pop          = sum_free & (head_valid & ~retx_word | combine);
+  assign pop          = sum_free & (head_valid & ~retx_word | combine | retx_word & missing);
   assign stored_ready = sum_free & combine | discard;
 
+  // End the stream at an early tlast, or after a wait with harq_out empty
+  assign ended_early  = sum_free & combine & stored_last & ~head_last;
+  assign waiting      = retx_word & ~missing & ~(stored_valid & match) & ~sum_valid & ~harq_out_tvalid;
+  assign timed_out    = waiting & (wait_count == 12'(WAIT_LIMIT - 1));
+  assign missing_next = missing & ~(pop & head_last) | ended_early | timed_out;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      missing    <= 1'b0;
+      wait_count <= '0;
+    end else begin
+      missing    <= missing_next;
+      wait_count <= waiting ? wait_count + 12'd1 : 12'd0;
+    end
+  end
+
   // Add each stored soft bit and saturate to -15..15
   for (genvar k = 0; k < 48; k++) begin : g_llr
     logic signed [5:0] sum;
diff --git a/rtl/top/llr_parser.sv b/rtl/top/llr_parser.sv
index 0e18f70..571fc7d 100644
--- a/rtl/top/llr_parser.sv
+++ b/rtl/top/llr_parser.sv
@@ -46,7 +46,8 @@ module llr_parser (
     .in_data   ({west_tag, west_code, west_q, west_i}),
     .out_valid (head_valid),
     .out_ready (head_ready),
-    .out_data  ({head_tag, head_code, head_q, head_i})
+    .out_data  ({head_tag, head_code, head_q, head_i}),
+    .mark      (1'b0)
   );
 
   // Copy the partition's ready
diff --git a/rtl/top/llr_skid.sv b/rtl/top/llr_skid.sv
index d3defb5..7d1e22e 100644
--- a/rtl/top/llr_skid.sv
+++ b/rtl/top/llr_skid.sv
@@ -1,7 +1,8 @@
 // Skid buffer
 
 module llr_skid #(
-  parameter int WIDTH = 8
+  parameter int WIDTH    = 8,
+  parameter int MARK_BIT = -1
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -10,12 +11,16 @@ module llr_skid #(
   input  logic [WIDTH-1:0] in_data,
   output logic             out_valid,
   input  logic             out_ready,
-  output logic [WIDTH-1:0] out_data
+  output logic [WIDTH-1:0] out_data,
+  input  logic             mark
 );
 
   // Keep one read select per 16 bits so that the output mux needs no buffer tree.
   localparam int COPIES = (WIDTH + 15) / 16;
 
+  // A negative MARK_BIT leaves mark unused
+  localparam int MARK_INDEX = (MARK_BIT >= 0) ? MARK_BIT : 0;
+
   logic             take;
   logic             give;
   logic [1:0]       filled;
@@ -56,6 +61,12 @@ module llr_skid #(
     if (!filled[1]) begin
       entry1 <= in_data;
     end
+
+    // Set the marked bit of both entries, held or free
+    if (MARK_BIT >= 0 && mark) begin
+      entry0[MARK_INDEX] <= 1'b1;
+      entry1[MARK_INDEX] <= 1'b1;
+    end
   end
 
   for (genvar b = 0; b < WIDTH; b++) begin : g_out
diff --git a/rtl/top/llr_top.sv b/rtl/top/llr_top.sv
index 5fc7223..f69ffe2 100644
--- a/rtl/top/llr_top.sv
+++ b/rtl/top/llr_top.sv
@@ -28,11 +28,11 @@ module llr_top (
 
   input  logic         harq_in_tvalid,
   output logic         harq_in_tready,
-  // Stored bits 255:240 and tlast carry nothing, since the header beat gives the window length.
+  // Stored bits 255:240 carry nothing
   // verilator lint_off UNUSEDSIGNAL
   input  logic [255:0] harq_in_tdata,
-  input  logic         harq_in_tlast,
   // verilator lint_on UNUSEDSIGNAL
+  input  logic         harq_in_tlast,
   input  logic [10:0]  harq_in_tuser,
   output logic         harq_out_tvalid,
   input  logic         harq_out_tready,
@@ -524,6 +524,7 @@ module llr_top (
     .harq_in_tvalid  (harq_in_tvalid),
     .harq_in_tready  (harq_in_tready),
     .harq_in_tdata   (harq_in_tdata[239:0]),
+    .harq_in_tlast   (harq_in_tlast),
     .harq_in_tuser   (harq_in_tuser),
     .harq_out_tvalid (harq_out_tvalid),
     .harq_out_tready (harq_out_tready),
