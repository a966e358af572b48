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

Release 1.0 is commit bc99f28. Its release run, one
`make signoff SIGNOFF_ARGS=--record` from a fresh clone with an empty
`build/` (run record "Release 1.0", 73 minutes on 15 cores), built both levels
to GDS and ended SIGNOFF PASS for `prach_lane` and for `prach_top`. Every
project script passed on it: flat timing with the lane budgets in all four
placements, the lane model comparison, scan shift, X after reset, the layout
targets (lane utilization 51.5%), the floorplan and pin order, the collar
distances and the netlist MBIST. `signoff run --release` passed on both
levels of that run, and `make handoff` built every view from its databases.
`signoff/pending` is empty.

What stays open is listed under Known limits below.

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
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, and 31 with `--release` | release run |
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
| bench runs from zeros, ones and random start states, RTL |  | 160 of 160 in `make test`; 544 of 544 at 32 seeds | 90ff6e6 (`scripts/start_states.sh`) |
| mutants caught by each level's own bench | 85% and 70% | lane 26 of 30 and 20 of 20, top 27 of 30 and 14 of 20 | release run |
| BIST collar registers beside their macros |  | median 47 to 134 um to the macro pins (`scripts/collar_distance.tcl`) | release run |
| hand-off views | every view from make | 20 views, `make handoff` | release run |

## Known limits

- Four lanes and the top place 86,373 cells, 4.1% over the 83,000 that the
  requirements give; `PEAKS` = 2 is the value in its range that comes nearest
  (`runs/peaks_sizing.rst`).
- Four of the lane's drawn mutants change nothing that a legal use can see at
  the lane's pins, and the accumulator's saturation lines are not covered
  (Verification).
- The lanes' registers are clocked about 0.4 ns after the top's at slow (skew
  over both levels 1.165 ns). Hold repair and the lane budgets cover it; an
  earlier clock tap for the lanes was not tried.
- The sign-off reads one Liberty file of the lane for each corner, so its
  input is the combined model, which gives each output two clock-to-output
  arcs under always-true `when` conditions. OpenSTA keeps them apart, and
  other readers may not. The hand-off adds a late and an early library for
  each corner, read with `-max` and `-min` as the project's flow reads them
  (Integration notes, section Hand-off views).
- The lane model's `rst_n` recovery in `shift` is 0.1 to 0.2 ns pessimistic.
- The sign-off's gate-level run of the top simulates the lanes as RTL. The
  lane's netlist is simulated by the lane's own gate-level run,
  `scripts/scan_shift.py` and `scripts/netlist_mbist.sh`.
- In a two-state simulator with random start values the internal resets need
  the power-up sequence of Integration notes, section Resets.
- The register front end's wait of four cycles after an access relies on
  `clk` being faster than `reg_clk`.
- The two history banks share one write-data register set.
- A stricter copy of the kit's antenna deck, which counts no driver joined
  only by a higher metal as a diode, finds cumulative ratios of 200.3 to 214.6
  against 200 on four nets (run record "Release 1.0"). They stand within the
  220 that the sign-off's help allows with that deck; it is not part of
  `make signoff`.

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
| `make lane-abstract` | the lane's LEF, with the antenna areas behind each pin, and at each corner its late and early Liberty, the combined Liberty that the sign-off reads, with the sign-off derates, and its insertion delay |
| `make ci-flow` | the lane through placement, then `scripts/check_floorplan.py` |
| `make cell-classes` | after `make signoff`, cells, area and power of both levels by class, with the CSV files that `scripts/compare_releases.py` reads (`runs/area_baseline.rst` for release 1.0) |
| `scripts/peaks_range.sh` | the bench at `PEAKS` 2 and 8 |

`build/` is a working folder and is not kept in the repository.
