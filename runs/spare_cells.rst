Spare-cell groups
=================

The layout had no spare cells, so a logic fix after tape-out would have needed
new base layers. Commit 7a9d9b3 places 68 spare groups after global placement,
as the specification gives them in *Spare cells*, and commit 6ea05e2 extends
the floorplan check to them and to the channel of the lone counter-table
column. Both layouts below were built from synthesis to GDS on 4 threads. Run
``spare_base`` is a clean export of commit f8140db without spares, checked by
the sign-off timing group. Run ``spare_cells`` has the spares and was checked
by the structure, equiv and rtl checks and the layout and timing groups. It
was built a second time from scratch with the committed script and gave the
same final DEF and netlist, byte for byte.

Every group survived the flow whole: 816 cells, 136 NAND2, NOR2 and INV each
and 68 of each other kind, every input on its group's tie net and every
output open after routing. Timing repair reported the 68 tie nets, with 27
pins each, as heavier than it would leave them, and kept them because they are
held. The equivalence check of the placed netlist with the RTL passed with no
change to its job, and the sign-off structure check needed no entry for the
spares.

.. code-block:: text

   PASS  spare_groups                                 68                       at least 1
         816 spare cells beside 48186 logic cells
   PASS  spare_cell_share_pct                         1.67                     1.0 to 2.0
   PASS  spare_inputs_not_tied                        0                        0
   PASS  spare_outputs_connected                      0                        0
         38864 gate cells, 68 groups with a spare gate at _40877_ (85.8, 103.0)
   PASS  spare_gate_distance_um                       19.5                     at most 22.0
         9322 flop cells, 68 groups with a spare flop at u_core.u_issue_queue.head_page_q\[16\]$_DFFE_PP_ (43.0, 103.3)
   PASS  spare_flop_distance_um                       19.1                     at most 22.0

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - spare_base (f8140db)
     - spare_cells (7a9d9b3)
   * - setup slack, func SS / shift SS
     - +104.4 / +179.6 ps
     - +106.2 / +171.2 ps
   * - hold slack, func FF / func SS / shift SS
     - -0.2 / +12.0 / +4.7 ps
     - +3.0 / +6.3 / +22.2 ps
   * - clock latency, skew, port skew
     - 270.7, 24.9, 15.3 ps
     - 270.0, 36.5, 13.3 ps
   * - hold buffers, after the tree / at global route
     - 5,208 / 1,402
     - 5,221 / 1,142
   * - global route, final overflow and usage
     - 0, 16.04%
     - 0, 16.06%
   * - detailed route, wire length and markers
     - 424,365 um, 0
     - 424,187 um, 0
   * - logic cells, spares included
     - 48,579
     - 49,002
   * - utilization, cells and macros over the core
     - 54.85%
     - 54.95%

The spares take 87 um², but the layout with them came out with 260 fewer hold
buffers at global route, so utilization rose by 0.1 points and not the 0.2
that the specification counts. The differences in slack and skew are those of
a new placement, and the hold miss of run ``spare_base`` at FF (0.18 ps on
``rbus_in_data[318]`` into the first bus station) did not come back.

In run ``spare_cells`` the sign-off checks structure, equiv, rtl, the layout
group (placement, macros, grid, routing, power, ir) and the timing group passed,
apart from constrained, and antenna does not apply to the kit. Constrained
fails in both runs on the same items, the ``ref_clk`` crossings into
``ring_clk``, ``core_clk`` and ``test_clk`` through the PLL's ``LOCK``, which
came with the PLL views of commit f8140db and not with the spares. The scan
shift, the simulation from unknown and the SLVT share (0.8%) passed on the
final netlist.

The floorplan check fails one item on both layouts, the density of the north
half of the lone channel, now that it is measured.

.. code-block:: text

   PASS  ct_channel_2_um                              17.016                   17.0 +- 0.1
   PASS  channel_ct_2_south_density_pct               45.5                     25.0 to 60.0
   FAIL  channel_ct_2_north_density_pct               22.5                     25.0 to 60.0

It reads 22.7% without the spares and 19.8% on the placed layout. The lone
channel carries the two bank units of one column, where the channel of a pair
carries four in the same width, and only its south half takes logic from the
east region (the statistics and the crossings). The miss stands, because it
asks for a change of the floorplan or of the density target, not of the check.

The reject test of the floorplan check failed each new item on a copy of the
placed layout. Without the group beside the front end (``spare_middle_8``),
the worst distances were 29.9 um for gates and 30.3 um for flops. With a spare
inverter's output on its tie net, 26 inputs and one output were flagged. With
the memories moved 3 um east, the lone channel measured 14.016 um. The layout
without spares failed spare_groups, spare_cell_share_pct and both distances.

Not checked here: the DRC and LVS decks, gate-level simulation of the benches,
the crossings check, and any metal-only change that uses the spares.
