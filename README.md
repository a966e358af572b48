# Satara-PRACH

Satara-PRACH is the NTN uplink PRACH preamble detector and window tracker of
a LEO regenerative-payload baseband chip, built in IHP SG13G2 for 115 MHz. Four
correlation lanes (`prach_lane`, a hardened partition placed four times)
correlate the short preamble of one beam each with a memory-based radix-4
FFT engine. The top level (`prach_top`) places each occasion's 256-lag window
from the time base, orders the lanes' candidates, tracks every detected window
and sends 64-bit reports to the MAC scheduler. The design has 18 SRAM macros.

![prach_top placed with four lane abstracts](runs/top_place.png)

## Targets and results

Figures come from the runs named, on the commit that added them. Placed
timing uses ideal clocks at the slow corner with scan flops, clock gates, 5%
OCV and 3% setup uncertainty; figures that cross the lane boundary rest on the
placed lane's abstract and are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| lane placed worst setup slack | no worse than -0.435 ns | +0.118 ns, TNS 0 | `lane_place`, 3ae050c |
| top placed worst setup slack (lanes R0, MX, MY, R180) | no worse than -0.435 ns | +0.180 ns, TNS 0 | `top_place`, 3ae050c |
| global-route overflow at placement | 0 | 0 (lane and top) | `lane_place`, `top_place` |
| lane cells (without buffers and ties) | 17,000 planned, 34,000 ceiling | 15,172 | `peaks_sizing`, 6ac1862 |
| top cells of its own | 15,000 planned, 30,000 ceiling | 12,320 | `top_place`, 3ae050c |
| candidates per repetition (`PEAKS`) | 2 to 8 | 4 | `peaks_sizing` |
| worst segment of the sustained workload | 2,450 cycles | 2,329 | bench `workload`, 9feecfb |
| history overruns in the workload | 0 | 0 | bench `workload`, 9feecfb |
| MBIST of all 18 macros | 20,000 cycles | 8,006 | bench `mbist`, 9feecfb |
| segment bound at `PEAKS` 2 and 8 | 2,450 cycles | 2,329 at both | `scripts/peaks_range.sh`, 9feecfb |
| lane utilization | 52% | 49.0% placed | `lane_place` |
| scan chains, at most 1,200 flops | 4 per lane, 4 at the top | lane 471, top 1,053 and 84 (`reg_clk`) | `lane_place`, `top_place` |
| top aspect ratio | about 1.4:1 | 2,800.80 x 2,003.40 um, 1.40:1 | `top_floorplan` |
| static IR drop | 2.0% lane, 1.0% top | not yet measured | |
| flat timing across both levels | met in every mode | not yet run | |

## State

Both levels are placed at full size with their placed timing within 5% of
the period. Clock trees, routing, GDS and the full sign-off runs are the next
work, so the design is not signed off. The open items are listed in
`signoff/pending`, with their figures.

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
