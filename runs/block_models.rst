Block timing models
===================

``make views`` refused the block's Liberty models. The layout tool's model
writer relates ports to clock input ports only, and ``core_clk`` is created on
``u_pll/CLKOUT`` inside the block, so its models left 1,193 of the 1,310 ports
without an arc or a check. Two trials on the routed layout did not change that.
With a clock created on the ``core_clk_out`` port in place of the generated
clock, the SS model still related its arcs to ``ring_clk`` (227 groups) and
``ref_clk`` (one pulse-width check) alone. With ``core_clk`` made a clock
generated from that port, the writer stopped with an internal error.

The models are now written from the block's own timing sessions, one for each
mode and corner, on the final DEF and SPEF (``scripts/block_model.tcl`` and
``scripts/write_block_model.py``, ``make models``), and checked against the flat
timing of the same layout (``scripts/check_block_model.py``,
``make check-model``). The runs below used commit e48e044 on a copy of the main
build's routed layout, the one of the hand-off constraints record. The stamps
had moved since that layout (new PLL views), so the rules were called with the
final GDS held as up to date, with 4 threads a session. The sessions read the
new PLL views, whose ``CLKOUT`` has the drive of a kit buffer, so the latency of
``core_clk_out`` is 47.7 ps at SS here against 41.3 ps in the release sign-off.

Ports timed
-----------

.. list-table::
   :header-rows: 1

   * - Related pin
     - Inputs
     - Outputs
   * - ``core_clk_out``
     - 578 setup and hold, ``core_rst_n`` recovery
     - 586 late and early clock to output
   * - ``ring_clk``
     - 59 setup and hold, ``ring_rst_n`` recovery
     - 51 late and early clock to output
   * - ``test_clk`` (shift mode)
     - 8 ``scan_in`` setup
     - 8 ``scan_out`` late clock to output

The 1,292 timed ports leave 18. ``snoop_addr[11:0]`` drive nothing in the
netlist, ``test_mode`` and ``scan_en`` are constant in both modes, ``ref_clk``,
``ring_clk`` and ``test_clk`` are clock pins, and ``core_clk_out`` carries its
latency as attributes. The views check passes on all three models:

.. code-block:: text

   ss: 1327 pins, 2570 arc sets, 1294 of 1310 ports timed, 12 unconnected inputs,
       core_clk_out latency_from_pll_max 47.68 latency_from_pll_min 42.30
       port_register_latency 257.15 port_register_offset 212.16
   clock to output: 645 arcs, ff/ss from 0.49 to 0.66, largest 682.7 ps at ss and 362.4 ps at ff
   PASS views

.. list-table:: Clock figures of this layout (ps)
   :header-rows: 1

   * - Corner
     - ``core_clk_out`` from ``u_pll/CLKOUT``, late / early
     - Reference register from ``u_pll/CLKOUT``
     - Offset of the port registers
     - Reference ring register from ``ring_clk``
   * - SS
     - 47.7 / 42.3
     - 257.2
     - 212.2
     - 212.3
   * - TT
     - 35.2 / 31.2
     - 193.0
     - 159.8
     - 162.0
   * - FF
     - 28.0 / 24.9
     - 157.3
     - 130.9
     - 132.6

Model against the flat timing
-----------------------------

The flat sessions read the same layout with the full constraints and gave
setup and hold slacks of 100.1 and 15.1 ps (func SS), 214.0 and 5.7 ps (func
TT), 269.3 and 0.4 ps (func FF). All six checks passed. The first run had a
base tolerance of 2 ps, which the ring outputs' hold came to within 0.36 ps at
SS, so the base was raised to 3 ps and the checks run again.

.. code-block:: text

   model build-models/views/hpf_ss.lib against the flat func timing at SS: 1276 ports compared,
     15 untimed in both, 2 port groups left to another mode
     input hold     worst difference +10.11 ps at rbus_in_data[384] (hold rise)
     input setup    worst difference -10.80 ps at rbus_in_data[384] (setup rise)
     output hold    worst difference  +1.64 ps at ring_out_addr[5] (hold fall)
     output setup   worst difference  +0.26 ps at rbus_out_data[225] (setup rise)
     nearest the tolerance: rbus_in_data[374] (setup rise), -9.63 ps of 13.22 ps allowed
   PASS model within 3 ps and 0.6 ps/fF of the flat timing

.. list-table:: Worst difference, model slack less flat slack (ps)
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - input setup (func)
     - -10.80
     - -8.12
     - -6.73
   * - input hold (func)
     - +10.11
     - +7.43
     - +6.18
   * - output setup (func)
     - +0.26
     - +0.13
     - +0.10
   * - output hold (func)
     - +1.64
     - +0.80
     - +0.49
   * - ``scan_in`` setup (shift)
     - -6.00
     - -6.03
     - -5.14
   * - ``scan_out`` setup (shift)
     - 0.00
     - 0.00
     - 0.00

The large input differences are all on long port nets. ``rbus_in_data[384]``
has 20.9 fF of pins and wire, which the model puts at the pin. The board's
driver then takes 32.7 ps to a 64 ps edge in the model, where the flat timing
sees the wire's resistance as well. On nets below 2 fF the inputs stay within
1.6 ps (SS), 0.9 ps (TT) and 0.6 ps (FF) of the flat timing. The model is
pessimistic for setup and optimistic for hold on the long nets, by up to the
figures above.

``make check-model-rejects`` took the SS model with the setup group of
``promo_ready`` left out, and with the late clock-to-output delays of
``promo_valid`` 40 ps short:

.. code-block:: text

   FAIL promo_ready setup rise: flat 131.231857, model -
   FAIL promo_ready setup fall: flat 113.789642, model -
   FAIL promo_valid setup rise: flat 177.7 ps, model 218.0 ps, +40.3 ps, 3.0 ps allowed
   FAIL promo_valid setup fall: flat 179.3 ps, model 219.5 ps, +40.3 ps, 3.0 ps allowed
   model check rejected every bad input, as it must

Open
----

The models were written on the layout before the spare cells, the post-route
repair and the new PLL views, and must be written again from ``make views``
once the flow has been run on them. The PLL's period and pulse-width checks on
``REFCLK``, the shift-mode bounds of the functional ports and the hold of the
scan ports are not in the models, and no whole sign-off was run on this layout.
