Synchronizer failure rates of release 1.1
=========================================

Every synchronizer of release 1.1 was given a failure rate from its settling
time on the final layout and the resolution of its first stage in the circuit
simulator. The layout is that of release 1.1 (commit 0b6190d) in the main build
(final DEF SHA-256 ``1ecc80dd249a09e5...``), with the SS parasitics of its
sign-off run (``build/signoff/hpf_1_1``, ``SS.spef`` SHA-256
``c0326ebf84b1ea32...``). The scripts are those of commits 595efbb, adfb182
and c41e468, and every figure below is in the build folder ``build-mtbf``, made
as

.. code-block:: text

   make -f Makefile -f sync.mk MTBF_DIR=build-mtbf mtbf-characterize
   make -f Makefile -f sync.mk MTBF_DIR=build-mtbf mtbf
   make -f Makefile -f sync.mk MTBF_DIR=build-mtbf mtbf-rejects

The characterization took 6 minutes 56 seconds with six simulations side by
side (460 runs), and a second run gave the same figures. ``mtbf`` took
46 seconds, nearly all of it the timing session on 4 threads, and
``mtbf-rejects`` 44 seconds.

The block's synchronizers together fail 4.1e-6 times in 10\ :sup:`9` hours
(MTBF 2.8e10 years), against the target of 0.01 FIT. Every synchronizer meets
it alone, and the release of the core reset takes nearly all of the total.
The check now also takes the jitter of the capture clock off every settling
time, which gives release 1.1 1.36e-5 FIT and release 2.1 0.0067 FIT
(`Clock jitter`_).

Method
------

Each synchronizer is a first stage that can go metastable and a second stage
that must see it resolved. Its failure rate is

.. math::

   \lambda = T_w \, f_{clock} \, f_{data} \, e^{-t_r / \tau}

where f\ :sub:`clock` is the capture clock, f\ :sub:`data` the worst rate of
the event at its input, and t\ :sub:`r` the time left for resolution. The
block's rate is the sum over all synchronizers.

The settling time is measured by ``scripts/sync_settle.tcl`` in one timing
session on the final DEF and ``SS.spef`` with the kit's SS Liberty, in
functional mode with the clocks propagated, without the derates and the clock
uncertainty. It is the capture period less the first stage's clock to QN, the
wire and gates to the second stage's D pin, the second stage's setup, and the
skew between the late launch clock and the early capture clock less their
common path, as the setup check takes it. A capture clock later than the
launch would get no credit, but every skew came out against the settling time.
The script checks that the result equals the setup slack of the path, and
the rate script then takes the capture clock's jitter off it (`Clock jitter`_). The characterized clock to QN came out 3.9
to 24 ps slower than the timer's, the most where a ring-domain instance drives
less than the characterized load, and that difference is taken off the
settling time to give t\ :sub:`r`.

The flop cells found in first-stage positions are DFFHQNx1 (``LOCK``, ``req``
and ``ack``), SDFHx1 (the two synchronizers of release 1.1, and the plain flops
that carry the assertion of each reset) and DFFASRHQNx1 (the release of each
reset, where ``RESETN`` rises near the clock with D tied high). They are
simulated by ``scripts/metastability.py`` with the kit's extracted LVT cell
netlists and BSIM-CMG SS models at 0.63 V and 100 C, from the deck
``characterization/metastability.sp``. The clock and input ramps and the load
are the worst of the cell's core-domain synchronizers on the layout
(``characterization/cases.csv``). The input is moved against the clock edge,
and bisection on whether QN takes the new value finds the metastable offset to
within 6e-5 fs. Both sides of that offset are then swept at four points a
decade from 1e-6 to 10 ps, and the time from the clock to the last crossing of
QN through half the supply is recorded.

DFFASRHQNx1 showed why the last crossing counts. Near its metastable offset QN
falls about 104 ps after the clock on both sides, and on the miss side it rises
again when the master resolves, up to 307 ps after the clock. The first
crossing alone gave no exponential region at all.

At each distance d from the metastable offset the later side is fitted to
t = t\ :sub:`0` - τ ln(d / 1 ps) over the exponential region: distances of at
least 1e-5 ps, below which the solver's noise and the bisection's bracket show,
and delays at least four τ over the nominal clock to QN (the delay at 120 ps of
setup). Points more than four times the median residual off a first line are
dropped and the line is fitted again. The window is
T\ :sub:`w` = 2 ps · exp((t\ :sub:`0` - t\ :sub:`nom`) / τ), both sides of the
metastable offset. For data flops the edge with the higher failure rate is
used for each synchronizer, for every data transition.

The check fails on a missing figure, a fit with R² below 0.995, a residual
above 15% of τ or fewer than six points, a capture clock without an entry in
the jitter table, and on a block total of 0.01 FIT or more.

Fits
----

.. list-table:: Resolution at SS, 0.63 V, 100 C
   :header-rows: 1

   * - Cell and event
     - τ (ps)
     - T\ :sub:`w` (ps)
     - Nominal (ps)
     - Fit range (ps)
     - Points
     - RMS residual (ps)
     - R²
   * - DFFHQNx1, D rising
     - 11.87
     - 1.62
     - 63.6
     - 1.8e-5 to 0.01
     - 12 (1 dropped)
     - 0.35
     - 0.99978
   * - DFFHQNx1, D falling
     - 11.58
     - 3.61
     - 64.0
     - 1e-5 to 0.032
     - 15
     - 0.40
     - 0.99981
   * - SDFHx1, D rising
     - 11.35
     - 6.08
     - 89.7
     - 1e-5 to 0.056
     - 14 (1 dropped)
     - 1.18
     - 0.99862
   * - SDFHx1, D falling
     - 12.09
     - 4.96
     - 89.1
     - 1e-5 to 0.032
     - 15
     - 1.20
     - 0.99842
   * - DFFASRHQNx1, reset release
     - 16.68
     - 5.52
     - 66.9
     - 1e-5 to 0.018
     - 14
     - 2.13
     - 0.99697

The two data flops share one latch and resolve alike, with τ between 11.3
and 12.1 ps. The scan mux of SDFHx1 does not slow its resolution. It needs
20 ps more setup at the metastable offset, and at the spare flops' load of
3.8 fF its nominal clock to QN is 26 ps longer, which widens the window. From
the release of its reset DFFASRHQNx1 resolves more slowly (τ 16.7 ps). Its
local slope is about 15.5 ps below 1e-4 ps and rises to 20 ps at 0.01 ps as the
runt on QN shortens, so the fit over the whole region reads τ about 1 ps above
the small-signal value, which is pessimistic.

SDFHx1 was simulated at the solver's default tolerance (reltol 1e-3), because
at 1e-4 one of its runs had not finished after three and a half minutes. Its residuals of
1.2 ps are that noise. The other cells ran at 1e-4, whose noise floor lay at
about 2e-5 ps.

Settling times
--------------

.. list-table:: Settling time at SS on the final layout (ps)
   :header-rows: 1

   * - Synchronizer
     - First and second stage
     - Period
     - Clock to QN
     - Wire and gates
     - Setup
     - Skew
     - Settling time
   * - core reset, release
     - ``u_core_reset.meta_q`` to ``sync_q`` (DFFASRHQNx1, DFFASRHQNx1)
     - 1,000
     - 62.91
     - 15.53
     - 17.63
     - 0.38
     - 903.54
   * - core reset, assertion
     - ``u_core_reset.pipe_q`` to ``reset_q`` (SDFHx1, SDFHx2)
     - 1,000
     - 82.86
     - 89.23
     - 36.78
     - 12.44
     - 778.70
   * - ring reset, release
     - ``u_ring_reset.meta_q`` to ``sync_q`` (DFFASRHQNx1, DFFASRHQNx1)
     - 5,000
     - 60.97
     - 15.88
     - 18.84
     - 0.16
     - 4,904.15
   * - ring reset, assertion
     - ``u_ring_reset.pipe_q`` to ``reset_q`` (SDFHx1, SDFHx2)
     - 5,000
     - 65.06
     - 24.14
     - 24.85
     - 2.37
     - 4,883.57
   * - ``LOCK`` into the ring
     - ``u_lock_sync`` (DFFHQNx1, SDFHx1)
     - 5,000
     - 55.20
     - 26.87
     - 30.45
     - 5.44
     - 4,882.03
   * - ``req`` into the core
     - ``u_crossing_core.u_req_sync`` (DFFHQNx1, SDFHx1)
     - 1,000
     - 59.68
     - 15.64
     - 22.51
     - 0.37
     - 901.80
   * - ``ack`` into the ring
     - ``u_crossing_ring.u_ack_sync`` (DFFHQNx1, SDFHx1)
     - 5,000
     - 52.80
     - 15.30
     - 24.34
     - 0.14
     - 4,907.41
   * - crossing reset into the ring
     - ``spare_middle_7_flop`` to ``spare_east_south_7_flop`` (SDFHx1, SDFHx1)
     - 5,000
     - 68.94
     - 24.32
     - 25.17
     - 1.28
     - 4,880.28
   * - answer into the core
     - ``spare_east_south_4_flop`` to ``spare_east_south_5_flop`` (SDFHx1, SDFHx1)
     - 1,000
     - 82.87
     - 17.39
     - 20.36
     - 2.34
     - 877.04

The new synchronizers of release 1.1 lose little to their spare flops. The
ring's pair, whose first stage lies 35.6 um from its pins, spends 24.3 ps on
wire and a spare inverter, and the core's pair 82.9 ps of clock to QN into
3.78 fF, 23 ps more than the ``req`` synchronizer. The shortest settling time
is that of the core reset's assertion, whose second stage stands on another
leaf of the tree behind 89 ps of wire and gates.

Failure rates
-------------

The worst rates that the specification allows at each input are derived from
its clocks and rules. ``ring_clk`` runs at 200 MHz at most, a handshake takes
six of its cycles, a reset input stays low at least 20 ns, and ``LOCK`` rises
20 ``REFCLK`` cycles of at least 9.9 ns after ``EN``. The crossing reset and
its answer make one loop per core reset, and each change must pass two ring
flops and the answer flop before the next, so a loop takes at least four ring
cycles. A reset input counts its releases for the first stage and its
assertions for the plain flops, and the core reset adds those of ``LOCK``.

.. list-table:: MTBF at SS
   :header-rows: 1

   * - Synchronizer
     - Event rate (MHz)
     - Clock (MHz)
     - t\ :sub:`r` (ps)
     - MTBF (years)
     - FIT
   * - core reset, release
     - 55.05
     - 1,000
     - 899.5
     - 2.78e10
     - 4.10e-6
   * - core reset, assertion
     - 55.05
     - 1,000
     - 772.5
     - 6.38e14
     - 1.79e-10
   * - ring reset, release
     - 50
     - 200
     - 4,898.2
     - 2.08e115
     - 5.5e-111
   * - ring reset, assertion
     - 50
     - 200
     - 4,859.5
     - 2.09e162
     - 5.5e-158
   * - ``LOCK`` into the ring
     - 10.1
     - 200
     - 4,873.6
     - 1.71e167
     - 6.7e-163
   * - ``req`` into the core
     - 66.67
     - 1,000
     - 897.9
     - 2.03e20
     - 5.63e-16
   * - ``ack`` into the ring
     - 66.67
     - 200
     - 4,896.6
     - 1.80e167
     - 6.3e-163
   * - crossing reset into the ring
     - 100
     - 200
     - 4,860.1
     - 1.10e162
     - 1.0e-157
   * - answer into the core
     - 100
     - 1,000
     - 870.8
     - 1.20e18
     - 9.54e-14
   * - block
     -
     -
     -
     - 2.78e10
     - 4.10e-6

The target is taken as 1 FIT for all synchronization failures of the chip,
shared by up to 100 blocks like this one, so the block must stay below 0.01
FIT. It does so by a factor of about 2,400. The release of the core reset
sets the total, because its cell resolves most slowly and its input may change
most often of the core-domain synchronizers. The ring-domain synchronizers
have five core periods to settle and contribute nothing that counts.

.. code-block:: text

   mtbf: core_reset_release       settle   903.54 ps  resolve   899.53 ps  tau 16.677 ps  window     5.52 ps   2.78e+10 years    4.1e-06 FIT
   mtbf: crossing_reset_answer    settle   877.04 ps  resolve   870.82 ps  tau 12.093 ps  window     4.96 ps    1.2e+18 years   9.54e-14 FIT
   mtbf: block total 4.1e-06 FIT against 0.01 FIT
   mtbf: PASS

Clock jitter
------------

A synchronizer has one period of its capture clock to settle, and a period
that jitter shortens takes the same time off its resolution. The check takes
the period jitter of each capture clock off the settling time before t\ :sub:`r`
is formed, at the whole peak-to-peak figure, as the setup uncertainty does.
The figures are read from ``characterization/clock_jitter.csv``, one row a
clock, and the check prints the figure and its basis for every capture clock.

.. list-table:: Jitter taken off the settling time
   :header-rows: 1

   * - Clock
     - Jitter (ps)
     - Basis
   * - ``core_clk``
     - 20
     - the PLL's period jitter, at most 20 ps peak to peak (specification,
       *Clocking*), which the 1.1 GHz grade keeps (*Speed grade 1.1 GHz*,
       *Clocks and constraints*)
   * - ``ring_clk``
     - none stated
     - port clock, for which the specification states no jitter
   * - ``ref_clk``
     - none stated
     - port clock, captures no synchronizer
   * - ``test_clk``
     - none stated
     - port clock, captures no synchronizer

Nothing is taken off the ring-domain synchronizers, because the specification
states no jitter for ``ring_clk``, and each line of the check's output says so.
The other 10 ps of the setup uncertainty, for supply noise on the clock tree,
stay on the settling time.

Every level was run on the routed layout and SS extraction of the main build.
The settling times were measured once per level with ``make mtbf-settle`` and
the level's tables and constraints, and the rates were computed on them by the
rate script of commit f998370 (before) and by the current one (after). Release
1.0 has no failure-rate rule of its own and was given the table of release 1.1
without the crossing reset and its answer, which release 1.0 does not have.
The grade ran with its own constraints and PLL views at 909 ps.

.. list-table:: Runs
   :header-rows: 1

   * - Release, level
     - Final DEF (SHA-256)
     - Extraction
     - Build folder
   * - 1.0, ``hpf``
     - ``build/final`` (``eaa6d12aa2dfa8d4...``)
     - ``build/signoff/hpf``
     - ``build-mtbf/hpf_1_0``
   * - 1.1, ``hpf``
     - ``build/eco_1_1/final`` (``1ecc80dd249a09e5...``)
     - ``build/signoff/hpf_1_1``
     - ``build-mtbf/hpf_1_1``
   * - 1.2, ``hpf``
     - ``build/eco_1_1/final`` (``1ecc80dd249a09e5...``)
     - ``build/signoff/hpf_1_2``
     - ``build-mtbf/hpf_1_2``
   * - 2.0, ``hpf_ct8``
     - ``build/ct8/final`` (``a91d4ee70908e185...``)
     - ``build/signoff/hpf_ct8``
     - ``build-mtbf/hpf_ct8``
   * - 2.1, ``hpf_ct8_1100``
     - ``build/ct8_1100/final`` (``57db9c006ebfc8a6...``)
     - ``build/signoff/hpf_ct8_1100``
     - ``build-mtbf/hpf_ct8_1100``

The worst pair of each level is the same before and after.

.. list-table:: Failure rates at SS without and with the clock's jitter
   :header-rows: 1

   * - Release
     - Worst pair
     - Settling time (ps)
     - t\ :sub:`r` before (ps)
     - t\ :sub:`r` after (ps)
     - Pair FIT before
     - Pair FIT after
     - Block FIT before
     - Block FIT after
   * - 1.0
     - core reset, release
     - 903.54
     - 899.5
     - 879.5
     - 4.10e-6
     - 1.36e-5
     - 4.10e-6
     - 1.36e-5
   * - 1.1
     - core reset, release
     - 903.54
     - 899.5
     - 879.5
     - 4.10e-6
     - 1.36e-5
     - 4.10e-6
     - 1.36e-5
   * - 1.2
     - core reset, release
     - 903.54
     - 899.5
     - 879.5
     - 4.10e-6
     - 1.36e-5
     - 4.10e-6
     - 1.36e-5
   * - 2.0
     - core reset, assertion
     - 647.43
     - 647.4
     - 627.4
     - 5.53e-6
     - 2.89e-5
     - 9.30e-6
     - 4.14e-5
   * - 2.1
     - core reset, release
     - 800.73
     - 797.9
     - 777.9
     - 2.02e-3
     - 6.71e-3
     - 2.02e-3
     - 6.71e-3

Taking 20 ps off multiplies each core-domain rate by e\ :sup:`20/τ`, by 3.3
for the reset flop's release (τ 16.7 ps) and by 5.2 for the scan flop (τ
12.1 ps). Release 2.0 rises most, because its worst pair is the core reset's
assertion, whose first stage is a scan flop with 210.5 ps of wire and gates to
the second. Every level stays under 0.01 FIT. Release 2.1 is
at 0.0067 FIT, and its releasing pair (64.07 ps clock to QN, 25.33 ps of wire
and gates, 18.42 ps of setup and 0.46 ps of skew in 909 ps) would reach the
limit with 6.7 ps less to settle. With the whole 30 ps of setup uncertainty
taken off, the grade would be at 0.012 FIT.

.. code-block:: text

   mtbf: core_clk jitter 20 ps taken off every settling time (PLL period jitter at most 20 ps peak to peak in Clocking)
   mtbf: ring_clk jitter none taken off (port clock with no jitter stated in Clocking)
   mtbf: core_reset_release       settle   800.73 ps  jitter   20 ps  resolve   777.88 ps  tau 16.677 ps  window     5.52 ps    1.7e+07 years    0.00671 FIT
   mtbf: lock                     settle  4887.28 ps  jitter    none  resolve  4881.16 ps  tau 11.874 ps  window     1.62 ps  2.94e+167 years  3.88e-163 FIT
   mtbf: block total 0.00671 FIT against 0.01 FIT
   mtbf: PASS

``make mtbf`` and ``make mtbf-rejects`` were also run through their rules
with the variables of releases 1.1 and 2.1 (``build-mtbf/make_hpf_1_1`` and
``build-mtbf/make_hpf_ct8_1100``), and both passed with the figures above.

Rejects
-------

``tests/sync_mtbf_rejects.sh`` takes the level's synchronizer and jitter
tables, passes the measured inputs and fails each bad case for its own reason:
250 ps of settling time for the core's answer synchronizer, the scan flop's τ
doubled, the reset flop's fit at R² 0.99, the ``LOCK`` synchronizer without a
settling time, and a jitter table without ``ring_clk``. A further case gives
the core reset's release 780 ps to settle. It must pass with every jitter set
to zero and fail with the jitter table, so it fails only because of the jitter.

.. list-table:: The case at 780 ps (block FIT)
   :header-rows: 1

   * - Release
     - No jitter
     - With the jitter
   * - 1.1 and 1.2
     - 0.00677
     - 0.0225
   * - 2.0
     - 0.00542
     - 0.0180
   * - 2.1
     - 0.00701
     - 0.0233

Every case was rejected at releases 1.1, 1.2, 2.0 and 2.1. At release 1.0 the
short answer case passes, because that release has no answer synchronizer.

Not checked
-----------

Only SS was simulated and timed. The 10 ps of setup uncertainty for noise on
the clock tree are not taken off the settling time, and no jitter is taken off
``ring_clk``, for which the specification states none. The cells were simulated
at one slew and load each, the worst of their core-domain instances, and the
ring-domain instances at those figures. Supply noise, device mismatch and aging
of the metastable offset are not modelled. Both sides of the window are assumed
to resolve as the later one does. Scan shift is not covered, because its
failures do not reach a functional state.
