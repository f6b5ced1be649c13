# Timisoara-HPF

Timisoara-HPF is the hot-page tracking filter of one DDR5 channel of a CXL
memory-expander controller. It samples the host request stream, tracks pages seen
at least twice in an epoch in two Bloom stages, counts them in a set-associative
counter table that halves at every epoch end, and reports each page whose count
reaches a programmable threshold to the migration engine. It is one flat hardened
block, `hpf`, in ASAP7 at 1.0 GHz, with the controller-clock PLL as a black box,
built at two table sizes and, for the larger, two speed grades:

- `hpf` (releases 1.0 to 1.2): six counter-table banks, 6,144 pages, 14 SRAM
  macros and a FIFO register file;
- `hpf_ct8` (release 2.0): eight counter-table banks, 8,192 pages, 16 SRAM
  macros and the FIFO, for a channel whose hot set needs the larger table;
- `hpf_ct8_1100` (release 2.1): `hpf_ct8` at 1.1 GHz from a 110 MHz reference,
  for a DDR5-8800 channel, on the outline and pins of release 2.0.

All have the same ports, registers and modes. The specification is
`doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the chip's
side is in `doc/integration.rst`, and `runs/` holds the run table
(`runs/runs.csv`) and a record of every run that decided something.

![routed layout of release 2.0](doc/hpf_ct8_layout.png)

The routed layout of release 2.0 (run `release-2.0`, final DEF SHA-256
`a91d4ee70908e185...`, drawn by `make doc/hpf_ct8_layout.png`): the Bloom pair
and two counter-table pairs in six macro columns, the FIFO in the middle band,
the PLL with its hatched keep-out in the north-east corner, each cell in the
colour of its spare region and the 78 spare groups outlined.

## Targets

| Target | Limit | Release 1.2, `hpf` | Release 2.0, `hpf_ct8` | Release 2.1, `hpf_ct8_1100` |
|---|---|---|---|---|
| Setup at SS, 5% OCV and 30 ps uncertainty | 1.0 GHz (2.1: 1.1 GHz) | +125.0 ps func, +176.6 ps shift (`release-1.2`) | +104.2 ps func, +46.5 ps shift (`release-2.0`) | +31.1 ps func, +209.8 ps shift at 909 ps (`release-2.1`) |
| Hold at SS, TT and FF, 8 ps uncertainty | 0 | +2.55 ps func FF, +6.3 ps shift FF (`release-1.2`) | +9.0 ps func and shift FF (`release-2.0`) | +6.2 ps func FF, +6.8 ps shift FF (`release-2.1`) |
| Throughput, promotion latency | 2.0 cycles a page, 20 cycles | 2.0, 14 (`release-1.2`) | 2.0, 14 (`release-2.0`) | 2.0, 15 (`release-2.1`) |
| Line and branch coverage, mutants caught | 90%, 85% (control 70%) | 100%, 100%, 30 of 30 (control 19 of 20) (`release-1.2`) | 100%, 100%, 30 of 30 (control 20 of 20) (`release-2.0`) | 100%, 100%, 30 of 30 (control 20 of 20) (`release-2.1`) |
| Size | about 48,000 cells | 37,605 synthesized, 48,860 placed (`release-1.2`) | 41,227 synthesized, 53,497 placed (`release-2.0`) | 40,669 synthesized, 51,438 placed (`release-2.1`) |
| Outline | 1.39 to 1.41 taller than wide, area fixed at freeze | 171.720 × 239.490 um, 41,125 um², 1.395 (`release-1.2`) | 184.842 × 257.850 um, 47,661.5 um², 1.395 (`release-2.0`) | that of release 2.0 (`release-2.1`) |
| Clock insertion, skew, `core_clk_out` at SS | 350 ps, 80 ps, 150 ps | 282.5, 26.9, 29.1 ps (`release-1.2`) | 308.7, 34.5, 28.7 ps (`release-2.0`) | 284.6, 26.3, 28.9 ps (`release-2.1`) |
| Static drop, core rails | 2.5% | 1.59% VDD, 2.04% VSS (`release-1.2`) | 1.49% VDD, 1.73% VSS (`release-2.0`) | 1.62% VDD, 1.88% VSS (`release-2.1`) |
| Static drop, analog supply | 2% | 0.073% VDDA, 0.855% VSSA (`release-1.2`) | 0.073% VDDA, 0.855% VSSA (`release-2.0`) | 0.073% VDDA, 0.855% VSSA (`release-2.1`) |
| SLVT share | 32% | 1.9% (`release-1.0`) | 1.6% (`release-2.0`) | 2.5% (`release-2.1`) |
| Spare cells | 1 to 2%, every logic cell within 22 um | 1.61% free, 19.4 um to a group (`release-1.1`) | 1.60%; 19.9 um to a free spare of every kind (`release-2.0`) | 1.67%; 20.0 um to a free spare of every kind (`release-2.1`) |
| Scan ports against the falling edge of `test_clk` | -2.0 to 2.0 ns | `scan_in` hold +2,965.2 ps at SS, `scan_out` early +3,061.6 ps at FF (`handoff-1.2`) | `scan_in` hold +2,973.6 ps at SS, `scan_out` early +3,052.2 ps at FF (`release-2.0`) | `scan_in` hold +2,970.8 ps at SS, `scan_out` early +3,063.3 ps at FF (`g11-handoff`) |
| Timing models against the flat block | 1 ps optimistic, 2 ps pessimistic | +0.01 and -0.05 ps (`handoff-1.2`) | +0.01 and -0.05 ps (`release-2.0`) | +0.01 and -0.06 ps (`g11-handoff`) |
| Synchronizer failure rate of the block at SS | 0.01 FIT | 4.1e-6 FIT (`mtbf-1.2`) | 9.3e-6 FIT (`release-2.0`) | 0.0020 FIT (`release-2.1`) |
| DRC, LVS, routing | clean | clean, deck on 87 of 432 windows (`release-1.2`) | clean, deck on 99 of 494 windows (`release-2.0`) | clean, deck on 99 of 494 windows (`release-2.1`) |
| Power in the workload | | 85.6 mW (`release-1.2`) | 95.5 mW (`release-2.0`) | 102.2 mW (`release-2.1`) |

Runs `release-1.2`, `release-2.0` and `release-2.1` are clean checkouts built
and signed off by `make signoff` with an empty home folder (run table
`runs/runs.csv`); the last signed off all five releases from commit 3de707a and
rebuilt the final DEFs of 1.0, 1.1 and 2.0 as released. Each release's record in `runs/` gives every figure at every
corner.

## Releases

| Release | Commit | What it is |
|---|---|---|
| 1.0 | 3a244d8 | the six-bank block (`runs/release_1_0.rst`) |
| 1.1 | 0b6190d | a reset of its own for the configuration crossing, as a metal-only change of release 1.0 (`runs/release_1_1.rst`) |
| 1.2 | b830a25 | scan ports timed on the falling edge of `test_clk`, timing models never optimistic at the board's point, synchronizer failure rates, on the layout of release 1.1 (`runs/release_1_2.rst`) |
| 2.0 | df2ec5a | the eight-bank derivative `hpf_ct8` with the function of release 1.1 and the interface of release 1.2, in its own outline (`runs/release_2_0.rst`) |
| 2.1 | 3de707a | the derivative's speed grade `hpf_ct8_1100` at 1.1 GHz from a 110 MHz reference, on the outline and pins of release 2.0 (`runs/release_2_1.rst`) |

## Use

The test command is `make test`: the sign-off command's lock, design, bench,
coverage and mutant checks of release 1.0, of release 1.1 on its patched copy,
of release 2.0 at eight banks and of release 2.1 at 909 ps (with the bench
faults of both), the lock and design checks of release 1.2, and the proofs of
the crossing and of the eight-bank counter-table bank.
`make signoff` rebuilds every result from the committed files into `build/`
and signs off every release with the project's own checks: release 1.0, the
metal-only change of release 1.1, release 1.2 on that layout under its own
constraints, the derivative of release 2.0 in `build/ct8`
(`make ct8 CT8_TARGET=...` runs any flow target there) and its speed grade of
release 2.1 in `build/ct8_1100` (`make ct8-1100 G11_TARGET=...`). `make handoff`
writes and checks the views of releases 1.2, 2.0 and 2.1.
`make own-checks-rejects`, `make own-checks-eco11-rejects`,
`make own-checks-rel12-rejects`, `make own-checks-ct8-rejects` and
`make own-checks-ct8-1100-rejects` show every own check failing on its bad
input. CI runs `.ci/run`: `make test`, and the flows of the three builds through
placement with their floorplan checks.

The project needs the machine's `signoff` command (sign-off), the open tools of
OpenROAD-flow-scripts with its ASAP7 platform, OpenSTA, Verilator, SymbiYosys
with Z3 and ABC, ngspice with the kit's BSIM-CMG models, NumPy, and the team's
synthesis, layout, simulation and equivalence tools, whose versions, options and
steps are in [tools/README.rst](tools/README.rst).

## Open

- Release 2.1 rests on the PLL taking a 110 MHz reference and locking at
  1.1 GHz with at most 20 ps of jitter and 4 mA on `VDDA`, which are the PLL's
  own data and not the project's.
- Release 2.1 keeps +31.1 ps of setup at func SS and +6.2 ps of hold at FF, and
  its synchronizers 0.0020 FIT; with the PLL's 20 ps of jitter taken off the
  settling time the block would be at about 0.0067 FIT, and with all 30 ps of
  setup uncertainty at about 0.012 FIT, over the 0.01 limit.
- Releases 2.0 and 2.1 have no designed clock trunk. In release 2.0 the
  clock-tree database read 326.6 ps of insertion at SS, over the plan's trigger
  of about 320 ps, and the routed layout reads 308.7 ps against 350 ps; in
  release 2.1 the worst paths part only at the last leaf buffer (284.6 ps).
- The clock gates are the second-last stage before their registers in every
  build: the tree builder adds one buffer below every gate copy.
- The eight-bank proof's parity bad input is still rejected only as a failed
  induction step; its second bad input fails by a trace from reset.
- CI took 41.6 minutes beside the clean release run, over the 20 minutes aimed
  at; `make test` runs its parts three at a time, and the three flows through
  placement run one after another.
- Hold at FF has 2.55 ps of margin in release 1.2, 9.0 ps in release 2.0 and
  6.2 ps in release 2.1.
- The timing models are exact at the board's driver and load only; another
  driver on the long `rbus_in` nets reads up to about 4 ps optimistic.
- The failure rates rest on SS only, one slew and load per cell, no jitter, no
  mismatch, supply noise or aging.
- Release 1.1's spares: the nearest free spare flop near the crossing is 44.1 um
  away (floorplan check on its layout), beyond the 40 um reach of the metal-only procedure, and its new
  synchronizers are spare scan flops in different groups.
- Capture patterns are generated for no release; those of release 1.0 are not
  valid for release 1.1 or 1.2.
- The crossing-reset flops have no reset in releases 1.1 to 2.1, so the
  first core reset after power-up or scan needs both clocks running.
- Five conditions of the crossing reset are margins that no property needs.
- The equivalence checker gives no answer after the clock tree, so it proves the
  placed netlists, and the final netlists rest on the sign-off command's check.
- The DRC deck runs on a sample of the die's windows.
- The frozen check of release 1.2 is against release 1.0, since the sign-off
  command refuses a start equal to the final layout.
- The third counter-table channel of release 1.x is at about 24% in its north
  half; the derivative has no lone channel.

Limits that differ from the requirements: the locked planned size is 96,000
cells, twice the requirements' 48,000 (row `size_limit` of `signoff/pending`);
release 2.0 places 53,497 cells, 11% over 48,000, as its plan expected. The
sign-off drop analysis adds the locked macro powers to the macros' Liberty
power, about four times the specified macro load. The requirements count 17 SRAM
macros at eight banks; release 1.x has six banks and 14 SRAMs with the FIFO,
and release 2.0 has the 16 SRAMs of eight banks and the FIFO, 17 memory macros.
