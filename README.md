# amxeq_slice

`amxeq_slice` is one slice of an AMUX-DAC recombination corrector in a coherent optical-transmitter DSP. It corrects four samples per cycle at 1.09375 GHz with a 2x2 MIMO FIR and trains its coefficients by block LMS, summing the gradients along a lane of 32 slices. It is built in ASAP7 at `TAPS` = 6 with about 48,000 placed standard cells and 17 SRAM macros on a 149.04 x 268.38 um die, with a scheduled clock skew on its SRAM and accumulator paths, in two modes (`func`, scan `shift`) at SS, TT and FF.

![Floorplan of amxeq_slice: units, SRAM macros and pins](runs/floorplan.png)

The routed layouts are in `runs/layout.png` (release 1.1, mended layout), `runs/grade_150_layout.png` (release 1.2) and `runs/power_1_3_layout.png` (release 1.3).

## Status

- Release 1.1, the slice at 1.09375 GHz, is signed off (`SIGNOFF PASS amxeq_slice_eco: 30 passed` with the release bars, lock and record 19 of 19). It was laid out again from mended RTL: a chain started at `BLOCK_CYCLES` after the accumulate-start window now has every word added, and the cfg slave takes an access only at an edge where its valids are still 1 (`runs/release_1_1_mended.rst`). Release 1.0's ECO trims the SRAM clocks on the routed parasitics by threshold swaps, so every scheduled sink lies within 9.8 ps of plan at SS and 9.9 ps at FF (limit 15 ps). Every own script passes, and `make signoff` exits 0. A clean build of 16a6ace from an empty build folder (`make NUM_THREADS=12 signoff SIGNOFF_FLAGS=--release`, 1 h 47 min) passed the same way and repeated the signed databases byte for byte.
- Release 1.0 (commit b20f1cc) is signed off too. It carries both RTL faults; `make signoff RELEASE=1.0` at later commits builds the mended RTL instead.
- Release 1.2, the same slice at 1.171875 GHz for a 150 GS/s lane, is signed off (`SIGNOFF PASS amxeq_slice_150` with the release bars, commit c924935).
- Release 1.3, release 1.1's slice with at most 19.0 mW of standard-cell power, is signed off (`SIGNOFF PASS amxeq_slice_lp` with the release bars, clean clone of da65cfd) at 18.83 mW at SS. Hold at FF ends at +8.8 ps, short of the +10 ps aim. The plan is in `doc/spec.rst`, section "Power recovery (release 1.3)", and the builds and runs in `runs/power_1_3.rst`.
- Releases 1.2 and 1.3 were not laid out again. Their signed databases carry both RTL faults of release 1.1's first layout (the chain at `BLOCK_CYCLES` loses its first two words, and a write cut by a cfg reset before its handshake takes effect). They were also built with tree and routing repairs that could choose barred cells (SLVT clock gates among them), which was not checked on their databases. A rebuild at this commit takes the mends and has not been run.

- Release 1.4, release 1.3's slice with spare cells for metal-only changes, is not signed off. Its variant (`make RELEASE=1.4`, `build/grade_sp`) is in place with its spares, tree-stage balance, incremental ECO route and spare check, and release 1.5's metal-only flow passed sign-off's frozen and routing checks on a trial. Three recorded attempts stopped on faults of the new tree stage, which are fixed; no recorded or release run has finished. The plan is in `doc/spec.rst`, section "Spare cells and repeatable builds (release 1.4)", and the trials and attempts in `runs/release_1_4.rst`.

How each release was built, signed off and rebuilt is in `runs/releases.rst`.

## Targets and results

Release 1.1's column is from its release run on the mended layout (`runs/release_1_1_mended.rst`, third run, commit 9ca5018). Release 1.2 is judged at its own clock, 853.333 ps, and port budgets at 14/15 of release 1.1's (`runs/grade_150.rst`). Release 1.3's column is from its recorded run (`runs/power_1_3.rst`, commit 6e6b9dc). Figures that pass through an SRAM rest on the macros' typical-only views and are estimates, as are the power and IR drop figures.

| Target | Limit | Release 1.1 | Grade 150 (release 1.2) | Release 1.3 | Run |
| --- | --- | --- | --- | --- | --- |
| Setup slack, `func` at SS, TT, FF | at least 0 (+10 ps aimed at SS) | +17.0, +126.6, +178.3 ps, TNS 0 | +12.2, +102.5, +141.5 ps, TNS 0 | +11.3, +135.6, +186.3 ps, TNS 0 | signoff |
| Setup slack, `shift` at SS, TT, FF | at least 0 | +5,810, +6,076, +6,218 ps | +5,796, +6,039, +6,178 ps | +5,806, +6,063, +6,211 ps | signoff |
| Hold slack, `func` and `shift` at SS, TT, FF | at least 0 (+5 ps aimed; +10 ps at FF for release 1.3) | +13.1, +10.8, +10.9 ps, TNS 0 | +17.2, +15.3, +11.4 ps, TNS 0 | +23.1, +18.2, +8.0 ps, TNS 0 (FF 2.0 ps short of the aim) | signoff |
| Clock-pin slew at TT | at most 60 ps | 42.5 ps | 51.8 ps | 55.1 ps | signoff |
| Window to DAC samples | at most 7 cycles | 6 | 6 | 6 | bench, workload |
| Gradient chain, in to out | at most 3 cycles | 2 | 2 | 2 | bench, workload |
| Throughput | 4 samples per cycle | 4.00 | 4.00 | 4.00 | bench, workload |
| Standard-cell power on the whole workload at SS (`power_mw - macro_power_mw`) | release 1.3: at most 19.0 mW | 20.90 mW (FF 32.86; TT not rerun) | 23.17 mW at 853.3 ps, on its own workload run | 18.83 mW (TT 22.17, FF 29.34) | signoff power, goals |
| Skew among unscheduled sinks | at most 80 ps | 61.6 ps SS, 60.6 ps FF | 61.3 ps SS, 37.5 ps FF | 72.1 ps SS, 66.4 ps FF | `scripts/check_clocks.tcl` |
| Insertion delay of every sink | at most 350 ps | 319.0 ps SS, 228.3 ps FF | 319.9 ps SS, 208.2 ps FF | 344.2 ps SS, 234.9 ps FF | `scripts/check_clocks.tcl` |
| Scheduled offset per sink | at most 100 ps | 51.5 ps | 61.6 ps | 56.3 ps | `scripts/check_clocks.tcl` |
| As-routed offset against plan | within 15 ps | every sink within 9.8 ps SS and 9.9 ps FF (release 1.1 judges each sink, the other releases their group means) | within 7.4 ps SS, 5.1 ps FF | within 11.5 ps SS, 6.1 ps FF | `scripts/check_clocks.tcl` |
| Hold buffers | at most 10% of standard-cell area | 4.03% | 3.82% | 3.44% | `scripts/check_cells.tcl` |
| SLVT cells | at most 25% | 6.03% | 10.39% | 5.88% | `scripts/check_cells.tcl` |
| Starting utilization | 54% | 54.06% | 54.28% | 54.19% | `scripts/check_cells.tcl`, floorplan check |
| Placed cells | at most 100,000 (the specification's ceiling, twice the estimate of 50,000) | 47,933 | 49,716 | 44,614 | signoff size |
| Die area | at most 40,000 um2 | 39,999 um2 | 39,999 um2 (release 1.1's die) | 39,999 um2 (release 1.1's die) | signoff goals |
| Signal layers | M1 to M7 | M7 top | M7 top | M7 top | signoff routing |
| Static IR drop per rail | 3% | 2.14% at SS (13.5 mV), 1.80% at FF (13.9 mV) | 2.05% at SS (12.9 mV), 1.61% at FF (12.4 mV) | 2.01% at SS (12.7 mV), 1.56% at FF (12.0 mV) | signoff, SS in the whole run, FF in a run of its own |
| DRC and LVS | no error class beyond a stock ASAP7 block | 0 violations, 0 router markers, LVS clean | 0 violations, 0 router markers, LVS clean | DRC and LVS pass | signoff |
| Scan shift through 8 chains | every chain | 128 bits through each, 0 wrong | 128 bits through each, 0 wrong | 128 bits through each, 0 wrong | `scripts/scan_shift.sh` |
| No unknown control output after reset | none | pass | pass | pass | `scripts/fourstate.sh` |
| Hand-off views against the layout | LEF pins, Liberty arcs within 1% or 0.5 ps | 420 pins, every arc within 0.01 ps | 420 pins, every arc within 0.01 ps | 420 pins, every arc within 0.01 ps | `scripts/check_views.tcl` |
| Chain input needs its data before the mean edge at SS | at most 320 ps (the upstream output budget) | 257.7 ps | 238.8 ps (limit 298.7 ps) | 288.8 ps | `scripts/lane_compose.tcl` with `LANE_SPLIT=1` |
| Chain output valid after the mean arrival at SS | at most 320 ps | 182.2 ps | 167.4 ps (limit 298.7 ps) | 175.4 ps | `scripts/lane_compose.tcl` with `LANE_SPLIT=1` |
| Changes against the release 1.0 database | ports, pins, pin order, outline, clock tree and placement kept | 126 cells added, 0 removed, resized or moved, 208 nets rerouted | not applicable: the grade is built from synthesis on; pins 420 of 420 against release 1.1's table | not applicable: built from synthesis on | signoff frozen |

The skew schedule, with each offset's path, reason, planned and as-routed values, is in `doc/skew_schedule.rst`. The hand-off to the lane, with the lane composition, is in `doc/integration.rst`.

## Build and test

```
.ci/run
```

is the test command and what CI runs (`make ci`): the generated vectors, the four-state reset simulation, the SBY proofs (mutant 21, the chain input ECO, release 1.3's clock-gate patch, release 1.4's kept nets), sign-off's lock, design, bench, mutants and coverage checks on release 1.1's RTL, the bench on the two RTL faults that release 1.1's second layout mended (`make ci-mend`, which must see the chain and cfg-reset runs fail on `tests/cases/faults_31.patch`), the 150 GS/s grade and release 1.4 side by side (each at its own clock through global placement, with the flow checks, release 1.1's pins and `--early`, and for release 1.4 the spare check), and the release flow through global placement with its own checks and `--early`. Release 1.4 takes release 1.3's place in CI; `make ci-lp` still runs release 1.3's checks. It passed 8 of 8 in 21 min 8 s on a clean clone of 36da7e1 under `env -i` with an empty HOME.

```
make signoff                                  # release 1.1
make signoff GRADE=150                        # release 1.2
make signoff RELEASE=1.3                      # release 1.3
make signoff RELEASE=1.4                      # release 1.4, with spare cells
make RELEASE=1.4 base-guard                   # a rebuild of release 1.4 against its recorded GDS layers
make signoff ... SIGNOFF_FLAGS=--release      # with the release bars against runs/signoff.csv
make stage-keys [GRADE=150]                   # each stage's key against the build folder's
```

`make signoff` builds from a clean checkout to GDS and runs sign-off, a second power and IR run at FF, the own scripts (`scripts/check_clocks.tcl`, `check_cells.tcl`, `scan_shift.sh`, `check_floorplan.tcl`, `compare_pins.py`, `fourstate.sh`), the skew report, the hand-off views with `scripts/check_views.tcl` and `scripts/lane_compose.tcl`, and the pictures. For release 1.4 it also runs the spare check, writes the spare table for the hand-off, digests every GDS layer, checks the clocks on the tree stage's database with global-route parasitics and tabulates every clock leaf at the tree stage, routed and signed (`sp-records` in `flow/grade_sp.mk`). Build output goes under `build/` (`build/grade_150`, `build/grade_lp`, `build/grade_sp`).

## Tools

- `signoff` (required; only its `SIGNOFF PASS` signs the design off)
- Yosys with `read_slang`
- OpenROAD and OpenSTA
- SBY with Yices
- Verilator
- Icarus Verilog
- KLayout and ImageMagick `convert` (pictures only)

The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Closed and open

Closed:

- releases 1.0, 1.1 and 1.2, with the specification, interface specification, integration notes, design reviews and skew schedule in `doc/`; each own check seen to fail once on a bad input (`runs/own_checks.rst`)
- release 1.3's groundwork: the variant `RELEASE=1.3` (`GRADE=lp`), its flow settings in `flow/grade_lp/settings.tcl`, the clock-gate patch `power/coef_gate.patch` with its proof `formal/coef_gate.sby` (k-induction, smtbmc with Yices, in CI), release 1.1's power split by class (`scripts/power_split.py`), the flow estimate `scripts/power_estimate.tcl` and its error against sign-off, the plan and its two reviews
- mutant 22 of release 1.3's RTL (`coef_store.v:145`, the set address loaded in every cycle) survives the testbench as mutant 21 does in release 1.1's, and `formal/mutant21.sby` proves it equivalent in both files (task `patched`, in CI)
- release 1.3, the power recovery: 18.83 mW of standard-cell power at SS against 19.0 mW (release 1.1: 20.76 mW), signed off with the release bars (`runs/power_1_3.rst`), with its skew schedule section in `doc/skew_schedule.rst` and its power and drop in `doc/integration.rst`
- the stage keys of release 1.1 (29 stages) and release 1.2 (23 stages) are unchanged by release 1.3's work (`make stage-keys` at da65cfd)
- release 1.1 laid out again with the two RTL mends (`BLOCK_CYCLES` counts to the done phase, the cfg slave takes an access only with its valids still 1), the cell bar kept in the tree and routing repairs, and every scheduled sink judged against plan; the chain input ECO traces the select logic it patches, holds the patch's own paths to +10 ps and buffers released loads over the slew limit; `SIGNOFF PASS amxeq_slice_eco: 30 passed` with the release bars (`runs/release_1_1_mended.rst`); the database holds no barred cell beyond the RTL's 34 clock gates; release 1.0's ECO swaps the thresholds of the buffers that drive one SRAM alone when it lies more than 9 ps ahead of plan, which brought the coefficient SRAM from 15.5 ps ahead of plan at SS to 4.2 ps behind it, with no net routed again
- the interface specification closes nine behaviours that a reader had to guess (`LOAD_COUNT` copied when served, chain words in idle, `BLOCK_CYCLES` outside the done phase, words after a core reset, `ABORT`, one access at a time, a cfg reset during an access, `dac_data` in reset, clocks in capture)

Open:

- releases 1.2 and 1.3 carry both RTL faults and were built with repairs that could choose barred cells; release 1.4 now builds on the mended RTL and scripts, so every one of its stage keys changed and its trials predate them
- release 1.4: the recorded and release runs, the comparison of the two at the GDS layers, the tree-stage clock check with its leaf table on a full build, and the metal-only trial on a database with the kept nets are still to come; the tree stage's latest changes (clock cells held out of timing repair, enable-check delays, late-group swaps one at a time) have run only in trial t3; the plan, its review (rows V1 to V5) and the trials are in `doc/spec.rst`, `doc/design_review.rst` and `runs/release_1_4.rst`
- release 1.4's ECO on build C's database reads setup +9.0 ps at SS (goal +10 ps) and hold +14.0 ps at FF (trial d5); the release ECO's port-capture step rounds its delay up past the room it measures (review row V5)
- release 1.4's spares are 2.18% of the placed cells against about 1.5%, since twice release 1.5's 69 gates must lie beside the tapped registers
- release 1.5's change needs 69 gates, not about 40, and every net it taps must be routed below M5 in release 1.4 for the frozen layers to hold; nine of the 32 DAC taps and `req_wdata[4]` ran on M5 in trial t1, and nothing in release 1.4's flow holds them down yet
- on global-route parasitics the tree stage reads the latest sink about 20 ps later than routed, so `scripts/check_clocks.tcl` on the tree stage's database can miss the 350 ps insertion limit while the routed database passes (trial t1: 374.0 ps against 350.3 ps routed)

- release 1.3's clock tree is closed by its ECO on the routed database (a delay ahead of the active coefficients' gate, SLVT twins on the latest unscheduled branches, far leaf buffers moved to their registers); the tree stage alone leaves that gated branch early and the unscheduled sinks 86 ps apart at SS (build C), since the placement settings move the tree's mean about 20 ps later
- release 1.3's ECO routes every signal wire again from the guides, since the incremental route stopped on DRT-1231; its hold repair left +12.1 ps at FF in the flow, and sign-off read +8.0 ps (recorded run) and +8.8 ps (release run) after the second full route, against the +10 ps aim; a trial with an 18 ps hold margin in the ECO read +13.9 ps (trial e4, not yet in the variant's settings)
- release 1.3's lanes 2 and 3 of the accumulator schedule end 10 to 12 ps short of their +30 ps at SS (limit 15 ps), as routed before the ECO; its IR drop at SS (2.01%) is 0.10 points above release 1.1's, not looked into
- the testbench clocks run at whole picoseconds (914 ps and 854 ps)
- the routing stage does not repeat exactly at 14 threads: release 1.3's two runs parted in the detailed router's first iteration; at 3 and 4 threads the routing stage repeated in every trial, and release 1.4 routes at 4 threads, which its own two runs have yet to confirm; release 1.1's clean build at 12 threads repeated its signed databases exactly (`runs/release_1_1_mended.rst`)
- the 30 ps skew between neighbouring slices is a proposal that waits for the lane owner
- hold at FF keeps +10.9 ps in release 1.1 (+11.4 ps at the grade), and flat timing in the lane reads 4 to 6 ps worse
- sign-off's equivalence check rests the FIR products on random cycles, not a proof
- the scan-shift simulation uses zero-delay models; the SS and FF SPEF are the same, since the platform has one set of extraction rules
