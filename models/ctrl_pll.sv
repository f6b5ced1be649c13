`timescale 1ns/1ps

module ctrl_pll (
  input  logic REFCLK,
  input  logic EN,
  output logic CLKOUT,
  output logic LOCK
);

  localparam int unsigned MULTIPLY = 10;
  localparam int unsigned LOCK_CYCLES = 20;

  realtime last_edge;
  realtime half_period;
  int unsigned lock_count;
  logic enabled;
  logic oscillator;

  initial begin
    last_edge = 0.0;
    half_period = 0.0;
    lock_count = 0;
    oscillator = 1'b0;
    LOCK = 1'b0;
  end

  assign enabled = EN === 1'b1;

  // output period from the measured reference period
  always @(posedge REFCLK) begin
    if (last_edge > 0.0) begin
      half_period <= ($realtime - last_edge) / (2.0 * MULTIPLY);
    end
    last_edge <= $realtime;
  end

  // lock after enough reference cycles, lost at once when disabled
  always @(posedge REFCLK or negedge EN) begin
    if (!enabled) begin
      lock_count <= 0;
      LOCK <= 1'b0;
    end else if (lock_count < LOCK_CYCLES) begin
      lock_count <= lock_count + 1;
      LOCK <= lock_count + 1 == LOCK_CYCLES;
    end
  end

  // The edges are timed from a running sum of half periods, so that a half period finer than the
  // time precision (454.5 ps at a 9.09 ns reference) is not rounded again in every cycle. The delays
  // are never zero, since the loop waits until a period is known.
  realtime next_edge;
  bit running;
  initial running = 1'b0;

  /* verilator lint_off ZERODLY */
  always begin
    if (enabled && half_period > 0.0) begin
      if (!running) begin
        next_edge = $realtime;
        running = 1'b1;
      end
      oscillator = 1'b1;
      next_edge = next_edge + half_period;
      #(next_edge - $realtime);
      oscillator = 1'b0;
      next_edge = next_edge + half_period;
      #(next_edge - $realtime);
    end else begin
      running = 1'b0;
      oscillator = 1'b0;
      @(posedge REFCLK or posedge EN);
    end
  end
  /* verilator lint_on ZERODLY */

  // a disabled pll holds its output low straight away
  assign CLKOUT = oscillator && enabled;

endmodule
