--- a/tb/hpf_model_pkg.sv	2026-12-26 03:26:31.538197946 +0000
+++ b/tb/hpf_model_pkg.sv	2026-12-26 03:47:46.826828881 +0000
@@ -277,94 +277,257 @@
 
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
+  // a flop of the crossing model and whether the bench can know it
+  typedef struct packed {
+    bit known;
+    bit value;
+  } level_t;
+
+  function automatic level_t level_not(level_t a);
+    return '{known: a.known, value: !a.value};
+  endfunction
+
+  function automatic level_t level_and(level_t a, level_t b);
+    return '{known: (a.known && b.known) || (a.known && !a.value) || (b.known && !b.value),
+             value: a.value && b.value};
+  endfunction
+
+  function automatic level_t level_or(level_t a, level_t b);
+    return level_not(level_and(level_not(a), level_not(b)));
+  endfunction
+
+  function automatic level_t level_of(bit value);
+    return '{known: 1'b1, value: value};
+  endfunction
+
+  // the configuration crossing of release 1.1 counted in edges of both clocks. each side takes the
+  // other's outputs as they stood before the edge, so edges of the two clocks may coincide. the model
+  // also holds each transfer to the protocol: every copy and snapshot is loaded at most once and only
+  // after the synchronizer delay, and one is dropped unloaded only while the core is pending.
   class hpf_crossing_model;
 
+    localparam int unsigned SYNC_STAGES = 2;
+
+    // the crossing reset and its answer have no reset, so the loop through them is known only once a
+    // core reset has held it at its rest for this many ring edges and core edges after them
+    localparam int unsigned SETTLE_RING_EDGES = 8;
+    localparam int unsigned SETTLE_CORE_EDGES = 3;
+
     // ring side
-    bit req;
-    bit ack_first;
-    bit ack_second;
-    bit req_known;
-    bit ack_first_known;
-    bit ack_second_known;
-    hpf_cfg_t cfg_copy;
+    level_t req;
+    level_t ack_first;
+    level_t ack_second;
+    level_t reset_first;
+    level_t reset_second;
+    level_t answer;
     bit load_cfg;
     bit load_stats;
+    copy_t copy;
+    snapshot_t stats_copy;
+    snapshot_t stats_copy_before;
+    bit stats_copy_known;
+    bit stats_copy_known_before;
 
     // core side
-    bit req_first;
-    bit req_second;
-    bit ack;
-    bit loaded;
+    level_t req_first;
+    level_t req_second;
+    level_t answer_first;
+    level_t answer_second;
+    level_t pending;
+    level_t crossing_reset;
+    level_t ack;
+    level_t loaded;
     bit loaded_before;
-    bit req_first_known;
-    bit req_second_known;
-    bit ack_known;
-    bit loaded_known;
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
+    bit in_reset;
+    int unsigned settle_ring;
+    int unsigned settle_core;
+    bit reset_since_copy;
+    bit reset_since_snapshot;
+    string violations [$];
 
     function new();
-      cfg_copy = CFG_RESET;
+      copy.cfg = CFG_RESET;
       core_cfg = CFG_RESET;
     endfunction
 
+    // the rest of the loop in a long core reset: pending and the crossing reset set, the ring holding req
+    // low with its answer high, and ack low
+    function void rest();
+      req = level_of(1'b0);
+      ack_first = level_of(1'b0);
+      ack_second = level_of(1'b0);
+      reset_first = level_of(1'b1);
+      reset_second = level_of(1'b1);
+      answer = level_of(1'b1);
+      req_first = level_of(1'b0);
+      req_second = level_of(1'b0);
+      answer_first = level_of(1'b1);
+      answer_second = level_of(1'b1);
+      pending = level_of(1'b1);
+      crossing_reset = level_of(1'b1);
+      ack = level_of(1'b0);
+      loaded = level_of(1'b0);
+    endfunction
+
     function bit ring_known();
-      return req_known && ack_first_known && ack_second_known;
+      return req.known && ack_first.known && ack_second.known && reset_first.known && reset_second.known &&
+             answer.known;
     endfunction
 
     function bit core_known();
-      return req_first_known && req_second_known && ack_known && loaded_known;
+      return req_first.known && req_second.known && answer_first.known && answer_second.known && pending.known &&
+             crossing_reset.known && ack.known && loaded.known;
     endfunction
 
     // {req, ack first stage, ack second stage} after the last ring edge
     function bit [2:0] ring_state();
-      return {req, ack_first, ack_second};
+      return {req.value, ack_first.value, ack_second.value};
     endfunction
 
-    function void ring_edge(bit ack_in, bit ack_in_known, hpf_cfg_t cfg);
-      load_cfg = ring_known() && !req && !ack_second;
-      load_stats = ring_known() && req && ack_second;
-      if (load_cfg) cfg_copy = cfg;
-      if (load_stats) ring_loads++;
-      req = !ack_second;
+    function void ring_edge(level_t ack_in, level_t reset_in, hpf_cfg_t cfg, snapshot_t snapshot_in);
+      bit known;
+      known = ring_known();
+      ring_edges++;
+      if (in_reset) settle_ring++;
+      load_cfg = known && !req.value && !ack_second.value && !reset_second.value;
+      load_stats = known && req.value && ack_second.value && !reset_second.value;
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
+      // the answer rises one edge after req is low, and req falls at once when the ring sees the
+      // crossing reset, whatever ack shows
+      answer = level_and(reset_second, level_not(req));
+      req = level_and(level_not(ack_second), level_not(reset_second));
       ack_second = ack_first;
       ack_first = ack_in;
-      req_known = ack_second_known;
-      ack_second_known = ack_first_known;
-      ack_first_known = ack_in_known;
+      reset_second = reset_first;
+      reset_first = reset_in;
     endfunction
 
-    // rst is the core domain's reset before the edge. forget marks the core side unknown, for a reset that
-    // the bench cannot time.
-    function void core_edge(bit req_in, bit req_in_known, hpf_cfg_t copy_in, bit rst, bit forget);
+    // rst is the core domain's reset before the edge, and requests the requests count in the statistics
+    // before it. forget marks the core side unknown, for a reset that the bench cannot time.
+    function void core_edge(level_t req_in, level_t answer_in, copy_t copy_in, bit [31:0] requests,
+                            bit requests_known, bit rst, bit forget);
       bit known;
+      level_t reset_in;
+      level_t load_in;
+      level_t ack_next;
+      level_t loaded_next;
+      level_t reset_next;
+      level_t pending_next;
       known = core_known();
-      loaded_before = loaded;
-      load = known && req_second && !ack && !rst;
+      core_edges++;
+      loaded_before = loaded.value;
+      load = known && req_second.value && !ack.value && !pending.value && !rst;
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
-      loaded_known = rst || (loaded_known && known);
-      ack_known = rst || req_second_known;
+      if (rst || pending.value) begin
+        reset_since_copy = 1'b1;
+        reset_since_snapshot = 1'b1;
+      end
+
+      // pending ends with the crossing reset once its answer is high and req is low. the crossing reset
+      // rises while pending once the answer is low.
+      reset_in = level_of(rst);
+      load_in = known ? level_of(load) : '{known: 1'b0, value: 1'b0};
+      ack_next = level_and(level_not(level_or(reset_in, pending)), req_second);
+      loaded_next = level_and(level_not(reset_in), level_or(loaded, load_in));
+      reset_next = level_and(pending, level_or(level_not(answer_second),
+                                               level_and(crossing_reset, level_or(req_second, reset_in))));
+      pending_next = level_or(reset_in, level_and(pending, level_not(level_and(crossing_reset,
+                                                                               level_and(answer_second, level_not(req_second))))));
+      ack = ack_next;
+      loaded = loaded_next;
+      crossing_reset = reset_next;
+      pending = pending_next;
       req_second = req_first;
-      req_second_known = req_first_known;
       req_first = req_in;
-      req_first_known = req_in_known;
+      answer_second = answer_first;
+      answer_first = answer_in;
+
+      // a long enough reset brings the loop to its rest from any start
+      in_reset = rst && !forget;
+      if (!in_reset) begin
+        settle_ring = 0;
+        settle_core = 0;
+      end else if (settle_ring >= SETTLE_RING_EDGES) begin
+        settle_core++;
+      end
+      if (settle_core >= SETTLE_CORE_EDGES) rest();
       if (forget) begin
-        req_first_known = 1'b0;
-        req_second_known = 1'b0;
-        ack_known = 1'b0;
-        loaded_known = 1'b0;
+        req_first.known = 1'b0;
+        req_second.known = 1'b0;
+        answer_first.known = 1'b0;
+        answer_second.known = 1'b0;
+        pending.known = 1'b0;
+        crossing_reset.known = 1'b0;
+        ack.known = 1'b0;
+        loaded.known = 1'b0;
       end
     endfunction
 
