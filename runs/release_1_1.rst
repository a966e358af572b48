Release 1.1
===========

Release 1.1 recovers cell area at its causes, gives the lane's abstract its
antenna data, puts the lanes' registers on the top's clock and lowers the
clock network's power. Four runs of ``make signoff SIGNOFF_ARGS=--record``,
each from a fresh clone with an empty ``build/``, decided it:

- 41baf6b signed off both levels and passed every project script but one:
  ``scripts/check_floorplan.py`` found a top tie whose pins had moved to
  81.71 um apart by the final layout, against the 80 um it holds (a reset
  synchronizer's constant input, grouped at 80 um after global placement and
  moved by later legalization). Ties are now grouped 10 um inside that span
  (e6d94fb).
- 7c3ea9f (82 minutes) signed off both levels, passed every project script
  and ``signoff run --release`` on both levels, and placed 82,906 cells, but
  its power rose: the lane from 14.028 to 14.162 mW and the top with its four
  lanes from 73.945 to 74.264 mW. It was named release 1.1 until the run
  below replaced it, and its figures stand in the table "Release candidate
  7c3ea9f against release 1.1" at the end. Its first ``signoff run
  --release`` on the top started before the run's own ``--record`` had
  written the top's row of ``runs/signoff.csv`` and failed only on
  ``record``; run again once the row was written, it passed.
- 90dbfc1 (41 minutes) gave the tree's leaves ``sg13g2_buf_4`` in place of
  ``sg13g2_buf_8``. It signed off both levels with the lane at 13.422 mW
  and the top at 69.961 mW, but placed 83,126 cells, and
  ``scripts/collar_distance.tcl`` stopped at a hold delay cell between a
  collar register and its macro pin (run record "Clock tree leaf buffers").
- ec81c9f, the release run, also builds the trees without the tree
  builder's dummy loads (same run record) and carries the collar script that
  follows delay cells (f3abae4).

Their rows in ``runs/runs.csv`` are ``release_1_1_a`` (41baf6b),
``release_1_1_b`` (7c3ea9f), ``clock_leaf_buffers`` (90dbfc1) and
``release_1_1`` (ec81c9f).

A development run on the release 1.0 outline before all of these (ties,
antenna data and the lanes' clock, without the placement-buffer change) had
shown the same picture as 41baf6b. It is recorded only for the lane area that
the outline below was derived from, and it ran outside make's release flow on
an earlier commit.

Release run at ec81c9f
----------------------

The run took 68 minutes (``real 68m4.972s``) on 15 cores. It rebuilt both
levels from the RTL to GDS, ran the sign-off on the lane while the top was
built, then on the top, then every project script and ``make
cell-classes``. ``signoff run --release`` on both levels and ``make handoff``
ran afterwards on the run's folders.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff`` on ``prach_lane``
     - ``SIGNOFF PASS prach_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - ``signoff`` on ``prach_top``
     - ``SIGNOFF PASS prach_top: 30 passed; not applicable: frozen, rebuilt, faults, record``
   * - ``scripts/flat_timing.py``
     - ``FLAT TIMING PASS``
   * - ``scripts/compare_lane_model.py``
     - ``LANE MODEL PASS: no arc more than 5 ps optimistic``
   * - ``scripts/scan_shift.py``
     - ``SCAN SHIFT PASS``
   * - ``scripts/x_after_reset.sh``
     - ``X AFTER RESET PASS``
   * - ``scripts/check_layout.py``
     - ``LAYOUT PASS``
   * - ``scripts/check_floorplan.py``
     - ``floorplan lane: 15 passed, 0 failed, floorplan top: 15 passed, 0 failed``
   * - ``scripts/collar_distance.tcl``
     - ``medians 46.2, 36.7, 51.9, 134.0 um (banks 0 and 1, work and accumulator memory)``
   * - ``scripts/netlist_mbist.sh``
     - ``NETLIST MBIST PASS``
   * - ``signoff run --release`` on ``prach_lane``
     - ``SIGNOFF PASS prach_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - ``signoff run --release`` on ``prach_top``
     - ``SIGNOFF PASS prach_top: 31 passed; not applicable: frozen, rebuilt, faults``
   * - ``make handoff``
     - ``HANDOFF PASS: 29 views in build/handoff, listed in build/handoff/manifest.txt``

Baseline
--------

``runs/area_baseline.rst`` gives release 1.0 by class and its power by group,
read by ``scripts/cell_classes.py`` from the final databases of the release
1.0 run. Four lanes and the top placed 86,373 cells, 4.1% over the 83,000 of
the requirements. Of the classes, the tie cells (526 in a lane, 318 at the
top), the diodes at the top (647) and the top's delay cells (631) had causes
that could be named, and so did most of the placement buffers.

Changes and their causes
------------------------

Each change was judged at placement or global route on the release 1.0
inputs before it joined a full run (run records "Tie cells", "Lane abstract
antenna areas" and "Placement buffers"). The table at the end gives each class before
and after, as the final databases of release 1.0 and of the release run
hold them (``scripts/cell_classes.py``).

Tie cells
^^^^^^^^^

``repair_tie_fanout -separation 5`` at the floorplan gives every constant pin
a tie of its own, so each lane held 526 ties (SRAM byte masks, functional and
BIST, and the two-port memories' unused port-B data) and the top 318. After
global placement, ``flow/ties.tcl`` now lets up to 8 pins of one polarity
within 80 um (width plus height) share the tie of their first pin, moved to
the centre of the group. The fanout is the kit's ``default_max_fanout`` of 8,
and 80 um takes in eight adjacent byte-mask pins of an SRAM (11.24 um apart),
with at most 59.5 fF on a tie against the 0.3 pF limit. A lane input counts
twice, since antenna repair at global route may put a diode beside it.
``scripts/check_floorplan.py`` holds every tie to that fanout and span.

Antenna diodes
^^^^^^^^^^^^^^

The lane's abstract had no antenna data, so the top placed a diode beside
every lane input and beside every gate that a lane output drives, 520 before
global routing and 647 in the final top. ``flow/lef_antenna.py`` now traces
each lane pin through the routed lane and writes the gate and diffusion area
that it reaches on Metal4, its own layer, and on Metal5 where it reaches more.
OpenROAD's checker takes the largest area of any layer, so the seven pins
reached only through Metal5 keep their diodes, and the top's own antenna
repair places the rest where its wires need them.

Clock of the lanes
^^^^^^^^^^^^^^^^^^

The lanes' clock pins were tapped from the top's register tree, whose earliest
tap came about 1.2 ns after the port at slow, while a lane's registers sit
about 1.64 ns behind its pin. The lanes' registers therefore came 0.50 to
0.73 ns after the top's at slow, and hold repair at the top put delay cells on
every top-to-lane path (125 at the tree, 343 at global route). The lanes' pins
now hang on a branch of their own from the clock port, the top's register
tree waits behind a chain of buffers at its root, and the routed top's ECO
balances both on the extraction (Specification, section Clocks, resets and
modes; Design review, C1 to C10). The lane's insertion delay is now measured
behind a clock buffer, less that buffer's delay, which matched flat timing's
offset on release 1.0 within 3 ps (1.6353 ns at slow, against 1.5935 ns
measured without a driver). The ECO's delay cell at each register that takes
a registered lane output serves the lane's hold budget of 0 ns, and now stands
only where no hold cell as long stands on the path already.

Placement buffers
^^^^^^^^^^^^^^^^^

Timing-driven global placement repairs the half-spread placement twice and
keeps every buffer it inserts (``Inserted 1655 buffers in 272 nets`` in the
lane). On nets within the fanout limit these served slew over wires that the
finished placement shortens. They are now removed right after global
placement, and the repair on the legal placement buffers again only the nets
that need it. Buffers at ports and in the trees of nets over the fanout limit
stay, since they serve the fanout limit that the sign-off checks.

Clock tree leaves and dummy loads
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tree builder gave every leaf of the register trees its characterization
buffer, ``sg13g2_buf_8``, whatever its load of at most eight clock pins, and
hung dummy loads on the tree to even out its levels (92 in a lane, 97 at the
top). The leaves are now ``sg13g2_buf_4``, with half the internal energy and
43% of the input capacitance, and the trees are built without dummy loads,
which evened out nothing that the registers' arrival shows and cost cells,
hold repair and power (run record "Clock tree leaf buffers", with the trials
at the tree stage and global route). The lane's clock network fell from
3.782 mW in release 1.0 to 2.928 mW.

Lanes' clock
------------

The tree stage balances the lanes on the placement estimate, and the routed
top's ECO measures the balance again on the extraction. In the release run:

.. code-block:: text

   register mean arrival 2.857 ns slow, 1.439 ns fast
   u_order.u_macro/A_CLK arrival 1.793 lead 1.064 slow, lead 0.446 fast, wanted 1.200
   u_tracker.u_macro/A_CLK arrival 1.682 lead 1.175 slow, lead 0.544 fast, wanted 1.200
   u_lane0/clk arrival 1.180 slow, 0.706 fast through sg13g2_buf_8, registers -0.006 slow, -0.019 fast against the top's
   u_lane1/clk arrival 1.180 slow, 0.706 fast through sg13g2_buf_8, registers -0.006 slow, -0.018 fast against the top's
   u_lane2/clk arrival 1.183 slow, 0.709 fast through sg13g2_buf_8, registers -0.003 slow, -0.016 fast against the top's
   u_lane3/clk arrival 1.184 slow, 0.709 fast through sg13g2_buf_8, registers -0.002 slow, -0.015 fast against the top's
   top tree delayed by 7 buffers
   eco before: lanes' registers against the top's at slow: u_lane0 -0.104, u_lane1 -0.101, u_lane2 -0.097, u_lane3 -0.096
   eco before: lanes' registers against the top's at fast: u_lane0 -0.033, u_lane1 -0.032, u_lane2 -0.025, u_lane3 -0.024
   eco: 1 buffers removed from the top tree's delay chain, 0 added
   eco balanced: lanes' registers against the top's at slow: u_lane0 -0.008, u_lane1 -0.006, u_lane2 -0.001, u_lane3 -0.000
   eco balanced: lanes' registers against the top's at fast: u_lane0 +0.009, u_lane1 +0.010, u_lane2 +0.017, u_lane3 +0.018
   eco: 33 delay cells at the lanes' output registers, 127 behind a hold cell already

Flat timing, with every lane's netlist and parasitics, gives the lanes'
registers against the top's:

.. list-table::
   :header-rows: 1

   * - instance
     - release 1.0, slow
     - release 1.1, slow
     - release 1.0, fast
     - release 1.1, fast
   * - ``u_lane0``
     - +0.728
     - -0.019
     - +0.341
     - +0.003
   * - ``u_lane1``
     - +0.552
     - -0.018
     - +0.267
     - +0.007
   * - ``u_lane2``
     - +0.495
     - -0.010
     - +0.222
     - +0.012
   * - ``u_lane3``
     - +0.528
     - -0.011
     - +0.250
     - +0.012

``scripts/check_layout.py`` measures the skew over the registers of both
levels at 0.457 ns at slow (release 1.0: 1.165 ns) and 0.179 ns at fast
(0.499 ns). Delay cells at the top fell from 631 (471 from hold repair, 160
at the lane outputs) to 320 (287 and 33); in the lane they stay at 147.
Release candidate 7c3ea9f, with ``sg13g2_buf_8`` leaves, had 242 at the top
and 117 in the lane: the smaller leaves take back part of the delay cells
that the lanes' clock had removed (run record "Clock tree leaf buffers"). The
top's SRAM clock pins lead its registers by 1.207 to 1.232 ns at slow
(release 1.0: 1.16 to 1.17 ns). The top's insertion delay at ``clk`` is
2.530 ns at slow (release 1.0: 2.447 ns).

Outline
-------

The lane's cell area fell from 276,132 um2 to 272,927 um2 on the development
run. At 52% that area needs a free core of 524,860 um2, which with the four
macros (351,973 um2) over the core width of 1,350.72 um is 649.2 um, or 172
rows, and a die of 174 rows (657.72 um) would then place the lane at about
51.9%. The lane's area after its tree moved by 0.45% between the clock-tree
trial and the release 1.0 run (277,391 and 276,132 um2, run record "Lane
outline from the first synthesis"), which can take 51.9% over the limit of
52% that ``scripts/check_layout.py`` holds, so the lane gives up one row, not two:
1,360.32 x 661.50 um (175 rows, ``die_area_um2`` 899,852), at 50.8% in
the release run (51.4% in release candidate 7c3ea9f). The die keeps its width, twice the lane and a channel, and
at 1.4:1 its height, so the spine grows by 7.56 um to 567.00 um and the die
stays 2,800.80 x 2,003.40 um. Both ``die_area_um2`` goals hold.

Power
-----

Power is the sign-off's, on the sustained workload in ``func`` at typical.
The top's figures count each lane with its own run's power.

.. list-table::
   :header-rows: 1

   * - mW
     - lane 1.0
     - lane 7c3ea9f
     - lane 1.1
     - top 1.0
     - top 7c3ea9f
     - top 1.1
   * - total
     - 14.028
     - 14.162
     - 13.178
     - 73.945
     - 74.264
     - 68.653
   * - clock network
     - 3.782
     - 3.882
     - 2.928
     - 6.736
     - 6.911
     - 5.348
   * - registers
     - 5.754
     - 5.759
     - 5.733
     - 9.282
     - 9.363
     - 9.301
   * - combinational
     - 2.551
     - 2.581
     - 2.576
     - 1.815
     - 1.341
     - 1.292
   * - macros (at the top with the four lanes)
     - 1.941
     - 1.941
     - 1.941
     - 56.111
     - 56.650
     - 52.712
   * - leakage
     - 0.004
     - 0.004
     - 0.004
     - 0.004
     - 0.004
     - 0.004

The lane draws 6.1% less than in release 1.0 and the top with its four lanes
7.2% less; the top's own cells draw 15.94 mW (release 1.0: 17.83 mW). Almost
all of the change is in the clock networks.

Release candidate 7c3ea9f had missed the target: its lane rose by 1.0%,
almost all in its clock network, whose tree had 520 cells against 499. A
lane built with every change of the run at 41baf6b but on the release 1.0
outline of 665.28 um, outside make, had a tree of 499 cells and drew
14.045 mW (clock 3.773 mW), so the recovered row cost about 0.1 mW in each
lane's tree. The leaf buffers, not the outline, were then found to be where
the clock power lay (run record "Clock tree leaf buffers"), and the outline
stays at 661.50 um.

Stricter antenna deck
---------------------

The stricter copy of the kit's antenna deck from the sign-off's help, which
counts no driver joined only by a higher metal and no diffusion under
0.16 um2 as protection, ran outside make on the top's GDS of the release run
(7 minutes, ``real 7m6.950s``). It reports two gates, each drawn as two
fingers, inside ``u_lane2`` at about (1981.2, 1365.4) and (2011.9, 1369.0)
um, at cumulative ratios of 209.0 and 205.5 up to Metal4 (Metal4 alone 156.7
and 162.9), against 200 and under the 220 that the help allows with this
deck. No net is over 220. The other three lanes, the same layout in other
orientations, report nothing, so the two gates are reached through the top's
wiring to ``u_lane2``'s pins; they were not traced further.

Release candidate 7c3ea9f had one net over 220 with this deck, the BIST
address bit 3 of the ordering memory (``u_order.macro_addr[3]`` into
``A_BIST_ADDR[3]``, the gate inside the macro), at 241.3 from Metal3 up.
That net was routed afresh in the release run and is not reported. Release
1.0 had four nets at 200.3 to 214.6. Nothing in the flow aims at this deck:
the sign-off's own antenna check passes all of them, since it counts the
driver, and the result depends on the routing of each run.

Release 1.0 against release 1.1
-------------------------------

Written by ``scripts/compare_releases.py`` from the release 1.0 run's folders
and this run's.

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1
   :widths: 52 16 16 16

   * - figure
     - 1.0
     - 1.1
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
     - 14,641
     - +0
   * - lane buffers
     - 2,349
     - 2,223
     - -126
   * - lane buffers named ``place*``
     - 1,743
     - 1,443
     - -300
   * - lane clock buffers and gates
     - 499
     - 427
     - -72
   * - lane delay cells
     - 147
     - 147
     - +0
   * - lane delay cells named ``hold*``
     - 147
     - 147
     - +0
   * - lane delay cells named ``eco_boundary*``
     - 0
     - 0
     - +0
   * - lane tie cells
     - 526
     - 72
     - -454
   * - lane antenna diodes
     - 12
     - 16
     - +4
   * - lane cells
     - 18,174
     - 17,526
     - -648
   * - top logic cells
     - 9,318
     - 9,318
     - +0
   * - top buffers
     - 1,930
     - 1,868
     - -62
   * - top buffers named ``place*``
     - 1,072
     - 948
     - -124
   * - top clock buffers and gates
     - 833
     - 742
     - -91
   * - top delay cells
     - 631
     - 320
     - -311
   * - top delay cells named ``hold*``
     - 471
     - 287
     - -184
   * - top delay cells named ``eco_boundary*``
     - 160
     - 33
     - -127
   * - top tie cells
     - 318
     - 53
     - -265
   * - top antenna diodes
     - 647
     - 198
     - -449
   * - top cells
     - 13,677
     - 12,499
     - -1,178
   * - cells of four lanes and the top
     - 86,373
     - 82,603
     - -3,770
   * - lane logic cells, area (um2)
     - 239,348
     - 239,836
     - +488
   * - lane buffers, area (um2)
     - 18,171
     - 18,151
     - -20
   * - lane clock buffers and gates, area (um2)
     - 12,329
     - 9,166
     - -3,162
   * - lane delay cells, area (um2)
     - 2,400
     - 2,400
     - +0
   * - lane tie cells, area (um2)
     - 3,818
     - 523
     - -3,295
   * - lane antenna diodes, area (um2)
     - 65
     - 87
     - +22
   * - lane cell area (um2)
     - 276,132
     - 270,164
     - -5,968
   * - top logic cells, area (um2)
     - 217,654
     - 217,860
     - +207
   * - top buffers, area (um2)
     - 16,170
     - 16,257
     - +87
   * - top clock buffers and gates, area (um2)
     - 21,593
     - 18,679
     - -2,914
   * - top delay cells, area (um2)
     - 10,014
     - 5,166
     - -4,848
   * - top tie cells, area (um2)
     - 2,308
     - 385
     - -1,923
   * - top antenna diodes, area (um2)
     - 3,522
     - 1,078
     - -2,444
   * - top cell area (um2)
     - 271,260
     - 259,425
     - -11,835
   * - lane outline (um)
     - 1,360.32 x 665.28
     - 1,360.32 x 661.50
     - +0.00 x -3.78
   * - top outline (um)
     - 2,800.80 x 2,003.40
     - 2,800.80 x 2,003.40
     - +0.00 x +0.00
   * - lane power corner, mode and run
     - typ_1p20V_25C, func, test=workload
     - typ_1p20V_25C, func, test=workload
     - same
   * - lane power, total (mW)
     - 14.028
     - 13.178
     - -0.850
   * - lane power, clock (mW)
     - 3.782
     - 2.928
     - -0.854
   * - lane power, sequential (mW)
     - 5.754
     - 5.733
     - -0.021
   * - lane power, combinational (mW)
     - 2.551
     - 2.576
     - +0.026
   * - lane power, macro (mW)
     - 1.941
     - 1.941
     - -0.000
   * - lane power, leakage (mW)
     - 0.004
     - 0.004
     - -0.000
   * - top power corner, mode and run
     - typ_1p20V_25C, func, test=workload
     - typ_1p20V_25C, func, test=workload
     - same
   * - top power, total (mW)
     - 73.945
     - 68.653
     - -5.292
   * - top power, clock (mW)
     - 6.736
     - 5.348
     - -1.388
   * - top power, sequential (mW)
     - 9.282
     - 9.301
     - +0.018
   * - top power, combinational (mW)
     - 1.815
     - 1.292
     - -0.523
   * - top power, macros and the four lanes (mW)
     - 56.111
     - 52.712
     - -3.400
   * - top power, leakage (mW)
     - 0.004
     - 0.004
     - -0.000
   * - top mean register clock arrival at slow (ns)
     - 2.447
     - 2.531
     - +0.083
   * - lane mean register clock arrival from its pin at slow (ns)
     - 1.769
     - 1.806
     - +0.037
   * - u_lane0 registers less the top's, flat at slow (ns)
     - 0.728
     - -0.019
     - -0.747
   * - u_lane1 registers less the top's, flat at slow (ns)
     - 0.552
     - -0.018
     - -0.570
   * - u_lane2 registers less the top's, flat at slow (ns)
     - 0.495
     - -0.010
     - -0.505
   * - u_lane3 registers less the top's, flat at slow (ns)
     - 0.528
     - -0.011
     - -0.539
   * - u_lane0 registers less the top's, flat at fast (ns)
     - 0.341
     - 0.003
     - -0.338
   * - u_lane1 registers less the top's, flat at fast (ns)
     - 0.267
     - 0.007
     - -0.260
   * - u_lane2 registers less the top's, flat at fast (ns)
     - 0.222
     - 0.012
     - -0.210
   * - u_lane3 registers less the top's, flat at fast (ns)
     - 0.250
     - 0.012
     - -0.238
   * - lane clock skew at slow (ns)
     - 0.368
     - 0.448
     - +0.080
   * - top clock skew at slow (ns)
     - 0.384
     - 0.298
     - -0.086
   * - clock skew over both levels at slow (ns)
     - 1.165
     - 0.457
     - -0.708
   * - lane clock skew at fast (ns)
     - 0.142
     - 0.170
     - +0.028
   * - top clock skew at fast (ns)
     - 0.139
     - 0.107
     - -0.032
   * - clock skew over both levels at fast (ns)
     - 0.499
     - 0.179
     - -0.320
   * - lane setup slack (ns)
     - 0.581
     - 0.570
     - -0.011
   * - lane hold slack (ns)
     - 0.054
     - 0.078
     - +0.024
   * - top setup slack (ns)
     - 0.554
     - 0.516
     - -0.039
   * - top hold slack (ns)
     - 0.071
     - 0.060
     - -0.012
   * - flat timing parasitics
     - extracted
     - extracted
     - same
   * - flat setup slack (ns)
     - 0.465
     - 0.269
     - -0.196
   * - flat hold slack (ns)
     - 0.030
     - 0.030
     - +0.000
   * - flat recovery slack (ns)
     - 0.779
     - 1.554
     - +0.775
   * - flat removal slack (ns)
     - 0.162
     - 0.149
     - -0.013
   * - lane static IR drop (%)
     - 0.174
     - 0.146
     - -0.028
   * - top static IR drop (%)
     - 0.190
     - 0.156
     - -0.034

Release candidate 7c3ea9f against release 1.1
---------------------------------------------

Written by ``scripts/compare_releases.py`` from the folders of the run at
7c3ea9f and this run's.

.. list-table:: Release candidate 7c3ea9f against release 1.1
   :header-rows: 1
   :widths: 52 16 16 16

   * - figure
     - 7c3ea9f
     - 1.1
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
     - 14,641
     - +0
   * - lane buffers
     - 2,231
     - 2,223
     - -8
   * - lane buffers named ``place*``
     - 1,443
     - 1,443
     - +0
   * - lane clock buffers and gates
     - 520
     - 427
     - -93
   * - lane delay cells
     - 117
     - 147
     - +30
   * - lane delay cells named ``hold*``
     - 117
     - 147
     - +30
   * - lane delay cells named ``eco_boundary*``
     - 0
     - 0
     - +0
   * - lane tie cells
     - 72
     - 72
     - +0
   * - lane antenna diodes
     - 21
     - 16
     - -5
   * - lane cells
     - 17,602
     - 17,526
     - -76
   * - top logic cells
     - 9,318
     - 9,318
     - +0
   * - top buffers
     - 1,848
     - 1,868
     - +20
   * - top buffers named ``place*``
     - 931
     - 948
     - +17
   * - top clock buffers and gates
     - 846
     - 742
     - -104
   * - top delay cells
     - 242
     - 320
     - +78
   * - top delay cells named ``hold*``
     - 196
     - 287
     - +91
   * - top delay cells named ``eco_boundary*``
     - 46
     - 33
     - -13
   * - top tie cells
     - 52
     - 53
     - +1
   * - top antenna diodes
     - 192
     - 198
     - +6
   * - top cells
     - 12,498
     - 12,499
     - +1
   * - cells of four lanes and the top
     - 82,906
     - 82,603
     - -303
   * - lane logic cells, area (um2)
     - 239,817
     - 239,836
     - +20
   * - lane buffers, area (um2)
     - 18,267
     - 18,151
     - -116
   * - lane clock buffers and gates, area (um2)
     - 12,695
     - 9,166
     - -3,529
   * - lane delay cells, area (um2)
     - 1,911
     - 2,400
     - +490
   * - lane tie cells, area (um2)
     - 523
     - 523
     - +0
   * - lane antenna diodes, area (um2)
     - 114
     - 87
     - -27
   * - lane cell area (um2)
     - 273,327
     - 270,164
     - -3,162
   * - top logic cells, area (um2)
     - 217,851
     - 217,860
     - +9
   * - top buffers, area (um2)
     - 16,074
     - 16,257
     - +183
   * - top clock buffers and gates, area (um2)
     - 22,589
     - 18,679
     - -3,910
   * - top delay cells, area (um2)
     - 3,868
     - 5,166
     - +1,297
   * - top tie cells, area (um2)
     - 377
     - 385
     - +7
   * - top antenna diodes, area (um2)
     - 1,045
     - 1,078
     - +33
   * - top cell area (um2)
     - 261,805
     - 259,425
     - -2,380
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
     - 14.162
     - 13.178
     - -0.985
   * - lane power, clock (mW)
     - 3.882
     - 2.928
     - -0.954
   * - lane power, sequential (mW)
     - 5.759
     - 5.733
     - -0.026
   * - lane power, combinational (mW)
     - 2.581
     - 2.576
     - -0.005
   * - lane power, macro (mW)
     - 1.941
     - 1.941
     - -0.000
   * - lane power, leakage (mW)
     - 0.004
     - 0.004
     - -0.000
   * - top power corner, mode and run
     - typ_1p20V_25C, func, test=workload
     - typ_1p20V_25C, func, test=workload
     - same
   * - top power, total (mW)
     - 74.264
     - 68.653
     - -5.611
   * - top power, clock (mW)
     - 6.911
     - 5.348
     - -1.562
   * - top power, sequential (mW)
     - 9.363
     - 9.301
     - -0.062
   * - top power, combinational (mW)
     - 1.341
     - 1.292
     - -0.048
   * - top power, macros and the four lanes (mW)
     - 56.650
     - 52.712
     - -3.938
   * - top power, leakage (mW)
     - 0.004
     - 0.004
     - -0.000
   * - top mean register clock arrival at slow (ns)
     - 2.453
     - 2.531
     - +0.078
   * - lane mean register clock arrival from its pin at slow (ns)
     - 1.790
     - 1.806
     - +0.016
   * - u_lane0 registers less the top's, flat at slow (ns)
     - -0.004
     - -0.019
     - -0.015
   * - u_lane1 registers less the top's, flat at slow (ns)
     - -0.004
     - -0.018
     - -0.014
   * - u_lane2 registers less the top's, flat at slow (ns)
     - 0.003
     - -0.010
     - -0.013
   * - u_lane3 registers less the top's, flat at slow (ns)
     - -0.003
     - -0.011
     - -0.008
   * - u_lane0 registers less the top's, flat at fast (ns)
     - 0.013
     - 0.003
     - -0.010
   * - u_lane1 registers less the top's, flat at fast (ns)
     - 0.012
     - 0.007
     - -0.005
   * - u_lane2 registers less the top's, flat at fast (ns)
     - 0.012
     - 0.012
     - +0.000
   * - u_lane3 registers less the top's, flat at fast (ns)
     - 0.008
     - 0.012
     - +0.004
   * - lane clock skew at slow (ns)
     - 0.436
     - 0.448
     - +0.012
   * - top clock skew at slow (ns)
     - 0.351
     - 0.298
     - -0.053
   * - clock skew over both levels at slow (ns)
     - 0.488
     - 0.457
     - -0.031
   * - lane clock skew at fast (ns)
     - 0.186
     - 0.170
     - -0.016
   * - top clock skew at fast (ns)
     - 0.128
     - 0.107
     - -0.021
   * - clock skew over both levels at fast (ns)
     - 0.204
     - 0.179
     - -0.025
   * - lane setup slack (ns)
     - 0.594
     - 0.570
     - -0.024
   * - lane hold slack (ns)
     - 0.058
     - 0.078
     - +0.020
   * - top setup slack (ns)
     - 0.522
     - 0.516
     - -0.006
   * - top hold slack (ns)
     - 0.066
     - 0.060
     - -0.006
   * - flat timing parasitics
     - extracted
     - extracted
     - same
   * - flat setup slack (ns)
     - 0.333
     - 0.269
     - -0.064
   * - flat hold slack (ns)
     - 0.045
     - 0.030
     - -0.015
   * - flat recovery slack (ns)
     - 1.757
     - 1.554
     - -0.203
   * - flat removal slack (ns)
     - 0.112
     - 0.149
     - +0.037
   * - lane static IR drop (%)
     - 0.166
     - 0.146
     - -0.020
   * - top static IR drop (%)
     - 0.180
     - 0.156
     - -0.024

Not run or not checked
----------------------

- The stricter antenna deck is not part of ``make signoff``; it ran once, by
  hand, on the release run's top GDS.
- ``sg13g2_buf_2`` leaves were judged at the lane's tree stage only, and the
  hold paths that the smaller leaves added at global route were counted, not
  traced one by one (run record "Clock tree leaf buffers").
- No chip-level tool other than OpenROAD has read the new LEF's antenna
  areas.
- The balance of the lanes' clock is set at slow. The fast corner follows
  (table above) and is not balanced on its own.
