# Satara-PRACH

Satara-PRACH is the NTN uplink PRACH preamble detector and window tracker of
a LEO regenerative-payload baseband chip, built in IHP SG13G2 for 115 MHz. Four
correlation lanes (`prach_lane`, a hardened partition placed four times)
correlate the short preamble of one beam each with a memory-based radix-4
FFT engine. The top level (`prach_top`) places each occasion's 256-lag window
from the time base, orders the lanes' candidates, tracks every detected window
and sends 64-bit reports to the MAC scheduler. The design has 18 SRAM macros
and keeps `PEAKS` = 2 candidates per lane and repetition.

![prach_top of release 1.0, with four lanes](runs/top_final.png)

## State

Release 1.0 is not signed off yet. The release run, one
`make signoff SIGNOFF_ARGS=--record` from a fresh clone of commit 669045d with
an empty `build/` (run record "Release 1.0"), built both levels to GDS in 78
minutes and ended SIGNOFF PASS for `prach_lane`. `prach_top` passed all 29 of
its checks but ended SIGNOFF FAIL, because `signoff/pending` still held a row
of an earlier run under which nothing failed any more. The project scripts
passed (flat timing with the lane budgets in all four placements, the lane
model comparison, scan shift, X after reset, the floorplan and pin order, the
collar distances and the netlist MBIST), except the layout targets, where the
lane's utilization came to 52.9% against its 52%. `signoff run --release`
passed on the lane. `make handoff` built every view from that run.

Both causes are removed in the commits after 669045d: the pending row is gone,
and the lane is 665.28 um tall, which gives 51.4% at the same cell area. A
second run of the same command on commit 7bafa18 had not finished when this
was written, so the figures below are those of the run at 669045d, on the
653.94 um lane. `signoff/pending` lists the utilization until a run shows it.

The RTL is frozen at commit 6e30301, which set `PEAKS` to 2 for the size that
the requirements give as placed (see the specification, Design freeze).

## Targets and results

Figures are from the release run unless another run is named. Sign-off
figures come from the installed `signoff` command on the routed layout, with
extracted parasitics, 5% OCV and 3% setup uncertainty at the slow and fast
corners in the modes `func`, `mbist` and `shift`.

| target | limit | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, and 29 with `--release` | release run |
| top sign-off | SIGNOFF PASS | 29 checks pass; SIGNOFF FAIL on a stale pending row alone (see Release 1.0) | release run |
| setup and hold slack, every mode and corner | 0 ns | lane +0.702 and +0.078 ns, top +0.697 and +0.066 ns | release run |
| slew, capacitance, fanout | kit limits, lane transition 1 ns | within at both levels | release run |
| DRC, LVS, antenna, routing | clean | clean at both levels | release run |
| static IR drop | 2.0% lane, 1.0% top | 0.148% lane, 0.184% top | release run |
| power, sustained workload at typical |  | lane 13.98 mW, top with four lanes 73.49 mW | release run |
| flat timing across both levels, every mode, slow and fast | met | setup +0.432 ns, hold +0.049 ns, recovery +1.037 ns, removal +0.072 ns | release run |
| lane budgets in all four placements | each side within its half period, hold sides at least 0 ns | worst slack +0.080 ns, setup side at most 2.904 of 4.35 ns, hold side at least +0.071 ns | release run, `doc/placement_budgets.rst` |
| lane timing model against the layout | at most 5 ps optimistic | 0.001 ns setup, 0.000 ns hold | release run |
| cells as placed (`placed_cells`) | about 83,000; lane 17,000, top 15,000 | 86,096; lane 18,181, top 13,372 | release run, `peaks_sizing` |
| candidates per repetition (`PEAKS`) | 2 to 8 | 2 | `peaks_sizing` |
| worst segment of the sustained workload | 2,450 cycles | 2,329 (top bench), 2,331 (lane bench) | release run |
| history overruns in the workload | 0 | 0 | release run |
| segment bound at `PEAKS` 2 and 8 | 2,450 cycles | 2,329 at both | `scripts/peaks_range.sh`, 6e30301 |
| MBIST of all 18 macros, RTL and final netlists | 20,000 cycles | 8,006 (RTL), 8,007 (netlists), each stuck bit on its own fail bit | release run |
| lane utilization (cells over the core less the macros) | 52% | 52.9% on the 653.94 um outline; 665.28 um since (see State) | release run |
| outlines | top about 1.4:1 | lane 1,360.32 x 653.94 um (889,568 um2), die 2,800.80 x 2,003.40 um (5,611,123 um2), 1.398:1 | release run |
| plain channels | at most 40 um | 39.84 um between lanes, 37.80 um to the spine | release run |
| clock skew at slow |  | lane 0.438 ns, top 0.439 ns, both levels flat 1.108 ns | release run |
| scan chains, shifted through on the final netlists | 4 per level, at most 1,200 flops | lane 461, top 767 and 84 (`reg_clk`) | release run |
| no control output unknown after reset | none | none | release run |
| coverage, lines and branches | 90% | lane 99.7% and 98.7%, top 99.9% and 99.0% | release run |
| mutants caught by each level's own bench | 85% and 70% | lane 26 of 30 and 20 of 20, top 27 of 30 and 14 of 20 | release run |
| BIST collar registers beside their macros |  | median 38 to 57 um to the macro pins | release run, `scripts/collar_distance.tcl` |
| hand-off views | every view from make | 20 views, `make handoff` | release run |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification: `interface.rst` (ports, registers, protocols), `processing.rst` (bit-exact arithmetic), `specification.rst` (architecture, floorplan, clocking, budgets), `verification.rst`, `integration.rst` (hand-off views, budgets, MBIST), `pin_order.rst`, `placement_budgets.rst`, `design_review.rst` |
| `rtl/` | SystemVerilog: `prach_pkg.sv`, `common/` (SRAM, clock-gate and synchronizer wrappers, BIST collar), `lane/`, `top/` |
| `model/` | the bit-exact Python reference model and `gen_cases.py`, which writes `tests/cases/` |
| `tb/` | the self-checking top-level testbench and the lane bench |
| `tests/` | generated bench cases, and unit benches of the engine, the lane and the top |
| `constraints/` | SDC of both levels, by mode (`SIGNOFF_MODE` = `func`, `mbist`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the hand-off scripts and `Makefile.flow` |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | run records, the run table `runs.csv`, the recorded sign-off figures `signoff.csv` and layout pictures |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which alone decides sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and
Python 3 with numpy and pytest. `.ci/run` installs pytest.

## Use

The test command is `make test`, which `.ci/run` calls. It runs the model's
tests, checks that the committed cases equal a fresh generation, runs
`signoff run --only lock,design,bench,mutants,coverage` on both levels, takes
the lane through global placement with the floorplan check, runs
`signoff run --early` on both levels, and runs the held-register and X
checks.

| target | result |
|---|---|
| `make signoff` | both levels from the RTL to GDS, `signoff` on each into `build/signoff/prach_lane` and `build/signoff/prach_top`, then the project's scripts; about two hours. `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make handoff` | every view for chip integration in `build/handoff` (Integration notes, section Hand-off views) |
| `make lane-place`, `make top-place` | a level through placement in `build/lane` or `build/top` |
| `make lane-abstract` | the lane's LEF and its Liberty at each corner, with the sign-off derates |
| `make ci-flow` | the lane through placement, then `scripts/check_floorplan.py` |
| `scripts/peaks_range.sh` | the bench at `PEAKS` 2 and 8 |

`build/` is a working folder and is not kept in the repository.
