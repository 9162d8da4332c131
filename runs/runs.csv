run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
cts-sram-leaf,2026-12-19,cts,40.0,0,8.3,,,,,"LANES=3; SRAM clock pins on the nearest leaf net, 150 ps after the flops; 4755 hold buffers at a 15 ps margin (runs/cts-sram-clocks.rst)"
cts-sram-buffer,2026-12-19,cts,75.1,0,15.0,,,,,"LANES=3; a clock buffer of each SRAM's own, 31 to 52 ps ahead of the mean; 4668 hold buffers at a 15 ps margin"
cts-hold-margin-5,2026-12-19,cts,75.1,0,6.1,,,,,"LANES=3; hold margin 5 ps; 2760 hold buffers"
route-vias-on-pins,2026-12-19,route,,,,0,675,,,"LANES=3; detailed route stopped, not converging at the tile banks' M4 pins (runs/route-sram-pin-access.rst)"
first-gds,2026-12-19,eco,54.5,0,5.5,0,648,7989,24991,"LANES=3; via strips at SRAM pin edges; slack by own extraction after the ECO round; 648 router markers all at notch ports, none by the sign-off routing check"
signoff-partial-1,2026-12-19,signoff,69.1,0,3.2,0,0,4007,24983,"LANES=3; sign-off layout, timing and deck checks all passed; function, logic, power and IR not run (runs/signoff-first-layout.rst)"
eco-rounds,2026-12-19,eco,69.1,0,4.6,0,0,4011,25031,"LANES=3; round 1 from the routed database, round 2 on sign-off SPEF found nothing to repair (runs/eco-rounds.rst)"
route-macro-off-tracks,2026-12-19,route,,,,,,,,"LANES=2; no access point for 556 cache bank pins 18 nm off the M4 tracks; macros now step to rows that put their pins on tracks (runs/route-sram-pin-access.rst)"
signoff-whole-1,2026-12-19,signoff,69.9,0,3.9,0,0,4005,24931,"LANES=3; make signoff: SIGNOFF FAIL on structure (rsv_addr[3:0] constant), crossings (no entries), mutants (25 of 30), record (no row); every layout and timing check passed (runs/signoff-whole-1.rst)"
synth-lanes-1,2026-12-19,synth,,,,,,,14036,"LANES=1 trial synthesis (runs/synth-lanes.rst)"
synth-lanes-2,2026-12-19,synth,11,0,,,,6556,16782,"LANES=2 trial synthesis; slack is synthesis's own estimate"
synth-lanes-3,2026-12-19,synth,,,,,,6973,19478,"LANES=3 chosen: nearest the planned 50,000 placed cells (runs/synth-lanes.rst)"
place-lanes-2,2026-12-19,place,74.1,0,,,,,17644,"LANES=2 global placement at SS in func, ideal clocks; worst path the S3 weight multiply"
place-lanes-3,2026-12-19,place,64.2,0,,,,,,"LANES=3 global placement at SS in func, ideal clocks, 5% derates, 30 ps uncertainty; worst path the S3 weight multiply (bank_fraction_v to tap_weight), 883 ps arrival"
cts-input-clock-up,2026-12-20,cts,60.7,0,5.4,,,,,"LANES=3; clock gates of the input registers moved up the built tree a level at a time; registers 61 ps late to 19 ps early at SS; 2859 hold buffers; not kept (runs/input-hold.rst)"
cts-input-latency,2026-12-20,cts,50.4,0,5.6,,,,,"LANES=3; tree builder asked for the input registers 22 ps early; core tree 187 to 385 buffers, latency 233 to 266 ps; 2052 hold buffers; not kept"
input-hold-before,2026-12-20,signoff,69.9,0,3.9,,,,24931,"LANES=3; layout of signoff-whole-1; check-power idle 18.7%, depth-only 44.7% (2.687, 6.410, 14.344 mW); 3169 hold buffers, 1632 of them behind data inputs"
input-hold-remap,2026-12-20,eco,65.1,0,6.6,,,,,"LANES=3; hold cell as port buffer of 556 data inputs, 1302 hold buffers; check-power idle 14.0%; check-isolation FAIL, setup repair rebuilt cones in two depth converters"
input-hold-cells,2026-12-20,signoff,64.1,0,6.0,,,7812,22887,"LANES=3; hold cell as port buffer of 558 data inputs, setup repairs keep the logic; 1300 hold buffers; sign-off slack, clocks, electrical passed, port skew 15.2 ps; check-power idle 13.9%, depth-only 41.1%; check-isolation passed (runs/input-hold.rst)"
signoff-whole-2,2026-12-20,signoff,64.1,0,6.0,0,0,3830,22887,"LANES=3; make signoff with the input hold cells: SIGNOFF FAIL on drc and lvs only, GDS older than the final DEF; own checks all passed (runs/signoff-pass.rst)"
signoff-whole-3,2026-12-20,signoff,64.1,0,6.0,0,0,3830,22887,"LANES=3; whole run with --record on the same database and a fresh GDS: SIGNOFF PASS, 28 checks passed (runs/signoff-pass.rst)"
signoff-clean-1,2026-12-20,signoff,64.1,0,6.0,0,0,3830,22887,"LANES=3; make signoff on a clean checkout: SIGNOFF PASS, 29 checks passed including record; every own check passed; 31 minutes on eight cores (runs/signoff-pass.rst)"
outline-fixed,2026-12-20,place,,,,,,,,"LANES=3; outline taken as numbers (174.096 x 108.810 um, notch corner at 104.544, 59.940); floorplan and placement DEFs byte-identical to signoff-whole-3's; 52.13% at the floorplan"
clock-report-wires,2026-12-20,signoff,,,,,,,,"LANES=3; layout of signoff-whole-3; clock report with its extraction read back: port register 14.9 ps from the mean at SS (26.5 before, 15.2 by sign-off); skew 27.7 ps (runs/clock-report.rst)"
handoff-readback,2026-12-20,views,,,,,,,,"LANES=3; layout of signoff-whole-3; views read back through LEF and Liberty at SS and FF: inputs within 0.1 ps of the block, outputs up to 14.2 ps worse; 22 unloaded drivers without parasitics (runs/handoff-readback.rst)"
signoff-release-trial-1,2026-12-20,signoff,64.1,0,6.0,0,0,3830,22887,"LANES=3; layout of signoff-whole-3 under the new limits with --release: SIGNOFF PASS, 29 checks passed including record"
eco-wires,2026-12-20,eco,59.6,0,5.5,0,0,,23055,"LANES=3; routed stage and ECO round timed with their SPEF read back; nothing to repair at 5/5 ps margins (runs/eco-parasitics.rst)"
eco-hold-8,2026-12-20,eco,59.6,0,7.0,0,0,,23691,"LANES=3; ECO hold margin 8 ps: 637 hold buffers, 46 cells resized"
eco-setup-65,2026-12-20,eco,75.3,0,7.0,0,0,,23692,"LANES=3; ECO setup margin 65 ps and hold 8 ps: 48 cells resized, 637 hold buffers; idle 13.9%, depth-only 41.1%; port skew 15.2 ps (runs/eco-parasitics.rst)"
function-mutants-1,2026-12-20,function,,,,,,,,"LANES=3; result fields between results checked, sampler_tags case; mutants 28 of 30 and 19 of 20 (27 and 16 in signoff-whole-3); 3, 14 and 96 survive, power only; coverage 100% and 100% (runs/mutant-tests.rst)"
record-1,2026-12-20,signoff,75.3,0,7.0,0,0,3896,23692,"LANES=3; clean checkout of e1b5b9c: make signoff stopped at once (--release refuses --record), clock report and own checks passed; then signoff run --record: SIGNOFF PASS, 27 passed (lock not applicable outside the project's folder); IR 2.67%; idle 13.9%, depth-only 41.1%"
handoff-readback-2,2026-12-20,views,,,,,,,,"LANES=3; layout of record-1 (same DEF): READBACK PASS, inputs within 0.1 ps, outputs up to 19.9 ps worse at SS and 11.3 ps at FF (runs/handoff-readback.rst)"
release-1,2026-12-20,signoff,75.3,0,7.0,0,0,3896,23692,"LANES=3; make signoff on a clean clone of 0953e9d with --release: SIGNOFF PASS, 29 passed, record 22 of 22; own checks all passed; mutants 27 of 30 (29 survived) and 19 of 20; 29 min 39 s on eight cores (runs/release-1.rst)"
release-2,2026-12-20,signoff,75.3,0,7.0,0,0,3896,23692,"LANES=3; make signoff on a clean clone of the release commit 271309a with --release: SIGNOFF PASS, 29 passed, final DEF identical to release-1's, same figures (mutants 27 of 30 and 19 of 20); every own check passed; 32 min 10 s on eight cores"
ci-2,2026-12-20,ci,,,,,,,,"make ci on a clean clone of 271309a with an empty home and four threads: 3 passed, 0 failed, 14 min 30 s beside a sign-off run"
final-stage-before,2026-12-20,final,,,,,,,,"LANES=3; release scripts on a clean build, four threads: same final DEF (803576769aa9...); once the sign-off SPEF was in place make reran the stage from the last round's result (runs/final-stage-dates.rst)"
final-stage-dates,2026-12-20,final,70.1,0,11.2,,,,,"LANES=3; final stage on committed inputs only, synthesis to GDS at eight threads: final DEF and netlist byte-identical to the release's; no rerun after a second make or touched inputs (stage's own extraction; runs/final-stage-dates.rst)"
eco1-layout,2026-12-20,eco1,62.8,0,11.3,,,3912,23834,"LANES=3; make eco1 on the released final database: 15 edit cells and 127 repair buffers, none removed, resized or moved, 325 nets rerouted; equivalence with the patched RTL proved; two runs gave the same DEF (stage's own extraction; runs/eco1-layout.rst)"
eco1-try1,2026-12-20,signoff,,,,,,,,"ECO 1 configuration: rtl, structure and crossings stopped, Yosys refused new gates named as their nets; gates renamed (runs/eco1.rst)"
eco1-try2,2026-12-20,signoff,73.0,0,8.4,0,0,3912,23834,"ECO 1 configuration: every layout, timing and logic check passed; bench, coverage, mutants and gatesim failed on the release bench's 0xF71 read-back mask (review E5); no record rows yet (E4)"
eco1-record-1,2026-12-20,signoff,73.0,0,8.4,0,0,3912,23834,"ECO 1 configuration with the bench patch, --record: SIGNOFF PASS, 29 passed, 21 figures recorded; cells_added 142, moved 0; mutants 27 of 30 and 19 of 20; 20 min on eight threads (runs/eco1.rst)"
eco1-checks-1,2026-12-20,checks,,,,,,,,"ECO layout: clock report, SLVT 0%, gating 95.98%, idle 13.9%, depth-only 41.4%, isolation, scan shift of nine chains (5127 flops), reset X, floorplan all passed"
eco1-readback-1,2026-12-20,views,,,,,,,,"ECO layout: make eco1-views eco1-readback: READBACK PASS, inputs equal to the block, outputs up to 19.9 ps worse at SS and 8.3 ps at FF; LEF pins byte-identical to release 1.0's"
ci-3,2026-12-20,ci,,,,,,,,"make ci THREADS=4 on a clean clone of 172c5c0 with an empty home: 5 passed, 0 failed (model-test, function, ci-flow, eco1-model-test, eco1-bench), 17 min 37 s beside a sign-off run"
release-1.1-a,2026-12-20,signoff,75.3,0,7.0,0,0,3896,23692,"make signoff on a clean clone of 172c5c0: SIGNOFF PASS for gironde_smu (29) and gironde_smu_eco1 (30, record compared); every own check passed but the ECO's reset X check, which got no RTL (recipe expanded before the patched copy existed); fixed in 17722c5 (runs/release-1.1.rst)"
release-1.1,2026-12-20,signoff,75.3,0,7.0,0,0,3896,23692,"make signoff on a clean clone of 17722c5: SIGNOFF PASS for gironde_smu (29 passed, record 22 of 22) and gironde_smu_eco1 (30 passed, record 23 of 23; ECO layout +73.0 ps setup, +8.4 ps hold, 142 cells added, 0 moved); final DEFs 803576769aa9... and 4bb8abb8b0b0...; every own check passed on both layouts; 62 min on eight cores (runs/release-1.1.rst)"
eco1-equivalence-1,2026-12-20,equivalence,,,,,,,,"make eco1-equivalence on the ECO layout of release-1.1 (DEF 4bb8abb8b0b0..., gates renamed): EQUIVALENT (exit 0), scan_en held at 0, eight macros compared at their pins"
ci-4,2026-12-20,ci,,,,,,,,".ci/run (make ci THREADS=8) on a clean clone of 1ad6d96 with an empty home: 5 passed, 0 failed, 14 min 20 s"
mutant-proofs-1,2026-12-20,proof,,,,,,,,"make mutant-proofs on release 1.0's RTL, six jobs: 11 of 11 cases as expected; mutants 3, 14, 29 (case mutant-28) and 96 proved equal to the design at their units' ports with scan_en at 0 (14 and 28 also with scan_en free); three controls and mutant 96 with scan_en toggled differ (runs/mutant-proofs.rst)"
eco1-mutant-proofs-1,2026-12-20,proof,,,,,,,,"make eco1-mutant-proofs on the patched RTL, six jobs: 11 of 11 cases as expected; mutants 3, 14, 28 and 96 of ECO 1's draw proved equal to the patched design at their units' ports (runs/mutant-proofs.rst)"
ci-5,2026-12-20,ci,,,,,,,,".ci/run (make ci THREADS=8) on a clean clone of 0f67782 with an empty home: 5 passed, 0 failed, about 13.5 min"
g1200-trial-1,2026-12-20,place,-66.7,-2637.0,,,,,21278,"void: synthesis read only the grade's clocks (SDC-002), 901 port bits untimed, 569 clock gates; release scripts at 832 ps, LVT, four threads (runs/g1200-trial.rst)"
g1200-trial-2,2026-12-20,place,19.7,0,,,,,20204,"make g1200-trial THREADS=4: release 1.1's sources and scripts at 832 ps with the whole SDC; no endpoint group fails; one repair with SLVT takes 4.16%; IR estimate 3.27% at 80.5 mW on release 1.1's grid (runs/g1200-trial.rst)"
g1200-grid-b,2026-12-20,floorplan,,,,,,,,"IR estimate at 80.5 mW with M7 straps every 10.8 um: 1.74% VDD, 1.78% VSS (3.27%, 3.14% on release 1.1's grid; runs/g1200-layout.rst)"
g1200-layout-2,2026-12-20,final,,,,,,,,"under-constrained synthesis, SLVT barred outside the grade's passes: tree two levels deeper, insertion +26.8/+20.3/+16.4 ps over release 1.1 (runs/g1200-layout.rst)"
g1200-a100-1,2026-12-20,final,24.8,0,9.8,,,,20204,"release synthesis script at 832 ps: 7 lag buffers after the tree, +1.7 ps there (flow's timing)"
g1200-a93-1,2026-12-20,final,38.1,0,9.5,,,,20643,"synthesis aimed at 93%: no lag, +24.7 ps after the tree; idle 15.3% with 635 SLVT clock gates (flow's timing)"
g1200-layout-4,2026-12-20,final,32.6,0,10.0,0,,4058.3,20643,"clock gates LVT, SLVT recovered where slack allows: SLVT 6.20%, idle 14.1%, insertion +5.2/+4.0/+3.3 ps from release 1.1 (flow's timing; DEF 5587aae92b08)"
g1200-signoff-2,2026-12-20,signoff,29.2,0,9.9,,0,4058.3,20635,"signoff run gironde_smu_1200 on g1200-layout-4: 29 passed, record failed (no rows yet); IR 1.40%/1.30% at 80.7 mW; mutants 27/30, 19/20 (runs/g1200.rst)"
g1200-record-1,2026-12-20,signoff,29.2,0,9.9,,0,4058.3,20635,"make g1200-record: SIGNOFF PASS gironde_smu_1200, 29 passed, rows of runs/signoff.csv written (runs/g1200-record-1.txt)"
g1200-readback-1,2026-12-20,handoff,,,,,,,,"make g1200-readback: READBACK PASS, outputs up to 29.0 ps (SS) / 15.6 ps (FF) pessimistic, LEF pins equal to release 1.1's"
g1200-mutant-proofs-1,2026-12-20,proof,,,,,,,,"make g1200-mutant-proofs, four jobs: 11 of 11 cases as expected on the grade's RTL"
ci-6,2026-12-20,ci,,,,,,,,"make ci THREADS=4 with an empty home on a clean clone of 3d1a7a5, beside a sign-off run: 7 passed, 0 failed (model-test, convert-test, function, ci-flow, eco1-model-test, eco1-bench, g1200-bench), 701.7 s"
release-1.2,2026-12-20,signoff,29.2,0,9.9,,0,4058.3,20635,"make signoff THREADS=8 on a clean clone of 3d1a7a5 beside the lock: SIGNOFF PASS gironde_smu (29), gironde_smu_eco1 (30), gironde_smu_1200 (30); every own check passed on all three layouts; final DEFs 803576769aa9, 4bb8abb8b0b0, 5587aae92b08 as before; 54.7 min (runs/release-1.2.rst)"
ci-7,2026-12-20,ci,,,,,,,,".ci/run (make ci THREADS=8, empty home) on a clean clone of 0f16707: 7 passed, 0 failed, 610.5 s"
compact-try1,2026-12-20,signoff,,,,0,0,,19584,"signoff run of gironde_smu_compact on the first compact layout (tile pair at 25.92 um, seed 1): 29 passed, record failed (no rows yet); not a release figure"
compact-trial-1,2026-12-20,global_route,66.5,0,,0,,,,"make compact-trial: first tile pair at y 25.92 um, seed 1; placed +71.0 ps; refused by the floorplan check (tile bank above the notch line) (runs/compact-trial.rst)"
compact-trial-2,2026-12-20,global_route,40.2,0,,0,,,,"first tile pair at 19.44 um, seed 1; 278 clock buffers, 239.8 ps mean latency at SS"
compact-trial-3,2026-12-20,global_route,68.2,0,,0,0,,,"seed 4, east macros on the site grid, pin-side halo blockages; placed +78.5 ps; short route 519/147/74 markers, 0 at the end but the notch's 648; IR 1.28%/1.36% (runs/compact-trial.rst)"
compact-layout-3,2026-12-20,final,74.3,0,8.6,0,0,,,"make compact with the trial-3 settings: idle 15.1% over the limit (compact-checks-1), 31 of 45 root tree leaves BUFx12f (runs/compact.rst)"
compact-layout-4,2026-12-20,final,74.0,0,8.0,0,0,3975.6,24204,"root tree leaves set back to BUFx6f after the tree: idle 14.7%, depth-only 41.2%, final DEF 75510a987a4d (runs/compact.rst)"
compact-record-1,2026-12-20,signoff,79.0,0,7.7,,0,3937.9,19599,"make compact-record: SIGNOFF PASS gironde_smu_compact, 29 passed, rows of runs/signoff.csv written (runs/compact-record-1.txt)"
compact-readback-1,2026-12-20,handoff,,,,,,,,"make compact-readback: READBACK PASS, outputs up to 9.8 ps (SS) / 10.3 ps (FF) pessimistic, LEF 156.816 x 98.01 um, 905 pins"
ci-8,2026-12-20,ci,,,,,,,,"make ci THREADS=4 with an empty home on a clean clone of 6e31aa2, beside the release run: 8 passed, 0 failed (model-test, convert-test, function, ci-flow, eco1-model-test, eco1-bench, g1200-bench, compact-ci-flow), 808.0 s"
release-1.3,2026-12-20,signoff,79.0,0,7.7,,0,3937.9,19599,"make signoff THREADS=8 on a clean clone of 6e31aa2 beside the lock: SIGNOFF PASS gironde_smu (29), gironde_smu_eco1 (30), gironde_smu_1200 (30), gironde_smu_compact (30); every own check passed on all four layouts; final DEFs 803576769aa9, 4bb8abb8b0b0, 5587aae92b08 as before, 75510a987a4d; 68.9 min (runs/release-1.3.rst)"
ci-9,2026-12-20,ci,,,,,,,,".ci/run (make ci THREADS=8, empty home) on a clean clone of 3a7c5b1: 9 passed, 0 failed (with check-floorplan-test and compact-ci-flow), 630.4 s"
spares-record-1,2026-12-21,signoff,67.1,0,9.5,,0,4268.4,19621,"make spares-record: SIGNOFF PASS gironde_smu_spares, 29 passed, rows of runs/signoff.csv written (runs/spares-record-1.txt); IR 2.67%/2.42% at 71.3 mW, port skew 22.8 ps, mutants 28/30 and 19/20"
eco2-trial-2,2026-12-21,signoff,59.6,0,9.5,,,,,"signoff run gironde_smu_eco2 --only slack,electrical,parasitics,frozen,corners on make eco2 over the base: all passed; hooks +58.4 to +82.5 ps at SS, edited paths hold +33.5 ps at FF or more (runs/eco2-trial.rst)"
spares-readback-1,2026-12-21,handoff,,,,,,,,"make spares-readback: READBACK PASS, outputs up to 13.4 ps (SS) / 9.9 ps (FF) pessimistic, 903 signal pins in the abstract"
eco2-record-1,2026-12-21,signoff,,,,,,,,"make eco2-record on the first ECO 2 layout: SIGNOFF FAIL gironde_smu_eco2 (equiv, rtl, gatesim): the repeated next-state gates read bit 0 and held_wdata[0]; fixed in scripts/eco2_netlist.py (runs/eco2.rst)"
eco2-equivalence-2,2026-12-21,equivalence,,,,,,,,"make eco2-equivalence (the equivalence checker) on the corrected layout, resets named: INCONCLUSIVE (exit 2) after 1,210 s; the spare flop of control bit 2 finds no partner (runs/eco2.rst)"
eco2-record-2,2026-12-21,signoff,60.8,0,9.5,,0,4268.4,19540,"make eco2-record: SIGNOFF PASS gironde_smu_eco2, 29 passed, rows of runs/signoff.csv written (runs/eco2-record-2.txt); 0 cells added, removed, moved or resized, 55 nets rerouted, IR 2.67%/2.42% at 71.3 mW"
ci-10,2026-12-21,ci,,,,,,,,"make ci THREADS=4 with an empty home on a clean clone of d0135f3, beside the release run: 14 passed, 0 failed (with check-pool-test, def-masks-test, spares-ci-flow, eco2-model-test, eco2-bench), 1005 s"
eco2-readback-1,2026-12-21,handoff,,,,,,,,"make eco2-readback: READBACK PASS, outputs up to 13.4 ps (SS) / 10.4 ps (FF) pessimistic; the LEF pins of the base and of ECO 2 equal release 1.1's, 905 of 905"
release-1.4,2026-12-21,signoff,60.8,0,9.5,,0,4268.4,19540,"make signoff THREADS=8 on a clean clone of d0135f3 beside the lock: SIGNOFF PASS gironde_smu (29), gironde_smu_eco1, gironde_smu_1200, gironde_smu_compact, gironde_smu_spares, gironde_smu_eco2 (30 each); every own check passed on all six layouts; final DEFs 803576769aa9, 4bb8abb8b0b0, 5587aae92b08, 75510a987a4d as before, ddec2093d06b and 909473e20504 as in their records; 100.8 min (runs/release-1.4.rst)"
eco2-equivalence-3,2026-12-21,equivalence,,,,,,,,"make eco2-equivalence with the spare flop of control bit 2 mapped onto the synthesis's cfg_depth_always by the run's own hints: EQUIVALENT in 83 s on four threads; NOT-EQUIVALENT on a copy with spare_c50_8 made a buffer (runs/eco2.rst)"
lp-equivalence-release-2,2026-12-21,equivalence,,,,,,,,"make lp-equivalence-release: the power patch's synthesis against release 1.1's sources, INCONCLUSIVE after 667 s with 39 differing points, all data pins of the register port's input flops (write_in, addr_in, wdata_in); NOT-EQUIVALENT on a copy whose fill data isolation took rast_valid (runs/lp.rst)"
power-split-1,2026-12-21,power,,,,,,,,"make power-split-all: release 1.3 13.829/5.697/2.038 mW by kind of cell, every run within 0.000% of the power check; release 1.1 and the spare base; the base's +0.195 mW of idle combinational power is +0.191 mW in hold buffers behind the data inputs (786 against 364) (runs/power-split.rst)"
lp-try-e1,2026-12-21,final,74.0,0,8.0,0,,,,"release 1.3's sources through make lp with every lever off: 181 clock buffers, 13.829/5.697/2.038 mW, as release 1.3 (runs/lp.rst)"
lp-try-m0,2026-12-21,final,,,,,,,,"release 1.3's sources, register-group gates merged at 28 registers (291 removed): 342 clock buffers, 14.198/6.113/2.245 mW; dropped"
lp-try-e4,2026-12-21,final,,,9.0,,,,,"merging at 14 registers into ICGx2: 349 clock buffers, 14.073/5.874/2.064 mW; dropped (e5 with ICGx3: 358, 14.265 mW)"
lp-try-e6,2026-12-21,final,,,,,,,,"leaves behind the unit gates set to BUFx6f: 181 clock buffers, 307 more hold buffers, 13.895/5.909/2.274 mW; dropped"
lp-try-e7,2026-12-21,final,,,,,,,,"power patch and downsizing with the builder's own clusters: 252 clock buffers, latency 244.6-258.2 ps at SS (36 ps late), 14.029/5.218/1.205 mW"
lp-try-e8,2026-12-21,final,,,,,,,,"e7 with clusters of 40 um: 171 clock buffers, 203.2-221.9 ps, 13.463/4.838/1.063 mW (e9 without downsizing 13.497)"
lp-try-f2,2026-12-21,final,,,,,,,,"clusters 40 um / 20 sinks and merging at 14 into ICGx2: 191 buffers, 13.293 mW, mean insertion +24.0 ps at SS; dropped (f4 with 50 um: 13.318 mW, a port register 38.8 ps from the mean)"
lp-layout-1,2026-12-21,final,67.1,0,11.5,0,0,,,"make lp: power patch, clusters 40 um / 20 sinks, downsizing 1,195 cells; 156 clock buffers; 13.443/4.807/0.962 mW (idle 7.2%); final DEF 4174fcf01ebf (runs/lp.rst)"
lp-record-1,2026-12-21,signoff,74.2,0,10.5,,0,4004.5,20157,"make lp-record on lp-layout-1: SIGNOFF OPEN gironde_smu_lp, 28 passed, power_mw 70.875 against 70.1 open in signoff/pending"
lp-try-f3,2026-12-21,final,,,,,,,,"lp-layout-1 with flops and clock gates in downsizing (9 gates, 53 flops): 13.440 mW; dropped"
lp-layout-2,2026-12-21,final,67.2,0,11.0,0,0,,,"make lp with hold repair after downsizing only for a hold miss (553 narrow-hold buffers and 353 resizes no longer added): 13.332/4.749/0.954 mW, idle 7.2%, depth-only 35.6%; final DEF 2ca0f830c162, the same on a rebuild (runs/lp.rst)"
lp-try-f6,2026-12-21,final,,,,,,,,"lp-layout-2 without downsizing: 13.360/4.761/0.955 mW; the 1,194 downsized cells draw 0.438 mW there and 0.402 mW in lp-layout-2"
lp-record-2,2026-12-21,signoff,74.2,0,10.5,,0,3958.2,20157,"make lp-record on lp-layout-2: SIGNOFF OPEN gironde_smu_lp, 28 passed, power_mw 70.766 against 70.1 open in signoff/pending; rows of runs/signoff.csv written (runs/lp-record-2.txt)"
lp-checks-2,2026-12-21,checks,,,,,,,,"own checks on lp-layout-2: clock report -1.7/-2.1/-2.2 ps against release 1.3, SLVT 0%, gating 98.50% (97 and 32 behind the strobe gates), isolation of 562 data bits, scan 5,127 flops, reset X, floorplan; power FAIL on full load 13.332 > 12.72 mW (listed), idle 7.2%, depth-only 35.6%"
lp-readback-1,2026-12-21,handoff,,,,,,,,"make lp-readback on lp-layout-2: READBACK PASS, outputs up to 15.0 ps (SS) / 9.7 ps (FF) pessimistic, LEF 156.816 x 98.01 um, 905 pins equal to release 1.3's"
lp-ci-flow-1,2026-12-21,ci,,,,,,,,"make lp-ci-flow: placed netlist EQUIVALENT, early checks, floorplan check at placement passed"
ci-11,2026-12-21,ci,,,,,,,,"make ci THREADS=4 with an empty home on a clean clone of e21edee, beside the release run: 14 passed, 1 failed (lp-ci-flow: its placed floorplan check read release 1.3's final DEF, which CI does not build; fixed to release 1.1's), 1438 s"
ci-12,2026-12-21,ci,,,,,,,,"make ci THREADS=4 with an empty home on a clean clone of cc75fa6, beside the release run: 15 passed, 0 failed (with lp-ci-flow), 1336 s"
release-1.5,2026-12-21,signoff,74.2,0,10.5,,0,3958.2,20157,"make signoff THREADS=8 on a clean clone of e21edee beside the lock: SIGNOFF PASS gironde_smu (29), gironde_smu_eco1, gironde_smu_1200, gironde_smu_compact, gironde_smu_spares, gironde_smu_eco2 (30 each); SIGNOFF OPEN gironde_smu_lp (29 passed, power_mw 70.766 over 70.1, listed); every own check passed but the power recovery's full-load figure (13.332 > 12.72 mW, listed); final DEFs 803576769aa9, 4bb8abb8b0b0, 5587aae92b08, 75510a987a4d, ddec2093d06b, 909473e20504 as before, 2ca0f830c162 as lp-record-2; 134.8 min (runs/release-1.5.rst)"
cache128-trial-1,2026-12-21,global-route,73.6,0,,1,,,22634,"make cache128-trial, lower tile pair at release 1.5's height: +78.2 ps placed, 1 overflowing track, resolve band planned at 94.2%, 1,676 hold buffers (runs/cache128-trial.rst)"
cache128-trial-a,2026-12-21,global-route,57.0,0,,0,,,22634,"tile pairs raised 4.32 um: +57.6 ps placed, compare register's path +57.0 ps, macro read data +377.1 ps, no overflow, resolve band 69.2%, 963 hold buffers; taken"
cache128-trial-b,2026-12-21,global-route,66.1,0,,1,,,22634,"trial a at placement density 0.56: tree 40 ps later and 410 more hold buffers; not taken"
cache128-tree-v1-v10,2026-12-21,cts,,,,,,,,"tree stage trials on trial a's placement (four threads): retapping late gates broke the tree (v5, v6 means 379 and 390 ps); the power recovery's 40 um clusters without the root leaves' resize (v8) gave 234.4/222.9/267.4 ps at SS, taken (runs/cache128-trial.rst)"
cache128-layout-1,2026-12-21,final,,,,,0,,22634,"make cache128 with late gates retapped once: final DEF 0c8b17b8da05; its routed tree left a port register 45.7 ps from the mean at SS; not taken"
cache128-record-1,2026-12-21,signoff,,,,,0,,22634,"make cache128-record on cache128-layout-1: SIGNOFF PASS; layout dropped for its clock report"
cache128-layout-2,2026-12-21,final,84.5,0,11.1,,0,4568.9,22634,"make cache128 with the 40 um clusters and no leaf resize: final DEF be0ca1335a62, 28,308 standard cells placed"
cache128-record-2,2026-12-21,signoff,84.5,0,11.1,,0,4568.9,22634,"make cache128-record on cache128-layout-2: SIGNOFF PASS gironde_smu_cache128, 29 checks; port skew 29.07 of 50 ps, IR 1.13/1.05%, power_mw 95.139, frozen 0 changes; rows of runs/signoff.csv written (bench from a draft of cache128/bench.patch)"
cache128-checks-2,2026-12-21,checks,,,,,,,,"own checks on cache128-layout-2: clock report 227.0/167.0/133.1 ps, port registers 29.8/17.9/11.2 ps (limit 30), SLVT 0%, gating 98.61%, power 14.508 mW, idle 8.5%, depth-only 36.2%, isolation, scan 5,835 flops in 9 chains, reset X, floorplan check; all passed"
cache128-readback-2,2026-12-21,handoff,,,,,,,,"make cache128-readback on cache128-layout-2: READBACK PASS, outputs up to 18.7 ps (SS) / 13.6 ps (FF) pessimistic, LEF 905 pins"
cache128-function,2026-12-21,function,,,,,,,,"make cache128-function on c78a7b1 (bench patch without the valid-at-reset case): bench 16 of 16, coverage 100/100, mutants 27 of 30 (1 equivalent, 1 set aside) and 19 of 20; survivors 4, 16, 26, 95"
cache128-bench-release15,2026-12-21,function,,,,,,,,"make cache128-bench-release15 on c78a7b1: release 1.5's sources with the derivative's bench; FIGURE sweep_refills 128; sampler_cases fails by design on the sweep and blocks 8 apart, the other 11 runs pass"
cache128-bad-inputs,2026-12-21,function,,,,,,,,"the derivative's bench cases on scratch copies with one fault each: tag without bx[4], the even column's half for every bank, stale fill turned valid, no pairing in the upper half, valid bits kept through a core reset (after the case was added), request and waiting flag kept through a reset; each case failed as listed in runs/cache128.rst"
cache128-mutant-proofs-1,2026-12-21,function,,,,,,,,"scripts/prove_mutants.py on the derivative's RTL, four jobs, 900 s for the last step: 10 of 11 cases as expected; mutant-14, mutant-28, mutant-96 equivalent, controls different; mutant-3 (lane 1's busy flag) undecided after 1,160 s"
ci-13,2026-12-21,ci,,,,,,,,"make ci THREADS=4 with an empty home on a clean clone of 03ed86d, beside the release run and the proofs: 16 passed, 0 failed (with cache128-ci-flow), 2257 s; the derivative's floorplan and placement ran three times (fixed)"
release-1.6-stopped,2026-12-21,signoff,,,,,,,,"make signoff THREADS=8 on a clean clone of 03ed86d, stopped after 43 minutes in speed grade 1200's layout, when a cache whose valid bits survive a core reset was seen to pass the bench; restarted as release-1.6 after the case was added"
cache128-function-2,2026-12-21,function,,,,,,,,"make cache128-function on 1cb9cc0 (the released bench patch): bench 16 of 16, coverage 100/100, mutants 27 of 30 (1 equivalent, 1 set aside) and 19 of 20; survivors 4, 16, 26, 95"
cache128-bench-release15-2,2026-12-21,function,,,,,,,,"make cache128-bench-release15 on 1cb9cc0: FIGURE sweep_refills 128; sampler_cases fails by design on the sweep and blocks 8 apart, the other 11 runs pass, the case of blocks valid at a core reset included"
cache128-mutant-proofs-2,2026-12-21,function,,,,,,,,"scripts/prove_mutants.py --only mutant-3 --abc-seconds 5400 on the derivative's RTL: undecided after 5,758 s; no proof of mutant 4 of the derivative's draw (lane 1's busy flag) stands"
ci-14,2026-12-21,ci,,,,,,,,"make ci THREADS=4 with an empty home on a clean clone of 2a847e7, beside the release run: 16 passed, 0 failed, the derivative placed once, 3048 s; its own flow 4.5 minutes of it"
ci-15,2026-12-21,ci,,,,,,,,".ci/run (make ci THREADS=8, empty home) on a clean clone of 2a847e7, beside the release run: 16 passed, 0 failed, 2356 s; function 7 min, the three older benches 4.4 to 5.3 min each, each flow through placement with its early run 2 to 4 min, the derivative's 4.1 min"
release-1.6,2026-12-21,signoff,84.5,0,11.1,,0,4568.9,22634,"make signoff THREADS=8 on a clean clone of 1cb9cc0 beside the lock: SIGNOFF PASS gironde_smu (29), gironde_smu_eco1, gironde_smu_1200, gironde_smu_compact, gironde_smu_spares, gironde_smu_eco2, gironde_smu_cache128 (30 each, with the release bars); SIGNOFF OPEN gironde_smu_lp on its listed power goal as in release-1.5; every own check passed but the power recovery's listed full-load figure; the derivative's floorplan check, READBACK PASS (18.7/13.6 ps) and locked bench 16 of 16; final DEFs as in release-1.5 and be0ca1335a62 as cache128-record-2; 274.1 min (runs/release-1.6.rst)"
hit-latency-gap-1,2026-12-21,function,,,,,,,,"scratch copy of the release bench recording the worst latency by distance from the last fill activity (workload, sampler_cases, random seeds 1 to 10): lookups accepted 5 or more cycles after it took at most 10 cycles, none was accepted 1 to 4 cycles after; backs the interface's 8-cycle rule"
lp-power-split-check-1,2026-12-21,check,,,,,,,,"make lp-power-as-is on release 1.5's layout with the full-load limit as a check of its own: check-power PASS (idle 7.2%, depth-only 35.6%), check-power-full-load FAIL 13.332 > 12.72 mW (listed); check_power.py with an idle limit of 5% FAIL"
eco3-bench-alone-1,2026-12-21,function,,,,,,,,"each ECO 3 bench case alone (scratch plusarg) on release 1.0's RTL with the bench patch: both FAIL (tile 003 at 20001800, tile 002 at 20001000); on the patched RTL both PASS"
eco3-bench-released-1,2026-12-21,function,,,,,,,,"the twelve runs with ECO 3's bench patch on release 1.0's RTL: resolve FAIL on the first case, the other eleven PASS"
eco3-bench-mended-1,2026-12-21,function,,,,,,,,"the twelve runs with ECO 3's bench patch on the patched RTL: PASS bench 16 of 16; resolve run 11,256 to 12,058 cycles"
eco3-layout-1,2026-12-21,eco,,,-58.3,,,,,"new registers on the tile registers' own clock gates: hold at FF -58.3 ps after the edit, 497 hold buffers from the stage's repair on release 1.0"
eco3-layout-2,2026-12-21,eco,-27.2,,,,,,,"copied clock gates, hold cells on data and chain entry: 155 cells on release 1.0; on the compact outline the chain cut at a shared buffer moved sampler logic onto a new register (-27.2 ps at a clock gate enable)"
eco3-layout-3,2026-12-21,eco,,,,,,,,"cut at the register's pin, names without brackets, hold cell on each chain exit; first sign-off attempt eco3-base-record-1"
eco3-base-record-1,2026-12-21,signoff,,,-3.3,,,,,"make eco3-base-record on eco3-layout-3: SIGNOFF FAIL (power, ir, parasitics, slack): new names with brackets unescaped in the DEF, a chain exit -3.3 ps hold at FF"
eco3-layout-4,2026-12-22,eco,,,,,,,,compact outline's clock report FAIL (new register 32.2 ps from the mean at SS); two ICGx2 copies per gate took hold at FF to +0.6 ps on the power recovery (827 cells)
eco3-layout-5,2026-12-22,eco,,,,,,,,"one ICGx4 copy per tile gate: 161 to 166 edit cells, 161 to 271 added, none moved; final DEFs 37ec936a674a (1.0), 847a6ef1f098 (1.1), 391e7fe4e749 (1.2), 7a97c4b7be3a (1.3), a6ba8c108c80 (1.4 base), 52f55ee9550c (ECO 2, with supply rules), ac51aea3e6b9 (1.5), 74db3fdfd04f (1.6)"
eco3-eco2-record-1,2026-12-22,signoff,,,,,,,,"make eco3-eco2-record before the supply rules: SIGNOFF FAIL on grid (301,582 filler supply pins on no net) and ir"
eco3-base-record-2,2026-12-22,signoff,73.7,,5.9,,,,163,"make eco3-base-record: SIGNOFF PASS gironde_smu_eco3 (29 checks); 70.872 mW, mutants 28/30 and 19/20, coverage 100%"
eco3-eco1-record-1,2026-12-22,signoff,72.1,,6.4,,,,163,"make eco3-eco1-record: SIGNOFF PASS gironde_smu_eco1_eco3 (29 checks); 70.929 mW, mutants 28/30 and 19/20, coverage 100%"
eco3-g1200-record-1,2026-12-22,signoff,18.0,,9.9,,,,181,"make eco3-g1200-record: SIGNOFF PASS gironde_smu_1200_eco3 (29 checks); 80.711 mW, mutants 28/30 and 19/20, coverage 100%"
eco3-compact-record-1,2026-12-22,signoff,82.4,,7.7,,,,271,"make eco3-compact-record: SIGNOFF PASS gironde_smu_compact_eco3 (29 checks); 71.297 mW, mutants 29/30 and 19/20, coverage 100%"
eco3-spares-record-1,2026-12-22,signoff,67.0,,9.5,,,,162,"make eco3-spares-record: SIGNOFF PASS gironde_smu_spares_eco3 (29 checks); 71.339 mW, mutants 29/30 and 19/20, coverage 100%"
eco3-eco2-record-2,2026-12-22,signoff,59.4,,9.5,,,,201,"make eco3-eco2-record: SIGNOFF PASS gironde_smu_eco2_eco3 (29 checks); 71.358 mW, mutants 28/30 and 19/20, coverage 100%"
eco3-lp-record-1,2026-12-22,signoff,62.3,,9.1,,,,162,"make eco3-lp-record: SIGNOFF OPEN gironde_smu_lp_eco3 (28 checks) on the listed power goal (70.792 > 70.1 mW); 70.792 mW, mutants 27/30 and 19/20, coverage 100%"
eco3-cache128-record-1,2026-12-22,signoff,70.7,,9.8,,,,161,"make eco3-cache128-record: SIGNOFF PASS gironde_smu_cache128_eco3 (29 checks); 95.160 mW, mutants 28/30 and 19/20, coverage 100%"
eco3-checks-1,2026-12-22,check,,,,,,,,make eco3-CONFIG-clock-report eco3-CONFIG-checks eco3-CONFIG-check-floorplan on all eight ECO 3 layouts: every check PASS but the power recovery's listed full-load figure (13.358 > 12.72 mW); port registers at most 29.5 ps from the mean at SS
eco3-equivalence-1,2026-12-22,equivalence,,,,,,,,make eco3-CONFIG-equivalence on all eight: EQUIVALENT; ECO 2's guided as eco2-equivalence; a netlist with one selector's entries swapped NOT-EQUIVALENT
eco3-readback-1,2026-12-22,handoff,,,,,,,,"make eco3-CONFIG-readback on all eight: READBACK PASS on seven (13.4 to 19.9 ps at SS); the power recovery's FAIL, Liberty 33.1 ps pessimistic at tex_rsp_vis[0] at SS (clock reconvergence credit against the port budget's reference register); release 1.5's own layout PASS (3.3 ps)"
ci-16,2026-12-22,ci,,,,,,,,".ci/run (make ci THREADS=8, empty home) on a clean clone of 9ec9c02 beside ECO 3's record runs: 26 passed, 0 failed, 1961 s; each new bench step's bench check 86 to 133 s"
release-1.7,2026-12-22,signoff,,,,,0,,,"make signoff-eco3 THREADS=8 on a clean clone of 0438c76 beside the lock: SIGNOFF PASS (30, release bars) gironde_smu_eco3, _eco1_eco3, _1200_eco3, _compact_eco3, _spares_eco3, _cache128_eco3; SIGNOFF OPEN gironde_smu_lp_eco3 on its listed power goal; ECO 3 on ECO 2 stopped before its edit (no build/eco2/src in a clean build, fixed in 1adfabf); every own check passed but the listed full-load figure; derivative READBACK PASS and locked bench 16 of 16; every DEF as in the record runs; 7,350 s (runs/release-1.7.rst)"
release-1.7-eco2,2026-12-22,signoff,59.4,0,9.5,,0,,201,"make eco3-eco2-signoff THREADS=8 on a clean clone of 1adfabf beside the lock: SIGNOFF PASS gironde_smu_eco2_eco3 (30, release bars), own checks and floorplan check passed, final DEF 52f55ee9550c as eco3-eco2-record-2; 1,127 s"
eco3-lp-readback-2,2026-12-22,handoff,,,,,,,,"make eco3-lp-readback on the ECO 3 layout of the power recovery (ac51aea3e6b9): READBACK FAIL, SS tex_rsp_vis[0] max -33.1 ps and min -32.8 ps (limit 25), largest at FF 7.5 ps"
eco3-cache128-readback-2,2026-12-22,handoff,,,,,,,,"make eco3-cache128-readback on the derivative's ECO 3 layout (74db3fdfd04f): READBACK PASS, largest difference 18.7 ps at SS, 7.2 ps at FF"
listed-miss-test-1,2026-12-22,check,,,,,,,,"make listed-miss-test: thirteen cases of scripts/listed_miss.py, all as expected"
listed-miss-test-bad-1,2026-12-22,check,,,,,,,,"make listed-miss-test on a copy of the cases with the grown-figure case expected to exit 0: fails on that case"
eco3-lp-signoff-listed-1,2026-12-22,check,,,,,,,,"make eco3-lp-signoff SIGNOFF_FLAGS='--only lock': exit 0; check-power-full-load OPEN (13.3576 mW, listed), read-back LISTED OPEN on both FAIL lines, other own checks and floorplan check passed; 329 s"
eco3-lp-signoff-unlisted-1,2026-12-22,check,,,,,,,,"the same with gironde_smu_lp_eco3/readback taken out of signoff/pending: exit 2, LISTED FAIL on both read-back lines; 97 s"
ci-17-envi,2026-12-22,ci,,,,,,,,".ci/run under env -i on a clean clone of 8b8662a: not a CI result, since env -i also cleared FLOW_HOME and PDK_ROOT, so every step that reads the kit failed (stamp: input /platforms/asap7/... is missing); stopped"
ci-17,2026-12-22,ci,,,,,,,,".ci/run (make ci THREADS=8, empty home) on a clean clone of 8b8662a beside signoff-eco3-2: 27 passed, 0 failed (listed-miss-test among them), 2,498 s"
signoff-eco3-2,2026-12-22,signoff,,,,,0,,,"make signoff-eco3 THREADS=8 on a clean clone of 8b8662a beside the lock: SIGNOFF PASS (30, release bars) on ECO 3 of 1.0, 1.1, 1.2, 1.3, the spare base, ECO 2 and 1.6; SIGNOFF OPEN gironde_smu_lp_eco3 on its listed power goal, its full-load limit and read-back open as listed (LISTED OPEN on both FAIL lines), derivative READBACK PASS; every final DEF as its record run; 8,443 s (runs/signoff-eco3-2.txt)"
