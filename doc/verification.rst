Timisoara-HPF verification
==========================

The filter is verified against the specification at four levels. A
self-checking top-level testbench runs the RTL against a transaction-level
reference model and checks every port in every cycle. Unbounded proofs cover
the three hazards of the bank units that a bench reaches only by chance. An
equivalence check proves the placed netlist equal to the RTL. A script holds
the placed design to the floorplan and scan targets. The sign-off command judges
the bench on the RTL, its line and branch coverage, and how many seeded mutants
of the RTL it catches.

Everything below was run on the current RTL with ``CT_BANKS`` = 6, except the
section *Eight-bank derivative*. The last section lists what has not been run.

Reference model
---------------

The model (class ``hpf_model`` in ``hpf_model_pkg``) follows the rules of
:doc:`spec` in page order, with no notion of cycles. One call handles one
transferred request.

* The sampler keeps the LFSR and window position and applies ``SAMPLE_N``,
  ``OPCODE_MASK`` and ``CTRL.enable`` as in *Sampling*.
* The Bloom stages are eight bit arrays indexed by the hash masks of the
  design's own package, so a survivor or insert is decided exactly.
* The counter table holds tags, counts, promoted flags and pseudo-LRU bits per
  way and set, with the bank, set and tag mapping of *Counter table*, and
  applies the hit, allocation and promotion rules.
* FIFO room is the count of promotions pushed and not yet taken on the
  promotion port, which the bench reports to the model as each one transfers.
* An epoch ends at the insert that reaches ``EPOCH_INSERTS``. The end empties
  the Bloom arrays and halves every count at once, with the flags compared
  against the threshold in use at that moment.
* All eleven statistics are counted.

The model leaves out what needs cycles. The bench supplies it where a run
needs it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Left out of the model
     - How the bench handles it
   * - cycle-limit epoch ends
     - The ``epochs`` run stops traffic around each boundary, reads
       ``epochs`` over the ring until it rises, and then ends the epoch in the
       model. The boundary is checked to within -80 and +160 cycles of the
       limit, not to the cycle.
   * - deferral and dropped samples
     - Runs are built so that no kept page is dropped. ``samples_dropped`` is
       checked to stay 0.
   * - the lazy halving and the halving pass
     - The model halves every set at the epoch end. The RTL must give the same
       counts whichever of the pass and a page reaches a set first.
   * - the configuration crossing
     - The model takes a ring write 10 ring cycles after its response leaves
       the node, the bound of *Configuration crossing*, and the bench keeps
       the traffic from depending on the value in the meantime.

Testbench
---------

The testbench (module ``hpf_tb``) instantiates ``hpf`` with the behavioral
models of the PLL and the macros. It runs ``ref_clk`` at 100 MHz, so the core
runs at 1.0 GHz from the PLL model, and ``ring_clk`` at 200 MHz with a fixed
offset of 1.23 ns. The ring clock can be stopped at either level and restarts on
its own grid, so no phase is shorter than 2.5 ns. Each reset is applied for
its minimum length of 20 ns unless a run says otherwise. The bench keeps its
own copy of the reset synchronizer timing, so the asserting and release edges
of *Assertion and release* are known in every cycle. All randomness comes from
a seed given by the run.

The bench also follows the configuration crossing edge by edge, in a model of
the handshake (class ``hpf_crossing_model`` of the model package) built from
*Configuration crossing* and driven by the bench's own view of both clocks and
of the core reset. It gives the phase of the handshake and the edges of every
load without reaching into the design, so it serves the netlists too. A scratch
copy of the bench compared it with the crossing's own flops by hierarchical
reference, and it agreed at every edge of all twelve runs once a core reset had
settled it (114,064 ring edges and 580,419 core edges).

Two environment checks fail a run whose stimulus breaks the specification: a
``ring_clk`` phase shorter than 2.5 ns, and a core reset with fewer than three
``ring_clk`` edges between its asserting and release edges. The pulses below
the minimum length in ``core_reset``, which that run marks as outside the
specification, are exempt. A scratch run that applied a 20 ns core reset within
one stop of the ring clock, in the acknowledged phase, failed on the second
check at the release edge.

These checks run in every cycle of every run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port or result
     - Check
   * - promotions
     - Each promotion equals the model's next in order, page and count. It
       stays unchanged while stalled, and ``promo_valid`` never falls before
       the transfer. A promotion missing for 64 cycles fails, and so does any
       promotion in a core reset. In runs with traffic the latency from request
       to ``promo_valid`` must not pass 20 cycles.
   * - ``snoop_ready``
     - Low from the asserting edge of a core reset. Not high before the 256
       cycles of the initial pass after the release or before the first
       configuration load after it, and high within 600 cycles of the later of
       the release and that load. It never falls outside a core reset and is
       never unknown after one.
   * - read-return bus
     - Every beat leaves two edges after it entered, with all 544 bits
       unchanged, and ``rbus_out_valid`` equals ``rbus_in_valid`` two edges
       earlier whatever the filter's resets do.
   * - ring flits
     - Every flit leaves one ring cycle later, unchanged or answered. An
       invalid flit passes with its fields unchanged, and a response carries
       the register's value after the access, from a mirror of the ring
       registers. ``ring_out_valid`` is low through a ring reset.
   * - statistics
     - At checkpoints in each run all eleven statistics are read over the
       ring and compared with the model.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - What it checks
     - Review findings
   * - ``workload``
     - N = 2, a request every cycle with random pages and a hot set of 128,
       ``promo_ready`` high, bus and ring traffic. Measures cycles per sampled
       page over a window that spans two epoch ends, and the largest promotion
       latency.
     - OP-1, OP-2, LM-3
   * - ``core_reset``
     - Three core resets at the minimum length in mid-traffic at different
       phases, with a request held valid and a bus beat in every cycle, then
       pulses of 0.3 ns and 6 ns below the minimum. The ring registers keep
       their values.
     - LM-1, RS-1
   * - ``ring_reset``
     - A ring reset with flits sent in it, the first flit after the release
       answered at once, reset values reaching the core, and a ring reset that
       outlasts a core reset.
     - RS-1, OP-3
   * - ``ring_clock_stop``
     - The ring clock stopped in each of the six ring-side states of the
       handshake, at both levels, alone, with a ring reset, with a core reset
       and with both, then a core reset released in a stop with ``req`` low
       and a write during a core reset released in a stop. Described below.
     - R2-3
   * - ``resets_together``
     - Both resets from random traffic and configuration in four rounds, then
       a core reset and a ring reset in each of twelve ring cycles of the
       configuration crossing, each followed by a promotion burst. The whole
       sequence runs twice, from a fresh start each time, with the random
       streams of the run's seed and of the next seed.
     - RS-1
   * - ``fifo_full``
     - 40 pages cross the threshold with ``promo_ready`` low. Exactly 32 leave,
       the other 8 are dropped and retried at their next hit, twice over.
     - LM-2, AC-2
   * - ``ring_regs``
     - Reset values, read-back of every register with random, all-ones and
       zero data, read-only and unmapped offsets, flits for other nodes, five
       writes in consecutive slots under traffic, ``CTRL.enable`` off under
       traffic, and ``PLL_CTRL.EN`` off and on, with the loss of lock
       resetting the core.
     - OP-3
   * - ``same_set``
     - Six pages of one set, five tags into four ways, 150 updates in random
       order in consecutive slots, then alternation with a set of another
       bank.
     - AC-1
   * - ``same_word``
     - For each of the eight hash units, seven pages of one Bloom word and one
       page on the same bit, in consecutive slots.
     - AC-1
   * - ``epochs``
     - Cycle-limit epochs, insert limits of 1,024 and 1,500 under traffic, an
       insert limit of 40 that defers behind the halving pass, two epoch ends
       in consecutive slots halving a count of 40 to 10, and a walk that
       drives one page in each way of each bank to 4,095 and then halves it
       twelve times by hits on stale sets.
     - OP-1, AC-1, AC-3
   * - ``threshold``
     - Threshold lowered below and raised above a count, lowered while sets
       are stale, a count halved to one below the threshold, stale sets halved
       by first-sighting survivors, threshold 0, a saturated count, and random
       thresholds over a hot set.
     - RS-2, AC-2, AC-4
   * - ``sampler``
     - ``SAMPLE_N`` of 2, 3, 0, 1, 7, 1024 and 2047 with random opcode masks,
       ``CTRL.enable`` off in mid-window, and ``SAMPLE_N`` changed in
       mid-window.
     - LM-3

The ring side of the crossing holds ``req`` and the two stages of the
synchronized ``ack``, and it passes through six states in each handshake.

.. list-table:: Stops of ``ring_clock_stop``
   :header-rows: 1

   * - State {req, ack first stage, ack second stage}
     - Configuration handshake
     - Statistics snapshot
   * - 100
     - request rising
     - taken by the core at its load
   * - 110
     - acknowledged
     - acknowledge crossing
   * - 111
     - acknowledged
     - copy loading at the next edge
   * - 011
     - request falling
     - copy loaded
   * - 001, 000
     - acknowledge falling
     - copy held

``ring_clock_stop`` stops the clock right after the edge that leaves the
crossing in each state, at both levels, in four kinds of stop: alone, with a
ring reset pulse of 3 ns or 20 ns inside the stop, with a core reset that
asserts inside the stop and is released after the clock has run again, and
with both. That makes 48 stops, and the run fails unless it reaches every one.
A new ``OPCODE_MASK`` is written just before each stop, and sampled traffic runs
through it. The ring outputs must not move during the stop, and a ring reset
from the stop must assert at the second edge after the restart and release at
the fourth. After the restart the new mask must be in use within the bound
counted in running ring cycles, which a burst on the one opcode that only the
new mask samples shows in the statistics. The configuration registers are read
back, and the statistics are compared with the model. The run also reads
``requests`` in every free ring slot. Each change of the value must fall at a
statistics load of the crossing model, each load must change it while traffic
runs in every core cycle, consecutive loads must be exactly six ring cycles
apart, which shows each transfer completing once and the handshake period
returning, and every value must lie between the counts of the last ten ring
cycles. Two cases end the run. A core reset asserts just before a ring edge at
which the ring still takes the old ``ack``, sees exactly the three ring edges of
the rule and is released in a stop with ``req`` low, so ``snoop_ready`` must
stay low until the clock restarts. A write during a core reset, after ``req``
has risen, must not reach the copy that the core loads at a release within a
stop, and the core must load that copy without the ring clock.

The run was seen to fail on two faults in a scratch copy of the RTL, each of
which every other run passes. With the ring loading its statistics copy on
``req`` alone, without waiting for the synchronized ``ack``, the copy changed two
edges before any load was due at the first streamed reads after start-up, and
the loads that were due then found the copy already taken. With a single-stage
``ack`` synchronizer the same checks failed, and consecutive loads came four
ring cycles apart instead of six.

Every run passes on the RTL under the sign-off command's bench check
(``make test``). The workload measures 2.0 cycles per sampled page and a
largest promotion latency of 14 cycles, against the limits of 2.0 and 20.

Proofs
------

``make formal`` proves the hazards of *Epoch parity and halving* and
*Pipeline* on the bank units alone, each against a page-level shadow of one
symbolic word or set. Each proof is a k-induction of depth 8 on z3 and passes
unbounded. The proofs are described in full in *Formal proofs*.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Proof
     - Property
   * - ``bloom_bank_clear``
     - Clear versus insert. The hit of every page to the symbolic bit equals a
       shadow bit that is cleared at each epoch end and set by every earlier
       page of the same epoch.
   * - ``ct_bank_halving``
     - Halving versus update. A shadow of the symbolic set is updated in page
       order and halved exactly once at each epoch end. The hit, allocation,
       eviction, promotion and dropped-promotion results and the new count of
       every page to the set equal the shadow's.
   * - ``ct_bank_eviction``
     - Eviction. Every word written to the set holds each tag in at most one
       valid way, and an update never replaces the way that the previous
       update allocated while it is still valid.

Cover tasks show that an insert dropped at an epoch end, a forwarded word, and a
hit, an eviction and a promotion after a halving, by the pass and by a page, are
all reachable.

Each proof was seen to fail on seeded bugs: the epoch end not setting the clear
bits, Bloom forwarding removed, the word written by the first page of an epoch
left marked clear, flags halved against
the update threshold, the stale test or the tag compare or the way validity
taken from the SRAM data instead of the forwarded data, and the parity not
toggled in the slot of the epoch end. Dropping the assumption on the halving
threshold also makes the halving proof fail, which shows that the assumption
carries weight.

Assumptions and abstraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The harness drives each unit as ``hpf_core`` does, and these rules are assumed:

* a reset in the first cycle, free afterwards,
* pages and epoch ends on the even phase only,
* no page and no epoch end before the initial pass has ended,
* no epoch end while the halving pass runs (the deferral of the epoch
  control),
* a threshold never 0, with the threshold minus one derived from it,
* a halving threshold that changes only on the edge into an epoch end.

The slot phase and the epoch parity are computed in the harness from the reset
and the epoch ends. The memory model keeps one word exactly, at an address that
starts free and then stays fixed, and returns free data for every other
address.

The proofs leave out the epoch control (limits, deferral, the guard after an
end), the parity and threshold registers of the core, the hashes, the survivor
AND, the promotion collection and FIFO, and every page to another word or set,
whose results are not checked. The bench covers these.

Coverage and mutants
--------------------

The sign-off command's coverage check, run on the bench's twelve runs, finds
every line (509 of 509) and every branch (229 of 229) of the RTL covered,
against a limit of 90% for each.

The mutant check draws 30 random mutants of the RTL and 20 in control logic.
The bench first caught 24 of the 30, two short of the limit of 85%, and all of
the control draw. The six survivors were two in the configuration crossing,
one in the guard of the epoch control, two in the way validity before and after
halving, and one in the halved increment. The runs were then extended (the count walk and the two epoch ends
in consecutive slots of ``epochs``, and the ring clock stopped around a core
reset, a case that now belongs to ``ring_clock_stop``). The bench now catches
30 of 30, and 19 of 20 in
control logic against a limit of 70%. The survivor inverts the phase on which
one bank loads its tag register, which then loads a cycle later from a source
that holds its value for the whole slot, so no port sees a difference. Nothing
stands open in the bench's pending list.

Equivalence
-----------

The equivalence checker proves the netlist written from the placed database
equal to the RTL. The reference is elaborated from the RTL by synthesis.
``scan_en`` is held at 0 and ``scan_out`` is left out, because
the chains exist only in the netlist. Registers are matched freely, not one to
one. The 16 macros are compared at their pins. All 2,198 compare points agree.
CI runs this check on the netlist of every placement.

Floorplan and scan check
------------------------

A script of the project reads the placed DEF and the flow settings and holds
them to the targets of :doc:`spec`, *Floorplan* and *Scan chains*. It fails
on any miss, and CI runs it on every placement and on a settings file that
routes signals on M1 and M9, which it must reject. On the current placement it
passes every item.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Placed design
     - Target
   * - utilization, cells and macros over the core
     - 53.4%
     - 47 to 57%
   * - PLL keep-out: inside the core, placement blockage, M1 to M5
       obstructions, no cells or M1 to M5 shapes in it
     - all met
     - all met
   * - PLL distance from the east and north core edges
     - 5.10 and 5.07 um
     - at most 5.5 um
   * - macro columns and orientations, west to east
     - S1 S2 CT CT CT, MY R0 MY R0 MY
     - the same
   * - Bloom channel, counter-table channel, back-to-back gaps
     - 24.05, 17.03, 1.53 um
     - 24, 17, 1.5 ± 0.1 um
   * - south macro row on the core edge, macros fixed, FIFO in the middle band
     - met
     - met
   * - Bloom channel density, south and north halves
     - 34.2%, 39.8%
     - 25 to 60%
   * - counter-table channel density, south and north halves
     - 34.9%, 41.9%
     - 25 to 60%
   * - channel of the third column, south and north halves
     - 39.3%, 19.7%
     - 12.5 to 60%
   * - spare groups, share of the cells, inputs tied, outputs open
     - 68, 1.94%, all, all
     - at least one, 1 to 2%, all, all
   * - worst distance of a gate and of a flop to a spare group of its kind
     - 19.4 and 19.3 um
     - at most 22 um
   * - pins on their edge and layer, west pins in the middle band, bus bits
       straight and in order, ring and scan pins east of the bus
     - met
     - met
   * - clock pins below the keep-out
     - 0.48 and 1.51 um
     - at most 10 um
   * - scan chains complete, lengths
     - 1,165 × 2, 1,164 × 6
     - within one flop
   * - tree crossings without a lockup latch
     - 0
     - 0
   * - flops off the chains
     - the 4 reset synchronizer flops and 3 first stages, and the spare flops
     - exactly those
   * - routing layers
     - M2 to M7
     - M2 to M7

The figures are those of the placed design of release 1.0, before the clock
tree and hold repair add their buffers. On the routed layout of run
``release-1.0`` the same check reads 55.0% utilization, channel densities of
36.3% and 44.6% (Bloom), 37.9% and 47.4% (first counter-table pair) and 44.9%
and 23.7% (third column), 1.67% spare cells, and no signal wire on M1 or in
the keep-out. The check is seen to fail on settings that route on M1 and M9,
on a layout with one spare group removed, on one with a spare's output wired,
and on one with the memories moved 3 um east. The early sign-off check on the
placed DEF passes its placement, constraint and exception checks, with ideal
clocks and no parasitics.

Routed layout and sign-off
--------------------------

Run ``release-1.0`` rebuilt release 1.0 from a clean checkout and ran the whole
sign-off, which passed every check: gate-level simulation of every bench run on
the synthesized and the final netlist from three random starts and from all
ones, equivalence of the final netlist with the synthesized one and with the
RTL, clock-domain crossings, slack in both modes at SS, TT and FF, clock,
electrical and constraint checks, routing, DRC, LVS, the power grid, the static
drop, the outline goals and the record of ``runs/signoff.csv``. The project's
own checks of the routed layout passed in the same run: scan shift through all
eight chains with ``EN`` held, the four-state simulation from X, the SLVT
share, the clock check at func SS, TT and FF and shift SS and FF (insertion,
skew without derates, ``core_clk_out`` latency, the spread of both trees in
shift and the local skew of timed pairs), the analog-supply drop, and the
floorplan, scan, spare-cell, layer and keep-out check. Each own check fails on
its bad input under ``make own-checks-rejects``, which also runs the
post-route repair on a copy of the layout with 15 ps more hold uncertainty and
requires it to mend every miss with clean routing.

The post-route repair runs in every build. On release 1.0 it found no setup or
hold violation in either mode at SS or FF and passed the database through
unchanged. ``make handoff`` writes the views and checks them: the timing
models against the flat block's timing in both modes at SS, TT and FF, and the
delivered constraints against the final timing within 1 ps. The figures are in
the record of the run, ``runs/release_1_0.rst``.

Run ``release-1.1`` rebuilt the same from a clean checkout of release 1.1, made
the metal-only change and ran the whole sign-off of release 1.1 on it, with the
frozen check against the released DEF, the goals on cells and rerouted nets and
the deliberate fault of release 1.0's crossing, and the own checks on its
layout. Everything passed, and ``make handoff`` checked the views of both
releases alike. The record is *Release 1.1*.

Release 1.1 bench
-----------------

Release 1.1 gives the configuration crossing a reset of its own, so a core
reset or a loss of ``LOCK`` may begin and end anywhere in a stop of
``ring_clk``. Its bench is the bench above with ``eco/model.patch`` and
``eco/bench.patch``, applied with the RTL patch by ``make eco-sources``. The run
list is the same twelve runs, and all of them pass on the patched RTL.

The crossing model follows the pending state, the crossing reset and the ring's
answer of *Configuration crossing* edge by edge, and numbers every
configuration copy and statistics snapshot. A run fails when a copy or a
snapshot is loaded twice, is loaded within the two edges of its synchronizer,
or is dropped unloaded while the core is not pending, and every streamed read
of ``requests`` must equal the count in the snapshot that the model holds in the
ring's copy. The crossing reset and its answer have no reset, so the model
knows them only after a core reset of at least 8 ``ring_clk`` edges and then 3
``core_clk`` edges, which every start-up gives. The environment check of three
``ring_clk`` edges in each core reset is gone, and the bench times the core
reset of a loss of ``LOCK`` from its own copy of ``PLL_CTRL.EN`` and ``LOCK``.

``ring_clock_stop`` holds the new cases, because the sign-off command allows
twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Case
     - Count
     - What it adds
   * - core reset inside the stop, six states, both levels, alone and with a
       ring reset
     - 24
     - ``snoop_ready`` stays low past the initial pass until the clock runs
   * - core reset released within two core cycles of the restart edge
     - 30
     - release on either side of the first rising edge, in each state
   * - loss of lock inside a stop, in states 100, 111, 011 and 000, both
       levels
     - 8
     - the PLL stopped and started again at consecutive ring edges
   * - second core reset in a stop that froze the ring's answer to the first
     - 4
     - the core must not take that answer for the second reset
   * - read and write in the first ring cycle after each reset
     - 114
     - the read against the ring's copy, the write in the first copy

The first configuration load after each release is measured in running
``ring_clk`` edges to the rise of ``req`` and in ``core_clk`` edges from there.
The worst is the tenth ring edge and three core edges, for a second core reset
in a stop, and the bench fails a load that comes later. With ``ring_clk``
running through the reset it is the fourth ring edge.

On the patched RTL the sign-off command's checks give 12 of 12 runs, line
coverage 521 of 521, branch coverage 234 of 234, and mutants 30 of 30 and 19 of
20 in control logic, the survivor being the bank tag-register phase. The runs
take 3.8 s of RTL simulation. ``ring_clock_stop`` fails on the deliberate fault
``tests/faults/crossing_release_1_0.patch``, which puts the crossing of release
1.0 back, and on four of seven scratch faults of the crossing reset. The other
three need metastable synchronizer stages to show. The run is recorded in
*Bench of release 1.1*.

Proofs of the release 1.1 crossing
----------------------------------

``make formal-crossing`` (also part of ``make test``) proves the crossing of
release 1.1 on the patched modules, with both clocks free to run, stop and
restart at either level, the first stage of each synchronizer free to take the
old or the new value of a changing input, and core resets as the reset
synchronizer gives them. Each proof runs the unbounded PDR engine and is armed
after a power-up core reset with three ``ring_clk`` edges and then three
``core_clk`` edges inside it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Proof
     - Property
   * - copy
     - Every statistics load of the ring and every configuration load of the
       core takes a copy that has not changed for two edges of the loading
       clock.
   * - once
     - Every statistics load follows a core load since the previous one, at
       most one core load lies between two statistics loads outside a core
       reset, and the core loads at most once while ``req`` is high.
   * - handshake
     - Outside a crossing reset, ``req``, its synchronizer, ``ack`` and its
       synchronizer change value at most once along the chain.

Each holds in two settings, the specification's (resets of at least 22 core
edges, at least four core edges to a ring edge, no metastable choice) and a
free one (two-edge resets, any clock ratio, metastable choices). The bound
proofs give the first configuration load after a core reset at most ten ring
edges after the later of the release and the restart, reached by a second core
reset before the ring has seen the first end, and 48 ns at the specification's
clocks for a reset of the minimum length (51 ns for a two-edge reset). Release
1.0 fails copy, once and handshake without its three-edge rule, with a torn copy
after a core reset inside a stop, and passes them under the rule, which shows
that the harness is not stricter than the design. Five seeded faults of the
crossing reset are caught. Five further conditions of the RTL can be removed
without any proof failing, because the order of the synchronizers already
gives what they guard, and the record lists them as margins. The record is
*Formal proof of the release 1.1 crossing*.

The independent review of the change wrote a harness of its own with timed
clocks (1 GHz ``core_clk`` that may stop low, ``ring_clk`` phases of at least
2.5 ns), the reset synchronizer, ``LOCK`` and ``PLL_CTRL.EN``. On the final RTL
its torn-copy runs with ``ring_clk`` stops, with short losses of ``LOCK`` and
with no stop pass, and its bound run passes at ten ring edges, also with the core
clock stopped by the PLL, while a bound of eight fails. Its three other runs with
the core clock stopped by the PLL (torn copy and load pairs) had not ended after
20 to 60 minutes and count as not run. Its random power-up run fails when
``ring_clk`` does not run during the first core reset, as the specification
states, and passes when it does.

The four-state simulation from X of a release 1.1 netlist starts the six flops
of the crossing reset that have no reset from four power-up patterns (all 0,
all 1, 010101 and 101010), held on their data pins until the bench releases the
core reset input, because those flops would otherwise stay X for ever. Without
the patterns the check fails, and ``make own-checks-eco11-rejects`` shows it.

Eight-bank derivative
---------------------

The derivative ``hpf_ct8`` of release 2.0 runs the bench of release 1.1 as it
stands, on the copy of the sources that ``make ct8-sources`` writes with the
package at eight banks. The bench and the model take every bank-dependent
figure from the package: the model's tables and its bank, set and tag
functions, the pages that the bench builds for a given bank and set, the two
banks of ``same_set``, the probe page in each bank of the two epoch ends in
consecutive slots, and the count walk over every way of every bank. No run
needed a change at eight banks, so ``tb/`` and the patches are unchanged.

Whether the runs still reach at eight banks what they claim was counted in a
scratch copy of the bench by hierarchical reference into the bank units, at
both bank counts with the same seed.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Run and case
     - 6 banks
     - 8 banks
   * - ``epochs``, count walk: hits of the tracked pages on stale sets, each bank
     - 48 (12 ends × 4 ways)
     - 48
   * - ``epochs``, count walk: hits of the tracked pages on sets the pass halved first
     - 0
     - 0
   * - ``epochs``, epoch ends deferred behind the halving pass
     - 4
     - 4
   * - ``threshold``, first-sighting survivors that halve their stale set
     - 4
     - 4

The margin of the walk is smaller at eight banks, because the pass of the last
bank runs in the slots of seven other banks before its tracked pages come, but
no tracked set was reached by the pass first.

``make test-ct8`` runs the sign-off command's lock, design, bench, coverage and
mutant checks on the derivative's configuration and then ``make formal-ct8``.
The figures below come from it in build folder ``build-ct8tb/rerun`` at commit
07143a5. It took 8 min 9 s on a machine shared with other runs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Limit
     - Release 1.1, 6 banks
     - ``hpf_ct8``, 8 banks
   * - bench runs
     - all pass
     - 12 of 12
     - 12 of 12
   * - ``FIGURE cycles_per_page``
     - at most 2.0
     - 2.0
     - 2.0
   * - ``FIGURE promotion_latency``
     - at most 20
     - 14
     - 14
   * - line coverage
     - 90%
     - 521 of 521
     - 521 of 521
   * - branch coverage
     - 90%
     - 234 of 234
     - 234 of 234
   * - mutants, all modules
     - 26 of 30
     - 30 of 30
     - 30 of 30
   * - mutants, control logic
     - 14 of 20
     - 19 of 20
     - 20 of 20

The draw at eight banks differs from that at six, because it is made over the
instances. It holds seven mutants in ``u_ct_b[6]`` and ``u_ct_b[7]``, which six
banks do not have, all caught, and not the tag-register phase that survives at
six. Three control mutants were proved to change no output and two were set
aside as changing only a RAM's idle pins, and all five were redrawn.

The deliberate fault of the derivative's configuration,
``tests/faults/crossing_release_1_0_ct8.patch``, puts the crossing of release
1.0 back. Its paths count from the sources folder, and the fault's build
command applies it inside the copy of the build folder that ``-D build`` names,
so ``make test-ct8`` runs the fault check in any build folder. The check passes
with ``ring_clock_stop`` failing at its first streamed reads after start-up, as
at six banks.

``make formal-ct8`` proves the counter-table bank on the derivative's copy and
runs the crossing's proofs, bounds and faults on it. The Bloom bank reads no
parameter that the bank count changes. Its proof and cover passed once on the
eight-bank copy (96 s and 4 s) and are not repeated there.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Proof
     - Result
     - Time
   * - ``ct_bank_halving``
     - PASS, with 17-bit tags and the parity in bit 123
     - 71 s
   * - ``ct_bank_eviction``
     - PASS
     - 88 s
   * - ``ct_bank_cover``
     - PASS, every cover reached by step 14
     - 21 s
   * - crossing, copy, once and handshake in both modes, and cover
     - PASS
     - 1 to 20 s
   * - crossing bounds
     - PASS, worst cases found at 10 ring edges, 48 ns and 51 ns
     - 3 to 55 s
   * - crossing faults
     - 18 of 18 tasks fail on the five faults
     -

The counter-table proof is seen to fail on two copies
(``tests/formal_ct8_rejects.sh``). The first keeps the epoch parity in bit 127
of the set word. At six banks that is the parity's own bit, and at eight the
bench passes the copy, 12 of 12 runs, because the bit is read where it is
written. Only the set layout of the proof tells. The base case reaches no set
write within its eight steps, since the initial pass takes 256 cycles, so this
fault shows as a failed induction step on the assertion that the bits above the
parity are zero. The second reads the stale test from bit 127 while the parity
is still written to bit 123. A bounded run of the halving checks from reset to
280 steps (``formal/ct_bank_trace.sby``) fails on it at step 263 with a trace,
where a page that the model counts as a hit is allocated again, and the rejects
script requires that failure and its trace. The bench also fails this copy, in
5 of its 12 runs.

Speed grade 1.1 GHz
-------------------

The grade's design file gives ``ref_clk`` 9.09 ns, so the bench clocks the core
at 909 ps in every run, on the RTL and on both netlists. ``make test-ct8-1100``
runs the sign-off command's lock, design, bench, coverage, mutant and fault
checks on the grade's copy, and compares the copy's RTL with the derivative's.
The two are equal, so the proofs of ``make formal-ct8`` stand for the grade.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0 at 1,000 ps
     - Release 2.1 at 909 ps
   * - bench runs
     - 12 of 12
     - 12 of 12
   * - cycles per sampled page, request to promotion notice
     - 2.0, 14
     - 2.0, 15
   * - lines, branches
     - 521 of 521, 234 of 234
     - 521 of 521, 234 of 234
   * - mutants, all modules and control logic
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - deliberate fault
     - caught by ``ring_clock_stop``
     - caught by ``ring_clock_stop``

The first run at 909 ps failed ``ring_clock_stop``, which plans each core edge
to the picosecond from a period of a tenth of the reference. The PLL model
rounded its half period of 454.5 ps in every cycle, so its edges drifted 1 ps a
cycle from the plan. It now times them from a running sum of half periods,
which leaves the edges of every earlier release where they were, and every run
passes.

Power-recovered derivative
--------------------------

Release 2.2 (``hpf_ct8_lp``) changes only the memory wrappers of release 2.0,
which clock each macro through a gate on its enable. The bench runs unchanged.
``make test-ct8-lp`` runs the sign-off command's lock, design, bench, coverage,
mutant and fault checks on the level's copy, and ``make formal-ct8-lp`` the
proofs of release 2.0 on that copy with the gating proof below.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0
     - Release 2.2
   * - bench runs, on the RTL and both netlists
     - 12 of 12
     - 12 of 12
   * - cycles per sampled page, request to promotion notice
     - 2.0, 14
     - 2.0, 14
   * - lines, branches
     - 521 of 521, 234 of 234
     - 521 of 521, 234 of 234
   * - mutants, all modules and control logic
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - deliberate fault
     - caught by ``ring_clock_stop``
     - caught by ``ring_clock_stop``

The mutant draw follows the design, so the level draws other mutants than
release 2.0. The one survivor holds the ring clock mux's select inverter at 0
(``u_ring_clock_mux.u_select_inv`` pin A), so in test mode the ring tree would
take ``test_clk`` or ``ring_clk``. The bench never runs test mode, so it
cannot see it. ``make test-clock-mux`` (``tests/clock_mux_tb.sv``) runs the top
level with the PLL, ``ring_clk`` and ``test_clk`` at unlike rates and asserts at
14,000 samples that each tree clock is ``test_clk`` in test mode and its
functional clock otherwise. Its two bad inputs, each clock mux's inverter held
as the mutant holds it, fail with 763 and 751 misses of 3,000 test-mode
samples (``make test-clock-mux-rejects``). The sign-off command still counts
the mutant as a survivor, because its bench cannot read the tree clocks.

Memory clock gates
~~~~~~~~~~~~~~~~~~

The gating proof (``formal/memory_gate.sby``) takes both memory wrappers of the
level with the macros' models and the clock gate's latch model, with ``clk``
toggling every step and every other input free. It proves that each gated
clock rises on exactly the rising edges of ``clk`` at which its enable
(``ce``, or ``wen`` and ``ren`` of the FIFO) is high while ``scan_en`` is low,
and on every edge while ``scan_en`` is high. It also proves that the gated
wrapper and release 2.0's ungated one, from the same inputs and memory
contents, return equal read data on every cycle, so a macro with no edge holds
its data as one with an edge and no chip enable does. Its bad input makes each
gate's enable a register of the chip enable, one cycle late, and every task
fails at the first edge with a trace (``tests/formal_memory_gate_rejects.sh``).
The bank proofs of release 2.0 take a clock gate model that passes every edge,
with ``scan_en`` held at 0, since their one step per cycle has no low phase for
the latch. That ``scan_en`` reaches every gate is checked on the routed layout
instead of the RTL: ``make check-gate-scan-enable`` traces each clock gate's SE
pin back through buffers and inverters to the ``scan_en`` port and fails on any
other cell, another port or an odd number of inverters, on the routed layouts
of releases 1.0 to 2.2 (1.2 has 1.1's layout), and it counts the gates that
alone drive a macro clock pin, 18 in release 2.2 and none in the others. Its
bad inputs move one memory gate's SE to the gate's own enable or to the output
of the first inverter below ``scan_en``, and each fails on that gate alone
(``make check-gate-scan-enable-rejects``, ``tests/gate_scan_enable_rejects.sh``).
The check was added after release 2.2's clean run, so ``make signoff`` does not
run it (run ``gate-scan-enable``). The shift-mode timing and the scan shift
check also run on the routed netlist.

Shift-mode constraints
----------------------

``make shift-timing``, one of the own checks of every level, reads the level's
shift constraints exactly as delivered, with nothing freed, on the sign-off
run's layout and parasitics at SS and FF (``scripts/check_shift_timing.tcl``).
It fails on any register or memory clock pin that no ``test_clk`` edge
reaches, and on any endpoint that has neither a clocked arrival nor a
``set_max_delay`` bound. The timer lists an endpoint reached only from a port
under ``set_max_delay`` as unconstrained too, because its arrival has no clock,
so the check counts those apart, with the clock outputs and the spare flops
whose clock pins are tied. ``check-handoff-sdc`` runs the same check on the
hand-off files ``hpf_shift_ss.sdc`` and ``hpf_shift_ff.sdc``.

Its bad inputs (``make shift-timing-rejects``, ``tests/shift_timing_rejects.sh``,
on releases 1.0 and 2.2) hold ``scan_en`` at 1 again, which leaves the SI and D
pins behind every clock gate without a constraint, and leave ``scan_en`` free
without its bound, which leaves every scan-enable pin without one. On release
1.0 the first fails on 2,942 endpoints and the second on 9,377, and on release
2.2 on 2,946 and 10,078 (run ``shift-handoff``). The registers
behind a stopped gate still show a clock arrival at their clock pins in the
timer, so the endpoints are what the first bad input fails on.

Not run
-------

* The bench never exercises ``test_clk`` or the shift mode; the shift mode is
  covered by the scan shift simulation on the final netlist and by sign-off
  timing, and capture patterns are not simulated.
* The DRC deck ran on 87 of the die's 432 windows, as the sign-off command
  chooses them.
* The equivalence checker gives no answer on netlists after the clock tree,
  so its proof covers the placed netlist, and the final netlist is proved
  equal to the synthesized one by the sign-off command alone.
* The post-route repair times the layout in the flow's own extraction, which
  differs from the sign-off command's by a few picoseconds, and it does not run
  at TT.
* The bench cannot show a torn statistics copy, which needs delays, so the rule
  of release 1.0 on core resets during a stopped ring clock is held by an
  environment check of the stimulus, not by its effect. The release 1.1 bench
  checks the timing of every load instead and models no metastability.
* The release 1.1 bench runs on the netlists of release 1.1 only inside the
  whole sign-off (gate-level simulation of every run, 24 of 24 in run
  ``release-1.1``), from random starts, with no delays.
* ``make test-ct8``, ``make test-ct8-1100`` and ``make test-ct8-lp`` run the bench on the RTL only.
  The netlists are simulated in each level's whole sign-off.
* The bounded run of the counter-table bank is made only on its bad input. On
  the correct copy a run that finds nothing takes minutes a step past the
  initial pass, and the unbounded proof already covers it.
