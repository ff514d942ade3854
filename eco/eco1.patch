diff -ruN a/rtl/gorgonea_sgl.sv b/rtl/gorgonea_sgl.sv
--- a/rtl/gorgonea_sgl.sv
+++ b/rtl/gorgonea_sgl.sv
@@ -335,6 +335,7 @@
   logic                        fill_last;
   logic [NUM_LANES-1:0]        out_valid;
   logic [NUM_LANES-1:0]        out_aged;
+  logic [NUM_LANES-1:0]        out_age_aged;
   logic [NUM_LANES-1:0]        out_loaded;
   logic [NUM_LANES-1:0]        out_ready;
   logic [NUM_LANES-1:0][511:0] out_data;
@@ -392,6 +393,7 @@
       .fill_last      (fill_last),
       .out_valid      (out_valid[l]),
       .out_aged       (out_aged[l]),
+      .out_age_aged   (out_age_aged[l]),
       .out_loaded     (out_loaded[l]),
       .out_ready      (out_ready[l]),
       .out_data       (out_data[l]),
@@ -473,6 +475,7 @@
     .scan_en    (scan_en),
     .out_valid  (out_valid),
     .out_aged   (out_aged),
+    .out_age_aged (out_age_aged),
     .out_loaded (out_loaded),
     .out_ready  (out_ready),
     .out_data   (out_data),
diff -ruN a/rtl/sgl_lane.sv b/rtl/sgl_lane.sv
--- a/rtl/sgl_lane.sv
+++ b/rtl/sgl_lane.sv
@@ -43,6 +43,7 @@
 
   output logic         out_valid,
   output logic         out_aged,
+  output logic         out_age_aged,
   output logic         out_loaded,
   input  logic         out_ready,
   output logic [511:0] out_data,
@@ -320,6 +321,7 @@
     .packet_sent       (packet_sent),
     .packet_ready      (packet_ready),
     .packet_aged       (out_aged),
+    .packet_age_aged   (out_age_aged),
     .grant_age         (grant_age),
     .reads_outstanding (reads_outstanding),
     .idle              (segmenter_idle)
diff -ruN a/rtl/sgl_pl_arb.sv b/rtl/sgl_pl_arb.sv
--- a/rtl/sgl_pl_arb.sv
+++ b/rtl/sgl_pl_arb.sv
@@ -7,6 +7,7 @@
 
   input  logic [NUM_LANES-1:0]        out_valid,
   input  logic [NUM_LANES-1:0]        out_aged,
+  input  logic [NUM_LANES-1:0]        out_age_aged,
   input  logic [NUM_LANES-1:0]        out_loaded,
   output logic [NUM_LANES-1:0]        out_ready,
   input  logic [NUM_LANES-1:0][511:0] out_data,
@@ -118,9 +119,12 @@
   logic owner_ready;
   logic owner_yields;
 
-  // at a boundary a packet whose reads are recent waits while any other lane's packet is aged,
-  // even one whose first beat is still on its way
-  assign owner_yields = !in_packet && !out_aged[owner] && |out_aged;
+  // at a boundary a packet whose reads are recent waits behind a packet aged by its age, whose
+  // data is at the host, or behind a full window's packet whose first beat is ready
+  logic [NUM_LANES-1:0] holding;
+
+  assign holding      = out_age_aged | aged_ready;
+  assign owner_yields = !in_packet && !out_aged[owner] && |holding;
   assign owner_ready  = out_valid[owner] && (in_packet || out_sop[owner]) && !owner_yields;
   assign send         = owner_ready && credit_available && !rst;
 
diff -ruN a/rtl/sgl_segmenter.sv b/rtl/sgl_segmenter.sv
--- a/rtl/sgl_segmenter.sv
+++ b/rtl/sgl_segmenter.sv
@@ -40,6 +40,7 @@
   input  logic        packet_sent,
   output logic        packet_ready,
   output logic        packet_aged,
+  output logic        packet_age_aged,
   input  logic [11:0] grant_age,
   output logic [$clog2(READ_WINDOW):0] reads_outstanding,
   output logic        idle
@@ -346,6 +347,7 @@
       for (int i = 0; i < 4; i++)
         completed_history[i] <= '0;
       packet_aged <= 1'b0;
+      packet_age_aged <= 1'b0;
     end else begin
       packets_completed <= packets_completed + HISTORY_BITS'(info_push && info_data[16]);
       packets_sent <= packets_sent + HISTORY_BITS'(packet_sent);
@@ -357,6 +359,7 @@
       // a full window ages only a packet that still has reads to issue, because a complete
       // one may still wait a host read latency for its data; the registered count keeps the
       // segmenter's boundary choice off this path, at the cost of a cycle's delay after a push
+      packet_age_aged <= packet_sent ? aged_two : aged_one;
       packet_aged <= (packet_sent ? aged_two : aged_one) || ((info_full_next || !allowance_ok_next) && complete_packets == '0 && !info_push);
     end
   end
