# amxeq_slice

`amxeq_slice` is one slice of an AMUX-DAC recombination corrector in a coherent optical-transmitter DSP. It corrects four samples per cycle at 1.09375 GHz with a 2x2 MIMO FIR and trains its coefficients by block LMS, summing the gradients along a lane of 32 slices. It is built in ASAP7 at `TAPS` = 6 with 48,759 placed standard cells and 17 SRAM macros on a 149.04 x 268.38 um die.

![Layout of amxeq_slice](runs/layout.png)

## Targets and results

Measured on the ECO database of the second routed pass (`runs/eco.rst`), whose whole `signoff run` (run 4) gave `SIGNOFF PASS`, with every own check passing on the same database. That database was built stage by stage with the committed scripts. A `make signoff` from a clean checkout has not been run yet, so the design is not yet signed off by the project's rule.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, `func` at SS, TT, FF | at least 0 | +1.1, +120.7, +167.2 ps | signoff run 3 |
| Setup slack, `shift` at SS | at least 0 | +5,760 ps | signoff run 3 |
| Hold slack, `func` and `shift` at SS, TT, FF | at least 0 | +10.2, +12.4, +4.9 ps | signoff run 3 |
| Clock-pin slew at TT | at most 60 ps | met on all 4,692 pins | signoff run 3 |
| Window to DAC samples | at most 7 cycles | 6 | bench, workload |
| Gradient chain, in to out | at most 3 cycles | 2 | bench, workload |
| Throughput | 4 samples per cycle | 4.00 | bench, workload |
| Skew among unscheduled sinks | at most 80 ps | 66.1 ps SS, 75.7 ps FF | `scripts/check_clocks.tcl`, ECO database |
| Insertion delay of every sink | at most 350 ps | 323.2 ps SS, 235.3 ps FF | `scripts/check_clocks.tcl`, ECO database |
| Scheduled offset per sink | at most 100 ps | 48.6 ps | `scripts/check_clocks.tcl`, ECO database |
| As-routed offset against plan | within 15 ps | within 7.4 ps SS, 3.3 ps FF | `scripts/check_clocks.tcl`, ECO database |
| Hold buffers | at most 10% of standard-cell area | 5.39% | `scripts/check_cells.tcl`, ECO database |
| SLVT cells | at most 25% | 6.54% | `scripts/check_cells.tcl`, ECO database |
| Starting utilization | 54% | 54.01% | `scripts/check_cells.tcl`, ECO database |
| Signal layers | M1 to M7 | M7 top, `signoff` routing passes | signoff run 3 |
| Static IR drop per rail | 3% (18.9 mV at SS, 23.1 mV at FF) | 1.94% at SS (12.2 mV), 1.71% at FF (13.2 mV), estimates | signoff runs 3 and 4 at FF |
| DRC and LVS | no error class beyond a stock ASAP7 block | pass | signoff run 3 |
| Scan shift through 8 chains | every chain | pass | `scripts/scan_shift.sh`, ECO database |

Figures that rest on the SRAMs' typical-only timing views (every path through a macro, the SRAM offset, macro power and the IR drop) are estimates.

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

- specification, interface specification, integration notes, the design review table and the skew schedule (`doc/`)
- RTL at `TAPS` = 6 (chosen because even the largest accepted value places 48,798 cells, nearest the planned 50,000; `runs/synthesis_taps.rst`)
- testbench: 12 runs, 100% lines and branches, 29 of 30 and 20 of 20 mutants caught
- flow from synthesis to GDS, the ECO stage and the hand-off views under make, with the skew schedule applied after the tree
- `signoff run` on the ECO database: `SIGNOFF PASS` (run 4), and the IR drop at FF within its limit

Open:

- mutant 21 (`coef_store.v:145`) survives; the testbench cannot reach it while `cfg_clk` is `core_clk`/2 with aligned edges, which is an argument from the RTL, not a proof
- the setup margin of the chain input path is 1.1 ps at SS, and the flow's own timing reads that path about 12 ps better than `signoff`
- the locked `cells` of 100,000 is twice the planned 50,000, so `signoff` size allows three times the plan; the placed count is held near 50,000 by the choice of `TAPS`
- the figures of the signed-off database come from runs of the flow scripts stage by stage (`runs/second_route.rst`, `runs/eco.rst`); a `make signoff` from a clean checkout has not been run yet, and its floorplan differs from that database by one pin position (`chain_in_data[0]`, 0.24 um higher)
