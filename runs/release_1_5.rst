Release 1.5
===========

Release 1.5 repairs two faults of the lane that release 1.4 (ede1e87) showed
with inputs that the documents allow: the Zadoff-Chu reference was not the
spectrum of the TS 38.211 preamble, and a beam's samples in consecutive cycles
could overflow the lane's history write buffer. Both repairs change the lane's
RTL, so both levels are laid out again. The testbenches take the new runs
``preamble`` and ``bunched`` at the top and ``bunched`` and ``lost`` in the
lane, and every case is generated again from the corrected model.

Changes and their causes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - change
     - cause
     - fix
   * - the Zadoff-Chu step (``prach_engine_zadoff_chu``)
     - The generator stepped by the root, which is the time-domain sequence
       *x*\ :sub:`u` placed on the subcarriers. A TS 38.211 preamble of roots
       1, 2, 25 and 129 at lags 124, 169, 245 and 20 gave no report; the
       matching root was −*u*\ :sup:`−1` mod 139, at another lag.
     - Step −*u*\ :sup:`−1` mod 139 and first difference (step − 1)/2 mod
       139 (Processing, section Zadoff-Chu product). The model's reference is
       tested against a DFT of *x*\ :sub:`u` computed on its own, and a
       floating-point correlation finds the full peak at the true lag for
       roots 1, 2, 25, 70, 129 and 138.
   * - the write buffer (``prach_ingest``)
     - Pass 0 reads a bank in two consecutive cycles whenever *s* + *n* and
       *s* + *n* + 64 lie in different banks, and a third sample in
       consecutive cycles then found the two-entry buffer full: it was lost
       and counted in ``OVERRUNS``.
     - Three entries and a direct write for a sample that finds the buffer
       empty and its bank free. ``scripts/write_buffer_bound.py --direct``
       (below) gives the bound of five samples and the six-cycle wait that
       the Interface now states, with beam 0 at its nominal pace.
   * - area of the two units, and the lane outline one row taller
     - The first repair (four entries that shift, and a table of the 138
       inverses) placed the lane at 54.1% (``t1``), over the 52% of the
       specification; four entries in a ring on the taller outline still came
       to 52.25% (``t2``).
     - The step is found by counting at the segment start, the cosine and
       sine table reflects phases above 69, and the buffer is the three-entry
       ring with the direct write; the lane is 665.28 um tall, the outline
       that its die-area goal allows. 51.40% in ``t3`` and the release run.
   * - a lane input's diode on that pin's own track (``flow/block_diodes.tcl``)
     - In ``t1`` the sign-off's antenna check found ``u_lane3/seg_offset[7]``
       at a ratio of 1,174 on Metal4: synthesis joins ``seg_pick`` and
       ``seg_offset[7]`` into one net, and the diode of the neighbouring
       ``seg_pick`` pin, within reach, was taken for both.
     - A pin counts only a diode on its own track.
   * - a leaf buffer beside a register with a slow clock edge, and a delay
       cell where hold repair gives up (``flow/eco.tcl``)
     - In ``t3`` the sign-off found ``u_spine.g_beam[3].u_lane_gate.enable_reg``
       (``pin_valid[3]``) on a fourth-level tree net at 165 ps of clock slew
       at typical, over 150 ps, and ``u_orderer.merge_threshold[19]_reg/SCD``
       at -0.010 ns of hold at fast, which ``repair_timing`` had left
       (``RSZ-0064``).
     - The top's ECO puts a ``sg13g2_buf_4`` beside every register over
       0.19 ns of clock slew at slow, and a delay cell at every endpoint
       left under 0 ns of hold whose setup has 1 ns to spare.
   * - the longest delay cell at the lane-output pin registers
     - In ``t3`` flat timing found the top's side of ``u_lane2/pk_data[0]`` to
       ``u_orderer.data_pin[67]_reg`` at +0.009 ns of hold at fast, and
       -0.013 ns with the kit's file, against a budget of 0.
     - ``sg13g2_dlygate4sd3_1`` in place of ``sg13g2_dlygate4sd2_1``.
   * - flat timing ignores antenna diodes at a lane port
     - In ``t3`` every lane's ``bist_data`` was listed as untimed, because the
       lane's flow put a diode on that port's net and the script took the
       diode's pin as a leaf of the port, which no path crosses.
     - The diode's pin is not a leaf.

The write buffer's bound
------------------------

``scripts/write_buffer_bound.py`` models the buffer cycle by cycle against
every stretch of pass 0's reads (1,482 distinct windows over all 256 segment
starts), runs of one to seven samples in consecutive cycles, every placement
and every position of a 128-sample bank boundary in the run. Samples lost
(longest wait from entering the buffer to its write request, in cycles):

.. list-table::
   :header-rows: 1

   * - buffer
     - run of 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - two entries (release 1.4)
     - 0 (4)
     - 1
     - 1
     - 2
     - 2
     - 3
   * - four entries, ring (``t2``)
     - 0 (4)
     - 0 (5)
     - 0 (6)
     - 0 (7)
     - 0 (8)
     - 1
   * - two entries, direct write
     - 0 (3)
     - 0 (4)
     - 1
     - 1
     - 2
     - 2
   * - three entries, direct write (release 1.5)
     - 0 (3)
     - 0 (4)
     - 0 (5)
     - 0 (6)
     - 1
     - 1

With ``--spread`` the three entries with the direct write lose nothing for
any four or five samples placed anywhere within 16 cycles (longest wait 5 and
6 cycles) and lose one of six. The sample rules allow at most five samples of
one beam within 33 cycles once beam 0 keeps its nominal pace (Specification,
section History and ingest).

After the release the Interface gives beam 0's pace as a lower bound, at
least 29 cycles between samples, in place of 29 or 30. The derivation of the
bound uses only the lower bound, and a longer gap of beam 0 can only shorten
the runs that the 64-cycle alignment allows, so a stream that pauses or stops
is within the rules. The change is to documents alone (Interface,
Specification, Verification, Design review, README). No file that
``make signoff`` reads changed, and no run was made for it. The case
generator still holds its own cases to the nominal pace of 29 or 30 cycles.
``.ci/run`` with an empty HOME on a clean clone of c9f638a, the commit of
the change, passed in 541 s.

Trial runs
----------

Four trial builds led to the release, each a ``make signoff`` from a fresh
clone (rows ``release_1_5_trial1`` to ``4`` of ``runs/runs.csv``).

- ``t1`` (81d4dce): both repairs as first written, a shifting buffer of four
  entries and a table of the 138 inverses. Lane synthesis 229,166 um2 of
  cells (16,404) against 218,678 um2 (15,533) for release 1.4 rebuilt at
  ede1e87; routed lane 287,220 um2, 54.1% (``FAIL lane utilization``), lane
  setup +0.587 ns. The top's antenna check failed on
  ``u_lane3/seg_offset[7]`` (ratio 1,174.22 on Metal4). Flat timing, scan
  shift, X after reset and the netlist MBIST passed. Its bench, coverage,
  mutants and power checks failed, because the run started before the cases
  were generated again from the corrected model.
- ``t2`` (9037da9): the ring of four entries, the counted step, the folded
  table and the taller lane: lane synthesis 222,111 um2, routed 280,272 um2,
  52.25% of the taller core. Its lane met setup by +0.034 ns at the final
  stage, on the accumulator's read-add-write path (-0.502 ns at global route),
  a path that the changes did not touch. The top's floorplan took the taller
  lanes with the channels unchanged. Stopped in the top's ECO, since the
  utilization already decided it.
- ``t3`` (9e379c7): the three-entry buffer with the direct write. Lane
  synthesis 219,702 um2, routed 275,736 um2, 51.4%; lane SIGNOFF PASS but for
  ``record``. The top failed ``slack`` (hold -0.010 ns at
  ``u_orderer.merge_threshold[19]_reg/SCD`` at fast, left by ``repair_timing``
  with ``RSZ-0064``) and ``clocks`` (165.19 ps at
  ``u_spine.g_beam[3].u_lane_gate.enable_reg/CLK`` at typical), and flat
  timing failed with 81 problems: that hold endpoint, the top's side of
  ``u_lane2/pk_data[0]`` at -0.013 ns with the kit's file, and every lane's
  ``bist_data`` listed as untimed.
- ``t4`` (the build of ``t3``, its top's ECO and final stages run again with
  the flow of 7a11313): one leaf buffer and one delay cell added, top SIGNOFF
  PASS (30 checks) with ``--record``, lane SIGNOFF PASS (29) with
  ``--record``, flat timing passed (hold +0.022 ns, lane hold sides at least
  +0.030 ns), and every other script passed once ``scripts/cell_classes.py``
  knew the two new cell names. These runs wrote the rows of
  ``runs/signoff.csv`` that the release run compares with.

Release run
-----------

The release run is one plain ``make signoff`` of 9620b86, the commit that
holds the record, from a fresh clone with an empty ``build/`` on 15 cores:
2,919 s (49 minutes), exit 0. Its lane and top equal ``t3``'s lane and
``t4``'s top in every recorded figure, and ``record`` passed at both levels.
A first start of the same run at 04c9765 was stopped in the lane's placement,
because ``scripts/cell_classes.py`` did not yet know the ECO's two new cell
names.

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
   lane: build/lane/6_final.gds: no gate over 200
   top: build/top/6_final.gds: no gate over 200
   STRICT ANTENNA PASS
   ECO SETUP LOSS MEASURED
   MAKE SIGNOFF rc 0 in 2919 s

``signoff run --release`` on that build, the lane and then the top
at ``-j 4``, the lane while the run's last scripts ran: ``SIGNOFF PASS prach_lane: 30
passed`` and ``SIGNOFF PASS prach_top: 31 passed``, ``record`` passed at both
(16 and 18 figures). ``make handoff`` on it, with ``HANDOFF_STAGES`` empty:
``HANDOFF PASS: 29 views``.

The ECO's largest setup loss on an endpoint that it did not repair is
0.284 ns (0.285 ns with the kit's file), at ``u_lane2/scan_in[0]``, whose
slack stays +1.211 ns; the margin of 0.3 ns holds it with 0.015 ns to spare.
The top's worst setup endpoint moved by 0.004 ns through the ECO (+0.710 to
+0.706 ns).

The run table's rows are ``release_1_5`` in ``runs/runs.csv``.

Release 1.4 against release 1.5
-------------------------------

From the recorded figures of both releases in ``runs/signoff.csv`` (ede1e87
and 9620b86) and the two run records; the build folder of the release 1.4 run
is no longer on this machine, so ``scripts/compare_releases.py`` was not run.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - figure
     - 1.4
     - 1.5
     - change
   * - lane cells, synthesized
     - 15,529
     - 15,438
     - -91
   * - lane cell area as routed (um2)
     - 273,548
     - 275,736
     - +2,188
   * - lane flops as placed
     - 1,972
     - 2,019
     - +47
   * - lane die (um2)
     - 899,852
     - 904,994
     - +5,142
   * - lane utilization
     - 51.5%
     - 51.4%
     - -0.1
   * - lane setup, hold (ns)
     - +0.477, +0.046
     - +0.452, +0.052
     - -0.025, +0.006
   * - lane power (mW)
     - 12.136
     - 12.077
     - -0.059
   * - lane timed endpoints
     - 18,574
     - 19,006
     - +432
   * - top cell area (um2)
     - 278,650
     - 285,641
     - +6,991
   * - top cells as placed, of them antenna diodes
     - 12,851, 657
     - 13,664, 1,256
     - +813
   * - top setup, hold (ns)
     - +0.484, +0.070
     - +0.706, +0.054
     - +0.222, -0.016
   * - top power with four lanes, the top's own cells (mW)
     - 54.969, 6.425
     - 54.413, 6.104
     - -0.556, -0.321
   * - top wire length (um)
     - 1,515,350
     - 1,556,850
     - +41,500
   * - flat setup, hold, platform copy (ns)
     - +0.477, +0.049
     - +0.452, +0.054
     - -0.025, +0.005
   * - flat setup, hold, kit's files (ns)
     - +0.198, +0.023
     - +0.169, +0.022
     - -0.029, -0.001
   * - lane budgets: worst slack, hold side (ns)
     - +0.232, +0.071
     - +0.168, +0.030
     - -0.064, -0.041
   * - clock insertion at slow, lane and top (ns)
     - 2.148, 2.891
     - 1.958, 2.658
     - -0.190, -0.233
   * - top clock skew at slow (ns)
     - 0.352
     - 0.645
     - +0.293
   * - buffers in the top tree's delay chain
     - 4
     - 2
     - -2

The lane's 47 flops more are the write buffer's third entry (42), its count,
head and tail in place of two valid bits (4) and the generator's search flag; its lower insertion delay at slow came with the new
placement of the taller outline and was not traced further. The top's area
grew by its diodes (the on-track rule of ``flow/block_diodes.tcl`` gives each
lane input its own) and by the longer delay cells at the lane outputs. The
top's own registers spread over 0.645 ns at slow against 0.352 ns, within
every sign-off clock check; that spread was not traced.

The new tests on release 1.4's RTL
----------------------------------

With the three lane files of ede1e87 in a copy of this release (benches and
cases of 1668015, ``signoff run --only design,bench``), every top run and
every lane run fails; the new ones with:

.. code-block:: text

   fail run/test=preamble: BENCH FAIL, after: 28967: report 1 mismatch, expected/seen: beam 3/0 lag 20/0 power 0x0050c1/0x000000 hits 1/0 new 1/0 last 0/1
   fail run/test=bunched: BENCH FAIL, after: 19873: report 1 mismatch, expected/seen: beam 1/3 lag 255/247 power 0x00122d/0x000dec

With only ``prach_ingest.sv`` of ede1e87, the top's ``bunched`` fails alone
(``19894: report 4 mismatch, expected/seen: power 0x000c7b/0x000c3b``), and
so do the lane's ``bunched`` (``1232: seg_overrun for sample 308, in the run
of 5 driven 14 cycles after the command of segment 0``) and ``lost``.

Benches, mutants and CI
-----------------------

The sign-off's own draws in the release run: lane 28 of 30 and 20 of 20,
lines 100% and branches 99.2%; top 26 of 30 and 16 of 20, lines 99.9% and
branches 97.8%. The seeded draws at 1668015, whose RTL, benches and cases are
the release's: lane ``--seed 1`` 28 and 18, ``--seed 2`` 30 and 18; top
``--seed 1`` 25 and 17, one short of the bar, ``--seed 2`` 27 and 18. Two of
the top's control survivors showed tests that the bench lacked, and main
adds them after the release (dbd8d45): a second BIST in ``mbist``, whose next
window reads the word at the write pointer of the BIST (``--seed 1`` control
102, ``222700: report 7 mismatch`` with the mutant), and an exact
``OVERRUNS`` in ``regs``, four times the loss that the write buffer's cycle
model gives for the run's window (``--seed 2`` control 107, ``OVERRUNS 375``
against 500). With them the top's draws are 26 and 16 (own), 25 and 18
(``--seed 1``) and 27 and 19 (``--seed 2``), and the twelve runs take 31.0 s.
The survivors and their reasons are in Verification. The twelve top runs took 29.1 s in the release run's bench
check and the eleven lane runs 1.9 s. ``scripts/peaks_range.sh`` at c3f089d
(the release RTL): 2,329 cycles at ``PEAKS`` 2 and 8, no overrun.

The model test ``test_timing_rules_are_checked`` fails at 9620b86: the check
of beam 0's pace, added with the three-entry buffer, fired before the
run-length check that the test expects. 830345c orders the checks and adds a
case off the pace; no file that ``make signoff`` reads changed. ``.ci/run``
with an empty HOME on a clean clone of 854bd42 passed in 537 s (230 of 230
start-state runs), and at 722962c, which changes only documents, run records
and layout pictures after it, in 504 s, and at 7c6cfa5, with the two checks
added after the release, in 531 s.

Failed or not run
-----------------

- ``t1`` and ``t3`` failed as above; ``t2`` was stopped in the top's ECO.
- The hand-made faults of the write buffer (Verification) were run on copies
  of the RTL outside the repository, and the survivor reasons were checked by
  simulating changed copies, not by a formal tool.
- The top's ``--seed 1`` draw stays one short of its bar (25 of 30).
- The release run judged the release bench (9620b86); the two checks added
  after it (dbd8d45) were run in the sign-off's function checks and in CI,
  not in a full ``make signoff``.
- The top's clock spread at slow (0.645 ns) and the lane's lower insertion
  delay were not traced.
- The 1.4 build folder was not rebuilt for ``scripts/compare_releases.py``.
