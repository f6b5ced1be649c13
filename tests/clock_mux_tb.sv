module clock_mux_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Every clock edge falls on a whole 100 ps and every sample 50 ps after one, so that
  // a sample never shares a time step with an edge. The test clock is 7.4 ns, against
  // 1.0 ns from the PLL and 5.0 ns on ring_clk, so that no edge pattern repeats for long.
  localparam real REF_HALF_PERIOD_NS = 5.0;
  localparam real RING_HALF_PERIOD_NS = 2.5;
  localparam real RING_START_NS = 0.2;
  localparam real TEST_HALF_PERIOD_NS = 3.7;
  localparam real TEST_START_NS = 1.3;
  localparam real SAMPLE_PERIOD_NS = 0.1;
  localparam real SAMPLE_START_NS = 0.05;
  localparam real RESET_NS = 50.0;
  localparam int FUNCTION_SAMPLES = 2000;
  localparam int TEST_SAMPLES = 3000;
  localparam int MAX_REPORTS = 10;

  logic ref_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  hpf dut (
    .snoop_valid(1'b0),
    .snoop_ready(),
    .snoop_addr('0),
    .snoop_opcode('0),
    .promo_valid(),
    .promo_ready(1'b1),
    .promo_page(),
    .promo_count(),
    .rbus_in_valid(1'b0),
    .rbus_in_poison(1'b0),
    .rbus_in_tag('0),
    .rbus_in_data('0),
    .rbus_out_valid(),
    .rbus_out_poison(),
    .rbus_out_tag(),
    .rbus_out_data(),
    .ring_in_valid(1'b0),
    .ring_in_cmd('0),
    .ring_in_addr('0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_cmd(),
    .ring_out_addr(),
    .ring_out_data(),
    .ring_node_id('0),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ref_clk(ref_clk),
    .core_clk_out(),
    .core_rst_n(core_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // clocks
  initial forever #(REF_HALF_PERIOD_NS) ref_clk = ~ref_clk;

  initial begin
    #(RING_START_NS);
    forever #(RING_HALF_PERIOD_NS) ring_clk = ~ring_clk;
  end

  initial begin
    #(TEST_START_NS);
    forever #(TEST_HALF_PERIOD_NS) test_clk = ~test_clk;
  end

  // resets
  // The ring reset sets the PLL enable register, so the PLL runs in function mode too.
  initial begin
    #(RESET_NS);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
  end

  // tree clocks against the clock that each mode selects
  wire core_tree = dut.u_core_clock_mux.clk;
  wire ring_tree = dut.u_ring_clock_mux.clk;
  wire pll_clk = dut.u_pll.CLKOUT;

  typedef struct {
    string name;
    int samples;
    int misses;
    int selected_high;
    int other_differs;
  } tally_t;

  tally_t tallies [$];

  function automatic void compare(ref tally_t tally, input logic tree, selected, other);
    tally.samples++;
    tally.selected_high += selected === 1'b1;
    tally.other_differs += other !== selected;
    assert (tree === selected)
    else begin
      tally.misses++;
      if (tally.misses <= MAX_REPORTS) begin
        $display("miss at %0.3f ns, %s: tree %b, selected clock %b", $realtime, tally.name, tree, selected);
      end
    end
  endfunction

  task automatic run_phase(string mode, logic mode_level, int samples);
    tally_t core = '{name: {mode, ", core clock"}, default: 0};
    tally_t ring = '{name: {mode, ", ring clock"}, default: 0};
    test_mode = mode_level;
    repeat (samples) begin
      #(SAMPLE_PERIOD_NS);
      if (mode_level) begin
        compare(core, core_tree, test_clk, pll_clk);
        compare(ring, ring_tree, test_clk, ring_clk);
      end else begin
        compare(core, core_tree, pll_clk, test_clk);
        compare(ring, ring_tree, ring_clk, test_clk);
      end
    end
    tallies.push_back(core);
    tallies.push_back(ring);
  endtask

  // phases
  initial begin
    #(SAMPLE_START_NS);
    run_phase("function mode", 1'b0, FUNCTION_SAMPLES);
    run_phase("test mode", 1'b1, TEST_SAMPLES);
    run_phase("function mode again", 1'b0, FUNCTION_SAMPLES);
    report();
    $finish;
  end

  // A phase in which the selected clock never toggled, or never differed from the
  // other clock, cannot tell the two inputs apart, so it fails as well.
  task automatic report();
    int samples = 0;
    int failures = 0;
    foreach (tallies[i]) begin
      samples += tallies[i].samples;
      $display("%s: %0d samples, %0d misses, selected clock high in %0d, other clock different in %0d",
               tallies[i].name, tallies[i].samples, tallies[i].misses, tallies[i].selected_high,
               tallies[i].other_differs);
      if (tallies[i].misses > 0) begin
        failures++;
      end
      if (tallies[i].samples == 0 || tallies[i].selected_high == 0
          || tallies[i].selected_high == tallies[i].samples || tallies[i].other_differs == 0) begin
        $display("%s: the samples cannot tell the clocks apart", tallies[i].name);
        failures++;
      end
    end
    $display("clock mux: %0d samples checked", samples);
    if (samples == 0 || failures > 0) begin
      $display("clock mux: FAIL");
      $fatal(1, "clock mux: %0d failed tallies", failures);
    end
    $display("clock mux: PASS");
  endtask

endmodule
