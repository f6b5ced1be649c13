module hpf_ct_bank_formal
  import hpf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic req_valid,
  input  logic [7:0] req_set,
  input  logic [TAG_BITS-1:0] req_tag,
  input  logic survivor,
  input  logic epoch_end,
  input  logic [COUNT_BITS-1:0] threshold,
  input  logic [COUNT_BITS-1:0] halve_threshold,
  input  logic fifo_room
);

  localparam int unsigned PARITY_BIT = PLRU_LSB + 3;

  typedef struct packed {
    logic flag;
    logic [COUNT_BITS-1:0] count;
    logic [TAG_BITS-1:0] tag;
  } way_t;

  typedef struct packed {
    logic [2:0] plru;
    way_t [CT_WAYS-1:0] ways;
  } set_t;

  logic parity_q;
  logic [COUNT_BITS-1:0] threshold_minus_one;
  logic [COUNT_BITS-1:0] halve_threshold_q;
  logic init_done;
  logic sweep_busy;
  logic hit;
  logic allocation;
  logic eviction;
  logic promotion;
  logic promotion_dropped;
  logic [7:0] update_set;
  logic [TAG_BITS-1:0] update_tag;
  logic [COUNT_BITS-1:0] update_count;

  set_t shadow_q;
  logic read_target_q;
  logic [TAG_BITS-1:0] read_tag_q;
  logic update_target_q;
  logic [TAG_BITS-1:0] update_tag_q;
  logic survivor_q;

  logic model_update;
  logic model_hit;
  logic model_eviction;
  logic model_promotion;
  logic model_dropped;
  logic [1:0] model_way;
  logic [COUNT_BITS-1:0] model_count;
  set_t model_next;

  logic check_q;
  logic expect_hit_q;
  logic expect_allocation_q;
  logic expect_eviction_q;
  logic expect_promotion_q;
  logic expect_dropped_q;
  logic [COUNT_BITS-1:0] expect_count_q;

  logic allocated_q;
  logic [1:0] allocated_way_q;
  logic [TAG_BITS-1:0] allocated_tag_q;
  logic protect_q;
  logic [1:0] protect_way_q;
  logic [TAG_BITS-1:0] protect_tag_q;

  // scan_en is held low because the function is proven outside shift. The wildcard leaves a copy
  // without the port, such as release 2.0, as it was.
  logic scan_en;

  assign scan_en = 1'b0;

  hpf_ct_bank dut (
    .*,
    .clk(clk),
    .rst(rst),
    .req_valid(req_valid),
    .req_set(req_set),
    .req_tag(req_tag),
    .survivor(survivor),
    .epoch_end(epoch_end),
    .parity(parity_q),
    .threshold_minus_one(threshold_minus_one),
    .halve_threshold(halve_threshold),
    .fifo_room(fifo_room),
    .init_done(init_done),
    .sweep_busy(sweep_busy),
    .hit(hit),
    .allocation(allocation),
    .eviction(eviction),
    .promotion(promotion),
    .promotion_dropped(promotion_dropped),
    .update_set(update_set),
    .update_tag(update_tag),
    .update_count(update_count)
  );

  // symbolic set, the one that the memory model keeps exactly
  logic [7:0] set;
  logic [CT_SET_BITS-1:0] memory_word;

  assign set = dut.u_sram.g_macro.u_macro.address;
  assign memory_word = dut.u_sram.g_macro.u_macro.word;

  assign threshold_minus_one = threshold - COUNT_BITS'(1);

  always_ff @(posedge clk)
    halve_threshold_q <= halve_threshold;

  // slot phase and epoch parity of the core
  logic initial_q = 1'b1;
  logic phase_q;

  always_ff @(posedge clk) begin
    initial_q <= 1'b0;
    if (rst) begin
      phase_q <= 1'b0;
      parity_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
      parity_q <= parity_q ^ epoch_end;
    end
  end

  // core discipline
  always_comb begin
`ifdef AFTER_INIT
    // cover traces start idle after the initial pass, which takes 256 cycles to reach from reset
    if (initial_q) begin
      assume (!rst);
      assume (!dut.init_q & !dut.sweep_q & (dut.pointer_q == '0) & (dut.phase_q == phase_q));
      assume (!dut.port_we_q & !dut.capture_q);
      assume (!dut.read_page_q & !dut.read_sweep_q & !dut.update_page_q & !dut.update_sweep_q);
      assume (!hit & !allocation & !eviction & !promotion & !promotion_dropped);
      assume (memory_word == '0);
      assume (!parity_q & (shadow_q == '0));
      assume (!read_target_q & !update_target_q & !check_q & !allocated_q & !protect_q);
    end
`else
    // the core starts in reset, the flops without reset start free
    if (initial_q)
      assume (rst);
`endif

    // the core clamps a threshold of 0 to 1 and registers the threshold minus one beside it
    assume (threshold != '0);

    // the halving threshold is loaded only on the edge into an epoch end
    if (~initial_q & (halve_threshold != halve_threshold_q))
      assume (epoch_end);

    // pages issue and epochs end only on the even phase
    if (phase_q) begin
      assume (!req_valid);
      assume (!epoch_end);
    end

    // no page is accepted and no epoch runs until the initial pass has ended
    if (!init_done) begin
      assume (!req_valid);
      assume (!epoch_end);
    end

    // an epoch end is deferred until the halving pass of the last one has ended
    if (sweep_busy)
      assume (!epoch_end);
  end

  // page-level model of the set
  function automatic set_t halve(set_t value, logic [COUNT_BITS-1:0] limit);
    for (int w = 0; w < CT_WAYS; w++) begin
      value.ways[w].count = value.ways[w].count >> 1;
      value.ways[w].flag = value.ways[w].flag & (value.ways[w].count >= limit);
    end
    return value;
  endfunction

  function automatic set_t decode(logic [CT_SET_BITS-1:0] word);
    set_t value;
    value = word[$bits(set_t)-1:0];
    return (word[PARITY_BIT] == parity_q) ? value : halve(value, halve_threshold);
  endfunction

  function automatic logic unique_tags(logic [CT_SET_BITS-1:0] word);
    set_t value;
    value = word[$bits(set_t)-1:0];
    unique_tags = 1'b1;
    for (int i = 0; i < CT_WAYS; i++)
      for (int j = i + 1; j < CT_WAYS; j++)
        if ((value.ways[i].count != '0) & (value.ways[j].count != '0)
            & (value.ways[i].tag == value.ways[j].tag))
          unique_tags = 1'b0;
  endfunction

  always_comb begin
    model_update = update_target_q & survivor_q;
    model_hit = 1'b0;
    model_way = '0;
    for (int w = CT_WAYS - 1; w >= 0; w--) begin
      if ((shadow_q.ways[w].count != '0) & (shadow_q.ways[w].tag == update_tag_q)) begin
        model_hit = 1'b1;
        model_way = 2'(w);
      end
    end

    // miss, lowest invalid way or the pseudo-LRU victim
    model_eviction = 1'b0;
    if (!model_hit) begin
      model_eviction = 1'b1;
      for (int w = CT_WAYS - 1; w >= 0; w--) begin
        if (shadow_q.ways[w].count == '0) begin
          model_eviction = 1'b0;
          model_way = 2'(w);
        end
      end
      if (model_eviction)
        model_way = shadow_q.plru[0] ? {1'b1, shadow_q.plru[2]} : {1'b0, shadow_q.plru[1]};
    end

    model_next = shadow_q;
    if (model_hit) begin
      model_count = (shadow_q.ways[model_way].count == '1) ? shadow_q.ways[model_way].count
                                                           : shadow_q.ways[model_way].count + COUNT_BITS'(1);
      model_next.ways[model_way].flag = shadow_q.ways[model_way].flag;
    end else begin
      model_count = COUNT_BITS'(1);
      model_next.ways[model_way].flag = 1'b0;
      model_next.ways[model_way].tag = update_tag_q;
    end
    model_next.ways[model_way].count = model_count;

    // promotion
    model_promotion = 1'b0;
    model_dropped = 1'b0;
    if (model_count < threshold)
      model_next.ways[model_way].flag = 1'b0;
    else if (!model_next.ways[model_way].flag) begin
      model_promotion = fifo_room;
      model_dropped = ~fifo_room;
      model_next.ways[model_way].flag = fifo_room;
    end

    // pseudo-LRU access
    if (model_way[1]) begin
      model_next.plru[0] = 1'b0;
      model_next.plru[2] = (model_way == 2'd2);
    end else begin
      model_next.plru[0] = 1'b1;
      model_next.plru[1] = (model_way == 2'd0);
    end
  end

  // the model follows the bank's slots. a page of the symbolic set is read at a read edge, enters compute
  // at the next one (after the halving of an epoch end at that edge) and updates the model at the write edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_target_q <= 1'b0;
      update_target_q <= 1'b0;
      check_q <= 1'b0;
      shadow_q <= '0;
    end else if (~phase_q) begin
      read_target_q <= req_valid & (req_set == set);
      read_tag_q <= req_tag;
      update_target_q <= read_target_q;
      update_tag_q <= read_tag_q;
      survivor_q <= survivor;
      if (epoch_end)
        shadow_q <= halve(shadow_q, halve_threshold);
    end else begin
      check_q <= update_target_q;
      if (model_update)
        shadow_q <= model_next;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q) begin
      expect_hit_q <= model_update & model_hit;
      expect_allocation_q <= model_update & ~model_hit;
      expect_eviction_q <= model_update & model_eviction;
      expect_promotion_q <= model_update & model_promotion;
      expect_dropped_q <= model_update & model_dropped;
      expect_count_q <= model_count;
    end
  end

`ifdef HALVING
  // halving versus update
  always_comb begin
    if (~initial_q & ~phase_q & check_q) begin
      assert (hit == expect_hit_q);
      assert (allocation == expect_allocation_q);
      assert (eviction == expect_eviction_q);
      assert (promotion == expect_promotion_q);
      assert (promotion_dropped == expect_dropped_q);
      if (expect_hit_q | expect_allocation_q)
        assert (update_count == expect_count_q);
    end
  end
`endif

  // last allocation into the symbolic set
  // a page must leave that way alone while it is still valid after halving, so the way is protected
  // when the next update of the set enters compute.
  always_ff @(posedge clk) begin
    if (rst) begin
      allocated_q <= 1'b0;
      protect_q <= 1'b0;
    end else if (phase_q & model_update) begin
      allocated_q <= ~model_hit;
      allocated_way_q <= model_way;
      allocated_tag_q <= update_tag_q;
      protect_q <= allocated_q & (shadow_q.ways[allocated_way_q].count != '0);
      protect_way_q <= allocated_way_q;
      protect_tag_q <= allocated_tag_q;
    end
  end

`ifdef EVICTION
  // eviction
  set_t written;

  assign written = dut.port_wdata_q[$bits(set_t)-1:0];

  always_comb begin
    if (~initial_q) begin
      if (dut.port_ce_q & dut.port_we_q & (dut.port_addr_q == set))
        assert (unique_tags(dut.port_wdata_q));
      if (~phase_q & (expect_hit_q | expect_allocation_q) & protect_q) begin
        assert (written.ways[protect_way_q].tag == protect_tag_q);
        assert (written.ways[protect_way_q].count != '0);
      end
    end
  end
`endif

`ifdef COVER
  // halving met by a page, by the pass and by forwarding
  logic halved_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      halved_q <= 1'b0;
    else if (~phase_q & epoch_end & (shadow_q != '0))
      halved_q <= 1'b1;
  end

  always_comb begin
    if (~initial_q & ~phase_q & check_q) begin
      cover (halved_q & hit);
      cover (halved_q & eviction);
      cover (halved_q & promotion);
      cover (promotion_dropped);
    end
    if (~initial_q & phase_q & dut.update_sweep_q & (dut.update_set_q == set))
      cover (halved_q & dut.write);
    if (~initial_q & phase_q & dut.update_page_q & (dut.update_set_q == set))
      cover (halved_q & dut.halve_q[0] & dut.survivor_q);
  end
`endif

  // auxiliary invariants
  // between operations the bank holds the set in its write register or the memory word, stored with the
  // parity of the epoch that wrote it. a stale set must still be ahead of the halving pointer.
  logic pending;
  logic [CT_SET_BITS-1:0] stored;
  logic stale;

  assign pending = dut.port_we_q & (dut.port_addr_q == set);
  assign stored = pending ? dut.port_wdata_q : memory_word;
  assign stale = stored[PARITY_BIT] != parity_q;

  always_comb begin
    if (~initial_q) begin
      assert (phase_q == dut.phase_q);
      if (dut.init_q) begin
        assert (~dut.sweep_q & ~dut.read_page_q & ~dut.read_sweep_q & ~dut.update_page_q & ~dut.update_sweep_q);
        assert (~read_target_q & ~update_target_q & ~check_q & ~parity_q & ~allocated_q & ~protect_q);
        assert (shadow_q == '0);
        if (dut.pointer_q > set)
          assert (stored == '0);
      end else begin
        assert (decode(stored) == shadow_q);
        assert (unique_tags(stored));
        if (~pending)
          assert (unique_tags(memory_word));
        assert ((stored >> (PARITY_BIT + 1)) == '0);
        if (~dut.sweep_q)
          assert (dut.pointer_q == '0);
        if (stale)
          assert ((dut.sweep_q & (dut.pointer_q <= set))
                  | (dut.read_sweep_q & (dut.read_set_q == set))
                  | (dut.update_sweep_q & (dut.update_set_q == set) & phase_q));
      end
      if (allocated_q & ~dut.init_q) begin
        assert (shadow_q.ways[allocated_way_q].tag == allocated_tag_q);
        assert (shadow_q.plru[0] == ~allocated_way_q[1]);
      end
    end
  end

endmodule
