Hand-off constraints, parasitics and analog-supply report
=========================================================

The views used to copy ``constraints/hpf_func.sdc``, ``hpf_shift.sdc`` and
``hpf_common.sdc``. Those files source the sign-off installation's script to
place the port budgets against the routed tree, so they could not be read
outside this machine. The views also held ``hpf_ss.spef`` and ``hpf_ff.spef``,
which were one extraction under two names.

``make views`` now writes ``hpf.spef`` (the flow's extraction, the kit's single
RC set), six SDC files written by the timer from each mode's constraints on the
final layout, and ``hpf_analog_supply_ir.rst``. The timing session and the
check are ``scripts/handoff_timing.tcl`` and ``scripts/check_handoff_sdc.py``
(``make check-handoff-sdc``). The runs below used commit c9c4182 on a copy of
the main build's routed layout, which was built before commit 7676176. The
rules were called by name with the final GDS held as up to date, because the
stamps had moved since that layout (new PLL views and flow constraints), and
with 4 threads a session.

Per-corner files
----------------

The budgets refer to the register whose clock arrival lies nearest the mean at
the session's corner, and in the functional mode that register differed at
every corner, so each mode has one file a corner. Shift has no port budgets,
and its three files differ only in the library names of the derates.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` reference pin
     - ``ring_clk`` reference pin
   * - SS
     - ``u_core.u_ct_b[0].u_bank.capture_q$_SDFF_PP0_/CLK``
     - ``u_crossing_ring.stats_q[168]$_DFF_P_/CLK``
   * - TT
     - ``u_core.u_bloom_s2_b[3].u_bank.port_wdata_q[18]$_DFFE_PP_/CLK``
     - ``u_crossing_ring.cfg_copy_q[22]$_DFF_P_/CLK``
   * - FF
     - ``u_core.u_ct_b[1].u_bank.update_sweep_q$_SDFFE_PP0P_/CLK``
     - ``u_crossing_ring.stats_q[208]$_DFF_P_/CLK``

The layout tool can also write such a file from its own database, but it
resolves the budgets with a stand-in for the sign-off script, which picked
another register at every functional corner. Its files stayed within 1 ps of
the final timing but not on it (0.63 ps of setup and 0.68 ps of hold at func
TT), so the files are written by OpenROAD's timer, the one that gives the final
timing.

Hand-off against the final timing
---------------------------------

Each hand-off session read only ``hpf.v``, ``hpf.spef``, the kit's Liberty of
the corner, the macros' and the PLL's Liberty and the delivered SDC, in a fresh
OpenSTA. The final timing read the final DEF, the same SPEF and the project's
SDC in OpenROAD, with the same OpenSTA 3.1.0 inside. Both agree exactly on the
worst slacks and on the slack through each of the 1,310 ports.

.. code-block:: text

         mode  corner setup final  hand-off hold final  hand-off ports
   PASS  func  SS        100.1329  100.1329    15.1077   15.1077  1310
   PASS  func  FF        269.3427  269.3427     0.4011    0.4011  1310
   PASS  shift SS        142.7900  142.7900    24.4237   24.4237  1310
   handoff sdc: PASS

.. list-table:: Worst slack on the present layout (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup, final and hand-off
     - Hold, final and hand-off
   * - func SS
     - 100.1
     - 15.1
   * - func TT
     - 214.0
     - 5.7
   * - func FF
     - 269.3
     - 0.4
   * - shift SS
     - 142.8
     - 24.4
   * - shift TT
     - 435.6
     - 16.7
   * - shift FF
     - 587.7
     - 9.4

Against the sign-off command
----------------------------

The present layout is not the one that was signed off, so the same writer and
check were also run on the layout of run ``release`` (commit 7676176), with that
commit's constraints and PLL views, and compared with that run's report. There
too the hand-off equals the final timing. The sign-off command extracts the
layout on its own, and its extraction gives the wires less capacitance than the
flow's (the AND4x2 output on the worst shift path sees 7.71 fF against 8.1 fF),
so its setup slacks are larger. With the sign-off's own SPEF in place of the flow's,
the final timing reproduced the sign-off slacks within 0.1 ps, apart from
shift hold at TT (+0.07 ps) and FF (+0.89 ps), which was not traced further.

.. list-table:: Layout of run release (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup, hand-off
     - Setup, sign-off
     - Hold, hand-off
     - Hold, sign-off
   * - func SS
     - 88.1
     - 93.3
     - 17.97
     - 17.95
   * - func TT
     - 202.1
     - 204.5
     - 9.03
     - 12.12
   * - func FF
     - 261.1
     - 262.6
     - 5.91
     - 6.70
   * - shift SS
     - 96.4
     - 113.9
     - 17.97
     - 17.95
   * - shift TT
     - 405.3
     - 416.1
     - 12.45
     - 12.14
   * - shift FF
     - 573.7
     - 581.0
     - 7.15
     - 6.70

The views are thus up to 17.5 ps pessimistic in setup (shift SS) and up to
3.1 ps in hold (func TT) against the sign-off command, and up to 0.45 ps
optimistic in hold (shift FF).

Bad case
--------

``tests/check_handoff_sdc_rejects.sh`` raises the late input delay of
``rbus_in_data[0]`` in ``hpf_func_ss.sdc`` from 400 to 1400 ps, one line, and
the check fails on it:

.. code-block:: text

   FAIL  func  SS        100.1329 -631.5933    15.1077   15.1077  1310
         setup -631.5933 ps against 100.1329 ps in the final timing
         1 ports differ in slack, first rbus_in_data[0]: setup and hold -631.593323 63.475571 against 368.406708 63.475571 ps
   handoff sdc: FAIL

A reference pin renamed to a hierarchical name also failed: the hand-off
session stopped on a pin that the netlist does not have.

Analog-supply report
--------------------

``hpf_analog_supply_ir.rst`` was written from run ``release`` (commit 7676176):
0.508 mV (0.073%) on ``VDDA`` at ``u_pll/VDDA`` and 5.984 mV (0.855%) on
``VSSA`` at ``u_pll/VSSA``, 4.00 mA on each, against the specification's 2%.
The commit is taken from the checkout that holds the run, after the run's
recorded input hashes are found equal to that commit's files. With no sign-off
run in the build folder the rule failed and removed its file:

.. code-block:: text

   FAIL  VDDA no drop analysis
   FAIL  VSSA no drop analysis
   analog supply ir: FAIL

Not checked
-----------

The delivered SDC holds registers chosen on the delivered SPEF. Read with the
sign-off's own extraction, the project's SDC chooses other registers, and the
hand-off files then stood up to 0.68 ps of hold (func TT) from it. The Liberty
views are still refused, so ``make views`` as a whole fails, and the hand-off
files were built by name. Views written before this change (``hpf_ss.spef``,
``hpf_ff.spef`` and the copied SDC) stay in a build folder until it is cleaned.
