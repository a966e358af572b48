Design review
=============

The plan was reviewed before any design work by working concrete cases
through it and recomputing its budgets. Findings R1 to R10 come from that
review, S1 to S4 from a second review of the plan after it was fixed, T1
to T4 from a review of the landed design, H1 to H5 from a review of release
1.0, and C1 to C10 from a review of the change to the lanes' clock (Specification,
section Clocks, resets and modes), made with the requirements and the change
alone. Figures of release 1.1 are those of its run record. P1 to P4 come from a
review of release 1.1, and G1 to G4 from a review of the clock gates and the
reset and scan-enable trees of release 1.2, made with the requirements and the
change alone; G4 was found by the first full run of that change. Q1 to Q3
come from a review of release 1.2, and Q4 and Q5 were found on release 1.3.
Z1 and B1 are faults of release 1.4 shown by a failing case each; their
changes (release 1.5) had no separate review.
Every finding is fixed in the design, except C6, which is accepted with its reason, P1, whose cause was not shown, and P3, which is reported. Runs are those of Verification, section
Runs, and flow checks that do not exist yet are marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 31 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A BIST started by the register bit while the beams stream. In almost
       every cycle some work memory has a functional access in the cycle
       before ``BIST_EN`` rises, which the macro forbids. The engines then
       consume March data, reports are built from test patterns, and every
       tracker record ends up holding the background.
     - BIST is entered only from idle. Segments drain, the sample writers and
       the tracker are held, the functional enables go low, and ``BIST_EN``
       rises two cycles later. At the end ``BIST_EN`` falls, two idle cycles
       follow, the data path is reset and the tracker memory is cleared.
     - ``mbist_mid``, the guard assertion of the SRAM wrappers in every run,
       netlist MBIST simulation (planned)
   * - R2
     - high
     - All four lanes finish their segments in the same cycles. Without a
       ready on ``pk_``, 16 candidates (32 at ``PEAKS`` = 8) reached the
       single-port ordering memory within 4 (8) cycles and most were lost.
       Candidates were also picked per segment as two 40-bit words each, so
       the memory held only four repetitions at ``PEAKS`` = 8.
     - The picker runs on the last segment of each repetition, a candidate is
       one 32-bit word, ``pk_`` has valid and ready, and the orderer takes one
       word per cycle round robin. The memory holds 12 repetitions at
       ``PEAKS`` = 8 (384 words).
     - ``aligned`` and ``workload``, both also at ``PEAKS`` = 2 and 8 by the
       ``PEAKS`` range script
   * - R3
     - high
     - The supply pins of both spine memories are vertical Metal4 stripes. The
       top's grid had Metal1 rails, vertical TopMetal1 straps and TopMetal2
       only, so nothing crossed them and neither memory was connected.
     - Metal5 straps across both spine memories, joined to the spine's
       TopMetal1 straps, with ``VDDARRAY!`` tied to ``VDD``.
     - unconnected-supply check of the top's placed design (planned),
       sign-off grid and LVS at the top (planned)
   * - R4
     - medium
     - 128 north signals come down one 40 um channel with 166 tracks on
       Metal2 and Metal4, of which 99 to 125 remain after the global-route
       adjustment. Global routing overflows.
     - Each lane keeps a 120 um strip along its die-inner edge free of
       TopMetal1 straps and open in its abstract, and part of the north
       signals cross the north lanes there on TopMetal1 (Specification,
       section North ports).
     - a floorplan check that the lane's strip holds no TopMetal1 strap, top
       global route without overflow (both planned)
   * - R5
     - medium
     - The macros ask up to 1.09 ns of hold at slow and 0.41 ns at fast, and
       a flop gives about 0.30 ns, so every macro input fails hold. A delay
       cell behind the bank address multiplexer would break the rule of at
       most one gate between a flop and a macro pin.
     - ``CLK`` and ``BIST_CLK`` come from an early branch of the clock tree,
       which meets hold without delay cells and lengthens the read paths.
       The plan's lead of 0.9 ns left -0.05 ns and is raised to 1.2 ns
       (Specification, section Macro inputs and the early clock branch). Bank
       address and controls are selected ahead of a flop beside the macro.
     - flat timing at slow and fast in every mode (planned), CI floorplan
       check (gates between a flop and every SRAM address and control pin)
   * - R6
     - medium
     - ``scan_en``, ``test_mode`` and ``rst_n`` registered at the lane
       boundary. The lanes capture two edges after the top, their clock gates
       stay closed for two shift cycles, and they leave reset two cycles
       late, so a transfer in the first cycle after reset is lost.
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and
       ``scan_out`` are not registered at the boundary. The core reset is
       synchronized once at the top, with recovery and removal timed.
     - ``resets`` (an access in the first cycle after each reset), scan shift
       simulation of every chain (planned)
   * - R7
     - medium
     - ``rpt_ready`` held low for more than one occasion. The two-entry skid
       buffer fills, the tracker and the orderer stall while the lanes
       cannot, and candidates or reports are lost at a point that the
       interface cannot state.
     - A queue holds one occasion's largest set of reports. The orderer and
       the tracker never wait on ``rpt_ready``, and an occasion that does not
       fit is dropped whole and counted in ``DROP_COUNT``.
     - ``backpressure``
   * - R8
     - medium
     - The two-port memories were to be tested through each port, but only
       ``B_DOUT`` has a read-data flop. Reads through port A are compared with
       stale ``B_DOUT`` data, so a good macro fails or reads as unknown in
       netlist simulation.
     - The two-port memories are tested as they are used, written through
       port A and read through port B.
     - ``mbist``, netlist MBIST simulation with one injected macro fault that
       must set its own fail bit (planned)
   * - R9
     - low
     - The lanes' ``scan_out`` pins reach the south pins through the top
       unregistered, and in ``func`` and ``mbist`` the top's share of that
       path had no budget.
     - Every top ``scan_out`` bit is gated by ``test_mode``, so the scan
       outputs are constant outside ``shift``.
     - sign-off timing of the top in every mode (planned)
   * - R10
     - low
     - With the ``reg_clk`` registers in a chain of their own, the top's
       other three chains hold about 870 flops, not 680, so the top's
       ``clk`` flops can grow only to 3,600.
     - The scan budget is corrected (Specification, section Scan chains).
     - CI floorplan check (chain lengths after stitching)
   * - S1
     - high
     - The picker kept the largest lags, neighbours of a peak included. With
       139 of 256 bins occupied a lag one step from a peak keeps 0.34 of its
       power. At ``PEAKS`` = 4, with preambles of power 1.0 and 0.9 at lags
       100 and 180 and a third of power 0.25, lags 99, 101, 179 and 181 all
       outrank the third preamble, which is never listed.
     - The picker keeps local maxima only (Processing, section Peak picker).
     - a model test of exactly this case, which must list the third preamble
       (planned), and ``aligned``, whose beams must each carry a preamble
       weaker than 0.34 of their strongest for the run to exercise it
   * - S2
     - high
     - A BIST started early in an occasion of 12 repetitions waits for the
       occasion boundary, up to 24 x 3,833 = 92,000 cycles against the 20,000
       allowed, and forever if the sample stream stops.
     - A start abandons the occasion. Running segments finish and are
       unloaded, a merge already started completes with its reports, and
       otherwise the candidates are discarded.
     - ``mbist_mid``, ``mbist_stall``
   * - S3
     - medium
     - A reset of one domain in the middle of a register access. The reset
       clears the held address, write enable or data while the other domain
       samples them, so a write can land at a mixed address or with mixed
       data.
     - The held registers have no reset and are loaded only while the
       handshake is idle on their own side.
     - ``resets``, which applies each reset in each ``reg_clk`` cycle of a
       transfer and checks that a write took effect whole or not at all. RTL
       simulation has no skew between bits and cannot show a torn value, so
       the fix rests on the structure. ``scripts/check_held_registers.py``
       runs in CI on the top's synthesized netlist and fails unless every
       held register's flop has its reset pin tied high.
   * - S4
     - medium
     - A BIST started while a report is offered with ``rpt_ready`` low. The
       plan's rule that no report is sent during a BIST withdraws
       ``rpt_valid`` before the transfer, which breaks valid/ready, and the
       data-path reset at the end loses the queued reports.
     - The report queue and the skid buffer keep offering through the BIST
       and are excluded from the data-path reset. No new report is formed
       from the start to the end of that reset.
     - ``mbist_queue``
   * - T1
     - medium
     - Size against the requirements, which count about 83,000 cells as
       placed. ``PEAKS`` had been set from synthesized cells without buffers
       and ties. At ``PEAKS`` = 4 the final layouts placed 18,430 cells in a
       lane and 17,862 in the top, 91,582 in all, 10% over.
     - ``PEAKS`` is set from placed counts to 2, the value in the accepted
       range nearest 83,000 (run record "PEAKS sizing as placed"). The lane
       outline was derived again at 52% and the die at 1.4:1.
     - ``placed_cells`` of both levels' sign-off runs (README), the bench at
       ``PEAKS`` = 2 in every run, and ``scripts/peaks_range.sh`` at 2 and 8
   * - T2
     - medium
     - At a release only the design's own bench counts. The lane's bench was
       the top bench around ``u_lane0``, which caught 25 of 30 lane mutants,
       one under the bar of 85%. The lane-level bench that caught the 26th
       counted only as an extra bench.
     - The lane-level bench ``tb/prach_lane_tb.sv`` is the lane's own bench,
       with a sustained workload for the lane's activity, a BIST run at the
       lane's pins, and overrun, reset, segment and clear runs. It catches 26
       of 30 and 20 of 20. The four survivors cannot be observed at the pins
       (Verification, section Lane bench).
     - ``signoff run --release`` on both levels
   * - T3
     - low
     - ``mbist_en`` was held by case analysis in every mode, although it only
       feeds the BIST controller's pin register, so its path from the pin was
       timed in no mode while its rising edge starts a BIST in functional
       operation.
     - ``func`` leaves ``mbist_en`` free, and the south budget of 4.35 ns
       times it. ``mbist`` holds it at 1 and ``shift`` at 0.
     - the top's sign-off timing in ``func``
   * - T4
     - medium
     - Synthesis merged the equal operation registers of a lane's four BIST
       collars, so one register set drove the BIST pins of four macros across
       the 1,360 um lane instead of a set beside each macro.
     - ``flow/synth.tcl`` keeps every collar as a module until mapping is done
       and flattens it after, so each macro keeps its own operation
       registers.
     - ``scripts/collar_distance.tcl`` on the final lane in ``make
       signoff`` (run record "Release 1.0"), and the lane's sign-off timing
       in ``mbist``
   * - H1
     - high
     - The lane's LEF abstract carried no antenna data, so the top put a
       diode beside every lane input and beside every gate that a lane output
       drives (647 diodes), and chip integration could not check antennas at
       the lane pins.
     - ``flow/lef_antenna.py`` writes each pin's gate and diffusion area from
       the routed lane, on Metal4 and, where the pin reaches more through
       Metal5, on Metal5. Only the seven pins reached through Metal5 keep
       their diodes, since OpenROAD takes the largest area of any layer.
     - hand check in run record "Lane abstract antenna areas", the sign-off's
       ``antenna`` at the top, which now judges the lane pins
   * - H2
     - low
     - The lane's Liberty gave each output two clock-to-output arcs with
       always-true ``when`` conditions, which other readers may take as
       state-dependent arcs.
     - A late and an early library at each corner, read with ``-max`` and
       ``-min`` by the flow and handed off. The sign-off takes one file per
       macro and corner, so the combined file stays as its input only
       (Integration notes, section Hand-off views).
     - ``scripts/compare_lane_model.py`` on both the pair and the combined
       file at every corner and mode
   * - H3
     - low
     - The placement budgets named their run's commit "with uncommitted
       changes", because ``--record`` rewrote ``runs/signoff.csv`` first.
     - ``scripts/flat_timing.py`` leaves that file out of its check for
       uncommitted changes.
     - ``doc/placement_budgets.rst`` of the release 1.1 run
   * - H4
     - low
     - The specification's size section gave the estimate of 83,479 cells at
       ``PEAKS`` = 2, not the size as placed.
     - Specification, section Area, gives the cells as placed in release 1.1.
     - ``placed_cells`` of both levels in the release 1.1 run
   * - H5
     - low
     - The README gave 28 and 30 checks where a clean run with the lock
       present gives 29 and 31.
     - The README gives the counts of the release 1.1 run.
     - the release 1.1 run
   * - C1
     - high
     - With the lanes and the top on one mean, the two clock branches below
       the port share no cell, so no pessimism is removed and 5% of about
       2.8 ns on each side counts on every path across a lane boundary, in
       both directions, at slow and fast.
     - Hold repair at the top and the ECO's boundary cells, judged across both
       levels.
     - flat timing in every mode at slow and fast, hold and removal included
   * - C2
     - medium
     - The balance is set at slow only, and the lane tree, the top tree and
       the wire-heavy lane branch scale differently to fast.
     - The tree stage and the ECO report both corners, and flat timing gives
       the offset of every lane at fast.
     - flat timing's table of the lanes' mean clock arrival
   * - C3
     - medium
     - Each level meets a hold budget of 0 ns from its own mean, while flat
       timing also sees the lane branch's variation and the balance error.
     - The budgets are checked on the routed netlists of both levels.
     - flat timing's lane budgets in all four placements
   * - C4
     - high
     - The balance was set on the placement estimate, which had put the lanes
       0.16 to 0.21 ns off the extraction in release 1.0, four times the
       tolerance.
     - The lane insertion delay is measured behind a clock buffer, and the
       routed top's ECO balances again on the extraction, by the delay chain
       and the lanes' last buffers.
     - the ECO's report, and flat timing's offset of each lane
   * - C5
     - low
     - The specification gave the ECO's delay cells at the pin registers of
       lane outputs as a cost of the clock offset, while they serve the
       lane-to-top hold budget.
     - Corrected in the specification. The ECO puts a boundary cell only
       where no hold cell as long stands on the way already.
     - flat timing's lane budgets
   * - C6
     - medium
     - The top's SRAM branches reach a lead of about 1.0 and 1.1 ns at slow
       on the tree stage's estimate, not the 1.2 ns that the specification
       gives.
     - Accepted. On the routed top the lead is 1.21 to 1.23 ns in the
       release 1.1 run (1.16 to 1.18 ns in release 1.0 and in release
       candidate 7c3ea9f), 1.11 to 1.14 ns in the release 1.2 and 1.3 runs
       and 1.204 to 1.208 ns in the release 1.4 run, and the macro pins meet
       hold without delay cells.
     - the top's sign-off slack and ``check_layout.py`` lead figures
   * - C7
     - low
     - The specification's reasoning on the lane's insertion delay did not
       add up (a 1.2 ns lead and a 0.6 ns earliest point against 1.59 ns).
     - Restated from the measured figures: SRAMs about 0.5 ns behind the pin
       and the registers about 1.75 ns.
     - ``check_layout.py`` insertion and lead figures
   * - C8
     - medium
     - The chip sees a longer insertion delay at ``clk`` (the top's tree
       waits for the lanes).
     - Integration notes, section Clocks, give the top's insertion delay from
       the sign-off at slow and fast.
     - the sign-off's ``clock_latency_ns``
   * - C9
     - medium
     - Scan shift and MBIST paths across a lane boundary, and the core reset
       into the lanes, lose the margin that the late lanes had given.
     - None beyond hold repair.
     - flat timing in ``shift`` and ``mbist``, recovery and removal, and
       ``scripts/scan_shift.py``
   * - C10
     - low
     - The delay chain's loop stopped silently at its limit, and the new
       buffers were placed before legalization.
     - The tree stage and the ECO fail at the limit, and the ECO measures the
       balance on the routed, legal layout.
     - the tree stage and the ECO in every run
   * - P1
     - medium
     - ``.ci/run`` on a clean clone failed in two of three runs of release
       1.1 because the sign-off's ``mutants`` check of the top stopped on a
       ``FileNotFoundError`` for one of its own proof logs, while both
       levels' function checks ran side by side.
     - The ``function`` target runs the lane's function checks before the
       top's, both always and either failing. Eight runs, side by side and
       one after the other, did not reproduce the crash, so its cause is not
       shown (README, Known limits).
     - ``.ci/run`` on clean clones (run record "Release 1.2")
   * - P2
     - high
     - The flow, flat timing, the project's power scripts and the lane's
       hand-off model read the kit's standard-cell Liberty, while the
       sign-off reads the flow installation's platform copy. The two differ
       only in the input pins' capacitance ranges, which made the worst flat
       setup path 0.254 ns slower in flat timing than in the lane's sign-off,
       and every early check less optimistic.
     - One Liberty per corner throughout, the sign-off's platform copy.
       Flat timing times hold and removal a second time with the kit's file
       at both corners, where that file is the faster one.
     - ``scripts/compare_liberty.py``, flat timing's sessions with each
       file (run record "Two copies of the standard-cell Liberty")
   * - P3
     - medium
     - The lane's register skew at slow rose from 0.368 ns in release 1.0
       to 0.448 ns in release 1.1. Seven registers hang directly on buffers
       of the tree's fourth level and arrive at 1.58 to 1.67 ns, while the
       engine's gated branch reaches its registers at 2.03 to 2.06 ns, one
       gate and seven levels below the tree's first level.
     - Reported with the clock leaves of each run. Release 1.2 adds gated
       branches, and the tree builder balances them by delay buffers in
       front of the shallower branches.
     - ``scripts/clock_leaves.tcl``, the sign-off's ``clock_skew_ns``
   * - P4
     - medium
     - The top's core reset reached its registers through chains of up to
       twelve ``sg13g2_buf_1`` that the placement repair had built, about
       6 ns of the period on the worst recovery path (+1.55 ns at slow), and
       removal held by +0.149 ns at fast.
     - Planned buffer trees on each level's reset nets and on ``scan_en``,
       built after global placement and kept by later repairs
       (``flow/fanout_trees.tcl``).
     - recovery and removal in the sign-off's slack and in flat timing, the
       placement stage's slew, capacitance and fanout check of each tree
   * - G1
     - high
     - The trees' buffers are marked dont_touch, so every later
       ``global_connect`` skipped them and 552 buffers of each lane had no
       supply net.
     - The trees get their supplies before they are marked. The first full
       run's lane failed ``grid`` and ``ir`` on this before the fix.
     - the sign-off's ``grid``, ``ir`` and ``lvs``
   * - G2
     - high
     - An antenna diode on a tree net stopped the lane's route stage
       (ODB-0373 on a dont_touch ``scan_en`` tree net).
     - Each antenna repair releases the trees' nets around it.
     - the route stage and the sign-off's ``antenna``
   * - G3
     - low
     - The specification gave the lane's register arrival after the tree
       stage as 1.94 ns with 31 delay buffers, where the flow gives 2.05 ns
       and 34.
     - The figures are taken from the release run.
     - the release run's tree stage report
   * - G4
     - high
     - ``pk_valid`` of each lane also opens the orderer's gate for the lane
       word registers in its own cycle, so the ECO's boundary delay cells met
       logic that is not a pin register and the top's ECO stopped.
     - The ECO leaves a lane output's branch that ends at a clock gate's
       enable without a boundary cell, since the gate is clocked ahead of the
       registers. Enables taken straight from ports (``chn_valid``,
       ``tim_slot``, and in the lane ``in_valid`` and ``seg_valid``) are timed
       like the pin registers' data.
     - the sign-off's slack in every mode and corner, flat timing and the
       lane budgets
   * - Q1
     - medium
     - The README named 2a37eb2 as release 1.2, but that commit's
       ``runs/signoff.csv`` held release 1.1's figures, so a ``make signoff``
       of it without ``--record`` fails ``record`` (lane power 12.136
       against 13.178 mW, top setup +0.233 against +0.516 ns).
     - Release 1.2's figures are first held by a0c9108, whose inputs to every
       flow stage and check equal those of 2a37eb2. A release is now the
       commit whose ``runs/signoff.csv`` holds its run's figures, and the
       release run is a plain ``make signoff`` of that commit, which compares
       with them.
     - ``make signoff`` of f4ea002, which holds release 1.2's record and
       whose inputs equal those of 2a37eb2, from a fresh clone with an
       empty ``build/``: SIGNOFF PASS at both levels with ``record`` passed
       (lane 16 figures, top 18) and every project script passed (run record
       "Release 1.3")
   * - Q2
     - medium
     - The top's setup slack fell from +0.516 to +0.233 ns between releases
       1.1 and 1.2 with the top's RTL unchanged, and no record named the path
       or the cause.
     - The five worst endpoints were one orderer cone from the order memory's
       read-data register ``order_dout[25]_reg`` to ``u_orderer.list_lane``
       and ``list_pos``. Release 1.1's flow, timed with the kit's Liberty,
       saw the cone as its worst path and repaired it. With the platform copy
       it stayed as synthesized, and the ECO's rerouting cost it a further
       0.147 ns. Closed in release 1.4: the top's flow synthesizes, repairs
       and balances with the kit's own cell Liberty, which is the slower file
       for every late path and the faster for every early one, and the ECO
       repairs setup to 0.3 ns, above the largest loss that its rerouting
       caused on an endpoint that it did not repair (0.183 ns on the release
       1.3 layout, ``scripts/eco_setup_loss.py``).
     - run records "Top setup after release 1.2" and "Release 1.4",
       ``scripts/top_paths.tcl``, ``scripts/eco_setup_loss.py``
   * - Q3
     - medium
     - Flat setup with the kit's own cell Liberty was estimated (0.25 ns
       lower) but not timed, against +0.233 ns with the platform copy.
     - ``scripts/flat_timing.py`` times setup and recovery at slow with the
       kit's files as well. On release 1.2 flat setup was -0.041 ns with the
       kit's files (four orderer endpoints). From release 1.4 a setup or
       recovery miss with either file fails the check, as hold and removal
       already did; on the release 1.3 databases the check now fails with
       ``func slow_kit: setup slack -0.041 ns`` and ``FLAT TIMING FAIL: 2
       problems``.
     - flat timing in ``make signoff``, run record "Release 1.4",
       Integration notes, section Hand-off views
   * - Q4
     - low
     - The README of release 1.3 gave the top's seeded draws as 25 and 15
       (``--seed 1``) and 26 and 17 (``--seed 2``), where the run record's
       final figures are 25 and 16 and 27 and 19; the table's other figures
       did not all name their run.
     - The README's figures are taken from the release run and the runs that
       the record names, each with its run.
     - README, section Targets and results, against run record "Release 1.4"
   * - Q5
     - medium
     - The stricter copy of the kit's antenna deck that the sign-off's help
       gives found four gates over 200 in the top of releases 1.2 and 1.3,
       up to 231.6: two inside lanes behind their input pins, whose top
       wire ran on Metal4 to a driver joined only on a higher layer, and two
       ECO delay cells on lane outputs, whose Metal3 wire the lane's driver
       joins only through its Metal4 pin. ``check_antennas`` and the kit's
       deck count such a driver's diffusion on every layer and passed them.
     - The top's flow puts a diode at every lane input and beside every top
       gate that a lane output drives, after global placement, again after
       the global-route repairs and in the ECO for its new gates
       (``flow/block_diodes.tcl``). The stricter deck runs on both levels'
       release GDS.
     - the stricter deck on the release run's GDS of both levels (run record
       "Release 1.4"), the sign-off's ``antenna``
   * - Z1
     - high
     - A preamble built as TS 38.211, section 6.3.3.1, builds it (roots 1,
       2, 25 and 129 on beams 0 to 3, starting at lags 124, 169, 245 and 20)
       gave no report: the reference stepped by the root, which is the
       time-domain sequence placed on the subcarriers, and matched only root
       −*u*\ :sup:`−1` mod 139, at another lag.
     - The generator steps by −*u*\ :sup:`−1` mod 139, found by counting at
       the segment start, with the first difference (step − 1)/2 (Processing,
       section Zadoff-Chu product). The model's reference is checked against
       a DFT of the TS 38.211 sequence computed on its own.
     - top run ``preamble``, lane run ``roots``, ``model/tests``
   * - B1
     - high
     - Beam 2 brought three samples in consecutive cycles while pass 0 read
       their bank in two consecutive cycles: the third found the two-entry
       write buffer full, was lost and counted in ``OVERRUNS``, and lane 2's
       report was wrong.
     - A three-entry buffer with a direct write takes every run of five,
       the most that the sample rules allow (beam 0's samples at least 29
       cycles apart), which the Interface now states with the bound
       (Specification, section History and ingest).
     - top run ``bunched``, lane runs ``bunched`` and ``lost``,
       ``scripts/write_buffer_bound.py``
