Open items
==========

An open item is a limit of a released layout, or of the way it was checked,
that the sign-off does not fail. Each item names the run of the run table or
the record that covers it. The items under `Hand-off`_ bear on accepting the
block, and the others on later work in the project.

Hand-off
--------

PLL at 110 MHz
~~~~~~~~~~~~~~

Release 2.1 assumes that the PLL takes a 110 MHz reference and locks at
1.1 GHz with at most 20 ps of jitter and 4 mA on ``VDDA``. These are the PLL's
own data and not the project's, and no run of the project checks them. The
chip's side is in :doc:`integration`, *Release 2.1, speed grade 1.1 GHz*, and
the run record *Release 2.1* lists the assumption under *Not checked* (run
``release-2.1``).

Timing margins
~~~~~~~~~~~~~~

Release 2.1 keeps +31.1 ps of setup at func SS, and release 2.2 +29.0 ps in
shift at SS, 4 ps over its margin of +25 ps (the ring inputs, see the run
record *Release 2.2*, *Trial placement and global route*). Hold at FF has
2.55 ps of margin in release 1.2, 9.0 ps in release 2.0, 6.2 ps in release 2.1
and 8.5 ps in release 2.2. The figures are those of runs ``release-1.2``,
``release-2.0``, ``release-2.1`` and ``lp-record``, and each release's run
record gives them at every corner.

Functional inputs in shift
~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift constraints bound the functional inputs and ``scan_en`` by one core
period with no clock, so their paths have no hold check in shift, and the
sign-off takes the functional inputs as a static crossing of the shift mode on
its stated reason, without verifying it. The chip must hold them still while
the chains shift and through each capture cycle (:doc:`integration`, *Test*).
Run ``shift-scan-en`` covers it, in the run record *Shift timing behind the
clock gates*.

Failure rate of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the PLL's 20 ps of period jitter taken off every settling time, the
synchronizers of release 2.1 come to 0.0067 FIT against the limit of 0.01 FIT
(0.0020 FIT without it). With all 30 ps of setup uncertainty taken off they
would be at about 0.012 FIT, over the limit. Run ``mtbf-jitter`` covers it, in
the run record *Synchronizer failure rates of release 1.1*, *Clock jitter*.

Scope of the failure rates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The failure rates of every release rest on SS only, with one slew and load per
cell and only the jitter that the specification states (20 ps on
``core_clk``, none stated for ``ring_clk``). Device mismatch, supply noise and aging are not modelled.
Run ``mtbf_1_1`` and the run record *Synchronizer failure rates of release
1.1*, *Not checked*, give the method and its limits.

Timing models at other drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models are exact at the board's driver and load only. Another
driver on the long ``rbus_in`` nets reads up to about 4 ps optimistic. Run
``models_1_2`` measured it, in the run record *Block timing models of release
1.2*, *Other drivers*, and :doc:`integration`, *Timing models*, tells the chip
how to time such nets.

First core reset
~~~~~~~~~~~~~~~~

The crossing-reset flops have no reset in releases 1.1 to 2.1, so the first
core reset after power-up or scan needs both clocks running. The condition is
given in :doc:`spec`, *Configuration crossing*, and the bench of run
``eco_1_1_bench`` models it (run record *Bench of release 1.1*, *Model*).

Capture patterns
~~~~~~~~~~~~~~~~

Capture patterns are generated for no release. Those of release 1.0 are not
valid for release 1.1 or 1.2, because the capture values of the crossing's
flops on the chains depend on the new flops. See :doc:`spec`, *Scan chains*,
and the run record *Release 1.1 metal-only layout*, *Not checked* (run
``eco_1_1_layout``).

DRC windows
~~~~~~~~~~~

The DRC deck runs on a sample of the die's windows that the sign-off command
chooses (87 of 432 for ``hpf``, 99 of 494 for ``hpf_ct8`` and
``hpf_ct8_1100``). Runs ``release-1.2``, ``release-2.0`` and ``release-2.1``
ran the deck on these samples, and the run records *Release 1.0*, *Release 2.0*
and *Release 2.1* note them as not checked.

Equivalence of the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The equivalence checker gives no answer after the clock tree, so it proves the
placed netlists, and the final netlists rest on the sign-off command's check.
See :doc:`verification`, *Not run*.

Size
~~~~

The locked planned size is 96,000 cells, twice the requirements' 48,000 (row
``size_limit`` of the sign-off's pending list). Release 2.0 places 53,497
cells, 11% over 48,000, as its plan expected. The counts are those of run
``release-2.0``, and :doc:`spec`, *Size*, derives the bank count from them.

Clock tree
----------

Clock trunk
~~~~~~~~~~~

Releases 2.0 and 2.1 have no designed clock trunk. In release 2.0 the
clock-tree database read 326.6 ps of insertion at SS, over the plan's trigger
of about 320 ps, and the routed layout reads 308.7 ps against 350 ps (run
``ct8-trial``, run record *Trial placement of the eight-bank derivative*,
*Clock tree and global route*, and run ``release-2.0``). In release 2.1 the
worst paths part only at the last leaf buffer, and the insertion is 284.6 ps
(run ``release-2.1``, run record *Release 2.1*, *Clock trunk*).

Clock gates
~~~~~~~~~~~

In releases 1.0 to 2.1 the clock gates are the second-last stage before their
registers, because the tree builder adds one buffer below every gate copy. The
gated and free branches keep the same depth that way. See :doc:`spec`, *Core
clock tree*, and for the derivative *Clock* under *Eight-bank derivative*.
Release 2.2 keeps each register gate one cell above a tree of its own, which
saves 0.29 mW of the tree's 4.34 mW (run ``lp-record``, :doc:`spec`, *Register
clock gates*).

Memory clock gates
~~~~~~~~~~~~~~~~~~

The gates of release 2.2 are proved on the memory wrappers. That ``scan_en``
reaches the SE pin of every gate is checked on the routed layouts of every
release by ``make check-gate-scan-enable`` (run ``gate-scan-enable``), which
was added after release 2.2's clean run and is not part of ``make signoff``,
and not proved on the RTL. The sign-off
command's mutant draw for the level counts one survivor, the ring clock mux's
select held in test mode, which the project's own clock-mux test catches but
the sign-off bench cannot see. See :doc:`verification`, *Power-recovered
derivative*.

Layout of release 1.x
---------------------

Spares of release 1.1
~~~~~~~~~~~~~~~~~~~~~

On the layout of release 1.1 the nearest free spare flop near the crossing is
44.1 um away (floorplan check on its layout), beyond the 40 um reach of the
metal-only procedure of :doc:`spec`, *Metal-only changes*. The new
synchronizers of release 1.1 are built from spare scan flops, with the two
stages of each in different groups. The
figure is in the run record *Release 2.0*, *Sign-off on the main build*, and
the change in the run record *Release 1.1 metal-only layout* (run
``eco_1_1_layout``).

Third counter-table channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third counter-table channel of release 1.x is at about 24% in its north
half, so part of its width is more than its logic needs, and the room is left
to spare cells and hold buffers. The derivative has no lone channel. See
:doc:`design_review`, *Findings on the routed block*, finding R2-4 (run
``release-1.0``).

Frozen check of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen check of release 1.2 is against release 1.0, since the sign-off
command refuses a start equal to the final layout. Run ``release-1.2-record``
covers it, in the run record *Release 1.2*, *Sign-off on the main build*.

Verification
------------

Parity bad input of the eight-bank proof
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parity bad input of the eight-bank counter-table proof is still rejected
only as a failed induction step. The second bad input, the stale test read from
bit 127, fails by a trace from reset. Both are described in
:doc:`verification`, *Eight-bank derivative*, and ``make test-ct8`` runs them.

Margins of the crossing reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five conditions of the crossing reset are margins that no property needs. The
order of the two synchronizers already gives what they guard. See
:doc:`design_review`, *Review of the crossing reset of release 1.1*, finding
R3-8 (run ``eco_1_1_formal``).

CI time
~~~~~~~

CI took 18.3 minutes in a clean clone with the machine nearly idle (run
``ci-30b``), within the 20 minutes aimed at, but 27.0 minutes beside a
sign-off run (``ci-30a``) and 30.6 minutes beside a clean release run
(``ci-2.2b``), so its time depends on what else the machine runs. The run
records *Release 2.2*, *CI*, and *Shift timing behind the clock gates* give the
runs.

Limits that differ from the requirements
----------------------------------------

The sign-off drop analysis adds the locked macro powers to the macros' Liberty
power, about four times the specified macro load, as :doc:`spec`, *Power*,
explains.

The requirements count 17 SRAM macros at eight banks. Release 1.x has six banks
and 14 SRAMs with the FIFO, and release 2.0 has the 16 SRAMs of eight banks and
the FIFO, 17 memory macros. See :doc:`spec`, *Bank count*.

The size limit is given under `Size`_.
