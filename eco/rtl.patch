diff -ru a/rtl/hpf.sv b/rtl/hpf.sv
--- a/rtl/hpf.sv	2026-12-26 03:14:38.366140756 +0000
+++ b/rtl/hpf.sv	2026-12-26 03:39:49.183601070 +0000
@@ -60,6 +60,8 @@
   logic cfg_loaded;
   logic cfg_req;
   logic cfg_ack;
+  logic crossing_reset;
+  logic crossing_reset_seen;
   logic [STATS*32-1:0] core_stats;
   logic [STATS*32-1:0] stats_snapshot;
   logic [STATS*32-1:0] ring_stats;
@@ -161,6 +163,8 @@
     .cfg_copy(ring_cfg_copy),
     .req(cfg_req),
     .ack(cfg_ack),
+    .core_reset(crossing_reset),
+    .core_reset_seen(crossing_reset_seen),
     .snapshot(stats_snapshot),
     .stats(ring_stats)
   );
@@ -171,6 +175,8 @@
     .scan_en(scan_en),
     .req(cfg_req),
     .ack(cfg_ack),
+    .crossing_reset(crossing_reset),
+    .crossing_reset_seen(crossing_reset_seen),
     .cfg_copy(ring_cfg_copy),
     .cfg(core_cfg),
     .cfg_loaded(cfg_loaded),
diff -ru a/rtl/hpf_crossing_core.sv b/rtl/hpf_crossing_core.sv
--- a/rtl/hpf_crossing_core.sv	2026-12-26 03:14:38.366034327 +0000
+++ b/rtl/hpf_crossing_core.sv	2026-12-26 03:41:12.326296849 +0000
@@ -6,6 +6,8 @@
   input  logic scan_en,
   input  logic req,
   output logic ack,
+  output logic crossing_reset,
+  input  logic crossing_reset_seen,
   input  hpf_cfg_t cfg_copy,
   output hpf_cfg_t cfg,
   output logic cfg_loaded,
@@ -14,6 +16,9 @@
 );
 
   logic req_sync;
+  logic seen_sync;
+  logic reset_pending_q;
+  logic crossing_reset_q;
   logic ack_q;
   logic load;
   logic loaded_q;
@@ -29,16 +34,44 @@
     .q(req_sync)
   );
 
-  // ack follows req, and a rising req loads the configuration and takes the snapshot.
-  // ack is held low in reset, so the handshake waits until the core leaves reset.
-  assign load = req_sync && !ack_q && !rst;
+  hpf_sync u_seen_sync (
+    .clk(clk),
+    .d(crossing_reset_seen),
+    .q(seen_sync)
+  );
 
+  // A core reset leaves the crossing pending until one full handshake on crossing_reset has
+  // passed: it rises once the ring's answer is seen low, and falls, ending the pending state,
+  // once the answer is high and req is low. crossing_reset has no reset of its own, because a
+  // forced value could take an answer still in flight from an earlier reset, or from before a
+  // stop of ring_clk, for the answer to this one. While pending, ack is low and nothing loads.
   always_ff @(posedge clk) begin
     if (rst) begin
+      reset_pending_q <= 1'b1;
+    end else if (crossing_reset_q && seen_sync && !req_sync) begin
+      reset_pending_q <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    crossing_reset_q <= reset_pending_q && (!seen_sync || (crossing_reset_q && (req_sync || rst)));
+  end
+
+  // ack follows req, and a rising req loads the configuration and takes the snapshot
+  assign load = req_sync && !ack_q && !rst && !reset_pending_q;
+
+  always_ff @(posedge clk) begin
+    if (rst || reset_pending_q) begin
       ack_q <= 1'b0;
-      loaded_q <= 1'b0;
     end else begin
       ack_q <= req_sync;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      loaded_q <= 1'b0;
+    end else begin
       loaded_q <= loaded_q || load;
     end
   end
@@ -74,6 +107,7 @@
   end
 
   assign ack = ack_q;
+  assign crossing_reset = crossing_reset_q;
   assign cfg = cfg_q;
   assign cfg_loaded = loaded_q;
   assign snapshot = snapshot_q;
diff -ru a/rtl/hpf_crossing_ring.sv b/rtl/hpf_crossing_ring.sv
--- a/rtl/hpf_crossing_ring.sv	2026-12-26 03:14:38.366097345 +0000
+++ b/rtl/hpf_crossing_ring.sv	2026-12-26 03:39:49.180847547 +0000
@@ -7,11 +7,15 @@
   output hpf_cfg_t cfg_copy,
   output logic req,
   input  logic ack,
+  input  logic core_reset,
+  output logic core_reset_seen,
   input  logic [STATS*32-1:0] snapshot,
   output logic [STATS*32-1:0] stats
 );
 
   logic ack_sync;
+  logic reset_sync;
+  logic seen_q;
   logic req_q;
   logic load_cfg;
   logic load_stats;
@@ -26,13 +30,26 @@
     .q(ack_sync)
   );
 
-  // req is the inverted ack, so the four-phase handshake runs without a reset and
-  // keeps carrying the registers across during a ring reset
-  assign load_cfg = !req_q && !ack_sync;
-  assign load_stats = req_q && ack_sync;
+  // the core's crossing reset, answered once req is low
+  hpf_sync u_reset_sync (
+    .clk(clk),
+    .d(core_reset),
+    .q(reset_sync)
+  );
+
+  always_ff @(posedge clk) begin
+    seen_q <= reset_sync && !req_q;
+  end
+
+  // req is the inverted ack, so the four-phase handshake runs without a reset of its own and
+  // keeps carrying the registers across during a ring reset. While the core's crossing reset is
+  // seen, req is held low and nothing loads: a transfer that the ring has not completed is
+  // withdrawn, and the next starts once the crossing reset has ended.
+  assign load_cfg = !req_q && !ack_sync && !reset_sync;
+  assign load_stats = req_q && ack_sync && !reset_sync;
 
   always_ff @(posedge clk) begin
-    req_q <= !ack_sync;
+    req_q <= !ack_sync && !reset_sync;
   end
 
   // configuration copy, held from req rising until ack
@@ -60,6 +77,7 @@
   end
 
   assign req = req_q;
+  assign core_reset_seen = seen_q;
   assign cfg_copy = cfg_copy_q;
   assign stats = stats_q;
 
