Block timing models of release 1.2
==================================

Release 1.2 changes no layout. Its timing models are written again on the final
layout and parasitics of release 1.1, so that no arc reads more slack than the
flat timing of the block, and the scan ports are timed against ``test_clk`` in
scan shift with the constraints of release 1.2
(``constraints/hpf_shift_1_2.sdc``, whose scan windows count from the falling
edge at the mean ``test_clk`` register). The figures below come from commit
380c45c, with the models, the flat sessions and the checks in the build folder
``build-models12`` (4 threads a session, three sessions side by side):

.. code-block:: text

   make -j3 -o $PWD/build/eco_1_1/orfs/results/asap7/hpf/eco_metal/5_route.odb \
     models check-model check-views check-model-rejects \
     FINAL_NETLIST=build/eco_1_1/final/hpf.v FINAL_DEF=build/eco_1_1/final/hpf.def \
     FINAL_GDS=build/eco_1_1/final/hpf.gds ORFS_WORK=$PWD/build/eco_1_1/orfs \
     ORFS_RESULTS=$PWD/build/eco_1_1/orfs/results/asap7/hpf/eco_metal SIGNOFF_DIR=build/signoff/hpf_1_1 \
     VIEWS_DIR=build-models12/views MODEL_DIR=build-models12/models CHECKS_DIR=build-models12/checks \
     SHIFT_SDC=constraints/hpf_shift_1_2.sdc THREADS=4

The parasitics, netlist and abstract are those of the views of release 1.1,
copied into the folder.

Cause
-----

The models of release 1.1 placed each input net's whole capacitance at its pin
and measured every arc from an ideal edge at the pin, through the net's wire to
the first cell. The chip's timer then drives that pin with the board's
BUFx4_ASAP7_75t_R into the lumped capacitance, while the flat timing drives the
routed net, whose resistance stands between the driver and the load. On
``rbus_in_data[368]`` (24.9 fF and about 2.3 kOhm of wire to its input buffer)
at SS the two disagree on both the driver's delay and the edge that reaches the
first cell:

.. code-block:: text

   flat, board's driver on the routed net (late, rise)
     24.924  110.299   61.394  726.867 ^ rbus_in_data[368] (in)
            133.215    0.000  726.867 ^ input366/A (BUFx4_ASAP7_75t_R)
      3.019   26.229   75.921  802.789 ^ input366/Y (BUFx4_ASAP7_75t_R)
   chip, board's driver into the model's pin (late, rise)
     24.924   97.280   46.541  684.248 ^ rbus_in_data[368] (in)
   model session, ideal edge of 97.3 ps at the pin (late, rise)
     24.924   97.280    0.000  664.765 ^ rbus_in_data[368] (in)
            160.805   21.042  685.807 ^ input366/A (BUFx4_ASAP7_75t_R)
      3.019   27.660   82.583  768.390 ^ input366/Y (BUFx4_ASAP7_75t_R)

The lumped driver is 15 ps faster, but the ideal edge then takes 21 ps to cross
the wire and reaches the buffer at 161 ps against 133 ps, which slows the
buffer by 7 ps. Through the port net and its buffer the model read 13 ps more
than the flat timing, so setup came out 13.4 ps pessimistic and hold 12.4 ps
optimistic. The same error, a picosecond or less, sat on the clock side of
every ``ring_clk`` arc, whose port is driven by the board's buffer too, and on
the core outputs, because the board's driver on ``ref_clk`` sets the edge of
``u_pll/CLKOUT`` at the root of the core tree. Every input hold arc at SS was
optimistic by at least 0.8 ps.

Fix
---

Each model session still measures its tables from ideal edges at the pins, so
that their slope follows the port net. It then times the layout twice more at
the board's point: once with the board's driver on every input and the board's
load on every output on the routed nets, and once with the timer's lumped
calculator, which gives the driver's delay and edge into each pin's lumped
capacitance exactly as the chip's timer computes them. The arc at the board's
point is the first timing less the driver's lumped delay on the data pin, plus
(setup) or less (hold) that on the related clock pin. The writer reads each
table at the board's edges and load, by the timer's own linear interpolation,
and moves the whole table by the difference. Every input pin also carries its
early capacitance as a range, as the kit's pins do, since the driver sees the
lighter pin in a hold check. The tables moved by up to 13.41 ps at SS, 10.48 ps
at TT and 8.02 ps at FF, all on ``rbus_in_data[368]``.

The model and flat sessions read the shift constraints from ``SHIFT_SDC``. With
those of release 1.2 ``scan_in`` and ``scan_out`` are clocked by ``test_clk``,
so their arcs hold the tree's insertion, and the models gain a hold arc on
every ``scan_in`` bit and an early clock-to-output arc on every ``scan_out``
bit (2,586 arc sets against 2,570).

The check now fails an arc that reads more than 1 ps more slack than the flat
timing or more than 2 ps less, in place of 3 ps and 0.6 ps a fF either way. Its
first run on the shift constraints of release 1.2 failed every scan port by
4.8 ps at SS and 7.5 ps at TT, ``scan_in`` setup optimistic and ``scan_out``
setup pessimistic, on models that had not changed. The check had moved the
windows, which count from the falling edge at their register, by that
register's rising-edge arrival. The flat sessions now write both edges of each
reference register, and the check takes the edge that the window names.

Results
-------

The differences are the model's slack less the flat slack over every timed port
and both edges, so a positive figure is optimistic. Each cell gives the most
optimistic and the most pessimistic arc of its kind. The old writer is that of
release 1.1, with the shift constraints of release 1.1, where the scan ports
had a setup arc and a late delay only.

.. list-table:: Old writer (ps)
   :header-rows: 1

   * - Mode, corner
     - Input setup
     - Input hold
     - Clock to output, late
     - Clock to output, early
   * - func SS
     - +0.50 / -13.41
     - +12.42 / +0.79
     - +0.60 / +0.31
     - +0.53 / -0.08
   * - func TT
     - +0.93 / -10.48
     - +9.61 / -0.35
     - +0.22 / -0.52
     - +0.81 / -0.02
   * - func FF
     - +0.66 / -8.02
     - +7.31 / -0.21
     - +0.07 / -0.42
     - +0.65 / -0.01
   * - shift SS
     - +0.08 / -4.47
     - none
     - +0.00 / -0.00
     - none
   * - shift TT
     - +0.08 / -4.40
     - none
     - +0.00 / -0.00
     - none
   * - shift FF
     - +0.04 / -4.18
     - none
     - +0.00 / -0.00
     - none

.. list-table:: New writer, shift constraints of release 1.2 (ps)
   :header-rows: 1

   * - Mode, corner
     - Input setup
     - Input hold
     - Clock to output, late
     - Clock to output, early
   * - func SS
     - +0.01 / -0.01
     - +0.01 / -0.05
     - +0.01 / -0.00
     - +0.01 / -0.00
   * - func TT
     - +0.01 / -0.01
     - +0.01 / -0.03
     - +0.01 / -0.00
     - +0.01 / -0.00
   * - func FF
     - +0.00 / -0.01
     - +0.00 / -0.02
     - +0.01 / -0.01
     - +0.01 / -0.00
   * - shift SS
     - +0.00 / -0.01
     - -0.00 / -0.03
     - +0.00 / -0.01
     - +0.00 / -0.00
   * - shift TT
     - +0.00 / -0.00
     - -0.00 / -0.02
     - -0.00 / -0.01
     - +0.00 / -0.00
   * - shift FF
     - +0.00 / -0.00
     - +0.00 / -0.02
     - -0.00 / -0.01
     - +0.00 / -0.00

All six checks pass, and the views check passes on all three models:

.. code-block:: text

   model build-models12/views/hpf_ss.lib against the flat func timing at SS: 1276 ports compared,
     15 untimed in both, 2 port groups left to another mode
     input hold    most optimistic  +0.01 ps at rbus_in_data[448] (hold fall), most pessimistic  -0.05 ps at promo_ready (hold rise)
     input setup   most optimistic  +0.01 ps at ring_in_data[10] (setup rise), most pessimistic  -0.01 ps at rbus_in_data[500] (setup fall)
   PASS model at most 1 ps optimistic and 2 ps pessimistic against the flat timing
   ss: 1327 pins, 2586 arc sets, 1294 of 1310 ports timed, 12 unconnected inputs, ...
   PASS views

Against the shift constraints of release 1.2 the old models fail on every scan
port. They have no ``scan_in`` hold arc, read ``scan_in`` setup 216 to 241 ps
pessimistic and ``scan_out`` 262 to 282 ps optimistic at SS, the insertion of
the ``test_clk`` tree that their arcs left out, and the early ``scan_out`` delay
falls back to the late arc.

``make check-model-rejects`` passes the SS model as written and rejects each
bad input:

.. code-block:: text

   FAIL promo_ready setup rise: flat 150.944199, model -
   FAIL promo_valid setup rise: flat 189.92 ps, model 229.92 ps, 40.00 ps optimistic, 1 ps allowed
   FAIL promo_ready hold rise: flat 69.72 ps, model 71.67 ps, 1.95 ps optimistic, 1 ps allowed
   FAIL promo_ready hold fall: flat 53.47 ps, model 55.47 ps, 2.00 ps optimistic, 1 ps allowed
   FAIL promo_ready setup rise: flat 150.94 ps, model 145.94 ps, 5.00 ps pessimistic, 2 ps allowed
   model check passed the model as written and rejected every bad input, as it must

Other drivers
-------------

The models are exact at the board's driver with no edge at its input and at
5 fF, and ``make check-model`` times only that point. Away from it the tables
follow the slope of an ideal edge at the pin. Three more flat sessions at SS,
each with another driver on every input, were checked against the same SS
model to show how far that slope carries. Only the long ``rbus_in`` nets move
by more than 1 ps. A weaker driver makes their hold optimistic, a stronger one
their setup.

.. list-table:: Model against flat timing at SS with other drivers, functional mode (ps)
   :header-rows: 1

   * - Driver on every input
     - Input setup
     - Input hold
   * - BUFx4_ASAP7_75t_R, the board's
     - +0.01 / -0.01
     - +0.01 / -0.05
   * - BUFx4_ASAP7_75t_R with a 20 ps edge at its input
     - +0.13 / -0.27
     - +0.22 / -0.13
   * - BUFx2_ASAP7_75t_R
     - +1.03 / -4.09
     - +3.94 / -0.36
   * - BUFx12_ASAP7_75t_R
     - +4.65 / -0.97
     - +0.53 / -4.55

The output arcs moved by 1.01 ps at most, and none read more than 0.67 ps
optimistic. These sessions were run by hand in ``build-models12/variants`` and
are not part of the check.

Open
----

No sign-off run and no hand-off constraints were made here. The other drivers
above were tried at SS only.
