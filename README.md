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

Release 1.0 is not signed off. Its release run, one
`make signoff SIGNOFF_ARGS=--record` from a fresh clone of commit 7bafa18 with
an empty `build/` (run record "Release 1.0", 75 minutes), built both levels to
GDS and ended SIGNOFF PASS for `prach_lane`. `prach_top` passed 29 checks and
failed `gatesim`: its final netlist fails 9 of 10 bench runs when started from
the random state `seed2`, with wrong results in `u_lane3`, while the other
start states pass. The run at 669045d before it, on a 653.94 um lane, had
passed `gatesim`. The cause was not found, and the item stands in
`signoff/pending`. Every project script passed: flat timing with the lane
budgets in all four placements, the lane model comparison, scan shift, X after
reset, the layout targets (lane utilization 51.5%), the floorplan and pin
order, the collar distances and the netlist MBIST. `signoff run --release`
passed on the lane of this run, and on the top of the run at 669045d.
`make handoff` built every view from the run at 669045d.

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
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL on `gatesim` from one start state, 29 checks pass (see State) | release run |
| setup and hold slack, every mode and corner | 0 ns | lane +0.581 and +0.054 ns, top +0.554 and +0.071 ns | release run |
| slew, capacitance, fanout | kit limits, lane transition 1 ns | within at both levels | release run |
| DRC, LVS, antenna, routing | clean | clean at both levels | release run |
| static IR drop | 2.0% lane, 1.0% top | 0.174% lane, 0.190% top | release run |
| power, sustained workload at typical |  | lane 14.03 mW, top with four lanes 73.95 mW | release run |
| flat timing across both levels, every mode, slow and fast | met | setup +0.465 ns, hold +0.030 ns, recovery +0.779 ns, removal +0.162 ns | release run |
| lane budgets in all four placements | each side within its half period, hold sides at least 0 ns | worst slack +0.089 ns, setup side at most 2.867 of 4.35 ns, hold side at least +0.057 ns (`doc/placement_budgets.rst`) | release run |
| lane timing model against the layout | at most 5 ps optimistic | 0.001 ns setup, 0.000 ns hold | release run |
| cells as placed (`placed_cells`) | about 83,000; lane 17,000, top 15,000 | 86,373; lane 18,174, top 13,677 | release run |
| candidates per repetition (`PEAKS`) | 2 to 8 | 2 (`peaks_sizing`) | release run |
| worst segment of the sustained workload | 2,450 cycles | 2,329 (top bench), 2,331 (lane bench) | release run |
| history overruns in the workload | 0 | 0 | release run |
| segment bound at `PEAKS` 2 and 8 | 2,450 cycles | 2,329 at both (`scripts/peaks_range.sh` at 6e30301) | release run |
| MBIST of all 18 macros, RTL and final netlists | 20,000 cycles | 8,006 (RTL), 8,007 (netlists), each stuck bit on its own fail bit | release run |
| lane utilization (cells over the core less the macros) | 52% | 51.5% | release run |
| outlines | top about 1.4:1 | lane 1,360.32 x 665.28 um (904,994 um2), die 2,800.80 x 2,003.40 um (5,611,123 um2), 1.398:1 | release run |
| plain channels | at most 40 um | 39.84 um between lanes, 37.80 um to the spine | release run |
| clock skew at slow |  | lane 0.368 ns, top 0.384 ns, both levels flat 1.165 ns | release run |
| scan chains, shifted through on the final netlists | 4 per level, at most 1,200 flops | lane 461, top 767 and 84 (`reg_clk`) | release run |
| no control output unknown after reset | none | none | release run |
| coverage, lines and branches | 90% | lane 99.7% and 98.7%, top 99.9% and 99.0% | release run |
| mutants caught by each level's own bench | 85% and 70% | lane 26 of 30 and 20 of 20, top 27 of 30 and 14 of 20 | release run |
| BIST collar registers beside their macros |  | median 47 to 134 um to the macro pins (`scripts/collar_distance.tcl`) | release run |
| hand-off views | every view from make | 20 views, `make handoff`, run at 669045d | release run |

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
checks and every bench run of both levels from zeros, ones and eight random
start states (`scripts/start_states.sh`).

| target | result |
|---|---|
| `make signoff` | both levels from the RTL to GDS, `signoff` on each into `build/signoff/prach_lane` and `build/signoff/prach_top`, then the project's scripts; about 75 minutes on 15 cores. `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make handoff` | every view for chip integration in `build/handoff` (Integration notes, section Hand-off views) |
| `make lane-place`, `make top-place` | a level through placement in `build/lane` or `build/top` |
| `make lane-abstract` | the lane's LEF and its Liberty at each corner, with the sign-off derates |
| `make ci-flow` | the lane through placement, then `scripts/check_floorplan.py` |
| `scripts/peaks_range.sh` | the bench at `PEAKS` 2 and 8 |

`build/` is a working folder and is not kept in the repository.
