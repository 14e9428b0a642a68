# amxeq_slice

`amxeq_slice` is one slice of an AMUX-DAC recombination corrector in a coherent optical-transmitter DSP. It corrects four samples per cycle at 1.09375 GHz with a 2x2 MIMO FIR and trains its coefficients by block LMS, summing the gradients along a lane of 32 slices. It is built in ASAP7 at `TAPS` = 6 with 48,759 placed standard cells and 17 SRAM macros on a 149.04 x 268.38 um die.

![Layout of amxeq_slice](runs/layout.png)

## Targets and results

Measured on the second routed pass of the flow at commit c127de1 (`runs/second_route.rst`). The design is **not signed off**: the last `signoff run` gave `SIGNOFF FAIL` on the two items in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, `func` at SS | at least 0 | -2.5 ps, one endpoint (open) | signoff run 2 |
| Setup slack, `shift` at SS | at least 0 | +5,760 ps | signoff run 2 |
| Hold slack, `func` and `shift` at SS and FF | at least 0 | +7.7 ps at SS, +3.7 ps at FF | signoff run 2 |
| Clock-pin slew at TT | at most 60 ps | 131.8 ps at 1 of 4,692 pins (open) | signoff run 2 |
| Window to DAC samples | at most 7 cycles | 6 | bench, workload |
| Gradient chain, in to out | at most 3 cycles | 2 | bench, workload |
| Throughput | 4 samples per cycle | 4.00 | bench, workload |
| Skew among unscheduled sinks | at most 80 ps | 66.1 ps SS, 75.7 ps FF | `scripts/check_clocks.tcl`, run 2 |
| Insertion delay of every sink | at most 350 ps | 323.2 ps SS, 235.3 ps FF | `scripts/check_clocks.tcl`, run 2 |
| Scheduled offset per sink | at most 100 ps | 49.5 ps | `scripts/check_clocks.tcl`, run 2 |
| As-routed offset against plan | within 15 ps | within 6.5 ps SS, 4.3 ps FF | `scripts/check_clocks.tcl`, run 2 |
| Hold buffers | at most 10% of standard-cell area | 5.35% | `scripts/check_cells.tcl`, run 2 |
| SLVT cells | at most 25% | 6.54% | `scripts/check_cells.tcl`, run 2 |
| Starting utilization | 54% | 54.01% | `scripts/check_cells.tcl`, run 2 |
| Signal layers | M1 to M7 | M7 top, `signoff` routing passes | signoff run 2 |
| Static IR drop per rail | 3% (18.9 mV at SS, 23.1 mV at FF) | 1.95% at SS (estimate) | signoff run 2 |
| DRC and LVS | no error class beyond a stock ASAP7 block | pass | signoff run 2 |
| Scan shift through 8 chains | every chain | pass | `scripts/scan_shift.sh`, run 2 |

Figures that rest on the SRAMs' typical-only timing views (every path through a macro, the SRAM offset, macro power and the IR drop) are estimates. The IR drop at FF was started on the same database but had not finished when this was written.

The skew schedule, with each offset's path, reason and planned and as-routed values, is in `doc/skew_schedule.rst`.

## Build and test

```
.ci/run
```

is the test command, and what CI runs (`make ci`, about 15 minutes on 8 threads): the generated vectors against their generator, the four-state reset simulation, `signoff run signoff/amxeq_slice.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its own checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) and the floorplan and scan check, then `signoff run --early` on the placed database. The last line counts the steps that passed and failed.

```
make signoff
```

rebuilds the whole flow from a clean checkout to GDS and the hand-off views (netlist, SPEF, abstract LEF, Liberty at SS and FF, SDC by mode), then runs the whole `signoff run`, a second power and IR run at FF, and the own checks (`scripts/check_clocks.tcl`, `scripts/check_cells.tcl`, `scripts/scan_shift.sh`). It takes about two hours. Build output goes under `build/`.

## Tools

- `signoff` (required)
- Yosys with `read_slang`
- OpenROAD and OpenSTA
- Verilator
- Icarus Verilog
- KLayout

The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Status

RTL freeze: the RTL is frozen from commit c127de1 on. An RTL change from here needs a reason from a report, a review or a failing test.

Closed:

- specification, interface specification, integration notes and the design review table (`doc/`)
- RTL at `TAPS` = 6 (chosen because even the largest accepted value places 48,759 cells, nearest the planned 50,000; `runs/synthesis_taps.rst`)
- testbench: 12 runs, 100% lines and branches, 29 of 30 and 20 of 20 mutants caught
- flow from synthesis to GDS and hand-off views under make, with the skew schedule applied after the tree
- `signoff` on the second routed pass: every check but the two open items below

Open:

- setup at SS, -2.5 ps on `chain_in_valid` into the chain's gradient select, and the slew of one clock pin at TT; both are in `signoff/pending` and are next for a scripted ECO on the routed database
- the IR drop at FF has no recorded result yet
- mutant 21 (`coef_store.v:145`) survives; the testbench cannot reach it while `cfg_clk` is `core_clk`/2 with aligned edges, which is an argument from the RTL, not a proof
- the locked `cells` of 100,000 is twice the planned 50,000, so `signoff` size allows three times the plan; our own figures hold the count near 50,000
