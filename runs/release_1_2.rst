Release 1.2
===========

Release 1.2 lowers the lane's power with clock gates and data gating on its
idle register groups, builds planned buffer trees for the reset and
scan-enable nets of both levels, and times the cells at every stage with the
Liberty that the sign-off reads. Clock gates on the top's own idle groups
were built, measured and withdrawn again, because the top's testbench, locked
for this release, does not reach the mutant bars on the draw that they bring.
Four full runs decided it, each ``make signoff`` from a fresh clone with an
empty ``build/``, the last two with ``SIGNOFF_ARGS=--record``:

- 9464ad8 rebuilt release 1.1 as the baseline. Both levels signed off with
  the figures of the release 1.1 record (lane 13.178 mW, top with its lanes
  68.653 mW, the same slacks to the picosecond).
- 9b606c3 was the first run with the gated RTL of both levels, the trees and
  the platform Liberty. The lane ended SIGNOFF FAIL on ``grid``, ``ir`` and
  ``electrical``: the trees' 552 buffers had no supply net, and the tree on
  ``rst_n`` had replaced the port's own buffer. The top's ECO stopped where
  ``pk_valid`` also opens the orderer's gate (Design review, G1 and G4).
- 3be6882 carried the fixes. The lane signed off at 12.136 mW. The top, with
  its 51 gates, drew 54.846 mW with its lanes (its own cells 6.302 mW) and
  passed every check but ``mutants``: 22 of 30 caught over all modules,
  against 26.
- 47528ab, the release run, has the top's RTL of release 1.1 with the
  gated lanes.

Their rows in ``runs/runs.csv`` are ``release_1_2_baseline``,
``release_1_2_a``, ``release_1_2_b`` and ``release_1_2``.

Release run at 47528ab
----------------------

The run took 64 minutes (``real 64m24.685s``) on 15 cores. Before it reached
``make cell-classes``, which had stopped the run at 3be6882 on the trees'
buffer names, its clone was advanced to 2a37eb2, which carries the fix of
``scripts/cell_classes.py``. The commits in between change documents and two
reporting scripts (``cell_classes.py``, ``compare_releases.py``) and no input
of a flow stage or a sign-off check, so 2a37eb2 is release 1.2.
``signoff run --release`` on both levels and ``make handoff`` ran afterwards on
the run's folders.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff`` on ``prach_lane``
     - ``SIGNOFF PASS prach_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - ``signoff`` on ``prach_top``
     - ``SIGNOFF PASS prach_top: 30 passed; not applicable: frozen, rebuilt, faults, record``
   * - ``scripts/flat_timing.py``
     - ``FLAT TIMING PASS``: setup +0.233 ns, hold +0.014 ns, recovery
       +2.948 ns, removal +0.102 ns; lane budgets worst +0.233 ns, setup side
       at most 3.178 of 4.35 ns, hold side at least +0.081 ns
   * - ``scripts/compare_lane_model.py``
     - ``LANE MODEL PASS``: 0.001 ns setup, 0.000 ns hold optimism
   * - ``scripts/scan_shift.py``, ``scripts/x_after_reset.sh``
     - ``SCAN SHIFT PASS`` (lane chains of 461, top 767, 767, 766 and 84),
       ``X AFTER RESET PASS``
   * - ``scripts/check_layout.py``, ``scripts/check_floorplan.py``
     - ``LAYOUT PASS`` (lane utilization 51.5%, aspect 1.398), floorplan 15
       of 15 at both levels
   * - ``collar_distance.tcl``, ``scripts/netlist_mbist.sh``
     - pass; ``NETLIST MBIST PASS`` at 8,007 cycles, each stuck bit on its
       own fail bit
   * - ``make cell-classes``, ``make power-units``
     - 79,843 cells as placed (4 x 16,880 + 12,323); both power tables add up
       to the sign-off's figures
   * - ``signoff run --release``
     - lane ``SIGNOFF PASS prach_lane: 30 passed``, top ``SIGNOFF PASS prach_top: 31 passed``
   * - ``make handoff``
     - ``HANDOFF PASS: 29 views``

The lane draws 12.136 mW (clock network 3.093, registers 4.658,
combinational 2.445, macros 1.941) against 13.178 mW, and the top with its
lanes 64.595 mW against 68.653 mW. The top's own cells draw 16.051 mW against
15.941 mW. The top's mutants reach 26 of 30 over all modules with the
testbench alone, which binds at a release, and 15 of 20 in control logic.

Baseline
--------

Power is the sign-off's figure at typical on the sustained workload, split by
``scripts/power_by_unit.py`` over the RTL's units in the sign-off's own
groups. A unit's flops include the registers that synthesis named after the
nets that the unit drives. ``clocked`` is the share of workload cycles in
which the unit's flops see a clock edge, and the load fraction (in the CSV) is
the mean over its flops of the share of cycles in which the flop's output
changes. Clock-tree cells count with the unit whose registers they drive, and
the tree above the point where units part is shared. The tables of both
releases stand at the end, side by side.

In the lane (13.178 mW) the engine's units draw 6.31 mW, of which the
butterfly has 2.13 mW over 335 flops and the multiplier 2.62 mW, 1.70 mW of
it combinational. The engine's gate is open in 57.3% of the cycles. The
shared clock tree takes 1.37 mW, the lane's own port registers 0.59 mW for
115 flops that load in under 1% of the cycles, and the four BIST collars,
which load only during a test, 0.39 mW. At the top (68.653 mW) the lanes take
52.71 mW and the top's own cells 15.94 mW: registers 9.30 mW over 2,488 flops,
almost all clocked in every cycle, the clock network 5.35 mW (3.33 mW of it in
the shared tree) and logic 1.29 mW. The spine alone draws 3.76 mW, because
its west pin registers follow the channelizer's pins in every cycle while a
beam brings a sample in 3.3% of them.

The sign-off's power does see a closed clock gate. Its activity gives the
output of the lane's engine gate 1.318e8 transitions a second against the
clock's 2.299e8, 0.5734 of the clock's edges, and the gate's enable is high
0.5734 of the time. A Verilator trace of the lane's workload run (194,049
cycles, the sign-off's ``workload_ns`` over the period) gives the enable high
in 111,264 cycles and the gated clock 111,264 rising edges, also 0.5734. No
``tool:`` row was needed.

Clock and data gating in the lane
---------------------------------

Gates were added on the lane's groups that load in a small part of the
cycles, each enable taken from the condition that loads the group
(Specification, section Clocks, resets and modes, and Design freeze). The
largest are the butterfly's input registers and first adder level (232
flops, each group loading in one gather phase, 12.8 to 14.3% of the cycles
against the engine gate's 57.3%), the Zadoff-Chu generator (39 flops, 5.2%),
the two-port collars outside a test and the port registers, which now load
with ``in_valid`` and ``seg_valid`` only. The collars' address and data
registers and the port registers are the data gating: they hold while their
macro or the lane ignores them.

A first version put the engine's sub-gates behind the engine's gate. At the
lane's tree stage that made the deepest branch, the tree builder added 62
delay buffers (15 before) and the registers' mean arrival rose from 1.73 to
2.43 ns at slow, so the sub-gates take the free-running clock and include the
engine's enable (3840c7f). A lane built with the gated RTL and the release
1.1 flow, through the ECO, drew 12.05 mW in the sign-off's power check alone
(registers 5.73 to 4.66 mW, clock network 2.93 to 3.00, combinational 2.58 to
2.46). Synthesis gives 15,529 cells against 16,091.

Clock gates at the top, withdrawn
---------------------------------

Gates on the top's idle groups (35 new, 51 in all) left 324 of its 2,482
flops on the free-running clock. The spine's west pin registers, which had
followed the channelizer's pins in every cycle, now load with their beam's
sample, and the time base's registers with ``tim_slot``. In the run at
3be6882 the top's own cells drew 6.302 mW against 15.941 mW:

.. list-table:: The top's own cells, sign-off groups (mW)
   :header-rows: 1

   * - group
     - release 1.1
     - gated top, 3be6882
   * - registers
     - 9.301
     - 2.215
   * - clock network
     - 5.348
     - 3.108
   * - combinational
     - 1.292
     - 0.979
   * - the top's own cells
     - 15.941
     - 6.302
   * - with the four lanes
     - 68.653
     - 54.846

The spine fell from 3.76 to 1.23 mW, the orderer from 2.27 to 0.36 mW and
the shared clock tree from 3.33 to 1.81 mW. Setup was +0.462 ns and hold
+0.036 ns at sign-off, and every check passed but one:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1786 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)

The change moved the sign-off's draw of mutants at the top. Release 1.1
caught 27 of 30 on its draw, and the same bench caught 26 of 30 on the
draw of the release 1.1 top with the gated lanes (the run at 47528ab).
The survivors of the gated top are in logic that the top's testbench does not
observe: a saturating ``SAMPLE_DROPS`` hold, the scan gate's ``test_mode`` at
RTL, a tracker memory bit that is never read back, a gate's test enable held
high, a lane collar's read flag without its reset, the Zadoff-Chu restart,
and in control logic the March write enable on reads, the wait counter's
compares and the scheduler's ``holdoff`` constant. Three attempts followed:

.. list-table:: The gated top's mutants, all modules
   :header-rows: 1

   * - attempt
     - caught of 30
   * - the locked testbench (3be6882)
     - 22
   * - a second testbench of the top's ports, ``tests/prach_top_checks_tb.sv``
       (an extra bench, which a release does not count)
     - 24
   * - the locked testbench with three times the proof time (``patience`` 12)
     - 22

The checks bench stays in the project (Verification, section Checks bench).
Since the bars hold at a release with the locked testbench alone, the top's
RTL went back to that of release 1.1 (ed0a085), and the top's power targets
are missed with this reason (README, Known limits).

Reset and scan-enable trees
---------------------------

The placement repair had built chains of up to twelve ``sg13g2_buf_1`` on the
top's core reset. ``flow/fanout_trees.tcl`` now replaces the repair's buffers
on each level's reset and scan-enable nets after global placement by a tree:
loads split by place into groups of at most eight behind an
``sg13g2_buf_4``, each level above by the same rule behind ``sg13g2_buf_8``,
the cells marked dont_touch so that later repairs keep the tree, and the tree
checked at once for slew, capacitance and fanout. It was judged at placement
and the tree stage on the release 1.1 inputs:

.. list-table:: Reset paths at placement and the tree stage, release 1.1 inputs (ns, slow unless marked)
   :header-rows: 1

   * - figure
     - chains
     - trees
   * - lane recovery from ``rst_n``, placement
     - +0.98
     - +2.39
   * - lane recovery, tree stage, slow and fast
     - +0.70, +2.66
     - +2.16, +3.12
   * - lane removal, tree stage, slow and fast
     - +0.49, +0.16
     - +0.64, +0.24
   * - top recovery from ``u_core_reset.stage2_reg``, placement
     - +1.26
     - +6.10
   * - top recovery, tree stage
     - +0.98
     - +5.75
   * - top removal, tree stage, fast
     - +0.31
     - +0.40
   * - lane cell area at the tree stage (um2)
     - 265,051
     - 268,694

The trees have four levels: the lane's ``rst_n`` 265 cells for 1,845 loads,
its ``scan_en`` 268, the top's core reset 327 for 2,274 loads and its
``scan_en`` 345. The insertion delay of the lane's reset tree is 0.82 to
1.40 ns at slow and 0.38 to 0.72 ns at fast. The first full run found the two
faults of Design review G1 and G2, both fixed before the run at 3be6882.

One Liberty
-----------

The flow now reads the platform's copy of the standard-cell Liberty, the
sign-off's (run record "Two copies of the standard-cell Liberty"). With the
release 1.1 RTL alone the lane ended the ECO 0.24 ns better. Flat timing times
hold and removal a second time with the kit's file. In the release run that
second session sets the flat figures at fast, hold +0.014 ns and removal
+0.102 ns, against +0.043 and +0.124 ns with the platform copy. Release 1.1,
built and timed with the kit's file alone, had +0.030 and +0.149 ns: the flow
now repairs hold against the platform copy, whose early paths are slower, so
the margin that the kit's file sees is smaller.

The clock path to the lanes
---------------------------

The lane's gates push its registers later. The tree builder builds each gated
branch below its gate and inserts delay buffers ahead of the shallower
branches until they meet the deepest, the engine's, whose gate hangs from the
root's branches and drives seven levels of its own. With thirteen more gates
the root net gets one more level, and the delay buffers rise from 15 to 34.

.. list-table:: Clock path to the lanes, slow unless marked
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - lane insertion delay, latency view, slow and fast (ns)
     - 1.671, 0.714
     - 2.045, 0.863
   * - lane registers behind the lane's pin, mean, slow and fast (ns)
     - 1.805, 0.759
     - 2.148, 0.902
   * - lane register skew, slow and fast (ns)
     - 0.448, 0.170
     - 0.459, 0.156
   * - lane SRAM lead at slow (ns)
     - 1.284 to 1.298
     - 1.334 to 1.355
   * - delay buffers of the lane's tree builder
     - 15
     - 34
   * - lane hold delay cells
     - 147
     - 106
   * - buffers in the top tree's delay chain, tree stage and after the ECO
     - 7, 6
     - 8, 8
   * - top register skew at slow (ns)
     - 0.298
     - 0.233
   * - top hold delay cells (``hold*`` and boundary cells)
     - 320
     - 176 (44 and 132)
   * - registers of both levels, flat, skew at slow (ns)
     - 0.457
     - 0.488

The lane's register skew at slow rose from 0.368 ns in release 1.0 to
0.448 ns in release 1.1. ``scripts/clock_leaves.tcl`` on the release 1.1
lane puts its ends at two places: seven registers hang directly on buffers of
the tree's fourth level, without a leaf buffer, and arrive at 1.58 to
1.67 ns, while the engine's gated branch, one gate and seven levels below the
root's first level, reaches its registers at 2.03 to 2.06 ns. The smaller
leaves of release 1.1 lengthened every leaf's delay, most in the deep gated
branch. In release 1.2 the ends are the free-running registers at 1.96 ns and
the accumulator's datapath, whose gate sits behind five of the tree builder's
delay buffers, at up to 2.44 ns. A shorter insertion delay would need the
engine's branch and the root's levels shortened together, which was not tried.

Release 1.1 against release 1.2
-------------------------------

Written by ``scripts/compare_releases.py --units`` from the build folders of
the baseline rebuild (9464ad8) and the release run. The unit tables take
``make power-units`` of each run, and each cell gives release 1.1 / release
1.2. ``clocked`` is the share of cycles in which the unit's flops see a clock
edge. The top's lanes carry the lane's own figure under macros.

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1
   :widths: 52 16 16 16

   * - figure
     - 1.1
     - 1.2
     - change
   * - lane sign-off verdict
     - PASS
     - PASS
     - same
   * - top sign-off verdict
     - PASS
     - PASS
     - same
   * - flat timing verdict
     - FLAT TIMING PASS
     - FLAT TIMING PASS
     - same
   * - lane logic cells
     - 14,641
     - 14,150
     - -491
   * - lane buffers
     - 2,223
     - 2,000
     - -223
   * - lane buffers named ``place*``
     - 1,443
     - 1,006
     - -437
   * - lane clock buffers and gates
     - 427
     - 536
     - +109
   * - lane delay cells
     - 147
     - 106
     - -41
   * - lane delay cells named ``hold*``
     - 147
     - 106
     - -41
   * - lane delay cells named ``eco_boundary*``
     - 0
     - 0
     - +0
   * - lane tie cells
     - 72
     - 72
     - +0
   * - lane antenna diodes
     - 16
     - 16
     - +0
   * - lane cells
     - 17,526
     - 16,880
     - -646
   * - top logic cells
     - 9,318
     - 9,421
     - +103
   * - top buffers
     - 1,868
     - 1,717
     - -151
   * - top buffers named ``place*``
     - 948
     - 535
     - -413
   * - top clock buffers and gates
     - 742
     - 765
     - +23
   * - top delay cells
     - 320
     - 176
     - -144
   * - top delay cells named ``hold*``
     - 287
     - 44
     - -243
   * - top delay cells named ``eco_boundary*``
     - 33
     - 132
     - +99
   * - top tie cells
     - 53
     - 54
     - +1
   * - top antenna diodes
     - 198
     - 190
     - -8
   * - top cells
     - 12,499
     - 12,323
     - -176
   * - cells of four lanes and the top
     - 82,603
     - 79,843
     - -2,760
   * - lane logic cells, area (um2)
     - 239,836
     - 235,799
     - -4,037
   * - lane buffers, area (um2)
     - 18,151
     - 21,040
     - +2,889
   * - lane clock buffers and gates, area (um2)
     - 9,166
     - 14,368
     - +5,202
   * - lane delay cells, area (um2)
     - 2,400
     - 1,731
     - -670
   * - lane tie cells, area (um2)
     - 523
     - 523
     - +0
   * - lane antenna diodes, area (um2)
     - 87
     - 87
     - +0
   * - lane cell area (um2)
     - 270,164
     - 273,548
     - +3,384
   * - top logic cells, area (um2)
     - 217,860
     - 218,169
     - +308
   * - top buffers, area (um2)
     - 16,257
     - 20,828
     - +4,570
   * - top clock buffers and gates, area (um2)
     - 18,679
     - 20,305
     - +1,626
   * - top delay cells, area (um2)
     - 5,166
     - 2,635
     - -2,531
   * - top tie cells, area (um2)
     - 385
     - 392
     - +7
   * - top antenna diodes, area (um2)
     - 1,078
     - 1,034
     - -44
   * - top cell area (um2)
     - 259,425
     - 263,362
     - +3,937
   * - lane outline (um)
     - 1,360.32 x 661.50
     - 1,360.32 x 661.50
     - +0.00 x +0.00
   * - top outline (um)
     - 2,800.80 x 2,003.40
     - 2,800.80 x 2,003.40
     - +0.00 x +0.00
   * - lane power corner, mode and run
     - typ_1p20V_25C, func, test=workload
     - typ_1p20V_25C, func, test=workload
     - same
   * - lane power, total (mW)
     - 13.178
     - 12.136
     - -1.042
   * - lane power, clock (mW)
     - 2.928
     - 3.093
     - +0.165
   * - lane power, sequential (mW)
     - 5.733
     - 4.658
     - -1.075
   * - lane power, combinational (mW)
     - 2.576
     - 2.445
     - -0.132
   * - lane power, macro (mW)
     - 1.941
     - 1.941
     - -0.000
   * - lane power, leakage (mW)
     - 0.004
     - 0.004
     - +0.000
   * - top power corner, mode and run
     - typ_1p20V_25C, func, test=workload
     - typ_1p20V_25C, func, test=workload
     - same
   * - top power, total (mW)
     - 68.653
     - 64.595
     - -4.058
   * - top power, clock (mW)
     - 5.348
     - 5.435
     - +0.086
   * - top power, sequential (mW)
     - 9.301
     - 9.301
     - -0.000
   * - top power, combinational (mW)
     - 1.292
     - 1.315
     - +0.023
   * - top power, macros and the four lanes (mW)
     - 52.712
     - 48.544
     - -4.167
   * - top power, leakage (mW)
     - 0.004
     - 0.004
     - +0.000
   * - top mean register clock arrival at slow (ns)
     - 2.531
     - 2.829
     - +0.299
   * - lane mean register clock arrival from its pin at slow (ns)
     - 1.806
     - 2.148
     - +0.342
   * - u_lane0 registers less the top's, flat at slow (ns)
     - -0.019
     - 0.002
     - +0.021
   * - u_lane1 registers less the top's, flat at slow (ns)
     - -0.018
     - -0.026
     - -0.008
   * - u_lane2 registers less the top's, flat at slow (ns)
     - -0.010
     - -0.003
     - +0.007
   * - u_lane3 registers less the top's, flat at slow (ns)
     - -0.011
     - 0.001
     - +0.012
   * - u_lane0 registers less the top's, flat at fast (ns)
     - 0.003
     - 0.005
     - +0.002
   * - u_lane1 registers less the top's, flat at fast (ns)
     - 0.007
     - -0.001
     - -0.008
   * - u_lane2 registers less the top's, flat at fast (ns)
     - 0.012
     - 0.012
     - +0.000
   * - u_lane3 registers less the top's, flat at fast (ns)
     - 0.012
     - 0.015
     - +0.003
   * - lane clock skew at slow (ns)
     - 0.448
     - 0.459
     - +0.011
   * - top clock skew at slow (ns)
     - 0.298
     - 0.233
     - -0.065
   * - clock skew over both levels at slow (ns)
     - 0.457
     - 0.488
     - +0.031
   * - lane clock skew at fast (ns)
     - 0.170
     - 0.156
     - -0.014
   * - top clock skew at fast (ns)
     - 0.107
     - 0.096
     - -0.011
   * - clock skew over both levels at fast (ns)
     - 0.179
     - 0.175
     - -0.004
   * - lane setup slack (ns)
     - 0.570
     - 0.477
     - -0.094
   * - lane hold slack (ns)
     - 0.078
     - 0.046
     - -0.032
   * - top setup slack (ns)
     - 0.516
     - 0.233
     - -0.283
   * - top hold slack (ns)
     - 0.060
     - 0.043
     - -0.017
   * - flat timing parasitics
     - extracted
     - extracted
     - same
   * - flat setup slack (ns)
     - 0.269
     - 0.233
     - -0.036
   * - flat hold slack (ns)
     - 0.030
     - 0.043
     - +0.013
   * - flat recovery slack (ns)
     - 1.554
     - 2.948
     - +1.394
   * - flat removal slack (ns)
     - 0.149
     - 0.124
     - -0.025
   * - lane static IR drop (%)
     - 0.146
     - 0.132
     - -0.014
   * - top static IR drop (%)
     - 0.156
     - 0.175
     - +0.019

.. list-table:: prach_lane power by unit, release 1.1 / release 1.2
   :header-rows: 1

   * - unit
     - flops
     - clocked
     - registers mW
     - clock mW
     - combinational mW
     - macros mW
     - total mW
   * - ``prach_lane``
     - 115 / 115
     - 1.000 / 0.244
     - 0.510 / 0.141
     - 0.075 / 0.024
     - 0.003 / 0.003
     - 0.000 / 0.000
     - 0.588 / 0.169
   * - ``u_acc``
     - 82 / 82
     - 1.000 / 1.000
     - 0.432 / 0.432
     - 0.149 / 0.194
     - 0.000 / 0.000
     - 0.036 / 0.036
     - 0.618 / 0.662
   * - ``u_acc.u_collar``
     - 17 / 17
     - 1.000 / 0.000
     - 0.084 / 0.001
     - 0.008 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.093 / 0.001
   * - ``u_accumulate``
     - 258 / 258
     - 0.130 / 0.064
     - 0.225 / 0.143
     - 0.052 / 0.066
     - 0.011 / 0.012
     - 0.000 / 0.000
     - 0.289 / 0.221
   * - ``u_bank0``
     - 76 / 76
     - 1.000 / 1.000
     - 0.450 / 0.449
     - 0.110 / 0.085
     - 0.007 / 0.007
     - 0.024 / 0.024
     - 0.591 / 0.565
   * - ``u_bank0.u_collar``
     - 18 / 18
     - 1.000 / 1.000
     - 0.090 / 0.091
     - 0.005 / 0.007
     - 0.001 / 0.001
     - 0.000 / 0.000
     - 0.096 / 0.098
   * - ``u_bank1``
     - 44 / 44
     - 1.000 / 1.000
     - 0.281 / 0.281
     - 0.018 / 0.020
     - 0.002 / 0.001
     - 0.024 / 0.024
     - 0.324 / 0.327
   * - ``u_bank1.u_collar``
     - 18 / 18
     - 1.000 / 1.000
     - 0.090 / 0.090
     - 0.000 / 0.000
     - 0.001 / 0.001
     - 0.000 / 0.000
     - 0.090 / 0.090
   * - ``u_engine``
     - 196 / 196
     - 0.573 / 0.523
     - 0.683 / 0.647
     - 0.592 / 0.543
     - 0.193 / 0.176
     - 0.000 / 0.000
     - 1.469 / 1.366
   * - ``u_engine.u_butterfly``
     - 335 / 335
     - 0.614 / 0.316
     - 1.288 / 1.087
     - 0.283 / 0.308
     - 0.554 / 0.422
     - 0.000 / 0.000
     - 2.125 / 1.817
   * - ``u_engine.u_multiplier``
     - 188 / 188
     - 0.573 / 0.573
     - 0.816 / 0.821
     - 0.105 / 0.091
     - 1.695 / 1.690
     - 0.000 / 0.000
     - 2.615 / 2.601
   * - ``u_engine.u_zadoff_chu``
     - 31 / 31
     - 0.573 / 0.052
     - 0.087 / 0.012
     - 0.007 / 0.008
     - 0.004 / 0.004
     - 0.000 / 0.000
     - 0.097 / 0.024
   * - ``u_ingest``
     - 100 / 100
     - 0.103 / 0.103
     - 0.073 / 0.072
     - 0.040 / 0.033
     - 0.012 / 0.011
     - 0.000 / 0.000
     - 0.124 / 0.116
   * - ``u_picker``
     - 426 / 427
     - 0.119 / 0.047
     - 0.255 / 0.105
     - 0.054 / 0.037
     - 0.021 / 0.018
     - 0.000 / 0.000
     - 0.330 / 0.160
   * - ``u_work``
     - 50 / 50
     - 1.000 / 1.000
     - 0.283 / 0.283
     - 0.043 / 0.035
     - 0.021 / 0.022
     - 1.857 / 1.857
     - 2.205 / 2.197
   * - ``u_work.u_collar``
     - 17 / 17
     - 1.000 / 0.000
     - 0.086 / 0.001
     - 0.018 / 0.000
     - 0.010 / 0.010
     - 0.000 / 0.000
     - 0.114 / 0.012
   * - ``clock tree, shared``
     - 0 / 0
     - - / -
     - 0.000 / 0.000
     - 1.368 / 1.636
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 1.368 / 1.636
   * - ``logic, shared``
     - 0 / 0
     - - / -
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.043 / 0.066
     - 0.000 / 0.000
     - 0.043 / 0.066
   * - ``total``
     - 1,971 / 1,972
     - - / -
     - 5.733 / 4.658
     - 2.928 / 3.093
     - 2.576 / 2.445
     - 1.941 / 1.941
     - 13.178 / 12.136
   * - ``u_command_gate``
     - - / 0
     - - / -
     - - / 0.000
     - - / 0.002
     - - / 0.000
     - - / 0.000
     - - / 0.002
   * - ``u_fields_gate``
     - - / 0
     - - / -
     - - / 0.000
     - - / 0.002
     - - / 0.000
     - - / 0.000
     - - / 0.002
   * - ``u_sample_gate``
     - - / 0
     - - / -
     - - / 0.000
     - - / 0.002
     - - / 0.000
     - - / 0.000
     - - / 0.002

.. list-table:: prach_top power by unit, release 1.1 / release 1.2
   :header-rows: 1

   * - unit
     - flops
     - clocked
     - registers mW
     - clock mW
     - combinational mW
     - macros mW
     - total mW
   * - ``prach_top``
     - 0 / 0
     - - / -
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
   * - ``u_core_reset``
     - 2 / 2
     - 1.000 / 1.000
     - 0.015 / 0.015
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.015 / 0.015
   * - ``u_lane0``
     - 1,971 / 1,972
     - - / -
     - 0.000 / 0.000
     - 0.024 / 0.019
     - 0.019 / 0.020
     - 13.178 / 12.136
     - 13.220 / 12.175
   * - ``u_lane1``
     - 1,971 / 1,972
     - - / -
     - 0.000 / 0.000
     - 0.023 / 0.028
     - 0.003 / 0.003
     - 13.178 / 12.136
     - 13.204 / 12.167
   * - ``u_lane2``
     - 1,971 / 1,972
     - - / -
     - 0.000 / 0.000
     - 0.023 / 0.027
     - 0.027 / 0.025
     - 13.178 / 12.136
     - 13.228 / 12.188
   * - ``u_lane3``
     - 1,971 / 1,972
     - - / -
     - 0.000 / 0.000
     - 0.023 / 0.027
     - 0.022 / 0.017
     - 13.178 / 12.136
     - 13.223 / 12.180
   * - ``u_mbist``
     - 95 / 95
     - 1.000 / 1.000
     - 0.486 / 0.482
     - 0.051 / 0.064
     - 0.008 / 0.008
     - 0.000 / 0.000
     - 0.546 / 0.554
   * - ``u_order``
     - 94 / 94
     - 1.000 / 1.000
     - 0.508 / 0.510
     - 0.145 / 0.110
     - 0.004 / 0.004
     - 0.000 / 0.000
     - 0.658 / 0.624
   * - ``u_orderer``
     - 629 / 629
     - 0.593 / 0.593
     - 1.794 / 1.793
     - 0.471 / 0.474
     - 0.008 / 0.003
     - 0.000 / 0.000
     - 2.273 / 2.270
   * - ``u_reg_frontend``
     - 88 / 88
     - 1.000 / 1.000
     - 0.195 / 0.195
     - 0.220 / 0.219
     - 0.003 / 0.002
     - 0.000 / 0.000
     - 0.417 / 0.416
   * - ``u_regfile``
     - 147 / 147
     - 1.000 / 1.000
     - 0.721 / 0.721
     - 0.068 / 0.076
     - 0.003 / 0.003
     - 0.000 / 0.000
     - 0.793 / 0.801
   * - ``u_report``
     - 670 / 670
     - 0.236 / 0.236
     - 0.730 / 0.737
     - 0.343 / 0.358
     - 0.003 / 0.002
     - 0.000 / 0.000
     - 1.076 / 1.097
   * - ``u_scan_gate``
     - 0 / 0
     - - / -
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
   * - ``u_scheduler``
     - 163 / 163
     - 1.000 / 1.000
     - 0.766 / 0.771
     - 0.039 / 0.062
     - 0.008 / 0.009
     - 0.000 / 0.000
     - 0.814 / 0.843
   * - ``u_spine``
     - 312 / 312
     - 1.000 / 1.000
     - 2.495 / 2.485
     - 0.347 / 0.315
     - 0.915 / 0.977
     - 0.000 / 0.000
     - 3.756 / 3.778
   * - ``u_tracker``
     - 140 / 140
     - 1.000 / 1.000
     - 0.750 / 0.750
     - 0.144 / 0.111
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.895 / 0.861
   * - ``u_tracking``
     - 33 / 33
     - 1.000 / 1.000
     - 0.164 / 0.161
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.164 / 0.161
   * - ``u_window``
     - 115 / 115
     - 1.000 / 1.000
     - 0.676 / 0.680
     - 0.099 / 0.094
     - 0.184 / 0.184
     - 0.000 / 0.000
     - 0.960 / 0.957
   * - ``clock tree, shared``
     - 0 / 0
     - - / -
     - 0.000 / 0.000
     - 3.326 / 3.450
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 3.326 / 3.450
   * - ``logic, shared``
     - 0 / 0
     - - / -
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.086 / 0.057
     - 0.000 / 0.000
     - 0.086 / 0.057
   * - ``total``
     - 10,372 / 10,376
     - - / -
     - 9.301 / 9.301
     - 5.348 / 5.435
     - 1.292 / 1.315
     - 52.712 / 48.544
     - 68.653 / 64.595

Failed or not run
-----------------

- The top's clock gates (3be6882) were not signed off: the top's mutants
  stay below the bar with the locked testbench. They are withdrawn, and the
  top's power targets are missed (README, Known limits).
- No attempt shortened the lane's insertion delay: it rose by 0.37 ns at slow
  with the gates, and the top's delay chain grew by two buffers to meet it.
- The trees' own power was not measured apart. They sit on nets that do not
  toggle in the workload, so they add leakage and cell area alone (the lane's
  552 tree buffers, 8,666 um2).
- ``scan_en``'s tree is timed in no mode: the sign-off holds ``scan_en`` by
  case analysis in every mode, and its insertion delay was measured at
  placement only.
- The cause of the CI crash of Design review P1 was not found. The function
  checks now run one level after the other; ``.ci/run`` passed on a clean
  clone with an empty ``HOME`` at 83266d9 in 12 min 40 s and at c578328 in
  12 min 38 s, and in all eight
  runs of the investigation, side by side or not.
- The checks bench counts for the top's mutants and coverage in ``make
  signoff`` and CI, but not at a release, where the locked testbench alone
  must reach the bars.
- The stricter copy of the kit's antenna deck from the sign-off's help ran by
  hand on the release top's GDS (6 minutes): four pairs of gates at
  cumulative ratios of 231.6, 218.7, 202.3 and 201.4 against 200, the first
  over the 220 that the help allows (release 1.1: 209.0 and 205.5). They were
  not traced. The sign-off's own antenna check passes the layout.
