Timisoara-HPF design review
===========================

The plan was reviewed before design work began, by working concrete cases
through it and recomputing its budgets. The exact design was then read again
against the plan, and its first two changes of the architecture were reviewed
the same way. Two later changes, made while the RTL was built, are recorded in
the last table with the case that forced each.

Each row gives the failing case, its severity, the fix or the reason for none,
and the test that covers it, with its state. The bench runs are those of the
top-level testbench and the proofs those of ``make formal``, both described in
:doc:`verification`. "Passed" means passed on the current RTL. The layout runs
are cited by their names in the run table, and ``release`` is the whole
sign-off from a clean checkout of the frozen design.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OP-1
     - N = 2, a request every cycle, random pages. A 2\ :sup:`20`-cycle epoch
       samples about 524,000 pages. The bank fill passes 63% at cycle 32,768,
       and by cycle 82,000 half of all first sightings pass as survivors and
       take ways.
     - high
     - An epoch also ends after a programmable number of inserts. The clearing
       and halving no longer stall the pipeline (see AC-1 and AC-3 for their
       final form).
     - bench runs ``epochs`` and ``workload`` (throughput across two epoch
       ends), passed. Proofs ``bloom_bank_clear`` and ``ct_bank_halving``,
       passed.
   * - OP-2
     - N = 2. A page at position 1 of its window enters the queue on an issue
       edge, and the next page (position 0) on the edge after. It issues one
       slot late, and its promotion leaves at edge 15, not 14.
     - low
     - Latency stated as 13 to 15 cycles, with five spare cycles against the
       limit of 20.
     - bench run ``workload`` (``promotion_latency`` figure, 14) and the
       latency check of every run with traffic, passed.
   * - OP-3
     - The ring writes ``CTRL`` in one slot and ``THRESHOLD`` in the next. A
       handshake takes five to seven ring slots and the ring cannot stall, so
       the second write either changes data that must stay stable or is never
       sent.
     - medium
     - Each handshake carries a copy of all configuration taken at its start,
       and handshakes run without pause. Write-to-use bound in the
       specification.
     - bench run ``ring_regs`` (five writes in consecutive slots under
       traffic), passed.
   * - LM-1
     - A core reset just before edge k clears the bus station valid bits at
       edges k to k + 2, and four beats are lost. A loss of PLL lock does the
       same. ``snoop_ready`` is still high in the cycle the reset asserts.
     - high
     - The stations are on no reset of the block, and their valid bits flush
       from ``rbus_in_valid``. ``snoop_ready`` is gated by the domain reset.
     - bench run ``core_reset`` (a beat every cycle, resets at the minimum
       length and shorter), passed.
   * - LM-2
     - Threshold 64, ``promo_ready`` low. The 34th page to cross goes from 63
       to 64 with no room, is dropped and written back as 64, and never crosses
       again while it stays hot.
     - high
     - Dropped promotions are retried, and room is decided from a registered
       count that includes promotions in flight. The retry was first a rewrite
       to the threshold minus one (see AC-2 for its final form).
     - bench run ``fifo_full``, passed.
   * - LM-3
     - The same saturation as OP-1, reached at any small N.
     - medium
     - As OP-1.
     - As OP-1, and bench run ``sampler`` (N from 2 to 1024), passed.
   * - LM-4
     - ``EN`` came from a ring register flop on a scan chain, so the PLL saw
       random enable pulses during shift.
     - low
     - ``EN`` is ``PLL_CTRL.EN`` OR ``test_mode`` in one gate.
     - scan shift simulation on the final netlist, which asserts that ``EN``
       stays high through every shift, passed in run ``release`` (``EN``
       never left 1 in 1,261 shift cycles).
   * - LM-5
     - The reset synchronizers assert asynchronously, and ASAP7 has no scan
       flop with an asynchronous reset.
     - low
     - Every synchronizer flop that cannot be scanned is left off the chains
       and listed in the specification.
     - chain items of the floorplan check on the placed design (four reset
       synchronizer flops and three first stages off the chains, no other flop
       off a chain), passed.
   * - BU-1
     - A 14 um Bloom channel held about 1,430 um² of hash and bank logic and
       about 3,000 hold buffers, near 70% before timing repair and 76 to 87%
       after, while the north band held almost nothing.
     - high
     - Bloom channel 24 um and counter-table channels 17 um, taken from the
       east region.
     - channel widths and densities of the floorplan check, passed on the
       placed design and again on the routed layout of run ``release``.
   * - BU-2
     - From ``u_pll/CLKOUT`` to the far Bloom bank units is about 340 um. Mux,
       trunk, one distribution level, gate and leaf come to about 350 ps at SS
       in RVT, 368 ps derated, against the 350 ps target.
     - medium
     - LVT flops and clock cells (about 297 ps), trunk RC on its layers, clock
       gates last, and a per-stage budget in the specification.
     - clock script on the routed layout, insertion and skew over all sinks:
       305.8 ps and 39.3 ps at SS, 190.1 ps and 27.2 ps at FF, passed in run
       ``release``.
   * - BU-3
     - At FF an SRAM input needs 63 ps of hold against 38 ps of clock to
       output. Clocking the macros 25 ps early at FF makes them about 48 ps
       early at SS, most of the 80 ps skew. The hold buffers were missing from
       the cell estimate.
     - medium
     - No clock offset. Hold is met with buffers, and the estimate counts five
       hold buffers on every SRAM input and 1,300 port buffers.
     - hold at FF in sign-off, +6.7 ps in run ``release``, passed. Cell
       counts at each stage are in the run table (48,524 placed and
       routed).
   * - BU-4
     - Two bumps on a 40 um grid cannot both sit over the 30 × 24 um PLL, and
       the technology LEF gives M8 and M9 no resistance, so a drop computed by
       the flow reads zero.
     - low
     - The analog bumps take neighbouring sites, one over the PLL. The core
       mesh is cut along the analog straps, and the drop is read from the
       sign-off run's own analysis.
     - analog-supply IR report, held to 2%: 0.073% on ``VDDA`` and 0.855% on
       ``VSSA`` in run ``release``, passed.
   * - BU-5
     - The port budgets subtracted setup where clock to output applies, and
       left out the data derate.
     - low
     - Budgets recomputed with 98 ps of derated clock to output (about 420 ps
       inside at the bus output, 370 ps at the promotion output).
     - sign-off slack with every port budget applied, +93.3 ps at SS in run
       ``release``, passed.

Findings on a later reading of the plan
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RS-1
     - ``core_rst_n`` falls 200 ps before a ``core_clk`` edge. The synchronizer
       output, and ``snoop_ready`` with it, falls at once, and the neighbour
       samples ready high or changing and counts a request that the filter
       discards. The same untimed edge reaches every synchronous reset, so
       ``promo_valid`` can miss it while bits of ``promo_page`` take it. A ring
       reset can corrupt a passing flit the same way.
     - high
     - Two plain flops follow each synchronizer. Their output alone drives the
       synchronous resets and gates the ready and valid outputs, so an
       assertion acts only at a clock edge. The minimum reset lengths include
       these cycles.
     - bench runs ``core_reset``, ``ring_reset`` and ``resets_together``: one
       core reset asserts 200 ps before an edge, and every change of a
       core-domain or ring output must fall on its clock edge. With the
       synchronizer output used directly, as first planned, five runs fail;
       with the fix they pass.
   * - RS-2
     - The threshold is lowered from 64 to 32 while pages sit at 40. A crossing
       needs the old count below the threshold, so these pages never pass it
       again. A promotion dropped and parked at 63 loses its retry once the
       threshold changes.
     - medium
     - The promoted flag rule (see AC-2).
     - bench run ``threshold``, passed.
   * - RS-3
     - The bus port budgets assume a controller clock arrival that nothing
       specifies. The block's port registers switch up to 350 ps after
       ``u_pll/CLKOUT``, while the controller's clock leaves at up to 150 ps
       and then passes its own tree, so up to a few hundred picoseconds of the
       400 and 450 ps budgets are unaccounted for.
     - medium
     - The clock arrival at the port registers is specified relative to
       ``core_clk_out``, the ports are constrained with their budgets counted
       from the mean arrival at the port registers, and the integration notes
       require the controller's port registers to be clocked within 30 ps of
       that instant.
     - sign-off slack on the routed layout with the port budgets counted
       from the mean arrival at the port registers (port-register skew
       19.9 ps), passed in run ``release``; the requirement on the
       controller's tree stands in the integration notes and is for the chip
       to meet.

Changes of the architecture
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - Case that the design failed
     - Severity
     - Change
     - Covered by
   * - AC-1
     - The plan cleared the Bloom banks by a sweep in free write slots and
       halved the counter table by a sweep in free read slots. A page of the
       new epoch that reads a Bloom word ahead of the sweep sees the old
       epoch's bits, so a page seen once before the epoch end and once after
       passes as a survivor. A counter-table set updated ahead of the sweep is
       then halved with the new epoch's increments in it. The result depends on
       the sweep position, so no reference model can predict survivors or
       counts.
     - high
     - Per-word clear bits, all set at the epoch end, make both Bloom stages
       empty at once, exactly between two pages, with no sweep. Stale sets are
       halved lazily: a page halves a stale set before using it, and the
       halving pass takes the rest in free read slots through the same
       forwarding. The stale marks were first per-set flops (see AC-3 for their
       final form).
     - proofs ``bloom_bank_clear`` and ``ct_bank_halving``, bench runs
       ``epochs``, ``same_word`` and ``same_set``, passed.
   * - AC-2
     - Threshold 64, FIFO full. A page goes from 63 to 64, is dropped and
       parked at 63. The threshold is then lowered to 40, and the next hit
       takes the page from 63 to 64 without crossing, so it is never reported.
       The parked count also hides the page's real count from halving and
       statistics.
     - medium
     - A promoted flag per way replaces the rewrite. A page is pushed when its
       count is at or above the threshold with the flag clear, and the flag is
       cleared below the threshold. The flag takes the valid bit's place, and a
       way is valid when its count is nonzero, so a way still fits in 31 bits
       at 18-bit tags.
     - bench runs ``threshold`` and ``fifo_full``, proof
       ``ct_bank_eviction``, passed.
   * - AC-3
     - The 256 stale flops of each counter-table bank, with their read
       multiplexer and write decoder, cost about 1,600 cells a bank. With them
       and the Bloom clear flops the estimate stood near 64,000 cells at 8
       banks against the planned 48,000, and the stale lookup sat on the
       compute path. A parity mark that
       replaces them has its own hazard: a set that the halving pass misses in
       one epoch is halved once too few, and after a second epoch end its
       parity matches again, so its counts pass as current.
     - high
     - Each set word holds an epoch parity bit, and a set is stale when it
       differs from the core's parity. The halving pass visits every set once
       per epoch, and an epoch end waits for the pass (deferral). The
       forwarding select, tag compare and way validity move into the read-data
       stage.
     - proof ``ct_bank_halving`` (the shadow set is halved once per epoch
       end, with the parity computed by the harness, and an induction
       invariant holds every stale set ahead of the pointer), bench run
       ``epochs`` (insert limit below a pass, two epoch ends in consecutive
       slots, counts walked through twelve halvings in every way of every
       bank), passed.
   * - AC-4
     - One threshold register fanned out to every counter-table bank across
       the macro field and missed placement timing by 61 ps. Separately, the
       halving pass runs after the epoch end, so comparing halved counts
       against the live threshold let a write during the pass decide some
       pages' flags by the old value and others by the new one.
     - medium
     - Each bank keeps its own copy of the update threshold, one cycle later,
       and its own halving threshold, taken one cycle before the bank sees the
       epoch end and held until the next end.
     - bench run ``threshold`` (threshold lowered while sets are stale, stale
       hits by first-sighting survivors), passed. The proof
       ``ct_bank_halving`` assumes the halving threshold changes only at the
       epoch end.

Findings on the routed block
----------------------------

The signed-off block of run ``release`` was read again for what a production
block still lacked and for what its records did not show. Each finding has its
run or test, named in the run table. ``release-1.0`` is the whole sign-off of
release 1.0 from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The flow had no stage after detailed routing. A residual setup or hold
       miss, such as the -0.2 ps of hold at FF that the sign-off command read
       on a layout after the PLL views changed, needed another full place and
       route.
     - medium
     - A post-route repair stage times the routed database in both modes at
       SS and FF with per-corner parasitics, repairs setup and hold, and
       routes again only the nets whose pins changed. It runs in every build
       and leaves a clean database unchanged, byte for byte.
     - run ``eco_hold_case`` (23 ps of hold uncertainty: 1,373 misses mended,
       router clean, the repaired copy left unchanged on a second pass), run
       ``eco_f8140db`` (the real miss mended), passed; every build since logs
       the stage.
   * - R2-2
     - The layout had no spare cells, so a logic fix after tape-out needed new
       base layers.
     - medium
     - 68 spare groups of 12 cells (NAND2, NOR2, INV, BUF, AOI22, AO22, AO21,
       a scan flop and a tie cell) in every floorplan region, 1.67% of the
       cells, inputs tied, outputs open, off the clock trees and the scan
       chains. Every logic cell lies within 22 um of a group of its kind.
     - floorplan check (spare items, seen to fail with one group removed and
       with one spare wired), run ``spare_cells``, passed; the metal-only
       change of run ``eco_metal_trial`` used them.
   * - R2-3
     - The specification did not say whether ``ring_clk`` may stop while
       ``core_clk`` runs, yet the bench stopped it around a core reset. A
       probe of the RTL found that a core reset that begins and ends within a
       stop, in the phase after the ring has seen the acknowledge, lets the
       ring load a statistics copy without synchronization and can leave two
       handshakes in flight.
     - medium
     - The RTL stays as frozen. The specification allows the stop at either
       level in any phase of both handshakes, and requires at least three
       ``ring_clk`` edges inside every core reset, a loss of ``LOCK``
       included. After a broken rule only a core reset with the ring clock
       running clears the second handshake, because the ring side of the
       crossing has no reset, so a ring reset does not. This is a limit of
       the design, and the integration notes put it on the chip's clock
       control.
     - bench run ``ring_clock_stop`` (48 stops: six ring-side states, both
       levels, alone, with a ring reset, a core reset that keeps the rule,
       and both), with an environment check that fails on a broken rule,
       passed; the unsafe case is recorded, not tested as legal.
   * - R2-4
     - The floorplan check measured the Bloom channel and the first
       counter-table channel, but not the channel of the third column.
     - low
     - It is measured like the others, width and density in each macro row.
       It has a pair channel's width for half the bank units, so its floor is
       12.5%. Its north half reads about 24% routed, so part of its width is
       more than its logic needs; the outline is fixed and the room is left to
       spare cells and hold buffers.
     - floorplan check (seen to fail with the columns moved 3 um east), passed
       on the routed layout of run ``release-1.0``.
   * - R2-5
     - The clock check read the skew as the spread of derated late arrivals at
       one corner, which is not the figure the 80 ps target means.
     - low
     - The specification defines the skew as the spread of arrivals over all
       sinks of the core tree, SRAM clock pins included, at each corner
       without derates. The check reports it at SS, TT and FF, the spread of
       both trees in shift beside it, and the worst local skew of timed
       launch and capture pairs.
     - clock check at func SS, TT and FF and shift SS and FF (seen to fail on
       an SRAM branch clocked 75 ps early), run ``clock_skew`` and run
       ``release-1.0``, passed.
   * - R2-6
     - The hand-off had no timing model of the block. The layout tool's model
       writer relates ports only to clock inputs, and ``core_clk`` starts
       inside the block, so 1,193 of 1,310 ports had no arc.
     - high
     - Models at SS, TT and FF are written from the block's own timing
       sessions, one a corner, with the ``core_clk`` ports related to
       ``core_clk_out``, the ring ports to ``ring_clk`` and the scan ports to
       ``test_clk`` in shift. 1,292 ports are timed.
     - model check (a wrapper times one instance from the model and compares
       every port's slack with the flat block's, seen to fail with one arc
       dropped and with one arc shifted by 40 ps), run ``block_models`` and
       run ``release-1.0``, passed.
   * - R2-7
     - The delivered constraints sourced a script of the sign-off
       installation, so they could not be read outside this machine.
     - medium
     - Each mode's constraints are written by the timer from the final timing
       session with every value resolved, one file a mode and corner, because
       the reference register of the port budgets differs by corner.
     - hand-off constraints check (a fresh session on the hand-off netlist,
       SPEF and SDC equals the final timing within 1 ps in both modes at SS,
       TT and FF, seen to fail with one input delay changed), run
       ``handoff_constraints`` and run ``release-1.0``, passed.
   * - R2-8
     - The PLL's timing views gave ``CLKOUT`` and ``LOCK`` no drive, so the
       first clock stage saw an ideal edge at every corner, and ``REFCLK`` had
       no period or pulse-width limits.
     - medium
     - The views drive ``CLKOUT`` as a BUFx4 and ``LOCK`` as a BUFx2 of the
       kit at each corner, ``REFCLK`` has a 9.9 ns minimum period and 4.0 ns
       pulse widths, and the integration notes state the jitter and duty
       cycle that the uncertainties hold. The lock bound now starts at
       ``ref_clk`` and passes ``u_pll/LOCK``.
     - run ``release-1.0`` (insertion within 350 ps at every corner, every
       timing and constraint check), passed.
   * - R2-9
     - The views held ``hpf_ss.spef`` and ``hpf_ff.spef``, which were one
       extraction under two names.
     - low
     - One ``hpf.spef`` is delivered, named for the kit's single RC set, and
       the integration notes say so.
     - views check and hand-off constraints check, run ``release-1.0``,
       passed.
   * - R2-10
     - No procedure existed for a change of logic after tape-out.
     - medium
     - A scripted metal-only change (``make eco-metal``) finds the changed
       logic against the released netlist, maps it onto the nearest spare
       cells of the right kind, routes only the changed nets on V1 and M2 to
       M7, and times both modes. Cells, M1 wires and V7 to M9 stay frozen. M1
       gains only the pads of new V1 vias, because every spare pin is on M1.
     - run ``eco_metal_trial`` (``requests`` counted only while sampling is
       enabled, in a copy of the RTL: two spare gates within 9 um, seven nets
       routed again, router clean, timing met in both modes, the patched
       placed netlist proved equal to the changed RTL, and the sign-off
       command's frozen check finding no cell added, removed, resized or
       moved and V7 to M9 unchanged; seen to fail with one cell moved),
       passed. The equivalence checker gives no answer on any netlist after
       the clock tree, so the proof runs on the placed netlist with the same
       connections, and the final netlist rests on the sign-off command's
       equivalence check.

Review of the crossing reset of release 1.1
-------------------------------------------

Release 1.1 changes the protocol of the configuration crossing, so the change
was reviewed as the plan was. The first version of the RTL change (five new
flops, a crossing reset that every core reset set and that ended on the ring's
synchronized echo) was proved formally and, in parallel, reviewed by working the
cases through against the requirements and the changed sections of the
specification, on the RTL alone. The review worked every phase of both
handshakes, each reset (``core_rst_n``, a loss of ``LOCK``, ``PLL_CTRL.EN``
cleared and set, a ring reset and both resets in any order), both levels of a
stopped ``ring_clk``, a reset during the restart edge, a second reset before the
ring had seen the first, power-up and scan shift, with a timed harness of its
own (1 GHz ``core_clk`` that may stop, ``ring_clk`` phases of at least 2.5 ns
with free stops, metastable first stages) and a replay in the simulator. The
final version was proved again, the first review's harness was run again on
it, and a second review, by a reviewer who had no part in the change or in the
first review, worked the same cases through on the final RTL with a timed
simulation of 1,240 random runs (delays of up to 150 ps on the crossing signals,
so that first stages take either value) and a bounded proof. It found no
functional fault. The rows give each finding, its failing case and its state on
the final RTL, R3-1 to R3-8 from the first review and the proofs, R3-9 onwards
from the second review.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The core ended its crossing reset on an echo left high by an earlier
       one. Reset A ends, the ring samples its end in the first stage of
       ``u_reset_sync`` and ``ring_clk`` stops. Reset B begins and ends inside
       the stop, and the core, whose synchronized echo still shows A, ends B at
       once. After the restart the ring raises ``req`` and sees B at the same
       edge, the core loads that ``req`` and raises ``ack``, the ring withdraws
       it and takes that ``ack`` for its next ``req``. From then on a
       statistics load came 2.7 ns after a snapshot change, with no ring edge
       between, and a handshake started every 10 ns. Found by the proof and,
       independently, by the review (same sequence, also from a 1 to 3 ns loss
       of ``LOCK`` with no stop, and from random power-up contents).
     - high
     - The crossing reset became a four-phase handshake of its own with no
       reset: a pending state that each core reset sets holds ``ack`` low and
       blocks loads; ``crossing_reset_q`` rises only once the ring's answer is
       low and falls, ending the pending state, only on its own answer with
       ``req`` low; the ring answers one edge after ``req`` is low. Two tried
       ways of giving the loop a known start by a reset (the ring reset
       clearing the first stage, or clearing the answer) failed the proof,
       because a forced value can stand for an answer that is still in
       flight. The four-state check gets power-up values for these flops
       instead.
     - proofs ``crossing`` (six tasks, free clocks, stops, metastability,
       two-edge resets) and the review's harness on the final RTL, run
       ``eco_1_1_formal``; bench ``ring_clock_stop`` (second reset before the
       ring has seen the first), run ``eco_1_1_bench``; passed.
   * - R3-2
     - The table of transfers in flight was wrong at one edge: when the ring
       sees ``ack`` and the crossing reset at the same edge, the transfer is
       withdrawn, not completed, and with ``req`` low ``req`` can rise at the
       edge that first sees the crossing reset and be withdrawn one edge
       later. "A core reset never moves ack" was false, since ``ack`` falls at
       the asserting edge.
     - low
     - The specification states the outcome by the ring's state just before
       the edge that first sees the crossing reset, in four rows, and says
       that ``ack`` cannot rise again before the ring has answered.
     - cover task of ``crossing`` (a reset wholly inside a stop with ``req``
       and the synchronized ``ack`` high, and its completion), passed.
   * - R3-3
     - The first load after a core reset needs ``ring_clk`` edges after the
       release, where release 1.0 loaded at the first working edge, and the
       integration notes still spoke of edges during the reset.
     - medium
     - The specification (*Both resets*) and the integration notes say so,
       with the bound in edges: four ``core_clk`` edges after the tenth
       running ``ring_clk`` edge from the later of the release and the
       restart (R3-10). The tenth edge is reached only by a second reset
       before the ring has seen the first end.
     - proof ``crossing-bound`` (10 ring edges proved and reached; 48 ns at
       the specification's clocks for a reset of the minimum length, 51 ns
       for a two-edge reset), bench ``ring_clock_stop`` (worst seen: tenth
       edge and three core edges), passed.
   * - R3-4
     - Capture patterns of release 1.0 do not stay valid. About 880 flops on
       the chains (``ack_q``, ``loaded_q``, ``cfg_q``, ``snapshot_q``,
       ``req_q``, ``cfg_copy_q``, ``stats_q``) capture values that depend on
       the seven new flops, which are off the chains.
     - medium
     - The specification and the integration notes say that the chains and
       shift patterns stay valid and that capture patterns must be generated
       again for release 1.1, or those bits masked.
     - not covered by a test: the project generates no capture patterns.
   * - R3-5
     - Power-up needed a condition that the documents did not state: the
       crossing's flops without a reset start at random, and with
       ``ring_clk`` starting near the first release the first transfer could
       misbehave.
     - medium
     - The specification states it: the first core reset must contain at
       least three ``ring_clk`` edges and then three ``core_clk`` edges, which
       every power-up with a reset of the minimum length and both clocks
       running gives.
     - proofs armed by exactly that reset, and the review's random power-up
       run with ``ring_clk`` running, passed; its run with ``ring_clk`` free
       from power-up fails, as stated.
   * - R3-6
     - The specification refused a metal-only change that needs a register,
       yet the change needs seven, and the only spare flop is an SDFHx1 (a
       scan flop with a mux in front of D, QN only, one a group). The two
       stages of each new synchronizer therefore stand in different groups,
       and the ring's first stage landed 35.6 um from its pins in the middle
       band.
     - medium
     - The metal-only procedure takes registers on spare flops joined to a
       leaf of their own tree, off the chains, with hold pads, and the
       specification describes it. The scan mux and the distance between
       stages shorten the settling time of the two new synchronizers against
       a plain pair. This is listed as a weakness of release 1.1. No failure
       rate was computed.
     - run ``eco_1_1_layout`` (setup and hold met in both modes at SS, TT
       and FF, the clock check unchanged), passed; failure rate not computed.
   * - R3-7
     - A ``PLL_CTRL.EN`` restart lets the core load its configuration copy at
       its first edge, before its reset asserts, at the moment the ring may
       change that copy. The torn copy is in use for two edges and is then
       reset.
     - low
     - None. The core discards what it does in those two edges, as the
       specification says of the first edge after a PLL restart.
     - the first review's harness on the first version (found); on the final
       RTL the same run was stopped unfinished after 20 minutes and counts as not
       run. The second review saw no tear around a PLL restart.
   * - R3-8
     - The proof found five conditions of the RTL whose removal no property
       catches: the ring's wait for ``req`` low before it answers, the
       pending state's end without ``req_sync`` low or without
       ``crossing_reset_q``, both waits together, and ``load_stats`` without
       the synchronized crossing reset. The order of the two synchronizers
       already gives what they guard.
     - low
     - None. They are margins, and two of them lengthen the worst restart.
       The bench does not tell three of them apart from the RTL either.
     - proof ``crossing-faults`` (five faults caught, these five listed as not
       caught), run ``eco_1_1_formal``.
   * - R3-9
     - ``ack`` was said to fall at the asserting edge of a core reset. Like
       every flop with a reset, ``ack_q`` and the pending state change at the
       edge after it, and a load at the asserting edge itself raises ``ack``
       for one core cycle.
     - low
     - The specification says the edge after the asserting edge, for both
       releases. The outcomes of the table do not change.
     - the second review's simulation (a load at the asserting edge),
       consistent.
   * - R3-10
     - The bound of three ``core_clk`` edges after the tenth ring edge was one
       edge short: when ``req`` rises inside the capture window of the first
       core edge, the load comes at the fourth (208 times in the review's
       runs, never later). The project's bench models no delay and cannot
       show it.
     - low
     - The bound is four ``core_clk`` edges after the tenth running
       ``ring_clk`` edge.
     - the second review's simulation and bounded proof, and proof
       ``crossing-bound`` for the ring edges, consistent.
   * - R3-11
     - The ring was said to see a crossing reset at the second or third edge
       after a restart. It can be the first, when it was captured before the
       stop, or the fifth and later, when the stop began before the ring had
       seen the previous crossing reset end (of 29,988 resets inside a stop,
       1,501 at the first edge, 20,361 at the second, 2,022 at the third and
       6,103 at the fourth to the tenth). With the clock running, a reset
       shorter than the minimum, such as a brief loss of ``LOCK``, takes
       ``req`` to the seventh edge.
     - low
     - The specification gives the range and keeps the bound of ten ring
       edges, which held in every run. The interface notes tie the end of
       sampling off to the first configuration load after the crossing
       reset.
     - the second review's simulation, consistent.
   * - R3-12
     - After a scan test the seven new flops hold what shift left in them, so
       the first core reset after it must meet the power-up condition. A
       power-up that misses the condition leaves repeated or early statistics
       loads until a later crossing reset completes.
     - low
     - The specification states both.
     - the second review's runs (1,240 power-ups that meet the condition
       without a fault, those that miss it faulty until the next completed
       crossing reset), consistent.
   * - R3-13
     - The release 1.1 bench trusts its model of the crossing only after a
       first core reset of eight ``ring_clk`` edges and three ``core_clk``
       edges, where the specification states three and three, so the bench
       does not test the specification's figure.
     - low
     - None in the bench. The proofs arm at the specification's figure, and
       the second review's runs support it.
     - proofs ``crossing``, passed.
   * - R3-14
     - The integration notes still described release 1.0 (the rule of three
       edges as a requirement, the load needing edges during the core reset).
     - medium
     - The integration notes have a section for release 1.1 and state the
       rule as that of release 1.0 only.
     - read again against the specification, consistent.

Findings on the hand-off of release 1.1
---------------------------------------

The hand-off of release 1.1 was read again as the chip's integration reads it.
Three points could not be accepted as they stood, and release 1.2 mends each at
its cause without changing the layout. ``release-1.2-record`` is the first
whole sign-off of release 1.2 on the main build, ``handoff-1.2`` its views and
their checks, and ``release-1.2`` the sign-off of every release from a clean
checkout.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - In scan shift ``scan_in`` and ``scan_out`` were bounded only by 1 ns
       with clock latency ignored, and the chip was asked to bound them the
       same way. No hold was timed at the first flop of a chain or at the
       chip's element that takes ``scan_out``, where chip-level scan usually
       fails.
     - high
     - The specification states the scan interface: the chip launches
       ``scan_in`` and takes ``scan_out`` on the falling edge of ``test_clk``,
       with 2.0 ns windows either side of it. The shift constraints of release
       1.2 give both ports input and output delays against ``test_clk``,
       maximum and minimum, counted from the mean clock arrival.
     - ``release-1.2-record``: constraints check 24 of 24, slack in shift at
       SS, TT and FF; worst scan port hold 2,965.2 ps at SS (run record *Scan
       ports timed against test_clk*).
   * - R4-2
     - The reset inputs keep their 1 ns bounds without a hold or removal
       check, and nothing said why that is safe.
     - low
     - The specification shows that each reset only clears the first two flops
       of its synchronizer, so the release can fall anywhere in the cycle and
       moves by one edge at most. The integration notes tell the chip to time
       no hold or removal window on them.
     - read again against *Reset synchronizer* and *Assertion and release*,
       consistent.
   * - R4-3
     - The timing models lumped each input net at its pin and measured the arcs
       from an ideal edge there. With the board's driver a chip read hold up to
       12.4 ps optimistic at SS on the ``rbus_in`` nets, and the model check's
       tolerance (3 ps and 0.6 ps per fF) passed it.
     - high
     - Each table is moved onto the routed timing at the board's driver and
       load, and the scan ports carry setup, hold and early and late
       clock-to-output arcs with the tree's insertion. The check fails an arc
       more than 1 ps optimistic or 2 ps pessimistic, and fails on a hold arc
       made 2 ps optimistic.
     - ``handoff-1.2``: both modes at SS, TT and FF within +0.01 ps and -0.05 ps;
       ``make own-checks-rel12-rejects`` (run record *Block timing models of
       release 1.2*).
   * - R4-4
     - No synchronizer had a failure rate, and the two of release 1.1 are spare
       scan flops with their stages in different groups.
     - medium
     - Settling times measured on the final layout at SS, τ and T\ :sub:`w` of
       each first-stage cell simulated with the kit's transistor netlists, and
       the block's rate held to 0.01 FIT by ``make mtbf``.
     - ``mtbf-1.2``: 4.1e-6 FIT for the block, led by the release of the core
       reset; the two spare-flop synchronizers at 9.5e-14 FIT and below
       (run record *Synchronizer failure rates of release 1.1*).
   * - R4-5
     - A constraints and views release still needs its own sign-off of the
       layout, and the frozen check refuses a start equal to the final layout.
     - low
     - Release 1.2 signs off the layout of release 1.1 under its own shift
       constraints, frozen against release 1.0 as release 1.1 is, with exactly
       the 44 nets that release 1.1 routed again.
     - ``release-1.2-record`` and ``release-1.2``: SIGNOFF PASS, frozen 8 of 8,
       goals 12 of 12.
   * - R4-6
     - The models are exact at the board's driver and load only. With another
       driver on the long ``rbus_in`` nets they read hold up to 3.9 ps
       optimistic (BUFx2) or setup up to 4.7 ps optimistic (BUFx12) at SS.
     - low
     - The integration notes state the limit and ask a chip that drives these
       ports otherwise to time their nets flat with ``hpf.spef``.
     - the run record *Block timing models of release 1.2*, three drivers at
       SS by hand; not part of the check.

Findings on the plan of the eight-bank derivative
-------------------------------------------------

The plan of the derivative ``hpf_ct8`` was reviewed before its layout was
built, by placing its floorplan on the new outline and working the size,
spares and crossings through it. Each case below was a fault of that plan.
``ct8-trial`` is the derivative's trial placement and global route,
``ct8-record`` its first whole sign-off with the own checks on the main build,
and ``release-2.0`` the sign-off of every release from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D-1
     - On the outline of about 182 × 255 um the fourth counter-table column
       stands under the PLL, whose keep-out reaches 34.1 um down from the core's
       north edge. With release 1.x's north band of 33.3 um, ``u_ct_b[7]``
       enters it by about 0.8 um, and the clock mux's place below the keep-out
       is on the macro.
     - high
     - The north band is sized from the keep-out: the tallest column ends
       1.0 um below it and the middle band takes the rest of the height. The
       floorplan check measures each macro's clearance to the keep-out and
       fails on zero.
     - ``make check-floorplan-ct8-rejects``: a north row on the keep-out's
       edge and one at release 1.x's north band both fail;
       ``ct8-trial`` and ``ct8-record``: clearance 1.56 um placed and routed,
       no cell or M1 to M5 shape in the keep-out, sign-off macros and
       placement checks pass.
   * - D-2
     - The crossing reset is only a patch. Built from ``rtl/`` the derivative
       would have release 1.0's function, and built from the patched copy its
       seven crossing-reset flops become ordinary flops that the chain check
       could reject off the chains or that could put scan muxes on
       synchronizer first stages.
     - high
     - The derivative builds from the patched copy of release 1.1 with the
       package at eight banks. The first stages of its two new synchronizers
       stay off the chains like every other first stage, and the chain check
       finds the synchronizers in the layout instead of counting those of one
       release.
     - ``make test-ct8``: the bench of release 1.1 at eight banks and
       ``formal-ct8`` (the crossing proofs, bounds and faults on the
       derivative's copy); the floorplan check with five first stages and four
       reset-synchronizer flops off the chains, listed; the bench fault that
       puts release 1.0's crossing back fails the bench (``ct8-release-bars``);
       DEFs of releases 1.0 and 1.1 unchanged in ``release-2.0``.
   * - D-3
     - The specification's tiling gives 78 groups on the new outline. At 12
       cells a group they take 2.03% of the placed cells, over the spare
       check's 2%.
     - medium
     - The derivative's groups leave out the second NOR2 (11 cells, a cell of
       every kind kept). The check also holds the reach from every logic cell,
       flops included, to a free spare of each kind.
     - ``ct8-trial``: 1.87% placed, free-spare reach 20.0 um at worst;
       ``ct8-record``: 1.60% routed, 19.9 um; a group without its AOI22 fails
       in ``make check-floorplan-ct8-rejects``.
   * - D-4
     - In release 1.x the statistics and crossings spilled into the south half
       of the lone third channel (39% placed against 20% north). In the
       derivative that channel holds four bank units and the east region is
       about 8% smaller, so its south half would reach about 55% placed and
       60% routed.
     - medium
     - The floorplan check reads the east region's density south and north of
       the middle band, held to at most 60%, beside each channel's halves. The
       placement region that the plan held in reserve was not needed.
     - ``ct8-trial``: east region 35.7% south, second counter-table channel
       34.0% south and 38.8% north; ``ct8-record``: 39.3%, 38.0% and 44.0%
       routed; the east region crowded with the channel's cells fails in
       ``make check-floorplan-ct8-rejects``.

Findings on the plan of the 1.1 GHz grade
-----------------------------------------

The plan of the speed grade ``hpf_ct8_1100`` was reviewed before its layout was
built, against the requirements, the constraints and the records of release
2.0. ``g11-trial`` is the grade's trial placement, ``g11-record`` its first
whole sign-off with the own checks on the main build, ``g11-release-bars`` its
sign-off with the release bars, and ``release-2.1`` the sign-off of every
release from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - A 110 MHz reference breaks the PLL's own views, which hold ``REFCLK``
       to a minimum period of 9,900 ps.
     - high
     - The grade has its own PLL views at 110 MHz within 1% (minimum period
       9,000 ps), written by the same generator, and the integration notes
       give the reference. Whether the PLL takes 110 MHz and locks at 1.1 GHz,
       with its jitter and analog current there, is an assumption of the
       grade on the open list.
     - ``g11-record``: the sign-off ``REFCLK`` period and pulse checks pass on
       the grade's views; README, open list.
   * - S-2
     - With the design file of release 2.0 the locked bench clocks the core at
       1,000 ps in every run.
     - high
     - The grade's design file gives ``ref_clk`` 9.09 ns. The first run at
       909 ps then failed ``ring_clock_stop``, because the PLL model rounded
       its 454.5 ps half period in every cycle and the core edges drifted from
       the bench's plan, so the model times its edges from a running sum.
     - ``g11-record``: bench 17 of 17, each run started with
       ``+period_ns=9.09`` and the log line ``SIGNOFF clock ref_clk 9.090000``;
       gate-level runs on both netlists pass.
   * - S-3
     - At 909 ps the core reset's asserting pair of release 2.0 would come to
       about 0.01 FIT, at the block's limit.
     - high
     - Every ``core_clk`` synchronizer pair is placed side by side in one row
       with no cell between its stages, and the failure rates are taken from
       the grade's layout with ``LOCK`` at 110 MHz.
     - ``make mtbf-ct8-1100`` in ``g11-record``: asserting pair 736.5 ps to
       settle, 3.9e-9 FIT; block 0.0020 FIT; the floorplan check with a pair
       split fails (``make check-floorplan-ct8-1100-rejects``).
   * - S-4
     - The 909 ps bounds left out ``LOCK`` and the shift-mode port bounds,
       and ``max_delay_ns`` stayed 1.0, so a bound left at 1,000 ps would pass.
     - medium
     - Every one-period bound of both modes follows the constraints' variable
       ``core_period``, and the grade's limits set ``max_delay_ns`` to 0.909.
       The shift-mode ring input bound, missed by 273 ps at the first
       placement, is also given to the flow.
     - ``g11-record``: sign-off in both modes at SS, TT and FF with every
       bound at 909 ps (``max_delays_ns`` 0.909); ``g11-trial``.
   * - S-5
     - RTL changes in ``rtl/`` and a period variable in the shared
       constraints would change what releases 1.0 to 2.0 rebuild.
     - medium
     - The grade builds from its own copy of the sources, and the shared
       constraints keep 1,000 ps unless a level sets the period.
     - ``release-2.1``: final DEFs of 1.0, 1.1 and 2.0 as released.

Findings on release 2.0
-----------------------

Release 2.0 was read again after its release. Each case below was a gap in
its records or checks.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - The release commit had no whole clean run: the clean ``make signoff``
       ran at the commit before and stopped on a missing rule.
     - medium
     - The clean run of release 2.1 signs off release 2.0 again from a later
       commit and shows its final DEF.
     - ``release-2.1``: DEF of release 2.0 ``a91d4ee70908e185``.
   * - R6-2
     - The routed layout's worst paths by class were never recorded, only
       the placed trial's.
     - low
     - The path classes of the routed layouts of releases 2.0 and 2.1 are in
       the grade's release record.
     - ``make ct8-path-classes`` and ``make ct8-1100-path-classes``, in
       *Release 2.1*.
   * - R6-3
     - The north half of the east strip holds 9 cells, and the east end of the
       middle band is sparse, while the outline is fixed.
     - low
     - The specification says what that room is for (the PLL's clock and
       supply routes and later changes). The grade does not need it, since
       every density stays within its bounds.
     - ``g11-trial``: east region north 1.4%, every density 26.6% to 43.0%.
   * - R6-4
     - The derivative's bench fault runs only with the build folder named
       ``build``.
     - low
     - The patch applies inside the sources folder that ``-D build`` names,
       through the fault's build command, so ``make test-ct8`` runs the faults
       check.
     - ``make test-ct8`` in any build folder: faults 1 of 1.
   * - R6-5
     - The eight-bank proof's bad input is rejected only as an undecided
       induction step.
     - low
     - A second bad input (the stale test read from bit 127) is judged by a
       bounded run of the halving checks from reset, which must end in a
       failure with a trace.
     - ``make formal-ct8``: FAIL at step 263 with a trace; the rejects script
       fails on a pass or an undecided run.

Power recovery of the eight-bank derivative
-------------------------------------------

The plan of release 2.2 was read against the requirements, the flow's
clock-tree hooks, the memory wrappers, the macros' Liberty views and the
records of releases 2.0 and 2.1, and the release 2.1 record was read again.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - The memory gates cannot pass the shared clock-tree hooks, which drive
       every macro pin from a leaf buffer copy through no gate, and changing
       those hooks would move the released layouts.
     - high
     - The level has hooks of its own (``flow/cts_ct8_lp.tcl``,
       ``flow/post_cts_ct8_lp.tcl``) in its own flow configuration, in which
       each memory gate stands where the buffer copy stood. The shared hooks
       are unchanged.
     - ``lp-record``: the level's clock check lists 18 of 18 macro clock
       pins behind their own gates; ``release-2.2``: final DEFs of 1.0, 1.1,
       2.0 and 2.1 as released.
   * - P-2
     - Higher register gates move the port register offset that the chip
       matches within 30 ps.
     - high
     - The level holds the offset within 5 ps of release 2.0's at each
       corner, read from its timing models, with every port register within
       the sign-off's bound of the mean.
     - ``lp-handoff``: offsets 230.7, 174.6 and 143.4 ps against 231.4,
       174.9 and 143.6 ps; ``lp-record``: every port register within 11.6 ps
       of the mean at SS.
   * - P-3
     - Nothing bars the power goal: the power check records the figure only.
     - high
     - The level's locked limits add a goal of at most 76.0 mW on
       ``power_mw``.
     - ``lp-record``: goals check, 64.956 mW (at most 76).
   * - P-4
     - Gates closed in shift would contradict the clock-gate wrapper and the
       shift constraints.
     - medium
     - The memory gates keep SE on ``scan_en``, and the specification says
       that the memories' contents are undefined after shift and what the
       core reset clears.
     - ``lp-record``: scan-shift check and the bench's core-reset runs;
       ``make formal-ct8-lp``: every edge passes while ``scan_en`` is high;
       ``gate-scan-enable``: SE of all 18 memory gates and 6 register gates
       from ``scan_en`` on the routed layout.
   * - R7-1
     - The failure rates took no jitter off the settling time, so release
       2.1's 0.0020 FIT was about 0.0067 FIT with the PLL's jitter.
     - medium
     - The failure-rate check takes each capture clock's stated jitter off
       the settling time at every level (20 ps on ``core_clk``, none stated
       for ``ring_clk``), and a capture clock without an entry fails it.
     - ``mtbf-jitter``: 1.0 to 1.2 1.36e-5 FIT, 2.0 4.1e-5 FIT, 2.1
       0.0067 FIT; its bad input passes without the jitter and fails with it.
   * - R7-2
     - The README had grown to about 10.7 KB with an open list of about
       twenty items, some twice.
     - low
     - The README keeps one targets table and a short open list, and every
       open item is in the open items record with its run.
     - The README and *Open items*.
   * - R7-3
     - The clean checkout of release 2.1 did not finish its hand-off and
       rejects before the record was written.
     - medium
     - The clean checkout of release 2.2 runs every level's hand-off and
       rejects as soon as that level is signed off, and counts them.
     - ``release-2.2``, in part: hand-off of 1.2, 2.0 and 2.1 and rejects of
       1.0 to 2.1 passed; the 2.2 hand-off and rejects, run side by side,
       collided. ``release-2.2b``, a clean checkout of 39d3bb7 (with the
       clock check's fix): ``make signoff``, every hand-off and every
       rejects target passed to the end, each level's hand-off before its
       rejects.

Findings on the shift constraints
---------------------------------

The shift constraints of every release were read again against the
requirements' rule that scan shift is timed for setup and hold at the slow and
fast corners, in the sign-off and in the constraints handed off by mode.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8-1
     - Every shift file held ``scan_en`` at 1. The timer passes no clock edge
       through an ICG whose SE is held at 1, so the registers behind the
       clock gates (1,966 of the 9,314 chain flops of ``hpf``) and every
       memory clock pin of release 2.2 had no shift check in the delivered
       constraints, in the post-route repair or in the hand-off files.
     - high
     - Every release's shift file leaves ``scan_en`` free with a bound of one
       core period from the pin. A new own check times the delivered shift
       files as they are and fails on a clock pin without a ``test_clk``
       edge or an endpoint without a constraint.
     - ``shift-scan-en``: SIGNOFF PASS and the new check at SS and FF for
       all six levels on their released layouts; ``shift-handoff``: the
       hand-off shift files pass it too.
   * - R8-2
     - With ``scan_en`` free the sign-off's crossing search follows the
       functional inputs, which shift bounds with no clock, into their
       registers (4,065 crossings on release 1.0).
     - medium
     - Each level lists them as one static crossing of the shift mode, since
       the tester holds them still while the chains shift and through
       capture. The sign-off prints the entry as not verified.
     - ``shift-scan-en``: crossings pass at every level.
   * - R8-3
     - The floorplan stage of the flow did not hash the shift constraints of
       release 1.2, which the flow's constraints read.
     - low
     - The stage's stamp holds the file.
     - ``shift-layouts``: the four layouts rebuilt from synthesis have the
       released DEFs.
