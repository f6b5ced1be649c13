package hpf_model_pkg;

  import hpf_pkg::*;
  import hpf_hash_pkg::*;

  localparam int unsigned COUNT_MAX = (1 << COUNT_BITS) - 1;

  typedef struct {
    bit [PAGE_BITS-1:0] page;
    bit [COUNT_BITS-1:0] count;
  } promotion_t;

  class hpf_model;

    hpf_cfg_t cfg;

    // sampler
    bit [15:0] lfsr;
    int unsigned position;
    int unsigned window;
    int unsigned pick;

    // bloom stages and counter table
    bit [BLOOM_WORD_BITS-1:0] bloom [BLOOM_BANKS][BLOOM_WORDS];
    bit [TAG_BITS-1:0] tags [CT_BANKS][CT_SETS][CT_WAYS];
    int unsigned counts [CT_BANKS][CT_SETS][CT_WAYS];
    bit promoted [CT_BANKS][CT_SETS][CT_WAYS];
    bit [2:0] plru [CT_BANKS][CT_SETS];

    // epoch, fifo room and statistics
    int unsigned epoch_inserts;
    int unsigned fifo_used;
    bit [31:0] stats [STATS];

    // results of the last request
    bit kept;
    bit [PAGE_BITS-1:0] kept_page;
    bit survivor;
    bit epoch_ended;
    promotion_t pushed [$];

    function new();
      reset();
    endfunction

    function void reset();
      cfg = CFG_RESET;
      lfsr = LFSR_SEED;
      position = 0;
      window = 0;
      pick = 0;
      foreach (bloom[k, w]) bloom[k][w] = '0;
      foreach (counts[b, s, w]) begin
        tags[b][s][w] = '0;
        counts[b][s][w] = 0;
        promoted[b][s][w] = 1'b0;
      end
      foreach (plru[b, s]) plru[b][s] = '0;
      epoch_inserts = 0;
      fifo_used = 0;
      foreach (stats[i]) stats[i] = '0;
      kept = 1'b0;
      kept_page = '0;
      survivor = 1'b0;
      epoch_ended = 1'b0;
      pushed.delete();
    endfunction

    function void configure(hpf_cfg_t value);
      cfg = value;
    endfunction

    static function int unsigned window_size(bit [10:0] sample_n);
      if (sample_n < 2) return 2;
      if (sample_n > 1024) return 1024;
      return sample_n;
    endfunction

    static function bit [15:0] lfsr_step(bit [15:0] value);
      return (value >> 1) ^ (value[0] ? LFSR_TAPS : 16'h0000);
    endfunction

    static function bit [HASH_BITS-1:0] hash(int unsigned unit, bit [PAGE_BITS-1:0] page);
      bit [HASH_BITS-1:0] index;
      for (int i = 0; i < HASH_BITS; i++) begin
        index[i] = ^(page & HASH_MASK[unit][i]);
      end
      return index;
    endfunction

    static function int unsigned ct_bank(bit [PAGE_BITS-1:0] page);
      return page[PAGE_BITS-1:8] % CT_BANKS;
    endfunction

    static function int unsigned ct_set(bit [PAGE_BITS-1:0] page);
      return page[7:0];
    endfunction

    static function bit [TAG_BITS-1:0] ct_tag(bit [PAGE_BITS-1:0] page);
      return TAG_BITS'(page[PAGE_BITS-1:8] / CT_BANKS);
    endfunction

    static function bit [PAGE_BITS-1:0] ct_page(bit [TAG_BITS-1:0] tag, int unsigned bank, int unsigned set);
      bit [PAGE_BITS-1:0] value;
      value = PAGE_BITS'((tag * CT_BANKS + bank) << 8) | PAGE_BITS'(set);
      return value;
    endfunction

    function int unsigned threshold();
      return (cfg.threshold == 0) ? 1 : cfg.threshold;
    endfunction

    // one transferred request, with its results left in kept, survivor, epoch_ended and pushed
    function void request(bit [ADDR_BITS-1:0] addr, bit [OPCODE_BITS-1:0] opcode);
      kept = 1'b0;
      survivor = 1'b0;
      epoch_ended = 1'b0;
      pushed.delete();
      stats[STAT_REQUESTS]++;
      if (!cfg.enable || !cfg.opcode_mask[opcode]) return;

      if (position == 0) begin
        window = window_size(cfg.sample_n);
        pick = (int'(lfsr) * window) >> 16;
        lfsr = lfsr_step(lfsr);
      end
      kept = (position == pick);
      position++;
      if (position == window) position = 0;
      if (!kept) return;

      kept_page = addr[ADDR_BITS-1:12];
      stats[STAT_SAMPLES]++;
      issue(kept_page);
    endfunction

    function void issue(bit [PAGE_BITS-1:0] page);
      bit [HASH_BITS-1:0] index [BLOOM_BANKS];
      survivor = 1'b1;
      for (int k = 0; k < BLOOM_BANKS; k++) begin
        index[k] = hash(k, page);
        if (!bloom[k][index[k][13:6]][index[k][5:0]]) survivor = 1'b0;
      end

      if (survivor) begin
        stats[STAT_SURVIVORS]++;
        update(page);
        return;
      end

      stats[STAT_INSERTS]++;
      for (int k = 0; k < BLOOM_BANKS; k++) begin
        bloom[k][index[k][13:6]][index[k][5:0]] = 1'b1;
      end
      epoch_inserts++;
      if (cfg.epoch_inserts != 0 && epoch_inserts >= cfg.epoch_inserts) begin
        end_epoch();
        epoch_ended = 1'b1;
      end
    endfunction

    function void update(bit [PAGE_BITS-1:0] page);
      int unsigned bank;
      int unsigned set;
      bit [TAG_BITS-1:0] tag;
      int way;
      int unsigned count;
      bit [2:0] bits;

      bank = ct_bank(page);
      set = ct_set(page);
      tag = ct_tag(page);

      way = -1;
      for (int w = 0; w < CT_WAYS; w++) begin
        if (counts[bank][set][w] != 0 && tags[bank][set][w] == tag) way = w;
      end

      if (way >= 0) begin
        stats[STAT_HITS]++;
        if (counts[bank][set][way] < COUNT_MAX) counts[bank][set][way]++;
      end else begin
        stats[STAT_ALLOCATIONS]++;
        for (int w = CT_WAYS - 1; w >= 0; w--) begin
          if (counts[bank][set][w] == 0) way = w;
        end
        if (way < 0) begin
          bits = plru[bank][set];
          way = bits[0] ? (bits[2] ? 3 : 2) : (bits[1] ? 1 : 0);
          stats[STAT_EVICTIONS]++;
        end
        tags[bank][set][way] = tag;
        counts[bank][set][way] = 1;
        promoted[bank][set][way] = 1'b0;
      end

      bits = plru[bank][set];
      if (way < 2) begin
        bits[0] = 1'b1;
        bits[1] = (way == 0);
      end else begin
        bits[0] = 1'b0;
        bits[2] = (way == 2);
      end
      plru[bank][set] = bits;

      count = counts[bank][set][way];
      if (count < threshold()) begin
        promoted[bank][set][way] = 1'b0;
      end else if (!promoted[bank][set][way]) begin
        if (fifo_used < FIFO_DEPTH) begin
          promotion_t entry;
          entry.page = page;
          entry.count = COUNT_BITS'(count);
          pushed.push_back(entry);
          fifo_used++;
          promoted[bank][set][way] = 1'b1;
          stats[STAT_PROMOTIONS]++;
        end else begin
          stats[STAT_PROMOTIONS_DROPPED]++;
        end
      end
    endfunction

    function void end_epoch();
      foreach (bloom[k, w]) bloom[k][w] = '0;
      foreach (counts[b, s, w]) begin
        counts[b][s][w] = counts[b][s][w] >> 1;
        promoted[b][s][w] = promoted[b][s][w] && (counts[b][s][w] >= threshold());
      end
      epoch_inserts = 0;
      stats[STAT_EPOCHS]++;
    endfunction

    // a promotion left on the promotion port
    function void promotion_taken();
      if (fifo_used > 0) fifo_used--;
    endfunction

    function bit present(bit [PAGE_BITS-1:0] page);
      bit [HASH_BITS-1:0] index;
      for (int k = 0; k < BLOOM_BANKS; k++) begin
        index = hash(k, page);
        if (!bloom[k][index[13:6]][index[5:0]]) return 1'b0;
      end
      return 1'b1;
    endfunction

    function int way_of(bit [PAGE_BITS-1:0] page);
      int unsigned bank;
      int unsigned set;
      bank = ct_bank(page);
      set = ct_set(page);
      for (int w = 0; w < CT_WAYS; w++) begin
        if (counts[bank][set][w] != 0 && tags[bank][set][w] == ct_tag(page)) return w;
      end
      return -1;
    endfunction

    function bit set_empty(int unsigned bank, int unsigned set);
      for (int w = 0; w < CT_WAYS; w++) begin
        if (counts[bank][set][w] != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function int unsigned count_of(bit [PAGE_BITS-1:0] page);
      int unsigned bank;
      int unsigned set;
      bank = ct_bank(page);
      set = ct_set(page);
      for (int w = 0; w < CT_WAYS; w++) begin
        if (counts[bank][set][w] != 0 && tags[bank][set][w] == ct_tag(page)) return counts[bank][set][w];
      end
      return 0;
    endfunction

  endclass

  // the configuration crossing counted in edges of both clocks, as the specification describes it. each
  // side takes the other's output as it stood before the edge, so edges of the two clocks may coincide.
  // a flop is known once a core reset has settled the loop behind it.
  class hpf_crossing_model;

    // ring side
    bit req;
    bit ack_first;
    bit ack_second;
    bit req_known;
    bit ack_first_known;
    bit ack_second_known;
    hpf_cfg_t cfg_copy;
    bit load_cfg;
    bit load_stats;

    // core side
    bit req_first;
    bit req_second;
    bit ack;
    bit loaded;
    bit loaded_before;
    bit req_first_known;
    bit req_second_known;
    bit ack_known;
    bit loaded_known;
    hpf_cfg_t core_cfg;
    bit load;

    longint ring_loads;
    longint core_loads;

    function new();
      cfg_copy = CFG_RESET;
      core_cfg = CFG_RESET;
    endfunction

    function bit ring_known();
      return req_known && ack_first_known && ack_second_known;
    endfunction

    function bit core_known();
      return req_first_known && req_second_known && ack_known && loaded_known;
    endfunction

    // {req, ack first stage, ack second stage} after the last ring edge
    function bit [2:0] ring_state();
      return {req, ack_first, ack_second};
    endfunction

    function void ring_edge(bit ack_in, bit ack_in_known, hpf_cfg_t cfg);
      load_cfg = ring_known() && !req && !ack_second;
      load_stats = ring_known() && req && ack_second;
      if (load_cfg) cfg_copy = cfg;
      if (load_stats) ring_loads++;
      req = !ack_second;
      ack_second = ack_first;
      ack_first = ack_in;
      req_known = ack_second_known;
      ack_second_known = ack_first_known;
      ack_first_known = ack_in_known;
    endfunction

    // rst is the core domain's reset before the edge. forget marks the core side unknown, for a reset that
    // the bench cannot time.
    function void core_edge(bit req_in, bit req_in_known, hpf_cfg_t copy_in, bit rst, bit forget);
      bit known;
      known = core_known();
      loaded_before = loaded;
      load = known && req_second && !ack && !rst;
      if (load) begin
        core_cfg = copy_in;
        core_loads++;
      end
      if (rst) core_cfg = CFG_RESET;
      loaded = !rst && (loaded || load);
      ack = !rst && req_second;
      loaded_known = rst || (loaded_known && known);
      ack_known = rst || req_second_known;
      req_second = req_first;
      req_second_known = req_first_known;
      req_first = req_in;
      req_first_known = req_in_known;
      if (forget) begin
        req_first_known = 1'b0;
        req_second_known = 1'b0;
        ack_known = 1'b0;
        loaded_known = 1'b0;
      end
    endfunction

  endclass

endpackage
