# Satara-PRACH

Satara-PRACH is the NTN uplink PRACH preamble detector and window tracker of
a LEO regenerative-payload baseband chip, built in IHP SG13G2 for 115 MHz. Four
correlation lanes (`prach_lane`, a hardened partition placed four times)
correlate the short preamble of one beam each with a memory-based radix-4
FFT engine. The top level (`prach_top`) places each occasion's 256-lag window
from the time base, orders the lanes' candidates, tracks every detected window
and sends 64-bit reports to the MAC scheduler. The design has 18 SRAM macros
and keeps `PEAKS` = 2 candidates per lane and repetition.

![prach_top of release 1.2 and 1.3, with four lanes](runs/top_final.png)

## State

Release 1.3 is commit 00dab8f, which holds its own record in
`runs/signoff.csv`. Its release run, one plain `make signoff` from a fresh
clone with an empty `build/` (run record "Release 1.3", 71
minutes on 15 cores), built both levels to GDS and ended SIGNOFF PASS for
`prach_lane` (30 checks) and for `prach_top` (31 checks), with the lock
present, the `die_area_um2` goals met and `record` passed against the
recorded figures. Every project script passed on it: flat timing with the
lane budgets in all four placements, hold and removal judged and setup and
recovery listed with both cell Liberty files, the lane model comparison, scan
shift, X after reset, the layout targets, the floorplan, pin order and tie
cells, the collar distances and the netlist MBIST. `signoff run --release`
passed on both levels of that run. `signoff/pending` is empty.

Release 1.3 changes the testbenches, their cases and the reporting scripts,
and keeps the RTL, constraints, flow and limits of release 1.2, whose layout
it repeats figure for figure. The top's second bench is folded into its
testbench, so that all of it counts at a release, and both benches gained
tests for behaviours that the sign-off's mutant draws had changed unseen: a
reset of either domain during a BIST, the cycle that a register read
samples, the accumulator's saturation, every bit of the root, equal sums at
the list boundaries and lane 0's butterfly overflow. Where no legal use at
the ports can show a survivor, Verification gives the reason. Every mutant
draw of both levels, the sign-off's own and `--seed 1` and `--seed 2`,
reaches the bars but the top's `--seed 1`, one short at 25 of 30, and the
withdrawn gated top reaches them at its own draw. The record
also answers three findings on release 1.2 (Design review, Q1 to Q3): the
commit that holds release 1.2's record, the cause of the top's lower setup
slack, and flat setup with the kit's own cell Liberty, which misses by
0.041 ns on four orderer endpoints (Known limits).

Release 1.2 (a0c9108, whose record a `make signoff` of f4ea002 passed),
release 1.1 (ec81c9f) and release 1.0 (bc99f28) stay buildable from their
commits.

The RTL is frozen, and every change since the freeze is listed with its
reason in the specification, section Design freeze.

## Targets and results

Figures are from the release 1.3 run unless another run is named. The layout
is that of release 1.2, and the comparison with release 1.1 is in the run
record "Release 1.2". Sign-off
figures come from the installed `signoff` command on the routed layout, with
extracted parasitics, 5% OCV and 3% setup uncertainty at the slow and fast
corners in the modes `func`, `mbist` and `shift`.

| target | limit | measured |
|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the lock and `record` in the release run; 30 with `--release` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks with the lock and `record` in the release run; 31 with `--release` |
| setup and hold slack, every mode and corner | 0 ns | lane +0.477 and +0.046 ns, top +0.233 and +0.043 ns |
| slew, capacitance, fanout | kit limits, lane transition 1 ns | within at both levels |
| DRC, LVS, antenna, routing | clean | clean at both levels, the lane pins judged by their antenna areas |
| static IR drop | 2.0% lane, 1.0% top | 0.132% lane, 0.175% top |
| power, sustained workload at typical | lane 12.5 mW, top with four lanes 60.0 mW, the top's own cells 10.0 mW | lane 12.136 mW; top 64.595 mW, its own cells 16.051 mW, both missed (Known limits; release 1.1: 13.178, 68.653 and 15.941 mW) |
| flat timing across both levels, every mode, slow and fast | met | setup +0.233 ns, hold +0.014 ns, recovery +2.948 ns, removal +0.102 ns, hold and removal with both cell Liberty files; with the kit's own file setup -0.041 ns and recovery +2.892 ns at slow, listed (Known limits) |
| lane budgets in all four placements | each side within its half period, hold sides at least 0 ns | worst slack +0.233 ns, setup side at most 3.178 of 4.35 ns, hold side at least +0.081 ns (`doc/placement_budgets.rst`) |
| lanes' registers against the top's, flat | within 0.1 ns at slow | -0.026 to +0.002 ns at slow, -0.001 to +0.015 ns at fast |
| clock insertion and skew at slow | | lane 2.148 ns and 0.459 ns, top 2.829 ns and 0.233 ns, both levels flat 0.488 ns |
| lane timing model against the layout | at most 5 ps optimistic | 0.001 ns setup, 0.000 ns hold, the late and early pair and the combined file |
| cells as placed (`placed_cells`) | about 83,000 | 79,843; lane 16,880, top 12,323 (release 1.1: 82,603) |
| candidates per repetition (`PEAKS`) | 2 to 8 | 2 (`peaks_sizing`) |
| worst segment of the sustained workload | 2,450 cycles | 2,329 (top bench), 2,331 (lane bench) |
| history overruns in the workload | 0 | 0 |
| segment bound at `PEAKS` 2 and 8 | 2,450 cycles | 2,329 at both (`scripts/peaks_range.sh` at 6e30301) |
| MBIST of all 18 macros, RTL and final netlists | 20,000 cycles | 8,006 (RTL), 8,007 (netlists), each stuck bit on its own fail bit |
| lane utilization (cells over the core less the macros) | 52% | 51.5% |
| outlines | top about 1.4:1, `die_area_um2` at most 905,000 and 5,612,000 um2 | lane 1,360.32 x 661.50 um (899,852 um2), die 2,800.80 x 2,003.40 um (5,611,123 um2), 1.398:1 |
| plain channels | at most 40 um | 39.84 um between lanes, 37.80 um to the spine |
| scan chains, shifted through on the final netlists | 4 per level, at most 1,200 flops | lane 461, top 767, 767, 766 and 84 (`reg_clk`) |
| no control output unknown after reset | none | none |
| coverage, lines and branches | 90% | lane 100% and 99.2% with the accumulator's saturation (release 1.2: 99.7% and 98.4%), top 99.9% and 98.8% |
| bench runs from zeros, ones and random start states, RTL |  | 190 of 190 in `make test` at 0a50a38, whose benches are those of 00dab8f (lane 90, top 100); every run on both netlists in the release run's gate-level check |
| mutants caught by each level's own bench | 85% and 70% | own draw: lane 27 of 30 and 20 of 20, top 27 of 30 and 15 of 20 (release 1.2: 26 of 30 with the testbench alone); `--seed 1`: lane 26 and 16, top 25 and 15, one short (Known limits); `--seed 2`: lane 30 and 17, top 26 and 17 |
| hand-off views | every view from make | 29 views, `make handoff`, the lane LEF with antenna areas |

## Known limits

- The top's two power targets are missed. The top with its four lanes draws
  64.595 mW against 60.0 mW, and the top's own cells 16.051 mW against
  10.0 mW. Clock gates on the top's idle groups reached 54.846 and 6.302 mW in
  a full run (3be6882), with every sign-off check passed but `mutants`: the
  gated RTL moves the sign-off's draw at the top to logic that the top's
  testbench does not observe, and the testbench is locked for this release.
  The locked testbench caught 22 of 30, a second bench of the top's ports 2
  more, and three times the proof time none, against the bar of 26 (run
  record "Release 1.2"). The top's RTL is therefore that of release 1.1; the
  gated RTL stands in commits 0c2c11e and d258143. With the benches of
  release 1.3 the gated top, as a trial that never lands, catches 26 of 30
  and 15 of 20 at its own draw, which reaches the bars (run record "Release
  1.3").
- The lane's gates push its registers 0.34 ns later behind its clock pin at
  slow (2.148 ns against 1.805 ns), because the tree builder delays every
  branch to the engine's gated one, and the top's delay chain grows from six
  to eight buffers to meet them. No attempt shortened the lane's tree (Design review,
  P3).
- At `--seed 1` the top's bench catches 25 of the 30 mutants drawn over all
  modules, one short of the bar; the own draw and `--seed 2` reach it. Each of
  the five survivors has a reason in Verification why no legal use at the
  ports shows it at RTL (two are faults of the scan gates, which only the
  netlist's chains show), worked out by hand, and the sign-off's proof settled
  none. Six survivors of the top's seeded draws in control logic are answered
  in Verification, section Seeded draws, as far as they were analysed. The
  saturating counters `SAMPLE_DROPS`, `DROP_COUNT` and `OVERRUNS` are tested
  below saturation only, since saturation takes at least 16.8 million cycles.
- Three of the lane's drawn mutants at the sign-off's own draw change nothing
  that a legal use can see at the lane's pins. Their reasons rest on
  hand-written models of the registers involved (`scripts/proofs/`), not on a
  formal proof of the RTL.
- The cells are timed with the flow installation's platform copy of the
  standard-cell Liberty, which the sign-off reads. The kit's own files give
  the input pins wider capacitance ranges, and with them flat setup at slow
  is -0.041 ns on four endpoints of the orderer (`u_orderer.list_lane[9]`,
  `[11]`, `list_pos[4]`, `[5]`, from the order memory's read-data register),
  against +0.233 ns with the platform copy. Flat timing lists that miss and
  fails on hold and removal with either file (Integration notes, section
  Hand-off views). The same cone is the top's worst path at sign-off. It lost
  0.28 ns against release 1.1 because the flow, now timing with the platform
  copy, no longer repaired it, and the ECO's rerouting cost it 0.147 ns more
  (run record "Top setup after release 1.2"). Closing it with both files is
  a flow change for the next release.
- The top's SRAM branches lead the top's registers by 1.111 to 1.144 ns at
  slow in the release run, short of the 1.2 ns that the specification plans
  (release 1.1: 1.207 to 1.232 ns). The macro pins meet hold in every mode and
  corner without delay cells (Design review, C6).
- The sign-off reads one Liberty file of the lane for each corner, so its
  input is the combined model, which gives each output two clock-to-output
  arcs under always-true `when` conditions. OpenSTA keeps them apart, and
  other readers may not. The hand-off adds a late and an early library for
  each corner, read with `-max` and `-min` as the project's flow reads them
  (Integration notes, section Hand-off views).
- Seven lane pins reach their gates or drivers only through Metal5, and
  OpenROAD's antenna check takes the largest area of any layer, so the top
  keeps a diode beside those pins (run record "Lane abstract antenna areas").
- The lane model's `rst_n` recovery in `shift` is 0.1 to 0.2 ns pessimistic.
- `.ci/run` failed twice on release 1.1 in the sign-off's `mutants` check of
  the top, on a `FileNotFoundError` for a proof log of its own, while both
  levels' function checks ran side by side. They now run one after the other.
  Eight runs, side by side and not, did not reproduce the crash, so its cause
  is not known (Design review, P1).
- The sign-off's gate-level run of the top simulates the lanes as RTL. The
  lane's netlist is simulated by the lane's own gate-level run,
  `scripts/scan_shift.py` and `scripts/netlist_mbist.sh`.
- In a two-state simulator with random start values the internal resets need
  the power-up sequence of Integration notes, section Resets. A flop behind a
  closed clock gate takes its reset only on a reset edge there.
- The register front end's wait of four cycles after an access relies on
  `clk` being faster than `reg_clk`.
- The two history banks share one write-data register set, and their BIST
  collars stay on the free-running clock, since their wrapper is also placed
  at the top, where it has no `scan_en` input for a gate.
- A stricter copy of the kit's antenna deck, which counts no driver joined
  only by a higher metal as a diode, finds four gate pairs in the release
  run's top at cumulative ratios of 231.6, 218.7, 202.3 and 201.4 against 200;
  the first is over the 220 that the sign-off's help allows with that deck
  (release 1.1: 209.0 and 205.5). The sign-off's antenna check passes them.
  The deck is not part of `make signoff`, and nothing in the flow aims at it,
  so its result follows each run's routing.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification: `interface.rst` (ports, registers, protocols), `processing.rst` (bit-exact arithmetic), `specification.rst` (architecture, floorplan, clocking, budgets), `verification.rst`, `integration.rst` (hand-off views, budgets, MBIST), `pin_order.rst`, `placement_budgets.rst`, `design_review.rst` |
| `rtl/` | SystemVerilog: `prach_pkg.sv`, `common/` (SRAM, clock-gate and synchronizer wrappers, BIST collar), `lane/`, `top/` |
| `model/` | the bit-exact Python reference model and `gen_cases.py`, which writes `tests/cases/` |
| `tb/` | the self-checking top-level testbench and the lane bench |
| `tests/` | generated bench cases, unit benches, the X check and the netlist MBIST bench |
| `constraints/` | SDC of both levels, by mode (`SIGNOFF_MODE` = `func`, `mbist`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the hand-off scripts and `Makefile.flow` |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks and reports (`scripts/README.rst`) |
| `runs/` | run records, the run table `runs.csv`, the recorded sign-off figures `signoff.csv` and layout pictures |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which alone decides sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, the
OpenROAD flow installation in `$FLOW_HOME` (its platform copy of the
standard-cell Liberty and LEF), and Python 3 with numpy and pytest. `.ci/run`
installs pytest.

## Use

The test command is `make test`, which `.ci/run` calls. It runs the model's
tests, checks that the committed cases equal a fresh generation, runs
`signoff run --only lock,design,bench,mutants,coverage` on the lane and then
on the top, takes the lane through global placement with the floorplan check,
runs `signoff run --early` on both levels, and runs the held-register and X
checks and every bench run of both levels from zeros, ones and eight random
start states (`scripts/start_states.sh`).

| target | result |
|---|---|
| `make signoff` | both levels from the RTL to GDS, `signoff` on each into `build/signoff/prach_lane` and `build/signoff/prach_top`, then the project's scripts and reports; about 75 minutes on 15 cores. `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make handoff` | every view for chip integration in `build/handoff` (Integration notes, section Hand-off views) |
| `make lane-place`, `make top-place` | a level through placement in `build/lane` or `build/top` |
| `make lane-abstract` | the lane's LEF, with the antenna areas behind each pin, and at each corner its late and early Liberty, the combined Liberty that the sign-off reads, with the sign-off derates, and its insertion delay |
| `make ci-flow` | the lane through placement, then `scripts/check_floorplan.py` |
| `make cell-classes`, `make power-units` | after `make signoff`, cells, area and power of both levels by class and power by RTL unit, with the CSV files that `scripts/compare_releases.py` reads |
| `scripts/peaks_range.sh` | the bench at `PEAKS` 2 and 8 |

`build/` is a working folder and is not kept in the repository.
