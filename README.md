# amxeq_slice

`amxeq_slice` is one slice of an AMUX-DAC recombination corrector in a coherent optical-transmitter DSP. It corrects four samples per cycle at 1.09375 GHz with a 2x2 MIMO FIR and trains its coefficients by block LMS, summing the gradients along a lane of 32 slices. It is built in ASAP7 with about 50,000 standard cells and 17 SRAM macros.

![Layout of amxeq_slice](runs/layout.png)

## Targets and results

| Target | Limit | Measured | Run or commit |
|---|---|---|---|
| Setup slack at SS, `func` and `shift` | at least 0 | not yet measured | |
| Hold slack at SS and FF, `func` and `shift` | at least 0 | not yet measured | |
| Window to DAC samples | at most 7 cycles | not yet measured | |
| Gradient chain, in to out | at most 3 cycles | not yet measured | |
| Throughput | 4 samples per cycle | not yet measured | |
| Skew among unscheduled sinks | at most 80 ps | not yet measured | |
| Insertion delay of every sink | at most 350 ps | not yet measured | |
| Scheduled offset | at most 100 ps per sink | not yet measured | |
| As-routed offset against plan | within 15 ps | not yet measured | |
| Hold buffers | at most 10% of standard-cell area | not yet measured | |
| SLVT cells | at most 25% | not yet measured | |
| Starting utilization | 54% | not yet measured | |
| Signal layers | M1 to M7 | not yet measured | |
| Static IR drop per rail | 3% (18.9 mV at SS, 23.1 mV at FF) | not yet measured | |
| DRC and LVS | no error class beyond a stock ASAP7 block | not yet measured | |

Figures that rest on the SRAMs' typical-only timing views are estimates.

## Build and test

```
.ci/run
```

runs `signoff run signoff/amxeq_slice.toml --only lock,design,bench` and the flow through global placement. This is what CI runs.

```
make signoff
```

rebuilds the whole flow from a clean checkout to GDS and the hand-off views, then runs every signoff check. It takes hours. Build output goes under `build/`.

## Tools

- `signoff` (required)
- Yosys with `read_slang`
- OpenROAD and OpenSTA
- Verilator
- Icarus Verilog
- KLayout

The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Status

Closed:

- the interface specification, the specification and the integration notes (`doc/`)
- the review of the plan, with every finding fixed in the plan (`doc/design_review.rst`)
- the SRAM, clock-gate and synchronizer wrappers, with SRAM models that overwrite

Open:

- the flow past global placement is not built yet
- no target has been measured, and the design is not signed off
