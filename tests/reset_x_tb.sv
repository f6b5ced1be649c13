module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real REF_HALF_PERIOD_NS = 5.0;
  localparam real RING_HALF_PERIOD_NS = 2.5;
  localparam real LOCK_TIMEOUT_NS = 2000.0;
  localparam real CHECK_NS = 2000.0;
  localparam real SAMPLE_NS = 0.25;
  localparam int MAX_REPORTS = 10;

  logic ref_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n;

  wire snoop_ready;
  wire promo_valid;
  wire ring_out_valid;
  wire rbus_out_valid;
  wire core_clk_out;

  hpf dut (
    .snoop_valid(1'b0),
    .snoop_ready(snoop_ready),
    .snoop_addr('0),
    .snoop_opcode('0),
    .promo_valid(promo_valid),
    .promo_ready(1'b1),
    .promo_page(),
    .promo_count(),
    .rbus_in_valid(1'b0),
    .rbus_in_poison(1'b0),
    .rbus_in_tag('0),
    .rbus_in_data('0),
    .rbus_out_valid(rbus_out_valid),
    .rbus_out_poison(),
    .rbus_out_tag(),
    .rbus_out_data(),
    .ring_in_valid(1'b0),
    .ring_in_cmd('0),
    .ring_in_addr('0),
    .ring_in_data('0),
    .ring_out_valid(ring_out_valid),
    .ring_out_cmd(),
    .ring_out_addr(),
    .ring_out_data(),
    .ring_node_id(8'h5a),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ref_clk(ref_clk),
    .core_clk_out(core_clk_out),
    .core_rst_n(core_rst_n),
    .test_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // power-up values of the flops that have no reset, given by a generated module
`ifdef POWER_UP_VALUES
  reset_x_power_up u_power_up ();
`endif

  always #(REF_HALF_PERIOD_NS) ref_clk = ~ref_clk;
  always #(RING_HALF_PERIOD_NS) ring_clk = ~ring_clk;

  // output sampling
  logic checking = 1'b0;
  int samples = 0;
  int unknowns = 0;
  int clock_edges = 0;
  realtime ready_rise = -1.0;

  task automatic sample(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS) begin
        $error("%s is %b at %0.2f ns", name, value, $realtime);
      end
    end
  endtask

  always #(SAMPLE_NS) begin
    if (checking) begin
      samples++;
      sample("snoop_ready", snoop_ready);
      sample("promo_valid", promo_valid);
      sample("ring_out_valid", ring_out_valid);
      sample("rbus_out_valid", rbus_out_valid);
      sample("core_clk_out", core_clk_out);
      if (snoop_ready === 1'b1 && ready_rise < 0.0) begin
        ready_rise = $realtime;
      end
    end
  end

  always @(posedge core_clk_out) begin
    if (checking) begin
      clock_edges++;
    end
  end

  // resets
  // The ring reset comes first, since its reset value of PLL_CTRL.EN starts
  // the pll. The core reset is held until LOCK and then for its minimum
  // length with the clock running and locked.
  real ring_reset_ns = 20.0;
  real core_reset_ns = 20.0;
  bit locked = 1'b0;
  realtime release_time;

  initial begin
    void'($value$plusargs("ring_reset_ns=%f", ring_reset_ns));
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    ring_rst_n = ring_reset_ns > 0.0 ? 1'b0 : 1'b1;
    #(ring_reset_ns);
    ring_rst_n = 1'b1;

    fork
      wait (dut.u_pll.LOCK === 1'b1);
      #(LOCK_TIMEOUT_NS);
    join_any
    disable fork;
    locked = dut.u_pll.LOCK === 1'b1;
    if (!locked) begin
      $error("u_pll/LOCK did not rise within %0.0f ns of the ring reset", LOCK_TIMEOUT_NS);
    end
    $display("ring reset %0.1f ns, pll locked %s at %0.1f ns", ring_reset_ns, locked ? "yes" : "no", $realtime);

    #(core_reset_ns);
    core_rst_n = 1'b1;
    release_time = $realtime;
    checking = 1'b1;
    #(CHECK_NS);
    checking = 1'b0;

    $display("core reset %0.1f ns after lock, released at %0.1f ns", core_reset_ns, release_time);
    $display("outputs sampled %0d times over %0.0f ns, %0d unknown", samples, CHECK_NS, unknowns);
    $display("core_clk_out: %0d rising edges", clock_edges);
    $display("snoop_ready rose %s", ready_rise < 0.0 ? "never" : $sformatf("%0.1f ns after the release", ready_rise - release_time));
    $display("final: snoop_ready %b promo_valid %b ring_out_valid %b rbus_out_valid %b",
             snoop_ready, promo_valid, ring_out_valid, rbus_out_valid);
    // the forwarded clock must run at the pll's 1 ns period once locked
    if (clock_edges < int'(0.9 * CHECK_NS)) begin
      $error("core_clk_out gave %0d rising edges in %0.0f ns", clock_edges, CHECK_NS);
    end
    $display("reset from unknown: %s", locked && unknowns == 0 && clock_edges >= int'(0.9 * CHECK_NS) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
