// value of a signal at the previous solver step
module gate_past #(
  parameter int unsigned WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    crossing_step u_step (.d(d[i]), .q(q[i]));
  end

endmodule

// edges of a gated clock against the rising edges of clk
module gate_check (
  input  logic clk,
  input  logic gated_clk,
  input  logic enable,
  input  logic scan_en,
  output logic closed,
  output logic scan_opened
);

  logic clk_past;
  logic gated_past;
  logic enable_past;
  logic scan_past;
  logic clk_rise;
  logic gate_rise;

  gate_past #(.WIDTH(4)) u_past (
    .d({clk, gated_clk, enable, scan_en}),
    .q({clk_past, gated_past, enable_past, scan_past})
  );

  assign clk_rise = clk & ~clk_past;
  assign gate_rise = gated_clk & ~gated_past;
  assign closed = clk_rise & ~enable_past & ~scan_past;
  assign scan_opened = clk_rise & ~enable_past & scan_past;

`ifdef CHECK_EDGES
  always_comb begin
    if (!scan_past)
      assert (gate_rise == (clk_rise & enable_past));
    else
      assert (gate_rise == clk_rise);
  end
`endif

endmodule

module hpf_sram_sp_gate_formal #(
  parameter int unsigned BITS = 128
) (
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [BITS-1:0] wdata
);

  logic clk;
  logic started;
  logic [BITS-1:0] gated_rdata;
  logic [BITS-1:0] ungated_rdata;

  // clk toggles in every step and rises first at step 1
  crossing_step u_clock (.d(~clk), .q(clk));
  crossing_step u_started (.d(1'b1), .q(started));

  hpf_sram_sp #(.BITS(BITS)) u_gated (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(gated_rdata)
  );

  hpf_sram_sp_ungated #(.BITS(BITS)) u_ungated (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(ungated_rdata)
  );

  logic closed;
  logic scan_opened;

  gate_check u_check (
    .clk(clk),
    .gated_clk(u_gated.macro_clk),
    .enable(ce),
    .scan_en(scan_en),
    .closed(closed),
    .scan_opened(scan_opened)
  );

  // both macros keep the same word and start with the same contents
  logic [7:0] address;
  logic [BITS-1:0] gated_word;
  logic [BITS-1:0] ungated_word;

  assign address = u_gated.g_macro.u_macro.address;
  assign gated_word = u_gated.g_macro.u_macro.word;
  assign ungated_word = u_ungated.g_macro.u_macro.word;

  always_comb begin
    assume (u_ungated.g_macro.u_macro.address == address);
    if (!started)
      assume ((ungated_word == gated_word) && (ungated_rdata == gated_rdata));
  end

  // read data of the kept word, as the ungated macro takes it at every edge of clk
  logic kept_q = 1'b1;
  logic written_q = 1'b0;
  logic read_back_q = 1'b0;

  always_ff @(posedge clk) begin
    if (ce) begin
      kept_q <= addr == address;
      if (we & (addr == address))
        written_q <= 1'b1;
      if (~we & (addr == address) & written_q)
        read_back_q <= 1'b1;
    end
  end

`ifdef CHECK_DATA
  always_comb begin
    assert (gated_word == ungated_word);
    if (kept_q)
      assert (gated_rdata == ungated_rdata);
  end
`endif

`ifdef COVER
  always_comb begin
    cover (started & closed);
    cover (started & scan_opened);
    cover (kept_q & read_back_q & closed & (gated_rdata == gated_word) & (gated_word != '0));
  end
`endif

endmodule

module hpf_sram_2p_gate_formal (
  input  logic scan_en,
  input  logic wen,
  input  logic [4:0] waddr,
  input  logic [45:0] wdata,
  input  logic ren,
  input  logic [4:0] raddr
);

  logic clk;
  logic started;
  logic [45:0] gated_rdata;
  logic [45:0] ungated_rdata;

  crossing_step u_clock (.d(~clk), .q(clk));
  crossing_step u_started (.d(1'b1), .q(started));

  hpf_sram_2p u_gated (
    .clk(clk),
    .scan_en(scan_en),
    .wen(wen),
    .waddr(waddr),
    .wdata(wdata),
    .ren(ren),
    .raddr(raddr),
    .rdata(gated_rdata)
  );

  hpf_sram_2p_ungated u_ungated (
    .clk(clk),
    .wen(wen),
    .waddr(waddr),
    .wdata(wdata),
    .ren(ren),
    .raddr(raddr),
    .rdata(ungated_rdata)
  );

  logic write_closed;
  logic write_scan_opened;
  logic read_closed;
  logic read_scan_opened;

  gate_check u_write_check (
    .clk(clk),
    .gated_clk(u_gated.write_clk),
    .enable(wen),
    .scan_en(scan_en),
    .closed(write_closed),
    .scan_opened(write_scan_opened)
  );

  gate_check u_read_check (
    .clk(clk),
    .gated_clk(u_gated.read_clk),
    .enable(ren),
    .scan_en(scan_en),
    .closed(read_closed),
    .scan_opened(read_scan_opened)
  );

  logic [4:0] address;
  logic [45:0] gated_word;
  logic [45:0] ungated_word;

  assign address = u_gated.u_macro.address;
  assign gated_word = u_gated.u_macro.word;
  assign ungated_word = u_ungated.u_macro.word;

  always_comb begin
    assume (u_ungated.u_macro.address == address);
    if (!started)
      assume ((ungated_word == gated_word) && (ungated_rdata == gated_rdata));
  end

  logic kept_q = 1'b1;
  logic written_q = 1'b0;
  logic read_back_q = 1'b0;

  always_ff @(posedge clk) begin
    if (ren)
      kept_q <= raddr == address;
    if (wen & (waddr == address))
      written_q <= 1'b1;
    if (ren & (raddr == address) & written_q)
      read_back_q <= 1'b1;
  end

`ifdef CHECK_DATA
  always_comb begin
    assert (gated_word == ungated_word);
    if (kept_q)
      assert (gated_rdata == ungated_rdata);
  end
`endif

`ifdef COVER
  always_comb begin
    cover (started & write_closed & read_closed);
    cover (started & write_scan_opened & read_scan_opened);
    cover (kept_q & read_back_q & read_closed & ~write_closed & (gated_rdata == gated_word) & (gated_word != '0));
  end
`endif

endmodule
