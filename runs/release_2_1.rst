Release 2.1
===========

Release 2.1 is the speed grade ``hpf_ct8_1100`` (``signoff/hpf_ct8_1100.toml``),
the eight-bank derivative of release 2.0 at a core period of 909 ps from a
110 MHz reference, on the outline, pins, macro places and grid of release 2.0.
Its RTL and bench are those of release 2.0, in a copy of their own. The layout
came from the first routed run of the trial placement (*Trial placement of the
1.1 GHz grade*), with no change of the RTL, the floorplan or the flow after the
trial.

Limits
------

The grade's limits are the derivative's locked limits at its periods
(``make ct8-1100-limits``):

.. code-block:: text

   0a1,2
   > # the limits of hpf_ct8 at the periods of the 1.1 GHz grade: core_clk and core_clk_out 0.909 ns,
   > # ref_clk 9.09 ns and max_delay_ns 0.909, and nothing else changed
   6c8
   < max_delay_ns = 1.0
   ---
   > max_delay_ns = 0.909
   11c13
   < period_ns = 1.0
   ---
   > period_ns = 0.909
   17c19
   < period_ns = 1.0
   ---
   > period_ns = 0.909
   29c31
   < period_ns = 10.0
   ---
   > period_ns = 9.09

The outline goals of release 2.0 (die 47,656 to 47,667 um², 1.39 to 1.41) come
in unchanged.

Function
--------

The first whole sign-off on the main build failed the bench in one run of
twelve, ``ring_clock_stop``, on the RTL and on both netlists, with coverage and
mutants stopped by the same run:

.. code-block:: text

   BENCH FAIL ring_clock_stop at 83711.423 ns, core cycle 92049, ring cycle 13037: restart 72
   (100,  low, released -2 core cycles from the restart edge): released at 83710.061 ns and
   restarted at 83711.230 ns, planned 83710.084 and 83711.230

The bench plans each core edge from the last one seen and a period of a tenth of
the reference, 909 ps. The PLL model delayed each half period by 454.5 ps, which
the 1 ps time precision rounds, so its core period was 1 ps off and the edges
drifted from the plan by 1 ps a cycle, 23 ps here. At 1,000 ps the half period
of 500 ps is exact, which is why no earlier release saw it. The model now times
its edges from a running sum of half periods (commit 08c9c69), which gives
release 1.x and 2.0 the same edges as before. With it the bench passed 17 items
of 17 (``signoff run --only bench``), and so did the next whole run.

Every run of the bench clocks the core at 909 ps. Each is started with
``+period_ns=9.09``, the log of each has ``SIGNOFF clock ref_clk 9.090000``, and
the sign-off bench check reads ``period_ns is 9.09; the runs applied 9.09 ns``.
The figures are 2.0 cycles a page and 15 cycles from request to promotion
notice (14 at 1,000 ps, within the 20 of the requirements). Coverage is 521 of
521 lines and 234 of 234 branches, mutants 30 of 30 and control 20 of 20, and
the fault of the derivative is caught by ``ring_clock_stop``.

The grade's RTL equals the derivative's copy (``make test-ct8-1100`` compares
the two), so the proofs of ``make formal-ct8`` hold for it. The equivalence
checker proved the grade's placed netlist equal to its RTL (``make ct8-1100
G11_TARGET=equivalence``, verdict EQUIVALENT with ``scan_en`` at 0).

Layout
------

``make ct8-1100`` built the layout on 8 threads in under two minutes from the
trial placement. Detailed routing left no violation, and the post-route repair
found no miss in either mode at either corner, so the database went on
unchanged:

.. code-block:: text

   eco: mode func, before repair
   eco:   slow  setup 23.45 ps, 0 violations, tns 0.00 ps  hold 20.98 ps, 0 violations, tns 0.00 ps
   eco:   fast  setup 170.98 ps, 0 violations, tns 0.00 ps  hold 6.67 ps, 0 violations, tns 0.00 ps
   eco: mode shift, before repair
   eco:   slow  setup 205.77 ps, 0 violations, tns 0.00 ps  hold 25.36 ps, 0 violations, tns 0.00 ps
   eco:   fast  setup 566.87 ps, 0 violations, tns 0.00 ps  hold 9.02 ps, 0 violations, tns 0.00 ps

Sign-off on the main build
--------------------------

The run with ``--record`` (run ``g11-record``) passed:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 140 s
   PASS  slack        39 of 39 items passed, 190 s
   PASS  gatesim      24 of 24 items passed, 517 s
   PASS  mutants      2 of 2 items passed, 670 s
   PASS  ir           4 of 4 items passed, 689 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hpf_ct8_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both modes are timed at SS, TT and FF with every bound at 909 ps
(``max_delays_ns`` 0.909). The ``REFCLK`` period check on the grade's PLL views
reads 90 ps of slack (9,090 ps against 9,000 ps) in every mode and corner.

Every own check passed on the layout (``make own-checks-ct8-1100``): scan shift
through the eight chains, the four-state simulation from the four power-up
patterns, the SLVT share, the clock check in both modes at every corner, the
analog supply, the placed and routed floorplan checks with the synchronizer
pairs, the placed drop estimate and the failure rates.

.. list-table:: Release 2.1 against release 2.0 (ps unless named)
   :header-rows: 1

   * - Figure
     - Release 2.0 at 1,000 ps
     - Release 2.1 at 909 ps
   * - setup, func SS and shift SS
     - +104.2, +46.5
     - +31.1, +209.8
   * - setup, func TT and FF
     - not listed
     - +124.6, +174.7
   * - hold, func FF and shift FF
     - +9.0, +9.0
     - +6.2, +6.8
   * - insertion, skew at SS (own clock check)
     - 308.7, 34.5
     - 284.6, 26.3
   * - insertion, skew at TT and FF
     - 235.2 and 28.4, 194.4 and 27.2
     - 215.8 and 20.3, 178.9 and 20.1
   * - ``core_clk_out`` latency at SS, TT, FF
     - 28.7 at SS
     - 28.9, 21.4, 17.1
   * - clock slew at TT, every pin of the tree (sign-off)
     - 43.4 at most
     - 39.5 at most
   * - port register skew of ``core_clk`` at SS (sign-off, at most 5% of the period)
     - not listed
     - 15.2
   * - static drop VDD, VSS (sign-off)
     - 1.49%, 1.73%
     - 1.62%, 1.88%
   * - static drop VDDA, VSSA
     - 0.073%, 0.855%
     - 0.073%, 0.855%
   * - SLVT share
     - 1.6%
     - 2.5%
   * - spare share placed and routed, reach to a free spare of each kind
     - 1.87% and 1.60%, 19.9 um
     - 1.92% and 1.67%, 20.0 um
   * - east region south, routed
     - 39.3%
     - 31.5%
   * - failure rate of the block
     - 9.3e-6 FIT
     - 0.0020 FIT
   * - cells synthesized (sign-off count), placed
     - 41,227, 53,497
     - 40,669, 51,438
   * - power in the workload
     - 95.5 mW
     - 102.2 mW

The worst func setup path at SS runs from ``promo_ready`` into the FIFO's read
enable (+31.1 ps); the port's budget of 500 ps leaves the path 409 ps at 909 ps.
The worst shift path is a ring input into ``u_ring_node.data_q`` (+209.8 ps),
which missed by 273 ps at the first placement. Hold at FF is led by the bus
input ``rbus_in_tag[18]`` (+6.2 ps).

Failure rates
-------------

``make mtbf-ct8-1100`` takes the settling times from the grade's layout and
extraction at 909 ps, with ``LOCK`` once in 20 reference cycles of 9.0 ns:

.. code-block:: text

   mtbf: core_reset_release       settle   800.73 ps  resolve   797.88 ps  tau 16.677 ps  window     5.52 ps   5.64e+07 years    0.00202 FIT
   mtbf: core_reset_assert        settle   736.48 ps  resolve   736.48 ps  tau 12.093 ps  window     4.96 ps   2.93e+13 years   3.89e-09 FIT
   mtbf: request                  settle   797.28 ps  resolve   789.86 ps  tau 11.874 ps  window     1.62 ps   2.06e+16 years   5.54e-12 FIT
   mtbf: crossing_reset_answer    settle   798.89 ps  resolve   792.56 ps  tau 11.874 ps  window     1.62 ps   1.72e+16 years   6.62e-12 FIT
   mtbf: block total 0.00202 FIT against 0.01 FIT
   mtbf: PASS

The core reset's asserting pair, 647 ps to settle in release 2.0 with its
stages 110 um apart, now abuts and keeps 736 ps at the shorter period. The
block is led by the core reset's releasing pair, whose asynchronous-reset flop
resolves more slowly (16.7 ps). It lost 100 ps of settling time to the period
and comes to 0.0020 FIT, a fifth of the limit.

Path classes of the routed layouts
----------------------------------

The worst setup path of each class at SS on the routed layouts with the
sign-off extraction (``make ct8-path-classes`` and ``make
ct8-1100-path-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0 routed
     - Release 2.1 placed
     - Release 2.1 routed
     - Worst routed path of release 2.1
   * - read-return bus
     - +187.4
     - +150.5
     - +146.3
     - ``rbus_in_valid`` to a copy of the first station's clock gate
   * - other ports
     - +106.9
     - +82.4
     - +38.8
     - ``promo_ready`` to the FIFO's read enable
   * - page fan-out
     - +205.1
     - +169.4
     - +120.4
     - ``u_core.bloom_page_q[11]`` to a Bloom bank's read register
   * - counter-table banks
     - +117.8
     - +93.4
     - +86.6
     - ``u_ct_b[0]`` address to its nonzero flag
   * - Bloom banks
     - +149.1
     - +91.5
     - +85.7
     - ``u_bloom_s2_b[3]`` write data to its chip enable
   * - other
     - +158.4
     - +119.1
     - +57.3
     - sampler window to its product register

The ports lost 44 ps from placement to routing, where the clock tree's
insertion enters the port budgets, and the sampler's multiplier 62 ps.

Clock trunk
-----------

The worst internal path (the sampler, +57.3 ps) shares the tree down to the
leaf buffer ``clkbuf_leaf_15`` and parts only at the last buffer. The launch
arrives at 262.2 ps and the capture at 221.3 ps, and the common path takes back
31.4 ps of pessimism:

.. code-block:: text

     50.3  260.8 ^ clkbuf_leaf_255__11646_/Y (BUFx8_ASAP7_75t_L)
      1.4  262.2 ^ u_core.u_sampler.window_n_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
     ...
     40.3 1128.4 ^ clkbuf_leaf_256__11646_/Y (BUFx8_ASAP7_75t_L)
      1.8 1130.3 ^ u_core.u_sampler.product_low_q[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -30.0 1100.3   clock uncertainty
     31.4 1131.6   clock reconvergence pessimism

A designed trunk would change the shared part of the tree, which the
pessimism removal already takes back, and not the last buffer where the paths
part. The tree builder's insertion at SS, 284.6 ps, is within the 350 ps target,
so the grade has no designed trunk.

The release bars then passed on the same layout (``signoff run
signoff/hpf_ct8_1100.toml --release``, run ``g11-release-bars``): 30 passed,
the record 18 of 18 and the fault caught by the bench (faults 1 of 1).

Views
-----

``make -j6 handoff-ct8-1100 THREADS=2`` wrote the views into
``build/ct8_1100/views`` in 26 minutes (run ``g11-handoff``), with the PLL's
abstract, 110 MHz views and model beside them, and passed the views check, the
model check in both modes at SS, TT and FF (+0.01 ps optimistic and -0.06 ps
pessimistic at worst, on ``rbus_in_data[22]`` hold) and the hand-off
constraints check:

.. code-block:: text

   PASS  func  SS         28.9313   28.9313    20.1352   20.1352  1310           31.1    19.4
   PASS  func  TT        123.9826  123.9826    14.7663   14.7663  1310          124.6    14.3
   PASS  func  FF        173.6502  173.6502     5.6964    5.6964  1310          174.7     6.2
   PASS  shift SS        205.9110  205.9110    26.0089   26.0089  1310          209.8    21.7
   PASS  shift TT        441.1532  441.1532    16.5171   16.5171  1310          443.6    13.0
   PASS  shift FF        567.1985  567.1985     9.2163    9.2163  1310          569.1     6.8
   handoff sdc: PASS

The models give ``core_clk_out`` 29.2 ps (late) and 26.1 ps (early) after
``u_pll/CLKOUT`` at SS, and port register offsets of 219.2, 166.5 and 137.2 ps
at SS, TT and FF, 12.2, 8.5 and 6.4 ps below those of release 2.0. The scan
ports read ``scan_in`` hold +2,970.8 ps at SS and ``scan_out`` early +3,063.3
ps at FF against the falling edge of ``test_clk``.

``make own-checks-ct8-1100-rejects`` (5 minutes, run ``g11-rejects``) saw the
synchronizer placement items, the drop estimate, the model check and the
failure-rate check fail on every bad input.

Clean checkout
--------------

A clean clone of commit 3de707a, built with an empty environment and home
folder, ran ``make signoff`` in 157 minutes on 8 threads for the flow, while CI
rehearsals shared the machine (run ``release-2.1``):

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
     - Verdict
   * - release 1.0: synthesis, layout, sign-off, own checks
     - 23.5
     - SIGNOFF PASS, 28 passed; final DEF ``eaa6d12aa2dfa8d4...`` as released
   * - release 1.1: metal-only change, sign-off, own checks
     - 24.5
     - SIGNOFF PASS, 30 passed; final DEF ``1ecc80dd249a09e5...`` as released
   * - release 1.2: sign-off, own checks, failure rates
     - 29.0
     - SIGNOFF PASS, 30 passed
   * - release 2.0: layout, sign-off, own checks, failure rates
     - 35.4
     - SIGNOFF PASS, 29 passed; final DEF ``a91d4ee70908e185...`` as released
   * - release 2.1: layout, sign-off, own checks, failure rates
     - 44.5
     - SIGNOFF PASS, 29 passed; final DEF ``57db9c006ebfc8a6...``, the same
       as the main build's

Every own check passed on every layout, and ``make signoff`` exited 0. The
grade's 93 sign-off figures equal those of ``g11-record`` but for the
simulator's run time. Release 2.0's layout is reproduced here from a commit
later than its release, 3de707a, whose changes to the shared constraints,
scripts and PLL model leave it as released.

In the same checkout ``make -j3 handoff THREADS=4`` and the rejects of releases
2.1, 2.0 and 1.2 were started after ``make signoff``. When this record was
written the hand-off had passed its views check and was still writing the
hand-off constraints, and the rejects had not started, so the clean checkout's
views and bad inputs are not part of run ``release-2.1``. Both passed on the
main build (runs ``g11-handoff`` and ``g11-rejects``).

CI
--

``.ci/run`` in a clean clone of 3de707a with an empty environment passed in
43.6 minutes beside the clean release run (run ``ci-2.1``). ``make test`` was
then split into six parts run three at a time, each into its own log under
``build/test``. The first rehearsal of that (e771a84, run ``ci-2.1-parallel``)
failed five of the six parts: the target's prerequisites named the source
copies by variables that the makefiles included later define, so in a clean
clone no copy was made, while the main build still had its copies. With the
copies named by their targets (4676a76) ``.ci/run`` passed in 41.6 minutes
beside the clean release run (run ``ci-2.1-fixed``), ``make test`` taking about
26 of them.

Not checked
-----------

The grade has no designed clock trunk (see *Clock trunk*). No capture patterns
are generated for it. The DRC deck ran on 99 of the die's 494 windows. The
PLL's behaviour at 110 MHz rests on the PLL's own data. The failure rates take
no jitter off the settling time: with the PLL's 20 ps taken off, the block would
come to about 0.0067 FIT, and with all 30 ps of setup uncertainty to about
0.012 FIT.

