Release 2.2
===========

Release 2.2 is the power-recovered derivative ``hpf_ct8_lp``
(``signoff/hpf_ct8_lp.toml``): release 2.0 at 1.0 GHz with a clock gate on every
memory clock pin and the register clock gates kept above trees of their own, on
the outline, pins, macro places and grid of release 2.0. Its sources are release
2.0's in a copy of their own with ``eco/ct8_lp/memory_gates.patch``, and its
layout came from the first build of the level, with no change of the RTL, the
floorplan or the flow after it.

Limits
------

The level's limits are the derivative's locked ones with a goal on the power
(``make ct8-lp-limits``):

.. code-block:: text

   124a125,128
   >
   > [[goal]]
   > figure = "power_mw"
   > max = 76.0

Power
-----

The groups come from the sign-off power runs of release 2.0 (``release-2.0``,
``build/signoff/hpf_ct8``) and of the level (``lp-record``), by ``make
power-breakdown-ct8-lp``, which writes both tables into ``build/ct8_lp/power``.
Each group is in the sign-off run's workload (``test=workload``, func, TT).

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Release 2.0
     - Release 2.2
     - Change
   * - macro clock pins (18 memory pins and the PLL's reference)
     - 48.41
     - 17.83
     - -30.58
   * - other macro pins
     - 0.19
     - 0.19
     - 0
   * - clock tree (2.0: 295 buffers, 62 gates; 2.2: 286 buffers, 24 gates)
     - 4.34
     - 4.18
     - -0.16
   * - of which the 18 memory clock gates
     - none
     - 0.13
     - +0.13
   * - registers
     - 12.45
     - 12.52
     - +0.07
   * - other logic
     - 5.56
     - 5.71
     - +0.15
   * - leakage
     - 2.24
     - 2.24
     - 0
   * - constant macro loads of the limits
     - 22.30
     - 22.30
     - 0
   * - total
     - 95.48
     - 64.96
     - -30.52

The memory gates give back 30.6 mW on the macro clock pins for 0.13 mW in the
gates. The counter-table banks' clocks run on 8.7 to 10.7% of the edges, the
Bloom banks' on 73.7% (read on every sampled page, and written where the page's
bit was clear) and the FIFO's on 0.2%. The register gates, each one cell above
a tree of its own, take the rest of the tree from 4.34 to 4.05 mW. The level
meets its goal with 11.0 mW to spare, so no cell was resized for power.

Trial placement and global route
--------------------------------

The first build (run ``lp-trial``, commit 814a871) was judged before its
detailed routing was trusted. The clock-tree hooks placed all 18 memory gates
beside their pins on the nearest leaf of the free tree (16 as ``ICGx8DC``, one
as ``ICGx5p33DC``) and kept the six register gates single.

.. list-table::
   :header-rows: 1

   * - Item
     - Placed (estimated wires, ideal clocks)
     - Routed (sign-off extraction)
   * - setup at SS, func
     - +23.3 ps
     - +126.6 ps
   * - setup at SS, shift
     - -55.9 ps (ring ports)
     - +29.0 ps
   * - global-route overflow
     - 0 (3 edges after the first pass, 0 after the second)
     -
   * - densities of the channels and regions
     - 27.4 to 47.9%, east strip north 1.5%
     - within 25 to 60%
   * - static drop, VDD and VSS
     - 1.48%, 1.72% (estimate)
     - 0.76%, 0.81%

The placed drop estimate spreads release 1.0's power per cell over the
placement, so it does not see the gates and reads about twice the routed drop.
In shift mode the ring inputs are bounded by one core period from the port,
which the flow does not time, and at placement ``ring_in_addr[8]`` missed that
bound by 55.9 ps into ``u_ring_node.data_q[3]``. The post-route repair resized
one cell and left +8.0 ps in the flow's extraction, +29.0 ps in sign-off's, over
the +25 ps margin.

.. list-table:: Worst setup path of each class at SS, func
   :header-rows: 1

   * - Class
     - Placed
     - Routed
     - Routed worst path
   * - gate enables
     - +340.6
     - +228.6
     - ``promo_ready`` to ``u_promo_fifo.u_read_gate.u_icg/ENA``
   * - bus
     - +195.8
     - +216.2
     - ``u_rbus_s2.data_q[86]`` to ``rbus_out_data[86]``
   * - ports
     - +97.6
     - +132.4
     - ``snoop_valid`` to ``u_core.request_page_q[7]``
   * - page fan-out
     - +202.6
     - +200.6
     - ``bloom_page_q[9]`` to ``u_bloom_s2_b[2].read_bit_q[4]``
   * - counter-table
     - +117.8
     - +150.0
     - ``u_ct_b[7].read_data_q[48]`` to ``port_wdata_q[117]``
   * - Bloom
     - +56.1
     - +156.7
     - ``u_bloom_s2_b[2].read_word_q[3]`` to ``clear_q``
   * - other
     - +23.5
     - +166.8
     - ``u_sampler.lfsr_q[13]`` to ``product_low_q[21]``

A second build gave the flow the ring ports' shift-mode bound on a virtual
clock, as the 1.1 GHz grade does (run ``lp-trial-ring-bound``). Its post-route
repair left +322.4 ps in shift, but +69.6 ps in func at SS and only +3.75 ps of
hold at FF in the flow's extraction, under the hold margin of +5 ps. It was not
taken, and the level keeps release 2.0's flow constraints.

Closure
-------

The first whole sign-off on the main build (``lp-record``, with ``--record``)
passed: SIGNOFF PASS, 29 passed, with the goals check at 64.956 mW (at most
76). No repair after the flow's own post-route stage was needed.

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  power        4 of 4 items passed, 692 s
   PASS  slack        39 of 39 items passed, 296 s
   PASS  clocks       13 of 13 items passed, 1048 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hpf_ct8_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.2
   * - setup at SS, func and shift
     - +104.2, +46.5 ps
     - +126.6, +29.0 ps
   * - hold at SS, TT, FF (func)
     - +24.0, +17.0, +9.0 ps
     - +17.7, +13.6, +8.5 ps
   * - insertion, skew at SS
     - 308.7, 34.5 ps
     - 305.8, 34.6 ps
   * - insertion, skew at TT and FF
     -
     - 234.0, 28.7 ps and 194.5, 27.0 ps
   * - macro clock pins at SS
     - 263.2 to 285.8 ps
     - 256.6 to 274.6 ps
   * - ``core_clk_out`` latency at SS
     - 28.7 ps
     - 28.9 ps
   * - clock slew, worst register pin
     - 43.4 ps
     - 42.2 ps
   * - static drop VDD, VSS
     - 1.49%, 1.73%
     - 0.76%, 0.81%
   * - static drop VDDA, VSSA
     - 0.073%, 0.855%
     - 0.073%, 0.855%
   * - SLVT share
     - 1.6%
     - 2.5%
   * - spares, placed and routed
     - 1.60%
     - 1.87%, 1.60%, every kind within 20.2 um
   * - cells, synthesized and placed
     - 41,227, 53,497
     - 41,041, 53,649
   * - failure rate, jitter taken off
     - 4.1e-5 FIT
     - 4.6e-4 FIT

The level's clock check lists the 18 macro clock pins, each the only load of
its own gate. Its failure rate is led by the core reset's asserting pair, which
keeps 614.9 ps to settle (647.4 ps in release 2.0) and gives 4.4e-4 FIT.

The same layout then passed the release bars on the main build (run
``lp-release-bars``): SIGNOFF PASS, 30 passed, with the record compared.

Hand-off
--------

The level's timing models give the port register offset of ``core_clk`` as
230.7, 174.6 and 143.4 ps at SS, TT and FF, against 231.4, 174.9 and 143.6 ps
in release 2.0, within 1 ps at every corner. Every port register lies within
11.6 ps of the mean at SS (sign-off bound 50 ps). The register gates so keep
the offset where the released tree put it, and the station gates needed no
fall-back to equal depth. ``make handoff-ct8-lp`` on the main build (run
``lp-handoff``, 85 minutes beside the release bars, with the six timing models
made one after another) wrote and checked the views: the models lie within
+0.01 and -0.06 ps of the flat timing, the hand-off constraints within 1 ps of
the final timing, and the scan ports read ``scan_in`` hold +2,977.2 ps at SS
and ``scan_out`` early +3,060.2 ps at FF against the falling edge of
``test_clk``.

Bad inputs
----------

The level's new checks were seen to fail on the main build (run
``lp-gate-rejects``). The clock check, with one counter-table bank's clock pin
moved onto the net that clocks its gate, read ``memory_clock_pins_behind_own_gate
17 of 18`` and failed. The power breakdown rejected a truncated instance table
and an activity file without the clock net of ``u_ct_b[3]``'s macro.

Clock-gate scan enable
----------------------

Added after the clean run below, at 3921b46, on the main build, whose final
DEFs are those released (run ``gate-scan-enable``). On every routed layout each
clock gate's SE pin leads back through buffers and inverters alone, with an
even number of inverters, to the ``scan_en`` port: 62 of 62 gates in releases
1.0, 1.1 (and so 1.2), 2.0 and 2.1, and 24 of 24 in release 2.2, of which 18
alone drive a macro clock pin. In 2.2 the memory gates sit behind 2 to 7
buffers and 2 to 8 inverters of the scan-enable tree. The bad inputs, one memory
gate's SE moved to its own enable net and to the output of the first inverter
below ``scan_en``, each read ``gates_with_scan_enable_on_se 23 of 24`` and failed
on that gate. ``make signoff`` does not run this check.

CI
--

``.ci/run`` passed in a clean clone of 35568a4 with an empty environment and
home folder in 59.5 minutes (run ``ci-2.2``), beside the clean release run,
with every part of ``make test`` passing (the level's bench, coverage, mutants,
fault and proofs, and the clock muxes with their bad inputs among them) and the
four flows through placement with their floorplan checks and bad inputs. That
is within the 180-minute limit and three times the aim of 20 minutes.

From 3817cde ``.ci/run`` runs the four flows through placement side by side
(``make ci-flows``, three threads each) beside ``make test``, once the source
copies are made, instead of one after another after it. In a clean clone of
3817cde with an empty environment and home folder it passed in 30.6 minutes
(run ``ci-2.2b``), beside the second clean release run below and a rerun of
the older levels' own checks (load average up to about 31 on 15 cores):
every part of ``make test`` passed, and the four floorplan checks passed and
rejected their bad inputs. With no other run on the machine but a
3-minute one at its start, a clean clone of 46f99be (the same scripts) passed
in 18.9 minutes (run ``ci-2.2c``).

Function
--------

The bench passes unchanged on the RTL and both netlists (12 of 12 runs, 2.0
cycles a page, latency 14), with lines 521 of 521, branches 234 of 234, control
mutants 20 of 20 and the fault caught. The mutant draw caught 29 of 30. The
survivor holds the ring clock mux's select inverter at 0, which only test mode
shows; ``make test-clock-mux`` catches it, and the sign-off command still counts
it (see *Timisoara-HPF verification*, *Power-recovered derivative*). ``make
formal-ct8-lp`` proves the gates and the banks on the level's copy in about 5
minutes. The placed netlist is proved equal to the level's RTL.

Clean checkout
--------------

A clean clone of 35568a4 was built and signed off with an empty environment
and home folder (run ``release-2.2``). The five layouts were built first, four
levels side by side (12.8 minutes), and ``make signoff`` then took 166.3
minutes. Every level's sign-off passed, and the final DEFs of 1.0, 1.1, 2.0
and 2.1 are those released, 2.2's equal to the main build's.

.. list-table:: Clean checkout of release 2.2
   :header-rows: 1

   * - Part
     - Minutes
     - Sign-off
     - Own checks
     - Final DEF (SHA-256, first 16)
   * - 1.0 ``hpf``
     - 19.0
     - SIGNOFF PASS, 28 passed
     - stopped at the clock check
     - ``eaa6d12aa2dfa8d4``
   * - 1.1 ``hpf``
     - 19.7
     - SIGNOFF PASS, 30 passed
     - stopped at the clock check
     - ``1ecc80dd249a09e5``
   * - 1.2 ``hpf``
     - 21.6
     - SIGNOFF PASS, 30 passed
     - stopped at the clock check
     - that of 1.1
   * - 2.0 ``hpf_ct8``
     - 30.2
     - SIGNOFF PASS, 29 passed
     - stopped at the clock check
     - ``a91d4ee70908e185``
   * - 2.1 ``hpf_ct8_1100``
     - 36.4
     - SIGNOFF PASS, 29 passed
     - stopped at the clock check
     - ``57db9c006ebfc8a6``
   * - 2.2 ``hpf_ct8_lp``
     - 39.4
     - SIGNOFF PASS, 29 passed
     - all pass
     - ``a87efcc720cd0c0a``

``make signoff`` therefore failed. The clock check of every level but 2.2 ended
with ``expected boolean value but got ""``: the memory-gate item read
``CLOCK_MEMORY_GATES`` as a boolean, and make passes it empty to every other
level. The main build had run the new check only on 2.2. The fix (abc160f)
reads an empty value as off, and the clock check of release 2.0 then passed on
the clean checkout's own sign-off run; the own checks of 1.0 to 2.1 have not
been run again from a clean checkout since.

Each level's hand-off and rejects were started in the same checkout once its
sign-off had ended. The first chains started at once, because their marker
matched make's echo of the recipe, and were stopped within 8 minutes before
any view was written; they were started again on the lines that make signoff
prints.

.. list-table:: Hand-off and rejects in the clean checkout
   :header-rows: 1

   * - Target
     - Minutes
     - Result
   * - ``handoff-rel12``, ``handoff-ct8``, ``handoff-ct8-1100``
     - 32.4, 34.5, 39.5
     - passed (views, models, hand-off constraints)
   * - ``own-checks-rejects``, ``-eco11-``, ``-rel12-``, ``-ct8-rejects``
     - 37.4, 0.1, 2.9, 9.4
     - passed, every bad input rejected
   * - ``own-checks-ct8-1100-rejects``
     - 5.5
     - passed, every bad input rejected
   * - ``handoff-ct8-lp`` and ``own-checks-ct8-lp-rejects``
     - 19.1, 17.7
     - failed: both were started side by side, and the rejects rebuilt the
       timing models that the hand-off was writing (``mv: cannot stat
       build/ct8_lp/models/func_ss.arcs.new``), so neither is counted; the
       hand-off passed alone on the main build (``lp-handoff``)

The level's own rejects otherwise ran to their ends: every floorplan, drop,
failure-rate and clock bad input that reached its check was rejected.

Clean checkout after the clock check's fix
------------------------------------------

A clean clone of 39d3bb7, which is 35568a4 with the clock check's fix
(abc160f) and records, was built and signed off with an empty environment and
home folder (run ``release-2.2b``). The five layouts were built first, four
levels side by side (7.7 minutes). ``make signoff`` then passed in 200.4
minutes. Each level's hand-off and then its rejects started once that level's
sign-off and own checks had ended, on the line that ``make signoff`` prints
before the next level, and release 2.2's after ``make signoff`` had ended, the
hand-off before the rejects. The whole run took 243 minutes. The final DEFs of
1.0, 1.1, 2.0 and 2.1 are those released, and 2.2's equals the main build's.

.. list-table:: Clean checkout of 39d3bb7 (run ``release-2.2b``)
   :header-rows: 1

   * - Level
     - Sign-off and own checks, minutes
     - Sign-off
     - Own checks
     - Hand-off, minutes
     - Rejects, minutes
     - Final DEF (SHA-256, first 16)
   * - 1.0 ``hpf``
     - 34.7
     - SIGNOFF PASS, 28 passed
     - all pass
     - none at 1.0
     - 34.9, passed
     - ``eaa6d12aa2dfa8d4``
   * - 1.1 ``hpf``
     - 23.9
     - SIGNOFF PASS, 30 passed
     - all pass
     - none at 1.1
     - under 0.1, passed
     - ``1ecc80dd249a09e5``
   * - 1.2 ``hpf``
     - 26.4
     - SIGNOFF PASS, 30 passed
     - all pass
     - 27.0, passed
     - 1.5, passed
     - that of 1.1
   * - 2.0 ``hpf_ct8``
     - 33.0
     - SIGNOFF PASS, 29 passed
     - all pass
     - 32.8, passed
     - 6.5, passed
     - ``a91d4ee70908e185``
   * - 2.1 ``hpf_ct8_1100``
     - 45.7
     - SIGNOFF PASS, 29 passed
     - all pass
     - 35.3, passed
     - 5.8, passed
     - ``57db9c006ebfc8a6``
   * - 2.2 ``hpf_ct8_lp``
     - 36.9
     - SIGNOFF PASS, 29 passed
     - all pass
     - 26.1, passed
     - 8.9, passed
     - ``a87efcc720cd0c0a``

The level's figures in this run are those of ``lp-record``: 64.956 mW, setup
+29.0 ps at SS (shift), hold +8.5 ps at FF, 18 of 18 macro clock pins behind
their own gates at every corner, 4.6e-4 FIT, and the power breakdown adding up
to the run's figure. The clock check of 1.0 to 2.1 passed with the memory-gate
item left off. Before this run, the own checks of 2.1, 2.0, 1.2, 1.1 and 1.0
were run again at 39d3bb7 in the first clean checkout, as an early warning,
and passed; they are not counted. The timings are longer than in the first
clean run because that rerun and a CI run shared the machine for the first
hour. The hand-off targets are the four parts of ``make handoff``, and the
rejects targets the six ``own-checks-*-rejects`` aggregates; the bad inputs of
the bench and the proofs are part of ``make test`` (run ``ci-2.2b``). Two
rejects targets lie outside both, and were then run in the same checkout at
3817cde, whose metal-only scripts are those of 39d3bb7. ``make
eco-metal-rejects``, on release 1.1's metal-only change
(``ECO_METAL_DIR=build/eco_1_1``, 3.3 minutes), passed: the patch step refused
a gated new register and a spare out of reach, and the frozen comparison
failed the layout with a moved cell. The clock-gate scan-enable check, added
after 39d3bb7, and its rejects gave the figures of ``gate-scan-enable``.

Not checked
-----------

* The memory gates' enables are proven on the wrappers; that ``scan_en``
  reaches their SE pins is checked on the routed layout (run
  ``gate-scan-enable``, added after the release) and not proved on the RTL.
* The placed drop estimate does not see the gates.
* The power is that of one workload at TT; a run that reads the Bloom banks less
  often would gain more.
