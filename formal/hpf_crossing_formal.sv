// value of a signal at the previous solver step
module crossing_past #(
  parameter int unsigned WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    crossing_step u_step (.d(d[i]), .q(q[i]));
  end

endmodule

module crossing_rise (
  input  logic signal,
  output logic rise
);

  logic past;

  crossing_past u_past (.d(signal), .q(past));

  assign rise = signal & ~past;

endmodule

// the first flop of a synchronizer takes the value of the step before its edge, so early inverts
// that value to let it resolve to the new value of a source that changes at the same edge
module crossing_meta_port #(
  parameter bit METASTABLE = 1'b1
) (
  input  logic source,
  input  logic early,
  output logic port
);

  logic past_source;
  logic past_early;

  crossing_past #(.WIDTH(2)) u_past (.d({source, early}), .q({past_source, past_early}));

  assign port = source ^ early;

  always_comb begin
    if (!METASTABLE)
      assume (!early);
    if (past_early)
      assume (source != past_source);
  end

endmodule

module hpf_crossing_formal
  import hpf_pkg::*;
#(
  parameter int unsigned RESET_EDGES = 2,
  parameter int unsigned CORE_EDGES_PER_RING = 0,
  parameter bit METASTABLE = 1'b1,
  parameter int unsigned RULE_RING_EDGES = 0,
  parameter bit RESET_IN_STOP = 1'b0,
  parameter int unsigned BOUND = 10,
  parameter int unsigned RING_PERIOD = 0,
  parameter int unsigned TIME_BOUND = 50
) (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic reset_next,
  input  hpf_cfg_t ring_cfg,
  input  logic [STATS*32-1:0] core_stats,
  input  logic req_early,
  input  logic ack_early,
  input  logic reset_early,
  input  logic seen_early
);

  // clock edges
  logic core_rise;
  logic ring_rise;

  crossing_rise u_core_rise (.signal(core_clk), .rise(core_rise));
  crossing_rise u_ring_rise (.signal(ring_clk), .rise(ring_rise));

  // core reset as the reset synchronizer gives it
  logic rst_q = 1'b1;
  logic [4:0] reset_edges_q = 5'd0;
  logic past_rst;
  logic reset_edge;
  logic release_edge;

  always_ff @(posedge core_clk) begin
    rst_q <= reset_next;
    if (!rst_q)
      reset_edges_q <= 5'd0;
    else if (reset_edges_q != 5'd31)
      reset_edges_q <= reset_edges_q + 5'd1;
  end

  always_comb
    if (rst_q && reset_edges_q < RESET_EDGES - 1)
      assume (reset_next);

  crossing_past u_past_rst (.d(rst_q), .q(past_rst));

  // edges that take the reset, the last of them the release edge
  assign reset_edge = core_rise & past_rst;
  assign release_edge = reset_edge & ~rst_q;

  // clock ratio, in core edges after the last ring edge with one at the ring edge itself
  logic [2:0] ring_gap;
  logic [2:0] past_ring_gap;

  crossing_past #(.WIDTH(3)) u_past_ring_gap (.d(ring_rise ? 3'd0 : ring_gap), .q(past_ring_gap));

  assign ring_gap = (core_rise && past_ring_gap != 3'd7) ? past_ring_gap + 3'd1 : past_ring_gap;

  always_comb
    if (ring_rise)
      assume (ring_gap >= CORE_EDGES_PER_RING);

  // crossing
  logic req;
  logic ack;
  logic req_port;
  logic ack_port;
  hpf_cfg_t ring_cfg_copy;
  hpf_cfg_t core_cfg;
  logic cfg_loaded;
  logic [STATS*32-1:0] snapshot;
  logic [STATS*32-1:0] ring_stats;

  crossing_meta_port #(.METASTABLE(METASTABLE)) u_req_port (.source(req), .early(req_early), .port(req_port));
  crossing_meta_port #(.METASTABLE(METASTABLE)) u_ack_port (.source(ack), .early(ack_early), .port(ack_port));

`ifndef RELEASE_1_0
  logic crossing_reset;
  logic crossing_reset_seen;
  logic reset_port;
  logic seen_port;

  crossing_meta_port #(.METASTABLE(METASTABLE)) u_reset_port (
    .source(crossing_reset),
    .early(reset_early),
    .port(reset_port)
  );
  crossing_meta_port #(.METASTABLE(METASTABLE)) u_seen_port (
    .source(crossing_reset_seen),
    .early(seen_early),
    .port(seen_port)
  );
`endif

  hpf_crossing_ring u_crossing_ring (
    .clk(ring_clk),
    .scan_en(1'b0),
    .cfg(ring_cfg),
    .cfg_copy(ring_cfg_copy),
    .req(req),
    .ack(ack_port),
`ifndef RELEASE_1_0
    .core_reset(reset_port),
    .core_reset_seen(crossing_reset_seen),
`endif
    .snapshot(snapshot),
    .stats(ring_stats)
  );

  hpf_crossing_core u_crossing_core (
    .clk(core_clk),
    .rst(rst_q),
    .scan_en(1'b0),
    .req(req_port),
    .ack(ack),
`ifndef RELEASE_1_0
    .crossing_reset(crossing_reset),
    .crossing_reset_seen(seen_port),
`endif
    .cfg_copy(ring_cfg_copy),
    .cfg(core_cfg),
    .cfg_loaded(cfg_loaded),
    .stats(core_stats),
    .snapshot(snapshot)
  );

  // loads, taken from the gated clocks of the copies
  logic core_load;
  logic core_cfg_edge;
  logic core_copy;
  logic ring_stats_load;
  logic ring_copy;
  logic req_rise;
  logic req_fall;

  crossing_rise u_core_load (.signal(u_crossing_core.snapshot_clk), .rise(core_load));
  crossing_rise u_core_copy (.signal(u_crossing_core.cfg_clk), .rise(core_cfg_edge));
  crossing_rise u_ring_stats_load (.signal(u_crossing_ring.stats_clk), .rise(ring_stats_load));
  crossing_rise u_ring_copy (.signal(u_crossing_ring.cfg_clk), .rise(ring_copy));
  crossing_rise u_req_rise (.signal(req), .rise(req_rise));
  crossing_rise u_req_fall (.signal(~req), .rise(req_fall));

  // an edge of the configuration copy in reset takes the reset value
  assign core_copy = core_cfg_edge & ~past_rst;

  // edges inside the current core reset, counted from its first edge
  logic in_reset;
  logic past_in_reset;
  logic [2:0] reset_ring_edges;
  logic [2:0] past_reset_ring_edges;
  logic [1:0] reset_core_edges;
  logic [1:0] past_reset_core_edges;

  crossing_past #(.WIDTH(6)) u_past_reset_edges (
    .d({in_reset, reset_ring_edges, reset_core_edges}),
    .q({past_in_reset, past_reset_ring_edges, past_reset_core_edges})
  );

  always_comb begin
    in_reset = rst_q & (past_in_reset | reset_edge);
    reset_ring_edges = 3'd0;
    reset_core_edges = 2'd0;
    if (in_reset) begin
      reset_ring_edges = past_reset_ring_edges;
      if (ring_rise && past_in_reset && past_reset_ring_edges != 3'd7)
        reset_ring_edges = past_reset_ring_edges + 3'd1;
      reset_core_edges = past_reset_core_edges;
      if (core_rise && past_reset_ring_edges >= 3'd3 && past_reset_core_edges != 2'd3)
        reset_core_edges = past_reset_core_edges + 2'd1;
    end
  end

  // rule of release 1.0
  always_comb
    if (RULE_RING_EDGES > 0 && rst_q && reset_ring_edges < RULE_RING_EDGES)
      assume (reset_next);

  // the flops without reset start free, so the checks start after a core reset with three ring
  // edges and then three core edges inside it
  logic armed;
  logic past_armed;

  crossing_past u_past_armed (.d(armed), .q(past_armed));

  assign armed = past_armed | (reset_core_edges == 2'd3);

  // core resets inside a stop of ring_clk, once armed
  always_comb
    if (RESET_IN_STOP && past_armed && (rst_q || release_edge))
      assume (!ring_rise);

  // edges since a copy last changed, zero when it changes in the same step
  logic [1:0] ring_since_snapshot;
  logic [1:0] past_ring_since_snapshot;
  logic [1:0] core_since_copy;
  logic [1:0] past_core_since_copy;

  crossing_past #(.WIDTH(4)) u_past_since (
    .d({ring_since_snapshot, core_since_copy}),
    .q({past_ring_since_snapshot, past_core_since_copy})
  );

  always_comb begin
    ring_since_snapshot = past_ring_since_snapshot;
    if (core_load)
      ring_since_snapshot = 2'd0;
    else if (ring_rise && past_ring_since_snapshot != 2'd3)
      ring_since_snapshot = past_ring_since_snapshot + 2'd1;

    core_since_copy = past_core_since_copy;
    if (ring_copy)
      core_since_copy = 2'd0;
    else if (core_rise && past_core_since_copy != 2'd3)
      core_since_copy = past_core_since_copy + 2'd1;
  end

  // core loads since the last statistics load, since the last core reset and since req rose
  logic [1:0] loads_since_stats;
  logic [1:0] past_loads_since_stats;
  logic [1:0] loads_after_reset;
  logic [1:0] past_loads_after_reset;
  logic [1:0] loads_since_req;
  logic [1:0] past_loads_since_req;
  logic reset_since_stats;
  logic past_reset_since_stats;

  crossing_past #(.WIDTH(7)) u_past_loads (
    .d({loads_since_stats, loads_after_reset, loads_since_req, reset_since_stats}),
    .q({past_loads_since_stats, past_loads_after_reset, past_loads_since_req, past_reset_since_stats})
  );

  function automatic logic [1:0] count_load(input logic [1:0] count);
    return (core_load && count != 2'd3) ? count + 2'd1 : count;
  endfunction

  always_comb begin
    loads_since_stats = ring_stats_load ? {1'b0, core_load} : count_load(past_loads_since_stats);
    loads_after_reset = (ring_stats_load || rst_q) ? {1'b0, core_load} : count_load(past_loads_after_reset);
    loads_since_req = req_rise ? {1'b0, core_load} : count_load(past_loads_since_req);
    reset_since_stats = ring_stats_load ? rst_q : past_reset_since_stats | rst_q;
  end

`ifdef CHECK_COPY
  // each copy stable for the synchronizer delay of its taker
  always_comb begin
    if (armed && ring_stats_load)
      assert (ring_since_snapshot >= 2'd2);
    if (armed && core_copy)
      assert (core_since_copy >= 2'd2);
  end
`endif

`ifdef CHECK_ONCE
  // a core load for a req that the ring withdraws is undone by the core reset, so a statistics
  // load after a reset may follow two core loads, of which only the last is after the reset
  always_comb begin
    if (armed && ring_stats_load) begin
      assert (past_loads_since_stats != 2'd0);
      assert (past_loads_after_reset <= 2'd1);
      assert (past_loads_since_stats == 2'd1 || past_reset_since_stats);
    end
`ifndef RELEASE_1_0
    if (armed && core_load)
      assert (past_loads_since_req == 2'd0);
`endif
  end
`endif

`ifdef CHECK_HANDSHAKE
  // a single handshake: the values along req, its synchronizer, ack and its synchronizer change
  // at most once, while no reset of the crossing is under way
  logic [5:0] chain;
  logic quiet;

  assign chain = {u_crossing_ring.req_q,
                  u_crossing_core.u_req_sync.meta_q, u_crossing_core.u_req_sync.sync_q,
                  u_crossing_core.ack_q,
                  u_crossing_ring.u_ack_sync.meta_q, u_crossing_ring.u_ack_sync.sync_q};

`ifdef RELEASE_1_0
  assign quiet = ~rst_q;
`else
  assign quiet = ~rst_q & ~u_crossing_core.reset_pending_q & ~u_crossing_core.crossing_reset_q
                 & ~u_crossing_ring.u_reset_sync.meta_q & ~u_crossing_ring.u_reset_sync.sync_q
                 & ~u_crossing_ring.seen_q
                 & ~u_crossing_core.u_seen_sync.meta_q & ~u_crossing_core.u_seen_sync.sync_q;
`endif

  always_comb
    if (armed && quiet)
      assert ($countones(chain[5:1] ^ chain[4:0]) <= 1);
`endif

  // first core load after each release edge, counted in ring edges
  logic waiting;
  logic past_waiting;
  logic [3:0] release_ring_edges;
  logic [3:0] past_release_ring_edges;

  crossing_past #(.WIDTH(5)) u_past_release (
    .d({waiting, release_ring_edges}),
    .q({past_waiting, past_release_ring_edges})
  );

  always_comb begin
    waiting = (past_waiting | (armed & release_edge)) & ~core_load & ~rst_q;
    release_ring_edges = 4'd0;
    if (past_waiting) begin
      release_ring_edges = past_release_ring_edges;
      if (ring_rise && past_release_ring_edges != 4'd15)
        release_ring_edges = past_release_ring_edges + 4'd1;
    end
  end

`ifdef CHECK_BOUND
  always_comb
    if (waiting)
      assert (release_ring_edges <= BOUND);
`endif

  // the worst cases are written as assertions that must fail, because a cover over the 150 to 200
  // steps they take did not finish in half an hour, where the PDR engine finds them in seconds
`ifdef WORST_BOUND
  always_comb
    assert (!(waiting && release_ring_edges == BOUND));
`endif

  // the same in core edges, from the release edge or from the restart if the ring was stopped
  logic ring_seen;
  logic past_ring_seen;
  logic restart;
  logic [6:0] release_core_edges;
  logic [6:0] past_release_core_edges;

  crossing_past #(.WIDTH(8)) u_past_time (
    .d({ring_seen, release_core_edges}),
    .q({past_ring_seen, past_release_core_edges})
  );

  always_comb begin
    ring_seen = past_waiting & (past_ring_seen | ring_rise);
    restart = ring_rise & ~past_ring_seen & (ring_gap > RING_PERIOD);
    release_core_edges = 7'd0;
    if (past_waiting && !restart) begin
      release_core_edges = past_release_core_edges;
      if (core_rise && past_release_core_edges != 7'd127)
        release_core_edges = past_release_core_edges + 7'd1;
    end
  end

  // ring_clk at exactly RING_PERIOD core edges from its first edge after the release
  always_comb
    if (RING_PERIOD > 0 && past_waiting && past_ring_seen)
      assume (ring_gap <= RING_PERIOD);

`ifdef CHECK_TIME
  always_comb
    if (waiting && ring_seen)
      assert (release_core_edges < TIME_BOUND);
`endif

`ifdef WORST_TIME
  always_comb
    assert (!(waiting && ring_seen && release_core_edges == TIME_BOUND - 1));
`endif

`ifdef COVER
  // a core reset inside a stop of ring_clk, with req high and ack seen high by the ring
  logic stopped;
  logic past_stopped;
  logic stop_reset;
  logic past_stop_reset;

  crossing_past #(.WIDTH(2)) u_past_stop (.d({stopped, stop_reset}), .q({past_stopped, past_stop_reset}));

  always_comb begin
    stopped = rst_q ? (past_rst ? past_stopped & ~ring_rise : 1'b1) : 1'b0;
    stop_reset = past_stop_reset
                 | (armed & release_edge & past_stopped & ~ring_rise
                    & u_crossing_ring.req_q & u_crossing_ring.u_ack_sync.sync_q);
  end

  always_comb begin
    cover (stop_reset && !past_stop_reset);
    cover (past_stop_reset && ring_stats_load);
    cover (past_stop_reset && core_load);
    cover (armed && req_fall && !ring_stats_load);
  end
`endif

endmodule
