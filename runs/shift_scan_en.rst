Shift timing behind the clock gates
===================================

Every shift constraint file held ``scan_en`` at 1 by case analysis, with the
comment that this holds every clock gate open. In OpenSTA, the timer of the
flow and of the project's scripts, an ICG whose SE is held at 1 passes no clock
edge to its registers. The registers behind the clock gates therefore had no
shift check in the delivered constraints, in the post-route repair, which
reads them, or in the hand-off files ``hpf_shift_ss.sdc`` to
``hpf_shift_ff.sdc``, which the timer writes from them. In ``hpf`` these are
1,966 of the 9,314 chain flops (both read-return stations, the statistics
snapshot and copy, the configuration copy and load), and in release 2.2 every
memory clock pin as well. The project's clock, block model and port slack
scripts freed ``scan_en`` themselves, so their figures were not affected.

Fix
---

* ``constraints/hpf_shift.sdc`` (releases 1.0 and 1.1) and
  ``constraints/hpf_shift_1_2.sdc`` (1.2, 2.0 and 2.2, and 2.1 through
  ``hpf_ct8_1100_shift.sdc``) leave ``scan_en`` free and bound it by one core
  period from the pin, like the other inputs that hold still in shift. The
  shift mode then also times the capture paths at ``test_clk``.
* The sign-off configuration of every level lists the functional inputs as one
  static crossing of the shift mode (see *Sign-off* below).
* The scripts no longer free ``scan_en`` themselves.
* The floorplan stage of the flow hashes ``hpf_shift_1_2.sdc``, which the
  flow's constraints read.
* A new own check, ``make shift-timing``, reads the level's shift file as
  delivered on the sign-off run's layout and parasitics at SS and FF, and
  ``check-handoff-sdc`` runs it on the hand-off shift files at SS and FF (see
  *Timisoara-HPF verification*, *Shift-mode constraints*).

Layouts
-------

Run ``shift-layouts`` built the layouts of 1.0, 2.0, 2.1 and 2.2 from an empty
build folder, then again from synthesis with the new shift files and the new
floorplan stamp, on 8 threads each, four side by side (about 2.5 minutes).
The post-route repair, which times shift with the delivered file, found no
shift miss that it had not found before, and every final DEF equals the
released one:

.. list-table::
   :header-rows: 1

   * - Level
     - Post-route repair in shift, before repair (slow, fast)
     - Final DEF
   * - 1.0
     - setup +164.57 / +594.47 ps, hold +25.02 / +7.56 ps, no miss
     - ``eaa6d12aa2dfa8d4``, as released
   * - 2.0
     - setup -40.23 ps (the ring input path that release 2.0 mended the same
       way, 3 cells resized) / +499.92 ps, hold +17.23 / +9.83 ps
     - ``a91d4ee70908e185``, as released
   * - 2.1
     - setup +205.77 / +566.87 ps, hold +25.36 / +9.02 ps, no miss
     - ``57db9c006ebfc8a6``, as released
   * - 2.2
     - setup -0.27 ps (as in release 2.2, 1 cell resized) / +523.43 ps, hold
       +17.64 / +8.64 ps
     - ``a87efcc720cd0c0a``, as released

Release 1.1 is the metal-only change on 1.0's layout and 1.2 signs off 1.1's
layout, so no layout changed and no ECO was needed.

Sign-off
--------

A trial of the timing checks on release 1.0 with ``scan_en`` free and unbounded
(run ``shift-trial``) failed the constraints check, since the sign-off wants
every input timed:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 645 s
           fail input_delay/shift: 1 inputs have no set_input_delay: scan_en
           fail endpoints/shift: 9377 endpoints are unconstrained: u_core.bloom_page_q[0]$_DFFE_PP_/SE, ...

With the bound, the first whole run of release 1.0 (``shift-first``) failed the
crossing check, because the search now follows the functional inputs, which
shift bounds with no clock, into their registers. It was stopped there:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed, 74 s
           fail unlisted/shift: 4065 crossings with no [[crossing]] entry: promo_ready (asynchronous)
           to u_core.u_promo_fifo.u_macro.ren_in (test_clk), rbus_in_data[9] (asynchronous) to
           u_rbus_s1.data_q[9] (test_clk), ...

The tester holds these inputs still while the chains shift and through each
capture cycle, so each level's configuration lists them as one static crossing
of the shift mode, which the sign-off takes on its reason and prints as not
verified. Run ``shift-scan-en`` then ran ``make signoff`` on the main build at
69a4631, with every level recorded in ``runs/signoff.csv``. It passed in
191 minutes, SIGNOFF PASS and every own check for all six levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func / shift SS
     - Hold, shift SS / TT / FF
     - Timed endpoints, before and after
     - Endpoints under exceptions, before and after
   * - 1.0
     - +125.0 / +177.0 ps
     - +24.2 / +13.8 / +6.3 ps
     - 41,636 to 51,013
     - 2,323 to 11,700
   * - 1.1
     - +125.0 / +176.6 ps
     - +24.2 / +14.4 / +6.3 ps
     - 41,650 to 51,027
     - 2,327 to 11,704
   * - 1.2
     - +125.0 / +176.6 ps
     - +24.2 / +14.4 / +6.3 ps
     - 41,650 to 51,027
     - 2,311 to 11,688
   * - 2.0
     - +104.2 / +46.5 ps
     - +21.6 / +17.0 / +9.0 ps
     - 45,148 to 55,264
     - 2,311 to 12,427
   * - 2.1
     - +31.1 / +209.8 ps
     - +21.7 / +13.0 / +6.8 ps
     - 45,148 to 55,264
     - 2,311 to 12,427
   * - 2.2
     - +126.6 / +29.0 ps
     - +17.7 / +13.6 / +8.5 ps
     - 45,072 to 55,150
     - 2,296 to 12,374

Every slack figure equals the one of the level's release record. The sign-off
command frees a clock gate held open for its own slack, so it had timed these
registers already. The endpoints that it times rise by the scan-enable pins
(9,377 in 1.x, 10,116 and 10,078 in the derivatives), all of them under the new
bound, and the functional paths that shift now reaches gave no new worst path.

The new own check passed at SS and FF at every level, with no clock pin
without a ``test_clk`` edge and no unconstrained endpoint:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock pins (memories), tied spares
     - Endpoints bounded by ``set_max_delay`` alone
   * - 1.0
     - 9,408 (16), 68
     - 9,946 of 9,947, the other being ``core_clk_out``
   * - 1.1, 1.2
     - 9,408 (16), 61
     - 9,946 (1.1) and 9,938 (1.2) of 9,947 and 9,939
   * - 2.0, 2.1
     - 10,161 (18), 78
     - 10,677 of 10,678
   * - 2.2
     - 10,161 (18), 78
     - 10,623 of 10,624

Hand-off
--------

Run ``shift-handoff`` wrote and checked the views of releases 1.2, 2.0, 2.1 and
2.2 again (``make handoff-rel12``, ``handoff-ct8``, ``handoff-ct8-1100``,
``handoff-ct8-lp``), each after its level's sign-off, and then ran each level's
rejects. The hand-off shift files no longer hold ``scan_en``, they time exactly
as the final timing does in both modes at every corner, and they pass the new
check at SS and FF. The timing models stay within +0.01 and -0.06 ps of the
flat block.

The scan ports' windows count from the mean clock arrival at the registers,
which now takes in the registers behind the gates, so the scan-port slacks
moved by up to 2.2 ps:

.. list-table::
   :header-rows: 1

   * - Level
     - ``scan_in`` hold at SS, before and after
     - ``scan_out`` early at FF, before and after
   * - 1.2
     - +2,965.2 to +2,965.9 ps
     - +3,061.6 to +3,062.9 ps
   * - 2.0
     - +2,973.6 to +2,974.3 ps
     - +3,052.2 to +3,053.3 ps
   * - 2.1
     - +2,970.8 to +2,971.7 ps
     - +3,063.3 to +3,063.5 ps
   * - 2.2
     - +2,977.2 to +2,975.0 ps
     - +3,060.2 to +3,061.2 ps

The rejects of every level passed, the new check's among them on releases 1.0
and 2.2. With ``scan_en`` held at 1 it failed on 2,942 and 2,946 endpoints, and
with ``scan_en`` free but unbounded on 9,377 and 10,078 scan-enable pins. The
hand-offs of 1.2, 2.0, 2.1 and 2.2 took 54, 56, 54 and 48 minutes beside the
sign-off of the next level, and the rejects from seconds to 10.8 minutes a level.

CI
--

``.ci/run`` passed in a clean clone with an empty environment and home at
69a4631 in 27.0 minutes beside the sign-off (``ci-30a``), and at the records'
commit in 18.3 minutes with the machine nearly idle (``ci-30b``).

Not checked
-----------

* The run was made on the main build, whose layouts were built in this run
  from an empty build folder, and not in a clean checkout.
* The functional inputs and ``scan_en`` have no hold check in shift, and the
  static crossing of the functional inputs rests on its stated reason.
