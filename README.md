# Satara-PRACH

Satara-PRACH is the NTN uplink PRACH preamble detector and window tracker of
a LEO regenerative-payload baseband chip, built in IHP SG13G2 for 115 MHz. Four
correlation lanes (`prach_lane`, a hardened partition placed four times)
correlate the short preamble of one beam each with a memory-based radix-4
FFT engine. The top level (`prach_top`) places each occasion's 256-lag window
from the time base, orders the lanes' candidates, tracks every detected window
and sends 64-bit reports to the MAC scheduler. The design has 18 SRAM macros
and keeps `PEAKS` = 2 candidates per lane and repetition.

![prach_top of release 1.5, with four lanes](runs/top_final.png)

## State

Release 1.5 is commit 9620b86, which holds its own record in
`runs/signoff.csv`. Its release run, one plain `make signoff` from a fresh
clone with an empty `build/` (run record "Release 1.5", 49 minutes on 15
cores), built both levels to GDS and ended SIGNOFF PASS for `prach_lane`
(30 checks) and for `prach_top` (31 checks), with the lock present, the
`die_area_um2` goals met and `record` passed against the recorded figures.
Every project script passed on it: flat timing with the lane budgets in all
four placements, every check judged with both cell Liberty files, the lane
model comparison, scan shift, X after reset, the layout targets, the
floorplan, pin order and tie cells, the collar distances, the netlist MBIST,
the cell classes, the power by unit, the stricter antenna deck on both
levels' GDS and the ECO's setup loss. `signoff run --release` passed on both
levels of that run. `signoff/pending` is empty. One model test of the case
generator's timing rules fails at 9620b86 and passes from 830345c, which
changes no input of `make signoff`; `.ci/run` passes on main. After the
release, main's top bench adds a second BIST to the case `mbist`, whose next
window reads the word at the write pointer of the BIST, and an exact
`OVERRUNS` count in `regs`, derived from the write buffer's cycle model; each
catches a mutant that survived the release bench's seeded draws (Verification).

Release 1.5 repairs two faults of the lane. The lane's Zadoff-Chu reference
is now the spectrum of the TS 38.211 preamble, so a preamble of root *u* is
reported at its lag when `ROOTS` holds *u* (release 1.4 missed it). The
lane's history write buffer now takes every run of samples that the sample
rules allow, five of one beam in consecutive cycles, and writes each within
six cycles (release 1.4 lost the third of a run that met two reads of its
bank). The testbenches carry both cases and sweeps of such runs, and fail on
release 1.4's RTL. The added flops need the lane one row taller (665.28 um,
the outline of its die-area goal), which leaves the die unchanged. The top's
ECO gained a leaf buffer beside a register with a slow clock edge and a delay
cell where hold repair gives up, and the longest delay cell at the lanes'
output registers.

Release 1.4 (ede1e87), release 1.3 (00dab8f), release 1.2 (a0c9108, whose
record a `make signoff` of f4ea002 passed), release 1.1 (ec81c9f) and release
1.0 (bc99f28) stay buildable from their commits.

The RTL is frozen, and every change since the freeze is listed with its
reason in the specification, section Design freeze.

## Targets and results

Figures are from the release 1.5 run (run record "Release 1.5") unless another
run is named; the comparison with release 1.4 is in that record. Sign-off
figures come from the installed `signoff` command on the routed layout, with
extracted parasitics, 5% OCV and 3% setup uncertainty at the slow and fast
corners in the modes `func`, `mbist` and `shift`.

| target | limit | measured |
|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the lock and `record` in the release run; 30 with `--release` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks with the lock and `record` in the release run; 31 with `--release` |
| TS 38.211 preambles of roots 1, 2, 25 and 129 at lags 124, 169, 245 and 20 | one report each, at its lag | one report each, at its lag (top run `preamble`) |
| samples of one beam in consecutive cycles, all written | five (the sample rules' most) | five; six and more can lose a sample (`scripts/write_buffer_bound.py --direct`), top run `bunched`, lane runs `bunched` and `lost` |
| setup and hold slack, every mode and corner | 0 ns | lane +0.452 and +0.052 ns, top +0.706 and +0.054 ns |
| slew, capacitance, fanout, clock-pin slew at typical | kit limits, lane transition 1 ns, 150 ps | within at both levels |
| DRC, LVS, antenna, routing | clean | clean at both levels, the lane pins judged by their antenna areas |
| antenna ratio with the stricter deck of the sign-off's help | at most 220 | no gate over 200 in either level's GDS (`scripts/strict_antenna.py`) |
| static IR drop | 2.0% lane, 1.0% top | 0.138% lane, 0.107% top |
| power, sustained workload at typical | lane 12.5 mW, top with four lanes 60.0 mW, the top's own cells 10.0 mW | lane 12.077 mW; top 54.413 mW, its own cells 6.104 mW |
| flat timing across both levels, every mode, slow and fast, with each cell Liberty | at least 0 ns | platform copy: setup +0.452 ns, hold +0.054 ns, recovery +2.520 ns, removal +0.179 ns; kit's files: setup +0.169 ns, hold +0.022 ns, recovery +2.465 ns, removal +0.154 ns |
| lane budgets in all four placements | each side within its half period, hold sides at least 0 ns | worst slack +0.168 ns, setup side at most 3.180 of 4.35 ns (3.206 with the kit's files), hold side at least +0.030 ns (`doc/placement_budgets.rst`) |
| lanes' registers against the top's, flat | within 0.1 ns at slow | +0.003 to +0.019 ns at slow, +0.020 to +0.034 ns at fast (`doc/placement_budgets.rst`) |
| clock insertion and skew at slow | | lane 1.958 ns and 0.444 ns, top 2.658 ns and 0.645 ns, both levels flat 0.645; the top's tree is delayed by 2 buffers (release 1.4: 4) ns |
| lane timing model against the layout | at most 5 ps optimistic | 0.001 ns setup, 0.000 ns hold, the late and early pair and the combined file |
| cells as placed (`placed_cells`) | about 83,000 | 80,976; lane 16,828, top 13,664 (release 1.4: 80,371, lane 16,880, top 12,851) |
| candidates per repetition (`PEAKS`) | 2 to 8 | 2 (`peaks_sizing`) |
| worst segment of the sustained workload | 2,450 cycles | 2,329 (top bench), 2,331 (lane bench) |
| history overruns in the workload | 0 | 0 |
| segment bound at `PEAKS` 2 and 8 | 2,450 cycles | 2,329 at both (`scripts/peaks_range.sh` at c3f089d, the release RTL) |
| MBIST of all 18 macros, RTL and final netlists | 20,000 cycles | 8,006 (RTL), 8,007 (netlists), each stuck bit on its own fail bit |
| lane utilization (cells over the core less the macros) | 52% | 51.4% |
| outlines | top about 1.4:1, `die_area_um2` at most 905,000 and 5,612,000 um2 | lane 1,360.32 x 665.28 um (904,994 um2), die 2,800.80 x 2,003.40 um (5,611,123 um2), 1.398:1 |
| plain channels | at most 40 um | 39.84 um between lanes, 37.80 um to the spine |
| scan chains, shifted through on the final netlists | 4 per level, at most 1,200 flops | lane 473, 473, 473 and 472, top 765, 765, 764 and 84 (`reg_clk`) |
| no control output unknown after reset | none | none |
| coverage, lines and branches | 90% | lane 100% and 99.2%, top 99.9% and 97.8% |
| bench runs from zeros, ones and random start states, RTL |  | 230 of 230 (lane 110, top 120) in `.ci/run` at 854bd42, whose RTL is the release's and whose benches differ from it by one comment; every run on both netlists in the release run's gate-level check |
| mutants caught by each level's own bench | 85% and 70% | sign-off's own draw in the release run: lane 28 of 30 and 20 of 20, top 26 of 30 and 16 of 20; `--seed 1` lane 28 and 18, top 25 and 18, one short (Known limits); `--seed 2` lane 30 and 18, top 27 and 19 (lane at 1668015, whose RTL, benches and cases are the release's; top at dbd8d45, whose bench adds the two checks named under State) |
| hand-off views | every view from make | 29 views, `make handoff` on the release run, the lane LEF with antenna areas |

## Known limits

- At `--seed 1` the top's bench catches 25 of the 30 mutants drawn over all
  modules, one short of the bar; the sign-off's own draw (26 of 30) and
  `--seed 2` (27 of 30) reach it. Its five survivors have reasons in
  Verification, worked out by hand and checked on changed copies of the RTL,
  not by a formal tool. The saturating counters `SAMPLE_DROPS`, `DROP_COUNT` and
  `OVERRUNS` are tested below saturation only, since saturation takes at
  least 16.8 million cycles.
- The `preamble` run uses the case of a TS 38.211 preamble at 1.5 times the
  amplitude and `THRESHOLD` 0x400. With the threshold at 0x100 the
  band-limited correlation's side lobes three lags from each peak also pass
  it (about 300 against a peak of about 9,000), so each beam then gives two
  reports, the preamble's at its lag and a side lobe's, as the model does too.
- A run of more than five samples of one beam in consecutive cycles, or
  beam 0's samples less than 29 cycles apart, is beyond the Interface's
  rules: a sample can then find the write buffer full, is not written, and
  is counted in `OVERRUNS`.
- The top's flow times its cells with the kit's own Liberty, while the
  sign-off and the hand-off views read the flow installation's platform copy.
  The kit's files give the input pins capacitance ranges around the platform
  copy's single value, which makes them the slower file for late paths and
  the faster for early ones, so the top meets timing with either; the stage
  reports of the top's flow therefore read more pessimistic than its
  sign-off. The lane's flow still times with the platform copy, and flat
  timing judges both levels with both files (Integration notes, section
  Hand-off views).
- The stricter antenna deck is run by `scripts/strict_antenna.py` in `make
  signoff`, not by the sign-off. Its result depends on where the router joins
  a lane pin's wire and its diode: in one trial run a diode one track beside
  the pin was joined only through Metal5 and read 225.1, and the diodes now
  stand on the pin's track (run record "Release 1.4"). The flow cannot see
  the deck's measure, so a changed route can move it.
- The lane's gates put its registers 1.958 ns behind its clock pin at slow,
  because the tree builder delays every branch to the engine's gated one, and
  the top's tree is delayed by a chain of two buffers to meet them. No attempt
  shortened the lane's tree (Design review, P3). The top's own registers
  spread over 0.645 ns at slow (release 1.4: 0.352 ns); the sign-off's clock
  checks pass, and the spread was not traced.
- Two of the lane's drawn mutants at the sign-off's own draw change nothing
  that a legal use can see at the lane's pins. Their reasons rest on
  hand-written models of the registers involved (`scripts/proofs/`), not on a
  formal proof of the RTL.
- The sign-off reads one Liberty file of the lane for each corner, so its
  input is the combined model, which gives each output two clock-to-output
  arcs under always-true `when` conditions. OpenSTA keeps them apart, and
  other readers may not. The hand-off adds a late and an early library for
  each corner, read with `-max` and `-min` as the project's flow reads them
  (Integration notes, section Hand-off views).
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
| `make signoff` | both levels from the RTL to GDS, `signoff` on each into `build/signoff/prach_lane` and `build/signoff/prach_top`, then the project's scripts and reports, the stricter antenna deck on both GDS files and `make eco-loss`; about 80 minutes on 15 cores. `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make handoff` | every view for chip integration in `build/handoff` (Integration notes, section Hand-off views) |
| `make lane-place`, `make top-place` | a level through placement in `build/lane` or `build/top` |
| `make lane-abstract` | the lane's LEF, with the antenna areas behind each pin, and at each corner its late and early Liberty, the combined Liberty that the sign-off reads, with the sign-off derates, and its insertion delay |
| `make ci-flow` | the lane through placement, then `scripts/check_floorplan.py` |
| `make eco-loss` | after `make signoff`, the top's setup slack before and after its ECO with each cell Liberty, and the largest loss on an endpoint that the ECO did not repair |
| `make cell-classes`, `make power-units` | after `make signoff`, cells, area and power of both levels by class and power by RTL unit, with the CSV files that `scripts/compare_releases.py` reads |
| `scripts/peaks_range.sh` | the bench at `PEAKS` 2 and 8 |

`build/` is a working folder and is not kept in the repository.
