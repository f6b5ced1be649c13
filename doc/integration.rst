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
     - timing of the block at SS and FF, with the ``core_clk`` ports referred to
       the ``core_clk_out`` pin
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
     - not delivered yet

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

The block's timing models for the slow, typical and fast corners are not
delivered yet: ``core_clk`` starts at the PLL output inside the block, and the
timing model that the layout tool writes relates ports only to clock input
ports, so it times none of the ports on ``core_clk`` (1,193 of 1,310). The rule
refuses such models rather than hand over untimed ports. The outline is fixed
since RTL freeze.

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
tree*, and the routed figures for each corner come with the Liberty view.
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
``ring_clk`` running, but not the ring domain out of reset, so a ring reset that
outlasts a core reset leaves the block ready with sampling off.

A core reset alone discards the requests and promotions in flight, clears the
statistics and keeps the ring registers. A ring reset alone returns the ring
registers to their reset values, which turns sampling off, and never stops the
core clock. Neither touches the read-return bus.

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
