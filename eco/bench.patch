--- a/tb/hpf_tb.sv	2026-12-26 03:26:31.538324313 +0000
+++ b/tb/hpf_tb.sv	2026-12-26 04:03:31.112847720 +0000
@@ -18,7 +18,9 @@
   localparam int unsigned MAX_FAILS = 20;
   localparam int unsigned PASS_LIMIT = 1200;
   localparam int unsigned HANDSHAKE_CYCLES = 6;
-  localparam int unsigned RESET_RING_EDGES = 3;
+  localparam int unsigned LOCK_CYCLES = 20;
+  localparam int unsigned RESTART_RING_EDGES = 10;
+  localparam int unsigned RESTART_CORE_EDGES = 3;
   localparam int STREAM_ID = -1;
 
   typedef enum int {TRAFFIC_NONE, TRAFFIC_RANDOM} traffic_e;
@@ -155,18 +157,23 @@
 
   // the configuration crossing as the bench expects it, with each side's output as the other last saw it
   hpf_crossing_model crossing = new();
-  bit crossing_req = 1'b0;
-  bit crossing_req_known = 1'b0;
-  bit crossing_ack = 1'b0;
-  bit crossing_ack_known = 1'b0;
-  hpf_cfg_t crossing_copy = CFG_RESET;
+  level_t crossing_req = '{known: 1'b0, value: 1'b0};
+  level_t crossing_answer = '{known: 1'b0, value: 1'b0};
+  level_t crossing_ack = '{known: 1'b0, value: 1'b0};
+  level_t crossing_reset = '{known: 1'b0, value: 1'b0};
+  copy_t crossing_copy = '{cfg: CFG_RESET, number: 0, ring_edge: 0, core_edge: 0};
+  snapshot_t crossing_snapshot = '{number: 0, ring_edge: 0, requests: 0, known: 1'b0};
+  bit [31:0] requests_at_core [8] = '{default: 32'h0};
+  bit requests_known_at_core [8] = '{default: 1'b0};
   longint stats_loads [$];
   bit [31:0] requests_at_edge [16];
   int resets_at_edge [16];
 
-  // ring traffic
+  // ring traffic, with accesses that must be sampled at a given ring edge ahead of the rest
   flit_t ring_queue [$];
   flit_t ring_reset_queue [$];
+  flit_t ring_timed [$];
+  longint ring_timed_edge [$];
   flit_t ring_sent = '{valid: 1'b0, cmd: 2'd0, addr: 16'h0, data: 32'h0, id: 0};
   int ring_next_id = 0;
   bit [31:0] ring_result [int];
@@ -184,6 +191,7 @@
   bit core_reset = 1'b1;
   bit core_reset_before = 1'b1;
   longint core_release_cycle = -1;
+  realtime core_release_time = 0.0;
   longint core_assert_ring_cycle = 0;
   realtime core_assert_time = 0.0;
   longint core_load_cycle = -1;
@@ -191,6 +199,27 @@
   bit core_unknown = 1'b0;
   int core_resets = 0;
 
+  // ring registers and the PLL as the bench expects them. EN follows PLL_CTRL.EN from the ring edge that
+  // writes it, and LOCK falls with EN and rises at the twentieth ref_clk edge after EN rises.
+  hpf_cfg_t registers = CFG_RESET;
+  bit pll_enable_copy = 1'b1;
+  bit pll_lock_copy = 1'b0;
+  int unsigned pll_lock_count = 0;
+
+  // first configuration load after each core reset, counted from the release edge in running ring edges
+  // to the edge at which req rises, and from there in core edges to the load. a release in a stop counts
+  // from the restart.
+  longint restart_release_ring = -1;
+  bit restart_pending = 1'b0;
+  bit restart_stopped = 1'b0;
+  int restart_count = 0;
+  longint restart_ring_worst [2] = '{0, 0};
+  longint restart_core_worst = 0;
+  string restart_worst_case [2] = '{"", ""};
+  string restart_label = "";
+  longint loads_at_reset = 0;
+  int short_resets = 0;
+
   // core traffic
   request_t request_queue [$];
   request_t current = '{addr: '0, opcode: '0};
@@ -287,12 +316,20 @@
   bit ring_clock_on = 1'b1;
   bit ring_stop_level = 1'b0;
   longint ring_restart_cycle = 0;
+  realtime restart_edge_time = 0.0;
   realtime ring_level_time = 0.0;
+  real ring_shift = 0.0;
 
+  // a shift asked for during a stop moves the grid later, which only lengthens the phase in which it
+  // falls
   initial begin
     #(ring_phase);
     forever begin
       #(RING_PERIOD_NS / 2.0);
+      if (!ring_clock_on && ring_shift > 0.0) begin
+        #(ring_shift);
+        ring_shift = 0.0;
+      end
       if (ring_clock_on || ring_clk != ring_stop_level) ring_clk = ~ring_clk;
     end
   end
@@ -398,10 +435,12 @@
     if (!ring_reset_before && ring_reset) ring_assert_cycle = ring_cycle;
     requests_at_edge[ring_cycle % 16] = model.stats[STAT_REQUESTS];
     resets_at_edge[ring_cycle % 16] = core_resets;
-    crossing.ring_edge(crossing_ack, crossing_ack_known, mirror_cfg());
+    crossing.ring_edge(crossing_ack, crossing_reset, registers, crossing_snapshot);
+    registers_edge();
     crossing_req <= crossing.req;
-    crossing_req_known <= crossing.req_known;
-    crossing_copy <= crossing.cfg_copy;
+    crossing_answer <= crossing.answer;
+    crossing_copy <= crossing.copy;
+    protocol_check();
     if (crossing.load_stats) begin
       stats_loads.push_back(ring_cycle);
       if (stats_loads.size() > 8) void'(stats_loads.pop_front());
@@ -450,7 +489,8 @@
 
   // reads of requests in every free ring slot show each load of the ring's statistics copy. a change
   // between two answers needs a load at an edge from the first to the second, and with traffic in every
-  // core cycle each load changes the value and loads come one handshake apart.
+  // core cycle each load changes the value and loads come one handshake apart. every answer must equal
+  // the requests count of the snapshot that the crossing model holds in the ring's copy.
   bit stream_on = 1'b0;
   longint stream_cycles [2] = '{-10, -10};
   bit [31:0] stream_values [2] = '{32'h0, 32'h0};
@@ -459,6 +499,7 @@
   int stream_changes = 0;
   int stream_periods = 0;
   int stream_ages = 0;
+  int stream_copies = 0;
 
   function automatic flit_t stream_flit();
     flit_t flit;
@@ -484,9 +525,19 @@
     int oldest;
     adjacent = stream_cycles[0] == ring_cycle - 1;
 
-    // counts no older than the bound, in running ring cycles
+    if (crossing.stats_copy_known_before && crossing.stats_copy_before.known) begin
+      stream_copies++;
+      if (value != crossing.stats_copy_before.requests) begin
+        fail($sformatf("requests reads %0d, but the ring's copy holds snapshot %0d with %0d", value,
+                       crossing.stats_copy_before.number, crossing.stats_copy_before.requests));
+      end
+    end
+
+    // counts no older than the bound, in running ring cycles, once a snapshot from after the last core
+    // reset has reached the ring
     oldest = (ring_cycle - STATS_BOUND) % 16;
-    if (ring_cycle > STATS_BOUND && crossing.core_known() && !core_unknown && resets_at_edge[oldest] == core_resets) begin
+    if (ring_cycle > STATS_BOUND && crossing.core_known() && !core_unknown && resets_at_edge[oldest] == core_resets &&
+        crossing.stats_copy_before.number > loads_at_reset) begin
       stream_ages++;
       if (value < requests_at_edge[oldest] || value > requests_at_edge[ring_cycle % 16]) begin
         fail($sformatf("requests reads %0d, outside the %0d to %0d counted in the last %0d ring cycles", value,
@@ -565,7 +616,11 @@
     flit_t flit;
     bit quiet;
     quiet = ring_rst_n && !ring_sync1 && !ring_sync2 && !ring_hold && !ring_reset;
-    if (quiet && ring_queue.size() > 0) flit = ring_queue.pop_front();
+    if (ring_timed.size() > 0 && ring_timed_edge[0] <= ring_cycle + 1) begin
+      if (ring_timed_edge[0] < ring_cycle + 1) fail($sformatf("an access due at ring edge %0d was late", ring_timed_edge[0]));
+      flit = ring_timed.pop_front();
+      void'(ring_timed_edge.pop_front());
+    end else if (quiet && ring_queue.size() > 0) flit = ring_queue.pop_front();
     else if (!quiet && ring_reset_queue.size() > 0) flit = ring_reset_queue.pop_front();
     else if (quiet && stream_on) flit = stream_flit();
     else flit = background_flit();
@@ -595,6 +650,26 @@
     return ring_next_id;
   endfunction
 
+  // an access sampled at the given ring edge ahead of every other, or at the next edge if one is already
+  // due there
+  function automatic void ring_send_at(longint due, flit_t flit);
+    if (ring_timed.size() > 0 && ring_timed_edge[$] >= due) due = ring_timed_edge[$] + 1;
+    ring_timed.push_back(flit);
+    ring_timed_edge.push_back(due);
+  endfunction
+
+  function automatic int ring_post_at(longint due, bit [1:0] cmd, bit [7:0] offset, bit [31:0] data);
+    flit_t flit;
+    ring_next_id++;
+    flit.valid = 1'b1;
+    flit.cmd = cmd;
+    flit.addr = {ring_node_id, offset};
+    flit.data = data;
+    flit.id = ring_next_id;
+    ring_send_at(due, flit);
+    return ring_next_id;
+  endfunction
+
   task automatic ring_wait(int id, output bit [31:0] result);
     while (!ring_result.exists(id) && !ring_dropped.exists(id)) @(negedge ring_clk);
     if (ring_dropped.exists(id)) begin
@@ -630,7 +705,10 @@
 
   always @(posedge core_clk_out) core_edge_time = $realtime;
 
-  always @(posedge ring_clk) ring_edge_time = $realtime;
+  always @(posedge ring_clk) begin
+    if ($realtime - ring_edge_time > RING_PERIOD_NS + 0.001) restart_edge_time = $realtime;
+    ring_edge_time = $realtime;
+  end
 
   always @(snoop_ready or promo_valid or promo_page or promo_count or rbus_out_valid) begin
     if (core_checks && $realtime != core_edge_time)
@@ -647,12 +725,52 @@
     core_sync2 = 1'b1;
   end
 
+  // the configuration registers and PLL_CTRL.EN as the ring domain holds them after each edge. unlike
+  // the mirror, they take a write sampled at the asserting edge of a ring reset for one cycle.
+  function automatic void registers_edge();
+    bit enable;
+    enable = pll_enable_copy;
+    if (ring_reset_before) begin
+      registers = CFG_RESET;
+      enable = 1'b1;
+    end else if (ring_sent.valid && ring_sent.cmd == RING_WRITE && ring_sent.addr[15:8] == ring_node_id) begin
+      case (ring_sent.addr[7:0])
+        REG_CTRL: registers.enable = ring_sent.data[0];
+        REG_OPCODE_MASK: registers.opcode_mask = ring_sent.data[15:0];
+        REG_SAMPLE_N: registers.sample_n = ring_sent.data[10:0];
+        REG_EPOCH_INSERTS: registers.epoch_inserts = ring_sent.data[15:0];
+        REG_EPOCH_CYCLES: registers.epoch_cycles = ring_sent.data;
+        REG_THRESHOLD: registers.threshold = ring_sent.data[11:0];
+        REG_PLL_CTRL: enable = ring_sent.data[0];
+        default: ;
+      endcase
+    end
+    if (!enable && pll_enable_copy) begin
+      pll_lock_count = 0;
+      pll_lock_copy = 1'b0;
+      core_sync1 = 1'b1;
+      core_sync2 = 1'b1;
+    end
+    pll_enable_copy = enable;
+  endfunction
+
+  always @(posedge ref_clk) begin
+    if (pll_enable_copy && pll_lock_count < LOCK_CYCLES) begin
+      pll_lock_count++;
+      pll_lock_copy = pll_lock_count == LOCK_CYCLES;
+    end
+  end
+
+  function automatic void protocol_check();
+    while (crossing.violations.size() > 0) fail($sformatf("crossing: %s", crossing.violations.pop_front()));
+  endfunction
+
   always @(posedge core_clk_out) begin
     core_cycle++;
     core_reset_before = core_reset;
     core_reset = core_hold;
     core_hold = core_sync2;
-    if (!core_rst_n) begin
+    if (!core_rst_n || !pll_lock_copy) begin
       core_sync1 = 1'b1;
       core_sync2 = 1'b1;
     end else begin
@@ -669,20 +787,52 @@
     end
     if (core_reset_before && !core_reset) begin
       core_release_cycle = core_cycle;
+      core_release_time = $realtime;
       core_checks = 1'b1;
-      if (!core_unknown && ring_cycle - core_assert_ring_cycle < RESET_RING_EDGES) begin
-        fail($sformatf("environment: a core reset began and ended with %0d ring_clk edges in it, fewer than %0d",
-                       ring_cycle - core_assert_ring_cycle, RESET_RING_EDGES));
-      end
+      restart_release_ring = ring_cycle;
+      restart_pending = !core_unknown;
+      restart_stopped = !ring_clock_on;
+      if (!core_unknown && ring_cycle - core_assert_ring_cycle < 3) short_resets++;
     end
-    crossing.core_edge(crossing_req, crossing_req_known, crossing_copy, core_reset_before, core_unknown || core_cycle < 4);
+    crossing.core_edge(crossing_req, crossing_answer, crossing_copy, requests_at_core[(core_cycle + 5) % 8],
+                       requests_known_at_core[(core_cycle + 5) % 8], core_reset_before, core_unknown || core_cycle < 4);
     crossing_ack <= crossing.ack;
-    crossing_ack_known <= crossing.ack_known;
+    crossing_reset <= crossing.crossing_reset;
+    crossing_snapshot <= crossing.snapshot;
+    requests_at_core[core_cycle % 8] = model.stats[STAT_REQUESTS];
+    requests_known_at_core[core_cycle % 8] = !core_unknown;
+    protocol_check();
     if (crossing.load && !crossing.loaded_before) core_load_cycle = core_cycle;
+    if (crossing.load && restart_pending) restart_measure(crossing_copy);
   end
 
+  // the copy of the first load after a core reset was taken when req rose after the release
+  function automatic void restart_measure(copy_t copy);
+    longint ring_edges;
+    longint core_edges;
+    restart_pending = 1'b0;
+    if (!crossing.core_known() || !crossing.ring_known()) return;
+    ring_edges = copy.ring_edge - restart_release_ring;
+    core_edges = crossing.core_edges - copy.core_edge;
+    restart_count++;
+    if (copy.ring_edge <= restart_release_ring) begin
+      fail($sformatf("the first configuration load after the core reset took copy %0d, from ring edge %0d, before the release at ring edge %0d",
+                     copy.number, copy.ring_edge, restart_release_ring));
+    end else if (ring_edges > RESTART_RING_EDGES || core_edges > RESTART_CORE_EDGES) begin
+      fail($sformatf("req rose %0d running ring edges after the core reset ended and the core loaded %0d core edges later, beyond %0d and %0d",
+                     ring_edges, core_edges, RESTART_RING_EDGES, RESTART_CORE_EDGES));
+    end
+    if (ring_edges > restart_ring_worst[restart_stopped]) begin
+      restart_ring_worst[restart_stopped] = ring_edges;
+      restart_worst_case[restart_stopped] = restart_label != "" ? restart_label :
+                                            core_resets > 0 ? $sformatf("core reset %0d", core_resets) : "start-up";
+    end
+    if (core_edges > restart_core_worst) restart_core_worst = core_edges;
+  endfunction
+
   function automatic void core_reset_started();
     core_resets++;
+    loads_at_reset = crossing.core_loads;
     model.reset();
     expected.delete();
     promo_new = 1'b1;
@@ -699,7 +849,7 @@
       return ring_clock_on && core_cycle - core_release_cycle > READY_LIMIT &&
              core_cycle - ring_restart_cycle > READY_LIMIT;
     end
-    if (!crossing.loaded) return 1'b0;
+    if (!crossing.loaded.value) return 1'b0;
     due = core_load_cycle > core_release_cycle ? core_load_cycle : core_release_cycle;
     return core_cycle - due > READY_LIMIT;
   endfunction
@@ -721,7 +871,7 @@
         end
         ready_up = 1'b1;
         ready_rise_cycle = core_cycle;
-        model.configure(mirror_cfg());
+        model.configure(crossing.core_known() ? crossing.core_cfg : mirror_cfg());
       end else if (snoop_ready !== 1'b0) begin
         fail("snoop_ready unknown after the core reset");
       end else if (!ready_late_reported && ready_overdue()) begin
@@ -1326,11 +1476,16 @@
 
   // ring clock stops
 
-  typedef enum int {STOP_ALONE, STOP_RING_RESET, STOP_CORE_RESET, STOP_BOTH_RESETS} stop_e;
+  typedef enum int {STOP_ALONE, STOP_RING_RESET, STOP_CORE_RESET, STOP_BOTH_RESETS, STOP_CORE_RESET_INSIDE,
+                    STOP_BOTH_RESETS_INSIDE} stop_e;
 
   // ring side of the crossing after an edge, {req, ack first stage, ack second stage}, in handshake order
   bit [2:0] stop_states [HANDSHAKE_CYCLES] = '{3'b100, 3'b110, 3'b111, 3'b011, 3'b001, 3'b000};
-  int stops_reached [HANDSHAKE_CYCLES][2][4];
+  int stops_reached [HANDSHAKE_CYCLES][2][6];
+  int restart_cases = 0;
+  int lock_cases = 0;
+  int reset_cases = 0;
+  int first_accesses = 0;
 
   function automatic string configuration_phase(bit [2:0] state);
     case (state)
@@ -1367,7 +1522,6 @@
   // stops the clock after the edge that leaves the crossing in the given state, so it stays in that state
   task automatic stop_in_state(bit [2:0] state, bit level);
     wait_ring_state(state);
-    if (!mirror_pll_en || !lock_value) fail("environment: the ring clock stopped while the PLL is off or relocking");
     ring_stop_level = level;
     ring_clock_on = 1'b0;
   endtask
@@ -1384,32 +1538,111 @@
     foreach (offsets[i]) expect_register(offsets[i], mirror_value(offsets[i], known), label);
   endtask
 
+  // a statistics read and a configuration write in the first ring cycle after a reset ends, in either
+  // order. the read is checked like the stream. after a ring reset the write sets CTRL.enable again, and
+  // after a core reset it toggles opcode 14 in the mask, which the core must use from its first load on.
+  function automatic void first_cycle_access(longint due, bit after_ring_reset, bit write_first);
+    flit_t write;
+    ring_next_id++;
+    write.valid = 1'b1;
+    write.cmd = RING_WRITE;
+    write.addr = {ring_node_id, after_ring_reset ? REG_CTRL : REG_OPCODE_MASK};
+    write.data = after_ring_reset ? 32'd1 : 32'(mirror_opcode_mask ^ 16'h4000);
+    write.id = ring_next_id;
+    if (write_first) begin
+      ring_send_at(due, write);
+      ring_send_at(due + 1, stream_flit());
+    end else begin
+      ring_send_at(due, stream_flit());
+      ring_send_at(due + 1, write);
+    end
+    first_accesses++;
+  endfunction
+
+  // the first ring edge after the release of a core reset whose input rose just now, with the ring clock
+  // running. the release edge is the fourth core edge after the rise.
+  function automatic longint ring_edge_after_release();
+    realtime release_time;
+    release_time = core_edge_time + 4.0 * ref_period / 10.0;
+    return ring_cycle + longint'($floor((release_time - ring_edge_time) / RING_PERIOD_NS)) + 1;
+  endfunction
+
+  // the core reset begins and ends in the stop. the core's half of the crossing must wait for the ring, so
+  // snoop_ready stays low past the initial pass.
+  task automatic core_reset_inside_stop(string label);
+    longint start;
+    core_rst_n = 1'b0;
+    #(CORE_RESET_NS + real'(below(0, 40)) * 0.1);
+    core_rst_n = 1'b1;
+    while (!core_checks || core_reset) @(negedge core_clk_out);
+    start = core_cycle;
+    while (core_cycle < start + INITIAL_PASS + 40) begin
+      if (snoop_ready !== 1'b0) begin
+        fail($sformatf("%s: snoop_ready rose %0d cycles after a core reset inside the stop", label,
+                       core_cycle - core_release_cycle));
+        break;
+      end
+      @(negedge core_clk_out);
+    end
+  endtask
+
+  // after the restart: the handshake period returns, the new configuration is in use, and the statistics
+  // and registers agree with the model
+  task automatic restart_checks(string label);
+    longint periods;
+    settle();
+    traffic_mode = TRAFFIC_RANDOM;
+    periods = stream_periods;
+    wait_ring(10 * HANDSHAKE_CYCLES);
+    if (stream_periods < periods + 4) begin
+      fail($sformatf("%s: %0d handshake periods seen after the restart, expected at least 4", label,
+                     stream_periods - periods));
+    end
+
+    quiesce();
+    repeat (3 * hpf_model::window_size(mirror_sample_n)) begin
+      request_queue.push_back('{addr: {random_page(0), 12'(random32(0))}, opcode: 4'hf});
+    end
+    check_stats(label);
+    expect_config_registers(label);
+  endtask
+
   // one stop of the ring clock in a given state. a new opcode mask is in flight when the clock stops, and
-  // opcode 15 is sampled only under the new one. traffic on opcodes 8 to 14, which no configuration samples,
-  // keeps the statistics moving for the stream of reads once the clock runs again.
+  // opcode 15 is sampled only under the new one. traffic on opcodes 8 to 14, which no configuration samples
+  // unless a reset case adds opcode 14, keeps the statistics moving for the stream of reads once the clock
+  // runs again.
   task automatic stop_case(int position, bit level, stop_e kind, int index);
     bit [2:0] state;
     string label;
     real length;
     longint restart_edge;
-    longint periods;
+    longint core_due = 0;
     bit held_valid;
     bit [1:0] held_cmd;
     bit [RING_ADDR_BITS-1:0] held_addr;
     bit [RING_DATA_BITS-1:0] held_data;
     bit ring_reset_in_stop;
     bit core_reset_in_stop;
+    bit core_reset_inside;
+    int unsigned samples;
 
     state = stop_states[position];
     label = $sformatf("stop %0d (%b, %s, %s)", index, state, level ? "high" : "low", kind.name());
-    ring_reset_in_stop = kind inside {STOP_RING_RESET, STOP_BOTH_RESETS};
+    restart_label = label;
+    ring_reset_in_stop = kind inside {STOP_RING_RESET, STOP_BOTH_RESETS, STOP_BOTH_RESETS_INSIDE};
     core_reset_in_stop = kind inside {STOP_CORE_RESET, STOP_BOTH_RESETS};
+    core_reset_inside = kind inside {STOP_CORE_RESET_INSIDE, STOP_BOTH_RESETS_INSIDE};
     traffic_opcodes = 16'h00ff;
     traffic_mode = TRAFFIC_RANDOM;
     wait_core(100 + below(0, 100));
     ring_write(REG_OPCODE_MASK, 32'(mirror_opcode_mask ^ 16'h8000));
     stop_in_state(state, level);
     stops_reached[position][level][kind]++;
+    restart_edge = ring_cycle;
+
+    // accesses after a reset inside the stop go at the restart edge. they are queued now, because a clock
+    // stopped low drives the flit for that edge at its falling edge.
+    if (core_reset_inside) first_cycle_access(restart_edge + 1, 1'b0, index % 2 == 0);
     held_valid = ring_out_valid;
     held_cmd = ring_out_cmd;
     held_addr = ring_out_addr;
@@ -1425,11 +1658,14 @@
     end
     #(length * 0.5);
 
-    // a core reset that begins in the stop ends only after the clock has run again
+    // a core reset that begins in the stop ends only after the clock has run again, unless it is one of
+    // the inside kinds
     if (core_reset_in_stop) begin
       core_rst_n = 1'b0;
       while (!core_reset) @(posedge core_clk_out);
       #(0.4 + real'(below(0, 40)) * 0.1);
+    end else if (core_reset_inside) begin
+      core_reset_inside_stop(label);
     end else begin
       #(length * 0.3);
     end
@@ -1437,46 +1673,232 @@
         ring_out_data !== held_data) begin
       fail($sformatf("%s: ring outputs moved while the clock was stopped", label));
     end
+
+    // the ring's first write enables sampling again, so traffic waits until it is in use
     traffic_opcodes = 16'h7f00;
-    restart_edge = ring_cycle;
+    if (ring_reset_in_stop) traffic_mode = TRAFFIC_NONE;
     restart_ring_clock();
     if (core_reset_in_stop) begin
       #(CORE_RESET_NS);
       core_rst_n = 1'b1;
+      core_due = ring_edge_after_release();
+      if (!ring_reset_in_stop) first_cycle_access(core_due, 1'b0, index % 2 == 0);
+      else if (core_due > restart_edge + 5) first_cycle_access(core_due, 1'b1, index % 2 == 0);
+    end
+    if (ring_reset_in_stop && !(core_reset_in_stop && core_due > restart_edge + 5)) begin
+      first_cycle_access(restart_edge + 5, 1'b1, index % 2 == 0);
     end
 
     // a ring reset from the stop asserts at the second edge and is released at the fourth
+    samples = model.stats[STAT_SAMPLES];
     if (ring_reset_in_stop) begin
       wait_ring_released();
       if (ring_assert_cycle != restart_edge + 2 || ring_release_cycle != restart_edge + 4) begin
         fail($sformatf("%s: ring reset asserted %0d and released %0d edges after the restart", label,
                        ring_assert_cycle - restart_edge, ring_release_cycle - restart_edge));
       end
-      last_write_cycle = ring_release_cycle;
+      if (last_write_cycle < ring_release_cycle) last_write_cycle = ring_release_cycle;
     end
-    if (core_reset_in_stop) wait_ready();
-    settle();
+    if (core_reset_in_stop || core_reset_inside) wait_ready();
+    restart_checks(label);
+    if (ring_reset_in_stop) begin
+      if (model.stats[STAT_SAMPLES] == samples) fail($sformatf("%s: nothing was sampled after the ring reset", label));
+      write_config(config_of(1'b1, 2, 3, 16'h00ff));
+    end
+  endtask
 
-    // the handshake period returns
-    periods = stream_periods;
-    wait_ring(10 * HANDSHAKE_CYCLES);
-    if (stream_periods < periods + 4) begin
-      fail($sformatf("%s: %0d handshake periods seen after the restart, expected at least 4", label,
-                     stream_periods - periods));
+  // a core reset that begins in a stop and is released within a few core cycles of the first rising edge
+  // after the restart, before or after it
+  task automatic reset_at_restart(int position, int offset, int index);
+    bit [2:0] state;
+    bit level;
+    string label;
+    real core_period;
+    realtime grid;
+    realtime restart_time;
+    realtime first_core;
+    realtime release_time;
+    realtime rise_time;
+    longint stop_edge;
+    longint due;
+
+    state = stop_states[position];
+    level = index % 2;
+    label = $sformatf("restart %0d (%b, %s, released %0d core cycles from the restart edge)", index, state,
+                      level ? "high" : "low", offset);
+    restart_label = label;
+    traffic_opcodes = 16'h00ff;
+    traffic_mode = TRAFFIC_RANDOM;
+    wait_core(100 + below(0, 100));
+    stop_in_state(state, level);
+    stop_edge = ring_cycle;
+    traffic_opcodes = 16'h7f00;
+
+    // the grid runs on from the last ring edge, and a clock stopped high falls once before it rises
+    core_period = ref_period / 10.0;
+    grid = ring_level_time + RING_PERIOD_NS / 2.0 *
+           $ceil(($realtime + CORE_RESET_NS + 20.0 - ring_level_time) / (RING_PERIOD_NS / 2.0));
+    restart_time = grid + (level ? RING_PERIOD_NS / 2.0 : 0.0);
+    first_core = core_edge_time + core_period * ($floor((restart_time - core_edge_time) / core_period) + 1.0);
+    release_time = first_core + real'(offset) * core_period;
+    rise_time = release_time - 3.5 * core_period;
+    if (release_time < restart_time) due = stop_edge + 1;
+    else due = stop_edge + 2 + longint'($floor((release_time - restart_time) / RING_PERIOD_NS));
+    first_cycle_access(due, 1'b0, index % 2 == 0);
+    core_rst_n = 1'b0;
+    fork
+      begin
+        #(rise_time - $realtime);
+        core_rst_n = 1'b1;
+      end
+      begin
+        #(grid - 0.1 - $realtime);
+        restart_ring_clock();
+      end
+    join
+
+    while (ring_cycle < stop_edge + 1 || core_reset) @(negedge core_clk_out);
+    if (core_release_time - release_time > 0.001 || release_time - core_release_time > 0.001 ||
+        restart_edge_time - restart_time > 0.001 || restart_time - restart_edge_time > 0.001) begin
+      fail($sformatf("%s: released at %0.3f ns and restarted at %0.3f ns, planned %0.3f and %0.3f", label,
+                     core_release_time, restart_edge_time, release_time, restart_time));
     end
+    restart_cases++;
+    wait_ready();
+    restart_checks(label);
+  endtask
+
+  // a loss of lock whose core reset begins and ends inside one stop. EN falls at one ring edge and rises at
+  // the next, and the clock stops after the second. the core clock stops with EN, so the ring takes the
+  // same ack at both edges and stops with its two ack stages equal.
+  bit [2:0] lock_states [4] = '{3'b100, 3'b111, 3'b011, 3'b000};
+
+  function automatic bit [2:0] state_before_lock_loss(bit [2:0] state);
+    case (state)
+      3'b100: return 3'b000;
+      3'b111: return 3'b100;
+      3'b011: return 3'b110;
+      default: return 3'b011;
+    endcase
+  endfunction
 
+  task automatic lock_loss_in_stop(int position, bit level, int index);
+    bit [2:0] state;
+    string label;
+    longint stop_edge;
+    longint start;
+
+    state = lock_states[position];
+    label = $sformatf("lock %0d (%b, %s)", index, state, level ? "high" : "low");
+    restart_label = label;
+
+    // the neighbours hold their valids low while the PLL is off
     quiesce();
-    repeat (3 * hpf_model::window_size(mirror_sample_n)) begin
-      request_queue.push_back('{addr: {random_page(0), 12'(random32(0))}, opcode: 4'hf});
+    bus_rate = 0;
+    wait_core(8);
+    lock_known = 1'b0;
+    wait_ring_state(state_before_lock_loss(state));
+    void'(ring_post_at(ring_cycle + 1, RING_WRITE, REG_PLL_CTRL, 32'd0));
+    void'(ring_post_at(ring_cycle + 2, RING_WRITE, REG_PLL_CTRL, 32'd1));
+    repeat (2) @(posedge ring_clk);
+    #(0.05);
+    ring_stop_level = level;
+    ring_clock_on = 1'b0;
+    stop_edge = ring_cycle;
+    first_cycle_access(stop_edge + 1, 1'b0, index % 2 == 0);
+    if (crossing.ring_state() != state) begin
+      fail($sformatf("%s: the crossing stopped in state %b", label, crossing.ring_state()));
+    end
+    lock_cases++;
+
+    // the core clock restarted on a ring edge, so the grid moves a quarter of a core cycle to keep the
+    // two clocks' edges apart
+    ring_shift = ref_period / 40.0;
+    traffic_opcodes = 16'h7f00;
+    traffic_mode = TRAFFIC_RANDOM;
+    while (!core_reset) @(negedge core_clk_out);
+    while (core_reset) @(negedge core_clk_out);
+    start = core_cycle;
+    while (core_cycle < start + INITIAL_PASS + 40) begin
+      if (snoop_ready !== 1'b0) begin
+        fail($sformatf("%s: snoop_ready rose %0d cycles after the core reset of a loss of lock inside the stop",
+                       label, core_cycle - core_release_cycle));
+        break;
+      end
+      @(negedge core_clk_out);
     end
-    check_stats(label);
-    expect_config_registers(label);
-    if (ring_reset_in_stop) write_config(config_of(1'b1, 2, 3, 16'h00ff));
+
+    restart_ring_clock();
+    wait_ready();
+    wait_lock();
+    bus_rate = 128;
+    restart_checks(label);
+  endtask
+
+  // a second core reset inside a stop that froze the ring while it still answered the first. the core
+  // must not take that answer for the second, so it stays pending through a whole handshake of the
+  // crossing reset after the restart. the ring stops at the core edge that ends the first crossing reset,
+  // before it has seen the end and at the level it has then, or after its first stage has seen it.
+  task automatic reset_after_reset(bit first_stage, bit level, int index);
+    string label;
+    longint stop_edge;
+    bit stopped;
+    int tries;
+
+    restart_label = $sformatf("second reset %0d", index);
+    stopped = 1'b0;
+    tries = 0;
+    while (!stopped && tries < 4) begin
+      traffic_opcodes = 16'h00ff;
+      traffic_mode = TRAFFIC_RANDOM;
+      wait_core(100 + below(0, 100));
+      core_rst_n = 1'b0;
+      #(CORE_RESET_NS);
+      core_rst_n = 1'b1;
+      do begin
+        @(posedge core_clk_out);
+        #(0.01);
+      end while (!core_checks || core_reset || crossing.pending.value);
+      tries++;
+      if (crossing.reset_first.value) begin
+        if (first_stage) begin
+          @(posedge ring_clk);
+          #(0.05);
+          ring_stop_level = level;
+        end else begin
+          ring_stop_level = ring_clk;
+        end
+        ring_clock_on = 1'b0;
+        stopped = 1'b1;
+      end else begin
+        wait_ready();
+      end
+    end
+    stop_edge = ring_cycle;
+    if (first_stage) label = $sformatf("second reset %0d (end seen by the first stage, ", index);
+    else label = $sformatf("second reset %0d (end not seen, ", index);
+    label = {label, ring_stop_level ? "high)" : "low)"};
+    restart_label = label;
+    if (!stopped || crossing.reset_first.value != !first_stage || !crossing.reset_second.value ||
+        !crossing.answer.value) begin
+      fail($sformatf("%s: the ring stopped with its crossing reset stages at %b%b and its answer at %b after %0d tries",
+                     label, crossing.reset_first.value, crossing.reset_second.value, crossing.answer.value, tries));
+    end
+
+    // a clock stopped low has already driven the flit for the first edge
+    traffic_opcodes = 16'h7f00;
+    first_cycle_access(stop_edge + (ring_stop_level || first_stage ? 1 : 2), 1'b0, 1'b1);
+    #(20.0 + real'(below(0, 100)));
+    core_reset_inside_stop(label);
+    reset_cases++;
+    restart_ring_clock();
+    wait_ready();
+    restart_checks(label);
   endtask
 
-  // a core reset that sees exactly the three ring edges that the specification asks for, the first of them
-  // just before ack falls. the ring takes the old ack at that edge, so req is low when the clock stops after
-  // the third, and the core cannot load its configuration until the clock runs again.
+  // a core reset with three ring edges in it, the first just before ack falls. the ring takes the old ack
+  // at that edge, so req is low when the clock stops after the third, and the core cannot load its
+  // configuration until the clock runs again.
   task automatic core_reset_before_restart();
     realtime first_edge;
     realtime asserting;
@@ -1484,6 +1906,7 @@
     real core_period;
     longint start;
 
+    restart_label = "core reset released in a stop, req low";
     traffic_opcodes = 16'h00ff;
     traffic_mode = TRAFFIC_RANDOM;
     wait_core(200);
@@ -1501,7 +1924,7 @@
     if (core_assert_time - asserting > 0.001 || asserting - core_assert_time > 0.001 || core_assert_ring_cycle != start) begin
       fail("the core reset did not assert just before a ring edge");
     end
-    repeat (start + RESET_RING_EDGES - ring_cycle) @(posedge ring_clk);
+    repeat (start + 3 - ring_cycle) @(posedge ring_clk);
     #(0.05);
     ring_stop_level = 1'b0;
     ring_clock_on = 1'b0;
@@ -1532,12 +1955,12 @@
     check_stats("core reset released in a stop, req low");
   endtask
 
-  // a write during a core reset, after req has risen, is not in the copy that the core loads at the release.
-  // the ring clock stops before the release, and the core loads without it.
+  // a write during a core reset, after req has risen, is in the copy of the first load after the release.
+  // the ring clock stops before the release, so the core waits for it through the initial pass.
   task automatic write_during_core_reset();
-    hpf_cfg_t held;
+    longint start;
+    restart_label = "write during a core reset";
     write_config(config_of(1'b1, 2, 3));
-    held = mirror_cfg();
     quiesce();
 
     @(posedge core_clk_out);
@@ -1551,18 +1974,23 @@
     ring_clock_on = 1'b0;
     core_rst_n = 1'b1;
 
+    while (!core_checks || core_reset) @(negedge core_clk_out);
+    start = core_cycle;
+    while (core_cycle < start + INITIAL_PASS + 100) begin
+      if (snoop_ready !== 1'b0) begin
+        fail("snoop_ready rose with the ring clock stopped since before the release");
+        break;
+      end
+      @(negedge core_clk_out);
+    end
+    restart_ring_clock();
     wait_ready();
-    if (crossing.core_cfg !== held) fail("the core loaded a copy other than the one taken before the write");
-    model.configure(crossing.core_cfg);
+    if (crossing.core_cfg !== mirror_cfg()) fail("the first load after the release missed the write made during the reset");
     traffic_mode = TRAFFIC_RANDOM;
     wait_core(800);
-    quiesce();
-
-    restart_ring_clock();
-    last_write_cycle = ring_cycle;
-    settle();
     check_stats("write during a core reset");
-    if (model.stats[STAT_SAMPLES] == 0) fail("no page was sampled with the copy held over the core reset");
+    if (model.stats[STAT_REQUESTS] == 0) fail("no request reached the core after the write during the reset");
+    if (model.stats[STAT_SAMPLES] != 0) fail("pages were sampled after CTRL.enable was cleared during the reset");
   endtask
 
   task automatic test_ring_clock_stop();
@@ -1580,7 +2008,7 @@
     stream_on = 1'b1;
 
     index = 0;
-    for (int kind = STOP_ALONE; kind <= STOP_BOTH_RESETS; kind++) begin
+    for (int kind = STOP_ALONE; kind <= STOP_BOTH_RESETS_INSIDE; kind++) begin
       foreach (stop_states[i]) begin
         for (int level = 0; level < 2; level++) begin
           stop_case(i, level, stop_e'(kind), index);
@@ -1588,6 +2016,26 @@
         end
       end
     end
+
+    // a core reset released next to the restart edge, and a loss of lock inside a stop
+    for (int offset = -2; offset <= 2; offset++) begin
+      foreach (stop_states[i]) begin
+        reset_at_restart(i, offset, index);
+        index++;
+      end
+    end
+    foreach (lock_states[i]) begin
+      for (int level = 0; level < 2; level++) begin
+        lock_loss_in_stop(i, level, index);
+        index++;
+      end
+    end
+    for (int first_stage = 0; first_stage < 2; first_stage++) begin
+      for (int level = 0; level < 2; level++) begin
+        reset_after_reset(first_stage, level, index);
+        index++;
+      end
+    end
     stream_on = 1'b0;
 
     // every state at both levels in each kind of stop
@@ -1601,11 +2049,17 @@
         fail($sformatf("no stop in state %b at level %0d, kind %0d", stop_states[i], level, kind));
       end
     end
-    note($sformatf("%0d of %0d stops reached: %0d configuration phases, %0d statistics phases, %0d copy changes, %0d ages and %0d handshake periods checked",
-                   reached, HANDSHAKE_CYCLES * 8, configuration.size(), statistics.size(), stream_changes, stream_ages,
-                   stream_periods));
-    if (stream_periods < 48 * 4) fail($sformatf("only %0d handshake periods checked", stream_periods));
+    note($sformatf("%0d of %0d stops reached: %0d configuration phases, %0d statistics phases, %0d copy changes, %0d snapshots, %0d ages and %0d handshake periods checked",
+                   reached, HANDSHAKE_CYCLES * 12, configuration.size(), statistics.size(), stream_changes, stream_copies,
+                   stream_ages, stream_periods));
+    note($sformatf("%0d releases next to the restart edge, %0d losses of lock and %0d second resets in a stop, %0d first-cycle accesses",
+                   restart_cases, lock_cases, reset_cases, first_accesses));
+    if (restart_cases != 5 * HANDSHAKE_CYCLES) fail($sformatf("only %0d releases next to the restart edge", restart_cases));
+    if (lock_cases != 8) fail($sformatf("only %0d losses of lock in a stop", lock_cases));
+    if (reset_cases != 4) fail($sformatf("only %0d second resets in a stop", reset_cases));
+    if (stream_periods < 110 * 4) fail($sformatf("only %0d handshake periods checked", stream_periods));
     if (stream_ages < 1000) fail($sformatf("only %0d statistics ages checked", stream_ages));
+    if (stream_copies < 10000) fail($sformatf("only %0d reads checked against the snapshot in the ring's copy", stream_copies));
 
     core_reset_before_restart();
     write_during_core_reset();
@@ -2305,7 +2759,7 @@
       "sampler": watchdog = 200_000.0;
       "threshold": watchdog = 150_000.0;
       "epochs": watchdog = 500_000.0;
-      "ring_clock_stop": watchdog = 300_000.0;
+      "ring_clock_stop": watchdog = 400_000.0;
       default: watchdog = 120_000.0;
     endcase
     fork
@@ -2336,6 +2790,14 @@
 
     note($sformatf("%0d requests, %0d promotions, %0d bus beats, %0d ring responses checked",
                    transfers, promotions_seen, bus_beats, ring_responses));
+    if (short_resets > 0) note($sformatf("%0d core resets with fewer than three ring edges in them", short_resets));
+    if (restart_count > 0) begin
+      note($sformatf("first configuration load after a core reset, over %0d releases: req rose at most %0d running ring edges after a release with the clock running (%s)%s, and the load came at most %0d core edges later; %0d configuration and %0d statistics loads in all",
+                     restart_count, restart_ring_worst[0], restart_worst_case[0],
+                     restart_worst_case[1] == "" ? "" : $sformatf(" and %0d after one in a stop (%s)", restart_ring_worst[1],
+                                                                  restart_worst_case[1]),
+                     restart_core_worst, crossing.core_loads, crossing.ring_loads));
+    end
     if (fails == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %s: %0d failures", test_name, fails);
     $finish;
