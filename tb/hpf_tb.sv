module hpf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hpf_pkg::*;
  import hpf_model_pkg::*;

  localparam real CORE_RESET_NS = 20.0;
  localparam real RING_RESET_NS = 20.0;
  localparam real RING_PERIOD_NS = 5.0;
  localparam int unsigned CONFIG_BOUND = 10;
  localparam int unsigned STATS_BOUND = 10;
  localparam int unsigned INITIAL_PASS = 256;
  localparam int unsigned READY_LIMIT = 600;
  localparam int unsigned LATENCY_LIMIT = 20;
  localparam int unsigned MISSING_LIMIT = 64;
  localparam int unsigned MAX_FAILS = 20;
  localparam int unsigned PASS_LIMIT = 1200;
  localparam int unsigned HANDSHAKE_CYCLES = 6;
  localparam int unsigned RESET_RING_EDGES = 3;
  localparam int STREAM_ID = -1;

  typedef enum int {TRAFFIC_NONE, TRAFFIC_RANDOM} traffic_e;
  typedef enum int {READY_LOW, READY_HIGH, READY_RANDOM} ready_e;
  typedef enum int {MEASURE_OFF, MEASURE_ARMED, MEASURE_RUNNING, MEASURE_STOPPING, MEASURE_DONE} measure_e;

  typedef struct {
    bit [ADDR_BITS-1:0] addr;
    bit [OPCODE_BITS-1:0] opcode;
  } request_t;

  typedef struct {
    bit [PAGE_BITS-1:0] page;
    bit [COUNT_BITS-1:0] count;
    longint cycle;
  } expected_t;

  typedef struct {
    bit valid;
    bit [1:0] cmd;
    bit [RING_ADDR_BITS-1:0] addr;
    bit [RING_DATA_BITS-1:0] data;
    int id;
  } flit_t;

  typedef struct {
    bit valid;
    bit poison;
    bit [RBUS_TAG_BITS-1:0] tag;
    bit [RBUS_DATA_BITS-1:0] data;
  } beat_t;

  // ports
  logic ref_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic test_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire core_clk_out;

  logic snoop_valid = 1'b0;
  wire snoop_ready;
  logic [ADDR_BITS-1:0] snoop_addr = '0;
  logic [OPCODE_BITS-1:0] snoop_opcode = '0;

  wire promo_valid;
  logic promo_ready = 1'b0;
  wire [PAGE_BITS-1:0] promo_page;
  wire [COUNT_BITS-1:0] promo_count;

  logic rbus_in_valid = 1'b0;
  logic rbus_in_poison = 1'b0;
  logic [RBUS_TAG_BITS-1:0] rbus_in_tag = '0;
  logic [RBUS_DATA_BITS-1:0] rbus_in_data = '0;
  wire rbus_out_valid;
  wire rbus_out_poison;
  wire [RBUS_TAG_BITS-1:0] rbus_out_tag;
  wire [RBUS_DATA_BITS-1:0] rbus_out_data;

  logic ring_in_valid = 1'b0;
  logic [1:0] ring_in_cmd = '0;
  logic [RING_ADDR_BITS-1:0] ring_in_addr = '0;
  logic [RING_DATA_BITS-1:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [1:0] ring_out_cmd;
  wire [RING_ADDR_BITS-1:0] ring_out_addr;
  wire [RING_DATA_BITS-1:0] ring_out_data;
  logic [7:0] ring_node_id = 8'h5a;

  hpf dut (
    .snoop_valid(snoop_valid),
    .snoop_ready(snoop_ready),
    .snoop_addr(snoop_addr),
    .snoop_opcode(snoop_opcode),
    .promo_valid(promo_valid),
    .promo_ready(promo_ready),
    .promo_page(promo_page),
    .promo_count(promo_count),
    .rbus_in_valid(rbus_in_valid),
    .rbus_in_poison(rbus_in_poison),
    .rbus_in_tag(rbus_in_tag),
    .rbus_in_data(rbus_in_data),
    .rbus_out_valid(rbus_out_valid),
    .rbus_out_poison(rbus_out_poison),
    .rbus_out_tag(rbus_out_tag),
    .rbus_out_data(rbus_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_cmd(ring_in_cmd),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_cmd(ring_out_cmd),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ref_clk(ref_clk),
    .core_clk_out(core_clk_out),
    .core_rst_n(core_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  int unsigned seed = 1;
  real ref_period = 10.0;
  real ring_phase = 1.23;
  int fails = 0;
  bit verbose = 1'b0;
  hpf_model model = new();

  // random streams of the test sequences, the core drivers and the ring drivers
  bit [63:0] rng_state [3] = '{64'h9e37_79b9_7f4a_7c15, 64'hbf58_476d_1ce4_e5b9, 64'h94d0_49bb_1331_11eb};

  // ring domain reset as the synchronizer should see it
  longint ring_cycle = 0;
  bit ring_sync1 = 1'b1;
  bit ring_sync2 = 1'b1;
  bit ring_hold = 1'b1;
  bit ring_reset = 1'b1;
  bit ring_reset_before = 1'b1;
  longint ring_release_cycle = -1;
  longint ring_assert_cycle = -1;
  bit ring_checks = 1'b0;

  // the configuration crossing as the bench expects it, with each side's output as the other last saw it
  hpf_crossing_model crossing = new();
  bit crossing_req = 1'b0;
  bit crossing_req_known = 1'b0;
  bit crossing_ack = 1'b0;
  bit crossing_ack_known = 1'b0;
  hpf_cfg_t crossing_copy = CFG_RESET;
  longint stats_loads [$];
  bit [31:0] requests_at_edge [16];
  int resets_at_edge [16];

  // ring traffic
  flit_t ring_queue [$];
  flit_t ring_reset_queue [$];
  flit_t ring_sent = '{valid: 1'b0, cmd: 2'd0, addr: 16'h0, data: 32'h0, id: 0};
  int ring_next_id = 0;
  bit [31:0] ring_result [int];
  longint ring_result_cycle [int];
  bit ring_dropped [int];
  bit ring_background = 1'b0;
  longint last_write_cycle = 0;
  int ring_responses = 0;

  // core domain reset
  longint core_cycle = 0;
  bit core_sync1 = 1'b1;
  bit core_sync2 = 1'b1;
  bit core_hold = 1'b1;
  bit core_reset = 1'b1;
  bit core_reset_before = 1'b1;
  longint core_release_cycle = -1;
  longint core_assert_ring_cycle = 0;
  realtime core_assert_time = 0.0;
  longint core_load_cycle = -1;
  bit core_checks = 1'b0;
  bit core_unknown = 1'b0;
  int core_resets = 0;

  // core traffic
  request_t request_queue [$];
  request_t current = '{addr: '0, opcode: '0};
  bit request_pending = 1'b0;
  traffic_e traffic_mode = TRAFFIC_NONE;
  int unsigned traffic_rate = 256;
  bit [15:0] traffic_opcodes = 16'hffff;
  bit [PAGE_BITS-1:0] hot_pages [$];
  int unsigned hot_rate = 0;
  int unsigned bus_rate = 0;
  ready_e promo_mode = READY_HIGH;
  bit latency_check = 1'b0;
  longint transfers = 0;

  expected_t expected [$];
  bit promo_new = 1'b1;
  bit promo_hold = 1'b0;
  bit [PAGE_BITS-1:0] held_page = '0;
  bit [COUNT_BITS-1:0] held_count = '0;
  longint last_promo_cycle = 0;
  longint promotions_seen = 0;
  int max_latency = 0;
  bit missing_reported = 1'b0;

  bit ready_up = 1'b0;
  bit ready_late_reported = 1'b0;
  longint ready_rise_cycle = 0;

  measure_e measure_state = MEASURE_OFF;
  longint measure_start = 0;
  longint measure_end = 0;
  longint measure_pages = 0;
  longint last_epoch_cycle = 0;
  int measure_epochs = 0;

  beat_t station1 = '{valid: 1'b0, poison: 1'b0, tag: '0, data: '0};
  beat_t station2 = '{valid: 1'b0, poison: 1'b0, tag: '0, data: '0};
  beat_t bus_driven = '{valid: 1'b0, poison: 1'b0, tag: '0, data: '0};
  int bus_valid_known = 0;
  bit station1_fields_known = 1'b0;
  bit station2_fields_known = 1'b0;
  longint bus_beats = 0;

  function automatic bit [31:0] random32(int stream);
    bit [63:0] x;
    x = rng_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    rng_state[stream] = x;
    return x[63:32];
  endfunction

  function automatic void reseed(int unsigned value);
    rng_state = '{64'h9e37_79b9_7f4a_7c15, 64'hbf58_476d_1ce4_e5b9, 64'h94d0_49bb_1331_11eb};
    for (int i = 0; i < 3; i++) begin
      rng_state[i] ^= {32'(value) * 32'h9e37_79b9, 32'(value + i) * 32'h85eb_ca6b};
      if (rng_state[i] == 0) rng_state[i] = 64'h1;
      void'(random32(i));
    end
  endfunction

  function automatic int unsigned below(int stream, int unsigned limit);
    return random32(stream) % limit;
  endfunction

  function automatic bit [PAGE_BITS-1:0] random_page(int stream);
    return PAGE_BITS'(random32(stream));
  endfunction

  function automatic void fail(string message);
    fails++;
    if (fails <= MAX_FAILS) begin
      $display("BENCH FAIL %s at %0.3f ns, core cycle %0d, ring cycle %0d: %s",
               test_name, $realtime, core_cycle, ring_cycle, message);
    end
    if (fails == MAX_FAILS) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, fails);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    forever #(ref_period / 2.0) ref_clk = ~ref_clk;
  end

  // the ring clock stops at the level asked for and restarts on its own grid, so no phase is shorter than
  // half a period
  bit ring_clock_on = 1'b1;
  bit ring_stop_level = 1'b0;
  longint ring_restart_cycle = 0;
  realtime ring_level_time = 0.0;

  initial begin
    #(ring_phase);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      if (ring_clock_on || ring_clk != ring_stop_level) ring_clk = ~ring_clk;
    end
  end

  always @(ring_clk) begin
    if ($realtime > 0.0 && $realtime - ring_level_time < RING_PERIOD_NS / 2.0 - 0.001) begin
      fail($sformatf("environment: a ring_clk phase of %0.3f ns, below half a period", $realtime - ring_level_time));
    end
    ring_level_time = $realtime;
  end

  // ring register mirror
  bit mirror_enable = 1'b0;
  bit [15:0] mirror_opcode_mask = 16'hffff;
  bit [10:0] mirror_sample_n = 11'd16;
  bit [15:0] mirror_epoch_inserts = 16'd16384;
  bit [31:0] mirror_epoch_cycles = 32'h0100_0000;
  bit [11:0] mirror_threshold = 12'd64;
  bit mirror_pll_en = 1'b1;
  bit lock_known = 1'b0;
  bit lock_value = 1'b0;

  function automatic void mirror_reset();
    mirror_enable = CFG_RESET.enable;
    mirror_opcode_mask = CFG_RESET.opcode_mask;
    mirror_sample_n = CFG_RESET.sample_n;
    mirror_epoch_inserts = CFG_RESET.epoch_inserts;
    mirror_epoch_cycles = CFG_RESET.epoch_cycles;
    mirror_threshold = CFG_RESET.threshold;
    mirror_pll_en = 1'b1;
  endfunction

  function automatic hpf_cfg_t mirror_cfg();
    hpf_cfg_t value;
    value.enable = mirror_enable;
    value.opcode_mask = mirror_opcode_mask;
    value.sample_n = mirror_sample_n;
    value.epoch_inserts = mirror_epoch_inserts;
    value.epoch_cycles = mirror_epoch_cycles;
    value.threshold = mirror_threshold;
    return value;
  endfunction

  function automatic bit is_stat(bit [7:0] offset);
    return offset >= REG_STATS_BASE && offset < REG_STATS_BASE + STATS;
  endfunction

  function automatic bit [31:0] mirror_value(bit [7:0] offset, output bit known);
    known = 1'b1;
    case (offset)
      REG_CTRL: return 32'(mirror_enable);
      REG_OPCODE_MASK: return 32'(mirror_opcode_mask);
      REG_SAMPLE_N: return 32'(mirror_sample_n);
      REG_EPOCH_INSERTS: return 32'(mirror_epoch_inserts);
      REG_EPOCH_CYCLES: return mirror_epoch_cycles;
      REG_THRESHOLD: return 32'(mirror_threshold);
      REG_PLL_CTRL: return 32'(mirror_pll_en);
      REG_PLL_STATUS: begin
        known = lock_known;
        return 32'(lock_value);
      end
      default: begin
        if (is_stat(offset)) known = 1'b0;
        return 32'h0;
      end
    endcase
  endfunction

  function automatic void mirror_write(bit [7:0] offset, bit [31:0] data);
    case (offset)
      REG_CTRL: mirror_enable = data[0];
      REG_OPCODE_MASK: mirror_opcode_mask = data[15:0];
      REG_SAMPLE_N: mirror_sample_n = data[10:0];
      REG_EPOCH_INSERTS: mirror_epoch_inserts = data[15:0];
      REG_EPOCH_CYCLES: mirror_epoch_cycles = data;
      REG_THRESHOLD: mirror_threshold = data[11:0];
      REG_PLL_CTRL: mirror_pll_en = data[0];
      default: ;
    endcase
  endfunction

  always @(negedge ring_rst_n) begin
    ring_sync1 = 1'b1;
    ring_sync2 = 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_reset_before = ring_reset;
    ring_reset = ring_hold;
    ring_hold = ring_sync2;
    if (!ring_rst_n) begin
      ring_sync1 = 1'b1;
      ring_sync2 = 1'b1;
    end else begin
      ring_sync2 = ring_sync1;
      ring_sync1 = 1'b0;
    end
    if (ring_reset_before && !ring_reset) begin
      ring_release_cycle = ring_cycle;
      ring_checks = 1'b1;
    end
    if (!ring_reset_before && ring_reset) ring_assert_cycle = ring_cycle;
    requests_at_edge[ring_cycle % 16] = model.stats[STAT_REQUESTS];
    resets_at_edge[ring_cycle % 16] = core_resets;
    crossing.ring_edge(crossing_ack, crossing_ack_known, mirror_cfg());
    crossing_req <= crossing.req;
    crossing_req_known <= crossing.req_known;
    crossing_copy <= crossing.cfg_copy;
    if (crossing.load_stats) begin
      stats_loads.push_back(ring_cycle);
      if (stats_loads.size() > 8) void'(stats_loads.pop_front());
    end
    if (verbose && ring_reset != ring_reset_before) begin
      note($sformatf("ring cycle %0d is the %s edge", ring_cycle, ring_reset ? "asserting" : "release"));
    end
  end

  function automatic flit_t background_flit();
    flit_t flit;
    bit [31:0] choice;
    bit [7:0] node;
    choice = random32(2);
    flit.id = 0;
    flit.cmd = choice[5:4];
    flit.data = random32(2);
    flit.addr = 16'(random32(2));
    flit.valid = 1'b0;
    if (!ring_background) return flit;
    case (choice[3:0])
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5: begin
        if (choice[6]) flit.addr[15:8] = ring_node_id;
      end
      4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11: begin
        node = 8'(random32(2));
        if (node == ring_node_id) node = ~node;
        flit.valid = 1'b1;
        flit.addr[15:8] = node;
      end
      4'd12, 4'd13: begin
        flit.valid = 1'b1;
        flit.cmd = {1'b1, choice[4]};
        flit.addr[15:8] = ring_node_id;
      end
      default: begin
        flit.valid = 1'b1;
        flit.cmd = RING_READ;
        flit.addr[15:8] = ring_node_id;
        if (choice[7]) flit.addr[7:0] = REG_STATS_BASE + 8'(below(2, STATS));
        else if (choice[8]) flit.addr[7:0] = 8'(below(2, 8));
      end
    endcase
    return flit;
  endfunction

  // reads of requests in every free ring slot show each load of the ring's statistics copy. a change
  // between two answers needs a load at an edge from the first to the second, and with traffic in every
  // core cycle each load changes the value and loads come one handshake apart.
  bit stream_on = 1'b0;
  longint stream_cycles [2] = '{-10, -10};
  bit [31:0] stream_values [2] = '{32'h0, 32'h0};
  longint stream_change = -1;
  longint busy_cycles = 0;
  int stream_changes = 0;
  int stream_periods = 0;
  int stream_ages = 0;

  function automatic flit_t stream_flit();
    flit_t flit;
    flit.valid = 1'b1;
    flit.cmd = RING_READ;
    flit.addr = {ring_node_id, REG_STATS_BASE + 8'(STAT_REQUESTS)};
    flit.data = 32'h0;
    flit.id = STREAM_ID;
    return flit;
  endfunction

  function automatic bit stats_loaded_between(longint first, longint last);
    foreach (stats_loads[i]) if (stats_loads[i] >= first && stats_loads[i] <= last) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit stream_steady();
    return crossing.ring_known() && crossing.core_known() && !core_unknown && !core_reset && busy_cycles > 64;
  endfunction

  function automatic void stream_answer(bit [31:0] value);
    bit adjacent;
    int oldest;
    adjacent = stream_cycles[0] == ring_cycle - 1;

    // counts no older than the bound, in running ring cycles
    oldest = (ring_cycle - STATS_BOUND) % 16;
    if (ring_cycle > STATS_BOUND && crossing.core_known() && !core_unknown && resets_at_edge[oldest] == core_resets) begin
      stream_ages++;
      if (value < requests_at_edge[oldest] || value > requests_at_edge[ring_cycle % 16]) begin
        fail($sformatf("requests reads %0d, outside the %0d to %0d counted in the last %0d ring cycles", value,
                       requests_at_edge[oldest], requests_at_edge[ring_cycle % 16], STATS_BOUND));
      end
    end
    if (value != stream_values[0] && stream_cycles[0] >= 0) begin
      if (crossing.ring_known() && !stats_loaded_between(stream_cycles[0], ring_cycle)) begin
        fail($sformatf("the statistics copy changed from %0d to %0d between ring cycles %0d and %0d, with no load due",
                       stream_values[0], value, stream_cycles[0], ring_cycle));
      end
      stream_changes++;
      if (adjacent && stream_change >= 0 && stream_steady()) begin
        if (ring_cycle - stream_change != HANDSHAKE_CYCLES) begin
          fail($sformatf("statistics loads %0d ring cycles apart, not %0d", ring_cycle - stream_change,
                         HANDSHAKE_CYCLES));
        end
        stream_periods++;
      end
      stream_change = (adjacent && stream_steady()) ? ring_cycle : -1;
    end else if (adjacent && stream_cycles[1] == ring_cycle - 2 && value == stream_values[1] && stream_steady() &&
                 stats_loaded_between(ring_cycle - 1, ring_cycle - 1)) begin
      fail($sformatf("the statistics copy kept %0d over its load at ring cycle %0d", value, ring_cycle - 1));
    end
    if (!stream_steady()) stream_change = -1;
    stream_cycles[1] = stream_cycles[0];
    stream_values[1] = stream_values[0];
    stream_cycles[0] = ring_cycle;
    stream_values[0] = value;
  endfunction

  function automatic void ring_check();
    flit_t expected;
    bit known;
    if (!ring_checks) return;
    if (ring_reset || ring_reset_before) begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid high while the ring domain is in reset");
      if (ring_reset) mirror_reset();
      if (ring_sent.id > 0) ring_dropped[ring_sent.id] = 1'b1;
      return;
    end

    if (!ring_sent.valid) begin
      if (ring_out_valid !== 1'b0 || ring_out_cmd !== ring_sent.cmd || ring_out_addr !== ring_sent.addr ||
          ring_out_data !== ring_sent.data) begin
        fail($sformatf("invalid flit: seen valid %b cmd %0d addr %h data %h, sent cmd %0d addr %h data %h",
                       ring_out_valid, ring_out_cmd, ring_out_addr, ring_out_data, ring_sent.cmd, ring_sent.addr,
                       ring_sent.data));
      end
      return;
    end

    expected = ring_sent;
    known = 1'b1;
    if (ring_sent.cmd inside {RING_READ, RING_WRITE} && ring_sent.addr[15:8] == ring_node_id) begin
      if (ring_sent.cmd == RING_WRITE) mirror_write(ring_sent.addr[7:0], ring_sent.data);
      expected.cmd = ring_sent.cmd | 2'b10;
      expected.data = mirror_value(ring_sent.addr[7:0], known);
      ring_responses++;
    end
    if (ring_out_valid !== 1'b1 || ring_out_cmd !== expected.cmd || ring_out_addr !== expected.addr ||
        (known && ring_out_data !== expected.data)) begin
      fail($sformatf("ring flit: seen valid %b cmd %0d addr %h data %h, expected cmd %0d addr %h data %h%s",
                     ring_out_valid, ring_out_cmd, ring_out_addr, ring_out_data, expected.cmd, expected.addr,
                     expected.data, known ? "" : " (data not checked)"));
    end
    if (ring_sent.id > 0) begin
      ring_result[ring_sent.id] = ring_out_data;
      ring_result_cycle[ring_sent.id] = ring_cycle;
      if (ring_sent.cmd == RING_WRITE) last_write_cycle = ring_cycle;
    end
    if (ring_sent.id == STREAM_ID) stream_answer(ring_out_data);
  endfunction

  function automatic void ring_drive();
    flit_t flit;
    bit quiet;
    quiet = ring_rst_n && !ring_sync1 && !ring_sync2 && !ring_hold && !ring_reset;
    if (quiet && ring_queue.size() > 0) flit = ring_queue.pop_front();
    else if (!quiet && ring_reset_queue.size() > 0) flit = ring_reset_queue.pop_front();
    else if (quiet && stream_on) flit = stream_flit();
    else flit = background_flit();
    ring_in_valid <= flit.valid;
    ring_in_cmd <= flit.cmd;
    ring_in_addr <= flit.addr;
    ring_in_data <= flit.data;
    ring_sent = flit;
  endfunction

  always @(negedge ring_clk) begin
    ring_check();
    ring_drive();
  end

  // ring accesses from the test sequences
  function automatic int ring_post(bit [1:0] cmd, bit [7:0] offset, bit [31:0] data, bit in_reset = 1'b0);
    flit_t flit;
    ring_next_id++;
    flit.valid = 1'b1;
    flit.cmd = cmd;
    flit.addr = {ring_node_id, offset};
    flit.data = data;
    flit.id = ring_next_id;
    if (in_reset) ring_reset_queue.push_back(flit);
    else ring_queue.push_back(flit);
    return ring_next_id;
  endfunction

  task automatic ring_wait(int id, output bit [31:0] result);
    while (!ring_result.exists(id) && !ring_dropped.exists(id)) @(negedge ring_clk);
    if (ring_dropped.exists(id)) begin
      fail($sformatf("ring access %0d was dropped", id));
      result = 32'h0;
    end else begin
      result = ring_result[id];
    end
  endtask

  task automatic ring_read(bit [7:0] offset, output bit [31:0] result);
    ring_wait(ring_post(RING_READ, offset, 32'h0), result);
  endtask

  task automatic ring_write(bit [7:0] offset, bit [31:0] data);
    bit [31:0] result;
    ring_wait(ring_post(RING_WRITE, offset, data), result);
  endtask

  task automatic expect_register(bit [7:0] offset, bit [31:0] value, string what);
    bit [31:0] result;
    ring_read(offset, result);
    if (result !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, offset, result, value));
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // outputs to running neighbours move only on their own clock edge, also when a reset asserts
  realtime core_edge_time = -1.0;
  realtime ring_edge_time = -1.0;

  always @(posedge core_clk_out) core_edge_time = $realtime;

  always @(posedge ring_clk) ring_edge_time = $realtime;

  always @(snoop_ready or promo_valid or promo_page or promo_count or rbus_out_valid) begin
    if (core_checks && $realtime != core_edge_time)
      fail($sformatf("a core-domain output changed at %0.3f ns, off the core clock edge", $realtime));
  end

  always @(ring_out_valid or ring_out_cmd or ring_out_addr or ring_out_data) begin
    if (core_checks && $realtime != ring_edge_time)
      fail($sformatf("a ring output changed at %0.3f ns, off the ring clock edge", $realtime));
  end

  always @(negedge core_rst_n) begin
    core_sync1 = 1'b1;
    core_sync2 = 1'b1;
  end

  always @(posedge core_clk_out) begin
    core_cycle++;
    core_reset_before = core_reset;
    core_reset = core_hold;
    core_hold = core_sync2;
    if (!core_rst_n) begin
      core_sync1 = 1'b1;
      core_sync2 = 1'b1;
    end else begin
      core_sync2 = core_sync1;
      core_sync1 = 1'b0;
    end
    if (core_reset && !core_reset_before) begin
      core_reset_started();
      core_assert_ring_cycle = ring_cycle;
      core_assert_time = $realtime;
    end
    if (verbose && core_reset != core_reset_before) begin
      note($sformatf("core cycle %0d is the %s edge", core_cycle, core_reset ? "asserting" : "release"));
    end
    if (core_reset_before && !core_reset) begin
      core_release_cycle = core_cycle;
      core_checks = 1'b1;
      if (!core_unknown && ring_cycle - core_assert_ring_cycle < RESET_RING_EDGES) begin
        fail($sformatf("environment: a core reset began and ended with %0d ring_clk edges in it, fewer than %0d",
                       ring_cycle - core_assert_ring_cycle, RESET_RING_EDGES));
      end
    end
    crossing.core_edge(crossing_req, crossing_req_known, crossing_copy, core_reset_before, core_unknown || core_cycle < 4);
    crossing_ack <= crossing.ack;
    crossing_ack_known <= crossing.ack_known;
    if (crossing.load && !crossing.loaded_before) core_load_cycle = core_cycle;
  end

  function automatic void core_reset_started();
    core_resets++;
    model.reset();
    expected.delete();
    promo_new = 1'b1;
    promo_hold = 1'b0;
    missing_reported = 1'b0;
    ready_up = 1'b0;
    ready_late_reported = 1'b0;
  endfunction

  // without the crossing in step, the ring clock must have run for the whole limit
  function automatic bit ready_overdue();
    longint due;
    if (!crossing.core_known()) begin
      return ring_clock_on && core_cycle - core_release_cycle > READY_LIMIT &&
             core_cycle - ring_restart_cycle > READY_LIMIT;
    end
    if (!crossing.loaded) return 1'b0;
    due = core_load_cycle > core_release_cycle ? core_load_cycle : core_release_cycle;
    return core_cycle - due > READY_LIMIT;
  endfunction

  function automatic void check_ready();
    if (!core_checks || core_unknown) return;
    if (core_reset) begin
      if (snoop_ready !== 1'b0) fail("snoop_ready high while the core domain is in reset");
      return;
    end
    if (!ready_up) begin
      if (snoop_ready === 1'b1) begin
        if (core_cycle - core_release_cycle < INITIAL_PASS) begin
          fail($sformatf("snoop_ready rose %0d cycles after the core reset ended, before the initial pass",
                         core_cycle - core_release_cycle));
        end
        if (crossing.core_known() && !crossing.loaded_before) begin
          fail("snoop_ready rose before the first configuration load after the core reset");
        end
        ready_up = 1'b1;
        ready_rise_cycle = core_cycle;
        model.configure(mirror_cfg());
      end else if (snoop_ready !== 1'b0) begin
        fail("snoop_ready unknown after the core reset");
      end else if (!ready_late_reported && ready_overdue()) begin
        ready_late_reported = 1'b1;
        fail($sformatf("snoop_ready still low %0d cycles after the core reset ended and the first configuration load",
                       READY_LIMIT));
      end
    end else if (snoop_ready !== 1'b1) begin
      fail("snoop_ready fell outside a core reset");
      ready_up = 1'b0;
    end
  endfunction

  function automatic bit next_promo_ready();
    case (promo_mode)
      READY_LOW: return 1'b0;
      READY_HIGH: return 1'b1;
      default: return random32(1) % 3 != 0;
    endcase
  endfunction

  function automatic void check_promotions();
    bit ready;
    expected_t head;
    int latency;
    ready = next_promo_ready();
    promo_ready <= ready;
    if (!core_checks || core_unknown) begin
      promo_new = 1'b1;
      promo_hold = 1'b0;
      return;
    end
    if (core_reset) begin
      if (promo_valid !== 1'b0) fail("promo_valid high while the core domain is in reset");
      promo_new = 1'b1;
      promo_hold = 1'b0;
      return;
    end
    if (promo_valid === 1'b1) begin
      if (promo_hold && (promo_page !== held_page || promo_count !== held_count)) begin
        fail($sformatf("promotion changed while stalled: page %h count %0d, held page %h count %0d",
                       promo_page, promo_count, held_page, held_count));
      end
      if (expected.size() > 1 && (promo_page !== expected[0].page || promo_count !== expected[0].count)) begin
        resync_promotions();
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected promotion of page %h count %0d", promo_page, promo_count));
      end else begin
        head = expected[0];
        if (promo_page !== head.page || promo_count !== head.count) begin
          fail($sformatf("promotion %0d: seen page %h count %0d, expected page %h count %0d",
                         promotions_seen, promo_page, promo_count, head.page, head.count));
        end
        if (promo_new) begin
          latency = int'(core_cycle - head.cycle);
          if (latency > max_latency) max_latency = latency;
          if (latency_check && latency > LATENCY_LIMIT) begin
            fail($sformatf("promotion of page %h left %0d cycles after its request", head.page, latency));
          end
          promo_new = 1'b0;
        end
      end
      if (ready) begin
        if (expected.size() > 0) void'(expected.pop_front());
        model.promotion_taken();
        promotions_seen++;
        last_promo_cycle = core_cycle + 1;
        promo_new = 1'b1;
        promo_hold = 1'b0;
        missing_reported = 1'b0;
      end else begin
        promo_hold = 1'b1;
        held_page = promo_page;
        held_count = promo_count;
      end
    end else if (promo_valid === 1'b0) begin
      if (promo_hold) fail("promo_valid fell before its transfer");
      promo_hold = 1'b0;
      if (expected.size() > 0 && !missing_reported) begin
        head = expected[0];
        if (core_cycle - (head.cycle > last_promo_cycle ? head.cycle : last_promo_cycle) > MISSING_LIMIT) begin
          missing_reported = 1'b1;
          fail($sformatf("promotion of page %h count %0d (request at cycle %0d) did not come out",
                         head.page, head.count, head.cycle));
        end
      end
    end else begin
      fail("promo_valid unknown");
    end
  endfunction

  // a promotion that matches a later entry means the ones before it were lost
  function automatic void resync_promotions();
    int found;
    found = -1;
    for (int i = 1; i < expected.size() && i < 8 && found < 0; i++) begin
      if (promo_page === expected[i].page && promo_count === expected[i].count) found = i;
    end
    if (found < 0) return;
    for (int i = 0; i < found; i++) begin
      if (i > 0 || !missing_reported) begin
        fail($sformatf("promotion of page %h count %0d (request at cycle %0d) is missing", expected[0].page,
                       expected[0].count, expected[0].cycle));
      end
      void'(expected.pop_front());
      model.promotion_taken();
    end
    missing_reported = 1'b0;
  endfunction

  function automatic void check_bus();
    // stations as seen after the edge that just passed
    station2.valid = station1.valid;
    if (station1.valid) begin
      station2.poison = station1.poison;
      station2.tag = station1.tag;
      station2.data = station1.data;
      station2_fields_known = station1_fields_known;
    end
    station1.valid = bus_driven.valid;
    if (bus_driven.valid) begin
      station1.poison = bus_driven.poison;
      station1.tag = bus_driven.tag;
      station1.data = bus_driven.data;
      station1_fields_known = 1'b1;
    end
    if (bus_valid_known < 2) begin
      bus_valid_known++;
      return;
    end
    if (rbus_out_valid !== station2.valid) begin
      fail($sformatf("rbus_out_valid %b, expected %b", rbus_out_valid, station2.valid));
    end
    if (station2_fields_known && (rbus_out_poison !== station2.poison || rbus_out_tag !== station2.tag ||
                                  rbus_out_data !== station2.data)) begin
      fail($sformatf("bus beat altered: poison %b tag %h data %h..., expected poison %b tag %h data %h...",
                     rbus_out_poison, rbus_out_tag, rbus_out_data[63:0], station2.poison, station2.tag,
                     station2.data[63:0]));
    end
    if (station2.valid) bus_beats++;
  endfunction

  function automatic void drive_bus();
    beat_t beat;
    beat.valid = below(1, 256) < bus_rate;
    beat.poison = random32(1) % 8 == 0;
    beat.tag = RBUS_TAG_BITS'(random32(1));
    for (int i = 0; i < RBUS_DATA_BITS / 32; i++) beat.data[i*32 +: 32] = random32(1);
    rbus_in_valid <= beat.valid;
    rbus_in_poison <= beat.poison;
    rbus_in_tag <= beat.tag;
    rbus_in_data <= beat.data;
    bus_driven = beat;
  endfunction

  function automatic request_t random_request();
    request_t request;
    bit [PAGE_BITS-1:0] page;
    bit [OPCODE_BITS-1:0] opcode;
    int unsigned first;
    int unsigned second;
    // the lower half of the hot set is drawn more often, so pages cross the threshold at different rates
    if (hot_pages.size() > 0 && below(1, 256) < hot_rate) begin
      first = below(1, hot_pages.size());
      second = below(1, hot_pages.size());
      page = hot_pages[first < second ? first : second];
    end else begin
      page = random_page(1);
    end
    do opcode = OPCODE_BITS'(random32(1)); while (!traffic_opcodes[opcode]);
    request.addr = {page, 12'(random32(1))};
    request.opcode = opcode;
    return request;
  endfunction

  function automatic void transfer(longint cycle);
    bit window_start;
    transfers++;
    if (core_unknown) return;
    window_start = model.position == 0;
    if (measure_state == MEASURE_ARMED && window_start) begin
      measure_state = MEASURE_RUNNING;
      measure_start = cycle;
      measure_pages = 0;
      measure_epochs = 0;
    end else if (measure_state == MEASURE_STOPPING && window_start) begin
      measure_state = MEASURE_DONE;
      measure_end = cycle;
    end
    model.request(current.addr, current.opcode);
    foreach (model.pushed[i]) begin
      expected.push_back('{page: model.pushed[i].page, count: model.pushed[i].count, cycle: cycle});
      if (verbose) note($sformatf("request at cycle %0d promotes page %h count %0d", cycle, model.pushed[i].page,
                                  model.pushed[i].count));
    end
    if (model.epoch_ended) last_epoch_cycle = cycle;
    if (verbose && model.epoch_ended) note($sformatf("request at cycle %0d ends epoch %0d", cycle, model.stats[STAT_EPOCHS]));
    if (measure_state inside {MEASURE_RUNNING, MEASURE_STOPPING}) begin
      measure_pages += model.kept;
      measure_epochs += model.epoch_ended;
    end
  endfunction

  function automatic void drive_snoop();
    if (!request_pending) begin
      if (request_queue.size() > 0) begin
        current = request_queue.pop_front();
        request_pending = 1'b1;
      end else if (traffic_mode == TRAFFIC_RANDOM && below(1, 256) < traffic_rate) begin
        current = random_request();
        request_pending = 1'b1;
      end
    end
    if (request_pending) begin
      snoop_valid <= 1'b1;
      snoop_addr <= current.addr;
      snoop_opcode <= current.opcode;
      if (snoop_ready === 1'b1) begin
        transfer(core_cycle + 1);
        request_pending = 1'b0;
        busy_cycles++;
      end else begin
        busy_cycles = 0;
      end
    end else begin
      busy_cycles = 0;
      snoop_valid <= 1'b0;
      snoop_addr <= {random32(1), 8'(random32(1))};
      snoop_opcode <= OPCODE_BITS'(random32(1));
    end
  endfunction

  always @(negedge core_clk_out) begin
    check_ready();
    check_promotions();
    check_bus();
    drive_bus();
    drive_snoop();
  end

  // sequences
  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk_out);
  endtask

  task automatic wait_ready();
    while (!(ready_up && snoop_ready === 1'b1)) @(negedge core_clk_out);
  endtask

  task automatic quiesce();
    traffic_mode = TRAFFIC_NONE;
    while (request_queue.size() > 0 || request_pending) @(negedge core_clk_out);
    wait_core(32);
  endtask

  task automatic wait_promotions();
    longint start;
    start = core_cycle;
    while (expected.size() > 0 && core_cycle - start < 2000) @(negedge core_clk_out);
    foreach (expected[i]) begin
      if (i > 0 || !missing_reported) begin
        fail($sformatf("promotion of page %h count %0d (request at cycle %0d) did not come out", expected[i].page,
                       expected[i].count, expected[i].cycle));
      end
      model.promotion_taken();
    end
    expected.delete();
    missing_reported = 1'b0;
  endtask

  // the core uses a write at most CONFIG_BOUND ring cycles after its response left the node
  task automatic settle();
    while (ring_cycle < last_write_cycle + CONFIG_BOUND) @(negedge ring_clk);
    @(negedge core_clk_out);
    model.configure(mirror_cfg());
  endtask

  task automatic write_config(hpf_cfg_t value);
    int ids [6];
    bit [31:0] result;
    ids[0] = ring_post(RING_WRITE, REG_OPCODE_MASK, 32'(value.opcode_mask));
    ids[1] = ring_post(RING_WRITE, REG_SAMPLE_N, 32'(value.sample_n));
    ids[2] = ring_post(RING_WRITE, REG_EPOCH_INSERTS, 32'(value.epoch_inserts));
    ids[3] = ring_post(RING_WRITE, REG_EPOCH_CYCLES, value.epoch_cycles);
    ids[4] = ring_post(RING_WRITE, REG_THRESHOLD, 32'(value.threshold));
    ids[5] = ring_post(RING_WRITE, REG_CTRL, 32'(value.enable));
    foreach (ids[i]) ring_wait(ids[i], result);
    settle();
  endtask

  function automatic hpf_cfg_t config_of(bit enable, int unsigned sample_n, int unsigned threshold,
                                         bit [15:0] opcode_mask = 16'hffff, int unsigned epoch_inserts = 16384,
                                         bit [31:0] epoch_cycles = 32'h0100_0000);
    hpf_cfg_t value;
    value.enable = enable;
    value.opcode_mask = opcode_mask;
    value.sample_n = 11'(sample_n);
    value.threshold = 12'(threshold);
    value.epoch_inserts = 16'(epoch_inserts);
    value.epoch_cycles = epoch_cycles;
    return value;
  endfunction

  task automatic check_stats(string label);
    int ids [STATS];
    bit [31:0] value;
    string names [STATS] = '{"requests", "samples", "samples_dropped", "inserts", "survivors", "hits",
                             "allocations", "evictions", "promotions", "promotions_dropped", "epochs"};
    quiesce();
    if (promo_mode != READY_LOW) wait_promotions();
    wait_ring(CONFIG_BOUND + 2);
    foreach (ids[i]) ids[i] = ring_post(RING_READ, REG_STATS_BASE + 8'(i), 32'h0);
    foreach (ids[i]) begin
      ring_wait(ids[i], value);
      // after a mismatch the model takes the read value, so that later checks show only new differences
      if (value !== model.stats[i]) begin
        fail($sformatf("%s: statistic %s reads %0d, model %0d", label, names[i], value, model.stats[i]));
        model.stats[i] = value;
      end
    end
    note($sformatf("%s: requests %0d samples %0d inserts %0d survivors %0d hits %0d allocations %0d evictions %0d promotions %0d dropped %0d epochs %0d",
                   label, model.stats[STAT_REQUESTS], model.stats[STAT_SAMPLES], model.stats[STAT_INSERTS],
                   model.stats[STAT_SURVIVORS], model.stats[STAT_HITS], model.stats[STAT_ALLOCATIONS],
                   model.stats[STAT_EVICTIONS], model.stats[STAT_PROMOTIONS], model.stats[STAT_PROMOTIONS_DROPPED],
                   model.stats[STAT_EPOCHS]));
  endtask

  function automatic bit [OPCODE_BITS-1:0] eligible_opcode();
    for (int i = 0; i < 16; i++) if (mirror_opcode_mask[i]) return OPCODE_BITS'(i);
    return '0;
  endfunction

  // a whole window of requests to one page
  task automatic send_sample(bit [PAGE_BITS-1:0] page);
    int unsigned size;
    size = hpf_model::window_size(mirror_sample_n);
    repeat (size) request_queue.push_back('{addr: {page, 12'(random32(0))}, opcode: eligible_opcode()});
  endtask

  task automatic align_window();
    quiesce();
    if (model.position != 0) begin
      repeat (model.window - model.position) begin
        request_queue.push_back('{addr: {random_page(0), 12'h0}, opcode: eligible_opcode()});
      end
      quiesce();
    end
  endtask

  // fresh pages one sample at a time until the insert limit ends the epoch. unless asked for a quick end, the
  // halving pass of the last epoch has ended first, so the end is not deferred.
  task automatic fill_epoch(bit quick = 1'b0);
    int unsigned target;
    if (!quick) while (core_cycle < last_epoch_cycle + PASS_LIMIT) @(negedge core_clk_out);
    target = model.stats[STAT_EPOCHS] + 1;
    while (model.stats[STAT_EPOCHS] < target) begin
      send_sample(random_page(0));
      while (request_queue.size() > 0 || request_pending) @(negedge core_clk_out);
    end
  endtask

  task automatic run_random(int cycles);
    traffic_mode = TRAFFIC_RANDOM;
    wait_core(cycles);
    quiesce();
  endtask

  task automatic make_hot_pages(int count);
    hot_pages.delete();
    repeat (count) hot_pages.push_back(random_page(0));
  endtask

  task automatic core_reset_pulse(real length, real offset);
    @(posedge core_clk_out);
    #(offset);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_ring_released();
    while (ring_rst_n !== 1'b1 || ring_reset || ring_hold || ring_sync2 || ring_sync1) @(negedge ring_clk);
  endtask

  task automatic wait_lock();
    bit [31:0] status;
    int tries;
    tries = 0;
    status = 0;
    while (status[0] !== 1'b1 && tries < 400) begin
      ring_read(REG_PLL_STATUS, status);
      tries++;
    end
    if (status[0] !== 1'b1) fail("PLL_STATUS never showed LOCK");
    lock_known = 1'b1;
    lock_value = 1'b1;
  endtask

  task automatic startup();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(31.0);
    ring_rst_n = 1'b1;
    wait_ring_released();
    wait_lock();
    #(20.37);
    core_rst_n = 1'b1;
    wait_ready();
  endtask

  // page choice
  function automatic bit [PAGE_BITS-1:0] page_in_set(int unsigned bank, int unsigned set, int stream);
    bit [TAG_BITS-1:0] tag;
    tag = TAG_BITS'(random32(stream));
    if (CT_BANKS != 8) tag = tag % ((1 << 20) / CT_BANKS);
    return hpf_model::ct_page(tag, bank, set);
  endfunction

  // a page with the same index as the given one in one hash unit
  function automatic bit [PAGE_BITS-1:0] colliding_page(int unsigned unit, bit [PAGE_BITS-1:0] page);
    bit [PAGE_BITS-1:0] candidate;
    bit [HASH_BITS-1:0] index;
    index = hpf_model::hash(unit, page);
    do candidate = random_page(0); while (candidate == page || hpf_model::hash(unit, candidate) != index);
    return candidate;
  endfunction

  // a page of the given bank with the same index as the given page in one hash unit, on none of the taken sets
  function automatic bit [PAGE_BITS-1:0] covering_page(int unsigned unit, bit [PAGE_BITS-1:0] page, int unsigned bank,
                                                       bit [CT_SETS-1:0] taken);
    bit [PAGE_BITS-1:0] candidate;
    bit [HASH_BITS-1:0] index;
    index = hpf_model::hash(unit, page);
    do candidate = page_in_set(bank, below(0, CT_SETS), 0);
    while (candidate == page || taken[hpf_model::ct_set(candidate)] || hpf_model::hash(unit, candidate) != index);
    return candidate;
  endfunction

  // runs

  task automatic test_workload();
    startup();
    ring_background = 1'b1;
    write_config(config_of(1'b1, 2, 32));
    make_hot_pages(128);
    hot_rate = 64;
    bus_rate = 128;
    promo_mode = READY_HIGH;
    latency_check = 1'b1;
    traffic_mode = TRAFFIC_RANDOM;
    wait_core(2000);
    measure_state = MEASURE_ARMED;
    while (!(measure_state == MEASURE_RUNNING && measure_epochs >= 2)) @(negedge core_clk_out);
    wait_core(2000);
    measure_state = MEASURE_STOPPING;
    while (measure_state != MEASURE_DONE) @(negedge core_clk_out);
    check_stats("workload");
    if (measure_pages == 0) begin
      fail("no page was sampled in the measured window");
    end else begin
      real cycles_per_page;
      cycles_per_page = real'(measure_end - measure_start) / real'(measure_pages);
      note($sformatf("window of %0d cycles, %0d pages, %0d epoch ends, %0d promotions",
                     measure_end - measure_start, measure_pages, measure_epochs, promotions_seen));
      $display("FIGURE cycles_per_page %0.4f", cycles_per_page);
      if (cycles_per_page > 2.0) fail($sformatf("%0.4f cycles per sampled page, above 2", cycles_per_page));
    end
    $display("FIGURE promotion_latency %0d", max_latency);
    if (promotions_seen == 0) fail("no promotion in the workload");
  endtask

  task automatic test_core_reset();
    real offsets [3] = '{0.15, 0.55, 0.8};
    startup();
    ring_background = 1'b1;
    write_config(config_of(1'b1, 2, 3));
    make_hot_pages(32);
    hot_rate = 128;
    bus_rate = 256;
    latency_check = 1'b1;
    traffic_mode = TRAFFIC_RANDOM;
    wait_core(1000);

    // minimum length resets in mid-traffic, requests held valid throughout
    foreach (offsets[i]) begin
      int resets;
      resets = core_resets;
      core_reset_pulse(CORE_RESET_NS, offsets[i]);
      if (core_resets != resets + 1) fail("the core reset did not reach the core domain");
      if (!request_pending) fail("no request was held during the core reset");
      wait_ready();
      wait_core(800 + below(0, 400));
      if (i == 1) begin
        check_stats("after a core reset");
        traffic_mode = TRAFFIC_RANDOM;
        wait_core(300);
      end
    end

    // pulses below the minimum may do anything but touch the bus
    core_unknown = 1'b1;
    core_reset_pulse(0.3, 0.6);
    wait_core(40);
    core_reset_pulse(6.0, 0.3);
    wait_core(300);
    core_reset_pulse(CORE_RESET_NS, 0.35);
    while (!core_reset) @(posedge core_clk_out);
    core_unknown = 1'b0;
    wait_ready();
    wait_core(1500);
    check_stats("after short core resets");
    expect_register(REG_THRESHOLD, 32'd3, "ring register after core resets");
    if (bus_beats < 5000) fail($sformatf("only %0d bus beats checked", bus_beats));
  endtask

  task automatic test_ring_reset();
    int ids [$];
    bit [31:0] result;
    startup();
    ring_background = 1'b1;
    write_config(config_of(1'b1, 2, 3, 16'h00ff));
    make_hot_pages(24);
    hot_rate = 128;
    bus_rate = 192;
    latency_check = 1'b1;
    traffic_opcodes = 16'h00ff;
    traffic_mode = TRAFFIC_RANDOM;
    wait_core(1500);

    // traffic that neither configuration samples while the ring is reset
    traffic_opcodes = 16'hff00;
    wait_core(40);
    repeat (3) void'(ring_post(RING_WRITE, REG_THRESHOLD, 32'd9, 1'b1));
    void'(ring_post(RING_WRITE, REG_CTRL, 32'd1, 1'b1));
    void'(ring_post(RING_READ, REG_SAMPLE_N, 32'd0, 1'b1));
    @(posedge ring_clk);
    #(1.7);
    ring_rst_n = 1'b0;
    ids.push_back(ring_post(RING_WRITE, REG_THRESHOLD, 32'd5));
    ids.push_back(ring_post(RING_READ, REG_CTRL, 32'd0));
    ids.push_back(ring_post(RING_READ, REG_OPCODE_MASK, 32'd0));
    ids.push_back(ring_post(RING_READ, REG_SAMPLE_N, 32'd0));
    ids.push_back(ring_post(RING_READ, REG_EPOCH_INSERTS, 32'd0));
    ids.push_back(ring_post(RING_READ, REG_EPOCH_CYCLES, 32'd0));
    ids.push_back(ring_post(RING_READ, REG_THRESHOLD, 32'd0));
    ids.push_back(ring_post(RING_READ, REG_PLL_CTRL, 32'd0));
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    wait_ring_released();
    foreach (ids[i]) begin
      ring_wait(ids[i], result);
      if (i == 0 && ring_result_cycle[ids[i]] != ring_release_cycle + 1) begin
        fail($sformatf("first flit after the ring reset answered at ring cycle %0d, release at %0d",
                       ring_result_cycle[ids[i]], ring_release_cycle));
      end
    end
    if (ring_reset_queue.size() != 0) fail("flits meant for the ring reset were not sent in it");

    // reset values reach the core and enable 0 stops sampling
    last_write_cycle = ring_release_cycle;
    while (ring_cycle < ring_release_cycle + 2 * CONFIG_BOUND) @(negedge ring_clk);
    @(negedge core_clk_out);
    model.configure(mirror_cfg());
    traffic_opcodes = 16'h00ff;
    wait_core(1000);
    check_stats("after the ring reset");

    ring_write(REG_CTRL, 32'd1);
    settle();
    traffic_opcodes = 16'hffff;
    hot_rate = 200;
    run_random(4000);
    check_stats("with the reset configuration");

    ring_reset_outlasting_core();
  endtask

  // the ring reset held past the initial pass of a core reset. the handshake runs through a ring reset, so the
  // core takes the reset values and snoop_ready can rise before the ring domain leaves reset.
  task automatic ring_reset_outlasting_core();
    traffic_mode = TRAFFIC_RANDOM;
    wait_core(300);
    @(posedge ring_clk);
    #(1.9);
    ring_rst_n = 1'b0;
    wait_ring(3);
    core_reset_pulse(CORE_RESET_NS, 0.65);
    wait_ready();
    wait_core(400);
    ring_rst_n = 1'b1;
    wait_ring_released();
    last_write_cycle = ring_release_cycle;
    settle();
    check_stats("ring reset outlasting a core reset");
    if (model.stats[STAT_SAMPLES] != 0) fail("pages were sampled with the reset configuration");

    write_config(config_of(1'b1, 2, 3));
    run_random(2000);
    check_stats("after the ring reset that outlasted a core reset");
  endtask

  // ring clock stops

  typedef enum int {STOP_ALONE, STOP_RING_RESET, STOP_CORE_RESET, STOP_BOTH_RESETS} stop_e;

  // ring side of the crossing after an edge, {req, ack first stage, ack second stage}, in handshake order
  bit [2:0] stop_states [HANDSHAKE_CYCLES] = '{3'b100, 3'b110, 3'b111, 3'b011, 3'b001, 3'b000};
  int stops_reached [HANDSHAKE_CYCLES][2][4];

  function automatic string configuration_phase(bit [2:0] state);
    case (state)
      3'b100: return "request rising";
      3'b110, 3'b111: return "acknowledged";
      3'b011: return "request falling";
      default: return "acknowledge falling";
    endcase
  endfunction

  function automatic string statistics_phase(bit [2:0] state);
    case (state)
      3'b100: return "snapshot taken";
      3'b110: return "acknowledge crossing";
      3'b111: return "copy loading";
      3'b011: return "copy loaded";
      default: return "copy held";
    endcase
  endfunction

  task automatic wait_ring_state(bit [2:0] state);
    int edges;
    edges = 0;
    do begin
      @(posedge ring_clk);
      #(0.05);
      edges++;
    end while (!(crossing.ring_known() && crossing.ring_state() == state) && edges < 4 * HANDSHAKE_CYCLES);
    if (!crossing.ring_known() || crossing.ring_state() != state) begin
      fail($sformatf("the crossing did not reach state %b in %0d ring cycles", state, edges));
    end
  endtask

  // stops the clock after the edge that leaves the crossing in the given state, so it stays in that state
  task automatic stop_in_state(bit [2:0] state, bit level);
    wait_ring_state(state);
    if (!mirror_pll_en || !lock_value) fail("environment: the ring clock stopped while the PLL is off or relocking");
    ring_stop_level = level;
    ring_clock_on = 1'b0;
  endtask

  task automatic restart_ring_clock();
    ring_clock_on = 1'b1;
    ring_restart_cycle = core_cycle;
  endtask

  task automatic expect_config_registers(string label);
    bit [7:0] offsets [7] = '{REG_CTRL, REG_OPCODE_MASK, REG_SAMPLE_N, REG_EPOCH_INSERTS, REG_EPOCH_CYCLES,
                              REG_THRESHOLD, REG_PLL_CTRL};
    bit known;
    foreach (offsets[i]) expect_register(offsets[i], mirror_value(offsets[i], known), label);
  endtask

  // one stop of the ring clock in a given state. a new opcode mask is in flight when the clock stops, and
  // opcode 15 is sampled only under the new one. traffic on opcodes 8 to 14, which no configuration samples,
  // keeps the statistics moving for the stream of reads once the clock runs again.
  task automatic stop_case(int position, bit level, stop_e kind, int index);
    bit [2:0] state;
    string label;
    real length;
    longint restart_edge;
    longint periods;
    bit held_valid;
    bit [1:0] held_cmd;
    bit [RING_ADDR_BITS-1:0] held_addr;
    bit [RING_DATA_BITS-1:0] held_data;
    bit ring_reset_in_stop;
    bit core_reset_in_stop;

    state = stop_states[position];
    label = $sformatf("stop %0d (%b, %s, %s)", index, state, level ? "high" : "low", kind.name());
    ring_reset_in_stop = kind inside {STOP_RING_RESET, STOP_BOTH_RESETS};
    core_reset_in_stop = kind inside {STOP_CORE_RESET, STOP_BOTH_RESETS};
    traffic_opcodes = 16'h00ff;
    traffic_mode = TRAFFIC_RANDOM;
    wait_core(100 + below(0, 100));
    ring_write(REG_OPCODE_MASK, 32'(mirror_opcode_mask ^ 16'h8000));
    stop_in_state(state, level);
    stops_reached[position][level][kind]++;
    held_valid = ring_out_valid;
    held_cmd = ring_out_cmd;
    held_addr = ring_out_addr;
    held_data = ring_out_data;

    // the ring reset is a 3 ns pulse or one of the minimum length
    length = 120.0 + real'(below(0, 200));
    if (ring_reset_in_stop) begin
      #(length * 0.2);
      ring_rst_n = 1'b0;
      #(index % 2 == 0 ? 3.0 : RING_RESET_NS);
      ring_rst_n = 1'b1;
    end
    #(length * 0.5);

    // a core reset that begins in the stop ends only after the clock has run again
    if (core_reset_in_stop) begin
      core_rst_n = 1'b0;
      while (!core_reset) @(posedge core_clk_out);
      #(0.4 + real'(below(0, 40)) * 0.1);
    end else begin
      #(length * 0.3);
    end
    if (ring_out_valid !== held_valid || ring_out_cmd !== held_cmd || ring_out_addr !== held_addr ||
        ring_out_data !== held_data) begin
      fail($sformatf("%s: ring outputs moved while the clock was stopped", label));
    end
    traffic_opcodes = 16'h7f00;
    restart_edge = ring_cycle;
    restart_ring_clock();
    if (core_reset_in_stop) begin
      #(CORE_RESET_NS);
      core_rst_n = 1'b1;
    end

    // a ring reset from the stop asserts at the second edge and is released at the fourth
    if (ring_reset_in_stop) begin
      wait_ring_released();
      if (ring_assert_cycle != restart_edge + 2 || ring_release_cycle != restart_edge + 4) begin
        fail($sformatf("%s: ring reset asserted %0d and released %0d edges after the restart", label,
                       ring_assert_cycle - restart_edge, ring_release_cycle - restart_edge));
      end
      last_write_cycle = ring_release_cycle;
    end
    if (core_reset_in_stop) wait_ready();
    settle();

    // the handshake period returns
    periods = stream_periods;
    wait_ring(10 * HANDSHAKE_CYCLES);
    if (stream_periods < periods + 4) begin
      fail($sformatf("%s: %0d handshake periods seen after the restart, expected at least 4", label,
                     stream_periods - periods));
    end

    quiesce();
    repeat (3 * hpf_model::window_size(mirror_sample_n)) begin
      request_queue.push_back('{addr: {random_page(0), 12'(random32(0))}, opcode: 4'hf});
    end
    check_stats(label);
    expect_config_registers(label);
    if (ring_reset_in_stop) write_config(config_of(1'b1, 2, 3, 16'h00ff));
  endtask

  // a core reset that sees exactly the three ring edges that the specification asks for, the first of them
  // just before ack falls. the ring takes the old ack at that edge, so req is low when the clock stops after
  // the third, and the core cannot load its configuration until the clock runs again.
  task automatic core_reset_before_restart();
    realtime first_edge;
    realtime asserting;
    realtime fall;
    real core_period;
    longint start;

    traffic_opcodes = 16'h00ff;
    traffic_mode = TRAFFIC_RANDOM;
    wait_core(200);
    wait_ring_state(3'b110);

    // the asserting edge is the second core edge after the fall, and the last before the next ring edge
    core_period = ref_period / 10.0;
    first_edge = ring_edge_time + RING_PERIOD_NS;
    asserting = core_edge_time + core_period * $floor((first_edge - core_edge_time) / core_period);
    fall = asserting - 1.5 * core_period;
    #(fall - $realtime);
    core_rst_n = 1'b0;
    start = ring_cycle;
    while (!core_reset) @(negedge core_clk_out);
    if (core_assert_time - asserting > 0.001 || asserting - core_assert_time > 0.001 || core_assert_ring_cycle != start) begin
      fail("the core reset did not assert just before a ring edge");
    end
    repeat (start + RESET_RING_EDGES - ring_cycle) @(posedge ring_clk);
    #(0.05);
    ring_stop_level = 1'b0;
    ring_clock_on = 1'b0;
    if (crossing.ring_state() != 3'b000) begin
      fail($sformatf("the crossing is in state %b after the three edges, not 000", crossing.ring_state()));
    end
    #(fall + CORE_RESET_NS - $realtime);
    core_rst_n = 1'b1;

    while (!core_checks || core_reset) @(negedge core_clk_out);
    start = core_cycle;
    while (core_cycle < start + INITIAL_PASS + 400) begin
      if (snoop_ready !== 1'b0) begin
        fail($sformatf("snoop_ready rose %0d cycles after the core reset, with the ring clock stopped before a load",
                       core_cycle - core_release_cycle));
        break;
      end
      @(negedge core_clk_out);
    end

    restart_ring_clock();
    start = ring_cycle;
    while (snoop_ready !== 1'b1 && ring_cycle < start + CONFIG_BOUND) @(negedge core_clk_out);
    if (snoop_ready !== 1'b1) begin
      fail($sformatf("snoop_ready still low %0d ring cycles after the ring clock restarted", CONFIG_BOUND));
    end
    wait_core(1500);
    check_stats("core reset released in a stop, req low");
  endtask

  // a write during a core reset, after req has risen, is not in the copy that the core loads at the release.
  // the ring clock stops before the release, and the core loads without it.
  task automatic write_during_core_reset();
    hpf_cfg_t held;
    write_config(config_of(1'b1, 2, 3));
    held = mirror_cfg();
    quiesce();

    @(posedge core_clk_out);
    #(0.4);
    core_rst_n = 1'b0;
    while (!core_reset) @(negedge core_clk_out);
    wait_ring(8);
    ring_write(REG_CTRL, 32'd0);
    wait_ring(3);
    ring_stop_level = 1'b1;
    ring_clock_on = 1'b0;
    core_rst_n = 1'b1;

    wait_ready();
    if (crossing.core_cfg !== held) fail("the core loaded a copy other than the one taken before the write");
    model.configure(crossing.core_cfg);
    traffic_mode = TRAFFIC_RANDOM;
    wait_core(800);
    quiesce();

    restart_ring_clock();
    last_write_cycle = ring_cycle;
    settle();
    check_stats("write during a core reset");
    if (model.stats[STAT_SAMPLES] == 0) fail("no page was sampled with the copy held over the core reset");
  endtask

  task automatic test_ring_clock_stop();
    int index;
    int reached;
    bit configuration [string];
    bit statistics [string];
    startup();
    ring_background = 1'b1;
    write_config(config_of(1'b1, 2, 3, 16'h00ff));
    make_hot_pages(24);
    hot_rate = 96;
    bus_rate = 128;
    promo_mode = READY_HIGH;
    stream_on = 1'b1;

    index = 0;
    for (int kind = STOP_ALONE; kind <= STOP_BOTH_RESETS; kind++) begin
      foreach (stop_states[i]) begin
        for (int level = 0; level < 2; level++) begin
          stop_case(i, level, stop_e'(kind), index);
          index++;
        end
      end
    end
    stream_on = 1'b0;

    // every state at both levels in each kind of stop
    reached = 0;
    foreach (stops_reached[i, level, kind]) begin
      if (stops_reached[i][level][kind] > 0) begin
        reached++;
        configuration[configuration_phase(stop_states[i])] = 1'b1;
        statistics[statistics_phase(stop_states[i])] = 1'b1;
      end else begin
        fail($sformatf("no stop in state %b at level %0d, kind %0d", stop_states[i], level, kind));
      end
    end
    note($sformatf("%0d of %0d stops reached: %0d configuration phases, %0d statistics phases, %0d copy changes, %0d ages and %0d handshake periods checked",
                   reached, HANDSHAKE_CYCLES * 8, configuration.size(), statistics.size(), stream_changes, stream_ages,
                   stream_periods));
    if (stream_periods < 48 * 4) fail($sformatf("only %0d handshake periods checked", stream_periods));
    if (stream_ages < 1000) fail($sformatf("only %0d statistics ages checked", stream_ages));

    core_reset_before_restart();
    write_during_core_reset();
  endtask

  task automatic burst_check(int unsigned threshold, string label);
    bit [PAGE_BITS-1:0] pages [4];
    align_window();
    foreach (pages[i]) pages[i] = random_page(0);
    repeat (threshold + 1) foreach (pages[i]) send_sample(pages[i]);
    check_stats(label);
  endtask

  // the sequences of two seeds one after the other, each from a fresh start of both domains. the second
  // keeps the node number of the first, and its first draw, which would pick the node, is dropped.
  task automatic test_resets_together();
    resets_together_sequence();
    reseed(seed + 1);
    void'(random32(0));
    resets_together_sequence();
  endtask

  task automatic resets_together_sequence();
    traffic_opcodes = 16'hffff;
    startup();
    ring_background = 1'b1;

    // both resets from random traffic
    for (int round = 0; round < 4; round++) begin
      real core_offset;
      real ring_offset;
      write_config(config_of(1'b1, 2 + below(0, 5), 2 + below(0, 5), 16'hffff & ~(16'(random32(0)) & 16'h7777),
                             1024 + below(0, 2048)));
      make_hot_pages(16 + below(0, 32));
      hot_rate = 64 + below(0, 128);
      bus_rate = below(0, 257);
      promo_mode = ready_e'(below(0, 3));
      traffic_mode = TRAFFIC_RANDOM;
      wait_core(300 + below(0, 1500));
      core_offset = 0.137 + 0.2 * real'(below(0, 15));
      ring_offset = 0.137 + 0.2 * real'(below(0, 15));
      fork
        begin
          #(core_offset);
          core_rst_n = 1'b0;
          #(CORE_RESET_NS);
          core_rst_n = 1'b1;
        end
        begin
          #(ring_offset);
          ring_rst_n = 1'b0;
          #(RING_RESET_NS);
          ring_rst_n = 1'b1;
        end
      join
      wait_ring_released();
      wait_ready();
      promo_mode = READY_HIGH;
      expect_register(REG_CTRL, 32'd0, "after both resets");
      expect_register(REG_THRESHOLD, 32'd64, "after both resets");
      expect_register(REG_SAMPLE_N, 32'd16, "after both resets");
      expect_register(REG_PLL_CTRL, 32'd1, "after both resets");
      check_stats($sformatf("after both resets, round %0d", round));
    end

    // a core reset in each ring cycle of the configuration crossing
    quiesce();
    promo_mode = READY_HIGH;
    write_config(config_of(1'b1, 2, 2, 16'h00ff));
    traffic_opcodes = 16'hff00;
    for (int offset = 0; offset < 12; offset++) begin
      int unsigned threshold;
      threshold = 1 + offset % 4;
      traffic_mode = TRAFFIC_RANDOM;
      ring_write(REG_THRESHOLD, 32'(threshold));
      while (ring_cycle < last_write_cycle + offset) @(negedge ring_clk);
      #(real'(offset % 5) + 0.37);
      core_rst_n = 1'b0;
      #(CORE_RESET_NS);
      core_rst_n = 1'b1;
      wait_ready();
      burst_check(threshold, $sformatf("core reset at crossing offset %0d", offset));
    end

    // a ring reset in each ring cycle of the crossing
    for (int offset = 0; offset < 12; offset++) begin
      traffic_mode = TRAFFIC_RANDOM;
      ring_write(REG_THRESHOLD, 32'(1 + offset % 4));
      while (ring_cycle < last_write_cycle + offset) @(negedge ring_clk);
      #(real'(offset % 5) * 0.9 + 0.21);
      ring_rst_n = 1'b0;
      #(RING_RESET_NS);
      ring_rst_n = 1'b1;
      wait_ring_released();
      last_write_cycle = ring_release_cycle;
      while (ring_cycle < ring_release_cycle + 2 * CONFIG_BOUND) @(negedge ring_clk);
      @(negedge core_clk_out);
      model.configure(mirror_cfg());
      wait_core(100);
      quiesce();
      write_config(config_of(1'b1, 2, 2 + offset % 3, 16'h00ff));
      burst_check(2 + offset % 3, $sformatf("ring reset at crossing offset %0d", offset));
    end
  endtask

  task automatic test_fifo_full();
    bit [PAGE_BITS-1:0] pages [40];
    startup();
    ring_background = 1'b1;
    write_config(config_of(1'b1, 2, 2));
    foreach (pages[i]) pages[i] = random_page(0);

    // 40 pages cross the threshold with the port stalled
    promo_mode = READY_LOW;
    repeat (3) foreach (pages[i]) send_sample(pages[i]);
    quiesce();
    wait_core(100);
    if (model.stats[STAT_PROMOTIONS] != FIFO_DEPTH) fail($sformatf("model pushed %0d promotions", model.stats[STAT_PROMOTIONS]));
    if (promo_valid !== 1'b1) fail("promo_valid low with a full FIFO");
    check_stats("full FIFO");
    if (promotions_seen != 0) fail("a promotion left while promo_ready was low");

    // drain with a stalling port, then exactly 32 have left
    promo_mode = READY_RANDOM;
    wait_promotions();
    promo_mode = READY_HIGH;
    wait_core(100);
    if (promotions_seen != FIFO_DEPTH) fail($sformatf("%0d promotions left the FIFO, expected 32", promotions_seen));

    // the dropped pages retry at their next hit, the reported ones stay quiet
    foreach (pages[i]) send_sample(pages[i]);
    check_stats("retried promotions");
    if (promotions_seen != 40) fail($sformatf("%0d promotions in all, expected 40", promotions_seen));

    // a second fill with pages crossing in consecutive slots
    promo_mode = READY_LOW;
    foreach (pages[i]) pages[i] = random_page(0);
    repeat (3) foreach (pages[i]) send_sample(pages[i]);
    quiesce();
    check_stats("second fill");
    promo_mode = READY_HIGH;
    wait_promotions();
    foreach (pages[i]) send_sample(pages[i]);
    check_stats("second retry");
  endtask

  task automatic test_ring_regs();
    bit [31:0] result;
    bit [31:0] value;
    bit [7:0] offsets [7] = '{REG_CTRL, REG_OPCODE_MASK, REG_SAMPLE_N, REG_EPOCH_INSERTS, REG_EPOCH_CYCLES,
                              REG_THRESHOLD, REG_PLL_CTRL};
    bit [7:0] unmapped [10] = '{8'h08, 8'h0b, 8'h0f, 8'h1b, 8'h1f, 8'h20, 8'h47, 8'h80, 8'hc3, 8'hff};
    longint samples;
    longint requests;
    bit known;

    startup();

    // reset values
    expect_register(REG_CTRL, 32'h0, "reset value");
    expect_register(REG_OPCODE_MASK, 32'hffff, "reset value");
    expect_register(REG_SAMPLE_N, 32'd16, "reset value");
    expect_register(REG_EPOCH_INSERTS, 32'd16384, "reset value");
    expect_register(REG_EPOCH_CYCLES, 32'h0100_0000, "reset value");
    expect_register(REG_THRESHOLD, 32'd64, "reset value");
    expect_register(REG_PLL_CTRL, 32'd1, "reset value");
    expect_register(REG_PLL_STATUS, 32'd1, "LOCK");
    for (int i = 0; i < STATS; i++) expect_register(REG_STATS_BASE + 8'(i), 32'h0, "statistic after reset");
    foreach (unmapped[i]) expect_register(unmapped[i], 32'h0, "unmapped");

    // writes and read-back
    ring_background = 1'b1;
    for (int round = 0; round < 4; round++) begin
      foreach (offsets[i]) begin
        value = random32(0);
        if (round == 1) value = 32'hffff_ffff;
        if (round == 2) value = 32'h0;
        if (offsets[i] == REG_PLL_CTRL) value[0] = 1'b1;
        // a long cycle limit, so that no epoch ends here
        if (offsets[i] == REG_EPOCH_CYCLES && value != 0) value[31:26] = 6'h3f;
        ring_write(offsets[i], value);
        expect_register(offsets[i], mirror_value(offsets[i], known), "read-back");
      end
    end

    // read-only and unmapped offsets ignore writes
    ring_write(REG_PLL_STATUS, 32'h0);
    expect_register(REG_PLL_STATUS, 32'd1, "PLL_STATUS after a write");
    for (int i = 0; i < STATS; i++) begin
      ring_write(REG_STATS_BASE + 8'(i), random32(0));
      expect_register(REG_STATS_BASE + 8'(i), 32'h0, "statistic after a write");
    end
    foreach (unmapped[i]) begin
      ring_write(unmapped[i], random32(0));
      expect_register(unmapped[i], 32'h0, "unmapped after a write");
    end

    // responses and requests for other nodes, back to back
    ring_background = 1'b0;
    for (int i = 0; i < 64; i++) begin
      flit_t flit;
      flit.valid = 1'b1;
      flit.cmd = 2'(i);
      flit.addr = 16'(random32(0));
      flit.data = random32(0);
      flit.id = 0;
      if (i % 8 == 0) flit.addr[15:8] = ring_node_id ^ 8'(1 << (i / 8));
      if (flit.cmd[1] && i % 4 == 3) flit.addr[15:8] = ring_node_id;
      if (flit.addr[15:8] == ring_node_id && !flit.cmd[1]) flit.addr[15:8] = ~ring_node_id;
      ring_queue.push_back(flit);
    end
    wait_ring(70);
    ring_background = 1'b1;

    // back-to-back writes under traffic that neither the old nor the new mask samples
    write_config(config_of(1'b1, 4, 64, 16'h000f));
    make_hot_pages(48);
    hot_rate = 160;
    traffic_opcodes = 16'h000f;
    run_random(1500);
    traffic_opcodes = 16'h00f0;
    traffic_mode = TRAFFIC_RANDOM;
    wait_core(40);
    begin
      int ids [5];
      ids[0] = ring_post(RING_WRITE, REG_OPCODE_MASK, 32'hf000);
      ids[1] = ring_post(RING_WRITE, REG_SAMPLE_N, 32'd3);
      ids[2] = ring_post(RING_WRITE, REG_THRESHOLD, 32'd4);
      ids[3] = ring_post(RING_WRITE, REG_EPOCH_INSERTS, 32'd1024);
      ids[4] = ring_post(RING_WRITE, REG_CTRL, 32'd1);
      foreach (ids[i]) ring_wait(ids[i], result);
    end
    settle();
    traffic_opcodes = 16'hf000;
    hot_rate = 100;
    wait_core(6000);
    traffic_opcodes = 16'h00f0;
    check_stats("back-to-back writes");

    // enable off under eligible traffic stops sampling within the bound
    traffic_opcodes = 16'hf000;
    traffic_mode = TRAFFIC_RANDOM;
    wait_core(500);
    core_unknown = 1'b1;
    ring_write(REG_CTRL, 32'd0);
    while (ring_cycle < last_write_cycle + 2 * CONFIG_BOUND) @(negedge ring_clk);
    ring_read(REG_STATS_BASE + STAT_SAMPLES, result);
    samples = result;
    ring_read(REG_STATS_BASE + STAT_REQUESTS, result);
    requests = result;
    wait_core(400);
    ring_read(REG_STATS_BASE + STAT_SAMPLES, result);
    if (result != samples) fail($sformatf("samples went from %0d to %0d with CTRL.enable 0", samples, result));
    ring_read(REG_STATS_BASE + STAT_REQUESTS, result);
    if (result < requests + 300) fail($sformatf("requests went from %0d to %0d under traffic", requests, result));
    quiesce();

    // the PLL stops, drops LOCK and resets the core, then locks again
    wait_core(100);
    lock_known = 1'b0;
    ring_write(REG_PLL_CTRL, 32'd0);
    wait_ring(8);
    expect_register(REG_PLL_STATUS, 32'd0, "LOCK with PLL_CTRL.EN 0");
    expect_register(REG_PLL_CTRL, 32'd0, "PLL_CTRL");
    ring_write(REG_PLL_CTRL, 32'd1);
    wait_lock();
    begin
      longint start;
      start = ring_cycle;
      while (snoop_ready !== 1'b0 && ring_cycle - start < 100) @(negedge ring_clk);
      if (snoop_ready !== 1'b0) fail("snoop_ready stayed high after the PLL lost lock");
      while (snoop_ready !== 1'b1 && ring_cycle - start < 300) @(negedge ring_clk);
      if (snoop_ready !== 1'b1) fail("snoop_ready did not rise after the PLL locked again");
    end
    @(negedge core_clk_out);
    model.reset();
    model.configure(mirror_cfg());
    expected.delete();
    ready_up = 1'b1;
    core_unknown = 1'b0;
    write_config(config_of(1'b1, 2, 3));
    run_random(3000);
    check_stats("after the PLL relocked");
  endtask

  task automatic test_same_set();
    startup();
    ring_background = 1'b1;
    promo_mode = READY_RANDOM;
    for (int round = 0; round < 6; round++) begin
      bit [PAGE_BITS-1:0] pages [6];
      int unsigned bank;
      int unsigned set;
      write_config(config_of(1'b1, round < 4 ? 2 : 3, 2 + round % 3));
      align_window();
      bank = below(0, CT_BANKS);
      set = below(0, CT_SETS);
      foreach (pages[i]) pages[i] = page_in_set(bank, set, 0);

      // first sightings, then five tags into four ways
      foreach (pages[i]) send_sample(pages[i]);
      for (int i = 0; i < 5; i++) send_sample(pages[i]);
      for (int i = 0; i < 5; i++) send_sample(pages[i]);
      for (int i = 4; i >= 0; i--) send_sample(pages[i]);

      // random order, every slot in the same set
      repeat (150) send_sample(pages[below(0, 6)]);

      // alternate with a set of another bank
      begin
        bit [PAGE_BITS-1:0] other [5];
        foreach (other[i]) other[i] = page_in_set((bank + 1 + round) % CT_BANKS, set, 0);
        foreach (other[i]) send_sample(other[i]);
        repeat (100) begin
          send_sample(pages[below(0, 6)]);
          send_sample(other[below(0, 5)]);
        end
      end
      check_stats($sformatf("same set, round %0d", round));
      if (model.stats[STAT_EVICTIONS] == 0) fail("no eviction in the same-set run");
    end
  endtask

  task automatic test_same_word();
    startup();
    ring_background = 1'b1;
    write_config(config_of(1'b1, 2, 1));
    for (int unit = 0; unit < BLOOM_BANKS; unit++) begin
      bit [PAGE_BITS-1:0] pages [$];
      bit [PAGE_BITS-1:0] candidate;
      bit [7:0] word;
      bit [HASH_BITS-1:0] first;
      pages.push_back(random_page(0));
      first = hpf_model::hash(unit, pages[0]);
      word = first[13:6];
      while (pages.size() < 7) begin
        bit [HASH_BITS-1:0] index;
        candidate = random_page(0);
        index = hpf_model::hash(unit, candidate);
        if (index[13:6] == word) begin
          bit fresh;
          fresh = 1'b1;
          foreach (pages[i]) if (pages[i] == candidate) fresh = 1'b0;
          if (fresh) pages.push_back(candidate);
        end
      end
      // one page on the same bit as the first
      while (1) begin
        candidate = random_page(0);
        if (hpf_model::hash(unit, candidate) == first && candidate != pages[0]) break;
      end
      pages.push_back(candidate);

      align_window();
      repeat (3) foreach (pages[i]) send_sample(pages[i]);
      for (int i = pages.size() - 1; i >= 0; i--) send_sample(pages[i]);
      repeat (40) send_sample(pages[below(0, pages.size())]);
      check_stats($sformatf("same word in bank unit %0d", unit));
    end
    if (model.stats[STAT_SURVIVORS] == 0) fail("no survivor in the same-word run");
  endtask

  // one page in each way of each bank, on its own set near the top of the bank. the pages count up to
  // saturation, and every epoch end then halves them through a stale hit, down to a count of 2. on the way
  // the stored counts take each single bit through both valid tests, and the halved increments take every bit.
  task automatic count_walk();
    bit [PAGE_BITS-1:0] tracked [CT_BANKS][CT_WAYS];
    bit [PAGE_BITS-1:0] covering [CT_BANKS][CT_WAYS][BLOOM_BANKS];
    bit [PAGE_BITS-1:0] fillers [$];
    bit [CT_SETS-1:0] taken [CT_BANKS];
    int unsigned steps;

    quiesce();
    foreach (taken[b]) begin
      int unsigned w;
      taken[b] = '0;
      w = 0;
      for (int set = CT_SETS - 1; set >= CT_SETS - 32 && w < CT_WAYS; set--) begin
        if (!model.set_empty(b, set)) continue;
        taken[b][set] = 1'b1;
        tracked[b][w] = page_in_set(b, set, 0);
        repeat (w) fillers.push_back(page_in_set(b, set, 0));
        w++;
      end
      if (w < CT_WAYS) fail($sformatf("bank %0d has no four empty sets near its top", b));
    end

    // fillers take the lower ways of each set
    write_config(config_of(1'b1, 2, COUNT_MAX, 16'hffff, 0, 0));
    align_window();
    repeat (2) foreach (fillers[i]) send_sample(fillers[i]);
    repeat (2) foreach (tracked[b, w]) send_sample(tracked[b][w]);
    quiesce();
    foreach (tracked[b, w]) begin
      if (model.way_of(tracked[b][w]) != w) begin
        fail($sformatf("page %h of bank %0d sits in way %0d of the model, not %0d", tracked[b][w], b,
                       model.way_of(tracked[b][w]), w));
      end
    end

    // up to the top and one saturated hit, promoted at 4095
    repeat (COUNT_MAX) begin
      foreach (tracked[b, w]) send_sample(tracked[b][w]);
      while (request_queue.size() > 256) @(negedge core_clk_out);
    end
    check_stats("counts driven to saturation in every way");

    // each bank's pages are covered from the next bank, so that its halving pass stalls behind them and
    // cannot reach the top sets first
    foreach (covering[b, w, k]) covering[b][w][k] = covering_page(k, tracked[b][w], b + 1 < CT_BANKS ? b + 1 : b,
                                                                  taken[b + 1 < CT_BANKS ? b + 1 : b]);
    write_config(config_of(1'b1, 2, COUNT_MAX, 16'hffff, 300, 0));
    steps = 0;
    while (model.count_of(tracked[0][0]) > 2) begin
      fill_epoch();
      foreach (tracked[b, w]) begin
        for (int k = 0; k < BLOOM_BANKS; k++) send_sample(covering[b][w][k]);
        send_sample(tracked[b][w]);
      end
      steps++;
      check_stats($sformatf("stale hits after epoch end %0d of the walk", steps));
    end
    foreach (tracked[b, w]) begin
      if (model.count_of(tracked[b][w]) != 2) begin
        fail($sformatf("model count %0d for page %h after the walk", model.count_of(tracked[b][w]), tracked[b][w]));
      end
    end

    // every count reported
    write_config(config_of(1'b1, 2, 1, 16'hffff, 0, 0));
    foreach (tracked[b, w]) send_sample(tracked[b][w]);
    check_stats("counts after the walk");
  endtask

  // an insert limit of one and two inserts in consecutive slots. the second end waits for the halving pass
  // of the first, and a page of a known count in each bank is halved once for each end.
  task automatic back_to_back_ends();
    bit [PAGE_BITS-1:0] probes [CT_BANKS];
    int unsigned epochs;

    write_config(config_of(1'b1, 2, COUNT_MAX, 16'hffff, 0, 0));
    align_window();
    foreach (probes[b]) probes[b] = page_in_set(b, CT_SETS - 1 - below(0, 64), 0);
    repeat (41) foreach (probes[b]) send_sample(probes[b]);
    quiesce();
    foreach (probes[b]) begin
      if (model.count_of(probes[b]) != 40) fail($sformatf("model count %0d for page %h, expected 40",
                                                        model.count_of(probes[b]), probes[b]));
    end

    while (core_cycle < last_epoch_cycle + PASS_LIMIT) @(negedge core_clk_out);
    write_config(config_of(1'b1, 2, 11, 16'hffff, 1, 0));

    // kept requests three apart can leave a free slot between the two pages. such a window pair is taken
    // up by a hit on a probe page, which is not an insert.
    while (((int'(model.lfsr) * 2) >> 16) == 0 && ((int'(hpf_model::lfsr_step(model.lfsr)) * 2) >> 16) == 1) begin
      send_sample(probes[0]);
      quiesce();
    end
    epochs = model.stats[STAT_EPOCHS];
    send_sample(random_page(0));
    send_sample(random_page(0));
    quiesce();
    if (model.stats[STAT_EPOCHS] != epochs + 2) fail("the two pages did not both end an epoch in the model");
    wait_core(2 * PASS_LIMIT);

    // 40 halved twice is 10, and the next hit promotes at 11
    write_config(config_of(1'b1, 2, 11, 16'hffff, 0, 0));
    repeat (2) foreach (probes[b]) send_sample(probes[b]);
    check_stats("two epoch ends in consecutive slots");
  endtask

  task automatic test_epochs();
    longint last_end;
    bit [31:0] epochs;
    startup();
    ring_background = 1'b1;

    // cycle limit with the traffic stopped around each boundary
    write_config(config_of(1'b1, 2, 16, 16'hffff, 0, 4000));
    last_end = ready_rise_cycle;
    make_hot_pages(32);
    hot_rate = 96;
    for (int epoch = 1; epoch <= 3; epoch++) begin
      longint seen;
      traffic_mode = TRAFFIC_RANDOM;
      while (core_cycle < last_end + 3400) @(negedge core_clk_out);
      quiesce();
      epochs = model.stats[STAT_EPOCHS];
      while (epochs == model.stats[STAT_EPOCHS] && core_cycle < last_end + 5000) ring_read(REG_STATS_BASE + STAT_EPOCHS, epochs);
      seen = core_cycle;
      if (epochs != model.stats[STAT_EPOCHS] + 1) begin
        fail($sformatf("epochs reads %0d near the cycle limit, expected %0d", epochs, model.stats[STAT_EPOCHS] + 1));
      end else if (seen < last_end + 4000 - 80 || seen > last_end + 4000 + 160) begin
        fail($sformatf("cycle limit epoch seen %0d cycles after the last one, limit 4000", seen - last_end));
      end
      model.end_epoch();
      last_epoch_cycle = seen;
      last_end = seen;
      wait_core(100);
      check_stats($sformatf("cycle limit epoch %0d", epoch));
    end

    // insert limit under traffic
    quiesce();
    write_config(config_of(1'b1, 2, 12, 16'hffff, 1024, 0));
    hot_rate = 80;
    traffic_mode = TRAFFIC_RANDOM;
    while (model.stats[STAT_EPOCHS] < 9) @(negedge core_clk_out);
    check_stats("insert limit 1024");
    write_config(config_of(1'b1, 3, 6, 16'hffff, 1500, 0));
    traffic_mode = TRAFFIC_RANDOM;
    while (model.stats[STAT_EPOCHS] < 11) @(negedge core_clk_out);
    check_stats("insert limit 1500");

    // an insert limit shorter than a halving pass, so the second of two quick epoch ends waits for the pass.
    // no page follows the one that reached the limit, so none is dropped.
    quiesce();
    write_config(config_of(1'b1, 2, 6, 16'hffff, 40, 0));
    align_window();
    repeat (3) begin
      fill_epoch();
      fill_epoch(1'b1);
    end
    wait_core(1500);
    check_stats("insert limit below a pass");

    // counts left by those epochs, each halved exactly once per end
    write_config(config_of(1'b1, 2, 6));
    hot_rate = 160;
    run_random(3000);
    check_stats("after the short epochs");

    back_to_back_ends();
    count_walk();
  endtask

  task automatic test_threshold();
    bit [PAGE_BITS-1:0] page;
    bit [PAGE_BITS-1:0] filler [8];
    startup();
    ring_background = 1'b1;
    promo_mode = READY_HIGH;
    write_config(config_of(1'b1, 2, 1000));
    page = random_page(0);
    foreach (filler[i]) filler[i] = random_page(0);
    align_window();

    // count 150 at threshold 1000, then the threshold drops to 100
    for (int i = 0; i < 151; i++) begin
      send_sample(page);
      if (i % 10 == 0) send_sample(filler[below(0, 8)]);
    end
    check_stats("count 150 under threshold 1000");
    if (model.count_of(page) != 150) fail($sformatf("model count %0d, expected 150", model.count_of(page)));
    write_config(config_of(1'b1, 2, 100));
    send_sample(page);
    check_stats("threshold lowered to 100");
    if (model.stats[STAT_PROMOTIONS] == 0) fail("page above the lowered threshold was not promoted");

    // raised above the count, then lowered again
    write_config(config_of(1'b1, 2, 1000));
    send_sample(page);
    send_sample(page);
    write_config(config_of(1'b1, 2, 100));
    send_sample(page);
    check_stats("threshold raised and lowered");

    // lowered while sets are stale, where halving keeps the threshold of the epoch end
    begin
      bit [PAGE_BITS-1:0] warm [3];
      int unsigned promotions;
      write_config(config_of(1'b1, 2, 16));
      foreach (warm[i]) warm[i] = random_page(0);
      repeat (28) foreach (warm[i]) send_sample(warm[i]);
      quiesce();
      write_config(config_of(1'b1, 2, 16, 16'hffff, 40));
      fill_epoch();
      quiesce();
      promotions = model.stats[STAT_PROMOTIONS];
      write_config(config_of(1'b1, 2, 12));
      repeat (2) foreach (warm[i]) send_sample(warm[i]);
      quiesce();
      if (model.stats[STAT_PROMOTIONS] != promotions + 3) fail("the stale pages were not promoted in the model");
      check_stats("threshold lowered while sets are stale");
    end

    // a count halved to one below the threshold, hit before the pass reaches its set
    begin
      bit [PAGE_BITS-1:0] warm [4];
      write_config(config_of(1'b1, 2, 8));
      foreach (warm[i]) warm[i] = random_page(0);
      repeat (15) foreach (warm[i]) send_sample(warm[i]);
      quiesce();
      write_config(config_of(1'b1, 2, 8, 16'hffff, 40));
      fill_epoch();
      repeat (2) foreach (warm[i]) send_sample(warm[i]);
      check_stats("count halved to one below the threshold");
    end

    // pages whose bits the first pages of an epoch set survive at their first sighting, so their hit halves
    // the stale set itself
    begin
      bit [PAGE_BITS-1:0] warm [4];
      bit [PAGE_BITS-1:0] covering [4][BLOOM_BANKS];
      int unsigned promotions;
      write_config(config_of(1'b1, 2, 8));
      foreach (warm[i]) warm[i] = random_page(0);
      repeat (15) foreach (warm[i]) send_sample(warm[i]);
      foreach (covering[i, k]) covering[i][k] = colliding_page(k, warm[i]);
      quiesce();
      write_config(config_of(1'b1, 2, 8, 16'hffff, 40));
      fill_epoch();
      foreach (covering[i, k]) send_sample(covering[i][k]);
      promotions = model.stats[STAT_PROMOTIONS];
      foreach (warm[i]) send_sample(warm[i]);
      quiesce();
      if (model.stats[STAT_PROMOTIONS] != promotions + 4) fail("the covered pages were not promoted in the model");
      check_stats("first sighting survivors on stale sets");
    end

    // threshold 0 acts as 1
    write_config(config_of(1'b1, 2, 0));
    foreach (filler[i]) send_sample(filler[i]);
    check_stats("threshold 0");

    // saturation at the top of the count
    write_config(config_of(1'b1, 2, 4095));
    for (int i = 0; i < 4100; i++) send_sample(page);
    check_stats("count saturated");
    if (model.count_of(page) != 4095) fail($sformatf("model count %0d, expected 4095", model.count_of(page)));

    // random thresholds over a hot set
    make_hot_pages(64);
    hot_rate = 160;
    for (int round = 0; round < 4; round++) begin
      write_config(config_of(1'b1, 2, 2 + below(0, 12)));
      run_random(3000);
      check_stats($sformatf("random threshold, round %0d", round));
    end
  endtask

  task automatic test_sampler();
    int unsigned sizes [7] = '{2, 3, 0, 1, 7, 1024, 2047};
    int unsigned lengths [7] = '{3000, 3000, 2000, 2000, 3000, 24000, 9000};
    startup();
    ring_background = 1'b1;
    foreach (sizes[i]) begin
      bit [15:0] mask;
      bit wide;
      wide = hpf_model::window_size(11'(sizes[i])) > 64;
      mask = (i % 2 == 0) ? 16'hffff : 16'(random32(0)) | 16'h0001;
      make_hot_pages(wide ? 8 : 32);
      hot_rate = wide ? 200 : 64;
      write_config(config_of(1'b1, sizes[i], wide ? 1 : 4, mask, 1024));
      traffic_rate = (i % 3 == 1) ? 170 : 256;
      run_random(lengths[i]);
      check_stats($sformatf("SAMPLE_N %0d, mask %h", sizes[i], mask));
    end

    // enable off holds the sampler mid-window
    traffic_rate = 256;
    make_hot_pages(32);
    hot_rate = 64;
    write_config(config_of(1'b1, 7, 2, 16'h5a5a, 1024));
    for (int i = 0; i < 5; i++) request_queue.push_back('{addr: {random_page(0), 12'h0}, opcode: 4'h1});
    quiesce();
    write_config(config_of(1'b0, 7, 2, 16'h5a5a, 1024));
    run_random(1500);
    write_config(config_of(1'b1, 7, 2, 16'h5a5a, 1024));
    run_random(2000);
    check_stats("enable off and on");

    // a new SAMPLE_N waits for the next window
    write_config(config_of(1'b1, 64, 2, 16'hffff, 1024));
    for (int i = 0; i < 10; i++) request_queue.push_back('{addr: {hot_pages[i], 12'h0}, opcode: 4'h3});
    quiesce();
    write_config(config_of(1'b1, 2, 2, 16'hffff, 1024));
    run_random(2000);
    check_stats("SAMPLE_N changed mid-window");
  endtask

  // run selection

  initial begin
    real watchdog;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", ref_period));
    verbose = $test$plusargs("verbose");
    reseed(seed);
    ring_node_id = 8'(random32(0));
    if (ring_node_id == 8'h00 || ring_node_id == 8'hff) ring_node_id = 8'h5a;

    case (test_name)
      "workload": watchdog = 400_000.0;
      "sampler": watchdog = 200_000.0;
      "threshold": watchdog = 150_000.0;
      "epochs": watchdog = 500_000.0;
      "ring_clock_stop": watchdog = 300_000.0;
      default: watchdog = 120_000.0;
    endcase
    fork
      begin
        #(watchdog);
        fail($sformatf("watchdog after %0.0f ns", watchdog));
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    join_none

    note($sformatf("run %s, seed %0d, node %h", test_name, seed, ring_node_id));
    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "resets_together": test_resets_together();
      "ring_clock_stop": test_ring_clock_stop();
      "fifo_full": test_fifo_full();
      "ring_regs": test_ring_regs();
      "same_set": test_same_set();
      "same_word": test_same_word();
      "epochs": test_epochs();
      "threshold": test_threshold();
      "sampler": test_sampler();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    note($sformatf("%0d requests, %0d promotions, %0d bus beats, %0d ring responses checked",
                   transfers, promotions_seen, bus_beats, ring_responses));
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, fails);
    $finish;
  end

endmodule
