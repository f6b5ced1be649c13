run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,core_area_um2,record
synth_first,2026-12-25,94ceae0,synthesis,,,,,,54146,,runs/synth_bank_count.rst
synth_banks,2026-12-25,12f0973,synthesis,,,,,,40593,,runs/synth_bank_count.rst
place_ct8,2026-12-25,12f0973,detailed placement,-60.8,-320.9,18.2,,,47909,46531,runs/place_ct8.rst
place_ct6,2026-12-25,383bd48,detailed placement,2.7,0.0,11.4,,,42589,40242,runs/place_ct6.rst
place_ct6_epoch,2026-12-25,9bb309f,detailed placement,-13.2,-25.1,-0.3,,,42624,40242,runs/place_ct6.rst
grt_stitch_order,2026-12-25,383bd48,global route (failed),44.9,0.0,10.0,25969,,,40242,runs/grt_stitch_order.rst
route_stack_abut,2026-12-25,9bb309f,detailed route,98.5,0.0,10.0,2,4,49838,40242,runs/route_stack_gap.rst
signoff_first,2026-12-25,ab12e10,sign-off,65.4,0.0,-24.9,2,416,50575,40242,runs/signoff_first.rst
signoff_ports_crossings,2026-12-25,98522a4,sign-off (slack electrical clocks drc structure),110.2,0.0,-33.9,0,0,48470,40242,runs/signoff_second.rst
signoff_muxes_held,2026-12-25,98522a4,sign-off (slack electrical clocks structure),106.2,0.0,5.2,0,0,48080,40242,runs/signoff_second.rst
signoff_full_second,2026-12-25,98522a4,sign-off,106.2,0.0,5.2,0,0,48080,40242,runs/signoff_second.rst
ir_grid,2026-12-25,959f866,sign-off (ir drc routing grid),112.3,0.0,,0,0,48449,40242,runs/ir_grid.rst
release_first,2026-12-25,01b71cc,sign-off from a clean checkout,118.4,0.0,-51.3,0,0,48449,40242,runs/shift_hold_test_clock.rst
shift_test_clock,2026-12-25,7676176,sign-off (slack clocks),93.3,0.0,6.7,0,,,40242,runs/shift_hold_test_clock.rst
release,2026-12-25,7676176,sign-off from a clean checkout (SIGNOFF PASS),93.3,0.0,6.7,0,0,48524,40242,runs/signoff_release.rst
clock_skew,2026-12-25,7676176,clock check on the release layout (func SS TT FF and shift SS FF),,,6.7,,,,,runs/clock_skew.rst
handoff_constraints,2026-12-25,c9c4182,hand-off views against the final timing (func and shift at SS TT FF),100.1,0.0,0.4,,,,,runs/handoff_constraints.rst
spare_base,2026-12-25,f8140db,sign-off (timing) without spares,104.4,0.0,-0.2,0,0,48579,40242,runs/spare_cells.rst
spare_cells,2026-12-25,7a9d9b3,sign-off (structure timing equiv rtl layout) with spare groups,106.2,0.0,3.0,0,0,49002,40242,runs/spare_cells.rst
eco_f8140db,2026-12-25,f8140db,post-route repair added to the layout of f8140db (sign-off slack clocks routing),104.4,0.0,4.7,,,,40242,runs/eco_hold_case.rst
eco_clean,2026-12-25,b7707b9,post-route repair with no violation (sign-off slack clocks routing),106.2,0.0,3.0,,,,40242,runs/eco_hold_case.rst
eco_hold_case,2026-12-25,b7707b9,post-route repair on 23 ps of hold uncertainty (stage timing),97.8,0.0,4.2,,0,,40242,runs/eco_hold_case.rst
block_models,2026-12-25,e48e044,timing models against the flat timing (func and shift at SS TT FF),100.1,0.0,0.4,,,,,runs/block_models.rst
eco_metal_trial,2026-12-26,c739199,metal-only change on the release layout (sign-off frozen routing equiv slack drc lvs),125.5,0.0,2.5,,0,,40242,runs/eco_metal_trial.rst
closure_record,2026-12-26,cd383d3,sign-off with --record on the main build (SIGNOFF PASS),125.0,0.0,2.5,0,0,48860,40242,runs/release_1_0.rst
release-1.0-bars,2026-12-26,ae76cb1,sign-off with --release on the main build (SIGNOFF PASS),125.0,0.0,2.5,0,0,48860,40242,runs/release_1_0.rst
release-1.0,2026-12-26,3a244d8,sign-off from a clean checkout (SIGNOFF PASS),125.0,0.0,2.5,0,0,48860,40242,runs/release_1_0.rst
eco_1_1_bench,2026-12-26,02d37f8,release 1.1 bench on the patched RTL (sign-off lock design bench coverage mutants),,,,,,,,runs/eco_1_1_bench.rst
eco_1_1_layout,2026-12-26,b054635,metal-only change of release 1.1 on the release layout (sign-off frozen routing slack equiv),125.0,0.0,2.5,,0,,40242,runs/eco_1_1_layout.rst
eco_1_1_formal,2026-12-26,3f94022,formal proof of the release 1.1 crossing (six proofs PASS and release 1.0 FAIL without its rule),,,,,,,,runs/eco_1_1_formal.rst
release-1.1-record,2026-12-26,5321637,make signoff with release 1.1 in record mode on the main build (SIGNOFF PASS for 1.0 and 1.1),125.0,0.0,2.55,0,0,48860,40242,runs/release_1_1.rst
release-1.1-bars,2026-12-26,0b6190d,sign-off of release 1.1 with --release on the main build (SIGNOFF PASS),125.0,0.0,2.55,0,0,48860,40242,runs/release_1_1.rst
release-1.1,2026-12-26,0b6190d,make signoff from a clean checkout (SIGNOFF PASS for 1.0 and 1.1),125.0,0.0,2.55,0,0,48860,40242,runs/release_1_1.rst
ci-1.1,2026-12-26,0b6190d,.ci/run in a clean clone with an empty environment (passed in 26 minutes under load),,,,,,,,runs/release_1_1.rst
scan_ports_1_2_timing,2026-12-26,1007589,sign-off --only timing of release 1.2 with scan budgets at the pin (sdc FAIL: no port entry gives the scan ports a budget),125.0,0.0,2.55,,,48860,40242,runs/scan_ports_1_2.rst
scan_ports_1_2_pin,2026-12-26,4f5bcf4,"sign-off --only sdc,constrained,exceptions with scan budgets at the pin (PASS); the whole run then failed lock (against moves the locked budgets)",,,,,,,,runs/scan_ports_1_2.rst
scan_ports_1_2_mean,2026-12-26,30300c8,"sign-off --only sdc,constrained,exceptions,slack with scan budgets from the mean test_clk arrival (PASS)",125.0,0.0,2.55,,,48860,40242,runs/scan_ports_1_2.rst
models_1_2,2026-12-26,380c45c,timing models of release 1.2 against the flat timing (within +0.01 and -0.05 ps; old writer +12.4 ps optimistic),,,,,,,,runs/block_models_1_2.rst
mtbf_1_1,2026-12-26,c41e468,synchronizer failure rates on the layout of release 1.1 at SS (4.1e-6 FIT against 0.01 FIT),,,,,,,,runs/synchronizer_mtbf.rst
release-1.2-record,2026-12-26,b752d6b,make signoff-rel12 in record mode on the main build (SIGNOFF PASS; own checks pass),125.0,0.0,2.55,0,0,48860,40242,runs/release_1_2.rst
handoff-1.2,2026-12-26,bb8616f,make handoff: views of release 1.2 and their checks (all pass; abstract equal to release 1.0),,,,,,,,runs/release_1_2.rst
mtbf-1.2,2026-12-26,80a7ad9,make mtbf on the extraction of the release 1.2 sign-off (4.1e-6 FIT),,,,,,,,runs/release_1_2.rst
rejects-1.2,2026-12-26,e4d94ad,make own-checks-rel12-rejects (model and failure-rate checks reject every bad input),,,,,,,,runs/release_1_2.rst
release-1.2-bars,2026-12-26,1ae2b21,sign-off of release 1.2 with --release on the main build (SIGNOFF PASS; record 18 of 18; faults 1 of 1),125.0,0.0,2.55,0,0,48860,40242,runs/release_1_2.rst
ci-1.2-first,2026-12-26,1ae2b21,".ci/run in a clean clone failed: the new lock-only run of release 1.2 in make test judged nothing without the locked folder (fixed in b830a25)",,,,,,,,runs/release_1_2.rst
ci-1.2,2026-12-26,b830a25,.ci/run in a clean clone with an empty environment (passed in 21 minutes),,,,,,,,runs/release_1_2.rst
release-1.2,2026-12-26,b830a25,"make signoff, make handoff and the rejects of release 1.2 from a clean checkout (SIGNOFF PASS for 1.0, 1.1 and 1.2; every own check and view check passes)",125.0,0.0,2.55,0,0,48860,40242,runs/release_1_2.rst
rejects-1.2-old,2026-12-26,b830a25,"make handoff-1.0, own-checks-rejects and own-checks-eco11-rejects in the clean checkout of release 1.2 (all pass, every bad input rejected)",,,,,,,,runs/release_1_2.rst
ct8-freeze,2026-12-26,0816f80,synthesis of the eight-bank derivative (RTL freeze),,,,,,41245,,runs/ct8_freeze.rst
ct8-trial,2026-12-26,0816f80,"placement and global route of the derivative (ideal clocks at placement, repaired global-route wires)",136.6,0.0,16.2,0,,53392,46710,runs/place_ct8_trial.rst
ct8-record,2026-12-26,07143a5,"first whole sign-off of hpf_ct8 with --record and its own checks on the main build (SIGNOFF PASS, 29 passed; every own check passes)",46.5,0.0,9.0,0,0,53497,46710,runs/release_2_0.rst
ct8-release-bars,2026-12-26,07143a5,sign-off of hpf_ct8 with --release on the main build (SIGNOFF PASS; record 18 of 18; faults 1 of 1),46.5,0.0,9.0,0,0,53497,46710,runs/release_2_0.rst
ct8-handoff,2026-12-26,a434638,"make handoff-ct8 on the main build (views, model within +0.01 and -0.05 ps, hand-off constraints equal to the final timing)",,,,,,,,runs/release_2_0.rst
ct8-rejects,2026-12-26,a434638,make own-checks-ct8-rejects on the main build (every bad input rejected),,,,,,,,runs/release_2_0.rst
ci-2.0,2026-12-26,b4c8ce9,".ci/run in a clean clone with an empty environment, beside the clean release run (passed in 36 minutes)",,,,,,,,runs/release_2_0.rst
release-2.0,2026-12-26,df2ec5a,"make signoff from a clean checkout of 3bf9f5b (SIGNOFF PASS for 1.0, 1.1, 1.2 and 2.0; DEFs of 1.0 and 1.1 as released; the derivative's placed floorplan check lacked a rule), make own-checks-ct8 at df2ec5a in the same checkout (pass), make handoff and the rejects",46.5,0.0,9.0,0,0,53497,46710,runs/release_2_0.rst
g11-trial,2026-12-26,cf4adb3,"placement and global route of the 1.1 GHz grade (ideal clocks at placement; high-effort synthesis, placement repair, shift ring bound in the flow)",82.2,0.0,6.1,0,,51547,46710,runs/place_ct8_1100_trial.rst
g11-record,2026-12-26,ebc46fb,"first whole sign-off of hpf_ct8_1100 with --record and its own checks on the main build (SIGNOFF PASS, 29 passed; every own check passes)",31.1,0.0,6.2,0,0,51438,46710,runs/release_2_1.rst
g11-release-bars,2026-12-26,ebc46fb,sign-off of hpf_ct8_1100 with --release on the main build (SIGNOFF PASS; record 18 of 18; faults 1 of 1),31.1,0.0,6.2,0,0,51438,46710,runs/release_2_1.rst
g11-handoff,2026-12-26,ebc46fb,"make handoff-ct8-1100 on the main build (views, model within +0.01 and -0.06 ps, hand-off constraints equal to the final timing)",,,,,,,,runs/release_2_1.rst
g11-rejects,2026-12-26,ebc46fb,make own-checks-ct8-1100-rejects on the main build (every bad input rejected),,,,,,,,runs/release_2_1.rst
ci-2.1,2026-12-26,3de707a,".ci/run in a clean clone with an empty environment, beside the clean release run (passed in 43.6 minutes)",,,,,,,,runs/release_2_1.rst
ci-2.1-parallel,2026-12-26,e771a84,".ci/run in a clean clone after make test was split into parts run three at a time (failed: five parts found no source copy, since the prerequisites were read before their makefiles)",,,,,,,,runs/release_2_1.rst
ci-2.1-fixed,2026-12-27,4676a76,".ci/run in a clean clone with the source copies named by their targets, beside the clean release run (passed in 41.6 minutes)",,,,,,,,runs/release_2_1.rst
release-2.1,2026-12-27,3de707a,"make signoff from a clean checkout of 3de707a (SIGNOFF PASS for 1.0, 1.1, 1.2, 2.0 and 2.1 in 157 minutes; every own check passes; DEFs of 1.0, 1.1 and 2.0 as released, 2.1 equal to the main build's)",31.1,0.0,6.2,0,0,51438,46710,runs/release_2_1.rst
mtbf-jitter,2026-12-27,8480b86,"failure rates of releases 1.0 to 2.1 on the main build's layouts with the capture clock's stated jitter taken off every settling time (1.x 1.36e-5, 2.0 4.1e-5, 2.1 0.0067 FIT; the rejects pass)",,,,,,,,runs/synchronizer_mtbf.rst
lp-trial,2026-12-27,814a871,"first build of hpf_ct8_lp with memory clock gates and single register gates: placement, global route and a routed check of slack, clocks and power (placed +23.3 ps func, -55.9 ps shift on the ring ports; routed +126.6 ps func, +29.0 ps shift; 64.96 mW)",23.3,0.0,2.5,0,,53649,46710,runs/release_2_2.rst
lp-trial-ring-bound,2026-12-27,814a871,"the same with the ring ports' shift bound in the flow's constraints, in a build folder of its own and not committed (flow's extraction: +69.6 ps func, +322.4 ps shift, +3.75 ps hold at FF; not taken)",69.6,0.0,3.75,0,,,46710,runs/release_2_2.rst
lp-record,2026-12-27,298810e,"first whole sign-off of hpf_ct8_lp with --record and its own checks on the main build (SIGNOFF PASS, 29 passed; power 64.956 mW against at most 76; every own check passes)",126.6,0.0,8.5,0,0,53649,46710,runs/release_2_2.rst
lp-release-bars,2026-12-27,773560a,sign-off of hpf_ct8_lp with --release on the main build (SIGNOFF PASS; 30 passed; record compared),126.6,0.0,8.5,0,0,53649,46710,runs/release_2_2.rst
lp-handoff,2026-12-27,773560a,"make handoff-ct8-lp on the main build (views; models within +0.01 and -0.06 ps; offsets 230.7, 174.6, 143.4 ps; hand-off constraints within 1 ps of the final timing)",,,,,,,,runs/release_2_2.rst
lp-gate-rejects,2026-12-27,dc88116,"the level's new bad inputs on the main build: the clock check fails on a counter-table bank clocked past its gate (17 of 18 macro pins behind their own gates), the power breakdown on a truncated instance table and on an activity file without a macro clock net",,,,,,,,runs/release_2_2.rst
ci-2.2,2026-12-27,35568a4,".ci/run in a clean clone with an empty environment and home, beside the clean release run (passed in 59.5 minutes; every part of make test passed, four flows through placement with their floorplan checks)",,,,,,,,runs/release_2_2.rst
release-2.2,2026-12-27,35568a4,"layouts then make signoff from a clean checkout of 35568a4 with an empty environment and home (SIGNOFF PASS for 1.0, 1.1, 1.2, 2.0, 2.1 and 2.2 in 166 minutes; DEFs of 1.0, 1.1, 2.0 and 2.1 as released, 2.2 equal to the main build; make signoff failed: the clock check of 1.0 to 2.1 crashed on an empty setting; hand-off of 1.2, 2.0, 2.1 and rejects of 1.0 to 2.1 passed; 2.2 hand-off and rejects collided and are not counted)",126.6,0.0,8.5,0,0,53649,46710,runs/release_2_2.rst
gate-scan-enable,2026-12-27,3921b46,"clock-gate scan-enable check on the main build's released layouts of 1.0 to 2.2 (SE of 62 of 62 gates from scan_en in 1.0, 1.1, 2.0, 2.1; 24 of 24 in 2.2 with 18 memory gates) and its two bad inputs on 2.2 (one memory gate's SE on its own enable or on inverted scan_en, each 23 of 24, failed)",,,,,,,,runs/release_2_2.rst
ci-2.2b,2026-12-27,3817cde,".ci/run in a clean clone with an empty environment and home, the four flows through placement beside make test (passed in 30.6 minutes beside the second clean release run; every part of make test passed, four floorplan checks passed and rejected their bad inputs)",,,,,,,,runs/release_2_2.rst
release-2.2b,2026-12-27,39d3bb7,"layouts then make signoff from a clean checkout of 39d3bb7 (35568a4 with the clock check's fix) with an empty environment and home, then every hand-off and rejects target, each level's hand-off before its rejects (make signoff passed in 200.4 minutes: SIGNOFF PASS and own checks for 1.0, 1.1, 1.2, 2.0, 2.1 and 2.2; hand-off of 1.2, 2.0, 2.1, 2.2 and rejects of 1.0 to 2.2 passed; DEFs of 1.0, 1.1, 2.0, 2.1 as released, 2.2 equal to the main build; 243 minutes in all)",126.6,0.0,8.5,0,0,53649,46710,runs/release_2_2.rst
ci-2.2c,2026-12-27,46f99be,".ci/run in a clean clone with an empty environment and home, with only a 3-minute run beside it at its start (passed in 18.9 minutes; every part of make test passed, four flows through placement with their floorplan checks and bad inputs)",,,,,,,,runs/release_2_2.rst
shift-trial,2026-12-27,32b5c40,"sign-off timing checks (--only timing) of release 1.0 with the shift files changed in the working tree to leave scan_en free without a bound (failed the constraints check: scan_en has no input delay in shift, 9,377 scan-enable pins unconstrained; slack, clocks, sdc and exceptions passed)",,,,,,,,runs/shift_scan_en.rst
shift-layouts,2026-12-27,cebf9aa,"layouts of 1.0, 2.0, 2.1 and 2.2 from an empty build folder, then again from synthesis with the shift files that leave scan_en free with a 1 ns bound and the floorplan stamp holding hpf_shift_1_2.sdc, 8 threads each, four side by side (post-route repair found no new shift miss; final DEFs of all four as released)",,,,,,,,runs/shift_scan_en.rst
shift-first,2026-12-27,cebf9aa,"make signoff on the main build (release 1.0 failed the crossing check: 4,065 unlisted crossings from the functional inputs in shift; stopped during release 1.0)",,,,,,,,runs/shift_scan_en.rst
shift-scan-en,2026-12-27,69a4631,"make signoff on the main build, every level recorded in runs/signoff.csv (passed in 191 minutes: SIGNOFF PASS and every own check, the new shift timing check at SS and FF included, for 1.0, 1.1, 1.2, 2.0, 2.1 and 2.2; every slack figure as released; timed endpoints up by the scan-enable pins)",,,,,,,,runs/shift_scan_en.rst
ci-30a,2026-12-27,69a4631,".ci/run in a clean clone with an empty environment and home, beside the sign-off run shift-scan-en (passed in 27.0 minutes; every part of make test passed, four flows through placement with their floorplan checks and bad inputs)",,,,,,,,runs/shift_scan_en.rst
shift-handoff,2026-12-28,69a4631,"make handoff-rel12, handoff-ct8, handoff-ct8-1100 and handoff-ct8-lp on the main build, each after its level's sign-off in shift-scan-en, then each level's rejects (all passed: hand-off shift files equal the final timing and pass the shift timing check; scan-port slacks moved by up to 2.2 ps; models within +0.01 and -0.06 ps; the shift timing check failed its two bad inputs on 1.0 and 2.2)",,,,,,,,runs/shift_scan_en.rst
ci-30b,2026-12-28,1728744,".ci/run in a clean clone with an empty environment and home, with the machine nearly idle (passed in 18.3 minutes; every part of make test passed, four flows through placement with their floorplan checks and bad inputs)",,,,,,,,runs/shift_scan_en.rst
