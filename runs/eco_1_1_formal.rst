Formal proof of the release 1.1 crossing
========================================

The crossing reset of release 1.1 was proved on the patched RTL that
``make eco-sources`` writes from the RTL patch of commit afc4b4c, with the
harness, tasks and faults of commit 3f94022. Release 1.0's crossing was read
from ``rtl/`` as released. The model, the modes and the properties are
described in *Formal proofs*, section *Configuration crossing*. All tasks ran
side by side on 8 jobs and took 1 min 58 s of wall time together, into
``build-eco11formal/final``:

.. code-block:: text

   make eco-sources BUILD_DIR=build-eco11formal
   make -C formal -j8 BUILD_DIR=$PWD/build-eco11formal/final CROSSING_RTL=$PWD/build-eco11formal/eco_1_1/src/rtl \
     crossing crossing-bound crossing-release-1-0 crossing-release-1-0-rule crossing-faults

Every proof ran with ABC's PDR engine and the cover with smtbmc and yices. The
times below are those that SymbiYosys gave for each task with the other tasks
running.

Release 1.1
-----------

.. list-table::
   :header-rows: 1

   * - Task
     - Result
     - Time
   * - ``spec_copy``
     - PASS
     - 11 s
   * - ``spec_once``
     - PASS
     - 21 s
   * - ``spec_handshake``
     - PASS
     - 10 s
   * - ``free_copy``
     - PASS
     - 2 s
   * - ``free_once``
     - PASS
     - 3 s
   * - ``free_handshake``
     - PASS
     - 2 s
   * - ``cover``
     - PASS, the four covers reached at steps 11, 29, 30 and 46
     - 10 s

The three properties hold unbounded in both modes, from the power-up condition
of the specification on. In free mode this includes core resets of two edges,
metastable first stages in all four synchronizers, and stops of either clock at
either level, so no further reset rule is needed. The covers show that a core
reset wholly inside a stop of ``ring_clk``, with the ring holding ``req`` high
and having seen ``ack`` high, is reached and followed by the statistics load
that completes the transfer and by the next handshake.

Release 1.0
-----------

Without its rule, release 1.0's crossing fails all three groups in spec mode,
with every core reset after the power-up one inside a stop of ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Task
     - Result
     - Time
   * - ``release_1_0_copy``
     - FAIL at step 118
     - 5 s
   * - ``release_1_0_once``
     - FAIL
     - 10 s
   * - ``release_1_0_handshake``
     - FAIL
     - 4 s
   * - ``release_1_0_rule_copy``
     - PASS
     - 0 s
   * - ``release_1_0_rule_once``
     - PASS
     - 0 s
   * - ``release_1_0_rule_handshake``
     - PASS
     - 0 s

The counterexample of ``release_1_0_copy`` is the one the specification
describes (*Resets while ring_clk is stopped*, *Release 1.0*). The power-up
reset gives three ring edges and arms the checks. At step 45 the core loads,
and at step 46 the ring's first ``ack`` flop takes ``ack`` high, after which
``ring_clk`` stops. The core reset of steps 47 to 91 drops ``ack`` with no ring
edge. At the restart (step 92) the ring's second flop still passes the old
``ack`` high, the core loads a new snapshot at step 94, and the ring loads its
statistics at step 102, one ring edge after the snapshot changed. The ring then
raises ``req`` at step 111 while the core's ``ack`` of step 94 is still in its
synchronizer, takes that ``ack`` as the answer to the new ``req``, and the same
torn load repeats at step 118 with two handshakes in flight.

.. code-block:: text

     core   ring    rst    req  req_s    ack  ack_m  ack_s   load   copy  stats   step
        1      0      0      1      1      1      0      0      1      0      0     45
        1      0      1      1      1      1      1      0      0      0      0     47
        1      0      0      1      1      0      1      0      0      0      0     91
        0      1      0      1      1      0      0      1      0      0      0     92
        1      0      0      1      1      1      0      1      1      0      0     94
        0      1      0      0      1      1      1      0      0      0      1    102
        0      1      0      1      0      0      0      1      0      1      0    111
        1      0      0      1      1      1      0      1      1      0      0    116
        1      1      0      0      1      1      1      0      0      0      1    118

   core reset asserted at step 0, released at step 43, 3 ring edges
   core reset asserted at step 47, released at step 91, 0 ring edges

Under its rule (three ring edges after the first core edge in reset and before
the release edge), release 1.0 passes all three groups in free mode, so the
harness does not reject a crossing that keeps to its own reset rule.

Faults
------

Each fault is a one-line change of a copy of the patched RTL
(``formal/crossing_fault_*.sed``), and ``make crossing-faults`` requires every
listed task to fail.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Failed
   * - ``reset_cleared``
     - the core reset clears ``crossing_reset_q``
     - all six groups and modes, 1 to 20 s
   * - ``no_answer_wait``
     - ``crossing_reset_q`` follows the pending state alone
     - all six, 1 to 15 s
   * - ``load_pending``
     - ``load`` without ``!reset_pending_q``
     - ``copy`` and ``once`` in both modes (``handshake`` passes)
   * - ``ack_pending``
     - ``ack_q`` held low in reset only
     - ``free_once`` only
   * - ``req_not_held``
     - ``req_q`` without ``!reset_sync``
     - ``bound``, because the ring never answers while ``req`` is high

Five further faults were tried and are not caught by any task: the ring
answering without waiting for ``req`` low (``seen_q <= reset_sync``), the
pending state ending without ``!req_sync``, the two together, the pending
state ending on the answer alone without ``crossing_reset_q``, and the
statistics load without ``!reset_sync``. Each passed the six proofs,
``bound`` and ``bound_time``. The ring's wait for ``req`` low and the core's
``!req_sync`` term each keep a withdrawn ``req`` from reaching a core load, and
so does the order of the two synchronizers alone, because ``req`` falls at the
ring edge that raises the answer or earlier, and the pending state ends one
core edge after the answer has passed its synchronizer. An answer still high from an
earlier crossing reset means that the ring holds ``req`` low, so ending the
pending state on it loads nothing early. ``ack`` has fallen at the ring before
the crossing reset arrives, so ``!reset_sync`` in the statistics load is never
the deciding term. These conditions are margins of the RTL that the three
properties do not need. Without the wait for ``req`` low, or without the
``crossing_reset_q`` term, ``bound_worst`` finds no case of 10 ring edges, so
these two conditions lengthen the worst case of the restart bound.

Restart bound
-------------

.. list-table::
   :header-rows: 1

   * - Task
     - Core reset
     - Result
     - Time
   * - ``bound``, at most 10 ring edges before the load
     - 2 edges or more
     - PASS
     - 3 s
   * - ``bound_worst``, 10 ring edges and no load
     - 2 edges or more
     - found
     - 4 s
   * - ``bound_time``, at most 50 core edges
     - 3 edges or more
     - PASS
     - 51 s
   * - ``bound_time_long``, at most 48 core edges
     - 22 edges or more
     - PASS
     - 55 s
   * - ``bound_time_long_worst``, no load by 47
     - 22 edges or more
     - found
     - 50 s
   * - ``bound_time_short``, at most 51 core edges
     - 2 edges or more
     - PASS
     - 51 s
   * - ``bound_time_short_worst``, no load by 50
     - 2 edges or more
     - found
     - 23 s

With at least four core edges between ring edges, the first configuration load
after a core reset comes after at most 10 ring edges, counted from the release
edge (a ring edge at a restart counts as the first), and 10 are reached. With
the exact ratio of five core edges a ring period, the load comes at most 48 ns
after the later of the release edge and the restart for a reset of the
specification's minimum length, and at most 50 ns for every reset of three
core edges or more. The specification's 10 ``ring_clk`` cycles therefore hold
for those resets.

A reset of exactly two core edges, as the reset synchronizer gives for a pulse
shorter than the minimum length, can take 51 ns, one core cycle over. The worst
case starts the second reset at the core edge that ends the pending state of
the first. The ring still sees the first crossing reset, so the new one can
only rise after the ring has dropped its answer, and that takes a second full
round of the crossing reset. The ring runs from the release at step 68, and
``req`` rises at its tenth edge, 48 core edges later. The load comes three core
edges after that, at the 51st.

.. code-block:: text

     core   ring    rst    req  req_m  req_s   pend   xrst xrst_s   seen seen_s   wait  cores   step
        1      1      1      0      0      0      0      0      1      1      1      0      0     64
        1      1      0      0      0      0      1      0      1      1      1      1      3     74
        0      1      0      1      0      0      1      0      0      0      1      1     13     95
        1      1      0      1      1      1      1      1      0      0      0      1     18    104
        0      1      0      0      0      0      1      1      1      1      0      1     33    135
        1      1      0      0      0      0      0      0      1      1      1      1     38    144
        1      1      0      1      0      0      0      0      0      0      1      1     48    164
        1      0      0      1      1      1      0      0      0      0      0      1     50    168

   core reset asserted at step 64, released at step 68, 0 ring edges

Not checked
-----------

The proofs are of the RTL. The netlist of the metal-only change, glitches on
the clock pins and the scan mode are not covered, and the bound tasks keep
``core_clk`` running, so the restart of the PLL is proved safe but its bound is
not measured. A cover of the bound's worst cases with smtbmc was stopped at step
167 after half an hour, so the worst cases are found as failing assertions.
