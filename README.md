# Balmhorn-RAE

Balmhorn-RAE is the satellite reacquisition engine of a dead-reckoning GNSS receiver. It searches a narrow window of code and Doppler cells around the predicted position of up to 16 GPS satellites and decides each cell with a sequential probability ratio test. It is built in sky130hd at 75 MHz as four hardened correlator partitions (`rae_corr`) around a top (`rae_top`) with six SRAMs.

![Balmhorn-RAE layout](runs/layout.png)

## Targets and results

The targets are those of the specification (doc/specification.rst) and the limits in `signoff/`. Cell counts are estimates.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Setup, `func`, 75 MHz, ss/tt/ff, 5% OCV, `rae_corr` | slack >= 0 | not yet run | sign-off, `rae_corr` | open |
| Hold, `func`, ss/tt/ff, `rae_corr` | slack >= 0 | not yet run | sign-off, `rae_corr` | open |
| Setup and hold, `shift`, 20 MHz, `rae_corr` | slack >= 0 | not yet run | sign-off, `rae_corr` | open |
| Setup, `func`, 75 MHz, ss/tt/ff, 5% OCV, `rae_top` | slack >= 0 | not yet run | sign-off, `rae_top` | open |
| Hold, `func`, ss/tt/ff, `rae_top` | slack >= 0 | not yet run | sign-off, `rae_top` | open |
| Setup and hold, `shift`, 20 MHz, `rae_top` | slack >= 0 | not yet run | sign-off, `rae_top` | open |
| Flat timing of both levels, extracted parasitics | slack >= 0 | not yet run | own script | open |
| Port budgets, `rae_top` | seed 5.3 ns, result 6.0 ns, register 6.7 ns, samples 24 ns | not yet run | sign-off, `rae_top` | open |
| Port budgets, `rae_corr` | 6.6 ns outside, 6.33 ns inside | not yet run | sign-off, `rae_corr` | open |
| Clock skew at port registers | sign-off bound | not yet run | sign-off, both levels | open |
| Static IR drop, `rae_corr` | 1% | not yet run | sign-off, `rae_corr` | open |
| Static IR drop, `rae_top` | 2% | not yet run | sign-off, `rae_top` | open |
| Idle power against full load | at most 15% | not yet run | own script | open |
| Decisions per epoch | at least 192 | not yet run | top testbench, workload | open |
| Reload, dump to new load | at most 60 cycles | not yet run | top testbench, workload | open |
| Cells, `rae_corr` | 16,000 (estimate) | not yet run | synthesis | open |
| Own cells, `rae_top` | 15,000 (estimate) | not yet run | synthesis | open |
| Partition utilization at floorplan, with scan cells | 52% | not yet run | own script | open |
| Channels between partitions | at most 30 um | not yet run | own script | open |
| Top outline | 1.3:1 | not yet run | own script | open |
| Scan chains, shift through every chain | at most 1,200 flip-flops | not yet run | own script | open |
| Control outputs known after reset, four-state | none unknown | not yet run | own script | open |
| DRC | no violation | not yet run | sign-off, both levels | open |
| LVS | clean | not yet run | sign-off, both levels | open |
| Antennas | no violation | not yet run | sign-off, both levels | open |
| Equivalence | proved | not yet run | sign-off, both levels | open |
| Testbench on RTL and netlists | every run passes | not yet run | sign-off, both levels | open |
| Coverage | 90% of lines and branches | not yet run | sign-off, both levels | open |
| Mutants | 26 of 30, and 14 of 20 in control logic | not yet run | sign-off, both levels | open |
| Engineering change | SIGNOFF PASS at both levels, same limits | not yet run | sign-off, change | open |

## Building

| Command | What it does |
|---|---|
| `make signoff` | Rebuilds every level from a clean checkout to GDS, the engineering change included, writes the hand-off views and runs the sign-off command and the project's own scripts. It takes hours |
| `make ci` | The test command, which `.ci/run` calls. It runs the design and testbench checks, the flow through global placement of the partition, the early sign-off of each level and the floorplan and scan rules, in about 20 minutes |
| `make model` | Runs the reference model, outside CI |

## Tools

- The installed `signoff` command, which judges each level. Only SIGNOFF PASS is signed off.
- OpenROAD-flow-scripts, Yosys, Verilator and Icarus Verilog
- Python 3 with NumPy
- The sky130 PDK, found through `PDK_ROOT`

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbenches of both levels |
| `model/` | Python reference model |
| `designs/` | Design description of each level for the sign-off command |
| `constraints/` | Timing constraints of each level, by mode |
| `flow/` | Flow settings and Tcl scripts of each level, by stage |
| `signoff/` | Sign-off configurations, limits and the pending list |
| `eco/` | The engineering change, as a patch and a script |
| `doc/` | Specification, interface specification, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Inputs written for the project (`cases/`) and taken from elsewhere (`fixtures/`) |
| `.ci/` | CI entry point, which runs `make ci` |

## Status

Balmhorn-RAE is not signed off. No level has been built or judged by the sign-off command yet, and every target above is open.
