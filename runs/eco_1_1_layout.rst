Release 1.1 metal-only layout
=============================

Release 1.1 changes the reset of the configuration crossing, and the change was
made as a metal-only change of the released layout. The base is a copy of the
main build holding release 1.0 (final DEF SHA-256 ``eaa6d12aa2dfa8d4...``). The
stage is that of commits a867a6e and b054635, run on 4 threads as

.. code-block:: text

   make BUILD_DIR=build-eco11 THREADS=4 gds
   make BUILD_DIR=build-eco11 THREADS=4 eco11-layout

The first call found every stage of the release up to date. The stamps of the
copied build named the main build's folder, although their sums were equal, so
the paths in them were rewritten to the copy's, with their dates kept, before
that call. The second call applied the patches of ``eco/`` to a copy of the RTL
(the version of commit afc4b4c) and wrote every result under
``build-eco11/eco_1_1``. Called again with nothing changed, it did nothing, and
a run from scratch gave the same final DEF (``1ecc80dd249a09e5...``).

The change
----------

The changed netlist has seven registers that the released one lacks:
``reset_pending_q``, ``crossing_reset_q`` and the synchronizer ``u_seen_sync``
in the core's half, and ``seen_q`` and the synchronizer ``u_reset_sync`` in the
ring's half. All seven are flops without an asynchronous set or reset, clocked
from the clock muxes of their domains with no clock gate. The random simulation of both
netlists found 31 register inputs, clock-gate enables and macro inputs that
differ. Four released pins take new nets, and that mends all 31:

.. list-table:: Pins moved
   :header-rows: 1

   * - Pin
     - Was
     - Takes
   * - ``_40723_/B`` (NOR2 of ack and load in the core)
     - the core reset ``net3875``
     - the data input of ``reset_pending_q``, which equals the reset or the
       pending state wherever the synchronized ``req`` is high, the only case
       in which this input reaches the NOR2's output
   * - ``_40719_/A`` (NOR2 of the statistics load)
     - QN of ``req_q``
     - a NAND of ``req_q``, the synchronized ack and the inverted
       ``u_reset_sync`` output
   * - ``_40727_/B`` (AND2 of the configuration load)
     - QN of the synchronized ack
     - the synchronized ack low and ``u_reset_sync`` low
   * - ``u_crossing_ring.req_q/D``
     - QN of the synchronized ack
     - the same net as ``_40727_/B``

The clock-gate copies of the crossing keep their enables, because the moved
pins lie above the nets that feed them. The new logic is 11 gates of the changed
netlist, mapped onto 18 spare gates.

Spares
------

Each new register takes the free spare SDFHx1 nearest the centre of the cells it
connects to through the patch, and the gates follow from the sinks backwards.
The registers of one crossing reach one another, so they were placed again
until none moved. A spare flop has only QN, like the DFFHQNx1 of the changed
netlist, so each spare holds its register's state and the inverters of the
patch are those of the synthesis. D, CLK and QN of each spare flop were
connected, and SE and SI stay on the group's tie net.

.. list-table:: Spare flops
   :header-rows: 1

   * - Register
     - Spare
     - From the centre of its pins
     - Clock leaf net (flops on it)
     - To the nearest flop of the leaf
   * - ``u_crossing_core.crossing_reset_q``
     - ``spare_east_south_8_flop``
     - 20.6 um
     - ``clknet_leaf_173__10649_`` (43)
     - 0.5 um
   * - ``u_crossing_core.reset_pending_q``
     - ``spare_east_south_9_flop``
     - 21.8 um
     - ``clknet_leaf_175__10649_`` (51)
     - 5.6 um
   * - ``u_crossing_core.u_seen_sync.meta_q``
     - ``spare_east_south_4_flop``
     - 19.1 um
     - ``clknet_leaf_156__10649_`` (64)
     - 0.4 um
   * - ``u_crossing_core.u_seen_sync.sync_q``
     - ``spare_east_south_5_flop``
     - 34.2 um
     - ``clknet_leaf_156__10649_`` (64)
     - 2.6 um
   * - ``u_crossing_ring.seen_q``
     - ``spare_east_south_6_flop``
     - 17.5 um
     - ``clknet_leaf_12__10650_`` (7)
     - 9.9 um
   * - ``u_crossing_ring.u_reset_sync.meta_q``
     - ``spare_middle_7_flop``
     - 35.6 um
     - ``clknet_leaf_13__10650_`` (9)
     - 47.5 um
   * - ``u_crossing_ring.u_reset_sync.sync_q``
     - ``spare_east_south_7_flop``
     - 13.3 um
     - ``clknet_leaf_13__10650_`` (9)
     - 13.9 um

Each leaf net is the one of its register's tree that clocks the nearest flop,
five or six buffers below ``u_core_clock_mux.u_mux/Y`` or four below
``u_ring_clock_mux.u_mux/Y``, and the layout step checked that it hangs below
that root through buffers alone. The ring's first synchronizer stage landed on
the middle band, because the six spare flops of the east-south region nearer the
crossing were taken. The nearest flop of its leaf is 47.5 um away, and the clock
check below shows no change on the ring tree.

.. list-table:: Spare gates
   :header-rows: 1

   * - Kind
     - Used
     - From the centre of their pins
   * - INVx1
     - 9
     - 1.2 to 18.1 um
   * - NAND2x1
     - 3
     - 4.4 to 14.8 um
   * - NOR2x1
     - 3
     - 7.1 to 13.2 um
   * - AO21x1
     - 3
     - 9.7 to 13.9 um
   * - BUFx2 (hold pads)
     - 2
     - 0.6 and 17.0 um

All 27 spares are in the groups ``spare_east_south_4`` to ``9`` and
``spare_middle_7``. Before any layout the patch was applied to the released and
the placed netlist in memory, and both equalled the changed netlist at 11,563
points in 4,096 random states.

Hold on the new crossing
------------------------

In shift mode both trees run from ``test_clk``, so the new paths between the
halves get a hold check. The first layout missed it at the core's first
synchronizer stage:

.. code-block:: text

   timing: changed shift fast    spare_east_south_4_flop/D  setup 9902.68 ps  hold -9.93 ps

The path is ``seen_q`` (clocked at 136.3 ps from the ring leaf at FF) through
one spare inverter into ``u_seen_sync.meta_q`` (clocked at 173.7 ps from the
core leaf), so the capture clock comes 37.4 ps after the launch, and QN and the
inverter take 41 ps. The stage pads such a flop with spare buffers until it keeps
5 ps of hold in its own timing. One pad left -0.33 ps, and a second, from the
next group, gave +18.54 ps. The pads are ``spare_east_south_4_buf`` and
``spare_east_south_6_buf``. The released crossings carry hold buffers of the
flow's repair in the same way (``hold5714`` in front of ``u_req_sync.meta_q``).
No other new path came within 30 ps of a hold miss.

Routing
-------

.. code-block:: text

   eco: 7 spare flops connected by D, CLK and QN, with SE and SI left on their tie nets
   eco: 27 spares connected, 27 nets created, 44 nets touched
   eco: gates left without a load: none
   eco: detailed route left 0 violations and 0 antenna violations, without unrouted nets

The 44 nets routed again are the 27 new nets, the tie nets of the seven groups,
the five clock leaf nets, and five released signal nets (``_09303_``,
``_09304_``, ``_09306_``, ``_38562_`` and ``net3875``), which lost or gained a
pin. None of the leaf nets has a non-default rule. No old driver was left
without a load.

Timing
------

The sign-off command ran the frozen, routing, slack and equiv checks on the
changed layout (``build-eco11/so_try``), from a scratch copy of the sign-off
configuration whose design and files are the change's, with ``[frozen]``
started from the released DEF, ``keep = ["base_layers"]`` and the layers V7 to
M9.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  slack        36 of 36 items passed, 184 s
   PASS  routing      5 of 5 items passed, 336 s

   frozen: base_layers 0 changes, layer/V7 0, layer/M8 0, layer/V8 0, layer/M9 0
           cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 44
   equiv:  9329 of 9329 registers' next states proved equal to the synthesised netlist

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 layout
   * - sign-off setup slack, func SS / TT / FF
     - +125.0 / +232.4 / +284.0 ps
     - +125.0 / +232.4 / +284.0 ps
   * - sign-off setup slack, shift SS / TT / FF
     - +177.0 / +450.1 / +599.2 ps
     - +176.6 / +449.9 / +599.2 ps
   * - sign-off hold slack, func SS / TT / FF
     - +13.7 / +9.1 / +2.5 ps
     - +13.7 / +9.1 / +2.5 ps
   * - sign-off hold slack, shift SS / TT / FF
     - +24.2 / +13.8 / +6.3 ps
     - +24.2 / +14.4 / +6.3 ps
   * - stage timing, func setup SS / TT / FF
     - +119.27 / +232.09 / +283.60 ps
     - +119.27 / +232.03 / +283.55 ps
   * - stage timing, func hold SS / TT / FF
     - +14.30 / +7.78 / +3.28 ps
     - +14.34 / +7.83 / +3.32 ps
   * - stage timing, shift setup SS / TT / FF
     - +164.57 / +442.11 / +594.47 ps
     - +164.25 / +441.91 / +594.46 ps
   * - stage timing, shift hold SS / TT / FF
     - +25.02 / +13.88 / +7.56 ps
     - +25.01 / +15.80 / +7.56 ps
   * - wire length, vias
     - 425,314 um, 462,633
     - 425,870 um, 462,838
   * - router violations
     - 0
     - 0

The release 1.0 sign-off figures are those of the main build's sign-off run on
the same layout, which agree with run ``release-1.0`` where its record gives
them. The stage timing is the layout tool's own extraction, one
session for each mode with all three corners, and no endpoint is below 0 in
either mode at any corner. Of the new paths, the tightest setup is 271.7 ps at
func SS, through ``_40723_/B`` into the core's clock gates, and the tightest
hold is the padded one above. The hold paths into the other six spare flops
keep 31.3 ps or more at FF.

Clocks
------

The project's clock check ran on the changed layout with the sign-off
parasitics of each corner. Every item passed, and insertion and skew in func
mode equal those of run ``release-1.0``.

.. list-table:: Clock check
   :header-rows: 1

   * - Mode and corner
     - Insertion
     - Skew of the core tree
     - Worst hold of the check
   * - func SS
     - 282.5 ps
     - 26.9 ps
     - +13.7 ps
   * - func TT
     - 213.9 ps
     - 22.9 ps
     - +9.1 ps
   * - func FF
     - 175.9 ps
     - 22.5 ps
     - +2.6 ps
   * - shift SS
     - 284.3 ps
     - 26.9 ps
     - +24.2 ps
   * - shift FF
     - 176.2 ps
     - 22.5 ps
     - +6.3 ps

The trees gained their sinks: 8,753 on the core tree against 8,749 released,
and 593 on the ring tree against 590. With the flow's own parasitics at shift
FF, the released and the changed layout gave the same insertion (175.5 ps),
skew (22.6 ps) and ring-tree arrivals within 0.1 ps.

Equivalence
-----------

The equivalence checker, with the job of ``make equivalence`` and the patched
RTL as reference, proved the patch made on the released placed database equal
to it (exit 0, EQUIVALENT, mode replace, registers free). On that copy the
spare flops carry the names of the registers they stand for, and ``req_q``
the name that the changed synthesis gave it (``$_SDFF_PP0_`` for
``$_DFF_P_``). On the first version of the change, with five new registers, the
same job without those names ended after ten minutes with exit 2 (no relation
between the registers found), with the spare flops' names alone it had no answer
after ten minutes, when it was stopped, and with both it passed in under a
minute. The
final netlist was proved equal to the changed synthesis by the sign-off equiv
check above.

Rejects
-------

``tests/eco_metal_rejects.sh`` ran on this build with the changed DEF. The
case of a new register now refused is a register behind the configuration
clock gate (``tests/cases/eco_gated_register.sed``).

.. code-block:: text

   eco: the new register u_crossing_core.cfg_taken_q is clocked behind the clock gate
        u_crossing_core.u_cfg_gate.u_icg; a spare flop is joined only to a clock tree without a gate
   eco: cannot map the change onto spares: no free INVx1_ASAP7_75t_L for _1_ within 1.0 um of
        (145.7, 79.9), the nearest free one is spare_east_south_8_invb at 9.4 um
   FAIL  frozen       0 of 1 items passed, 102 s

The change of the trial record (*Metal-only change trial*) was made again with
this stage. It moved one input of the old NOR2 and took one spare inverter in
place of two gates, and it was routed clean and proved equal.

Not checked
-----------

The sign-off drc, lvs, antenna, crossings, structure, rtl, gatesim, clocks,
power and ir checks were not run on the changed layout. The crossings check
needs entries for the two new synchronizers, whose flops are named
``spare_*_flop`` in the layout. The benches were not run on the changed
netlist. The spare flops are on no scan chain, so the chains of release 1.0
shift as before, but the capture values of the crossing's flops on the chains
now depend on them, and capture patterns were not regenerated. Of the 68 spare
flops, 61 are left.
