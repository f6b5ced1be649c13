Timisoara-HPF specification
===========================

Timisoara-HPF is the hot-page tracking filter of one DDR5 channel of a CXL
memory-expander controller. It watches the host request stream, samples it,
keeps track of the 4 KiB pages that are seen at least twice in an epoch, counts
their later sightings, and reports every page whose count reaches a
programmable threshold to the migration engine. The expander has two channels,
so the chip holds two instances of the block.

The block is one flat hardened level, ``hpf`` (top module ``hpf``), in ASAP7 at
1.0 GHz. It holds 15 memory macros (14 SRAMs and the FIFO's register file),
the controller-clock PLL as a black box, and the standard cells counted in
`Size`_. The read-return bus of the DRAM controller crosses it through two
pipeline stations that belong to the controller's data path. Ports and registers are specified in :doc:`interface`,
and the chip-level requirements in :doc:`integration`.

Release 2.0 is a derivative of the block with eight counter-table banks in
place of six, the sign-off level ``hpf_ct8``, with the same top module and the
RTL of release 1.1. Its ports, registers and rules of operation are those of
``hpf``, and `Bank count`_ lists what the bank count changes. The floorplan
described here is that of ``hpf``.

Design
------

A request that passes the opcode mask is eligible, and the sampler keeps one
eligible request in every window of N. The page number of a kept request enters
a two-entry issue queue, from which at most one page issues every second cycle.
Eight hash units index two Bloom stages of four banks each. A page whose bit is
set in all eight banks is a survivor, so a page is tracked only from its second
sighting in an epoch. Survivors update the counter table, which holds up to
6,144 pages in 6 banks of 256 four-way sets (8 banks in ``hpf_ct8``). An update
that brings a count to the threshold pushes the page and its count into a
32-entry FIFO, which drains on the promotion port. At every epoch end both
Bloom stages are emptied and every count is halved.

Configuration, statistics and PLL control sit on the chip's register ring, in
the ``ring_clk`` domain. Everything else runs on ``core_clk``, which comes from
the PLL. The two domains are asynchronous and meet only in the configuration
crossing and in the synchronizer of the PLL's ``LOCK``.

The sustained throughput is one sampled page every two cycles with random
pages. The latency from request port to promotion port is 13 to 15 cycles, or
16 while the queue drains after a deferred epoch end, and must never exceed 20
(see `Pipeline`_).

Normal operation
----------------

Sampling
~~~~~~~~

A request transfers at a rising ``core_clk`` edge at which ``snoop_valid`` and
``snoop_ready`` are both high. It is eligible when ``CTRL.enable`` is 1 and bit
``snoop_opcode`` of ``OPCODE_MASK`` is 1. Every transferred request is counted
in the ``requests`` statistic, eligible or not.

Eligible requests are divided into consecutive windows of N requests, where N is
``SAMPLE_N`` limited to the range 2 to 1024. Values 0 and 1 act as 2 and values
above 1024 act as 1024. The register keeps the value written, and the limit is
applied where it is used. N is taken at the first eligible request of a window
and holds for the whole window, so a change of ``SAMPLE_N`` applies from the
next window that starts.

Exactly one request of each window is kept. Its position in the window,
counted from 0 at the window's first eligible request, is

.. math::

   P = \lfloor S \cdot N / 2^{16} \rfloor

where S is the value of the sampler's LFSR at the window's first eligible
request. The LFSR steps once at that request, after its value has been used.
The kept page is ``snoop_addr[39:12]``, and it is counted in ``samples``.

.. list-table:: Sampler LFSR
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Value
   * - Width
     - 16 bits
   * - Form
     - Galois, shifting right
   * - Polynomial
     - x\ :sup:`16` + x\ :sup:`14` + x\ :sup:`13` + x\ :sup:`11` + 1 (taps ``0xB400``)
   * - Step
     - s ← (s >> 1) XOR (``0xB400`` if s[0] = 1, else 0)
   * - Seed
     - ``0xACE1``, loaded by a core reset only
   * - Period
     - 65,535 steps

The LFSR and the position within the window are cleared only by a core reset.
Both hold while ``CTRL.enable`` is 0, and a window that was open when sampling
was disabled continues when it is enabled again. The first windows after a core
reset are listed below as a check for the reference model.

.. list-table:: First windows after a core reset
   :header-rows: 1

   * - Window
     - S
     - P at N = 2
     - P at N = 16
     - P at N = 1024
   * - 0
     - ``0xACE1``
     - 1
     - 10
     - 691
   * - 1
     - ``0xE270``
     - 1
     - 14
     - 905
   * - 2
     - ``0x7138``
     - 0
     - 7
     - 452
   * - 3
     - ``0x389C``
     - 0
     - 3
     - 226

Issue queue and slots
~~~~~~~~~~~~~~~~~~~~~

A kept page enters a two-entry issue queue at the edge after its request
transfers. A kept page that finds the queue full is dropped and counted in
``samples_dropped``. It is still counted in ``samples``.

A phase bit, cleared by a core reset, toggles at every ``core_clk`` edge. A page
can issue only at an edge before which the phase bit is 0. Issue edges are
therefore the first edge after the release edge of a core reset (see `Assertion
and release`_) and every second edge after it. The two cycles that start at such
an edge form a slot, and at most one page issues per slot. Pages issue in the
order in which they were kept.

With N = 2 and a request every cycle, a page at position 1 of one window and a
page at position 0 of the next arrive on consecutive cycles, and the queue holds
the pair. A page kept at an edge at which the older of two queued pages issues
is queued. Because every window keeps exactly one request at a position inside
it, outside a deferred epoch end the kept pages never run more than one slot
ahead of the issue slots, so the queue never overflows at one request per
cycle. While issue is stopped by a deferred end the queue fills and kept pages
are dropped (see `Deferral`_). After a deferred end the queue can stay full
while requests come every cycle at N = 2, so kept pages can still be dropped,
and a page can wait one slot more (16 cycles from request to promotion), until a
gap in the eligible requests drains it.

Hashes and Bloom stages
~~~~~~~~~~~~~~~~~~~~~~~

Hash unit k (k = 0 to 7) maps the 28-bit page p to a 14-bit index. Index bit i
(i = 0 to 13) is the parity of p AND M\ :sub:`k,i`, where M\ :sub:`k,i` is the
mask in the table below. Index bits 13:6 address a word of the unit's Bloom bank
and index bits 5:0 select a bit in that word. Each unit's 14 masks are linearly
independent.

.. include:: hash_masks.inc

Hash units 0 to 3 index stage 1 (``u_bloom_s1_b[0]`` to ``u_bloom_s1_b[3]``) and
units 4 to 7 index stage 2 (``u_bloom_s2_b[0]`` to ``u_bloom_s2_b[3]``). Each
bank is one fakeram_256x64 of 256 words of 64 bits, 16,384 bits.

.. list-table:: Bloom word and bit of page ``0x1234567``
   :header-rows: 1

   * - Unit
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Word
     - 46
     - 221
     - 55
     - 184
     - 193
     - 99
     - 248
     - 153
   * - Bit
     - 63
     - 21
     - 27
     - 18
     - 46
     - 27
     - 61
     - 32

A page is a survivor when its bit is set in all eight banks, and it is counted
in ``survivors``. Otherwise it is an insert and is counted in ``inserts``. Every
bank sets the page's bit, but a bank writes its word back only when the bit was
clear. The two counts add up to the pages issued.

After n distinct pages in an epoch the fill of a bank is close to
f = 1 - e\ :sup:`-n/16384`. An insert limit of one bank's bit count, the reset
value of ``EPOCH_INSERTS``, therefore ends an epoch at a fill of about 63%.
Requiring all eight banks then gives a false-survivor rate f\ :sup:`8` of 2.6%,
against f\ :sup:`4` = 16% for a single stage.

Counter table
~~~~~~~~~~~~~

The counter table has ``CT_BANKS`` banks (B). ``hpf`` has 6, the count that
came nearest the planned size (see `Size`_), and ``hpf_ct8`` has 8 (see `Bank
count`_). Each bank ``u_ct_b[j]`` is one fakeram_256x128 of 256 sets by four
ways. The bank, set and tag of page p are

* set = p[7:0],
* v = p[27:8] (20 bits),
* bank = v mod B,
* tag = v div B (18 bits at 6 banks, 17 bits at 8),

so the page is rebuilt as ((tag × B + bank) << 8) OR set, and the table tracks
B × 256 × 4 pages. `Bank count`_ gives the figures of both counts, with an
example page.

A set is one 128-bit word. Way w (w = 0 to 3) occupies bits [w·W + W - 1 : w·W],
where W is the tag width plus 13. Inside a way the tag is at the bottom, then
the 12-bit count, then the promoted flag. A way is valid when its count is
nonzero, so the set needs no valid bits. The pseudo-LRU bits p0, p1 and p2
follow the four ways, then the epoch parity bit (see `Epoch parity and
halving`_), and any bits above it are written as zero.

.. list-table:: Set word
   :header-rows: 1

   * - Field
     - 6 banks, 18-bit tags (W = 31)
     - 8 banks, 17-bit tags (W = 30)
   * - tag of way w
     - [31w + 17 : 31w]
     - [30w + 16 : 30w]
   * - count of way w
     - [31w + 29 : 31w + 18]
     - [30w + 28 : 30w + 17]
   * - promoted flag of way w
     - 31w + 30
     - 30w + 29
   * - p0, p1, p2
     - 124, 125, 126
     - 120, 121, 122
   * - epoch parity
     - 127
     - 123
   * - written as zero
     -
     - [127:124]

.. list-table:: Pseudo-LRU
   :header-rows: 1

   * - Event
     - Rule
   * - victim with p0 = 0
     - way 0 if p1 = 0, else way 1
   * - victim with p0 = 1
     - way 2 if p2 = 0, else way 3
   * - access of way 0 or 1
     - p0 ← 1, p1 ← 1 for way 0 and 0 for way 1, p2 kept
   * - access of way 2 or 3
     - p0 ← 0, p2 ← 1 for way 2 and 0 for way 3, p1 kept

Inserts do not update the counter table. A survivor looks up its set, after the
set has been halved if it is stale (see `Epoch parity and halving`_), and then
follows these rules.

* Hit: a valid way holds an equal tag. At most one way can match. The count
  becomes min(count + 1, 4095), and the access updates the pseudo-LRU bits. The
  hit is counted in ``hits``.
* Miss: the page is allocated into the lowest-numbered invalid way, or into the
  pseudo-LRU victim when all four ways are valid. The way gets the page's tag, a
  count of 1 and a promoted flag of 0, and the access updates the pseudo-LRU
  bits. Every miss is counted in ``allocations``, and a miss that replaces a
  valid way is also counted in ``evictions``.

The updated way then follows the promotion rule.

Promotion
~~~~~~~~~

Let c be the new count of the updated way and T the value of ``THRESHOLD``,
where 0 acts as 1. Updates take T from the core's configuration copy through one
register in the core and a copy in each counter-table bank, so an update
computed in the cycle that ends at edge k uses the value that the copy held
before edge k - 2.

.. list-table:: Promotion rule
   :header-rows: 1

   * - Condition
     - Action
   * - c ≥ T, flag 0, FIFO has room
     - page and c are pushed into the FIFO, flag ← 1, counted in ``promotions``
   * - c ≥ T, flag 0, no room
     - promotion dropped, flag stays 0, counted in ``promotions_dropped``
   * - c ≥ T, flag 1
     - nothing
   * - c < T
     - flag ← 0

The flag marks a page that has been reported and whose count has not since
fallen below the threshold. A dropped promotion leaves the flag at 0, so the
page's next hit finds c ≥ T again and retries. A page that sits at or above a
newly lowered threshold with its flag at 0 is reported on its next hit. A page
whose count falls below a raised threshold has its flag cleared at its next
update, and it is reported again when it reaches the new threshold.

The FIFO has room when fewer than 32 promotions have been pushed and not yet
transferred on the promotion port. That count is a register which includes
promotions still in the collection stage. Room is decided from its value before
the edge at which the update is computed, so a transfer on the promotion port at
that same edge makes room only for later updates.

The FIFO is ``u_promo_fifo``, a fakeregfile_32x46. An entry holds the page in
bits 27:0, the count in bits 39:28 and zeros in bits 45:40. Promotions leave on
the promotion port in the order in which they were pushed, which is page order.
After a transfer the next promotion in the FIFO is offered from the following
edge, so the port passes at most one promotion every two cycles.

Pipeline
~~~~~~~~

Every bank is single-ported. A bank is read in the cycle after its address
register is loaded, its read data are registered, the new contents are computed
in one cycle, and the write register is loaded at the end of that cycle. The
write reaches the bank three cycles after the read. Because pages issue only
every second cycle, the reads and writes of one bank fall on opposite phases
and never meet.

A page reads before the previous page has written, so its read data can be one
update old. The compute stage compares the word (Bloom) or set (counter table)
with the write register of the previous slot's operation, which is held for two
cycles, and uses the register's data on a match. One level of forwarding is
enough, because the page after that reads after the write. Back-to-back pages to
one Bloom word or one set therefore behave exactly as if they had been processed
one after the other.

The counter-table read of a page is issued two cycles after its Bloom read. The
eight Bloom hit bits are registered in their banks and ANDed as each
counter-table bank registers its read data, so the survivor bit is a register
when the compute cycle starts. The forwarding select, the tag compares and the
way validity of the counter table are also resolved into registers with the read
data, which leaves the compute cycle with the halving, increment, victim and
promotion logic alone.

The schedule below is counted in ``core_clk`` edges from the edge that
transfers the request, for a page that issues at edge 2. A page that issues at
edge 3 is one edge later at every later stage.

.. list-table:: Pipeline
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - 0
     - snoop input register
   * - 1
     - opcode filter and sampler, page into the two-entry issue queue
   * - 2 (3)
     - issue register, at an issue edge
   * - 3
     - fan-out registers beside the bank channels
   * - 4
     - hashes, Bloom port registers
   * - 5
     - Bloom SRAM read, counter-table bank, set and tag registers
   * - 6
     - Bloom read data, forward match, clear bit and bit mask registered,
       counter-table port registers
   * - 7
     - Bloom compute (hit registers, write and forwarding register, clear bit
       update), counter-table SRAM read
   * - 8
     - Bloom write, counter-table read data registered in each bank with the
       survivor AND, epoch insert count
   * - 9
     - counter-table compute (halve if stale, hit or allocate, pseudo-LRU,
       promotion rule, forward)
   * - 10
     - counter-table write, promotion collection register, count of pending
       promotions
   * - 11
     - FIFO write
   * - 12
     - FIFO read
   * - 13
     - promotion output register

Every event passes one register before its statistic. ``requests``,
``samples`` and ``samples_dropped`` count at edge 2, ``inserts`` and
``survivors`` at edge 9, ``hits``, ``allocations``, ``evictions``,
``promotions`` and ``promotions_dropped`` at edge 11, and ``epochs`` at the edge
after the epoch end.

The latency is measured from the edge that transfers a request to the first edge
after which ``promo_valid`` is high with its promotion, with an empty FIFO and
``promo_ready`` high. There are no bank conflicts in this pipeline. It is 13 to
15 cycles. The worst case comes at N = 2, when a page enters the queue on the
cycle after the previous page and waits one extra slot. After a deferred epoch
end a page can wait one slot more behind the pages left queued, and its latency
is then 16 cycles (see `Issue queue and slots`_). The limit is 20 cycles,
and the five spare cycles are kept for register stages that wire delay may need
on the fan-out and collection paths.

Read-return bus
~~~~~~~~~~~~~~~

The read-return bus (valid, poison, 30-bit tag, 512 data bits) passes through
two stations, exactly two ``core_clk`` cycles from port to port, with no
back-pressure. Each station has a valid flop without reset and one clock gate
for its data, tag and poison flops, enabled by the valid bit entering the
station. Those fields therefore hold the last valid beat while valid is low.
Neither reset of the block touches the stations. Their valid bits flush within
two cycles from ``rbus_in_valid``, which the DRAM controller holds low during
its own reset, so a filter reset never drops a beat.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring registers live in the ring domain, and the core domain works from a
copy of the configuration registers (``CTRL``, ``OPCODE_MASK``, ``SAMPLE_N``,
``EPOCH_INSERTS``, ``EPOCH_CYCLES``, ``THRESHOLD``). The copy crosses by a
four-phase request and acknowledge that runs without pause. ``PLL_CTRL`` acts on
the PLL directly and does not cross.

* On the ring side, ``req`` follows the inverse of the synchronized ``ack``.
  At the edge at which ``req`` rises it takes a copy of every configuration
  register, and it holds the copy until ``req`` next rises. At the edge at which
  ``req`` falls on the synchronized ``ack`` it loads its statistics copy from
  the core's snapshot.
* On the core side, when the synchronized ``req`` is high and ``ack`` is low,
  one edge loads the configuration copy, takes a snapshot of every statistic and
  raises ``ack``. ``ack`` falls when the synchronized ``req`` is low. The
  snapshot is held until the next load.

``req`` and ``ack`` each cross through a synchronizer of two flops. The ring
side has no reset, so a ring reset does not interrupt the handshake, and the
reset values of the ring registers reach the core by the next copies. A
handshake starts every six ``ring_clk`` cycles (30 ns).

The core side has a reset of its own, the crossing reset
(``u_crossing_core.crossing_reset_q``), and a pending state
(``u_crossing_core.reset_pending_q``) that every core reset sets. The crossing
reset reaches the ring through a synchronizer of two flops
(``u_crossing_ring.u_reset_sync``), and the ring answers it with
``u_crossing_ring.seen_q``, which returns to the core through another
(``u_crossing_core.u_seen_sync``). The two form a four-phase handshake of their
own, which no reset interrupts.

* While the core is pending, ``ack`` is low and the core loads nothing. The
  crossing reset rises when the core is pending and sees the answer low. It
  falls, and the pending state ends, at the first core edge outside the core
  domain's reset at which the answer is high and the synchronized ``req`` is
  low.
* While the ring sees the crossing reset, ``req`` is low and the ring loads
  nothing. The answer rises one ``ring_clk`` edge after ``req`` is low and falls
  when the ring no longer sees the crossing reset. When the ring no longer sees
  it, the next handshake starts with ``req`` rising and a fresh copy of the
  configuration registers.

The crossing reset itself has no reset. It only rises after the answer to the
last one has fallen and only falls after its own answer, so an answer still in
flight from an earlier core reset, or from before a stop of ``ring_clk``, never
ends a later one.

``ack`` falls at the edge after the asserting edge of a core reset, like every
flop with a reset, and cannot rise again before
the ring has seen the crossing reset and has held ``req`` low, whether or not
``ring_clk`` runs. A transfer in flight when a core reset begins ends in one of
two ways, and neither repeats a load or tears a copy. What decides is the
ring's state just before the edge at which it first sees the crossing reset,
since that edge still acts on it.

.. list-table:: Transfer in flight at a core reset
   :header-rows: 1
   :widths: 40 60

   * - Ring state before that edge
     - Outcome
   * - ``req`` high and the synchronized ``ack`` high
     - The ring completes the transfer with one statistics load, of the
       snapshot that the core took before its reset, and then holds ``req``
       low.
   * - ``req`` high and the synchronized ``ack`` low
     - ``req`` is withdrawn. It falls with no statistics load, and the ring's
       statistics copy keeps the previous snapshot. A configuration load that
       the core made for it is undone by the core reset.
   * - ``req`` low and the synchronized ``ack`` low
     - ``req`` rises at the edge at which the ring first sees the crossing
       reset, with a fresh configuration copy, and is withdrawn at the next
       edge. The core is pending and does not load it.
   * - ``req`` low and the synchronized ``ack`` high
     - ``req`` stays low until the ring no longer sees the crossing reset.

Every statistics load of the ring follows exactly one core load, of a snapshot
that has been stable for the synchronizer delay, and the core loads at most once
while ``req`` is high. The first configuration load after a core reset comes at
most four ``core_clk`` edges after the tenth running ``ring_clk`` edge, counted
from the later of the release edge and the restart of a stopped ``ring_clk``.
The fourth core edge is needed only when ``req`` rises inside the capture window
of the first, and the tenth ring edge only when a second core reset comes
before the ring has seen the first one end. With ``ring_clk`` running through a
core reset of the minimum length, ``req`` rises by the fourth ring edge, and by
the seventh after a shorter one such as a brief loss of ``LOCK``.

At power-up the crossing's flops that have no reset start at random. The first
core reset brings the crossing to a single handshake, provided that
``ring_clk`` gives at least three edges inside it and ``core_clk`` at least
three more after them, which every power-up with the reset of the minimum
length and both clocks running does. A power-up that misses the condition can
leave repeated or early statistics loads until the next core reset whose crossing
reset completes. Scan shift leaves the same flops at values of its own, so the
first core reset after a scan test must meet the same condition. The pending
state, the crossing reset, its
answer and their three synchronizer flops are the change of release 1.1, and
release 1.0 has none of them (see `Resets while ring_clk is stopped`_).

A register written during a handshake is taken by the next one. The bounds that
verification checks count only the cycles in which ``ring_clk`` runs:

* a configuration write is in use in the core domain at most 10 ``ring_clk``
  cycles after the edge at which its write response leaves the node (the
  ``ring_clk`` edge that samples the access, after which its response is on
  ``ring_out_*``),
* a statistics read returns counts taken in the core domain at most 10
  ``ring_clk`` cycles before the edge at which its response leaves the node.

As built, a write is in use at most six ring cycles and three core cycles after
its response, within seven ring cycles, and a read carries counts 16 to 43 ns
old. Counted from the edge that loads the core's copy, ``CTRL`` and
``OPCODE_MASK`` are used from the edge after the load, ``SAMPLE_N``,
``EPOCH_INSERTS`` and ``THRESHOLD`` two edges later, and ``EPOCH_CYCLES`` one
edge later, ahead of its two compare cycles. A window therefore takes a new
``SAMPLE_N`` only when its first sampler edge comes three or more edges after
the load. An operation uses either the old or the new value of a field, never a
mix of the two.

``ring_clk`` may stop and restart in functional mode while ``core_clk`` runs, at
either level and in any phase of either handshake. It must stop and restart
without glitches, and no high or low phase may be shorter than 2.5 ns. While it
is stopped the ring domain holds its state and its outputs, and the core keeps
running on the configuration copy that it holds. The core finishes its own half
of the handshake in flight and then waits. It loads the copy and raises ``ack``
if ``req`` is high, or drops ``ack`` if ``req`` is low. After the restart that
transfer completes exactly once, and handshakes again start every six cycles.
The clock gates of the ring side are enabled from ring flops only, and the ring
clock mux switches only with ``test_mode``, so a stop at either level passes no
partial pulse.

A core reset holds ``ack`` low through the pending state, so the handshake
stops with ``req`` low until the crossing reset has ended. Meanwhile reads
return the last snapshot that the ring loaded, and writes are taken by the first
handshake after the crossing reset, within the bound counted from the release
edge. A core reset may begin and end anywhere in a stop of ``ring_clk`` (see
`Resets while ring_clk is stopped`_).

Epochs
------

Epoch limits
~~~~~~~~~~~~

An epoch ends after ``EPOCH_INSERTS`` inserts or ``EPOCH_CYCLES`` cycles,
whichever comes first. A limit of 0 disables that limit, and with both at 0 the
epoch never ends. The cycle limit counts in every state of ``CTRL.enable``, so
counts keep aging while sampling is off. The first epoch after a core reset
starts when the initial pass ends.

Every epoch ends exactly between two pages, and its end acts as if both Bloom
stages were emptied and every count halved at that point. Every page sees
exactly the inserts of the earlier pages of its own epoch, and the counts left
by all earlier pages, halved once for each epoch end between them.

An epoch ends at an issue edge. The page whose survivor bit is registered at
that edge (edge 8 of the pipeline table for a page issued at edge 2), if any, is
the last page of the old epoch. Pages issued at least six cycles before the edge
belong to the old epoch and later pages to the new one.

.. list-table:: Epoch boundary
   :header-rows: 1
   :widths: 20 80

   * - Limit
     - Boundary
   * - inserts
     - Right after the page whose insert brings the epoch's insert count to
       ``EPOCH_INSERTS`` or above. That page and all earlier pages belong to the
       old epoch, and every later page to the new one. When the limit is
       lowered below the count already reached, the epoch ends after the next
       insert. With random pages the Bloom stages are full after about 44,500
       inserts (16,384 × (1 + 1/2 + ... + 1/8)), so a higher limit, or one
       lowered after that, is never reached and only ``EPOCH_CYCLES`` ends the
       epoch.
   * - cycles
     - At the first issue edge at least ``EPOCH_CYCLES`` + 2 cycles after the
       edge at which the previous epoch ended, or after the edge at which the
       core sees the initial pass end (the 257th edge after the release edge).
       The two extra cycles are those of the 32-bit compare,
       which is split over two registers for timing. An epoch of L cycles
       therefore lasts L + 2 cycles for even L and L + 3 for odd L.
   * - both
     - When both limits fall between the same two pages, the epoch ends once.
       Otherwise the earlier boundary ends the epoch, and both counts restart
       from it.

At an epoch end every Bloom clear bit is set, the epoch parity toggles, both
counts of the epoch restart from 0, the threshold is taken as the halving
threshold of the new epoch, the halving pass starts, and ``epochs`` is
incremented. The counter table sees the end two cycles after the Bloom stages,
as the pages do.

Bloom clear bits
~~~~~~~~~~~~~~~~

Each Bloom bank has 256 clear bits, one for each word, held in flops. A word
whose clear bit is set reads as all zeros. A page that writes a word (its bit
set into a word that read as zeros) clears the word's clear bit. All clear bits
of all banks are set by a core reset and at every epoch end. Both stages
therefore empty at once, exactly between two pages, with no pass over the banks,
and no Bloom initial pass is needed.

Epoch parity and halving
~~~~~~~~~~~~~~~~~~~~~~~~

Every set word holds an epoch parity bit. The core's current parity E is 0 after
a core reset and toggles at each epoch end. A set is stale when its parity bit
differs from E, and every write of a set stores E. A stale set is halved before
it is next used.

* Every count becomes count >> 1. A way whose count becomes 0 is invalid.
* Every promoted flag becomes flag AND (new count ≥ T\ :sub:`h`), where
  T\ :sub:`h` is the threshold that updates use at the epoch end, held by each
  bank until the next end (0 acts as 1).
* Tags and pseudo-LRU bits are kept.

A page that reads a stale set halves it first and then applies its update in the
same compute cycle. It writes the set back even when it is not a survivor, so
the set is no longer stale.

The halving pass visits the sets that no page has touched. Each bank has a
pointer that visits every set once per epoch, from 0 to 255, in the read slots
that no page of that bank uses. A set that is still stale when its pass
operation reaches the compute stage is halved through the same compute stage,
write register and forwarding as pages and written back. A set that a page has
already written in the new epoch is left alone. The pass has ended when every
pointer has visited 256 sets and the last pass operation is written. With
random pages one read slot in B of each bank is taken by a page, so a pass takes
about 256 × B / (B - 1) slots, two cycles each (see `Bank count`_).

A set that the pass and a page both reach is halved exactly once, whichever
comes first, because the write of one is forwarded to the other with its parity
equal to E.

Deferral
~~~~~~~~

An epoch must not end before the halving pass of the previous one has ended. A
set that the pass missed would be halved once too few, and after two epoch ends
its parity would match E again, so its stale counts would pass as current.

If the pass has not ended when a limit is reached, no further page issues until
the pass has ended and every issued page has left the pipeline. The page that
issues at the edge at which the limit is reached still issues and belongs to the
old epoch, and issue stops from the next issue edge. The epoch then ends between
the last issued page and the next. Pages already issued after the one that
reached an insert limit belong to the old epoch in this case. The pass counts as
running from the epoch end itself, so two epoch ends are never closer than the
banks can report the new pass. While issue is stopped, the queue fills and
further kept pages are dropped.

The epoch control sees the pass end at the edge after the pass's last write. The
deferred end comes at the second edge after the later of that write and the
counter-table write edge of the last issued page (edge 10 of `Pipeline`_ for a
page issued at edge 2). No page issues at that edge, and issue resumes at the
next issue edge.

Deferral needs an epoch shorter than a pass (``EPOCH_INSERTS`` below about 300
or ``EPOCH_CYCLES`` below about 600), or traffic that keeps one bank's read
slots busy for most of an epoch, as when every sampled page maps to one bank.
Random pages at the reset values of the limits never defer.

Initial pass
~~~~~~~~~~~~

After the release of a core reset, the initial pass writes zeros to every set of
every counter-table bank, one set per cycle, in 256 cycles. Every parity bit is
then 0, equal to E. ``snoop_ready`` is high from the 258th edge after the
release edge, or from the edge after the first configuration load if that comes
later.

Resets
------

Each domain has one reset input, asserted low and asynchronous:
``core_rst_n`` for the core domain and ``ring_rst_n`` for the ring domain. The
core domain is also in reset while the PLL's ``LOCK`` is low. Flops that need a
reset take it synchronously from their domain's reset. Only the first two flops
of each reset synchronizer reset asynchronously, because ASAP7 has no scan flop
with an asynchronous reset.

Reset synchronizer
~~~~~~~~~~~~~~~~~~

Each domain's reset passes through one synchronizer (``hpf_reset_sync``) of four
flops on the domain's clock.

1. Two flops with asynchronous assertion release the reset on the clock.
2. Two plain flops follow them and carry both the assertion and the release.

The output of the last flop alone is the domain's reset. It drives every
synchronous reset of the domain and gates the domain's ready and valid outputs
(``snoop_ready`` and ``promo_valid`` in the core domain, ``ring_out_valid`` in
the ring domain). An assertion therefore reaches flops and ports only at a clock
edge of the domain, never between edges.

Assertion and release
~~~~~~~~~~~~~~~~~~~~~

Edges are counted on the domain's own clock.

.. list-table:: Reset timing in each domain
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Timing
   * - asserting edge
     - The second rising edge after the reset input falls. From just after it,
       the ready and valid outputs of the domain are low, and every synchronous
       flop takes its reset value at each later edge while the reset lasts.
   * - release edge
     - The fourth rising edge after the reset input rises. Flops take their
       reset values up to and including this edge.
   * - first working edge
     - The fifth rising edge after the reset input rises. A ring flit sampled
       at this edge is handled, and the core domain starts its initial pass.

An input that changes within the setup, hold or recovery window of the first of
those edges can move the asserting or the release edge one edge later.

A request transferred at the asserting edge itself is taken, because the domain
is not yet in reset before that edge, and it is discarded with the rest of the
domain's state. A ring flit sampled at that edge is not passed on, and a write
in it can hold for one ``ring_clk`` cycle before the reset replaces it.

Minimum length
~~~~~~~~~~~~~~

Each reset input must stay low for at least 20 ns with its domain's clock
running. That is 4 ``ring_clk`` cycles and 20 ``core_clk`` cycles. With the
assertion and release paths added, the domain is then in reset for at least
about 6 ``ring_clk`` or 22 ``core_clk`` cycles, which clears every pipeline
stage, the issue queue and the core side of the configuration handshake,
whatever their state. A shorter pulse that meets the minimum asynchronous pulse
width of the flops also resets the domain, because the first two flops hold the
assertion until the release has passed through them, but it is not guaranteed.
A ring reset applied while ``ring_clk`` is stopped is the exception described
in `Resets while ring_clk is stopped`_.

A core reset alone
~~~~~~~~~~~~~~~~~~

A core reset clears the pipelines, the issue queue, the FIFO pointers, the count
of outstanding promotions, the statistics, the sampler, the phase bit, the epoch
counts and the epoch parity. It sets every Bloom clear bit and starts the
initial pass after the release. ``snoop_ready`` and ``promo_valid`` are low from the asserting
edge, and promotions still in the FIFO are lost. The core configuration copy
returns to the reset values of the registers until the first handshake after the
release loads it, which waits for the crossing reset to end (see `Configuration
crossing`_). The ring registers, the ring node and the read-return bus are not
affected.

A ring reset alone
~~~~~~~~~~~~~~~~~~

A ring reset returns the ring registers to their reset values.
``ring_out_valid`` is low from the asserting edge, and flits sampled from that
edge through the release edge are neither passed on nor answered. The core keeps
running with its configuration copy, which takes the reset values from the
handshake within the bound of `Configuration crossing`_, counted from the edge
at which the registers were reset. Because the reset value of ``CTRL.enable`` is
0, sampling then stops until software enables it again. ``PLL_CTRL.EN`` resets
to 1, so a ring reset never stops the core clock.

Both resets
~~~~~~~~~~~

Each reset acts as if alone, whatever the order and overlap of the two. The
handshake runs through a ring reset, so after a core reset ``snoop_ready`` can
rise while the ring domain is still in reset, with the reset values of the ring
registers in the core's copy (sampling off).

The first configuration load after a core reset waits for the crossing reset to
end, which it can only do at the first working edge or later, and the ring then
needs about three more edges to see the end and raise ``req``. Release 1.0
could load at the first working edge. With ``ring_clk`` running, the load comes
within the bound of `Configuration crossing`_ counted from the release edge,
and ``snoop_ready`` rises once that load and the initial pass are both done. If
``ring_clk`` is stopped at the release, the core runs on the reset values of the
configuration (sampling off) and the load waits for the restart.

Resets while ring_clk is stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring reset may be applied while ``ring_clk`` is stopped, with any pulse that
meets the minimum asynchronous pulse width of the flops. The first two flops of
the synchronizer hold it. The ring domain's reset asserts at the second edge
after the restart and is released at the fourth, or at the fourth edge after
``ring_rst_n`` rises if that comes later. The ring outputs do not move while the
clock is stopped. After the restart the flit sampled at the first edge is
handled, ``ring_out_valid`` is low from the second edge through the fourth, and
the flit sampled at the fifth edge is handled. The ring registers take their
reset values, which reach the core within the bound of `Configuration
crossing`_ counted from the release edge. The crossing and its statistics copy
have no reset and are not affected.

A core reset, or a loss of ``LOCK``, may begin and end anywhere in a stop of
``ring_clk``, in any phase of either handshake and at either level of the
clock. The core domain resets and is released as usual on ``core_clk``, and then
runs on the reset values of the configuration (sampling off), because it stays
pending until the ring has answered its crossing reset. After the restart the ring
sees the crossing reset within a few edges (mostly the second, from the first
to the tenth when an earlier crossing reset was still passing), completes or
withdraws the transfer in flight as `Configuration crossing`_ describes, and the next
handshake starts within the bound given there, counted from the restart. The
same holds for a core reset that ends at the restart edge or after it, and for
one that begins during a stop and ends with the clock running.

Release 1.0
^^^^^^^^^^^

Release 1.0 has no crossing reset. A core reset drives ``ack`` low at the edge
after its asserting edge and raises it again at the core's first load after the release,
and the ring side must see ``ack`` low through its synchronizer during every
core reset. If a core reset begins and ends within one stop while the ring's
``ack`` synchronizer holds ``ack`` high and ``req`` is high, the ring never sees
``ack`` low. After the restart it loads its statistics copy on the old ``ack``
with no synchronizer delay, so that copy can be torn, and two handshakes can
stay in flight until a core reset with ``ring_clk`` running. Release 1.0
therefore requires at least three rising edges of ``ring_clk`` between the
asserting and release edges of every core reset, a loss of ``LOCK`` included.
This rule is a limit of release 1.0 only.

PLL enable and lock
~~~~~~~~~~~~~~~~~~~

Clearing ``PLL_CTRL.EN`` stops ``core_clk`` and ``core_clk_out`` and drops
``LOCK``. The core domain cannot take its reset without a clock, so it stops
with its state. When ``EN`` is set again the clock restarts, the core reset
asserts at the second edge and is released at the fourth edge after ``LOCK``
rises. A request transferred at the first edge after the restart is discarded.
The PLL must therefore be stopped only while the neighbours hold
``snoop_valid`` and ``rbus_in_valid`` low. A loss of lock while ``EN`` is 1
resets the core domain like ``core_rst_n``.

Test mode
---------

The block has two modes, functional (``test_mode`` = 0) and scan shift
(``test_mode`` = 1 and ``scan_en`` = 1). ``test_mode`` acts in three places.

* Two clock muxes select ``test_clk`` in place of ``u_pll/CLKOUT`` for the core
  tree (``u_core_clock_mux``) and in place of ``ring_clk`` for the ring tree
  (``u_ring_clock_mux``). In shift both trees run from ``test_clk``, and the
  PLL is bypassed.
* The PLL's ``EN`` is ``PLL_CTRL.EN`` OR ``test_mode``, in one gate, so scan
  data never reach the PLL.
* The asynchronous inputs of both reset synchronizers are held inactive.

Every clock gate is an ICG with its SE pin on ``scan_en``, so every gated clock
runs during shift. The shift constraints leave ``scan_en`` free and bound it by
one core period from the pin, because the timer passes no clock edge through a
gate whose SE is held at 1. They therefore time every register and memory
behind a gate, and the capture paths at ``test_clk`` as well.

Scan chains
~~~~~~~~~~~

Every flop other than those listed below is on one of eight chains, from
``scan_in[i]`` to ``scan_out[i]``. The chains are stitched by location after
global placement and are balanced to within one flop. The placed design has
9,314 flops on the chains, two chains of 1,165 and six of 1,164.

Where a chain passes from a flop on one functional tree to a flop on the other,
a lockup latch (DLLx1) is inserted. It is transparent while its clock is low and
is clocked by the tree of the flop before it. The placed design has one, where
chain 0 leaves the ring tree for the core tree. The scan flops are SDFH cells,
whose only output is QN, so every flop on a chain inverts the data it passes on.
A chain of L flops returns the shifted pattern after L cycles, inverted when L
is odd. Lockup latches do not invert.

.. list-table:: Flops left off the chains
   :header-rows: 1
   :widths: 35 10 55

   * - Flops
     - Count
     - Reason
   * - the two asynchronous-assert flops of the core reset synchronizer
     - 2
     - ASAP7 has no scan flop with an asynchronous reset
   * - the two asynchronous-assert flops of the ring reset synchronizer
     - 2
     - as above
   * - first stage of the ``LOCK`` synchronizer into ``ring_clk``
     - 1
     - a scan mux on an asynchronous input would break the synchronizer and its
       placement as a pair
   * - first stage of the handshake ``req`` synchronizer into ``core_clk``
     - 1
     - as above
   * - first stage of the handshake ``ack`` synchronizer into ``ring_clk``
     - 1
     - as above

These seven are the only flops off the chains in release 1.0. The two plain
flops of each reset synchronizer and the second stage of each crossing
synchronizer are on the chains.

Release 1.1 adds the seven flops of the crossing reset
(``u_crossing_core.reset_pending_q``, ``u_crossing_core.crossing_reset_q``,
``u_crossing_ring.seen_q`` and the synchronizers ``u_crossing_ring.u_reset_sync``
and ``u_crossing_core.u_seen_sync``). They are spare flops joined to the clock
trees by the metal-only change, and they stay off the chains, so that the chains
and the shift patterns of release 1.0 stay valid. Scan does not test them.
Capture patterns of release 1.0 do not stay valid. The crossing's flops on the
chains (``ack_q``, ``loaded_q``, ``cfg_q`` and ``snapshot_q`` in the core, and
``req_q``, ``cfg_copy_q`` and ``stats_q`` in the ring, about 880 flops) capture
values that depend on the new flops, so capture patterns must be generated again
for release 1.1, or those bits masked.

Scan interface
~~~~~~~~~~~~~~

In scan shift the chip joins the block's eight chains to its own, all on
``test_clk``. From release 1.2 each boundary between the chip's chain and the
block's is crossed on the falling edge of ``test_clk`` as it reaches the
block's ``test_clk`` pin.

* The chip launches ``scan_in[i]`` on the falling edge, normally from a lockup
  latch at the end of its chain segment that is transparent while ``test_clk``
  is low. The block's first flop takes the bit on the next rising edge.
* The block launches ``scan_out[i]`` on the rising edge, from the last flop of
  the chain. The chip takes it on the following falling edge, normally with a
  flop clocked on the falling edge at the head of its next chain segment.

The block's ``test_clk`` tree delays the rising edge by about 0.2 to 0.3 ns
before it reaches the chains, and the chip's own tree to its scan flops has no
relation to that. With both sides on the same rising edge, hold at each
boundary would rest on the difference between two trees that nothing balances
in shift. The half-period crossing leaves 5.0 ns between launch and capture and
5.0 ns between capture and the next launch, so neither tree needs to match the
other, and the chip meets the budgets below with any lockup latch or
falling-edge flop it places near the block. Half a period is far more than a
port path needs at 100 MHz, so nothing is lost.

Both budgets count from the falling edge of ``test_clk`` at the mean clock
arrival of the block's ``test_clk`` registers, as every port budget does (see
`Clock at the port registers`_). ``scan_in[i]`` may change from 2.0 ns before
to 2.0 ns after that edge, and the chip needs ``scan_out[i]`` stable from 2.0
ns before to 2.0 ns after it. Each window takes the chip's clock skew to the
block, its latch or flop and its wire, and the block keeps the rest. The mean
arrival follows the block's pin by L\ :sub:`test`, which the timing models give
as ``port_register_latency`` on ``test_clk`` (245.3 ps at SS and 153.2 ps at FF
on the layout of release 1.1). Measured at the pin, the windows therefore run
from 2.0 ns - L\ :sub:`test` before the falling edge to 2.0 ns +
L\ :sub:`test` after it, so a chip that keeps both ports within 1.75 ns of the
falling edge at the pin meets them at every corner.

.. list-table:: Scan port budgets (shift mode, against the falling edge of ``test_clk`` at the registers)
   :header-rows: 1
   :widths: 16 22 62

   * - Port
     - Outside
     - Inside
   * - ``scan_in[i]``
     - input delay -2.0 ns to 2.0 ns
     - setup: 5.0 - 2.0 - 0.03 = 2.97 ns from the pin to the first flop,
       less the first flop's clock skew to the mean arrival. Hold: the bit
       changes at least 5.0 - 2.0 = 3.0 ns after the rising edge, which the
       first flop's skew to the mean arrival, hold time and 8 ps uncertainty
       must stay below.
   * - ``scan_out[i]``
     - output delay -2.0 ns to 2.0 ns
     - late: the last flop's skew to the mean arrival, clock to output and
       path to the pin within 5.0 - 2.0 - 0.03 = 2.97 ns of the rising edge.
       Early: the bit changes only after a rising edge, 3.0 ns after the window
       of the previous falling edge has closed.

The constraints of releases 1.0 and 1.1 bounded both ports by 1 ns with clock
latency ignored and timed no hold on them. Release 1.2 times them under these
budgets in its own shift constraints. The layout is that of release 1.1.

Clocking
--------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Notes
   * - ``core_clk``
     - ``u_pll/CLKOUT`` through ``u_core_clock_mux``
     - 1.0 ns
     - defined on ``u_pll/CLKOUT``, a quarter of the DDR5-8000 DRAM clock
   * - ``core_clk_out``
     - generated on the port from ``u_pll/CLKOUT``
     - 1.0 ns
     - forwarded to the DRAM controller
   * - ``ring_clk``
     - port, through ``u_ring_clock_mux``
     - 5.0 ns
     - asynchronous to ``core_clk``
   * - ``ref_clk``
     - port
     - 10.0 ns
     - PLL reference only
   * - ``test_clk``
     - port
     - 10.0 ns
     - both trees in scan shift

The PLL (``ctrl_pll``, instance ``u_pll``) multiplies ``ref_clk`` by ten. Its
behavioral model raises ``LOCK`` 20 ``REFCLK`` cycles after ``EN`` rises, and
``EN`` low holds ``CLKOUT`` low and drops ``LOCK`` at once.

The PLL's timing views give its outputs the drive of a kit buffer at every
corner, so the first stage behind each output sees a real edge. ``CLKOUT`` is
driven as a BUFx4_ASAP7_75t_L and ``LOCK`` as a BUFx2_ASAP7_75t_L, both LVT,
with the output transition of that cell in the kit's view of the same corner
at a 20 ps internal edge. The arc from ``REFCLK`` carries the drive only and no
delay, since ``core_clk`` is created on ``CLKOUT``. ``REFCLK`` has a minimum
period of 9.9 ns (100 MHz within 1%) and a minimum pulse width of 4.0 ns high
and low (duty cycle 40 to 60%).

.. list-table:: PLL output transition at 5.76 fF
   :header-rows: 1

   * - Corner
     - ``CLKOUT`` rise / fall (ps)
     - ``LOCK`` rise / fall (ps)
   * - SS
     - 25.4 / 22.9
     - 37.9 / 29.2
   * - TT
     - 17.1 / 15.7
     - 24.9 / 20.6
   * - FF
     - 12.9 / 12.0
     - 18.2 / 16.0

The views are generated by ``scripts/pll_views.py`` from the kit's Liberty.

The setup uncertainty of 30 ps covers the PLL's period jitter, at most 20 ps
peak to peak, and 10 ps for supply noise on the clock tree. The hold
uncertainty of 8 ps covers noise only, because a hold check compares two
arrivals of the same edge, which jitter moves together. The PLL's duty cycle
is 50% within 3%. Every functional register is clocked on the rising edge, so
the duty cycle bounds only the clock pins' minimum pulse width (470 ps at the
worst duty cycle).

Core clock tree
~~~~~~~~~~~~~~~

``core_clk`` starts at the clock mux beside the PLL pins, about 340 um
(Manhattan) from the farthest sinks in the Bloom channel. The tree must reach
every sink, SRAM clock pins included, at most 350 ps after ``u_pll/CLKOUT``,
with at most 80 ps of skew over all sinks. Flops, clock buffers and clock gates
are LVT, because the same tree in RVT comes to about 350 ps at SS before
derating. The SRAM clock pins hang on the register tree with no deliberate
offset.

The skew is the latest clock arrival less the earliest over all sinks of the
core tree, SRAM clock pins included, at one corner. Both are read as late
arrivals without the derates, which belong to the timing checks together with
the clock uncertainty. The 80 ps target holds at SS, TT and FF. In scan shift
the same tree runs from ``test_clk`` through the core clock mux and has the
same target. The spread over both trees in shift, the ``ring_clk`` tree
included, has no target, because shift paths, those between the trees too, are
held by the hold check of the shift mode with its own margin. The local skew,
the largest difference of capture and launch arrivals over the timed paths
between sinks, is reported for setup and hold at each corner, so that the hold
margin can be read against it.

The budget below is for SS (0.63 V, 100 C) on the routed layout. The estimate
is for LVT clock cells and sums to about 297 ps, or 312 ps with the 5% late
derate, which leaves 38 ps against the target for detours.

.. list-table:: core_clk insertion budget
   :header-rows: 1
   :widths: 18 52 15 15

   * - Stage
     - Path
     - Estimate (ps)
     - Budget (ps)
   * - mux
     - ``u_pll/CLKOUT`` through ``u_core_clock_mux`` to the root buffer
     - 30
     - 40
   * - trunk
     - about 230 um, repeated, on M7 south to the middle band and on M6 west along
       it, double width with the clock wire RC of those layers
     - 115
     - 130
   * - distribution
     - one level from the trunk taps into the channels and bands, up to about
       100 um
     - 55
     - 65
   * - gate
     - clock gate (ICG) CLK to GCLK, or a buffer of equal delay for ungated sinks
     - 52
     - 60
   * - leaf
     - gate output to flop and SRAM clock pins, up to about 30 um
     - 45
     - 55
   * - total
     -
     - 297
     - 350

Each clock gate drives its registers through one buffer that the tree builder
adds below it, so a gate is the second-last stage before its registers (all 62
gate copies of release 1.0), and gated and free branches have the same depth.
Sinks near the root
(the reset synchronizers and the core side of the crossing in the east region)
are delayed by the tree builder to stay within the skew limit, so no sink is
clocked earlier than 80 ps before the latest.

``core_clk_out`` leaves through one buffer below the PLL keep-out and about 40
um of wire to the east edge. It must arrive at the port at most 150 ps after
``u_pll/CLKOUT``. The estimate is about 50 ps.

``ring_clk`` has a small tree of its own in the east region. It has no insertion
target beyond the ring port budgets.

Clock at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port registers of the snoop, promotion and bus interfaces are ordinary
sinks of the tree. Every ``core_clk`` port budget is counted from the mean
clock arrival at that interface's port registers, which is how sign-off
measures it. The neighbours take their clock from ``core_clk_out``, so the
budgets hold only if their registers are clocked at that same instant. Relative
to the ``core_clk_out`` port, the block's port registers are clocked
L\ :sub:`reg` - L\ :sub:`out` later, where L\ :sub:`reg` is their mean insertion
from ``u_pll/CLKOUT`` and L\ :sub:`out` the latency of ``core_clk_out``. With
the planned figures (about 280 ps and 50 ps) the offset is about 230 ps. The
routed figures are delivered with the block's views, and the requirement on the
neighbours' clock trees is stated in :doc:`integration`.

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C) with 5% OCV and 30 ps of uncertainty,
hold at SS and FF with 8 ps. The figures inside the block below take the
uncertainty, about 40 ps of setup at inputs, and 98 ps of derated clock to
output at outputs.

.. list-table:: Port and internal budgets
   :header-rows: 1
   :widths: 34 16 50

   * - Path
     - Outside
     - Inside
   * - ``snoop_valid``, ``snoop_addr``, ``snoop_opcode``, ``promo_ready`` to
       the first register
     - 500 ps
     - 1,000 - 500 - 30 - 40 = 430 ps
   * - ``snoop_ready``, ``promo_valid``, ``promo_page``, ``promo_count`` from
       their registers
     - 500 ps
     - 1,000 - 500 - 30 - 98 = 372 ps, about 370 ps
   * - ``rbus_in_*`` to station 1
     - 400 ps
     - 1,000 - 400 - 30 - 40 = 530 ps for about 10 um of wire
   * - station 1 to station 2
     -
     - one cycle for about 120 um over the north macro row
   * - station 2 to ``rbus_out_*``
     - 450 ps
     - 1,000 - 450 - 30 - 98 = 422 ps, about 420 ps, for about 100 um over
       the south macro row
   * - ``ring_in_*``, ``ring_node_id``, ``ring_out_*``
     - 2.0 ns
     - about 2.9 ns of the 5.0 ns period
   * - SRAM read to read-data register
     -
     - 1,000 - 240 - 30 - 80 = 650 ps after derated access, uncertainty and
       skew, for wire and setup
   * - counter-table compute
     -
     - 1,000 - 98 - 40 - 30 = 832 ps, about 790 ps of library delay after the 5%
       derate
   * - crossings between ``core_clk`` and ``ring_clk``
     -
     - at most 1.0 ns, one core period

The crossings carry the configuration copy and the statistics snapshot, which
are held stable for a whole handshake phase, and single-bit signals into the
synchronizers. Their paths are bounded to one core period, so that a copy
settles before the synchronized control that loads it. The timing exceptions
are listed below, and each stands in the functional constraints with its
reason.

.. list-table:: Timing exceptions (functional mode)
   :header-rows: 1
   :widths: 40 25 35

   * - Paths
     - Exception
     - Reason
   * - ``core_clk`` to ``ring_clk`` and back
     - at most 1.0 ns, no hold check
     - four-phase handshake through two-flop synchronizers
   * - ``u_pll/LOCK`` to the reset and lock synchronizers
     - at most 1.0 ns
     - asynchronous to every clock
   * - ``core_rst_n`` and ``ring_rst_n`` to their synchronizers
     - at most 1.0 ns, no hold or removal check
     - asserted asynchronously, released on the clock (see below)
   * - ring register to ``u_pll/EN``
     - at most 1.0 ns
     - asynchronous control of the PLL
   * - ``scan_in`` and ``scan_out``
     - at most 1.0 ns
     - unused while ``scan_en`` is 0

Each reset input drives only the asynchronous clear of the first two flops of
its synchronizer (`Reset synchronizer`_), whose data input is tied high, so no
data path starts at the pin. The assertion clears both flops at once, without a
clock edge, so it has no setup or hold window to meet. The release can fall
anywhere in the clock cycle. Inside the recovery or removal window of the first
flop it can leave that flop metastable or release it one edge later, and the
second flop gives it a whole cycle to settle (see `Synchronizer failure rates`_).
The release edge then moves by one edge at most, as `Assertion and release`_
allows. A hold or removal check on these inputs would only report the case
that the synchronizer is built to absorb, so none is made. The 1.0 ns bound
keeps the path from the pin short, so that the assertion reaches both flops
within one core period.

SLVT cells are at most 32% of all cells. Flops and clock cells are LVT.

Synchronizer failure rates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's synchronizers together must fail less than once in 10\ :sup:`11`
device hours (0.01 FIT). The chip's budget for synchronization failures is
taken as 1 FIT over all its crossings, shared by up to 100 blocks like this
one. Each synchronizer fails at the rate

.. math::

   \lambda = T_w \, f_{clock} \, f_{data} \, e^{-t_r / \tau}

and the block's rate is their sum. The resolution time t\ :sub:`r` is the
capture period less the first stage's clock to output, the wire and gates to
the second stage, the second stage's setup, the skew between the two stages,
counted only against the settling time, and the period jitter of the capture
clock. The settling time is measured at SS on the final layout with its
extracted parasitics, without derates or uncertainty, and the jitter is then
taken off it at its whole peak-to-peak figure. For ``core_clk`` it is the
PLL's 20 ps of `Clocking`_, at both speed grades. The specification states no
jitter for ``ring_clk``, so none is taken off the ring-domain synchronizers,
and ``ref_clk`` and ``test_clk`` capture none. The figures are read from
``characterization/clock_jitter.csv``, and a capture clock without an entry
fails the check. The 10 ps of the setup uncertainty for noise on the clock
tree are not taken off. The time constant τ and the window T\ :sub:`w` of each
first-stage cell are simulated with the kit's transistor netlists and device
models at SS (0.63 V, 100 C). For the asynchronous-reset flops of the reset
synchronizers they concern the release of the reset. The assertion of each
reset is taken through the plain flops of its synchronizer (`Reset
synchronizer`_), so their pair is counted as a synchronizer too.

.. list-table:: Worst event rates at the synchronizer inputs
   :header-rows: 1
   :widths: 30 15 55

   * - Input
     - Rate
     - Basis
   * - ``req``, ``ack``
     - 66.7 MHz
     - one rise and one fall per handshake of six ``ring_clk`` cycles
   * - crossing reset and its answer
     - 100 MHz
     - one loop per core reset, at least four ``ring_clk`` cycles
   * - ``core_rst_n``, ``ring_rst_n``
     - 50 MHz
     - releases or assertions, the input low for at least 20 ns
   * - ``core_rst_n`` and ``LOCK`` together
     - 55.1 MHz
     - the core reset synchronizer takes both
   * - ``LOCK``
     - 10.1 MHz
     - changes at most twice per lock time of 20 ``REFCLK`` cycles

Repair after routing
~~~~~~~~~~~~~~~~~~~~

The routed layout is timed again before the final database is written, in both
modes with their final constraints and at SS and FF, on the layout's own
extraction. Where a setup or hold check fails, the failing paths are repaired,
only the new and resized cells are placed, and only the nets whose pins changed
are routed again, so every other cell and wire stays as detailed routing left it.
Rounds over both modes go on until one round finds no violation. A layout that
meets timing passes through unchanged. Spare cells are never sized, moved or
removed by the repair, and a miss that the repair cannot mend stays in the log
for sign-off to judge.

.. list-table:: Repair after routing
   :header-rows: 1
   :widths: 50 50

   * - Setting
     - Value
   * - modes and corners timed
     - functional and scan shift, each at SS and FF
   * - setup slack aimed for
     - 5 ps
   * - hold slack aimed for
     - 3 ps
   * - rounds
     - at most 3
   * - routing after the repair
     - no router violation, antenna violation or unrouted net

The stage's extraction and that of sign-off differ by a few picoseconds of hold
in either direction, which the hold target covers for the repaired endpoints
only. TT is left to sign-off.

Timing models
~~~~~~~~~~~~~

The block's Liberty models are measured on the final layout, in one timing
session for each mode and corner with the kit's Liberty of the corner, the
mode's constraints with the tree built and the extracted parasitics. The tables
are measured with an ideal edge at every input and clock pin, zero input or
output delay at the port's own clock and no uncertainty.
At each point of the tables below, an input's setup is its late data delay to
the register plus the register's setup less the early capture insertion, its
hold the late capture insertion plus the hold less the early data delay, and an
output's delay the launch insertion, clock to output and data delay, late and
early. The arcs of ``core_clk`` ports then count from the ``core_clk_out`` pin,
whose latency from ``u_pll/CLKOUT`` is taken as the mean of its late and early
arrival. Ports that the constraints bound with clock latency ignored keep arcs
without insertion. The scan ports come from the shift session and all others
from the functional one.

Each table is then moved so that it gives the routed timing exactly at the
board's point, the driver and load of :doc:`integration`, *Pins*, with no edge
at the driver's input. The session times the routed nets behind the board's
driver, and times the same driver again into each pin's capacitance lumped, as
a chip's timer reads the model. The arc at the board's point is the first
timing less the driver's lumped delay on the data pin and on the related clock
pin, and each table is shifted by its difference from the table read at the
board's edges and load. Every input pin carries the capacitance of its routed
net, with the early capacitance of its loads as a range.

.. list-table:: Table indices of the timing models
   :header-rows: 1

   * - Variable
     - Points
   * - transition at an input
     - 5, 20 and 80 ps
   * - transition at ``ring_clk`` or ``test_clk``
     - 5, 20 and 80 ps
   * - load on an output
     - 1, 5 and 20 fF

Each model is checked in a wrapper netlist with one instance, the core clock on
the instance's ``core_clk_out`` pin and the other clocks on the wrapper's ports.
The wrapper takes the mode's constraints as timed on the final layout, with the
same uncertainty, driver, loads and exceptions, and each port delay is moved
from its reference register to the wrapper's clock: by the register's late
arrival for maximum delays and its early arrival for minimum delays, less the
mean latency of ``core_clk_out`` for the core clock. Every port's worst setup
and hold slack, for each edge, may then read at most 1 ps more than the flat
timing and at most 2 ps less, and a check present in one must be present in the
other. The models must never be optimistic, and the 1 ps holds only the
rounding of the tables. The 2 ps bound keeps the pessimism that a chip inherits
from the models well inside its 8 ps hold uncertainty, while leaving room above
the rounding and interpolation of the tables. Both bounds hold at the board's
point only.

Memories
--------

.. list-table:: Macros
   :header-rows: 1

   * - Instances
     - Macro
     - Count
     - Size (um)
     - Area (um²)
   * - ``u_bloom_s1_b[0:3]``, ``u_bloom_s2_b[0:3]``
     - fakeram_256x64
     - 8
     - 16.72 × 42.0
     - 702.24 each
   * - ``u_ct_b[0:5]``
     - fakeram_256x128
     - 6
     - 16.72 × 84.0
     - 1,404.48 each
   * - ``u_promo_fifo``
     - fakeregfile_32x46
     - 1
     - 6.08 × 16.8
     - 102.14

Each macro sits behind a wrapper: ``hpf_sram_sp`` for the banks (instance
``u_sram`` in each bank unit) and ``hpf_sram_2p`` for the FIFO. The read data of
a macro appear after the edge that reads and are registered by the macro. A read
and a write of one address at one edge return the old word, which the design
never uses. The project models the macros itself, because the kit's behavioral
models OR writes into the word or have other ports. Their pins are on one edge,
on M4.

The kit ships typical Liberty only for these macros. Every figure that rests on
their timing is an estimate and carries a 10% derate.

.. list-table:: SRAM timing (estimates)
   :header-rows: 1

   * - Figure
     - Typical
     - With 10% derate
   * - clock to output
     - 218 ps
     - 240 ps
   * - setup
     - 50 ps
     - 55 ps
   * - hold
     - 50 ps
     - 55 ps

At FF an SRAM input needs 63 ps of hold (55 ps and 8 ps of uncertainty)
against about 38 ps of clock to output from the launching flop. The 25 ps are
made up by hold buffers on the SRAM inputs, not by clocking the macros early.

Floorplan
---------

The outline is a rectangle 1.4 times taller than wide at 52% utilization, where
utilization counts the standard cells after scan insertion and every macro,
the PLL included, over the core area. It is sized below from the synthesized
netlist of the RTL freeze (six counter-table banks, commit 9bb309f for the RTL).
The outline is fixed from that freeze on: a later change of the RTL needs a
reason from a report, a review or a failing test, and leaves the outline as it
is.
Coordinates are in um from the south-west corner of the die.

Core size
~~~~~~~~~

.. list-table:: Macro area
   :header-rows: 1

   * - Block
     - Count
     - Area (um²)
   * - fakeram_256x128
     - 6
     - 8,426.88
   * - fakeram_256x64
     - 8
     - 5,617.92
   * - fakeregfile_32x46
     - 1
     - 102.14
   * - ``ctrl_pll``, 30 × 24 um
     - 1
     - 720.00
   * - total
     -
     - 14,866.94

The synthesized netlist of the freeze has 37,654 cells, of which the standard
cells take 5,397 um², and 9,315 flops on the scan chains, whose scan twins add
0.0729 um² each (679 um²), so the cells take 6,076 um² after scan
insertion. The core area is then (14,867 + 6,076) / 0.52 = 40,275 um², and a
width W with a height of 1.4 W gives W = √(40,275 / 1.4) = 169.61 um. Taken down
to the site grid (0.054 × 0.270 um), the core is 169.560 × 237.330 um at 52.0%.
The die keeps 1.08 um on every side for the pins, so it is 171.720 × 239.490
um, and the core spans x 1.080 to 170.640 and y 1.080 to 238.410.

The outline that the chip sees is the die: 171.720 × 239.490 um (41,125 um²),
239.490 / 171.720 = 1.395 times taller than wide. The 1.4 of the sizing holds
for the core (237.330 / 169.560 = 1.400), and the pin margin, equal on every
side, takes the die's ratio slightly below it. The sign-off goals hold the die
to 41,120 to 41,130 um² and 1.39 to 1.41.

Macro placement
~~~~~~~~~~~~~~~

Five macro columns stand west to east, each with half its macros below the
middle band and half above it: two Bloom columns of four banks and three
counter-table columns of two banks. The kit macros have their pins on the west
edge, so a mirrored column (MY) faces east. The Bloom pair (stage 1 mirrored,
stage 2 unmirrored) shares a 24 um channel with the eight hash units and the
eight Bloom bank units. The first two counter-table columns share a 17 um
channel with four bank units. The third counter-table column stands alone,
mirrored, with its two bank units in a 17 um channel on its east. Back-to-back
columns are 1.5 um apart. Columns snap to the site grid, which widens the
channels and gaps by up to 0.05 um.

.. list-table:: Columns and channels, west to east
   :header-rows: 1

   * - Region
     - Orientation
     - x (um)
   * - Bloom stage 1 (``u_bloom_s1_b[0:3]``)
     - MY
     - 1.080 to 17.800
   * - Bloom channel
     -
     - 17.800 to 41.850
   * - Bloom stage 2 (``u_bloom_s2_b[0:3]``)
     - R0
     - 41.850 to 58.570
   * - gap
     -
     - 58.570 to 60.102
   * - counter table, banks 0 and 3
     - MY
     - 60.102 to 76.822
   * - counter-table channel
     -
     - 76.822 to 93.852
   * - counter table, banks 1 and 4
     - R0
     - 93.852 to 110.572
   * - gap
     -
     - 110.572 to 112.104
   * - counter table, banks 2 and 5
     - MY
     - 112.104 to 128.824
   * - channel of the third column
     -
     - 128.824 to 145.840
   * - east region
     -
     - 145.840 to 170.640

The east region is the 24.8 um along the core's east edge, and the channel of
the third column is the room between that column and the east region. The
channel widths were chosen from the plan's estimate so that each channel
stays near 50% density after the hold buffers of its SRAM inputs (five buffers
of about 0.073 um² on each input). The floorplan check holds every pair
channel to 25 to 60% in each macro row. The channel of the third column has
the width of a pair channel but holds two bank units, one in each row, where a
pair channel holds four, so its lower bound is half as high (12.5%). Its north
half came to 22.5% on the routed layout with spare cells, so about a third of
its width is more than its logic needs. The outline is fixed, so the room is
left to the spare cells and the hold buffers. The placed densities are recorded in
:doc:`verification`, section *Floorplan and scan check*. Each channel between a
pair of columns has a soft placement blockage 3 um deep at each end toward a
band, so the routes that fan out of a band into the channel find free tracks.

.. list-table:: Rows, south to north
   :header-rows: 1

   * - Region
     - y (um)
     - Height (um)
   * - south macro row
     - 1.152 to 85.152
     - 84
   * - middle band
     - 85.152 to 121.152
     - 36
   * - north macro row
     - 121.152 to 205.152
     - 84
   * - north band
     - 205.152 to 238.410
     - 33.26

Each macro row is one fakeram_256x128 or two fakeram_256x64 tall. The south row
sits on the core's south edge, lifted by 0.072 um so that the macro pins fall on
M4 tracks, because rows shorter than 14 um beside a macro get no taps. The
middle band holds the FIFO macro (16.8 um tall) with rows on both sides for the
east-west paths. The FIFO (``u_promo_fifo``, R0) is placed at x 17.118 to
23.198, y 94.752 to 111.552, with its pins toward the promotion port. The band
also holds the front end at its west end next to the snoop and promotion pins,
the second bus station, the survivor and promotion collection logic and the page
fan-out. The north band holds the first bus station under the bus input pins
and the PLL with its keep-out in the north-east corner.

PLL
~~~

The PLL (``u_pll``, R0) is placed at x 135.540 to 165.540, y 209.344 to 233.344.
Its pins (``REFCLK``, ``EN``, ``CLKOUT``, ``LOCK`` on M6) are on its west edge,
and ``VDDA`` and ``VSSA`` are bars on M8. Its abstract obstructs M1 to M7. The
5 um keep-out, x 130.540 to 170.540 and y 204.344 to 238.344, lies inside the
core. It is a placement blockage and a routing obstruction on M1 to M5, and the
standard-cell rows are cut back to it, so no tap or follow-pin rail is drawn
inside it. The PLL pins are reached on M6. The clock mux, the clock root and the
``core_clk_out`` buffer are placed just below the keep-out, beside the clock
pins, and the reset synchronizers below them at the north end of the east
region. No placement constraint holds them there, and the placed design has the
core clock mux at the south-east corner of the keep-out. The ring
node, the ring registers and the ring side of the crossing are at the south end
of the east region.

Pins
~~~~

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Ports
     - Position (um)
   * - west
     - ``snoop_*``, ``promo_*`` (88 pins, M4 and M6)
     - y 86.3 to 120.0, in the middle band
   * - north
     - ``rbus_in_*`` (544 pins, M5 and M7 alternating)
     - x 3.2 to 128.4, west of the keep-out, in bit order
   * - south
     - ``rbus_out_*`` (544 pins)
     - each bit straight below its input pin
   * - south
     - ``ring_*``, ``scan_in``, ``scan_out`` (128 pins, M5 and M7)
     - x 130.6 to 168.5, east of the bus output pins
   * - east
     - ``ref_clk`` (M4), ``core_clk_out`` (M6)
     - y 203.9 and 202.8, just below the keep-out
   * - east
     - ``core_rst_n``, ``test_clk``, ``test_mode``, ``scan_en``
     - y 198.9 to 201.9, below the clock pins

An M5 pin is moved east by whole tracks until it clears the M5 supply straps,
and the pins after it follow, so the order holds. The bus runs north to south on
M5 and M7 over the macro columns, which obstruct only M1 to M4. Every bit keeps
its position across the width, so each bit runs straight, and the channels
between the macro pairs stay open for buffers.

Power
~~~~~

The core rails are ``VDD`` and ``VSS`` at 0.7 V (0.63 V at SS). M1 and M2 carry
the follow-pin rails, M5 straps (0.12 um at a 5.4 um pitch) join them and the
macros' M4 power pins, and the mesh is on M8 (1.6 um at an 8 um pitch) and M9
(2.4 um straps alternating ``VDD`` and ``VSS`` every 4 um). The FIFO, whose
supply bars are shorter than the core strap pitch, has M5 straps of its own at
0.54 um for each net. Signals use M2 to M7. The mesh is fed by the chip's bumps
on a 40 um grid whose sites lie at x = 150.54 - 40i and y = 226.144 - 40j (one
column over the centre of the PLL, rows set by the PLL's upper supply bar).
``VDD`` and ``VSS`` alternate along every row and every column of the grid, so
each core rail has a bump within 40 um on a diagonal of every point. Each bump
column lies midway between a ``VDD`` and a ``VSS`` strap, so a 16 um bump pad
covers exactly two M9 straps of its own net, and the analysis feeds each bump
at six points on each of those two straps.

The static drop must stay within 2.5% (17.5 mV) on each core rail. The analysis
uses 1.5 mW for each fakeram_256x128, 0.9 mW for each fakeram_256x64 and 0.3 mW
for the FIFO (16.5 mW of macros), and the cells' power from the workload's
activity. Note that the sign-off analysis adds these figures to the power that
the macros' Liberty views state (about 2.8 mW for each memory and 5.5 mW for
the FIFO, from the internal power of their clock pins), so the grid is held to
the limit under a macro load about four times the specified one.

``VDDA`` and ``VSSA`` take the two sites of column 0 nearest the PLL: ``VDDA``
at (150.54, 226.144), over its own pin bar, and ``VSSA`` at (150.54, 186.144),
below the PLL. Each runs on six M9 straps of its own, 1.6 um wide and 1.0 um
apart (centres x 144.04 to 157.04), to its M8 bar on the PLL. The core mesh is
cut over the PLL and along that column, so the two supplies never join. The PLL
draws 4 mA at 0.7 V (2.8 mW). A drop within 2% is 14 mV, so the resistance from
bump to pin must be at most 14 mV / 4 mA = 3.5 ohm. The straps are sized for
1.5 ohm at 0.4 ohm a square on M9. The drop is read from the sign-off run's own
analysis of ``VDDA``, whose M8 and M9 resistances are those of the sign-off
command, because the technology LEF gives those layers no resistance. The
analog-supply IR report quotes it.

Spare cells
~~~~~~~~~~~

Groups of spare cells let a logic fix after tape-out be made in the metal
layers alone. A group holds twelve LVT cells of 1.283 um² in all, named
``spare_<region>_<index>_<kind>``.

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - ``nand2a``, ``nand2b``
     - NAND2x1
     - 2
   * - ``nor2a``, ``nor2b``
     - NOR2x1
     - 2
   * - ``inva``, ``invb``
     - INVx1
     - 2
   * - ``buf``
     - BUFx2
     - 1
   * - ``aoi22``
     - AOI22x1
     - 1
   * - ``ao22``
     - AO22x1 (a two-input mux with one of the inverters)
     - 1
   * - ``ao21``
     - AO21x1
     - 1
   * - ``flop``
     - SDFHx1, the scan flop of the chains
     - 1
   * - ``tie``
     - TIELOx1
     - 1

Every input of a group is tied low by the group's own tie cell on net
``spare_<region>_<index>_low``, and every output is left open. The flop's
clock, data, scan input and scan enable are tied too, so the flop is clocked
by no tree and lies on no scan chain. The groups are created after global
placement, once the chains are stitched, and are legalized with the other
cells. The gates, the tie cells and the tie nets are held against timing
repair. The flops are left free, because the tree builder stops on a held
flop.

Each region of the floorplan is tiled on its own: the middle band, the north
band west of the PLL keep-out, the channel of each facing pair in each macro
row, and in each macro row the channel of the third column together with the
east region, below the keep-out. A region is cut into the fewest equal tiles
whose half width and half height add up to at most 20 um, and a group stands
at the centre of each tile, so every point of the region lies within a
Manhattan distance of 20 um of a group. The figure comes from the
counter-table channel, which holds one column of groups. Four groups to a
macro row give a pitch of 21 um there and reach 8.5 + 10.5 = 19 um, and the
other regions are tiled to the same reach. The bands are measured between
the Bloom stacks, which stand 0.24 um taller than the counter-table banks.

.. list-table:: Spare groups by region
   :header-rows: 1

   * - Region
     - Size (um), south and north row
     - Tiles
     - Groups
   * - middle band
     - 169.6 × 35.8
     - 8 × 2
     - 16
   * - north band, west of the keep-out
     - 129.5 × 32.8
     - 6 × 2
     - 12
   * - Bloom channel, each macro row
     - 24.1 × 84.3 and 84.5
     - 1 × 6
     - 12
   * - counter-table channel, each macro row
     - 17.0 × 84.3 and 84.5
     - 1 × 4
     - 8
   * - third channel and east region, each macro row
     - 41.8 × 84.3 and 83.2
     - 2 × 5
     - 20
   * - total
     -
     -
     - 68

The 68 groups hold 816 cells and 87 um². Beside the 48,500 cells of the
routed block they are 1.7% of all cells, and over the 40,242 um² core they add
0.2 points of utilization, which takes the routed block from 54.8% to about
55.0%.

The floorplan check holds the layout to these rules:

* every logic cell lies within a Manhattan distance of 22 um, from its centre,
  of the centre of a group that holds what its fix needs, a spare flop for a
  flop and gates for any other cell (the 2 um over the tiling allow for the
  group's own width and its legalization),
* the spares are 1 to 2% of the logic cells, spares included,
* every spare input is driven by its group's tie cell, and no spare output is
  connected.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A logic fix after tape-out keeps the base layers and the power mesh, and is
made in the signal layers on the spare cells alone. No cell is added, removed,
moved or resized, and a spare changes only its connections.

.. list-table:: Layers in a metal-only change
   :header-rows: 1
   :widths: 45 55

   * - Layers
     - Change
   * - device layers, every cell and its place, taps and fill included
     - frozen
   * - M1
     - frozen, apart from the V1 landing pads on the pins that are
       connected anew or given up
   * - V1, M2 to M7, V2 to V6
     - free for the change
   * - V7, M8, V8, M9 (power mesh)
     - frozen

Every spare pin is on M1, and the router reaches it from M2 through a V1 via
whose lower pad is drawn on M1. A change therefore always adds such pads on M1,
and M1 takes no wire.

The changed RTL is synthesized as the release was. Both netlists are then
simulated on the same random values at every register output, macro output
and input port, and every register input, clock-gate enable, macro input and
output port whose value differs marks a changed point. From each changed point
the new logic is followed back until it meets a net of the released netlist
that carries the same function or its complement, and that logic is mapped
onto the seven kinds of spare gate. Each gate is placed on the nearest free
spare of its kind to the centre of the pins it joins, at most 40 um away
(Manhattan). The changed pins are moved to the new nets, and a gate that is
left without a load keeps its place and its inputs. Only the nets whose pins
changed lose their wires, and they are routed again between an incremental
global route and a detailed route. The layout is then extracted and timed in
both modes at SS, TT and FF, like the release.

A new register takes the nearest free spare SDFHx1 to the centre of the pins it
joins. Its clock pin joins the leaf net of its own clock tree that clocks the
nearest flop of the same clock, and the leaf must hang below the tree's root
through buffers alone, never behind a clock gate. Its scan pins stay on the
group's tie net, so the flop joins no scan chain and the released chains keep
their lengths. A spare flop that keeps less than 5 ps of hold at any corner gets
a spare buffer in front of its data pin, for at most two rounds.

The change is refused when it needs a register behind a clock gate, a cell
that no group holds, a spare beyond the reach, or a new connection at an output
port.

A metal-only change is accepted when the released placed netlist with the
same connections is proved equal to the changed RTL, the final netlist equal
to the synthesis of the changed RTL, the router leaves no violation and no
open net, setup and hold are met in both modes at SS, TT and FF, and a
comparison with the released DEF finds the cells, their places and the layers
V7 to M9 unchanged. For the proof, the copy gives each spare flop its
register's name, because the equivalence checker finds no correspondence for a
register under a spare's name.

Bank count
----------

The bank count is the package's ``CT_BANKS``. ``hpf`` of releases 1.0 to 1.2
has 6 banks. ``hpf_ct8`` of release 2.0 is built from a copy of the RTL of
release 1.1 whose package is rewritten to 8 banks, so ``rtl/`` keeps six and
release 1.x still builds as released. The tag width follows the count, and so
do the number of counter-table bank units, the bank select of the page
fan-out, the promotion collection, which rebuilds the page as tag × B + bank,
and the layout of the set word (see `Counter table`_).

.. list-table:: Figures that follow the bank count
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``hpf``, 6 banks
     - ``hpf_ct8``, 8 banks
   * - pages tracked (B × 256 × 4)
     - 6,144
     - 8,192
   * - bank of page p
     - p[27:8] mod 6
     - p[10:8]
   * - tag of page p
     - p[27:8] div 6, 18 bits
     - p[27:11], 17 bits
   * - page ``0x1234567``
     - set ``0x67``, bank 3, tag ``0x308B``
     - set ``0x67``, bank 5, tag ``0x2468``
   * - counter-table bank units
     - ``u_ct_b[0:5]``
     - ``u_ct_b[0:7]``
   * - memory macros
     - 15 (14 SRAMs and the FIFO)
     - 17 (16 SRAMs and the FIFO)
   * - read slots of a bank free for the halving pass with random pages
     - 5 of 6
     - 7 of 8
   * - halving pass with random pages
     - about 307 slots (615 cycles)
     - about 293 slots (585 cycles)

The plan's size for each count is in `Size`_.

Nothing else at the ports and registers changes. The ports, their widths and
timing, the ring registers with their fields, access and reset values, the
statistics and the FIFO entry are the same at both counts. So are the Bloom
stages and hashes, the pipeline schedule and the latency of 13 to 16 cycles,
the throughput of one page every two cycles, the epoch control and its
deferral, the configuration crossing and the resets. For the same request
stream the two levels can report different counts and promotions, because they
hold a different number of pages and map pages to sets differently: two pages
compete for the four ways of one set when they share p[7:0] and the bank.

Eight-bank derivative
---------------------

The derivative ``hpf_ct8`` has the function of release 1.1, with the crossing
reset, and the scan interface, constraints and model bounds of release 1.2.
`Bank count`_ gives what its eight banks change in the function. This section
gives its layout, which is its own, with its own outline and sign-off level.

Outline
~~~~~~~

The outline is sized by the method of *Core size* from the synthesized netlist
of the derivative's RTL freeze (``scripts/size_outline.py``, which gives the
figures of *Core size* again from the six-bank netlist).

.. list-table:: Macro area of the derivative
   :header-rows: 1

   * - Block
     - Count
     - Area (um²)
   * - fakeram_256x128
     - 8
     - 11,235.84
   * - fakeram_256x64
     - 8
     - 5,617.92
   * - fakeregfile_32x46
     - 1
     - 102.14
   * - ``ctrl_pll``, 30 × 24 um
     - 1
     - 720.00
   * - total
     -
     - 17,675.90

The netlist of the freeze has 41,227 standard cells, of which 10,054 flops go
on the scan chains, and the cells take 6,629 um² after scan insertion. The core
area is then (17,676 + 6,629) / 0.52 = 46,741 um², so W = √(46,741 / 1.4) =
182.72 um. Taken down to the site grid, the core is 182.682 × 255.690 um at
52.0%. With the 1.08 um pin margin the die is 184.842 × 257.850 um (47,661.5
um², 1.395 times taller than wide), and the core spans x 1.080 to 183.762 and
y 1.080 to 256.770. The sign-off goals hold the die to 47,656 to 47,667 um² and
1.39 to 1.41.

Macro placement
~~~~~~~~~~~~~~~

Six macro columns stand west to east: the Bloom pair with its 24 um channel and
two counter-table pairs with 17 um channels. Each counter-table column holds one
bank below the middle band and one above it, so no column stands alone and the
third channel of release 1.x is gone. The placement script finds the banks by
name and derives every place from the outline, as for release 1.x.

The fourth counter-table column (``u_ct_b[3]`` and ``u_ct_b[7]``) stands under
the PLL, whose keep-out reaches 34.1 um down from the core's north edge. No macro
may touch the keep-out. The north band is therefore sized from the keep-out: the
tallest column ends ``HPF_NORTH_CLEARANCE`` (1.0 um) below it, and the middle
band takes the rest of the height. The north row then stands 1.56 um below the
keep-out. The extra height of the outline goes to the middle band, which carries
the page fan-out to eight hash units and 16 SRAM address ports, the second bus
station and the survivor and promotion collection.

.. list-table:: Floorplan of release 1.x and of the derivative (um)
   :header-rows: 1

   * - Item
     - Release 1.x
     - Derivative
   * - die
     - 171.720 × 239.490
     - 184.842 × 257.850
   * - macro columns
     - Bloom pair, counter-table pair, lone counter-table column
     - Bloom pair, two counter-table pairs
   * - counter-table columns (x of the west edges)
     - 60.102, 93.852, 112.104
     - 60.102, 93.852, 112.104, 145.854
   * - south row, top
     - 85.392
     - 85.392
   * - middle band
     - 36.0 (y 85.4 to 121.4)
     - 51.9 (y 85.4 to 137.3)
   * - north row, top
     - 205.632
     - 221.568
   * - north band, from the tallest column
     - 32.8
     - 35.2
   * - nearest macro to the PLL keep-out
     - 1.72 (``u_ct_b[5]``)
     - 1.56 (``u_ct_b[7]``)
   * - east region, beyond the last column
     - 24.8, beside the lone column's channel
     - 21.2
   * - FIFO, south-west corner
     - 17.118, 94.752
     - 17.118, 102.720
   * - PLL, south-west corner
     - 135.540, 209.344
     - 148.662, 227.648

Every pair channel is held to 25 to 60% placed density in each macro row, as in
release 1.x. The east region is held to at most 60% in each row, the channels'
upper bound, because a region above it has taken cells that the placer could not
spread. It has no lower bound, because it holds no bank unit. In release 1.x the
statistics and the core side of the crossings spilled from the east region into
the south half of the lone column's channel. The derivative has no such channel,
and its east region is 35.7% placed and 39.3% routed south of the middle band,
so no placement region was needed to hold these units at the east end of the
middle band.

Pins
~~~~

The pins keep the edges, layers and order of release 1.x, spread over the
derivative's longer edges by the same script.

.. list-table:: Pin positions of release 1.x and of the derivative (um)
   :header-rows: 1

   * - Pins
     - Edge
     - Release 1.x
     - Derivative
   * - ``rbus_in_*`` (544)
     - north
     - x 3.180 to 128.400
     - x 3.228 to 141.520
   * - ``rbus_out_*`` (544)
     - south
     - x 3.180 to 128.400
     - x 3.228 to 141.520
   * - ``ring_in_*``, ``ring_out_*``, ``ring_node_id``, ``ring_clk``, ``ring_rst_n``
     - south
     - x 130.572 to 163.792
     - x 143.676 to 176.848
   * - ``scan_in*``, ``scan_out*``
     - south
     - x 164.028 to 168.464
     - x 177.132 to 181.584
   * - ``snoop_*``
     - west
     - y 102.672 to 119.964
     - y 110.416 to 135.804
   * - ``promo_*``
     - west
     - y 86.608 to 102.300
     - y 86.672 to 109.836
   * - ``scan_en``, ``test_mode``, ``test_clk``, ``core_rst_n``, ``core_clk_out``, ``ref_clk``
     - east
     - y 198.864 to 203.868
     - y 217.168 to 222.156

The ring and scan pins stand under the east region and the fourth counter-table
column, east of the bus.

Power and spare cells
~~~~~~~~~~~~~~~~~~~~~

The grid is that of release 1.x (*Power*), anchored on the PLL, so the
``VSSA`` bump and the cut in the core mesh over the analog straps fall on the top
of ``u_ct_b[7]``. The drop was estimated on the placed layout before routing
with every instance loaded from the sign-off power of release 1.x, the locked
macro powers added (``make ir-estimate``, within 0.014 points of the sign-off
result on release 1.x). It gave 1.48% on VDD and 1.72% on VSS, worst at the
FIFO, and 0.78% on VSS at ``u_ct_b[7]``, so the grid needed no change.

The tiling of *Spare cells* gives 78 groups on the derivative's outline. With
twelve cells a group they would take 2.03% of the placed cells, over the 2% of
the spare check, so the derivative's groups leave out the second NOR2 and hold
11 cells (one of each kind and a second NAND2 and inverter). Every logic cell,
flops included, must lie within 22 um of a free spare of each kind.

Clock
~~~~~

The clock mux, the clock root and the ``core_clk_out`` buffer stand just west of
the keep-out beside the PLL pins, found by the same script as in release 1.x.
The tree has the targets of *Core clock tree*. The plan was to design a trunk
from the mux to the middle band if the tree builder's placed insertion at SS
came above about 320 ps. On the clock-tree database, with wires estimated from
the placement, it read 326.6 ps with 81.7 ps of skew. On the routed layout with
the sign-off extraction it reads 308.7 ps and 34.5 ps at SS, within the 350 ps
and 80 ps of the targets, so the derivative has no designed trunk, as release
1.x has none.

The clock gates are copied so that each copy takes the registers of one patch
of the die (*Core clock tree*). The tree builder then adds one buffer below
every copy, so in release 1.x and in the derivative a gate is the second-last
stage before its registers, not the last (62 of 62 gate copies in each). The
gated and free branches keep the same depth that way, and the insertion and
skew targets are met, so the derivative keeps this tree.

Scan
~~~~

The derivative has the eight chains and lockup latches of release 1.x. Its
crossing reset is part of the RTL that it is built from, so the seven flops of
the crossing reset are built, placed and stitched like every other flop. Five
are on the chains (``u_crossing_core.reset_pending_q``,
``u_crossing_core.crossing_reset_q``, ``u_crossing_core.u_seen_sync.sync_q``,
``u_crossing_ring.seen_q`` and ``u_crossing_ring.u_reset_sync.sync_q``). The
first stages of its two synchronizers (``u_crossing_core.u_seen_sync.meta_q``
and ``u_crossing_ring.u_reset_sync.meta_q``) stay off the chains, for the reason
that the table of flops left off the chains gives for every first stage. Nine
flops are off the chains: the four asynchronous-assert flops of the reset
synchronizers and the first stages of the five synchronizers (``LOCK``,
``req``, ``ack``, the crossing reset and its answer). The chains hold 10,054
flops, 1,256 or 1,257 a chain. Scan tests the five flops of the crossing reset
that are on the chains. No capture patterns are generated for the derivative.

Speed grade 1.1 GHz
-------------------

Release 2.1 is the derivative ``hpf_ct8`` at a core clock of 1.1 GHz, a quarter
of the 4.4 GHz DRAM clock of a DDR5-8800 channel, under its own sign-off level
``hpf_ct8_1100``. It keeps the outline, pins, macro places, power grid and
spare groups of `Eight-bank derivative`_, so a chip can place either grade in
the same slot. Only the clock frequencies change, and every other target of
this specification holds.

Clocks and constraints
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Clocks of the speed grade
   :header-rows: 1

   * - Clock
     - Release 2.0
     - Release 2.1
   * - ``core_clk`` on ``u_pll/CLKOUT``, ``core_clk_out``
     - 1,000 ps
     - 909 ps
   * - ``ref_clk``
     - 10,000 ps (100 MHz)
     - 9,090 ps (110 MHz)
   * - ``ring_clk``
     - 5,000 ps
     - 5,000 ps
   * - ``test_clk``
     - 10,000 ps
     - 10,000 ps

The PLL keeps its ratio of ten, so the grade needs a reference of 110 MHz. Its
PLL views (``views/ctrl_pll_110mhz_*.lib``, written by ``scripts/pll_views.py
--reference-mhz 110``) hold ``REFCLK`` to 110 MHz within 1% (minimum period
9,000 ps, minimum pulses 3,636.4 ps). The abstract and the model are those of
release 2.0. Whether the PLL takes 110 MHz and locks at 1.1 GHz, with its jitter
inside the 20 ps of *Clocking* and its 4 mA on ``VDDA``, is an assumption of the
grade that the PLL's own data must confirm.

The core period is the variable ``core_period`` of the constraints, 1,000 ps
unless a level sets it before it reads them. ``ref_clk`` is ten times it, and
every bound of one core period follows it: the crossings between ``core_clk``
and ``ring_clk``, the reset inputs, the PLL enable, ``LOCK`` from ``ref_clk``,
the scan ports in functional mode and the functional ports in shift mode. The
grade's files (``constraints/hpf_ct8_1100_func.sdc`` and ``_shift.sdc``) set
909 ps and read the shared ones, so releases 1.x and 2.0 keep their constraints
unchanged. Uncertainty, on-chip variation, corners and the port budgets in
absolute time (*Timing budgets*) are the same as for release 2.0, because a
neighbour's delay is wire and logic and does not shrink with the period.

The flow times one mode. In shift mode the ring ports are bounded by one core
period from the port, far tighter than their 2 ns budgets on ``ring_clk``, and
at the grade's trial placement the ring inputs missed that bound by 273 ps. The
grade's flow constraints (``constraints/hpf_ct8_1100_flow.sdc``) therefore add
the bound on a virtual clock beside ``ring_clk``, so that placement and repair
see it. Sign-off reads only the two modes' files.

The grade's design file gives ``ref_clk`` 9.09 ns, because the bench clocks the
core at a tenth of the reference period, so every run of the bench on the RTL
and on the netlists clocks the core at 909 ps. The PLL model times its edges
from a running sum of half periods, since 454.5 ps is finer than the 1 ps time
precision and a half period rounded in every cycle moved the core edges 1 ps a
cycle away from the bench's plan.

Build
~~~~~

The grade is built from its own copy of the sources (``make ct8-1100-sources``:
the RTL and bench of release 2.0 and any patch in ``eco/ct8_1100/``). No RTL
change was needed, so the copy's RTL equals that of release 2.0, which ``make
test-ct8-1100`` compares. Synthesis runs at high effort, because at medium
effort its own estimate missed 909 ps by 52 ps (36 ps at high). After detailed
placement, setup is repaired once with wires estimated from the placement.

Placement targets at 909 ps: placed slack at SS in both modes of at least
32 ps, the placement-to-route loss of release 2.0, and no class of *Timing
budgets* within 5% of the period (45 ps). The trial placement met both (worst
class +82.4 ps, the other ports). The clock trunk is decided from the worst
routed paths with their common-path pessimism removed: those paths share the
tree down to the last leaf buffer, so a trunk would change only the common part
that the pessimism removal already takes back, and the grade has no designed
trunk.

Synchronizers
~~~~~~~~~~~~~

At 909 ps every synchronizer of ``core_clk`` keeps 91 ps less to settle, at a
clock 10% faster. Each pair of the core domain (the core reset's releasing and
asserting pairs, ``req`` and the crossing reset's answer) is therefore placed
side by side in one row after detailed placement, the second stage in its
place, the first stage abutting it and the joining inverter on the outer side,
so that no cell stands between the stages (``flow/sync_place.tcl``). The three
cells are locked and their neighbours legalized again. The floorplan check
holds every such pair in one row with no cell between its stages. The failure
rates are taken from the grade's own settling times, with ``LOCK`` changing
once in 20 reference cycles of 9.0 ns (``characterization/synchronizers_ct8_1100.csv``).

East strip
~~~~~~~~~~

The north half of the east strip, under the PLL's band and beside
``u_ct_b[7]``, holds only taps and spare cells (1.4% placed), and the east end
of the middle band is sparse too. The fixed outline leaves this room: the
outline follows the utilization of *Core size*, and the four counter-table
columns and the PLL set the strip's width. The room carries the PLL's clock
and supply routes (``ref_clk`` and ``core_clk_out`` enter 0.5 and 1.5 um below
the keep-out) and is kept for later changes, since logic placed there would sit
far from the bank units it serves. The grade does not need it, because every
channel and region density stays within its bounds at 909 ps.

Power recovery
--------------

Release 2.2 is the derivative ``hpf_ct8`` at 1.0 GHz with its power in the
workload cut by at least a fifth, for a chip whose power budget has tightened.
Its sign-off level ``hpf_ct8_lp`` keeps the outline, pin positions, macro
places, power grid and spare groups of `Eight-bank derivative`_, and the ports,
registers, modes, clocks, constraints, port budgets and PLL views of release
2.0. Its limits are those of ``hpf_ct8`` with one goal more: at most 76.0 mW in
the sign-off power check, which runs the bench's ``workload`` (one sampled
page every two cycles) on the routed netlist in functional mode at TT. Release
2.0 draws 95.5 mW there.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Each macro clock pin draws 1.345 pJ on each edge in the macros' Liberty views,
whether or not the chip enable is high, which is 2.69 mW a pin at 1.0 GHz. The
16 single-port memories and the FIFO's two clock pins, which share one net in
release 2.0, take half of release 2.0's power. The macro powers of the drop
analysis and the leakage do not move with activity. ``make
power-breakdown-ct8-lp`` splits a sign-off power run into the groups below
(``scripts/power_breakdown.py``) and fails when they do not add up to the run's
total. The macro clock pins are the 18 memory pins and the PLL's reference
input.

.. list-table:: Power in the workload by group (mW)
   :header-rows: 1

   * - Group
     - Release 2.0
     - Release 2.2
   * - macro clock pins
     - 48.41
     - 17.83
   * - other macro pins
     - 0.19
     - 0.19
   * - clock tree, buffers and gates
     - 4.34
     - 4.18
   * - of which memory clock gates
     - none
     - 0.13
   * - registers
     - 12.45
     - 12.52
   * - other logic
     - 5.56
     - 5.71
   * - leakage
     - 2.24
     - 2.24
   * - constant macro loads
     - 22.30
     - 22.30
   * - total
     - 95.48
     - 64.96

Memory clock gates
~~~~~~~~~~~~~~~~~~

Every memory clock pin is driven by a clock gate of its own, the project's
wrapper ``hpf_clock_gate`` with SE on ``scan_en``, in the memory wrappers
(``eco/ct8_lp/memory_gates.patch``). The gate latches its enable while the
clock is low, so the macro sees exactly the edges on which its enable is high
and holds its read data over the others, as it does on an edge without chip
enable.

.. list-table:: Memory clock gates
   :header-rows: 1

   * - Macro pin
     - Gate
     - Enable
     - Edges open in the workload
   * - ``u_bloom_s*_b[*]`` ``clk``
     - ``u_sram.u_clock_gate``
     - ``ce``, the bank's registered chip enable
     - 73.7%
   * - ``u_ct_b[*]`` ``clk``
     - ``u_sram.u_clock_gate``
     - ``ce``, the bank's registered chip enable
     - 8.7 to 10.7%
   * - ``u_promo_fifo`` ``wclk``
     - ``u_write_gate``
     - ``wen``, the collection register's valid
     - 0.2%
   * - ``u_promo_fifo`` ``rclk``
     - ``u_read_gate``
     - ``ren``, the read of the FIFO's head
     - 0.2%

Every Bloom bank is read by every sampled page and written where the page's
bit was clear. A counter-table bank is read by every page that maps to it,
because the survivor bit arrives with the read data, and written back on a
survivor or a stale set. ``ren`` is combinational from ``promo_ready``, so the
read gate's enable is timed from the port. At 1.0 GHz that path keeps 228.6 ps
of setup at SS on the routed layout, so the read gate opens on the read itself
and needs no registered cover.

The gates are placed by the level's own clock-tree hooks
(``flow/cts_ct8_lp.tcl`` and ``flow/post_cts_ct8_lp.tcl``), since the shared
hooks drive every macro pin from a copy of a leaf buffer through no gate and
serve releases 1.0 to 2.1. Before the tree is built each memory gate leaves its
clock net and its macro pin leaves the gate, so that the tree builder balances
neither. Once the tree stands, each gate is driven from the input of the leaf
buffer of the free tree nearest its macro pin, stands beside the pin where the
buffer copy stood, and takes the drive of that buffer (``ICGx5p33DC`` for a
``BUFx6f``, ``ICGx8DC`` for a ``BUFx8`` or larger), so the macro clock arrives
as it did through the copy and the memories' inputs keep their hold margin. The
level's clock check lists every macro clock pin behind its gate and fails a pin
that is not the only load of a clock gate.

In scan shift ``scan_en`` opens every memory gate, so the memories take every
``test_clk`` edge with scan data on their enables, as in release 2.0, and the
shift constraints keep every gated clock running. The memories' contents are
undefined after shift. The core reset clears what the function needs: the
counter table by its initial pass (`Initial pass`_), the Bloom words by their
clear bits (`Bloom clear bits`_), and the FIFO by its pointers.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 2.1 each register clock gate is copied down to clusters of
32 registers, so that every copy is the last cell but one before its registers
and most of the tree runs on every edge. In release 2.2 each of the six gates
(the two bus stations', the crossing's configuration and statistics gates in
both domains) stays one cell at the middle of its registers, with a tree of its
own below it, which the tree builder balances against the free branches. The
gates then stand 152 ps above the last register in the tree, against 95 ps in
release 2.0, and the clock tree has 24 gates instead of 62. The port register
offset that the DRAM controller's tree matches is 230.7, 174.6 and 143.4 ps at
SS, TT and FF, within 1 ps of release 2.0's, inside the 5 ps that the level
holds (see :doc:`integration`).

Cell sizing
~~~~~~~~~~~

The level meets its power goal with 11 mW to spare by the gates alone, so no
cell is downsized or moved to a higher threshold. The margins of release 2.0
hold: setup at func SS of at least +50 ps, in shift of at least +25 ps, and
hold of at least +5 ps beyond the 8 ps uncertainty at every corner.

Size
----

The plan allowed 6 to 8 counter-table banks and left the count to the first
synthesis, to come nearest 48,000 placed cells. The synthesized netlist of the
same RTL gives the counts below. The placed estimate adds the plan's 1,300 port
buffers, five hold buffers on every SRAM input (74 for each Bloom bank, 138 for
each counter-table bank and 58 for the FIFO) and the clock tree. Six banks come
nearest, so ``CT_BANKS`` is 6. The derivative ``hpf_ct8`` is the eight-bank
row.

.. list-table:: Size by bank count
   :header-rows: 1

   * - Banks
     - After synthesis
     - SRAM inputs
     - Placed, estimate
   * - 6 (chosen)
     - 37,574
     - 1,478
     - about 46,800
   * - 7
     - 39,421
     - 1,616
     - about 49,500
   * - 8
     - 40,593
     - 1,754
     - about 51,400

The placed design of six banks holds 42,573 standard cells and 5,411 tap cells
before the clock tree and hold repair. The routed layout of release 1.0 holds
48,860 cells. The derivative's freeze netlist, which has the crossing reset and
the per-bank threshold copies that the eight-bank row above predates, has 41,245
cells, and its routed layout holds 53,497, about 11% over the requirements'
48,000.
