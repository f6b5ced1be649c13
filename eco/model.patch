--- a/tb/hpf_model_pkg.sv	2026-12-26 03:26:31.538197946 +0000
+++ b/tb/hpf_model_pkg.sv	2026-12-26 03:32:49.080237383 +0000
@@ -277,49 +277,94 @@
 
   endclass
 
-  // the configuration crossing counted in edges of both clocks, as the specification describes it. each
-  // side takes the other's output as it stood before the edge, so edges of the two clocks may coincide.
-  // a flop is known once a core reset has settled the loop behind it.
+  // a statistics snapshot as the core took it at a load, numbered in load order, with the model's edge
+  // counts at the load and the requests count in it
+  typedef struct {
+    longint number;
+    longint ring_edge;
+    bit [31:0] requests;
+    bit known;
+  } snapshot_t;
+
+  // a configuration copy as the ring took it when req rose
+  typedef struct {
+    hpf_cfg_t cfg;
+    longint number;
+    longint ring_edge;
+    longint core_edge;
+  } copy_t;
+
+  // the configuration crossing of release 1.1 counted in edges of both clocks. each side takes the
+  // other's outputs as they stood before the edge, so edges of the two clocks may coincide. a flop is
+  // known once a core reset has settled the loop behind it. the model also holds each transfer to the
+  // protocol: every copy and snapshot is loaded at most once and only after the synchronizer delay, and
+  // one is dropped unloaded only while the core's half is in its reset.
   class hpf_crossing_model;
 
+    localparam int unsigned SYNC_STAGES = 2;
+
     // ring side
     bit req;
     bit ack_first;
     bit ack_second;
+    bit reset_first;
+    bit reset_second;
     bit req_known;
     bit ack_first_known;
     bit ack_second_known;
-    hpf_cfg_t cfg_copy;
+    bit reset_first_known;
+    bit reset_second_known;
     bit load_cfg;
     bit load_stats;
+    copy_t copy;
+    snapshot_t stats_copy;
+    snapshot_t stats_copy_before;
+    bit stats_copy_known;
+    bit stats_copy_known_before;
 
-    // core side
+    // core side, where held is the crossing's own reset that outlasts the core reset
     bit req_first;
     bit req_second;
+    bit seen_first;
+    bit seen_second;
+    bit held;
     bit ack;
     bit loaded;
     bit loaded_before;
     bit req_first_known;
     bit req_second_known;
+    bit seen_first_known;
+    bit seen_second_known;
+    bit held_known;
     bit ack_known;
     bit loaded_known;
-    hpf_cfg_t core_cfg;
     bit load;
+    hpf_cfg_t core_cfg;
+    snapshot_t snapshot;
+    longint loaded_copy;
 
-    longint ring_loads;
+    // counts and protocol checks
+    longint ring_edges;
+    longint core_edges;
+    longint copies;
     longint core_loads;
+    longint ring_loads;
+    bit reset_since_copy;
+    bit reset_since_snapshot;
+    string violations [$];
 
     function new();
-      cfg_copy = CFG_RESET;
+      copy.cfg = CFG_RESET;
       core_cfg = CFG_RESET;
     endfunction
 
     function bit ring_known();
-      return req_known && ack_first_known && ack_second_known;
+      return req_known && ack_first_known && ack_second_known && reset_first_known && reset_second_known;
     endfunction
 
     function bit core_known();
-      return req_first_known && req_second_known && ack_known && loaded_known;
+      return req_first_known && req_second_known && seen_first_known && seen_second_known && held_known &&
+             ack_known && loaded_known;
     endfunction
 
     // {req, ack first stage, ack second stage} after the last ring edge
@@ -327,42 +372,107 @@
       return {req, ack_first, ack_second};
     endfunction
 
-    function void ring_edge(bit ack_in, bit ack_in_known, hpf_cfg_t cfg);
-      load_cfg = ring_known() && !req && !ack_second;
-      load_stats = ring_known() && req && ack_second;
-      if (load_cfg) cfg_copy = cfg;
-      if (load_stats) ring_loads++;
-      req = !ack_second;
+    function void ring_edge(bit ack_in, bit ack_in_known, bit reset_in, bit reset_in_known, hpf_cfg_t cfg,
+                            snapshot_t snapshot_in);
+      bit known;
+      known = ring_known();
+      ring_edges++;
+      load_cfg = known && !req && !ack_second && !reset_second;
+      load_stats = known && req && ack_second && !reset_second;
+      stats_copy_before = stats_copy;
+      stats_copy_known_before = stats_copy_known;
+
+      if (load_cfg) begin
+        if (copy.number > 0 && loaded_copy != copy.number && !reset_since_copy) begin
+          violations.push_back($sformatf("configuration copy %0d was replaced before the core loaded it", copy.number));
+        end
+        copies++;
+        copy = '{cfg: cfg, number: copies, ring_edge: ring_edges, core_edge: core_edges};
+        reset_since_copy = 1'b0;
+      end
+      if (load_stats) begin
+        if (snapshot_in.number == stats_copy.number) begin
+          violations.push_back($sformatf("snapshot %0d was loaded twice", snapshot_in.number));
+        end
+        if (ring_edges - snapshot_in.ring_edge <= SYNC_STAGES) begin
+          violations.push_back($sformatf("snapshot %0d was loaded %0d ring edges after the core took it",
+                                         snapshot_in.number, ring_edges - snapshot_in.ring_edge));
+        end
+        stats_copy = snapshot_in;
+        ring_loads++;
+      end
+      stats_copy_known = (stats_copy_known || load_stats) && known && (!load_stats || snapshot_in.known);
+
+      // req falls at once when the ring sees the crossing reset, whatever ack shows
+      req_known = (ack_second_known && reset_second_known) || (ack_second_known && ack_second) ||
+                  (reset_second_known && reset_second);
+      req = !ack_second && !reset_second;
       ack_second = ack_first;
-      ack_first = ack_in;
-      req_known = ack_second_known;
       ack_second_known = ack_first_known;
+      ack_first = ack_in;
       ack_first_known = ack_in_known;
+      reset_second = reset_first;
+      reset_second_known = reset_first_known;
+      reset_first = reset_in;
+      reset_first_known = reset_in_known;
     endfunction
 
-    // rst is the core domain's reset before the edge. forget marks the core side unknown, for a reset that
-    // the bench cannot time.
-    function void core_edge(bit req_in, bit req_in_known, hpf_cfg_t copy_in, bit rst, bit forget);
+    // rst is the core domain's reset before the edge, and requests the requests count in the statistics
+    // before it. forget marks the core side unknown, for a reset that the bench cannot time.
+    function void core_edge(bit req_in, bit req_in_known, bit seen_in, bit seen_in_known, copy_t copy_in,
+                            bit [31:0] requests, bit requests_known, bit rst, bit forget);
       bit known;
+      bit release_known;
       known = core_known();
+      core_edges++;
       loaded_before = loaded;
-      load = known && req_second && !ack && !rst;
+      load = known && req_second && !ack && !held && !rst;
       if (load) begin
-        core_cfg = copy_in;
+        if (copy_in.number == loaded_copy) begin
+          violations.push_back($sformatf("configuration copy %0d was loaded twice", copy_in.number));
+        end
+        if (core_edges - copy_in.core_edge <= SYNC_STAGES) begin
+          violations.push_back($sformatf("configuration copy %0d was loaded %0d core edges after the ring took it",
+                                         copy_in.number, core_edges - copy_in.core_edge));
+        end
+        if (snapshot.number > 0 && stats_copy.number != snapshot.number && !reset_since_snapshot) begin
+          violations.push_back($sformatf("snapshot %0d was replaced before the ring loaded it", snapshot.number));
+        end
+        core_cfg = copy_in.cfg;
+        loaded_copy = copy_in.number;
         core_loads++;
+        snapshot = '{number: core_loads, ring_edge: ring_edges, requests: requests, known: requests_known};
+        reset_since_snapshot = 1'b0;
       end
       if (rst) core_cfg = CFG_RESET;
-      loaded = !rst && (loaded || load);
-      ack = !rst && req_second;
+      if (rst || held) begin
+        reset_since_copy = 1'b1;
+        reset_since_snapshot = 1'b1;
+      end
+
+      // held is set in reset and cleared once the ring has seen it and req is low
+      release_known = (seen_second_known && req_second_known) || (seen_second_known && !seen_second) ||
+                      (req_second_known && req_second);
+      ack_known = rst || (held_known && held) || (held_known && req_second_known);
+      ack = !rst && !held && req_second;
       loaded_known = rst || (loaded_known && known);
-      ack_known = rst || req_second_known;
+      loaded = !rst && (loaded || load);
+      held_known = rst || (held_known && !held) || (held_known && release_known);
+      held = rst || (held && !(seen_second && !req_second));
       req_second = req_first;
       req_second_known = req_first_known;
       req_first = req_in;
       req_first_known = req_in_known;
+      seen_second = seen_first;
+      seen_second_known = seen_first_known;
+      seen_first = seen_in;
+      seen_first_known = seen_in_known;
       if (forget) begin
         req_first_known = 1'b0;
         req_second_known = 1'b0;
+        seen_first_known = 1'b0;
+        seen_second_known = 1'b0;
+        held_known = 1'b0;
         ack_known = 1'b0;
         loaded_known = 1'b0;
       end
