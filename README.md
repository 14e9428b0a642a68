# amxeq_slice

`amxeq_slice` is one slice of an AMUX-DAC recombination corrector in a coherent optical-transmitter DSP. It corrects four samples per cycle at 1.09375 GHz with a 2x2 MIMO FIR and trains its coefficients by block LMS, summing the gradients along a lane of 32 slices. It is built in ASAP7 at `TAPS` = 6 with 47,528 placed standard cells (release 1.1) and 17 SRAM macros on a 149.04 x 268.38 um die, with a scheduled clock skew on its SRAM and accumulator paths, in two modes (`func`, scan `shift`) at SS, TT and FF. Release 1.2 is the same slice at 1.171875 GHz for a 150 GS/s lane (49,716 placed cells, same die and pins).

![Floorplan of amxeq_slice: units, SRAM macros and pins](runs/floorplan.png)

The routed layout is in `runs/layout.png`, from the release 1.1 run. The release 1.0 and 1.1 runs drew the same floorplan file as clean build 4. The 150 GS/s grade's layout, from its release run, is in `runs/grade_150_layout.png`.

## Status

**Release 1.1 is signed off.** One `make signoff` on a clean clone with an empty build folder and 8 threads rebuilt release 1.0, applied the chain input ECO to its routed database and gave `SIGNOFF PASS amxeq_slice_eco: 28 passed` on the ECO configuration, with every own script passing (`runs/release_1_1.rst`). Release 1.0 was signed off before it with `SIGNOFF_FLAGS=--release` (`runs/release_1_0.rst`). A second run with the release bars (`SIGNOFF_FLAGS=--release`) at commit 563b7a8 passed too, 29 checks with the record check, and after the groundwork for the 150 GS/s grade a third, from an empty build folder at commit 6fbf02c, passed the release bars with the same figures (see Release). The groundwork changed nothing in release 1.1's layout or figures.

**Release 1.2, the 150 GS/s grade, is signed off.** `make signoff GRADE=150 NUM_THREADS=8 SIGNOFF_FLAGS=--release` on a clean clone of commit c924935 with an empty build folder ended `SIGNOFF PASS amxeq_slice_150: 29 passed` (lock, and record 19 of 19 against the recorded run), with every own script passing, in 1 h 47 min. `func` setup at SS is +12.2 ps, hold at FF +11.4 ps. Release 1.1's 29 stage keys are unchanged (`make stage-keys`).

## Targets and results

The release 1.1 column is from the release 1.1 run (`runs/release_1_1.rst`), on the ECO database; release 1.0's figures are in its own record. The grade 150 column is the 150 GS/s grade, release 1.2, from its release run, commit c924935 (`runs/grade_150.rst`), judged at its own limits where they differ: `core_clk` 853.333 ps, port budgets at 14/15 of the release ones (chain budgets 298.7 ps), scaled macro power; every other limit is release 1.1's. Figures that pass through an SRAM rest on the macros' typical-only timing views and are estimates, as are the power and IR drop figures.

| Target | Limit | Release 1.1 | Grade 150 (release 1.2) | Run |
|---|---|---|---|---|
| Setup slack, `func` at SS, TT, FF | at least 0 (+10 ps aimed at SS) | +18.8, +120.7, +168.8 ps, TNS 0 | +12.2, +102.5, +141.5 ps, TNS 0 | signoff |
| Setup slack, `shift` at SS, TT, FF | at least 0 | +5,776, +6,042, +6,195 ps | +5,796, +6,039, +6,178 ps | signoff |
| Hold slack, `func` and `shift` at SS, TT, FF | at least 0 (+5 ps aimed) | +26.5, +18.5, +10.0 ps, TNS 0 | +17.2, +15.3, +11.4 ps, TNS 0 | signoff |
| Clock-pin slew at TT | at most 60 ps | 37.3 ps | 51.8 ps | signoff |
| Window to DAC samples | at most 7 cycles | 6 | 6 | bench, workload |
| Gradient chain, in to out | at most 3 cycles | 2 | 2 | bench, workload |
| Throughput | 4 samples per cycle | 4.00 | 4.00 | bench, workload |
| Skew among unscheduled sinks | at most 80 ps | 51.7 ps SS, 53.4 ps FF | 61.3 ps SS, 37.5 ps FF | `scripts/check_clocks.tcl` |
| Insertion delay of every sink | at most 350 ps | 321.4 ps SS, 219.2 ps FF | 319.9 ps SS, 208.2 ps FF | `scripts/check_clocks.tcl` |
| Scheduled offset per sink | at most 100 ps | 49.8 ps | 61.6 ps | `scripts/check_clocks.tcl` |
| As-routed offset against plan | within 15 ps | within 5.7 ps SS, 4.5 ps FF | within 7.4 ps SS, 5.1 ps FF | `scripts/check_clocks.tcl` |
| Hold buffers | at most 10% of standard-cell area | 3.95% | 3.82% | `scripts/check_cells.tcl` |
| SLVT cells | at most 25% | 5.23% | 10.39% | `scripts/check_cells.tcl` |
| Starting utilization | 54% | 54.01% | 54.28% | `scripts/check_cells.tcl`, floorplan check |
| Placed cells | at most 100,000 (the specification's ceiling, twice the estimate of 50,000) | 47,528 | 49,716 | signoff size |
| Die area | at most 40,000 um2 | 39,999 um2 | 39,999 um2 (release 1.1's die) | signoff goals |
| Signal layers | M1 to M7 | M7 top | M7 top | signoff routing |
| Static IR drop per rail | 3% | 1.91% at SS (12.0 mV), 1.59% at FF (12.3 mV) | 2.05% at SS (12.9 mV), 1.61% at FF (12.4 mV) | signoff, SS in the whole run, FF in a run of its own |
| DRC and LVS | no error class beyond a stock ASAP7 block | 0 violations, 0 router markers, LVS clean | 0 violations, 0 router markers, LVS clean | signoff |
| Scan shift through 8 chains | every chain | 128 bits through each, 0 wrong | 128 bits through each, 0 wrong | `scripts/scan_shift.sh` |
| No unknown control output after reset | none | pass | pass | `scripts/fourstate.sh` |
| Hand-off views against the layout | LEF pins, Liberty arcs within 1% or 0.5 ps | 420 pins, every arc within 0.01 ps | 420 pins, every arc within 0.01 ps | `scripts/check_views.tcl` |
| Chain input needs its data before the mean edge at SS | at most 320 ps (the upstream output budget) | 259.5 ps (518.3 ps in release 1.0) | 238.8 ps (limit 298.7 ps) | `scripts/lane_compose.tcl` with `LANE_SPLIT=1` |
| Chain output valid after the mean arrival at SS | at most 320 ps | 201.8 ps | 167.4 ps (limit 298.7 ps) | `scripts/lane_compose.tcl` with `LANE_SPLIT=1` |
| Changes against the release 1.0 database | ports, pins, pin order, outline, clock tree and placement kept | 136 cells added, 0 removed, resized or moved, 224 nets rerouted | not applicable: the grade is built from synthesis on; pins 420 of 420 against release 1.1's table | signoff frozen |

The flow's own final timing (`make final-timing`, one session for each mode and corner) reads the same worst setup and hold as `signoff` to within 0.1 ps in all 12 cases in the release 1.0 and 1.1 runs (0.04 ps in clean build 4, `runs/flow_timing.rst`). `make worst-paths RUN=...` writes the three worst paths of each mode, corner and check to `runs/worst_paths.txt`, which now holds those of the release 1.1 run.

The skew schedule, with each offset's path, reason, planned and as-routed values, is in `doc/skew_schedule.rst`; the hand-off to the lane, with the lane composition, is in `doc/integration.rst`.

## Build and test

```
.ci/run
```

is the test command, and what CI runs (`make ci`, 20 min 24 s on 8 threads on a clean clone of c4b7947 with an empty HOME, 7 passed): the generated vectors against their generator, the four-state reset simulation, the SBY proofs (mutant 21 equivalent under the clock relation; the patched `grad_chain` equivalent to the released one, and its one-cycle-reset variant failing as it must), `make eco-rtl` and `signoff run signoff/amxeq_slice_eco.toml --only lock,design,bench,mutants,coverage` on the patched RTL, the 150 GS/s grade (`make ci-grade`: every openroad session of the grade at its clock, checked by `scripts/grade_sessions.tcl`; `signoff run signoff/amxeq_slice_150.toml --only lock,design,bench,mutants,coverage`, the same RTL and testbench at 853.3 ps, where the loopback-limit checks are on; the grade's flow through global placement with the flow checks and release 1.1's pins; and `--early` on that placement), the flow through global placement with its own checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan and scan check and release 1.1's pins (`scripts/compare_pins.py` on the placement's LEF), then `signoff run signoff/amxeq_slice.toml --early` on the placed database. The last line counts the steps that passed and failed.

```
make signoff
```

rebuilds release 1.0 from a clean checkout to GDS, including its timing ECO on the routed database, then applies the chain input ECO of release 1.1 (`eco/`: the RTL patch, synthesized in a copy for the equivalence check, and `eco/chain_input.tcl` on the routed database), and writes the hand-off views (GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF at both corners, SDC by mode, collected in `build/handoff` with the skew schedule). It then runs the flow's final timing, the whole `signoff run signoff/amxeq_slice_eco.toml` (recording its figures in `runs/signoff.csv`), a second power and IR run at FF, the own checks (`scripts/check_clocks.tcl`, `scripts/check_cells.tcl`, `scripts/scan_shift.sh`, `scripts/check_floorplan.tcl`, `scripts/compare_pins.py`, `scripts/fourstate.sh`), the skew report, the view checks and the lane composition (`scripts/check_views.tcl`, `scripts/lane_compose.tcl`), and writes the pictures and the port-register table. The release 1.1 run took 2 h 37 min on 8 threads. `make signoff SIGNOFF_FLAGS=--release` applies the release bars against the recorded figures, and `RELEASE=1.0` signs off the release 1.0 database with `signoff/amxeq_slice.toml` instead. Build output goes under `build/`.

## Tools

- `signoff` (required; only its `SIGNOFF PASS` signs the design off)
- Yosys with `read_slang`
- OpenROAD and OpenSTA
- SBY with Yices
- Verilator
- Icarus Verilog
- KLayout and ImageMagick `convert` (pictures only)

The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Release

Release 1.0 is commit b20f1cc. Its run, `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release` on a clean clone with an empty build folder, took 1 h 54 min and ended `SIGNOFF PASS amxeq_slice: 28 passed`, with every own script passing. `make signoff RELEASE=1.0` signs off the release 1.0 database with `signoff/amxeq_slice.toml` at any later commit, since the release 1.0 RTL and flow scripts stay as they are.

Every stage up to the clock tree came out byte for byte as in clean build 4. The multi-threaded detailed router does not repeat exactly, so the routed wires, setup (+0.7 ps at SS) and the views' arcs (up to 0.08 ps) moved slightly, inside the record's bars (`runs/release_1_0.rst`).

Release 1.1 is the chain input ECO on the release 1.0 database, built by commit 02372e8. Its run, `make signoff NUM_THREADS=8` on a clean clone with an empty build folder (taken at be4c725 and brought to 02372e8 before the ECO stage ran; the commits between changed only `eco/chain_input.tcl` and documents), took 2 h 37 min and ended `SIGNOFF PASS amxeq_slice_eco: 28 passed` with every own script passing, and recorded its figures. The chain input now needs its data 259.5 ps before the mean edge at SS, against 518.3 ps in release 1.0 and the 320 ps budget. The ports see the same values in every cycle as in release 1.0, given resets of at least two cycles (`formal/chain_eco.sby`, k-induction). `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release` then ran in the same clone at commit 563b7a8, which holds the recorded figures. Every stage kept its input hashes, so it reran the final timing, sign-off and own scripts (34 min), and ended `SIGNOFF PASS amxeq_slice_eco: 29 passed` (record 19 of 19), with every own script passing and the same twelve slacks.

The groundwork for the 150 GS/s grade moved the clock periods and port budgets of the release constraints, the synthesis target and the lane composition into variables with release 1.1's values as defaults. Release 1.1 was then built again, `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release` on a clean clone of commit 6fbf02c with an empty build folder (2 h 14 min). It ended `SIGNOFF PASS amxeq_slice_eco: 29 passed` (record 19 of 19) with every own script passing, and its twelve slacks agree with the recorded run to 2 fs (`runs/release_1_1_rebuild.rst`). Every stage output up to the router is byte for byte the recorded run's. The stage keys of synthesis and of every stage that reads the constraints changed (23 of 29), because a key hashes the content of the edited scripts; `make stage-keys` lists them.

## 150 GS/s grade

The 150 GS/s grade, release 1.2, is the slice for a 150 GS/s lane: `core_clk` 853.333 ps (1.171875 GHz), `cfg_clk` at half of it, `mon_clk` 6.4 ns, scan shift 100 MHz, port budgets at 14/15 of the release ones, in release 1.1's slot (outline, pins, pin places and order) and with release 1.1's function at every port, cycle for cycle. Its limits are `signoff/amxeq_slice_150.limits.toml` and its configuration `signoff/amxeq_slice_150.toml`, which records its own rows in `runs/signoff.csv`.

```
make signoff GRADE=150
```

builds the grade in `build/grade_150` from synthesis on, at the grade's clock from the first stage: release 1.1's RTL (the release RTL with `eco/grad_chain.patch`, laid out by `make eco-rtl`), synthesized at 853.3 ps (the same netlist as at 914.3 ps, cell for cell), then the release scripts, each run through `flow/grade_bin/openroad`, which sets the grade's clocks and budgets (`constraints/grade_150/budgets.tcl`) ahead of the script and runs the grade's own step after it (`flow/grade_150`): a second setup repair at placement with `scan_en` held at 0, and an ECO step that builds a copy of the active coefficients' clock-gate enable beside the gate. Sign-off, the FF drop run, the own scripts, the hand-off views and the lane composition at 853.3 ps follow as for release 1.1. `make stage-keys` shows that the grade changed no input of release 1.1's 29 stages.

The timing plan (class table of the first placement, causes and fixes) is in `doc/spec.rst`, section "Timing plan of the grade"; its review and the closure findings are in `doc/design_review.rst`; every trial and run is in `runs/grade_150.rst` and the runs table. The grade's worst paths are in `runs/worst_paths_grade_150.txt` and its layout in `runs/grade_150_layout.png`.

Release 1.2 is the 150 GS/s grade, built by commit dbe06ee and recorded at c924935. Its recorded run, `make GRADE=150 NUM_THREADS=8 signoff` on a clean clone with an empty build folder (1 h 57 min), ended `SIGNOFF PASS amxeq_slice_150: 27 passed` (lock not applicable in that clone) with every own script passing, and wrote its 17 figures. Its release run, `make signoff GRADE=150 NUM_THREADS=8 SIGNOFF_FLAGS=--release` on a clean clone of c924935 with an empty build folder (1 h 47 min), ended `SIGNOFF PASS amxeq_slice_150: 29 passed` with the lock and record checks (19 of 19), every own script passing and the same figures; every stage output up to the routed database before the ECO is byte for byte the recorded run's (`runs/grade_150.rst`). The grade keeps release 1.1's outline, pins and function at every port; its LEF matches release 1.1's pin table in 420 of 420 pins.

## Closed and open

RTL freeze: the RTL in `rtl/` is frozen from commit c127de1 on, and closure changed no RTL. Release 1.1 changes `grad_chain` only through `eco/grad_chain.patch`, applied to a copy.

Closed:

- specification, interface specification, integration notes, the design review tables (the closure findings and the chain input ECO included, the 150 GS/s grade's two reviews and its closure findings) and the skew schedule (`doc/`)
- RTL at `TAPS` = 6; testbench of 12 runs, 100% lines and branches, 29 of 30 and 20 of 20 mutants caught; the surviving mutant 21 (`coef_store.v:145`) is proved equivalent by `formal/mutant21.sby` (k-induction) while `cfg_clk` is `core_clk`/2 on aligned edges and resets last at least 4 core cycles
- the closure findings (`runs/closure.rst`): chain and window inputs, flow timing against sign-off, registers on trunk nets, skew at FF, setup repair on false scan-enable paths, chain pins facing each other, hold margin
- each own check seen to fail once on a bad input (`runs/own_checks.rst`); the split chain budget of `scripts/lane_compose.tcl` (`LANE_SPLIT=1`) fails on the release 1.0 views (518.3 ps against 320)
- the chain input (`runs/release_1_1.rst`): 259.5 ps against the 320 ps budget, lane chain setup +420.6 ps
- release 1.1 rebuilt from an empty build folder with the release bars after the grade's groundwork (`runs/release_1_1_rebuild.rst`)
- the grade review's findings G1 to G4 (`doc/design_review.rst`): testbench at both periods, periods and budgets as variables, release 1.1's pin table and comparison, the loopback limit in the specification and integration notes
- release 1.2, the 150 GS/s grade (`runs/grade_150.rst`): signed off with the release bars at 853.333 ps, `func` setup at SS +12.2 ps, hold at FF +11.4 ps, skew 61.3 ps at SS, hold buffers 3.82%, SLVT 10.39%, IR drop 2.05% at SS and 1.61% at FF, pins 420 of 420, lane composition at the grade's budgets (chain input 238.8 ps, chain output 167.4 ps, limit 298.7 ps each)
- the grade's plan review P1 to P5, review findings G5 to G8 and closure findings C1 and C2 (`doc/design_review.rst`), each with its run or test; G5 and G6 needed no retiming, new offset or RTL change, since no FIR adder, SRAM or accumulator path was under +10 ps after the grade's placement repair
- mutants, coverage and gate-level simulation also run at 853.3 ps, where the testbench's loopback-limit checks are on (in CI through `make ci-grade`, and in the grade's sign-off: 29 of 30 and 20 of 20 mutants caught, survivor 21 as at 914.3 ps, 100% lines and branches); which mutants those checks alone catch is not separated
- release 1.1's stage keys after the grade: 29 stages, 0 keys changed (`make stage-keys` on a rebuild of 6fbf02c with the sources of dbe06ee)

Open:

- the stage keys of 23 of release 1.1's 29 stages changed with the grade's groundwork against the first release 1.1 build, since the key hashes the edited scripts; the outputs up to the router are unchanged and the release bars pass (`runs/release_1_1_rebuild.rst`); the grade's own work changed none against the rebuild
- the testbench clocks run at whole picoseconds (914 ps and 854 ps), so the largest loopback stream checked at the grade (8,472 words) is sized for 854 ps, a few words more than fit at 853.333 ps
- the routing stage does not repeat exactly at a fixed thread count (the detailed router), so rebuilt databases differ from the recorded ones by fractions of a picosecond
- the 30 ps skew between neighbouring slices is our proposal and waits for the lane owner
- hold at FF keeps +10.0 ps in the block (+11.4 ps at the grade), and flat timing in the lane reads 4 to 6 ps worse
- at the grade the slice's own drop leaves the lane grid 0.95% of the supply at SS (1.09% beside release 1.1), an estimate on the assumed macro power
- the grade's setup margin at SS is +12.2 ps on the `win_valid` paths into the active and working coefficients, 2.2 ps over the +10 ps aim; the port's 382.7 ps budget counts from the mean clock arrival
- sign-off's equivalence check of the grade's routed netlist rests 994 of its 15,988 compare points (the FIR products) on 20,000 random cycles, not a proof
- the grade's ECO database differs in its bytes between the recorded and the release run (the ECO's detailed routing), with the same figures
- the scan-shift simulation uses zero-delay models; shift-path skew is left to STA
- the SS and FF SPEF are the same, since the platform has one set of extraction rules
