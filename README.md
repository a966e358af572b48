# Satara-PRACH

Satara-PRACH is the NTN uplink PRACH preamble detector and window tracker of
a LEO regenerative-payload baseband chip, built in IHP SG13G2 for 115 MHz. Four
correlation lanes (`prach_lane`, a hardened partition placed four times)
correlate the short preamble of one beam each with a memory-based radix-4
FFT engine. The top level (`prach_top`) places each occasion's 256-lag window
from the time base, orders the lanes' candidates, tracks every detected window
and sends 64-bit reports to the MAC scheduler. The design has 18 SRAM macros.

![prach_top after the ECO stage, with four lanes](runs/top_final.png)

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
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `signoff` on `prach_lane`, 8879e81 (`lane_signoff`) |
| lane sign-off setup and hold, every mode | 0 ns | +0.207 ns setup, +0.055 ns hold (fast) | same |
| lane static IR drop | 2.0% | 0.23% at 12.0 mW | same |
| lane DRC, LVS, antenna, routing | clean | clean | same |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL on `levels` alone, 29 checks pass (see State) | `signoff` on `prach_top`, 0a17812 (`top_signoff`) |
| top sign-off setup and hold, every mode | 0 ns | +0.208 ns setup, +0.061 ns hold | same |
| top slew, capacitance, port buffers | within the Liberty limits | all within (8 slew and 23 capacitance misses before the extraction ECO) | same, `top_eco` |
| top DRC, LVS, IR drop (1.0%), routing | clean | DRC and LVS clean, IR drop and routing pass | same |
| global-route overflow | 0 | 0 (lane and top) | `lane_route`, `top_cts` records |
| flat timing across both levels, routed netlists and SPEF, every mode, slow and fast | met | setup +0.117 ns, hold +0.056 ns, recovery and removal met | `flat_timing`, 0a17812 |
| lane cells (without buffers and ties) | 17,000 planned, 34,000 ceiling | 15,166 | `peaks_sizing`, sign-off size check |
| top cells of its own | 15,000 planned, 30,000 ceiling | 12,320 | `top_place`, 3ae050c |
| candidates per repetition (`PEAKS`) | 2 to 8 | 4 | `peaks_sizing` |
| worst segment of the sustained workload | 2,450 cycles | 2,329 | bench `workload`, 9feecfb |
| history overruns in the workload | 0 | 0 | bench `workload`, 9feecfb |
| MBIST of all 18 macros, RTL | 20,000 cycles | 8,006 | bench `mbist`, 9feecfb |
| MBIST of all 18 macros, final netlists, one fault per macro | 20,000 cycles, own fail bit | 8,007, each fault on its own bit | `scripts/netlist_mbist.sh`, 0a17812 |
| segment bound at `PEAKS` 2 and 8 | 2,450 cycles | 2,329 at both | `scripts/peaks_range.sh`, 9feecfb |
| lane utilization (cells over the core less the macros) | 52% | 51.5% after routing | `scripts/check_layout.py`, 0a17812 |
| lane outline at that utilization | | 1,360.32 x 669.06 um | `lane_outline` |
| top aspect ratio | about 1.4:1 | 2,800.80 x 2,003.40 um, 1.398:1 | `top_floorplan`, `scripts/check_layout.py` |
| plain channels | at most 40 um | 39.84 um between lanes, 37.80 um to the spine | `scripts/check_layout.py`, 0a17812 |
| clock skew at slow (registers of one level) | | lane 0.332 ns, top 0.335 ns; both levels flat 0.788 ns | `scripts/check_layout.py`, 0a17812 |
| scan chains, at most 1,200 flops, shifted through on the final netlists | 4 per lane, 4 at the top | lane 471, top 1,053 and 84 (`reg_clk`) | `scripts/scan_shift.py`, 0a17812 |
| no control output unknown after reset (four-state) | none | none | `scripts/x_after_reset.sh` |
| coverage, lines and branches | 90% | lane 100% and 99.2%, top 99.9% and 99.0% | `signoff --only coverage` |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | lane 26 and 19 (top bench alone 25 and 15), top 28 and 15 | `signoff --only mutants`, 85764d2 |

## State

Both levels are routed to GDS from the frozen RTL and have been through a
full `signoff` run. The lane ends SIGNOFF PASS. The top passes every check
of its run on the layout of its extraction ECO, setup and hold in every mode
and corner, slew and capacitance, DRC, LVS, IR drop, the netlist benches and
the mutants. Its first full run on that layout ended SIGNOFF FAIL on `levels` alone, because that check read the report of a later lane run of DRC and LVS only, which is PARTIAL, instead of the lane's full run. Flat timing across both levels meets in every
mode at both corners, and the scan shift, X-after-reset, layout and netlist
MBIST scripts pass on the final netlists. `signoff/pending` holds only the
`levels` row of the top.

The lane's mutant figure of 26 of 30 counts the lane bench, which the
sign-off adds as an extra bench. At a release only the lane's own bench (the
top bench around `u_lane0`) counts, and it catches 25 of 30, because the top
never clears a lane in the middle of a segment.

The RTL is frozen as it stands at commit 9feecfb, the last commit that
changed `rtl/` (see the specification, Design freeze). From then on a change
to `rtl/` must give in its commit message the report, review finding or
failing test that calls for it.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification: `interface.rst` (ports, registers, protocols), `processing.rst` (bit-exact arithmetic), `specification.rst` (architecture, floorplan, clocking, budgets), `verification.rst`, `integration.rst`, `design_review.rst` |
| `rtl/` | SystemVerilog: `prach_pkg.sv`, `common/` (SRAM, clock-gate and synchronizer wrappers), `lane/`, `top/` |
| `model/` | the bit-exact Python reference model and `gen_cases.py`, which writes `tests/cases/` |
| `tb/` | the self-checking top-level testbench and the lane bench |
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
`signoff run --only lock,design,bench,mutants,coverage` on both levels, takes the lane
through global placement with the floorplan check, and runs
`signoff run --early` on both levels.

| target | result |
|---|---|
| `make signoff` | both levels from the RTL to GDS, `signoff` on each into `build/signoff/prach_lane` and `build/signoff/prach_top`, then flat timing, scan shift, the X check, the layout targets and the netlist MBIST; about two hours |
| `make lane-place`, `make top-place` | a level through placement in `build/lane` or `build/top` |
| `make lane-abstract` | the lane's LEF and its Liberty at each corner |
| `make ci-flow` | the lane through placement, then `scripts/check_floorplan.py` |
| `scripts/peaks_range.sh` | the bench at `PEAKS` 2 and 8 |

`build/` is a working folder and is not kept in the repository.
