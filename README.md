# Satara-PRACH

Satara-PRACH is the NTN uplink PRACH preamble detector and window tracker of
a LEO regenerative-payload baseband chip, built in IHP SG13G2 for 115 MHz. Four
correlation lanes (`prach_lane`, a hardened partition placed four times)
correlate the short preamble of one beam each with a memory-based radix-4
FFT engine. The top level (`prach_top`) places each occasion's 256-lag window
from the time base, orders the lanes' candidates, tracks every detected window
and sends 64-bit reports to the MAC scheduler. The design has 18 SRAM macros
and keeps `PEAKS` = 2 candidates per lane and repetition.

![prach_top of release 1.1, with four lanes](runs/top_final.png)

## State

Release 1.1 is commit ec81c9f. Its release run, one
`make signoff SIGNOFF_ARGS=--record` from a fresh clone with an empty
`build/` (run record "Release 1.1", 68 minutes on 15 cores), built both
levels to GDS and ended SIGNOFF PASS for `prach_lane` (29 checks) and for
`prach_top` (30 checks), with the lock present and the `die_area_um2`
goals met. Every project script passed on it: flat timing with the lane
budgets in all four placements, the lane model comparison, scan shift, X
after reset, the layout targets, the floorplan, pin order and tie cells, the
collar distances and the netlist MBIST. `signoff run --release` passed on
both levels of that run (30 and 31 checks), and `make handoff` built every view from its
databases. `signoff/pending` is empty, and `tb/` equals the locked copy.

Release 1.1 recovers area at its causes: shared tie cells, antenna data in
the lane's abstract, the lanes' clock on a branch of its own with the top's
tree delayed to meet it, no placement buffers that the finished placement
does not need, and clock trees with smaller leaves and no dummy loads. Four
lanes and the top now place 82,603 cells, and draw 7.2% less power on the
sustained workload. An earlier release candidate, 7c3ea9f, signed off but
drew more power than release 1.0; the run record "Release 1.1" gives both.
Release 1.0 (bc99f28, run record "Release 1.0") stays buildable from its
commit.

What stays open is listed under Known limits below.

The RTL is frozen at commit 6e30301, which set `PEAKS` to 2 for the size that
the requirements give as placed (see the specification, Design freeze).

## Targets and results

Figures are from the release 1.1 run unless another run is named, and the
comparison with release 1.0 is in the run record "Release 1.1". Sign-off
figures come from the installed `signoff` command on the routed layout, with
extracted parasitics, 5% OCV and 3% setup uncertainty at the slow and fast
corners in the modes `func`, `mbist` and `shift`.

| target | limit | measured |
|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the lock in the release run, where `--record` leaves `record` nothing to compare; 30 with `--release` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the lock in the release run, where `--record` leaves `record` nothing to compare; 31 with `--release` |
| setup and hold slack, every mode and corner | 0 ns | lane +0.570 and +0.078 ns, top +0.516 and +0.060 ns |
| slew, capacitance, fanout | kit limits, lane transition 1 ns | within at both levels |
| DRC, LVS, antenna, routing | clean | clean at both levels, the lane pins judged by their antenna areas |
| static IR drop | 2.0% lane, 1.0% top | 0.146% lane, 0.156% top |
| power, sustained workload at typical | not above release 1.0 (14.03 and 73.95 mW) | lane 13.18 mW, top with four lanes 68.65 mW |
| flat timing across both levels, every mode, slow and fast | met | setup +0.269 ns, hold +0.030 ns, recovery +1.554 ns, removal +0.149 ns |
| lane budgets in all four placements | each side within its half period, hold sides at least 0 ns | worst slack +0.198 ns, setup side at most 3.042 of 4.35 ns, hold side at least +0.074 ns (`doc/placement_budgets.rst`) |
| lanes' registers against the top's, flat | within 0.1 ns at slow | -0.019 to -0.010 ns at slow, +0.003 to +0.012 ns at fast |
| clock skew at slow | | lane 0.448 ns, top 0.298 ns, both levels flat 0.457 ns (release 1.0: 1.165 ns) |
| lane timing model against the layout | at most 5 ps optimistic | 0.001 ns setup, 0.000 ns hold, the late and early pair and the combined file |
| cells as placed (`placed_cells`) | about 83,000 | 82,603; lane 17,526, top 12,499 (release 1.0: 86,373) |
| candidates per repetition (`PEAKS`) | 2 to 8 | 2 (`peaks_sizing`) |
| worst segment of the sustained workload | 2,450 cycles | 2,329 (top bench), 2,331 (lane bench) |
| history overruns in the workload | 0 | 0 |
| segment bound at `PEAKS` 2 and 8 | 2,450 cycles | 2,329 at both (`scripts/peaks_range.sh` at 6e30301) |
| MBIST of all 18 macros, RTL and final netlists | 20,000 cycles | 8,006 (RTL), 8,007 (netlists), each stuck bit on its own fail bit |
| lane utilization (cells over the core less the macros) | 52% | 50.8% |
| outlines | top about 1.4:1, `die_area_um2` at most 905,000 and 5,612,000 um2 | lane 1,360.32 x 661.50 um (899,852 um2), die 2,800.80 x 2,003.40 um (5,611,123 um2), 1.398:1 |
| plain channels | at most 40 um | 39.84 um between lanes, 37.80 um to the spine |
| scan chains, shifted through on the final netlists | 4 per level, at most 1,200 flops | lane 461, top 767 and 84 (`reg_clk`) |
| no control output unknown after reset | none | none |
| coverage, lines and branches | 90% | lane 99.7% and 98.7%, top 99.9% and 99.0% |
| bench runs from zeros, ones and random start states, RTL |  | 160 of 160 in `make test`; 544 of 544 at 32 seeds (90ff6e6, `scripts/start_states.sh`) |
| mutants caught by each level's own bench | 85% and 70% | lane 26 of 30 and 20 of 20, top 27 of 30 and 14 of 20 |
| hand-off views | every view from make | 29 views, `make handoff`, the lane LEF with antenna areas |

## Known limits

- Four of the lane's drawn mutants change nothing that a legal use can see at
  the lane's pins, and the accumulator's saturation lines are not covered
  (Verification).
- The top's SRAM branches reach their lead of 1.2 ns only on the routed
  layout (1.207 to 1.232 ns at slow in the release run; 1.158 to 1.184 ns in
  release candidate 7c3ea9f); the tree stage's estimate gives 1.06 and
  1.18 ns (Design review, C6).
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
- In one of two runs of `.ci/run` on a clean clone at df95cc8, the
  sign-off's `mutants` check on the top stopped with a `FileNotFoundError`
  on a proof log of its own (`mutants/proofs/spread23.log`), which was on
  disk when looked at afterwards, and CI failed on it; the other run passed
  in 9 min 40 s. The cause lies inside the sign-off command and was not
  found; a rerun of CI is the remedy.
- The sign-off's gate-level run of the top simulates the lanes as RTL. The
  lane's netlist is simulated by the lane's own gate-level run,
  `scripts/scan_shift.py` and `scripts/netlist_mbist.sh`.
- In a two-state simulator with random start values the internal resets need
  the power-up sequence of Integration notes, section Resets.
- The register front end's wait of four cycles after an access relies on
  `clk` being faster than `reg_clk`.
- The two history banks share one write-data register set.
- A stricter copy of the kit's antenna deck, which counts no driver joined
  only by a higher metal as a diode, finds two gates in `u_lane2` of the
  release run's top at cumulative ratios of 209.0 and 205.5 against 200,
  under the 220 that the sign-off's help allows with that deck (run record
  "Release 1.1"); release candidate 7c3ea9f had one net at 241.3. The
  sign-off's antenna check passes them. The deck is not part of
  `make signoff`, and nothing in the flow aims at it, so its result follows
  each run's routing.
