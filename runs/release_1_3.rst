Release 1.3
===========

Release 1.3 changes the testbenches, their cases and the reporting scripts,
and keeps the RTL, constraints, flow and limits of release 1.2, so its layout
is that of release 1.2. The aim is a bench that shows every behaviour of the
specification that a drawn mutant can change, so that the top's own clock
gates (the RTL of d258143, withdrawn in release 1.2) can return with the
testbench locked. The timing answers of this release are in the run record
"Top setup after release 1.2" (``runs/release_1_3_timing.rst``).

Release 1.2's record
--------------------

Release 1.2's figures first stand in ``runs/signoff.csv`` at a0c9108. The
commit that the README named, 2a37eb2, has the same inputs to every flow
stage and check, but its ``runs/signoff.csv`` held release 1.1's figures, so
a ``make signoff`` of it without ``--record`` fails ``record``. A plain
``make signoff`` of f4ea002, whose record and inputs equal those of a0c9108,
from a fresh clone with an empty ``build/`` (70 minutes, run
``release_1_2_check``) gave:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prach_top: 31 passed; not applicable: frozen, rebuilt, faults
   FLAT TIMING PASS
   LANE MODEL PASS: no arc more than 5 ps optimistic
   SCAN SHIFT PASS
   X AFTER RESET PASS
   LAYOUT PASS
   NETLIST MBIST PASS

Every figure equals the release run's (lane 12.1359 mW, top 64.5949 mW, top
setup +0.233099 ns). From this release on, a release is the commit whose
``runs/signoff.csv`` holds its run's figures, and the release run is a plain
``make signoff`` of it.

The top's setup and the kit's Liberty
-------------------------------------

The run record "Top setup after release 1.2" answers the other two
findings from the release 1.2 databases. The top's five worst setup
endpoints are one cone of the orderer, from the order memory's read-data
register ``order_dout[25]_reg`` to ``u_orderer.list_lane[9]``, ``[11]``,
``[8]`` and ``list_pos[4]``, ``[5]``, in ``func`` and ``mbist``, with the
launch clock at 3.051 ns and the capture clock at 2.646 ns at slow. It lost
1.114 ns against release 1.1, 0.11 ns in the clock branches below
``clkbuf_0_clk_regs`` and 1.00 ns in the data path. Release 1.1's flow timed
with the kit's Liberty, saw the cone as its worst path and upsized its
``nor4`` and buffered the ``nand4``'s six loads. With the platform copy the
cone stayed as synthesized, above the ECO's margin, and the ECO's rerouting
then cost it 0.147 ns. The fix for the next release is to repair the top's
setup against the kit's slow Liberty, or with about 0.3 ns more margin, and
to leave the ECO room for its own rerouting. Flat timing now also times setup
and recovery at slow with the kit's files and lists a miss there. In this
release run that is setup -0.041 ns on four endpoints of the same cone and
recovery +2.892 ns, against +0.233 and +2.948 ns with the platform copy.

Bench changes
-------------

Every check of release 1.2's benches stays. Verification lists each run.

.. list-table:: Top bench (``tb/prach_top_tb.sv``, ten runs)
   :header-rows: 1
   :widths: 35 65

   * - change
     - what it adds
   * - the checks bench's four runs folded into ``mbist``, ``regs`` and
       ``resets``; ``tests/prach_top_checks_tb.sv`` and the extra bench
       entry removed
     - the BIST pins in every cycle, the exact BIST duration, exact
       ``SAMPLE_DROPS`` and ``DROP_COUNT``, the report queue across
       ``rst_n`` and the ``test_mode`` reset bypass now count at a release
   * - ``mbist_done`` and ``mbist_fail`` judged in every cycle of every run;
       ``reg_rdata`` 0 whenever ``reg_ack`` is low
     - a flicker of ``mbist_fail``, a late fall of ``mbist_done`` (within
       three cycles of a pin start)
   * - ``rst_n`` in the middle of March reads of both groups, with a sample
       and a register read in the first cycle after it, and the next BIST in
       full; ``reg_rst_n`` during a BIST
     - what a reset of each domain leaves during a BIST
   * - reads of ``MBIST_CYCLES`` during a BIST
     - the cycle whose value a register read returns
   * - root 138 on beam 0 in the case ``mbist``
     - an even root in lane 0, for the Zadoff-Chu step at the restart bin
   * - a hard-limited tone on beam 0 over occasion 4 of ``tracking``
     - butterfly overflow in lane 0 (written after the seeded survivors had
       been seen)
   * - each odd sample in the cycle after the even one in ``tracking``, and
       a beam-3 preamble on the quarter boundary at lag 128 in its
       occasion 3
     - a sample that meets a write held back by an engine read in the lane's
       write buffer, a rising last power of a quarter (written after the
       seeded survivors had been seen)
   * - the case ``ties`` (weak noise on beam 0, ``THRESHOLD`` 0) at the end
       of ``regs``
     - equal sums of two lags two apart for the second list entry (written
       after the seeded survivors had been seen)

.. list-table:: Lane bench (``tb/prach_lane_tb.sv``, nine runs)
   :header-rows: 1
   :widths: 35 65

   * - change
     - what it adds
   * - run ``saturation`` (226 segments over one full-scale window,
       ``tests/cases/lane_saturation``)
     - the accumulator's saturation at 2\ :sup:`32` − 1 and the candidate
       power's at 2\ :sup:`24` − 1, with their lines covered
   * - a clear in pass 8 of a window whose strongest lag is 254, at the end
       of ``clear``
     - a power left in the engine's pipeline by a clear
   * - runs ``roots`` and ``ties`` (``tests/cases/lane_roots`` and
       ``lane_ties``), a ``pk_ready`` pulse train in ``roots``
     - every bit of the root as given and as reduced, equal and near-equal
       sums at the quarter boundaries, pulses that must take nothing
       (written after the seeded survivors had been seen)
   * - ``bist_en`` falling eight cycles after the last March operation, a
       ``seg_clear`` before the first March, the overrun count of the
       full-rate stream held at 125
     - the collars' busy term, a lost second write-buffer entry (written
       after the seeded survivors had been seen)

The specification and Interface now state what a reset of each domain leaves
during a BIST, what a macro returns in a write cycle, when a register read
samples its register, where ``SAMPLE_DROPS``, ``DROP_COUNT`` and
``OVERRUNS`` saturate, and how the accumulator saturates.

Mutants and coverage
--------------------

Every figure below is a sign-off run of design, bench and mutants (coverage
where given), one per draw, with the benches that count at a release alone:
the sign-off's own draw and ``--seed 1`` and ``--seed 2``. The columns are
the bench of release 1.2 (for the top, the design's own bench alone, as the
sign-off reports it beside the figure with the extra bench), the benches
after the tests for the own draws were written (8051fc7, before any seeded
draw had been run), and the release benches (00dab8f). The seeded draws were
first run at 8051fc7. The tests added after it, listed above as written
after the seeded survivors had been seen, were written with those survivors
in hand, so the seeded figures of the last column no longer measure the
benches blind. The bars are 26 of 30 over all modules and 14 of 20 in
control logic. The seeded figures of the last column were run at 8ff4cd7
(top) and f07ebdd (lane), whose benches and cases are those of 00dab8f, and
the own draws there equal those of the release run.

.. list-table:: Release 1.2's RTL, caught of 30 (all) and of 20 (control)
   :header-rows: 1

   * - level and draw
     - release 1.2 benches
     - 8051fc7
     - 00dab8f
   * - top, own draw
     - 26, 15
     - 27, 15
     - 27, 15
   * - top, ``--seed 1``
     - 23, 15 (25 with the checks bench)
     - 25, 15
     - **25**, 16
   * - top, ``--seed 2``
     - 25, 17
     - 25, 17
     - 27, 19
   * - lane, own draw
     - 27, 20
     - 27, 20
     - 27, 20
   * - lane, ``--seed 1``
     - 23, 15
     - 23, 15
     - 26, 16
   * - lane, ``--seed 2``
     - 29, 15
     - 29, 15
     - 30, 17

.. list-table:: Gated top trial (d258143's top with release 1.2's lane, branch never merged), caught of 30 and of 20
   :header-rows: 1

   * - draw
     - release 1.2 benches
     - 8051fc7
     - 4885e1a
     - 00dab8f
   * - own draw
     - 22, 15 (24 with the checks bench; run at 3be6882)
     - 26, 15
     - 26, 15
     - 26, 15
   * - ``--seed 1``
     - 23, 15 (25 with the checks bench)
     -
     - 25, 15
     - 25, 16
   * - ``--seed 2``
     - 23, 18 (24 with the checks bench)
     -
     - 26, 18
     - 27, 19

Release 1.2's RTL misses the bar over all modules at the top's ``--seed 1``
by one mutant, and every other draw of both levels reaches both bars. The
gated top reaches both bars at its own draw (26 of 30 and 15 of 20, against
22 with its locked bench), which is the figure that lets the next release put
the top's gates back with these benches locked. At ``--seed 1`` it is one
short as well (25 of 30), with the same kind of survivors as release 1.2's
RTL (the scheduler's ``idle_pin``, ``power_qq`` and ``idle_cycles`` without
their resets, a scan gate) and one of its own in the orderer. Each figure of
the trial is a run in a copy on a branch that never lands, with the top's
RTL of d258143 and everything else of the commit named.

.. list-table:: Coverage, lines and branches
   :header-rows: 1

   * - level
     - release 1.2
     - release 1.3
   * - top
     - 99.9%, 98.8%
     - 99.9%, 98.8%
   * - lane
     - 99.7%, 98.4%
     - 100%, 99.2%

The lane's two saturation lines are now covered. The branches left at the
lane are the empty else arms of ``restart`` in the Zadoff-Chu generator and
of ``candidate_valid`` in the candidate list, whose registers are clocked
only while their condition holds.

Bench run time
^^^^^^^^^^^^^^

The sign-off's figure ``rtl_simulation_s`` (all runs of a bench, as the
sign-off builds and runs them) is 32.8 s for the top's ten runs
(release 1.2: 26.6 s) and 2.0 s for
the lane's nine (release 1.2: 0.8 s), against the 40 s allowed.
Verification gives each run's time.

Survivors
---------

Each survivor of the draws that the job set is answered in Verification
(sections Top mutants, Seeded draws, Mutants that no test reaches and Seeded
lane draws) by the run that now catches it or by the reason that no legal use
at the ports shows it. The reasons were worked out from the RTL by hand,
three of the lane's with the scripts in ``scripts/proofs/``, which step
hand-written models of the registers, and no formal tool was run on them.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - draw
     - caught by a new test
     - reason
   * - top, own draw of release 1.2
     - 19 (``mbist``, root 138 on beam 0)
     - 6, 18, 23, control 94, 96, 97, 99, 111
   * - gated top, own draw
     - 15 (``mbist_fail`` in every cycle), 18 (``resets``, the queue's room
       after a reset), 19 (``mbist``), 23 (``mbist``, reads of
       ``MBIST_CYCLES`` during a BIST)
     - 7, 10, 17, 22, control 93, 95, 97, 99, 112
   * - lane, own draw of release 1.2
     -
     - 3, 15, 27 (``scripts/proofs/``)
   * - top, ``--seed 1``
     - control 110 (``tracking``, paired samples)
     - 4, 9, 11, 17, 22, control 94, 109, 114, 116
   * - top, ``--seed 2``
     - 2 (``regs``, case ``ties``), 4 (``tracking``, tone on beam 0), control
       90 (``tracking``), 114 (``tracking``, paired samples)
     - 5, 25, 27, control 113
   * - lane, ``--seed 1``
     - 13 (``roots``), 24, 27 (``ties``), control 105 (``bist``)
     - 16, 18, 20, 28, control 91, 95, 104, 107
   * - lane, ``--seed 2``
     - 18 (``ties``), control 95 (``roots``), 98 (``overrun``)
     - control 90, 91, 108

The top's survivors 112 of the gated draw and 19 of release 1.2's draw lie
in the lane. The lane bench now catches the first with the new end of its run
``clear``, and caught the second already, but the top's figure counts only
the top's bench.

Two of the reasons rest on the sign-off's mutant runs starting every flop
at a fixed value. Survivor 17 of the top's ``--seed 1`` (the register
port's ``idle_cycles`` without its reset) delays the first register request
after a power-up by one or two ``reg_clk`` cycles from start values 5 or 6,
which the runs do not use, and Interface gives no acknowledge latency that
this would break. The scan-gate faults of both seeds (22 and 25) would put
the chain's last flop on ``scan_out`` in a netlist with ``test_mode`` low,
and at RTL the lane's ``scan_out`` is the constant 0. No netlist was
simulated with them.

Release run
-----------

The release run is one plain ``make signoff`` of 00dab8f from a fresh clone
with an empty ``build/`` (71 minutes, ``real`` 4,268 s, on 15 cores beside
the gated trial's mutant runs). 00dab8f holds release 1.2's figures in
``runs/signoff.csv``, and the run compared with them. ``signoff run
--release`` ran afterwards on both levels of the run's folders.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff`` on ``prach_lane``
     - ``SIGNOFF PASS prach_lane: 30 passed``, ``record`` 16 of 16
   * - ``signoff`` on ``prach_top``
     - ``SIGNOFF PASS prach_top: 31 passed``, ``record`` 18 of 18
   * - ``scripts/flat_timing.py``
     - ``FLAT TIMING PASS, 2 late misses with the kit's Liberty listed``:
       setup +0.233 ns, hold +0.014 ns, recovery +2.948 ns, removal
       +0.102 ns; with the kit's file at slow setup -0.041 ns (four
       endpoints, listed) and recovery +2.892 ns
   * - ``scripts/compare_lane_model.py``
     - ``LANE MODEL PASS``: 0.001 ns setup, 0.000 ns hold optimism
   * - ``scripts/scan_shift.py``, ``scripts/x_after_reset.sh``
     - ``SCAN SHIFT PASS``, ``X AFTER RESET PASS``
   * - ``scripts/check_layout.py``, ``scripts/check_floorplan.py``
     - ``LAYOUT PASS``, floorplan 15 of 15 at both levels
   * - ``collar_distance.tcl``, ``scripts/netlist_mbist.sh``
     - pass; ``NETLIST MBIST PASS`` at 8,007 cycles
   * - ``make cell-classes``, ``make power-units``
     - pass, with tables equal to release 1.2's
   * - ``signoff run --release``
     - lane ``SIGNOFF PASS prach_lane: 30 passed``, top ``SIGNOFF PASS prach_top: 31 passed``

The layout is release 1.2's. Every figure that the sign-off records or
reports for the layout (cells, areas, wire length, power, slacks, clock
arrivals, IR drop) equals that of the release 1.2 run, as do the layout
checks' output, the cell and power tables and the flat timing figures. The
sign-off's figures that differ are those of the benches: ``rtl_simulation_s``
(lane 0.8 to 2.0 s, top 26.6 to 32.8 s), coverage and the mutant share.
Both levels' GDS files compare equal to those of the release 1.2 run under
KLayout's ``LayoutDiff`` (cells, layers and shapes), though their bytes
differ.

``.ci/run`` on clean clones with an empty ``HOME`` passed at 0a50a38 (the
benches of 00dab8f) in 857 s, beside the release run, and at 1b4a3e4 in
757 s (release 1.2: 12 minutes 40 s), each with 190 of 190 start-state
runs.

Failed or not run
-----------------

- The top's ``--seed 1`` draw misses the bar over all modules by one (25 of
  30). Its five survivors have reasons, and no test was found for them.
- A release run was started at 4885e1a, before the last bench change
  (8ff4cd7), and stopped during the top's routing. The release run is the one
  at 00dab8f.
- The reasons for the survivors were worked out by hand from the RTL, some
  checked by simulating the fault applied to a copy of the RTL outside the
  sign-off. No formal tool was run on them. The lane's three proofs step
  hand-written models, not the RTL.
- The saturating counters ``SAMPLE_DROPS``, ``DROP_COUNT`` and ``OVERRUNS``
  are tested below saturation only.
- Two new statements of Interface are checked loosely by the bench: the
  cycle in which ``mbist_fail`` takes the new result (about 260 cycles
  before ``mbist_done``; the bench checks that it changes once), and the
  extra synchronizer edge allowed on a register read (a window of one
  cycle).
- The seeded draws of the gated top were measured for information; their
  survivors that are not in release 1.2's draws (orderer lines 142 and 404
  of the gated RTL) were not analysed.
- Flat setup with the kit's own Liberty is -0.041 ns and is listed, not
  closed, and the flow fix for the top's setup loss (Q2) was not tried (run
  record "Top setup after release 1.2").
- The stricter antenna deck was not run on this release; the layout is
  release 1.2's, whose result it keeps.
