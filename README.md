# Satara-PRACH

Satara-PRACH is the NTN uplink PRACH preamble detector and window tracker of
a LEO regenerative-payload baseband chip, built in IHP SG13G2 for 115 MHz. Four
correlation lanes (`prach_lane`, a hardened partition placed four times)
correlate the short preamble of one beam each with a memory-based radix-4
FFT engine. The top level (`prach_top`) places each occasion's 256-lag window
from the time base, orders the lanes' candidates, tracks every detected window
and sends 64-bit reports to the MAC scheduler. The design has 18 SRAM macros.

![prach_top routed with four lanes](runs/top_route.png)

## Targets and results

Figures come from the runs named, on the commit given. "Sign-off" figures are
from the installed `signoff` command on the routed layout, with extracted
parasitics, 5% OCV and 3% setup uncertainty at the slow and fast corners in
the modes `func`, `mbist` and `shift`. Placed figures use ideal clocks at the
slow corner.

| target | limit | measured | run, commit |
|---|---|---|---|
| lane placed worst setup slack | no worse than -0.435 ns | +0.118 ns, TNS 0 | `lane_place`, 3ae050c |
| top placed worst setup slack (lanes R0, MX, MY, R180) | no worse than -0.435 ns | +0.180 ns, TNS 0 | `top_place`, 3ae050c |
| lane sign-off setup and hold, every mode | 0 ns | +0.207 ns setup, +0.055 ns hold (fast) | `signoff` on `prach_lane`, 4cdf841 |
| lane static IR drop | 2.0% | 0.23% at 12.0 mW | `signoff` on `prach_lane`, 4cdf841 |
| lane DRC, LVS, antenna, routing | clean | clean | `signoff` on `prach_lane`, 4cdf841 |
| top sign-off setup and hold, every mode | 0 ns | -0.102 ns before the ECO stage (`rpt_ready` to `rpt_data`, 8 endpoints); after it +0.036 ns setup, +0.061 ns hold | `top_signoff` record |
| top DRC, LVS, IR drop (1.0%), routing | clean | clean | `signoff` on `prach_top`, 4cdf841 |
| global-route overflow | 0 | 0 (lane and top) | `lane_route`, `top_cts` records |
| lane cells (without buffers and ties) | 17,000 planned, 34,000 ceiling | 15,166 | `peaks_sizing`, sign-off size check |
| top cells of its own | 15,000 planned, 30,000 ceiling | 12,320 | `top_place`, 3ae050c |
| candidates per repetition (`PEAKS`) | 2 to 8 | 4 | `peaks_sizing` |
| worst segment of the sustained workload | 2,450 cycles | 2,329 | bench `workload`, 9feecfb |
| history overruns in the workload | 0 | 0 | bench `workload`, 9feecfb |
| MBIST of all 18 macros, RTL | 20,000 cycles | 8,006 | bench `mbist`, 9feecfb |
| MBIST of all 18 macros, netlist, one fault per macro | 20,000 cycles, own fail bit | 8,007, each fault on its own bit (placed netlists) | `scripts/netlist_mbist.sh` |
| segment bound at `PEAKS` 2 and 8 | 2,450 cycles | 2,329 at both | `scripts/peaks_range.sh`, 9feecfb |
| lane utilization | 52% | 51.2% after the tree | `lane_cts` record |
| scan chains, at most 1,200 flops | 4 per lane, 4 at the top | lane 471, top 1,053 and 84 (`reg_clk`) | `lane_place`, `top_place` |
| top aspect ratio | about 1.4:1 | 2,800.80 x 2,003.40 um, 1.40:1 | `top_floorplan` |
| coverage, lines and branches | 90% | lane 100% and 99.2%, top 99.9% and 99.0% | `signoff --only coverage` |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | lane 25 and 15, top 28 and 15 | `signoff --only mutants` |
| flat timing across both levels, routed netlists and SPEF | met in every mode | hold +0.046 ns, recovery and removal met; setup -0.544 ns in `func` and `mbist` at slow on the `rpt_ready` path | `flat_timing` record, 323eff1 |

## State

The lane is routed to GDS, and its sign-off run ends SIGNOFF OPEN: every
check passes except mutants, where five survivors change no output but are
not proved. The top is routed to GDS from the routed lane's views; its
sign-off run passes DRC, LVS, IR drop, routing and the gate-level bench, and
failed setup on the `rpt_ready` path by 0.102 ns, which the routed-database
ECO stage mends (+0.036 ns on the ECO layout, whose DRC, LVS and IR drop are
not yet rerun), and still fails slew and capacitance limits on a few long nets. Crossings and structure pass with the register port's
crossing entries and the ignored address bits listed after that run. Flat timing across both levels misses setup on the same path. The design is therefore not signed off, and RTL freeze is not
declared. Every open item stands in `signoff/pending` with its figure.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification: `interface.rst` (ports, registers, protocols), `processing.rst` (bit-exact arithmetic), `specification.rst` (architecture, floorplan, clocking, budgets), `verification.rst`, `integration.rst`, `design_review.rst` |
| `rtl/` | SystemVerilog: `prach_pkg.sv`, `common/` (SRAM, clock-gate and synchronizer wrappers), `lane/`, `top/` |
| `model/` | the bit-exact Python reference model and `gen_cases.py`, which writes `tests/cases/` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated bench cases, and unit benches of the engine, the lane and the top |
| `constraints/` | SDC of both levels, by mode (`SIGNOFF_MODE` = `func`, `mbist`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `Makefile.flow` |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | run records, the run table `runs.csv` and layout pictures |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which alone decides sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and Python 3 with
numpy and pytest. `.ci/run` installs pytest.

## Use

The test command is `make test`, which `.ci/run` calls. It runs the model's
tests, checks that the committed cases equal a fresh generation, runs
`signoff run --only lock,design,bench,mutants` on both levels, takes the lane
through global placement with the floorplan check, and runs
`signoff run --early` on both levels.

| target | result |
|---|---|
| `make lane-place`, `make top-place` | a level through placement in `build/lane` or `build/top` |
| `make lane-abstract` | the lane's LEF and its Liberty at each corner |
| `make ci-flow` | the lane through placement, then `scripts/check_floorplan.py` |
| `scripts/peaks_range.sh` | the bench at `PEAKS` 2 and 8 |

`build/` is a working folder and is not kept in the repository.
