Timisoara-HPF interface
=======================

This document gives what is seen at the ports and the ring registers of ``hpf``.
Rules of operation are in :doc:`spec` and are cited by section. Edges are rising
edges of the clock named for the port, and the asserting and release edges of a
reset are those of the section *Assertion and release* of :doc:`spec`.

The eight-bank derivative ``hpf_ct8`` of release 2.0 has exactly these ports and
registers. Its bank count changes no port, width, timing, register field,
access or reset value, statistic or promotion format. It changes how many pages
the counter table holds and which pages share a set (see :doc:`spec`, *Bank
count*), so the same request stream can give other counts and promotions on
the two levels.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 7 25 30

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Reset
     - Description
   * - ``snoop_valid``
     - in
     - 1
     - core_clk
     - west
     - ignored while ``snoop_ready`` is low
     - a request is offered
   * - ``snoop_ready``
     - out
     - 1
     - core_clk
     - west
     - low from the asserting edge of a core reset until the initial pass and
       the first configuration load after the release have ended. The load
       needs ``req`` high, which the ring raises during a core reset with
       ``ring_clk`` running, but not the ring domain out of reset (see
       :doc:`spec`, *Both resets*)
     - the filter takes a request at an edge where both are high
   * - ``snoop_addr``
     - in
     - 40
     - core_clk
     - west
     - ignored while ``snoop_ready`` is low
     - host physical address; bits 39:12 are the page
   * - ``snoop_opcode``
     - in
     - 4
     - core_clk
     - west
     - ignored while ``snoop_ready`` is low
     - request opcode, selects a bit of ``OPCODE_MASK``
   * - ``promo_valid``
     - out
     - 1
     - core_clk
     - west
     - low from the asserting edge of a core reset, and after the release until
       the first promotion
     - a promotion is offered
   * - ``promo_ready``
     - in
     - 1
     - core_clk
     - west
     - ignored while ``promo_valid`` is low
     - the migration engine takes a promotion at an edge where both are high
   * - ``promo_page``
     - out
     - 28
     - core_clk
     - west
     - not reset, meaningful only while ``promo_valid`` is high
     - page number of the promotion
   * - ``promo_count``
     - out
     - 12
     - core_clk
     - west
     - as ``promo_page``
     - count of the page after the update that promoted it
   * - ``rbus_in_valid``
     - in
     - 1
     - core_clk
     - north
     - on no reset of the block
     - read-return beat valid
   * - ``rbus_in_poison``
     - in
     - 1
     - core_clk
     - north
     - on no reset of the block
     - poison bit of the beat
   * - ``rbus_in_tag``
     - in
     - 30
     - core_clk
     - north
     - on no reset of the block
     - tag of the beat
   * - ``rbus_in_data``
     - in
     - 512
     - core_clk
     - north
     - on no reset of the block
     - data of the beat
   * - ``rbus_out_valid``
     - out
     - 1
     - core_clk
     - south
     - no reset, equals ``rbus_in_valid`` two edges earlier
     - read-return beat valid
   * - ``rbus_out_poison``, ``rbus_out_tag``, ``rbus_out_data``
     - out
     - 1, 30, 512
     - core_clk
     - south
     - no reset, hold the last valid beat while ``rbus_out_valid`` is low
     - the beat, two cycles after its input
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - south
     - flits are dropped from the asserting edge of a ring reset through the
       release edge
     - flit valid
   * - ``ring_in_cmd``
     - in
     - 2
     - ring_clk
     - south
     - as ``ring_in_valid``
     - flit command (see `Ring flits`_)
   * - ``ring_in_addr``
     - in
     - 16
     - ring_clk
     - south
     - as ``ring_in_valid``
     - node in bits 15:8, register offset in bits 7:0
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - south
     - as ``ring_in_valid``
     - write data or response data
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - south
     - low from the asserting edge of a ring reset until the flit sampled at the
       first working edge appears
     - flit valid, one cycle after the input
   * - ``ring_out_cmd``, ``ring_out_addr``, ``ring_out_data``
     - out
     - 2, 16, 32
     - ring_clk
     - south
     - unspecified from the asserting edge of a ring reset until the flit
       sampled at the first working edge appears
     - flit fields, one cycle after the input, also for an invalid flit
   * - ``ring_node_id``
     - in
     - 8
     - ring_clk
     - south
     - static strap, may change only while the ring domain is in reset
     - this node's number on the ring
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - may stop in functional mode at either level and in any phase (see
       :doc:`spec`, *Configuration crossing*); release 1.0 needs at least
       three rising edges within every core reset (see :doc:`spec`, *Resets
       while ring_clk is stopped*)
     - register ring clock, asynchronous to ``core_clk`` (see :doc:`spec`,
       *Clocking*)
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - low asserts the ring reset
     - ring domain reset (see :doc:`spec`, *Minimum length*)
   * - ``ref_clk``
     - in
     - 1
     -
     - east
     -
     - PLL reference
   * - ``core_clk_out``
     - out
     - 1
     -
     - east
     - runs through every reset while ``PLL_CTRL.EN`` or ``test_mode`` is 1
     - PLL output for the DRAM controller
   * - ``core_rst_n``
     - in
     - 1
     - async
     - east
     - low asserts the core reset
     - core domain reset
   * - ``test_clk``
     - in
     - 1
     -
     - east
     -
     - scan shift clock for both trees
   * - ``test_mode``
     - in
     - 1
     - static
     - east
     - 0 in functional use
     - selects ``test_clk``, holds the PLL enabled and the reset synchronizers
       inactive
   * - ``scan_en``
     - in
     - 1
     - test_clk
     - east
     - 0 in functional use
     - scan shift enable, also the SE pin of every clock gate
   * - ``scan_in``
     - in
     - 8
     - test_clk
     - south
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - test_clk
     - south
     - tied low in the RTL, driven by the chains in the netlist
     - chain outputs

Transfers
---------

Snoop port
~~~~~~~~~~

A request transfers at an edge at which ``snoop_valid`` and ``snoop_ready`` are
both high. ``snoop_ready`` comes from a register gated by the core domain's
reset and never depends on ``snoop_valid``. Once high it stays high until the
next core reset, because the filter never applies back-pressure. A page that
cannot be queued is dropped and counted instead (see :doc:`spec`, *Issue queue
and slots*). The neighbour may change ``snoop_addr`` and ``snoop_opcode`` at
any edge at which no transfer happens.

Promotion port
~~~~~~~~~~~~~~

A promotion transfers at an edge at which ``promo_valid`` and ``promo_ready``
are both high. ``promo_valid`` never depends on ``promo_ready``. Once high it
stays high, with ``promo_page`` and ``promo_count`` unchanged, until the
promotion transfers or a core reset asserts. Promotions leave in the order in
which they were pushed. ``promo_ready`` may stay low for any time, and
promotions that find the FIFO full meanwhile are dropped and retried (see
:doc:`spec`, *Promotion*).

Read-return bus
~~~~~~~~~~~~~~~

A beat that enters with ``rbus_in_valid`` high at edge k leaves on
``rbus_out_*`` after edge k + 2, unchanged, whatever the state of the filter.
There is no back-pressure. ``rbus_out_valid`` is unknown until two edges after
``rbus_in_valid`` is first known.

Ring flits
~~~~~~~~~~

.. list-table:: Flit
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - valid
     - 1
     - the slot carries a flit
   * - cmd
     - 2
     - 0 read, 1 write, 2 read response, 3 write response
   * - addr
     - 16
     - node in bits 15:8, register offset in bits 7:0
   * - data
     - 32
     - write data in a write, register value in a response

The ring carries one flit per ``ring_clk`` cycle and never stalls. The node
registers every flit, so ``ring_out_*`` show the flit sampled at the previous
edge. A valid read or write whose ``addr[15:8]`` equals ``ring_node_id`` is
executed and replaced in the same slot by its response, with cmd 2 or 3, the
same addr, and as data the register's value after the access. Outside a ring
reset every other flit, responses and invalid flits included, passes with all
fields unchanged, ``ring_out_valid`` included. From the asserting edge of a ring
reset through the release edge no flit is passed on (see `Ports`_).

Registers
---------

Registers are 32 bits wide at offsets ``addr[7:0]``. Bits not listed read as 0
and ignore writes. A write takes effect at the edge that samples it, and its
response carries the value then held.

.. list-table::
   :header-rows: 1
   :widths: 9 18 30 9 12 22

   * - Offset
     - Name
     - Fields
     - Access
     - Reset
     - Use
   * - ``0x00``
     - ``CTRL``
     - [0] enable
     - rw
     - ``0x0000_0000``
     - sampling on (see :doc:`spec`, *Sampling*)
   * - ``0x01``
     - ``OPCODE_MASK``
     - [15:0] one bit for each opcode
     - rw
     - ``0x0000_FFFF``
     - eligible opcodes
   * - ``0x02``
     - ``SAMPLE_N``
     - [10:0] window size
     - rw
     - ``0x0000_0010``
     - window size (see :doc:`spec`, *Sampling*)
   * - ``0x03``
     - ``EPOCH_INSERTS``
     - [15:0] insert limit
     - rw
     - ``0x0000_4000``
     - see :doc:`spec`, *Epoch limits*
   * - ``0x04``
     - ``EPOCH_CYCLES``
     - [31:0] cycle limit in ``core_clk`` cycles
     - rw
     - ``0x0100_0000``
     - as ``EPOCH_INSERTS``
   * - ``0x05``
     - ``THRESHOLD``
     - [11:0] promotion threshold
     - rw
     - ``0x0000_0040``
     - read back as written (see :doc:`spec`, *Promotion*)
   * - ``0x06``
     - ``PLL_CTRL``
     - [0] EN
     - rw
     - ``0x0000_0001``
     - 0 stops the PLL and both core clocks (see :doc:`spec`, *PLL enable and
       lock*)
   * - ``0x07``
     - ``PLL_STATUS``
     - [0] LOCK
     - ro
     - follows ``LOCK``
     - ``LOCK`` through a two-flop synchronizer, two to three ``ring_clk``
       cycles late
   * - ``0x08`` to ``0x0F``
     - unmapped
     -
     -
     - reads 0
     -
   * - ``0x10`` to ``0x1A``
     - statistics
     - [31:0] count
     - ro
     - 0 after a core reset
     - see the table below
   * - ``0x1B`` to ``0xFF``
     - unmapped
     -
     -
     - reads 0
     -

The statistics are 32-bit counters that wrap. They count in the core domain,
are cleared by a core reset only, and are read through the snapshot of the
configuration crossing (see :doc:`spec`, *Configuration crossing*).

.. list-table:: Statistics
   :header-rows: 1
   :widths: 10 22 68

   * - Offset
     - Name
     - Counts
   * - ``0x10``
     - ``requests``
     - every transferred request, eligible or not
   * - ``0x11``
     - ``samples``
     - every kept page, queued or dropped
   * - ``0x12``
     - ``samples_dropped``
     - kept pages that found the issue queue full
   * - ``0x13``
     - ``inserts``
     - issued pages that were not survivors
   * - ``0x14``
     - ``survivors``
     - issued pages found in all eight Bloom banks
   * - ``0x15``
     - ``hits``
     - survivors that found their tag in a valid way
   * - ``0x16``
     - ``allocations``
     - survivors that missed
   * - ``0x17``
     - ``evictions``
     - allocations that replaced a valid way
   * - ``0x18``
     - ``promotions``
     - promotions pushed into the FIFO
   * - ``0x19``
     - ``promotions_dropped``
     - promotions that found no room
   * - ``0x1A``
     - ``epochs``
     - epoch ends

Once the pipeline and the issue queue are empty, ``inserts`` + ``survivors``
and ``samples`` - ``samples_dropped`` both equal the number of pages issued, and
``hits`` + ``allocations`` = ``survivors``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two pages to one set, or to one Bloom word, in consecutive slots
     - Exactly as if the first had finished before the second started. The same
       page twice in a row is an insert and then a survivor, which allocates
       with a count of 1.
   * - A page update and the halving pass on one set
     - The set is halved exactly once and then updated. Whether the pass or the
       page halves it is free, and the result is the same.
   * - A page that is not a survivor reads a stale set
     - The page halves the set and writes it back, and the pass then leaves it
       alone. No statistic other than ``inserts`` changes.
   * - An update that promotes while the FIFO is full
     - The promotion is dropped and counted, the flag stays 0, and the page
       retries on its next hit. ``snoop_ready`` is not affected. Room freed by a
       transfer at the edge of the decision serves later updates only.
   * - Ring writes during a configuration handshake
     - Each is taken by the next handshake and is in use in the core within the
       bound of :doc:`spec`, *Configuration crossing*. Writes to one register in
       consecutive slots leave the last value, and the core may or may not see
       the earlier ones.
   * - A request at the asserting edge of a core reset
     - Taken, then discarded with the pipeline. From just after that edge
       ``snoop_ready`` is low and no request is taken.
   * - A promotion at the asserting edge of a core reset
     - Transferred if ``promo_ready`` is high at that edge. Promotions still in
       the FIFO are lost.
   * - A request in the first cycle after a core reset ends
     - Not taken. ``snoop_ready`` stays low through the initial pass and the
       first configuration load (see :doc:`spec`, *Initial pass*).
   * - Ring flits during a ring reset
     - Flits sampled from the asserting edge through the release edge are
       neither passed on nor answered, and ``ring_out_valid`` is low. A write
       sampled at the asserting edge can hold for one cycle before the reset
       replaces it. The flit sampled at the first working edge is handled.
   * - A flit for another node, or a response for this one
     - Passed on unchanged one cycle later.
   * - A write to ``PLL_STATUS``, a statistic or an unmapped offset
     - Nothing changes. The write response carries the current value, or 0 for
       an unmapped offset.
   * - A read at the edge at which the ring's statistics copy is loaded
     - The response carries the old or the new snapshot, and the order is free.
       Both meet the age bound.
   * - Lowering ``THRESHOLD`` while pages sit at or above the new value
     - A page with its flag at 0 is reported at its next hit. A page already
       reported (flag 1) is not reported again.
   * - Raising ``THRESHOLD`` above pages already reported
     - Their flags are cleared at their next update below the new value, and
       they are reported again when they reach it.
   * - Changing ``THRESHOLD`` while sets are stale
     - Halving uses the threshold that updates used at the epoch end, and
       updates use the current one, which reaches the counter-table banks two
       edges after the core's copy (see :doc:`spec`, *Promotion*).
   * - Changing ``SAMPLE_N`` in mid-window
     - The open window keeps its N and its position. The new value applies from
       the first window whose first sampler edge comes three or more edges
       after the load of the core's copy, two edges later than an
       ``OPCODE_MASK`` or ``CTRL`` change in the same load (see :doc:`spec`,
       *Configuration crossing*).
   * - Changing ``OPCODE_MASK`` or ``CTRL.enable`` in mid-window
     - Each request is judged with the value in use at its sampler edge. A
       window left open by ``CTRL.enable`` = 0 continues when it is set again.
   * - Both epoch limits reached between the same two pages
     - The epoch ends once, ``epochs`` rises by 1, and both counts restart.
   * - ``EPOCH_INSERTS`` or ``EPOCH_CYCLES`` changed
     - ``EPOCH_INSERTS`` is compared from two edges after the load of the
       core's copy, and ``EPOCH_CYCLES`` enters its two compare cycles one edge
       after it (see :doc:`spec`, *Configuration crossing*).
   * - ``EPOCH_INSERTS`` lowered below the inserts of the current epoch
     - The epoch ends after the next insert. With random pages the Bloom stages
       are full after about 44,500 inserts, so a limit above that, or one
       lowered after that, is never reached and only ``EPOCH_CYCLES`` ends the
       epoch.
   * - An epoch limit reached before the halving pass has ended
     - Issue stops until the pass has ended and the pipeline is empty, and kept
       pages are dropped meanwhile (see :doc:`spec`, *Deferral*). After the end
       the queue can stay full with a request every cycle at N = 2, so kept
       pages can still be dropped, and a page can take 16 cycles from request
       to promotion (see :doc:`spec`, *Issue queue and slots*). Two inserts in
       consecutive slots with ``EPOCH_INSERTS`` at 1 end two epochs, the second
       deferred.
   * - A ring reset that outlasts a core reset
     - The core loads the ring registers' reset values through the handshake,
       and ``snoop_ready`` rises with sampling off before the ring domain
       leaves its reset.
   * - Clearing ``PLL_CTRL.EN``
     - ``core_clk`` and ``core_clk_out`` stop at once, and the core domain
       stops with its state. It goes through a core reset when ``EN`` is set
       again.
   * - ``ring_clk`` stopped in any phase of a handshake
     - The ring domain holds its state and outputs. The core finishes its half
       of the handshake and keeps running on its configuration copy. After the
       restart the transfer completes once, and the bounds of :doc:`spec`,
       *Configuration crossing*, count running cycles only.
   * - A ring reset while ``ring_clk`` is stopped
     - No output moves until the restart. The reset asserts at the second edge
       after it and is released at the fourth, and the flit sampled at the
       first edge is still handled.
   * - A core reset, or a loss of ``LOCK``, that begins and ends within one
       stop of ``ring_clk``
     - The core runs on the reset values of the configuration (sampling off)
       until its first configuration load after the crossing reset has ended,
       which needs ``ring_clk`` running again. The
       transfer in flight completes once or is withdrawn, no copy is torn, and
       the next configuration load comes within the bound of :doc:`spec`,
       *Configuration crossing*, counted from the restart. In release 1.0 this
       is not allowed (see :doc:`spec`, *Resets while ring_clk is stopped*).
   * - A register access in the first ``ring_clk`` cycle after a core reset
     - A read returns counts taken before the reset until the first handshake
       after the crossing reset has loaded new ones, and a write is in use in
       the core after that handshake.
