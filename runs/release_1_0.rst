Release 1.0
===========

Four runs of ``make signoff SIGNOFF_ARGS=--record``, each from a fresh clone
with an empty ``build/``, decided the release state. The first, at 669045d,
found a stale pending row and the lane's utilization over 52%. The second, at
7bafa18, on the taller lane, showed a ``gatesim`` miss at the top from one
start state. Its cause was the top bench (Verification, section Start
states), fixed at 90ff6e6. The third, at 90ff6e6, passed ``gatesim`` and
failed only on the pending row that had listed the miss. The fourth, at
bc99f28 with the pending list empty, is the release run. In ``runs/runs.csv``
the runs at 669045d, 7bafa18 and bc99f28 are ``release_1_0``,
``release_1_0_b`` and ``release_1_0_c``; the run at 90ff6e6 gave the same
figures as the last.

Release run at bc99f28
----------------------

The run took 73 minutes (``real 73m14.966s``) on 15 cores. It rebuilt both
levels from the RTL to GDS, ran the sign-off on the lane while the top was
built, then on the top, and then every project script. The one change in the
clone while it ran was ``runs/signoff.csv``, which its own ``--record``
wrote; the generated ``doc/placement_budgets.rst`` therefore names the commit
"with uncommitted changes". The layouts and figures equal those of the runs at
7bafa18 and 90ff6e6, down to the layout pictures, since the RTL and the flow
are the same; only the top's power moved, in its fifth digit, with the bench's
new power-up.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff`` on ``prach_lane``
     - ``SIGNOFF PASS prach_lane: 28 passed; not applicable: frozen, rebuilt,
       levels, goals, faults, record``
   * - ``signoff`` on ``prach_top``
     - ``SIGNOFF PASS prach_top: 30 passed; not applicable: frozen, rebuilt,
       faults, record``; ``gatesim`` 20 of 20 items
   * - ``scripts/flat_timing.py``
     - ``FLAT TIMING PASS``: setup +0.465 ns, hold +0.030 ns, recovery
       +0.779 ns, removal +0.162 ns; lane budgets, 132 of 132 rows, worst
       slack +0.089 ns, largest setup side 2.867 ns, smallest hold side
       +0.057 ns
   * - ``scripts/compare_lane_model.py``
     - ``LANE MODEL PASS``, 0.001 ns setup and 0.000 ns hold optimism
   * - ``scripts/scan_shift.py``
     - ``SCAN SHIFT PASS``: lane 461, 461, 461, 460; top 767, 767, 766, 84
   * - ``scripts/x_after_reset.sh``
     - ``X AFTER RESET PASS``
   * - ``scripts/check_layout.py``
     - ``LAYOUT PASS``: lane utilization 51.5%, aspect ratio 1.398, channels
       39.84 and 37.80 um, skew at slow lane 0.368 ns, top 0.384 ns, flat
       1.165 ns
   * - ``scripts/check_floorplan.py``
     - lane 14 passed, top 14 passed; pin order of 131 and 371 signal pins as
       ``doc/pin_order.rst`` gives them
   * - ``scripts/collar_distance.tcl``
     - medians 133.9, 47.1, 48.2 and 59.6 um (banks 0 and 1, work and
       accumulator memory)
   * - ``scripts/netlist_mbist.sh``
     - ``NETLIST MBIST PASS``, 8,007 cycles, each of the 18 stuck bits on its
       own ``MBIST_FAIL`` bit

After the run, in the same clone and on its databases:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/prach_lane.toml --release``
     - ``SIGNOFF PASS prach_lane: 29 passed; not applicable: frozen, rebuilt,
       levels, goals, faults``
   * - ``signoff run signoff/prach_top.toml --release``
     - ``SIGNOFF PASS prach_top: 31 passed; not applicable: frozen, rebuilt,
       faults``
   * - ``make handoff HANDOFF_STAGES=``
     - ``HANDOFF PASS: 20 views in build/handoff, listed in
       build/handoff/manifest.txt``

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - ``prach_lane``
     - ``prach_top``
   * - placed cells (``placed_cells``)
     - 18,174
     - 13,677
   * - synthesized cells
     - 16,091
     - 10,223
   * - setup and hold slack, every mode and corner
     - +0.581, +0.054 ns
     - +0.554, +0.071 ns
   * - power (workload, typical)
     - 14.03 mW
     - 73.95 mW with the four lanes
   * - static IR drop (limit 2.0% and 1.0%)
     - 0.174%
     - 0.190%
   * - die (``die_area_um2``)
     - 1,360.32 x 665.28 um, 904,993.6896 um2
     - 2,800.80 x 2,003.40 um, 5,611,122.72 um2
   * - DRC, LVS, antenna, router
     - clean
     - clean

Four lanes and the top place 4 x 18,174 + 13,677 = 86,373 cells, 4.1% over
the 83,000 of the requirements.

Antennas with the stricter deck
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sign-off's antenna check and the kit's ``antenna.drc`` count a driver
that only a higher metal joins as protection. A copy of the kit's deck that
counts no such diode (the edit that ``signoff help closing`` gives for
ihp-sg13g2) ran in KLayout on this run's GDS, outside make: the
lane in 4 minutes, the top in 9.5. Cumulative metal ratios over the limit of
200, each reported once for each gate shape of its net:

.. list-table::
   :header-rows: 1

   * - GDS
     - gate shapes over 200
     - ratios
   * - ``prach_lane``
     - 4 (two nets)
     - 208.2 (Metal3), 214.6 (Metal4)
   * - ``prach_top``
     - 4 at the top (two nets), and the lane's, in the lane cell
     - 200.3 (Metal2), 203.3 (Metal2 to Metal5)

The largest is 214.6. The same help allows ratios up to 220 against the
limit of 200 with this deck, so these stand; no diode was added for them.

Run at 90ff6e6
--------------

The first run with the fixed top bench (``real 77m36.270s``). Both levels
built to the same layouts as at 7bafa18. ``signoff`` on the lane ended
``SIGNOFF PASS``. On the top every check passed, ``gatesim`` from every start
state among them, and the run failed on the pending row alone::

   fail pending/*: nothing fails under the pending row prach_top:gatesim: remove the row

Every project script passed with the figures above. With the row removed from
the clone's pending list, ``signoff run signoff/prach_top.toml --release`` on
this run's top ended ``SIGNOFF PASS prach_top: 31 passed``, and on its lane
``SIGNOFF PASS prach_lane: 29 passed``. The row was removed in bc99f28.

Run at 7bafa18
--------------

The run took 75 minutes (``real 74m35.190s``). Before its checks ran, its
``doc/pin_order.rst`` was replaced by the one committed as ff2e722, written
from this run's own lane and top floorplan. No flow stage reads that file.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff`` on ``prach_lane``
     - ``SIGNOFF PASS prach_lane: 28 passed``; with ``--release`` ``SIGNOFF
       PASS prach_lane: 29 passed``
   * - ``signoff`` on ``prach_top``
     - ``SIGNOFF FAIL prach_top (not signed off): 29 passed; failed: gatesim``
   * - ``scripts/flat_timing.py``
     - ``FLAT TIMING PASS``: setup +0.465 ns, hold +0.030 ns, recovery
       +0.779 ns, removal +0.162 ns; lane budgets in all four placements,
       worst slack +0.089 ns, largest setup side 2.867 ns, smallest hold side
       +0.057 ns
   * - ``scripts/compare_lane_model.py``
     - ``LANE MODEL PASS``, 0.001 ns setup and 0.000 ns hold optimism
   * - ``scripts/scan_shift.py``
     - ``SCAN SHIFT PASS``: lane 461, 461, 461, 460; top 767, 767, 766, 84
   * - ``scripts/x_after_reset.sh``
     - ``X AFTER RESET PASS``
   * - ``scripts/check_layout.py``
     - ``LAYOUT PASS``: lane utilization 51.5%, aspect ratio 1.398, channels
       39.84 um, skew at slow lane 0.368 ns, top 0.384 ns, flat 1.165 ns
   * - ``scripts/check_floorplan.py``
     - lane and top pass, pin order included
   * - ``scripts/collar_distance.tcl``
     - medians 133.9, 47.1, 48.2 and 59.6 um (banks 0 and 1, work and
       accumulator memory)
   * - ``scripts/netlist_mbist.sh``
     - ``NETLIST MBIST PASS``, 8,007 cycles

The top's ``gatesim`` runs the bench on the final netlist from several start
states. From ``seed2`` nine of the ten runs fail, all through ``u_lane3``::

   fail final/test=regs: fails from seed2: BENCH FAIL, after: 59332: OVERRUNS reads 0x000001eb, expected 0x00000000
   fail final/test=mbist: fails from seed2: %Error: prach_sram_1p512x32.sv:116: Assertion failed in prach_top_tb.dut.u_u_lane3.u_bank0: macro access next to a BIST_EN change
   fail final/test=workload: fails from seed2: BENCH FAIL, after: 103099: report 1 mismatch, expected/seen: lag 90/169

The other start states pass, the lane's own ``gatesim`` passes from every
start state, and the top's ``gatesim`` of the run at 669045d passed. The top
gate-level run takes the lanes as RTL. From ``seed2`` the top's reset
synchronizer started at 0, so the core reset never fell in the two-state
simulation, and ``u_lane3``'s flops behind closed clock gates kept their start
values through the reset; a bench run rebuilt from this run's netlist with a
monitor on ``u_lane3`` showed its ``rst_n`` at 0 from the start and no falling
edge. The bench was fixed at 90ff6e6 (Verification, section Start states),
and 160 gate-level runs of this netlist, ten bench runs from 16 seeds, then
passed. ``signoff run --release`` was not run on this top.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - ``prach_lane``
     - ``prach_top``
   * - placed cells
     - 18,174
     - 13,677
   * - setup and hold slack
     - +0.581, +0.054 ns
     - +0.554, +0.071 ns
   * - power (workload, typical)
     - 14.03 mW
     - 73.95 mW with the four lanes
   * - static IR drop
     - 0.174%
     - 0.190%
   * - die
     - 1,360.32 x 665.28 um, 904,994 um2
     - 2,800.80 x 2,003.40 um, 5,611,123 um2

Four lanes and the top place 86,373 cells, 4.1% over the 83,000 of the
requirements.

Run at 669045d
--------------

A fresh clone of commit 669045d, with an empty ``build/``, ran
``make signoff SIGNOFF_ARGS=--record`` as one command in 78 minutes on 15
cores (``real 78m3.783s``). It rebuilt both levels from the RTL to GDS, ran
the sign-off on the lane while the top was built, then on the top, and then
every project script. ``runs/signoff.csv`` holds the figures that it
recorded.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff`` on ``prach_lane``
     - ``SIGNOFF PASS prach_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record``
   * - ``signoff`` on ``prach_top``
     - ``SIGNOFF FAIL prach_top (not signed off): 29 passed; failed: levels``
   * - ``scripts/flat_timing.py``
     - ``FLAT TIMING PASS``: setup +0.432 ns, hold +0.049 ns, recovery
       +1.037 ns, removal +0.072 ns; lane budgets in all four placements,
       worst slack +0.080 ns, largest setup side 2.904 ns of 4.35 ns,
       smallest hold side +0.071 ns
   * - ``scripts/compare_lane_model.py``
     - ``LANE MODEL PASS``: the model at most 0.001 ns optimistic in setup
       and 0.000 ns in hold
   * - ``scripts/scan_shift.py``
     - ``SCAN SHIFT PASS``: lane chains 461, 461, 461, 460; top chains 767,
       767, 766 and 84
   * - ``scripts/x_after_reset.sh``
     - ``X AFTER RESET PASS``
   * - ``scripts/check_layout.py``
     - ``LAYOUT FAIL: 1 failed``, lane utilization 52.9% against 52%; aspect
       ratio 1.398, channels 39.84 um, skew at slow lane 0.438 ns and top
       0.439 ns (1.108 ns over both levels)
   * - ``scripts/check_floorplan.py``
     - lane 14 passed, top 14 passed, pin order included
   * - ``scripts/collar_distance.tcl``
     - median distance of a collar's operation registers to their macro pins
       46.2, 38.1, 47.2 and 57.2 um (banks 0 and 1, work and accumulator
       memory)
   * - ``scripts/netlist_mbist.sh``
     - ``NETLIST MBIST PASS``: 8,007 cycles, each of the 18 stuck bits on its
       own ``MBIST_FAIL`` bit

The top's one failed item was the pending list, not the design::

   fail pending/* nothing fails under the pending row prach_top:levels: remove the row

The row named an earlier run whose ``levels`` check had read a partial lane
run. In this run ``levels`` read the lane's full run (``build/signoff/prach_lane/report.json
says PASS``), so the row was stale, and the sign-off fails a row under which
nothing fails. Every other check of the top passed, setup and hold in every
mode and corner among them. The row is removed.

The lane's utilization was 275,662 um2 of cells over 521,105 um2 of core less
the macros. The outline of 653.94 um had been derived from an estimate of
270,600 um2, before the lane's 1 ns transition limit and its ECO added
buffers. The lane is now 665.28 um tall (176 rows), which at the same cell
area gives 51.4%.

Figures at 669045d
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - figure
     - ``prach_lane``
     - ``prach_top``
   * - placed cells (sign-off ``placed_cells``)
     - 18,181
     - 13,372
   * - synthesized cells
     - 16,091
     - 10,223
   * - setup slack, every mode and corner
     - +0.702 ns
     - +0.697 ns
   * - hold slack, every mode and corner
     - +0.078 ns
     - +0.066 ns
   * - power (workload, typical)
     - 13.98 mW
     - 73.49 mW with the four lanes
   * - static IR drop (limit 2.0% and 1.0%)
     - 0.148%
     - 0.184%
   * - die
     - 1,360.32 x 653.94 um, 889,568 um2
     - 2,800.80 x 2,003.40 um, 5,611,123 um2
   * - DRC, LVS, antenna, router
     - clean
     - clean

Four lanes and the top place 4 x 18,181 + 13,372 = 86,096 cells, 3.7% over
the 83,000 of the requirements.

Release bars at 669045d
^^^^^^^^^^^^^^^^^^^^^^^

``signoff run --release`` on the top of this run, with the stale row
removed from the clone's pending list, ended ``SIGNOFF PASS prach_top: 31
passed``. On the lane of this run it first failed on its
``record`` check alone, because it started before the make's own lane run had
recorded its figures. Run again after that, it ended ``SIGNOFF PASS
prach_lane: 29 passed``, with 26 of 30 mutants (86.7%) and 20 of 20 control
mutants caught by the lane's own bench.

Hand-off views at 669045d
^^^^^^^^^^^^^^^^^^^^^^^^^

``make handoff`` on this run's databases: ``HANDOFF PASS: 20 views in
build/handoff, listed in build/handoff/manifest.txt``.
