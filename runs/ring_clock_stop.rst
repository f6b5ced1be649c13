Ring clock stopped in each phase of the handshakes
==================================================

The specification did not say whether ``ring_clk`` may stop in functional mode
while ``core_clk`` runs, and the bench's ``ring_reset`` run stopped it around a
whole core reset. A scratch probe of the frozen RTL showed that a stop alone is
safe in every phase and at either level, and that a ring reset during a stop
asserts at the second ring edge after the restart. A core reset that begins and
ends within a stop is safe in most phases, but not while the ring's ``ack``
synchronizer holds ``ack`` high and ``req`` is still high. The ring then never
sees ``ack`` low, loads its statistics copy on the old ``ack`` after the
restart, and can keep two handshakes in flight. A second scratch probe set up
that state and then applied a 20 ns ring reset and a 20 ns core reset, both with
the clock running. The ring reset left the loads 10 ns apart, and the core reset
brought them back to 30 ns:

.. code-block:: text

   1351.530 ns  ring stats_q.requests -> 8
   1361.530 ns  ring stats_q.requests -> 18
   1376.530 ns  ring reset with the clock running
   1381.530 ns  ring stats_q.requests -> 38
   1391.530 ns  ring stats_q.requests -> 48
   1796.530 ns  core reset with the clock running
   2101.530 ns  ring stats_q.requests -> 8
   2131.530 ns  ring stats_q.requests -> 38

The RTL stays as it is. The specification now allows the stop, counts the
crossing bounds in running cycles, and requires at least three ``ring_clk``
edges between the asserting and release edges of every core reset, a loss of
``LOCK`` included. A broken rule is stated as a limit of the design that only a
core reset with ``ring_clk`` running clears. The old stop case in ``ring_reset``
broke the rule, so it was replaced by a legal one that meets it with exactly
three edges, and both stop cases moved into the new run ``ring_clock_stop``. The
two seeds of ``resets_together`` became one run, which keeps the bench at
twelve runs.

``ring_clock_stop`` reaches all 48 stops (six ring-side states, two levels, four
kinds of stop):

.. code-block:: text

   [54891.5 ns] 48 of 48 stops reached: 4 configuration phases, 5 statistics phases,
   954 copy changes, 7832 ages and 526 handshake periods checked
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - runs in the bench
     - 12
     - 12
   * - sign-off bench check
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - RTL simulation of all runs
     - 2.79 s
     - 2.69 s
   * - line coverage
     - 509 of 509
     - 509 of 509
   * - branch coverage
     - 229 of 229
     - 229 of 229
   * - mutants, all modules
     - 30 of 30
     - 30 of 30
   * - mutants, control logic
     - 19 of 20
     - 19 of 20

The two crossing mutants that the old stop case caught (``loaded_q`` held at 1,
and the configuration copy taken without ``req`` low) are now caught by
``ring_clock_stop``. The control survivor is the same bank tag-register phase as
before.

The run was checked against two faults in a scratch copy of the RTL. Every
other run passed both:

.. code-block:: text

   load_stats = req_q (no wait for the synchronized ack)
   BENCH FAIL ring_clock_stop at 626.230 ns, core cycle 602, ring cycle 125: the statistics
   copy changed from 0 to 17 between ring cycles 124 and 125, with no load due

   single-stage ack synchronizer
   BENCH FAIL ring_clock_stop at 691.230 ns, core cycle 667, ring cycle 138: statistics
   loads 4 ring cycles apart, not 6

A scratch stimulus with a 20 ns core reset inside one stop, in state 111, was
failed by the bench's environment check:

.. code-block:: text

   BENCH FAIL illegal_stop at 987.000 ns, core cycle 963, ring cycle 185: environment:
   a core reset began and ended with 0 ring_clk edges in it, fewer than 3

The bench's model of the crossing was compared with the crossing's flops by
hierarchical reference in a scratch copy of the bench only, because the bench
must not reach inside the design. It agreed at all 114,064 ring edges and
580,419 core edges of the twelve runs where it was settled, and at all 50 stops.

Not checked: the runs on the synthesized and final netlists, which the whole
sign-off repeats. The torn statistics copy of a broken rule cannot show in a
simulation without delays, so the bench guards the rule with its environment
check rather than by its effect. The bench cannot see ``LOCK``, so it checks the
rule for a loss of lock only by refusing to stop the ring clock while the PLL
is off or relocking.
