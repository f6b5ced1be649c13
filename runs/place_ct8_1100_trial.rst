Trial placement of the 1.1 GHz grade
====================================

The grade ``hpf_ct8_1100`` was judged at placement and global route before
detailed routing: ``make ct8-1100 G11_TARGET=place``, the placed timing of both
modes (``build/ct8_1100/place/timing_func_ss.txt`` and ``timing_shift_ss.txt``),
``make ct8-1100-placed-classes``, ``make check-floorplan-ct8-1100`` and
``make ir-estimate-ct8-1100``, on 8 threads, with the flow of commit cf4adb3.
The outline, pins, macro places, power grid and spare groups are those of
release 2.0 (*Trial placement of the eight-bank derivative*), so no new picture
was made.

First placement
---------------

The first placement at 909 ps took the netlist that synthesis builds at medium
effort, whose own estimate missed the clock by 52 ps. With ideal clocks at SS
it read -86.3 ps in func mode and -273.0 ps in shift mode.

The func miss was a Bloom word read into its clear register, ``u_bloom_s1_b[0]``
``read_word_q[3]`` to ``clear_q``. Its flop drove 16.9 fF through an
INVx1 that the placement's buffering had added, 317 ps for the first two stages
of a path that read 787 ps in release 2.0. The counter-table banks (+38.4 ps) and
the ports (+78.1 ps) lost 62 to 130 ps where the period lost 91.

The shift miss was every ``u_ring_node.data_q`` bit. In shift mode the ring
inputs are bounded by one core period from the port, and their address decode
and read mux (15 levels of RVT cells) took 1,150.8 ps. The flow times func mode
alone, where these paths have 3 ns on ``ring_clk``, so nothing had sized them.

.. code-block:: text

   Startpoint: ring_in_addr[5] (input port)
   Endpoint: u_ring_node.data_q[0]$_DFF_P_
     ...
                             1150.8   data arrival time
                      909.0  909.0   max_delay
                      -31.1  877.9   library setup time
                            -273.0   slack (VIOLATED)

Fixes
-----

Three changes went into the next run together:

* Synthesis at high effort for the grade (``SYNTH_EFFORT = high``). Its
  estimate then missed 909 ps by 36 ps, with 40,687 cells against 42,011.
* One setup repair on the legal placement with wires estimated from it
  (``HPF_PLACE_REPAIR``), so that the tree stage starts from drivers sized for
  909 ps.
* The shift-mode bound of the ring ports in the flow's constraints, on a
  virtual clock ``ring_ports_shift`` beside ``ring_clk``, so that the placer's
  timing and the repair see it. The same session read the old path at
  -272.5 ps through the virtual clock and +1,788.5 ps through ``ring_clk``.

The same run placed each ``core_clk`` synchronizer pair side by side.

Result
------

.. list-table:: Placed timing at SS, ideal clocks, scan flops, clock gates, derates and uncertainty
   :header-rows: 1

   * - Mode
     - First placement (ps)
     - Trial placement (ps)
   * - func, worst setup
     - -86.3
     - +82.2
   * - shift, worst setup
     - -273.0
     - +285.1 (other paths; the ring inputs meet)
   * - worst hold (func / shift)
     - +6.2 / +33.8
     - +6.1 / +33.0

The worst setup path of each class, from the open timer on the placed DEF at SS
(``make ct8-1100-placed-classes``), against release 2.0's placed trial at
1,000 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0 at 1,000 ps
     - First placement
     - Trial placement
     - Worst path of the trial
   * - read-return bus
     - +228.7
     - +104.8
     - +150.5
     - ``u_rbus_s2.data_q[92]`` to ``rbus_out_data[92]``
   * - other ports
     - +140.1
     - +78.1
     - +82.4
     - ``snoop_valid`` to ``u_core.request_opcode_q[0]``
   * - page fan-out
     - +242.9
     - +171.4
     - +169.4
     - ``u_core.bloom_page_q[8]`` to a Bloom bank's address register
   * - counter-table banks
     - +167.9
     - +38.4
     - +93.4
     - ``u_ct_b[7]`` read data to its write data
   * - Bloom banks
     - +137.1
     - -74.1
     - +91.5
     - ``u_bloom_s1_b[0]`` word read to its clear register
   * - other
     - +155.9
     - +98.6
     - +119.1
     - statistics counter carry

Every class is above 5% of the period (45 ps) and above release 2.0's loss from
placement to routing (32 ps). Global route ended with no overflow (the final
congestion report reads 0 on every layer; the tightest area is at 94%).

The floorplan check on the trial placement passed every item: utilization
53.2%, every channel and east-region density between 26.6% and 43.0% (east
region north 1.4%), spare share 1.92% with every free spare within 20.0 um, and
every synchronizer pair of ``core_clk`` in one row with no cell between its
stages (gap 0.000 um).

.. code-block:: text

   PASS  adjacent_pairs_in_table                      4                        at least 1 of core_clk
   PASS  synchronizer_pairs_apart                     0                        0 of 4
   floorplan check: PASS (0 misses)

The placed drop estimate (``make ir-estimate-ct8-1100``, the loads of release
1.x's sign-off power scaled to the grade):

.. code-block:: text

   net    drop mV  drop %  limit %  margin %  load mW  bump um  worst at
   VDD       9.98   1.426     2.50     1.074    81.68     22.4  u_core.u_promo_fifo.u_macro (20.16, 111.26)
   VSS      11.60   1.657     2.50     0.843    81.68     16.2  u_core.u_promo_fifo.u_macro (20.16, 110.50)
   VDDA      0.51   0.073     2.00     1.927     2.80      1.3  u_pll (163.66, 244.45)
   VSSA      5.99   0.855     2.00     1.145     2.80     30.4  u_pll (163.66, 234.85)

The estimate scales the loads of release 1.x and does not know the grade's
higher clock, so it reads lower than release 2.0's (1.48% and 1.72%). The
sign-off drop of the routed grade is in *Release 2.1*.

Not checked
-----------

The path classes were read for setup in func mode only, and the shift mode
from the flow's report. The congestion map was not drawn again, since the
floorplan did not change.
