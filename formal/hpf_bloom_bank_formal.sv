module hpf_bloom_bank_formal
  import hpf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic req_valid,
  input  logic [HASH_BITS-1:0] req_index,
  input  logic epoch_end
);

  logic hit;

  // scan_en is held low because the function is proven outside shift. The wildcard leaves a copy
  // without the port, such as release 2.0, as it was.
  logic scan_en;

  assign scan_en = 1'b0;

  hpf_bloom_bank dut (
    .*,
    .clk(clk),
    .rst(rst),
    .req_valid(req_valid),
    .req_index(req_index),
    .epoch_end(epoch_end),
    .hit(hit)
  );

  // symbolic word and bit
  // the word is the one that the memory model keeps exactly, the bit starts free and holds
  logic [7:0] word;
  logic [5:0] bit_index;

  assign word = dut.u_sram.g_macro.u_macro.address;

  always_ff @(posedge clk)
    bit_index <= bit_index;

  // slot phase of the core
  logic initial_q = 1'b1;
  logic phase_q;

  always_ff @(posedge clk) begin
    initial_q <= 1'b0;
    if (rst)
      phase_q <= 1'b0;
    else
      phase_q <= ~phase_q;
  end

  // core discipline
  always_comb begin
    // the core starts in reset, the flops without reset start free
    if (initial_q)
      assume (rst);

    // pages issue and epochs end only on the even phase
    if (phase_q) begin
      assume (!req_valid);
      assume (!epoch_end);
    end
  end

  // shadow bit in page order
  // an epoch end on a read edge falls between the page read two cycles earlier (new epoch) and the one
  // before it, so the shadow is cleared as that page enters the compute stage.
  logic target;
  logic read_target_q;
  logic check_q;
  logic expect_q;
  logic shadow_q;
  logic shadow;

  assign target = req_valid & (req_index == {word, bit_index});
  assign shadow = shadow_q & ~epoch_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_target_q <= 1'b0;
      check_q <= 1'b0;
      expect_q <= 1'b0;
      shadow_q <= 1'b0;
    end else if (~phase_q) begin
      read_target_q <= target;
      check_q <= read_target_q;
      expect_q <= shadow;
      shadow_q <= shadow | read_target_q;
    end
  end

  // clear versus insert
  always_comb begin
    if (~initial_q & check_q & ~phase_q)
      assert (hit == expect_q);
  end

`ifdef COVER
  // an insert dropped by an epoch end, then the bit set again in the new epoch
  logic cleared_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      cleared_q <= 1'b0;
    else if (~phase_q & epoch_end & shadow_q)
      cleared_q <= 1'b1;
  end

  always_comb begin
    if (~initial_q & check_q & ~phase_q) begin
      cover (cleared_q & ~hit);
      cover (cleared_q & hit);
      cover (dut.forward_q & hit);
    end
  end
`endif

  // auxiliary invariants
  // between slots the bank holds the bit in its stale flop, its write register and the memory word,
  // and the shadow must agree with that before and after each compute cycle.
  logic pending;
  logic stored;

  assign pending = dut.port_we_q & (dut.port_addr_q == word);
  assign stored = ~dut.stale_q[word]
                  & (pending ? dut.port_wdata_q[bit_index] : dut.u_sram.g_macro.u_macro.word[bit_index]);

  always_comb begin
    if (~initial_q) begin
      assert (phase_q == dut.phase_q);
      if (~phase_q)
        assert (stored == shadow_q);
      else
        assert (((stored & ~dut.epoch_q) | check_q) == shadow_q);
    end
  end

endmodule
