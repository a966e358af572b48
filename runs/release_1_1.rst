Release 1.1
===========

Release 1.1 recovers cell area at its causes, gives the lane's abstract its
antenna data and puts the lanes' registers on the top's clock. Two runs of
``make signoff SIGNOFF_ARGS=--record``, each from a fresh clone with an empty
``build/``, decided it. The first, at 41baf6b, signed off both levels and
passed every project script but one: ``scripts/check_floorplan.py`` found a
top tie whose pins had moved to 81.71 um apart by the final layout, against
the 80 um it holds (a reset synchronizer's constant input, grouped at 80 um
after global placement and moved by later legalization). Ties are now grouped
10 um inside that span (e6d94fb). The second, at 7c3ea9f, is the release run. A
development run on the release 1.0 outline before either (ties, antenna data
and the lanes' clock, without the placement-buffer change) had shown the same
picture. It is recorded only for the lane area that the outline below was
derived from, and it ran outside make's release flow on an earlier commit.

The first ``signoff run --release`` on the top of the release run was
started before the run's own ``--record`` had written the top's row of
``runs/signoff.csv``, and failed only on ``record`` (cell area 261,810 um2
against the 271,260 um2 of release 1.0). It was run again once the row was
written.

Release run at 7c3ea9f
----------------------

The run took 82 minutes (``real 82m5.729s``) on 15 cores. It rebuilt both
levels from the RTL to GDS, ran the sign-off on the lane while the top was
built, then on the top, then every project script and ``make
cell-classes``.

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
     - ``medians 47.5, 36.7, 50.0, 134.0 um (banks 0 and 1, work and accumulator memory)``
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

Lanes' clock
------------

The tree stage balances the lanes on the placement estimate, and the routed
top's ECO measures the balance again on the extraction. In the release run:

.. code-block:: text

   register mean arrival 2.805 ns slow, 1.417 ns fast
   u_order.u_macro/A_CLK arrival 1.799 lead 1.006 slow, lead 0.421 fast, wanted 1.200
   u_tracker.u_macro/A_CLK arrival 1.681 lead 1.124 slow, lead 0.525 fast, wanted 1.200
   u_lane0/clk arrival 1.163 slow, 0.703 fast through sg13g2_buf_16, registers +0.013 slow, -0.008 fast against the top's
   u_lane1/clk arrival 1.163 slow, 0.704 fast through sg13g2_buf_16, registers +0.014 slow, -0.007 fast against the top's
   u_lane2/clk arrival 1.166 slow, 0.706 fast through sg13g2_buf_16, registers +0.016 slow, -0.005 fast against the top's
   u_lane3/clk arrival 1.167 slow, 0.707 fast through sg13g2_buf_16, registers +0.017 slow, -0.004 fast against the top's
   top tree delayed by 7 buffers
   eco before: lanes' registers against the top's at slow: u_lane0 -0.084, u_lane1 -0.083, u_lane2 -0.081, u_lane3 -0.085
   eco before: lanes' registers against the top's at fast: u_lane0 -0.027, u_lane1 -0.027, u_lane2 -0.029, u_lane3 -0.032
   eco: 1 buffers removed from the top tree's delay chain, 0 added
   eco balanced: lanes' registers against the top's at slow: u_lane0 +0.013, u_lane1 +0.013, u_lane2 +0.015, u_lane3 +0.011
   eco balanced: lanes' registers against the top's at fast: u_lane0 +0.015, u_lane1 +0.015, u_lane2 +0.013, u_lane3 +0.010
   eco: 46 delay cells at the lanes' output registers, 114 behind a hold cell already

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
     - -0.004
     - +0.341
     - +0.013
   * - ``u_lane1``
     - +0.552
     - -0.004
     - +0.267
     - +0.012
   * - ``u_lane2``
     - +0.495
     - +0.003
     - +0.222
     - +0.012
   * - ``u_lane3``
     - +0.528
     - -0.003
     - +0.250
     - +0.008

``scripts/check_layout.py`` measures the skew over the registers of both
levels at 0.488 ns at slow (release 1.0: 1.165 ns) and 0.204 ns at fast
(0.499 ns). Delay cells at the top fell from 631 (471 from hold repair, 160
at the lane outputs) to 242, and in the lane from 147 to 117. The
top's SRAM clock pins lead its registers by 1.158 to 1.184 ns at slow (release
1.0: 1.16 to 1.17 ns). The top's insertion delay at ``clk`` is 2.453 ns at
slow (release 1.0: 2.447 ns).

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
1,360.32 x 661.50 um (175 rows, ``die_area_um2`` 899,852), at 51.4% in
the release run. The die keeps its width, twice the lane and a channel, and
at 1.4:1 its height, so the spine grows by 7.56 um to 567.00 um and the die
stays 2,800.80 x 2,003.40 um. Both ``die_area_um2`` goals hold.

Power
-----

Power is the sign-off's, on the sustained workload in ``func`` at typical.

.. list-table::
   :header-rows: 1

   * - mW
     - lane 1.0
     - lane 1.1
     - top 1.0
     - top 1.1
   * - total
     - 14.028
     - 14.162
     - 73.945
     - 74.264
   * - clock network
     - 3.782
     - 3.882
     - 6.736
     - 6.911
   * - registers
     - 5.754
     - 5.759
     - 9.282
     - 9.363
   * - combinational
     - 2.551
     - 2.581
     - 1.815
     - 1.341
   * - macros (at the top with the four lanes)
     - 1.941
     - 1.941
     - 56.111
     - 56.650
   * - leakage
     - 0.004
     - 0.004
     - 0.004
     - 0.004

The top's own cells draw less than before (17.61 mW against 17.83 mW,
the four lanes taken off), with fewer delay cells and diodes, although its
clock network gained the lanes' branch and the delay chain. The lane's power
rose by 1.0%, almost all in its clock network, whose tree has
520 cells against 499. To find the cause, the lane was built once
more with every change of the run at 41baf6b but on the release 1.0 outline of
665.28 um, outside make: its tree had 499 cells again and its power was
14.045 mW (clock 3.773 mW), 0.12% over release 1.0, within the spread of
placement. The row recovered from the outline therefore costs about 0.1 mW in
each lane's clock tree, and the target that power must not rise is missed at
the lane level and, through the four lanes, at the top. Keeping the taller
outline or a tree setting that restores the clustering of the taller lane
would be the next attempts; neither was run for this release.

Stricter antenna deck
---------------------

The stricter copy of the kit's antenna deck from the sign-off's help, which
counts no driver joined only by a higher metal and no diffusion under
0.16 um2 as protection, ran outside make on the release GDS of the top
(8 minutes). It reports one net, the BIST address bit 3 of the
ordering memory (``u_order.macro_addr[3]`` into ``A_BIST_ADDR[3]``, the gate
inside the macro), at a cumulative ratio of 241.3 from Metal3 up, against
200. That is over the 220 that the help allows with this deck. Release 1.0
had four nets at 200.3 to 214.6. The sign-off's own antenna check passes the
net, since it counts the driver. A diode beside that pin, by the top's
antenna repair with a larger margin or by an ECO, is the fix; it was not
made in this release.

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
     - 2,231
     - -118
   * - lane buffers named ``place*``
     - 1,743
     - 1,443
     - -300
   * - lane clock buffers and gates
     - 499
     - 520
     - +21
   * - lane delay cells
     - 147
     - 117
     - -30
   * - lane delay cells named ``hold*``
     - 147
     - 117
     - -30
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
     - 21
     - +9
   * - lane cells
     - 18,174
     - 17,602
     - -572
   * - top logic cells
     - 9,318
     - 9,318
     - +0
   * - top buffers
     - 1,930
     - 1,848
     - -82
   * - top buffers named ``place*``
     - 1,072
     - 931
     - -141
   * - top clock buffers and gates
     - 833
     - 846
     - +13
   * - top delay cells
     - 631
     - 242
     - -389
   * - top delay cells named ``hold*``
     - 471
     - 196
     - -275
   * - top delay cells named ``eco_boundary*``
     - 160
     - 46
     - -114
   * - top tie cells
     - 318
     - 52
     - -266
   * - top antenna diodes
     - 647
     - 192
     - -455
   * - top cells
     - 13,677
     - 12,498
     - -1,179
   * - cells of four lanes and the top
     - 86,373
     - 82,906
     - -3,467
   * - lane logic cells, area (um2)
     - 239,348
     - 239,817
     - +468
   * - lane buffers, area (um2)
     - 18,171
     - 18,267
     - +96
   * - lane clock buffers and gates, area (um2)
     - 12,329
     - 12,695
     - +367
   * - lane delay cells, area (um2)
     - 2,400
     - 1,911
     - -490
   * - lane tie cells, area (um2)
     - 3,818
     - 523
     - -3,295
   * - lane antenna diodes, area (um2)
     - 65
     - 114
     - +49
   * - lane cell area (um2)
     - 276,132
     - 273,327
     - -2,805
   * - top logic cells, area (um2)
     - 217,654
     - 217,851
     - +198
   * - top buffers, area (um2)
     - 16,170
     - 16,074
     - -96
   * - top clock buffers and gates, area (um2)
     - 21,593
     - 22,589
     - +996
   * - top delay cells, area (um2)
     - 10,014
     - 3,868
     - -6,145
   * - top tie cells, area (um2)
     - 2,308
     - 377
     - -1,931
   * - top antenna diodes, area (um2)
     - 3,522
     - 1,045
     - -2,477
   * - top cell area (um2)
     - 271,260
     - 261,805
     - -9,455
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
     - 14.162
     - +0.135
   * - lane power, clock (mW)
     - 3.782
     - 3.882
     - +0.100
   * - lane power, sequential (mW)
     - 5.754
     - 5.759
     - +0.005
   * - lane power, combinational (mW)
     - 2.551
     - 2.581
     - +0.030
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
     - 73.945
     - 74.264
     - +0.319
   * - top power, clock (mW)
     - 6.736
     - 6.911
     - +0.174
   * - top power, sequential (mW)
     - 9.282
     - 9.363
     - +0.080
   * - top power, combinational (mW)
     - 1.815
     - 1.341
     - -0.475
   * - top power, macros and the four lanes (mW)
     - 56.111
     - 56.650
     - +0.539
   * - top power, leakage (mW)
     - 0.004
     - 0.004
     - -0.000
   * - top mean register clock arrival at slow (ns)
     - 2.447
     - 2.453
     - +0.005
   * - lane mean register clock arrival from its pin at slow (ns)
     - 1.769
     - 1.790
     - +0.021
   * - u_lane0 registers less the top's, flat at slow (ns)
     - 0.728
     - -0.004
     - -0.732
   * - u_lane1 registers less the top's, flat at slow (ns)
     - 0.552
     - -0.004
     - -0.556
   * - u_lane2 registers less the top's, flat at slow (ns)
     - 0.495
     - 0.003
     - -0.492
   * - u_lane3 registers less the top's, flat at slow (ns)
     - 0.528
     - -0.003
     - -0.531
   * - u_lane0 registers less the top's, flat at fast (ns)
     - 0.341
     - 0.013
     - -0.328
   * - u_lane1 registers less the top's, flat at fast (ns)
     - 0.267
     - 0.012
     - -0.255
   * - u_lane2 registers less the top's, flat at fast (ns)
     - 0.222
     - 0.012
     - -0.210
   * - u_lane3 registers less the top's, flat at fast (ns)
     - 0.250
     - 0.008
     - -0.242
   * - lane clock skew at slow (ns)
     - 0.368
     - 0.436
     - +0.068
   * - top clock skew at slow (ns)
     - 0.384
     - 0.351
     - -0.033
   * - clock skew over both levels at slow (ns)
     - 1.165
     - 0.488
     - -0.677
   * - lane clock skew at fast (ns)
     - 0.142
     - 0.186
     - +0.044
   * - top clock skew at fast (ns)
     - 0.139
     - 0.128
     - -0.011
   * - clock skew over both levels at fast (ns)
     - 0.499
     - 0.204
     - -0.295
   * - lane setup slack (ns)
     - 0.581
     - 0.594
     - +0.013
   * - lane hold slack (ns)
     - 0.054
     - 0.058
     - +0.004
   * - top setup slack (ns)
     - 0.554
     - 0.522
     - -0.032
   * - top hold slack (ns)
     - 0.071
     - 0.066
     - -0.005
   * - flat timing parasitics
     - extracted
     - extracted
     - same
   * - flat setup slack (ns)
     - 0.465
     - 0.333
     - -0.132
   * - flat hold slack (ns)
     - 0.030
     - 0.045
     - +0.015
   * - flat recovery slack (ns)
     - 0.779
     - 1.757
     - +0.978
   * - flat removal slack (ns)
     - 0.162
     - 0.112
     - -0.050
   * - lane static IR drop (%)
     - 0.174
     - 0.166
     - -0.007
   * - top static IR drop (%)
     - 0.190
     - 0.180
     - -0.010

Not run or not checked
----------------------

- The stricter antenna deck is not part of ``make signoff``, and its one
  net over 220 is not mended.
- The lane's tree settings were not changed to recover the clock power that
  the lower outline cost.
- No chip-level tool other than OpenROAD has read the new LEF's antenna
  areas.
- The balance of the lanes' clock is set at slow. The fast corner follows
  (table above) and is not balanced on its own.
