Post-route repair on a tightened hold
=====================================

The post-route repair (commits cef6fed and 184685f) times the routed layout in
each mode at SS and FF, repairs what fails, and routes again only the nets whose
pins changed. All runs below used 4 threads. On the layout of commit b7707b9,
which holds the spare-cell groups, it found nothing to repair, and
``5_route.odb`` came out byte for byte equal to the filled database of detailed
routing:

.. code-block:: text

   eco:   slow  setup 98.54 ps, 0 violations, tns 0.00 ps  hold 3.92 ps, 0 violations, tns 0.00 ps
   eco:   fast  setup 268.29 ps, 0 violations, tns 0.00 ps  hold 1.28 ps, 0 violations, tns 0.00 ps
   eco: no setup or hold violation in mode func at slow and fast, database unchanged
   ...
   eco: no setup or hold violation in any mode and corner, database unchanged

Sign-off (slack, clocks, electrical, routing, placement and equivalence only)
passed on that layout with +106.2 ps of setup and +3.0 ps of hold (func FF).

Tightened hold
--------------

``tests/eco_rejects.sh`` runs the repair on a copy of that routed layout with
``tests/cases/eco_hold_tight.sdc``, which sets 23 ps of hold uncertainty on
every clock in place of 8 ps. The functional session found 1,373 misses (1,370
at FF). It added 5,298 hold buffers and resized 410 cells. Because the
functional mode also times the scan inputs, those buffers mended all but one of
the 1,286 shift-mode misses that the untouched copy shows at FF, and the shift
session added 1,736 more. The second round found no violation in either mode.

.. code-block:: text

   [INFO RSZ-0046] Found 3661 endpoints with hold violations.
       final |     411 |    5298 |            0 |    +1.8% |   3.660 |   0.000 | ...
   [INFO DRT-9862] 1470 nets go on from parts of the wires that an incremental global route took off.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 5298 cells added (0 hold buffers by hand), 410 resized, 0 removed, 11331 nets routed again
   eco: detailed route left 0 violations and 0 antenna violations, without unrouted nets

.. list-table:: Worst slack by the stage's own timing, 23 ps of hold uncertainty (ps)
   :header-rows: 1

   * - Check
     - Untouched copy
     - After the repair
   * - func setup, SS
     - +98.54
     - +97.78
   * - func hold, SS
     - -11.08 (3 misses)
     - +27.00
   * - func hold, FF
     - -13.72 (1,370 misses)
     - +4.18
   * - shift setup, SS
     - +156.26
     - +155.05
   * - shift hold, SS
     - +6.65
     - +29.83
   * - shift hold, FF
     - -6.65 (1,286 misses)
     - +4.18

Both sessions ended with no router violation, no antenna violation and no
unrouted net. Utilization went from 55.2% to 56.5%. The 816 spare instances
kept their masters, places, orientations and connections. Run again on the
mended copy under the same constraints, the repair found no violation and left
the database byte for byte as it was. The script took 51 s.

A functional layout miss
------------------------

On the layout of commit f8140db, the first with the new PLL views, sign-off
read hold at func FF as -0.2 ps (``rbus_in_data[318]`` to
``u_rbus_s1.data_q[318]``). The repair stage, added to that tree, read two
misses of up to -1.90 ps, added 115 buffers and resized 66 cells, and routed 349
nets again. Its second round found no violation.

.. list-table:: Sign-off slack on the layout of f8140db (ps)
   :header-rows: 1

   * - Check
     - Without the repair
     - With the repair
   * - setup, worst (func SS)
     - +104.4
     - +104.4
   * - hold, func SS
     - +12.0
     - +21.8
   * - hold, func TT
     - +5.6
     - +15.3
   * - hold, func FF
     - -0.2
     - +8.8
   * - hold, shift SS
     - +4.7
     - +4.7
   * - hold, shift FF
     - +7.0
     - +6.9

A setup case outside the repository, 130 ps of setup uncertainty on the layout
of b7707b9, gave one miss of -1.46 ps at func SS, which the repair mended by
resizing four cells (+5.38 ps).

Not checked
-----------

The stage's extraction is not the sign-off one. On the layout of f8140db it read
shift-mode hold at SS 4.4 ps better than sign-off (9.07 against 4.7 ps), and
the worst functional hold at FF 1.7 ps worse. A miss that only the sign-off
extraction shows is not found by the stage. TT is left to sign-off. The
tightened-hold copy was judged by the router's own count and the stage's
timing, not by sign-off, and neither repaired layout went through the DRC and
LVS decks. The fallback for a router stop at DRT-1231 and the buffers placed by
hand after hold repair were never needed in these runs.
