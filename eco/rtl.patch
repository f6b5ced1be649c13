diff -ru a/rtl/hpf.sv b/rtl/hpf.sv
--- a/rtl/hpf.sv	2026-12-26 03:14:38.366140756 +0000
+++ b/rtl/hpf.sv	2026-12-26 03:14:51.445176237 +0000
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
+++ b/rtl/hpf_crossing_core.sv	2026-12-26 03:14:51.455187720 +0000
@@ -6,6 +6,8 @@
   input  logic scan_en,
   input  logic req,
   output logic ack,
+  output logic crossing_reset,
+  input  logic crossing_reset_seen,
   input  hpf_cfg_t cfg_copy,
   output hpf_cfg_t cfg,
   output logic cfg_loaded,
@@ -14,6 +16,8 @@
 );
 
   logic req_sync;
+  logic seen_sync;
+  logic crossing_reset_q;
   logic ack_q;
   logic load;
   logic loaded_q;
@@ -29,16 +33,39 @@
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
 
+  // The core's half of the crossing is set by the core reset and stays in its reset after the
+  // core reset ends, until the ring has seen it and has taken req low. While it is set, ack is
+  // low and nothing loads, so a core reset never moves ack behind the ring's back: the ring
+  // sees the reset before it acts on ack again, in any phase and whether or not ring_clk runs.
   always_ff @(posedge clk) begin
     if (rst) begin
+      crossing_reset_q <= 1'b1;
+    end else if (seen_sync && !req_sync) begin
+      crossing_reset_q <= 1'b0;
+    end
+  end
+
+  // ack follows req, and a rising req loads the configuration and takes the snapshot
+  assign load = req_sync && !ack_q && !rst && !crossing_reset_q;
+
+  always_ff @(posedge clk) begin
+    if (rst || crossing_reset_q) begin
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
@@ -74,6 +101,7 @@
   end
 
   assign ack = ack_q;
+  assign crossing_reset = crossing_reset_q;
   assign cfg = cfg_q;
   assign cfg_loaded = loaded_q;
   assign snapshot = snapshot_q;
diff -ru a/rtl/hpf_crossing_ring.sv b/rtl/hpf_crossing_ring.sv
--- a/rtl/hpf_crossing_ring.sv	2026-12-26 03:14:38.366097345 +0000
+++ b/rtl/hpf_crossing_ring.sv	2026-12-26 03:14:51.457990616 +0000
@@ -7,11 +7,14 @@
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
   logic req_q;
   logic load_cfg;
   logic load_stats;
@@ -26,13 +29,22 @@
     .q(ack_sync)
   );
 
-  // req is the inverted ack, so the four-phase handshake runs without a reset and
-  // keeps carrying the registers across during a ring reset
-  assign load_cfg = !req_q && !ack_sync;
-  assign load_stats = req_q && ack_sync;
+  // the reset of the core's half, seen here and sent back as its acknowledge
+  hpf_sync u_reset_sync (
+    .clk(clk),
+    .d(core_reset),
+    .q(reset_sync)
+  );
+
+  // req is the inverted ack, so the four-phase handshake runs without a reset of its own and
+  // keeps carrying the registers across during a ring reset. While the core's half is in its
+  // reset, req is held low and nothing loads: a transfer that the ring has not completed is
+  // withdrawn, and the next starts once the core's half has left its reset.
+  assign load_cfg = !req_q && !ack_sync && !reset_sync;
+  assign load_stats = req_q && ack_sync && !reset_sync;
 
   always_ff @(posedge clk) begin
-    req_q <= !ack_sync;
+    req_q <= !ack_sync && !reset_sync;
   end
 
   // configuration copy, held from req rising until ack
@@ -60,6 +72,7 @@
   end
 
   assign req = req_q;
+  assign core_reset_seen = reset_sync;
   assign cfg_copy = cfg_copy_q;
   assign stats = stats_q;
 
