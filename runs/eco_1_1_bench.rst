Bench of release 1.1
====================

Release 1.0 forbade a core reset that begins and ends within one stop of
``ring_clk``, and its bench refused such stimulus with an environment check.
Release 1.1 gives the crossing a reset of its own, so the rule is gone and the
bench must now break it. The model and bench of release 1.1 are the patches
``eco/model.patch`` and ``eco/bench.patch`` (commits 45a4774, ad7bf5e and
02d37f8), applied by ``make eco-sources`` after the RTL patch of commit afc4b4c.
They were run on that patched copy by the simulator directly, and by the
sign-off command with the configuration of release 1.0 pointed at the design
file of the patched copy (a scratch copy of the configuration, not kept):

.. code-block:: text

   signoff run <scratch configuration> --only lock,design,bench,coverage,mutants --out build-eco11tb/so_bench

Model
-----

The crossing model of release 1.0 followed ``req``, ``ack`` and their
synchronizers. The model of release 1.1 adds the core's pending state, its
crossing reset, the two stages of the ring's synchronizer, the ring's answer
and the two stages of the core's synchronizer of the answer, edge by edge on
both clocks as the specification describes them in *Configuration crossing*.
It numbers every configuration copy that the ring takes and every snapshot
that the core takes, with the requests count in it, and fails the run when a
copy or snapshot is loaded twice, is loaded within two edges of being taken,
or is replaced unloaded while the core is not pending.

The crossing reset and its answer have no reset, so the loop through them is
unknown at power-up. A scratch script stepped the thirteen crossing flops from
all 8,192 start states, at 25 phases of a ring clock five times slower than the
core clock, and a core reset of 8 ``ring_clk`` edges and then 3 ``core_clk``
edges brought every one to the loop's rest (pending and crossing reset set,
``req`` low, answer high). Seven ring edges were not always enough.
The model takes that state once the bench's own reset timing shows such a
reset, which every start-up gives. After the pulses below the minimum length of
``core_reset`` the model stays unknown to the end of that run, because a reset
of the minimum length lasts only about four ring edges.

Bench
-----

The environment check of three ``ring_clk`` edges in every core reset is
dropped, and so is the refusal to stop ``ring_clk`` while the PLL is off or
relocking. The bench now keeps its own copy of ``PLL_CTRL.EN`` and of ``LOCK``
(twenty ``ref_clk`` edges after ``EN`` rises), so the core reset of a loss of
lock is timed like ``core_rst_n``. The model takes its configuration copies from
the bench's copy of the ring registers, which, unlike the mirror of the
responses, holds a write sampled at the asserting edge of a ring reset for one
cycle. At the rise of ``snoop_ready`` after a core reset the filter model takes
the configuration that the crossing model has loaded, not the mirror. Every read of ``requests`` in the stream of
``ring_clock_stop`` must equal the requests count of the snapshot that the
model holds in the ring's copy, which catches a copy loaded at any edge but the
model's, or from any snapshot but the one due.

The sign-off command allows twelve runs, so the run list is unchanged and the
new cases are part of ``ring_clock_stop``:

.. list-table:: Cases added to ``ring_clock_stop``
   :header-rows: 1
   :widths: 40 10 50

   * - Case
     - Count
     - Checks
   * - core reset that begins and ends in the stop, in each of the six
       ring-side states, at both levels, alone and with a ring reset
     - 24
     - ``snoop_ready`` low for 296 cycles after the release while the clock
       is stopped, then the checks of every stop
   * - core reset released within two core cycles of the first rising edge
       after the restart, before or after it, in each state
     - 30
     - release and restart edges where planned, then the checks of every stop
   * - loss of lock inside a stop: ``PLL_CTRL.EN`` cleared and set at two
       consecutive ring edges, the clock stopped after the second
     - 8
     - ``snoop_ready`` low while the clock is stopped, ``LOCK`` back after
       the restart
   * - second core reset in a stop that froze the ring while it still
       answered the first
     - 4
     - the core stays pending through a whole handshake of the crossing
       reset after the restart
   * - statistics read and configuration write in the first ring cycle after
       each reset ends
     - 114
     - the read against the ring's copy, the write in use from the first load
       (opcode 14 toggled) or, after a ring reset, sampling enabled again

The checks of every stop are those of release 1.0: the ring outputs held in
the stop, the handshake period of six cycles back after the restart, the new
configuration in use, the statistics and registers equal to the model's, and
the stream of reads. The loss of lock can stop only in states 100, 111, 011 and
000, because the core clock stops with ``EN``, so ``ack`` is the same at both
edges and the two ack stages are equal. The core and ring edges meet after the
PLL restarts on a ring edge, so the ring clock's grid moves by a quarter of a
core cycle during that stop.

Of the two cases that end the run, the core reset released in a stop with
``req`` low is unchanged, and the write during a core reset now expects the
written value in the first copy after the release, which waits for the ring
clock.

.. code-block:: text

   [130823.2 ns] 72 of 72 stops reached: 4 configuration phases, 5 statistics phases, 2146 copy changes,
   18283 snapshots, 17457 ages and 1101 handshake periods checked
   [130823.2 ns] 30 releases next to the restart edge, 8 losses of lock and 4 second resets in a stop,
   114 first-cycle accesses
   [134898.2 ns] 66 core resets with fewer than three ring edges in them
   BENCH PASS

Restart after a core reset
--------------------------

Every run measures the first configuration load after each release, in running
``ring_clk`` edges from the release (from the restart for a release in a stop)
to the edge at which ``req`` rises, and in ``core_clk`` edges from there to the
load. The worst of the 93 releases of ``ring_clock_stop`` is the second core
reset in a stop. Its core must wait for the answer to the first reset to fall,
raise its crossing reset and see the new answer before the crossing reset can
fall and the ring can raise ``req``:

.. code-block:: text

   first configuration load after a core reset, over 93 releases: req rose at most 7 running ring edges
   after a release with the clock running (restart 77 (000, high, released -2 core cycles from the restart
   edge)) and 10 after one in a stop (second reset 110 (end not seen, low)), and the load came at most 3
   core edges later

.. list-table::
   :header-rows: 1

   * - Release
     - ``req`` rises at ring edge
     - Load after it
   * - with ``ring_clk`` running for at least four edges of the reset
     - 4
     - 3 core edges
   * - within two core cycles of the first rising edge after a restart
     - 7
     - 3 core edges
   * - in a stop, core reset or loss of lock, alone or with a ring reset
     - 7
     - 3 core edges
   * - in a stop, second reset, once the ring's first stage has seen the
       first end
     - 9
     - 3 core edges
   * - in a stop, second reset, before the ring has seen the first end
     - 10
     - 3 core edges

The bench fails a load that comes later than the tenth running ring edge and
three core edges after it. The specification's bound of 10 ``ring_clk`` cycles
from the later of the release and the restart holds with the clock stopped low,
where the restart is the first rising edge (45 ns and three core cycles). A
clock stopped high restarts with a falling edge 2.5 ns earlier, so there the
second reset takes about 50.5 ns (seeds 3 and 4 stop it high). Counting the
bound in edges, the tenth running ``ring_clk`` edge and three ``core_clk``
edges, fits both.

The first version of the RTL change (commit e526100) had no answer flop and no
handshake on the crossing reset. The bench of commit 45a4774, written for it,
gave a worst of 6 ring edges and 3 core edges there, line coverage 517 of 517
and the same branch and mutant figures.

Faults
------

The deliberate fault ``tests/faults/crossing_release_1_0.patch`` puts the
crossing of release 1.0 back into the patched copy. ``ring_clock_stop`` fails
at its first streamed reads after start-up, because the handshake of release
1.0 starts at once after the start-up reset while that of release 1.1 waits for
the crossing reset. The other eleven runs pass, as none of them reads the
statistics while they move:

.. code-block:: text

   BENCH FAIL ring_clock_stop at 621.230 ns, core cycle 597, ring cycle 124: requests reads 0, but the
   ring's copy holds snapshot 12 with 2
   BENCH FAIL ring_clock_stop at 636.230 ns, core cycle 612, ring cycle 127: the statistics copy changed
   from 0 to 17 between ring cycles 126 and 127, with no load due

Scratch faults in a copy of the patched RTL were run through all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 38 18 44

   * - Fault
     - Failing runs
     - First message
   * - pending ends at the release, without the answer
     - ``ring_clock_stop``
     - stop 48 (100, low, core reset inside): ``snoop_ready`` rose 258
       cycles after a core reset inside the stop
   * - crossing reset set by the core reset, as in the first version
     - ``ring_clock_stop``
     - second reset 110: ``snoop_ready`` rose before the first
       configuration load after the core reset, then the statistics copy
       changed from 437 to 0 with no load due
   * - ring answers without waiting for ``req`` low
     - ``ring_clock_stop``
     - stop 48: ``snoop_ready`` rose before the first configuration load
       after the core reset
   * - ring does not hold ``req`` low while it sees the crossing reset
     - all twelve
     - ``snoop_ready`` still low 600 cycles after the core reset ended
       (the crossing deadlocks at start-up)
   * - pending ends on the answer without ``req`` low
     - none
     -
   * - one-stage synchronizer of the answer
     - none
     -
   * - ``ack`` not held low while pending
     - none
     -

The three faults that pass give the same edges as the RTL whenever the two
synchronizers of the crossing deliver in step. The ring answers only after
``req`` is low, so the core has seen ``req`` low before it sees the answer. One
core cycle less on the answer never moves the end of the pending state across
a ring edge at this clock ratio. An ``ack`` that rises while pending reaches the
ring together with the crossing reset, which blocks the ring's loads. They can
show only with metastable first stages, which the bench does not model and the
formal proof of the crossing does. The proof was not run on these faults.

The model was compared with the crossing's own flops by hierarchical reference
in a scratch copy of the bench. It agreed at all 125,841 ring edges and 656,039
core edges of the twelve runs at which it was known.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - runs in the bench
     - 12
     - 12
   * - sign-off bench check
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - RTL simulation of all runs
     - 2.69 s
     - 3.83 s
   * - line coverage
     - 509 of 509
     - 521 of 521
   * - branch coverage
     - 229 of 229
     - 234 of 234
   * - mutants, all modules
     - 30 of 30
     - 30 of 30
   * - mutants, control logic
     - 19 of 20
     - 19 of 20
   * - core resets with fewer than three ring edges
     - 0, refused
     - 66

The draw held four crossing mutants (the ``req`` synchronizer's second stage
stuck at 0, ``loaded_q`` held at 1, the ring's answer inverted, and the clock
of the statistics gate stuck at 1), all caught. The control survivor is the
bank tag-register phase of release 1.0.

Not checked: the runs on the synthesized and final netlists of release 1.1,
which the whole sign-off repeats once those netlists exist. No rejects script
runs the deliberate fault among the own checks yet. Metastable synchronizer
stages and the skew between the two synchronizers are outside the bench, and
the bound of the specification is met in ring edges but not, for a clock
stopped high, in nanoseconds.
