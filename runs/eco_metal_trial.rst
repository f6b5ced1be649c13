Metal-only change trial
=======================

The metal-only procedure of the specification (*Metal-only changes*) was tried
once on a copy of the released layout, the main build of commit b9956bb with
the 68 spare groups (final DEF of 23:14, SHA-256 ``eaa6d12aa2dfa8d4...``). The
stage is that of commits ad77acc and c739199, run on 4 threads as

.. code-block:: text

   make eco-metal BUILD_DIR=build-ecometal ECO_BASE=build-ecometal ECO_RTL_DIR=build-ecometal/trial/rtl
   make eco-metal-signoff BUILD_DIR=build-ecometal ECO_BASE=build-ecometal

The released design does not change. The changed RTL lives only in the build
folder, made from ``rtl/`` by ``tests/cases/eco_requests_enabled.sed``.

The change
----------

The ``requests`` statistic counted every transferred request, also while
``CTRL.enable`` is 0. Software that checks the sampling rate divides
``requests`` by ``samples`` over an interval, and an interval in which sampling
was switched off then reads a rate far below 1/N, although no sample was lost.
The fix counts requests only while sampling is enabled:

.. code-block:: systemverilog

   assign events[STAT_REQUESTS] = request_valid_q & cfg.enable;

This is the kind of fix that turns up in driver bring-up after tape-out: one
term in a counter's enable, with no new register and no port touched.

Patch
-----

The netlists differ at one point, the data pin of
``u_core.u_stats.events_q[0]``. The released layout already carries
``request_valid_q & cfg.enable`` (net ``_20589_``, a NOR2 of the two flop
outputs in the sampler's eligibility logic) and the inverted core reset
(``net4042``, a leaf of the reset buffer tree), so the new logic is one AND
of the two. Mapped onto the spare kinds it takes two gates.

.. list-table:: Spares used
   :header-rows: 1

   * - Spare
     - Gate
     - Distance from the centre of its pins
   * - ``spare_east_south_7_nand2b``
     - NAND2x1, ``_20589_`` and ``net4042``
     - 8.9 um
   * - ``spare_east_south_5_inva``
     - INVx1, driving ``events_q[0]/D``
     - 7.3 um

The old driver of the data pin, the NOR2 ``_51778_``, is left without a load
and keeps its place and inputs. Seven nets were routed again: the two feeds
(``_20589_``, ``net4042``), the old data net ``_23281_``, the two new nets
(``spare_east_south_7_nand2b_y``, ``spare_east_south_5_inva_y``) and the tie
nets of the two groups. No DRT-1231 stop came up, and the router moved no
other net.

.. code-block:: text

   eco: 2 spares connected, 2 nets created, 7 nets touched
   eco: gates left without a load: _51778_
   eco: detailed route left 0 violations and 0 antenna violations, without unrouted nets

A second run of ``make eco-metal`` gave the same final DEF and netlist, byte
for byte.

Equivalence
-----------

The equivalence checker, with the job of ``make equivalence`` and the changed
RTL as reference, proved the patch made on the released placed database equal
to the changed RTL (exit 0, EQUIVALENT, mode replace). The same netlist against
the unchanged RTL did not pass (exit 2, no proof).

The job could not be run on the final netlist itself. It ended with exit 2 (no
relation between the registers found) on the released final netlist against the
unchanged RTL as well, in modes replace and settled, and on the changed one also
with cloned clock gates allowed, clock gates as enables and registers paired.
Both final netlists carry the copies of the clock gates that the clock-tree step
makes. The final netlist was instead proved equal to the synthesis of the
changed RTL by the sign-off equiv check, on every output, register, clock,
reset and macro input.

Sign-off
--------

The sign-off command ran the frozen, routing, equiv, slack, drc and lvs checks
on the changed layout (``build-ecometal/so_frozen``), with ``[frozen]`` started
from the released DEF, ``keep = ["base_layers"]`` and ``layers = ["V7", "M8",
"V8", "M9"]``. All six passed, and ``make eco-metal-signoff`` gave the same on
the outputs of the second run (``build-ecometal/eco_metal/signoff``).

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  slack        36 of 36 items passed, 153 s
   PASS  lvs          7 of 7 items passed, 221 s
   PASS  routing      5 of 5 items passed, 402 s
   PASS  drc          3 of 3 items passed, 591 s

   frozen: base_layers 0 changes, layer/V7 0, layer/M8 0, layer/V8 0, layer/M9 0
           cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 7

A first run with M1 in the frozen list failed on M1, with vias only:

.. code-block:: text

   fail layer/M1: 7 changes: _20589_ (VIA12 new at 144.909 80.613), _23281_ (VIA12 gone from
        146.583 78.885), net4042 (VIA12 new at 160.515 60.255), spare_east_south_5_inva_y (VIA12
        new at 161.109 43.695), spare_east_south_5_low (VIA12 new at 160.515 43.659) and 2 more

Every spare pin is on M1, so every connection to a spare adds a V1 via with its
pad on M1. The specification therefore freezes M1 apart from those pads, and
the sign-off comparison freezes V7 to M9.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Released
     - Changed
   * - sign-off setup slack, func SS / shift SS
     - +125.0 / +177.0 ps
     - +125.5 / +177.0 ps
   * - sign-off hold slack, func SS / TT / FF
     - +13.7 / +9.1 / +2.5 ps
     - +14.2 / +9.1 / +2.5 ps
   * - sign-off hold slack, shift SS / FF
     - +24.2 / +6.3 ps
     - +24.2 / +6.3 ps
   * - stage timing, func SS setup / FF hold
     - +119.27 / +3.20 ps
     - +119.27 / +3.20 ps
   * - ``events_q[0]/D``, func setup SS / hold SS / hold FF
     - +545.2 / +95.1 / +38.7 ps
     - +508.9 / +132.9 / +57.0 ps
   * - wire length, vias
     - 425,314 um, 462,633
     - 425,352 um, 462,646
   * - router violations, DRC deck
     - 0, 0
     - 0, 0
   * - instances in the netlist
     - 48,876
     - 48,876

The released figures come from the sign-off run of the same layout in the main
build. The stage timing is the layout tool's own extraction, in one run for
each mode with both corners.

Rejects
-------

``make eco-metal-rejects`` ran ``tests/eco_metal_rejects.sh`` on this build.
The patch step refused a change that adds a register
(``tests/cases/eco_new_register.sed``) and the trial change with a reach of
1 um, and the frozen comparison failed the changed layout with one inverter
moved one site east (``tests/cases/frozen_cell_moved.awk``).

.. code-block:: text

   eco: the changed netlist has 1 register or macro pins that the released one lacks, first
        u_core.request_counted_q$_SDFF_PP0_/D; a new register needs a spare flop on the clock tree,
        which this stage does not connect
   eco: cannot map the change onto spares: no free INVx1_ASAP7_75t_L within 1.0 um of
        (156.7, 46.6), the nearest free one is spare_east_south_5_inva at 7.3 um
   FAIL  frozen       0 of 1 items passed, 77 s
           fail base_layers: 2 changes: _38572_ (INVx1_ASAP7_75t_R gone from 9.288 98.82 R0),
           _38572_ (INVx1_ASAP7_75t_R new at 9.342 98.82 R0)

The stage has since taken new registers on spare flops, and its refused case of a new
register is now one behind a clock gate (run record *Release 1.1 metal-only layout*).

Not checked
-----------

The benches were not run on the changed RTL or netlist, so the new meaning of
``requests`` is proved against the changed RTL but not against a reference
model, which still counts every request. The sign-off rtl, gatesim, structure,
crossings, antenna, power, ir and clocks checks were not run on the changed
layout, and the rtl check would fail by design, because it compares with the
released RTL. The DRC deck ran on 87 of the die's 432 windows, as in the
release, which need not include the two spares. The spare flops and the mapping of a change in front of an output
port were not tried, and the stage refuses both.
