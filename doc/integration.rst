Timisoara-HPF integration notes
===============================

``hpf`` is a hard block with its own controller-clock PLL. The chip holds two
instances, one for each DDR5 channel, each placed beside the DDR PHY of its
channel with the PLL corner toward the PHY. The ports are listed in
:doc:`interface`, and the floorplan, clocking and budgets in :doc:`spec`.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - the routed block, with the PLL as an abstract cell to be replaced by the
       analog team's layout at the chip merge
   * - LEF
     - the block's abstract: outline, pins, and obstructions on M1 to M9 over
       the whole area apart from the pins
   * - Liberty
     - timing of the block at SS, TT and FF, with the ``core_clk`` ports referred
       to the ``core_clk_out`` pin
   * - netlist
     - the routed netlist with the scan chains stitched
   * - SPEF
     - parasitics of the routed block, one file for every corner, because the
       kit's extraction rules hold a single RC set
   * - SDC
     - the block's constraints, one file for each mode (functional and scan
       shift) and corner (SS, TT and FF), with every value resolved
   * - PLL abstract and timing model
     - the LEF and the Liberty for each corner of ``ctrl_pll``, written by the
       project
   * - analog-supply IR report
     - the static drop on ``VDDA`` and ``VSSA`` from bump to PLL pin, with the
       current, the limit and the worst point, from a named sign-off run

The views are made for orientation R0. A mirrored placement moves the PLL to
the north-west corner and the snoop and promotion pins to the east edge, and it
needs its own check at the chip level. Every figure that rests on SRAM timing is
an estimate, because the kit has typical views only for the macros.

``make views`` writes the files below into ``build/views``. The PLL's own views
are committed under ``views/``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Source
   * - ``hpf.gds``, ``hpf.v``
     - the final layout and its netlist
   * - ``hpf.lef``
     - the layout tool's abstract of the final layout
   * - ``hpf.spef``
     - the flow's extraction of the final layout with the kit's rules
   * - ``hpf_func_ss.sdc`` to ``hpf_func_ff.sdc``, ``hpf_shift_ss.sdc`` to
       ``hpf_shift_ff.sdc``
     - the project's constraints of the mode, timed on the final layout and
       ``hpf.spef`` at the corner and written out by the timer
   * - ``hpf_analog_supply_ir.rst``
     - the drop analysis of the sign-off run that ``SIGNOFF_DIR`` names
       (``build/signoff/hpf`` unless given), with the run's folder and commit
   * - ``hpf_ss.lib``, ``hpf_tt.lib``, ``hpf_ff.lib``
     - the block's timing sessions on the final layout and ``hpf.spef``, one
       for each mode and corner (see `Timing models`_)

The project's constraints count the port budgets from the mean clock arrival
of the routed tree, which a script of the sign-off installation measures. The
delivered SDC holds the result instead: each port budget is placed against the
clock pin of one register, the one whose arrival lies nearest that mean at the
corner, and every clock is propagated. That register can differ from corner to
corner, so each file is for the corner it names. The files name only ports and
leaf pins of ``hpf.v`` and read in a plain OpenSTA session. Timed with
``hpf.spef``, the kit's Liberty of the corner and the Liberty of the macros and
the PLL, they give the block's final timing, and ``make check-handoff-sdc``
holds the worst setup and hold slack, and the worst slack through every port,
within 1 ps of it in each mode and corner. The sign-off command extracts the
layout again on its own, so its slacks differ from those of the views by what
separates the two extractions.

The analog-supply report fails, and ``make views`` with it, when the sign-off
run has no drop analysis. ``make analog-ir`` writes the same report as
:doc:`analog_supply_ir`.

The outline is fixed since RTL freeze.

Timing models
~~~~~~~~~~~~~

Each model holds one cell, ``hpf``, timed on the final layout with the kit's
Liberty of its corner and the derates of the block's constraints. The arcs
carry no clock uncertainty, and the chip must not derate them again. The arcs
are tables over the transition at the pin and the load on the output. They give
the block's flat timing exactly when every input, ``ring_clk`` and ``test_clk``
included, is driven by a BUFx4_ASAP7_75t_R with a sharp edge at its input and
every output drives 5 fF, as in `Pins`_. Every input has the capacitance of its
routed net, pins and wire together, with the early capacitance of its pins as a
range.

The chip creates its core clock on the instance's ``core_clk_out`` pin, with a
period of 1,000 ps, and propagates it from there. ``ring_clk`` and
``test_clk`` enter at their own pins. The chip applies its own uncertainty,
where the block uses 30 ps for setup and 8 ps for hold. Every arc of a
``core_clk`` port counts from the ``core_clk_out`` pin.

.. list-table:: Ports of the timing models
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Related pin
     - Arcs
   * - ``snoop_valid``, ``snoop_addr``, ``snoop_opcode``, ``promo_ready``,
       ``rbus_in_*``
     - ``core_clk_out``
     - setup and hold
   * - ``snoop_ready``, ``promo_valid``, ``promo_page``, ``promo_count``,
       ``rbus_out_*``
     - ``core_clk_out``
     - clock to output, late and early
   * - ``ring_in_*``, ``ring_node_id``
     - ``ring_clk``
     - setup and hold
   * - ``ring_out_*``
     - ``ring_clk``
     - clock to output, late and early
   * - ``core_rst_n``
     - ``core_clk_out``
     - recovery, without the tree's insertion
   * - ``ring_rst_n``
     - ``ring_clk``
     - recovery, without the tree's insertion
   * - ``scan_in``
     - ``test_clk``
     - setup and hold in scan shift
   * - ``scan_out``
     - ``test_clk``
     - clock to output in scan shift, late and early
   * - ``ring_clk``, ``test_clk``
     -
     - clock pins, with the earliest and latest insertion of their tree
   * - ``ref_clk``, ``test_mode``, ``scan_en``, ``snoop_addr[11:0]``
     -
     - none

Each clock-to-output arc comes in two timing groups. The plain group holds the
late delays, and the group with an ``sdf_cond`` the early ones, so a timer
takes the first for setup and the second for hold. OpenSTA warns once for each
arc from ``core_clk_out`` that the timing group is from an output port, and
times it all the same.

The neighbours' port registers are clocked ``port_register_offset`` after the
``core_clk_out`` pin, as `Controller clock`_ requires. Their budgets in
:doc:`spec`, *Timing budgets*, count from that instant, so a chip that times
the block against the budgets rather than against the neighbours' own
registers moves each input delay later and each output delay earlier by the
offset. The ring budgets count from the block's ring registers in the same way,
``port_register_latency`` after the ``ring_clk`` pin.

.. list-table:: Attributes of the timing models
   :header-rows: 1
   :widths: 30 20 50

   * - Attribute
     - Pin
     - Value
   * - ``latency_from_pll_max``, ``latency_from_pll_min``
     - ``core_clk_out``
     - late and early arrival at the pin after ``u_pll/CLKOUT``, with 5 fF on
       the pin
   * - ``port_register_latency``
     - ``core_clk_out``
     - L\ :sub:`reg`, the mean arrival after ``u_pll/CLKOUT`` at the register
       that the port budgets count from
   * - ``port_register_offset``
     - ``core_clk_out``
     - L\ :sub:`reg` less the mean of the two latencies of the pin, the
       insertion that the controller's tree must match
   * - ``port_register_latency``
     - ``ring_clk``, ``test_clk``
     - mean arrival after the pin at the register that the port budgets count
       from

On the layout of the run record *Block timing models*, ``core_clk_out`` follows
``u_pll/CLKOUT`` by 47.7 ps (late) and 42.3 ps (early) at SS, 35.2 and 31.2 ps
at TT, and 28.0 and 24.9 ps at FF. The offsets are 212.2, 159.8 and 130.9 ps.
The models of every later layout state their own figures.

The block's constraints bound ``core_rst_n`` and ``ring_rst_n`` by 1 ns with
clock latency ignored and check no hold on them, so their arcs hold the path and
the register's recovery without the tree's insertion. The chip must bound these
two ports the same way (see `Resets`_).

In scan shift the chip launches ``scan_in`` and captures ``scan_out`` on the
falling edge of ``test_clk``, within the windows given in `Test`_. The arcs of
the scan ports count from the rising edge of ``test_clk`` at the block's pin and
hold the insertion of the block's tree. The chip times ``scan_in`` setup and
hold and ``scan_out`` late and early against its own ``test_clk`` at that pin,
and no longer bounds these ports by 1 ns.

Not in the models:

* the 1 ns bounds that scan shift keeps on the functional ports, and any timing
  of ``test_mode`` and ``scan_en``, which both modes hold constant,
* the PLL's minimum period and pulse widths on ``REFCLK``, which the chip must
  meet at ``ref_clk`` as `Controller clock`_ states,
* timing with another driver on an input or another load on an output than
  those of `Pins`_. Away from that point the tables follow an ideal edge at the
  pin. On the longest ``rbus_in`` nets a BUFx2_ASAP7_75t_R read hold up to 3.9
  ps optimistic and a BUFx12_ASAP7_75t_R setup up to 4.7 ps optimistic at SS. A
  chip that drives these ports otherwise must time their nets flat with
  ``hpf.spef``, or keep that much margin,
* a load on ``core_clk_out`` other than 5 fF, which moves the pin's latency and
  the offset with it.

``make check-model`` times each model in a wrapper netlist against the flat
timing of the final layout in both modes, with the board's driver and load, and
fails any arc more than 1 ps optimistic or 2 ps pessimistic (see :doc:`spec`,
*Timing models*).

Placement and supplies
----------------------

The block's core rails ``VDD`` and ``VSS`` form a mesh on M8 and M9 that the
chip's bumps feed directly, on a 40 um grid with ``VDD`` and ``VSS``
alternating along every row and column, under 16 um pads. The grid has a column
over the centre of the PLL, so the chip places the block on the bump sites given
in :doc:`spec`, *Power*.

``VDDA`` and ``VSSA`` come from two dedicated bumps on neighbouring sites of
that column, ``VDDA`` over the PLL and ``VSSA`` just south of it. They must
never be joined to ``VDD`` or ``VSS``, in the block, the chip or the package.

The block's static drop limits (see :doc:`spec`, *Power*) are counted from the
bump. Any drop above the bump, in the package or the chip's redistribution,
comes out of the chip's own share.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - snoop port and promotion port, along the middle band
   * - north
     - ``rbus_in_*``
   * - south
     - ``rbus_out_*``, each bit straight below its input, then ``ring_*``,
       ``scan_in`` and ``scan_out``
   * - east
     - ``ref_clk`` and ``core_clk_out`` just below the PLL, then ``core_rst_n``,
       ``test_clk``, ``test_mode`` and ``scan_en``

The block is timed with a BUFx4_ASAP7_75t_R driving each input and 5 fF on each
output.

Read-return bus
---------------

The DRAM controller's 544-bit read-return bus enters on the north edge and
leaves on the south edge through exactly two pipeline stations of the block's
flops, two ``core_clk`` cycles from port to port. The controller's own pipeline
must count these two cycles, and none may be added. The stations are on no reset
of the block. The controller must hold ``rbus_in_valid`` low during its own
reset, and the outputs are then known two cycles later. The time left outside
the block at each end is given in :doc:`spec`, *Timing budgets*, counted as in
`Controller clock`_.

Controller clock
----------------

``core_clk_out`` is the PLL output for the DRAM controller. It runs
whenever the PLL runs, through every reset of the block. The controller and the
west neighbours must clock every register that drives or samples a ``core_clk``
port of the block from ``core_clk_out``, at the same instant as the block's own
port registers.

The block's port registers are clocked L\ :sub:`reg` - L\ :sub:`out` after the
``core_clk_out`` pin, where L\ :sub:`reg` is the block's mean insertion to
those registers and L\ :sub:`out` the latency of ``core_clk_out``, both from
``u_pll/CLKOUT`` at the same corner (see :doc:`spec`, *Clock at the port
registers*). The insertion of the controller's tree, from the ``core_clk_out``
pin to its port registers, must equal that offset within ±30 ps at every
corner. The block's limits on both latencies are in :doc:`spec`, *Core clock
tree*, and the Liberty view of each corner states the routed figures (see
`Timing models`_).
Without this match the port budgets do not hold.

``ref_clk`` is the PLL's reference. It must run whenever the block is
to work, and the PLL locks a fixed time after ``EN`` rises with ``ref_clk``
running. It must be 100 MHz within 1% with a duty cycle of 40 to 60%, which the
PLL's Liberty holds as a minimum period and minimum pulse widths on ``REFCLK``.

The block's clock uncertainty assumes a PLL output with at most 20 ps of
period jitter peak to peak and a duty cycle of 50% within 3%. The 30 ps of
setup uncertainty hold that jitter and 10 ps for noise on the tree, and the
8 ps of hold uncertainty hold noise only. The analog team's PLL must meet these
figures, or the block must be timed again with its own. The PLL's timing views
drive ``CLKOUT`` and ``LOCK`` as kit buffers (see :doc:`spec`, *Clocking*), which
stand in for the real output stages until the analog team's views replace them.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and may come
from one source. Each must stay low for the minimum length given in
:doc:`spec`, *Minimum length*, with its clock running. The block synchronizes both, and its ports change only at clock edges. The core
domain also stays in reset while the PLL is not locked, so after power-up the
block waits for the lock on its own. ``snoop_ready`` rises once the block has
cleared its counter table and loaded its configuration. The load needs
``ring_clk`` edges, inside the core reset in release 1.0 and after its release
in release 1.1, but not the ring domain out of reset, so a ring reset that
outlasts a core reset leaves the block ready with sampling off.

``ring_clk`` may be stopped and restarted, glitch-free, in functional use. With
release 1.0 the chip's clock control must never let a core reset, or a loss of
the PLL's lock, begin and end within one stop. ``ring_clk`` must give at least
three rising edges between the assertion of the core reset and its release, or
the statistics read over the ring cannot be trusted until the next core reset
with ``ring_clk`` running (see :doc:`spec`, *Resets while ring_clk is
stopped*). Release 1.1 lifts this rule (see `Release 1.1`_).

A core reset alone discards the requests and promotions in flight, clears the
statistics and keeps the ring registers. A ring reset alone returns the ring
registers to their reset values, which turns sampling off, and never stops the
core clock. Neither touches the read-return bus.

The chip times no hold or removal window at ``core_rst_n`` and ``ring_rst_n``,
and the reset may be released at any point of the clock cycle.
Each input only clears the first two flops of its synchronizer, at once and
without a clock, and a release inside their recovery or removal window at most
moves the release one clock edge later (see :doc:`spec`, *Timing budgets*). The
block bounds the path from each pin to its synchronizer by 1.0 ns, so that the
assertion reaches both flops within one core period. The models carry that
bound as a recovery arc without the tree's insertion (see `Timing models`_).

Synchronizer failure rates
--------------------------

On the layout of release 1.1, which release 1.2 keeps, the block's
synchronizers fail 4.1e-6 times in 10\ :sup:`9` hours at SS (MTBF 2.8e10
years), against the block's share of 0.01 FIT (see :doc:`spec`, *Synchronizer
failure rates*). The figures hold at the worst event rates of the
specification and take no clock jitter off the settling time. With the 30 ps of
setup uncertainty taken off, the total rises to about 2.5e-5 FIT.

.. list-table:: Synchronizer failure rates at SS (``make mtbf``)
   :header-rows: 1
   :widths: 34 14 16 18 18

   * - Synchronizer
     - Clock
     - Settling time (ps)
     - MTBF (years)
     - FIT
   * - core reset, release
     - ``core_clk``
     - 903.5
     - 2.8e10
     - 4.1e-6
   * - core reset, assertion
     - ``core_clk``
     - 778.7
     - 6.4e14
     - 1.8e-10
   * - ``req``
     - ``core_clk``
     - 901.8
     - 2.0e20
     - 5.6e-16
   * - answer to the crossing reset
     - ``core_clk``
     - 877.0
     - 1.2e18
     - 9.5e-14
   * - ring reset, ``LOCK``, ``ack``, crossing reset
     - ``ring_clk``
     - 4,860 to 4,907
     - above 1e115
     - below 1e-110
   * - block
     -
     -
     - 2.8e10
     - 4.1e-6

Register ring
-------------

The block is one node of the chip's daisy-chained register ring, in the
``ring_clk`` domain. It adds one ring cycle of latency and answers
requests whose ``addr[15:8]`` equals ``ring_node_id``. The two instances need
different ``ring_node_id`` straps, which may change only while the ring is in
reset.

Clearing ``PLL_CTRL.EN`` stops ``core_clk_out`` as well as the block. It is for
a chip that has stopped the channel, with the neighbours idle and the DRAM
controller held in reset until the block is out of its reset again.

Test
----

``test_mode`` is held at 0 in functional use and at 1 in scan shift, with
``scan_en`` at 1. In shift both clock trees run from ``test_clk``,
the PLL is bypassed and kept enabled, and ``core_clk_out`` carries the PLL
output. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``, and every
flop on them inverts the data it passes on. The chain lengths, the lockup latch
and the seven flops left off the chains are given in :doc:`spec`, *Scan chains*.
In the RTL ``scan_out`` is tied low, because the chains are stitched after
placement, so pattern generation must use the stitched netlist.

From release 1.2 the chip crosses each boundary between its chains and the
block's on the falling edge of ``test_clk`` at the block's pin (see
:doc:`spec`, *Scan interface*). It launches ``scan_in[i]`` on that edge, for
example from a lockup latch at the end of its segment that is transparent while
``test_clk`` is low, and takes ``scan_out[i]`` on the next falling edge, for
example with a falling-edge flop at the head of its next segment. The chip must
time both ports in shift against ``test_clk`` at the block's pin, with the
models' setup and hold arcs of ``scan_in`` and the late and early clock-to-output
arcs of ``scan_out``, which include the block's tree. The windows count from
the falling edge at the block's ``test_clk`` registers, ``port_register_latency``
after the pin. Measured at the pin, the chip's launch must change
``scan_in[i]`` within 1.75 ns of the falling edge, and its capture must need
``scan_out[i]`` for no more than 1.75 ns either side of the falling edge, which
meets the budgets of :doc:`spec`, *Scan interface*, at every corner. These
windows hold the chip's clock skew to the block's pin, its latch or flop and
its wires. Nothing of the chip's ``test_clk`` tree has to be balanced against
the block's.

Changes after tape-out
----------------------

A logic fix after tape-out is made in the block's metal layers alone, on the
spare cells that the layout holds (see :doc:`spec`, *Metal-only changes*).
The cells, their places, the pins, the outline and the power mesh on M8 and
M9 stay as released, so the block's abstract and its place in the chip do not
change. The new GDS differs from the released one in V1 to M7, and on M1 only
in the via pads of the reconnected pins. The block is delivered again with its
GDS, netlist, DEF, SPEF, timing models, constraints and analog-supply report,
which the chip merges and times in place of the released ones. A new register
takes a spare flop on its own clock tree and joins no scan chain, so capture
patterns must then be generated again. A fix that needs a register behind a
clock gate, or changes the logic in front of an output port, is not made in the
metal layers.

Release 1.1
-----------

Release 1.1 gives the crossing of the configuration registers a reset of its
own, so that a core reset, or a loss of ``LOCK``, may begin and end anywhere in
a stop of ``ring_clk`` (see :doc:`spec`, *Configuration crossing*). It is a
metal-only change of the routed layout of release 1.0. It connects 27 spare
cells (seven spare flops and 20 spare gates) and routes 44 nets again. The
seven new flops join the clock trees but no scan chain.

Release 1.1 differs from release 1.0 at the chip in four points.

* The rule of three ``ring_clk`` edges inside every core reset no longer
  applies. ``ring_clk`` may stop at any time, glitch-free as before.
* After every core reset the first configuration load waits for ``ring_clk``
  edges after the release, and ``snoop_ready`` rises once that load and the
  initial pass are both done. With ``ring_clk`` running the initial pass still
  ends last (``snoop_ready`` rose 261.2 ns after the release in the check from
  unknown of both releases). If ``ring_clk`` is stopped at the release, the
  block runs with sampling off and ``snoop_ready`` waits for the restart.
* The new flops have no reset and start at random at power-up. The first core
  reset must give at least three ``ring_clk`` edges and then three ``core_clk``
  edges, which a reset of the minimum length with both clocks running does.
* The chains and the shift patterns of release 1.0 stay valid, but its capture
  patterns do not. They must be generated again on the netlist of release 1.1,
  or the crossing's flops masked (see :doc:`spec`, *Scan chains*).

.. list-table:: Views of release 1.1
   :header-rows: 1
   :widths: 35 65

   * - View
     - Release 1.1
   * - GDS, netlist and DEF
     - delivered again. The cells and their places are those of release 1.0,
       and the layout differs in V1 to M7 and in the via pads on M1.
   * - SPEF
     - delivered again, extracted from the changed layout
   * - Liberty models at SS, TT and FF
     - delivered again, timed on the changed layout. The offsets on
       ``core_clk_out`` are within 0.02 ps of release 1.0's, so the
       controller's tree (see `Controller clock`_) stands.
   * - SDC for each mode and corner
     - delivered again, written on the changed layout
   * - analog-supply IR report
     - delivered again, from the sign-off run of release 1.1
   * - LEF abstract
     - unchanged, equal to that of release 1.0
   * - PLL abstract and models
     - unchanged

The outline, the pins and their positions, the supplies and their bump sites,
and the power mesh on M8 and M9 stay as released. The chip keeps the block's
place and its own power and pin planning, and merges and times the new views in
place of those of release 1.0.

``make eco11-layout`` carries the RTL of release 1.1 onto the spare cells of
the release 1.0 layout in the same build folder, and writes the changed layout
into ``build/eco_1_1/final``. ``make signoff`` signs off every release.
Release 1.1 has its own sign-off configuration (``signoff/hpf_1_1.toml``),
which freezes the cells, their places, the pins, the outline and V7 to M9
against the released DEF, and its own rows in the run table. The first whole
run of it is made with ``ECO11_SIGNOFF_ARGS=--record`` so that those rows are
written. ``make handoff-eco11`` writes the views of release 1.1 into
``build/eco_1_1/views`` with the current scripts, from the changed layout and
the sign-off run of release 1.1 (``build/signoff/hpf_1_1``), which must hold a
drop analysis. The abstract is made again and must equal that of release 1.0.

The change takes the spare flops of seven groups around the crossing, in the
east of the south macro row and the middle band. The groups still stand as
placed and meet :doc:`spec`, *Spare cells*, but a later metal-only fix that
needs a register there finds its nearest free spare flop up to 44.3 um from a
logic cell, against 19.3 um in release 1.0. The floorplan check prints this
reach on the layout of release 1.1.

Release 1.2
-----------

Release 1.2 changes the block's constraints and views, not its layout. It times
the scan ports in shift against ``test_clk`` on the falling edge (see `Test`_),
writes timing models that are exact or pessimistic at the board's driver and
load (see `Timing models`_), and states the failure rate of every synchronizer
(see `Synchronizer failure rates`_). The layout is that of release 1.1, signed
off under the shift constraints of release 1.2
(``constraints/hpf_shift_1_2.sdc``) with its own configuration
(``signoff/hpf_1_2.toml``). That configuration freezes the cells, their places,
the pins, their order, the outline and V7 to M9 against release 1.0, as the
configuration of release 1.1 does, and requires exactly the 44 nets that
release 1.1 routed again. The frozen check refuses a start equal to the final
layout, so the layout of release 1.1 cannot be its start.

.. list-table:: Views of release 1.2
   :header-rows: 1
   :widths: 35 65

   * - View
     - Release 1.2
   * - Liberty models at SS, TT and FF
     - delivered again. Every arc is exact or pessimistic at the board's point,
       and the scan ports carry setup, hold and early and late clock-to-output
       arcs against ``test_clk``, with the tree's insertion.
   * - SDC for each mode and corner
     - delivered again. The shift files time the scan ports against the
       falling edge of ``test_clk`` in place of the 1 ns bounds.
   * - analog-supply IR report
     - delivered again, from the sign-off run of release 1.2, with the figures
       of release 1.1
   * - GDS, netlist, DEF and SPEF
     - unchanged, those of release 1.1
   * - LEF abstract
     - unchanged, equal to that of release 1.0
   * - PLL abstract and models
     - unchanged

The chip replaces the models and constraints of release 1.1, builds its scan
boundaries as `Test`_ states, and drops its own 1 ns bounds on ``scan_in`` and
``scan_out``. ``make signoff`` signs off release 1.2 after releases 1.0 and
1.1, with the own checks and ``make mtbf`` on its layout, and ``make handoff``
writes the views of release 1.2 into ``build/rel_1_2/views`` and checks them.

