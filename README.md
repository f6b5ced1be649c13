# Timisoara-HPF

Timisoara-HPF is the hot-page tracking filter of one DDR5 channel of a CXL
memory-expander controller. It samples the host requests, tracks pages seen at
least twice in an epoch in two Bloom stages, counts them in a counter table
that halves at every epoch end, and reports each page whose count reaches a
threshold to the migration engine. It is one flat ASAP7 block with the PLL
(`ctrl_pll`) as a black box. Level `hpf` has six counter-table banks and
`hpf_ct8` has eight, `hpf_ct8_1100` is `hpf_ct8` at 1.1 GHz and `hpf_ct8_lp` is
`hpf_ct8` with its memory clocks gated, both on the same outline and pins. All have the ports, registers and modes specified in `doc/`.

![routed layout of release 2.2](doc/hpf_ct8_lp_layout.png)

Release 2.2 as routed, on the outline, pins and macro places of release 2.0
(run `lp-record`, `make doc/hpf_ct8_lp_layout.png`).

## Releases

| Release | Level | Commit | Signed off by run |
|---|---|---|---|
| 1.0 | `hpf` | 3a244d8 | `release-1.0` |
| 1.1 | `hpf` | 0b6190d | `release-1.1` |
| 1.2 | `hpf` | b830a25 | `release-1.2` |
| 2.0 | `hpf_ct8` | df2ec5a | `release-2.0` |
| 2.1 | `hpf_ct8_1100` | 3de707a | `release-2.1` |
| 2.2 | `hpf_ct8_lp` | 39d3bb7 | `release-2.2b` (figures of `lp-record`) |

Runs `release-1.0` to `release-2.1` signed off a clean checkout with
`make signoff`. Release 2.2 is 35568a4 with the clock check's fix (abc160f):
run `release-2.2b`, a clean checkout of 39d3bb7, passed `make signoff` for all
six levels, then every hand-off and rejects target, with the final DEFs of
1.0, 1.1, 2.0 and 2.1 as released. The first clean run of 35568a4
(`release-2.2`) had failed on that clock check.
The runs are listed in `runs/runs.csv`, and each release's record in `runs/`
gives every figure at every corner.

The shift constraints of every release leave `scan_en` free with a 1 ns bound
from 69a4631 on, so every register and memory behind a clock gate is timed in
shift, and the hand-off files of releases 1.2 to 2.2 are those written from
that commit. Run `shift-scan-en` signed off all six levels under them with
`make signoff` on the main build, on their released layouts, and run
`shift-handoff` wrote and checked the hand-off files again (record
`runs/shift_scan_en.rst`). The targets below cite them.

## Targets

| Target | Limit | 1.2 `hpf` | 2.0 `hpf_ct8` | 2.1 `hpf_ct8_1100` | 2.2 `hpf_ct8_lp` |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz (2.1: 1.1 GHz) | +125.0 ps func, +176.6 ps shift (`shift-scan-en`) | +104.2 ps func, +46.5 ps shift (`shift-scan-en`) | +31.1 ps func, +209.8 ps shift at 909 ps (`shift-scan-en`) | +126.6 ps func, +29.0 ps shift (`shift-scan-en`) |
| Hold at SS, TT, FF, 8 ps uncertainty | 0 | +2.55 ps func FF, +6.3 ps shift FF (`shift-scan-en`) | +9.0 ps func and shift FF (`shift-scan-en`) | +6.2 ps func FF, +6.8 ps shift FF (`shift-scan-en`) | +8.5 ps func and shift FF (`shift-scan-en`) |
| Throughput, promotion latency | 2.0 cycles a page, 20 cycles | 2.0, 14 (`release-1.2`) | 2.0, 14 (`release-2.0`) | 2.0, 15 (`release-2.1`) | 2.0, 14 (`lp-record`) |
| Line, branch coverage, mutants caught | 90%, 85% (control 70%) | 100%, 100%, 30 of 30 (control 19 of 20) (`release-1.2`) | 100%, 100%, 30 of 30 (control 20 of 20) (`release-2.0`) | 100%, 100%, 30 of 30 (control 20 of 20) (`release-2.1`) | 100%, 100%, 29 of 30 (control 20 of 20) (`lp-record`) |
| Size | about 48,000 cells | 37,605 synthesized, 48,860 placed (`release-1.2`) | 41,227 synthesized, 53,497 placed (`release-2.0`) | 40,669 synthesized, 51,438 placed (`release-2.1`) | 41,041 synthesized, 53,649 placed (`lp-record`) |
| Outline, height to width | 1.39 to 1.41, area fixed at freeze | 171.720 × 239.490 um, 41,125 um², 1.395 (`release-1.2`) | 184.842 × 257.850 um, 47,661.5 um², 1.395 (`release-2.0`) | that of release 2.0 (`release-2.1`) | that of release 2.0 (`lp-record`) |
| Clock insertion, skew, `core_clk_out` at SS | 350 ps, 80 ps, 150 ps | 282.5, 26.9, 29.1 ps (`release-1.2`) | 308.7, 34.5, 28.7 ps (`release-2.0`) | 284.6, 26.3, 28.9 ps (`release-2.1`) | 305.8, 34.6, 28.9 ps (`lp-record`) |
| Static drop, core rails | 2.5% | 1.59% VDD, 2.04% VSS (`release-1.2`) | 1.49% VDD, 1.73% VSS (`release-2.0`) | 1.62% VDD, 1.88% VSS (`release-2.1`) | 0.76% VDD, 0.81% VSS (`lp-record`) |
| Static drop, analog supply | 2% | 0.073% VDDA, 0.855% VSSA (`release-1.2`) | 0.073% VDDA, 0.855% VSSA (`release-2.0`) | 0.073% VDDA, 0.855% VSSA (`release-2.1`) | 0.073% VDDA, 0.855% VSSA (`lp-record`) |
| SLVT share | 32% | 1.9% (`release-1.0`) | 1.6% (`release-2.0`) | 2.5% (`release-2.1`) | 2.5% (`lp-record`) |
| Spare cells | 1 to 2%, every logic cell within 22 um | 1.61% free, 19.4 um to a group (`release-1.1`) | 1.60%; 19.9 um to a free spare of every kind (`release-2.0`) | 1.67%; 20.0 um to a free spare of every kind (`release-2.1`) | 1.60%; 20.2 um to a free spare of every kind (`lp-record`) |
| Scan ports against falling `test_clk` | -2.0 to 2.0 ns | `scan_in` hold +2,965.9 ps at SS, `scan_out` early +3,062.9 ps at FF (`shift-handoff`) | `scan_in` hold +2,974.3 ps at SS, `scan_out` early +3,053.3 ps at FF (`shift-handoff`) | `scan_in` hold +2,971.7 ps at SS, `scan_out` early +3,063.5 ps at FF (`shift-handoff`) | `scan_in` hold +2,975.0 ps at SS, `scan_out` early +3,061.2 ps at FF (`shift-handoff`) |
| Timing models against the flat block | 1 ps optimistic, 2 ps pessimistic | +0.01 and -0.05 ps (`shift-handoff`) | +0.01 and -0.05 ps (`shift-handoff`) | +0.01 and -0.06 ps (`shift-handoff`) | +0.01 and -0.06 ps (`shift-handoff`) |
| Synchronizer failure rate at SS, clock jitter taken off | 0.01 FIT | 1.36e-5 FIT (`mtbf-jitter`) | 4.1e-5 FIT (`mtbf-jitter`) | 0.0067 FIT (`mtbf-jitter`) | 4.6e-4 FIT (`lp-record`) |
| DRC, LVS, routing | clean | clean, deck on 87 of 432 windows (`release-1.2`) | clean, deck on 99 of 494 windows (`release-2.0`) | clean, deck on 99 of 494 windows (`release-2.1`) | clean, deck on 99 of 494 windows (`lp-record`) |
| Power, workload `test=workload`, func, TT | 2.2: 76.0 mW | 85.6 mW (`release-1.2`) | 95.5 mW (`release-2.0`) | 102.2 mW (`release-2.1`) | 65.0 mW (`lp-record`) |

## Build and test

The test command is `make test`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks of releases 1.0, 1.1, 2.0, 2.1 and 2.2 (2.1 at
909 ps, the derivatives with their bench faults), the lock and design checks
of release 1.2, the proofs of the crossing, of the eight-bank bank units and of
the memory clock gates, and the clock muxes in test mode. CI runs `.ci/run`,
which is `make test` and beside it the flows of the four builds through
placement with their floorplan checks (`make ci-flows`).

`make signoff` builds and signs off every release in `build/`, and
`make handoff` writes and checks the views of releases 1.2, 2.0, 2.1 and 2.2.
`make ct8 CT8_TARGET=...`, `make ct8-1100 G11_TARGET=...` and
`make ct8-lp LP_TARGET=...` run one flow target of release 2.0, 2.1 or 2.2 in
its own build folder. `make own-checks-rejects`, `own-checks-eco11-rejects`,
`own-checks-rel12-rejects`, `own-checks-ct8-rejects`,
`own-checks-ct8-1100-rejects` and `own-checks-ct8-lp-rejects` show each own
check failing on its bad input. `make check-gate-scan-enable` (and its `-rejects`) traces
every clock gate's SE pin to `scan_en` on each release's routed layout; it is
not part of `make signoff`.

The project needs the machine's `signoff` command, OpenROAD-flow-scripts with
its ASAP7 platform, OpenSTA, Verilator, SymbiYosys with Z3 and ABC, ngspice with
the kit's BSIM-CMG models and NumPy. The synthesis, layout, simulation and
equivalence tools are given in [tools/README.rst](tools/README.rst).

## Open

These items bear on accepting the hand-off. Every open item is in
[Open items](doc/open_items.rst) with the run that covers it.

- Release 2.1 rests on the PLL locking at 1.1 GHz from 110 MHz with at most 20 ps of jitter and 4 mA on `VDDA`, which is the PLL's own data.
- Release 2.1 comes to 0.0067 FIT with the PLL's jitter taken off, and about 0.012 FIT, over the 0.01 limit, with all 30 ps of setup uncertainty.
- The failure rates rest on SS only, with the stated jitter and no mismatch, supply noise or aging.
- Release 2.2 keeps 29.0 ps of setup in shift at SS, 4 ps over its +25 ps margin.
- With another driver than the board's, the timing models read up to about 4 ps optimistic on `rbus_in`.
- The crossing-reset flops of releases 1.1 to 2.2 have no reset, so the first core reset after power-up or scan needs both clocks running.
- No capture patterns are generated for any release.
- Shift bounds the functional inputs and `scan_en` by 1 ns with no hold check, and the sign-off takes the functional inputs in shift as a static crossing on its stated reason.
- The sign-off command counts one surviving mutant in release 2.2 (the ring clock mux held in test mode), which only the project's clock-mux test catches.
- The final netlists are proved equal only by the sign-off command's check.
