Core clock skew without derates
===============================

The clock check of the routed layout now reads the skew as the specification
defines it in *Core clock tree*, as the latest late arrival less the earliest
over every sink of the core tree, SRAM clock pins included, at one corner and
without derates. Before, it read the spread of late arrivals with the 5% late
derate, which is about 5% larger. The check also gives the spread over both
trees in shift, the local skew of the timed paths for setup and hold, and
the worst hold slack of the same session.

The check of commit 1bb7b64 ran on the final DEF and the extracted parasitics
of run ``release`` (commit 7676176), in func at SS, TT and FF and in shift at
SS and FF (run ``clock_skew``). It read the PLL views of commit f8140db, which
give ``CLKOUT`` the drive of a kit buffer. With the views of the release run
every skew and local-skew figure is the same, and insertion and
``core_clk_out`` latency at SS read 305.8 ps and 41.3 ps, as in the release
record. Every bound passed.

.. code-block:: text

   PASS  insertion_max_ps                         312.0        <= 350.0
   PASS  skew_ps                                  37.4         <= 80.0
         late arrivals without derates, latest 297.1 ps at u_core.u_ct_b[5].u_bank.u_sram.g_macro.u_macro/clk
         earliest 259.7 ps at u_core.u_bloom_s2_b[0].u_bank.u_sram.g_macro.u_macro/clk
         with the derates 39.3 ps of late arrivals, 81.6 ps from the earliest early to the latest late
   INFO  local_skew_hold_ps                       33.4         capture later than launch
         u_core.u_ct_b[5].u_bank.port_addr_q[1]$_DFF_P_/CLK to u_core.u_ct_b[5].u_bank.u_sram.g_macro.u_macro/clk
   INFO  worst_hold_slack_ps                      17.9         with the derates and uncertainty

.. list-table:: Clock figures of run release (ps)
   :header-rows: 1

   * - Mode, corner
     - Skew (at most 80)
     - Late spread with derates
     - Both trees
     - Local skew, setup / hold
     - Worst hold slack
     - Insertion (at most 350)
   * - func SS
     - 37.4
     - 39.3
     -
     - 31.5 / 33.4
     - +17.9
     - 312.0
   * - func TT
     - 29.3
     - 30.7
     -
     - 23.8 / 25.8
     - +11.6
     - 235.1
   * - func FF
     - 25.9
     - 27.2
     -
     - 21.4 / 21.4
     - +6.7
     - 192.5
   * - shift SS
     - 37.4
     - 39.3
     - 39.5
     - 31.5 / 33.4
     - +17.9
     - 294.6
   * - shift FF
     - 25.9
     - 27.2
     - 35.1
     - 29.6 / 26.0
     - +6.7
     - 181.3

At SS and TT the SRAM clock pins set both ends of the spread. At SS the
counter-table bank 5 macro is latest (297.1 ps) and the second-stage Bloom
bank 0 macro earliest (259.7 ps), while the register tree spans 259.8 to
288.9 ps, the station gates 277.2 to 293.3 ps and the core side of the
crossings 275.6 to 288.4 ps. The largest local skews lie at the same late
macro, on the address register into it for hold and on its read data register
for setup. At FF the SRAMs lie within 1 ps of the register tree's range, and a station
1 register (183.4 ps) and a first-stage Bloom register (157.5 ps) set the
ends. In shift the ring tree arrives 240.5 to 253.0 ps at SS, at the early end of
the core tree's range, and 137.3 to 145.3 ps at FF, 9 ps ahead of it, so at FF the
worst local skews of shift lie on the crossings between the trees (26.0 ps for
hold, ``u_crossing_ring.cfg_copy_q[16]`` to ``u_crossing_core.cfg_q[16]``).

The enables of the clock gates are reported apart, because the gates sit above
their registers. The worst is 69.9 ps of setup skew at SS, from
``u_rbus_s1.valid_q`` into a gate of station 2, which the setup slack covers.

The same check on the layout of the first clean-checkout run
(``release_first``, commit 01b71cc) reads a core-tree skew of 37.2 ps at shift
SS, but 95.0 ps over both trees, with the ring tree at 310.6 to 329.4 ps. Its
worst local hold skew is 65.4 ps, on ``u_crossing_core.ack_q`` to
``u_crossing_ring.u_ack_sync.meta_q``, the path that missed hold by 51.3 ps
there (see *Shift-mode hold on the crossings*). The both-tree figure shows that
fault, and the core-tree figure does not.

Without derates the early and late arrivals of one sink still differ by about
13 ps at SS, because the clock mux (an AO22) has arcs from the PLL input that
depend on the free ``test_clk`` input, and the timer takes both bounds. Common
path pessimism removal takes that difference off every pair, so the skew reads
late arrivals at both ends. The local skew counts each timed data pin of a sink
against every startpoint the timer gives for it.

Both rejects cases fail on the skew bound, the 150 ps detour of a
counter-table bank (154.6 ps) and a Bloom macro clocked 74 ps early with the
insertion still inside its bound (111.0 ps). Shift at TT was not run, and the
lockup latch is counted by the rising arrival at its clock pin, not by its
opening edge.
