Area and power baseline of release 1.0
======================================

The baseline is the release run of release 1.0 (commit bc99f28, run record
"Release 1.0"). ``scripts/cell_classes.py`` read that run's final databases,
``build/lane/6_final.odb`` and ``build/top/6_final.odb``, and the power of its
sign-off runs, ``build/signoff/prach_lane`` and ``build/signoff/prach_top``.
Both sign-off runs list these databases among their inputs with the same
SHA-256 as the files that were read (lane ``ef7930ff``, top ``f5b6974a``),
so the counts and the power come from one layout. The tables are the
script's ``--rst`` output on these files.

Power is that of the sustained workload (``test=workload``) in ``func`` at
the typical corner, as the sign-off measures it. At the top the macro group
holds the two spine SRAMs and the four lanes, each lane at the 14.03 mW of
its own run, so the top's own cells use 73.945 - 56.111 = 17.834 mW.

Lane
----

.. list-table:: prach_lane cells by class
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - logic
     - 14,641
     - 239,348
   * - of them flops
     - 1,971
     - 123,673
   * - of them inverters
     - 1,461
     - 7,992
   * - of them gates
     - 11,209
     - 107,683
   * - buffers
     - 2,349
     - 18,171
   * - of them ``place*``
     - 1,743
     - 13,251
   * - of them ``fanout*``
     - 336
     - 2,451
   * - of them ``wire*``
     - 85
     - 973
   * - of them ``load_slew*``
     - 34
     - 357
   * - of them ``max_cap*``
     - 4
     - 36
   * - of them ``rebuffer*``
     - 17
     - 156
   * - of them ``input*``
     - 82
     - 595
   * - of them ``output*``
     - 40
     - 290
   * - of them ``scan_*_buffer``
     - 8
     - 62
   * - of them ``eco_output*``
     - 0
     - 0
   * - of them synthesis
     - 0
     - 0
   * - clock
     - 499
     - 12,329
   * - of them ``clkbuf_*``
     - 399
     - 10,456
   * - of them ``delaybuf_*``
     - 15
     - 680
   * - of them ``clkload*``
     - 76
     - 943
   * - of them ``early_clock_buffer_*``
     - 4
     - 94
   * - of them ``clock_split_*``
     - 0
     - 0
   * - of them clock gates
     - 5
     - 154
   * - delay
     - 147
     - 2,400
   * - of them ``hold*``
     - 147
     - 2,400
   * - of them ``eco_boundary*``
     - 0
     - 0
   * - of them other names
     - 0
     - 0
   * - tie
     - 526
     - 3,817
   * - diodes
     - 12
     - 65
   * - total
     - 18,174
     - 276,132
   * - fill, decap and tap, not in the total
     - 24,383
     - 210,062
   * - macros, not in the total
     - 4
     - 351,973

.. list-table:: prach_lane power, corner typ_1p20V_25C, mode func, run test=workload
   :header-rows: 1

   * - group
     - mW
   * - total
     - 14.028
   * - clock
     - 3.782
   * - sequential
     - 5.754
   * - combinational
     - 2.551
   * - macro
     - 1.941
   * - leakage
     - 0.004

Top
---

.. list-table:: prach_top cells by class
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - logic
     - 9,318
     - 217,654
   * - of them flops
     - 2,488
     - 156,844
   * - of them inverters
     - 1,016
     - 5,579
   * - of them gates
     - 5,814
     - 55,230
   * - buffers
     - 1,930
     - 16,170
   * - of them ``place*``
     - 1,072
     - 8,230
   * - of them ``fanout*``
     - 442
     - 3,208
   * - of them ``wire*``
     - 109
     - 2,379
   * - of them ``load_slew*``
     - 0
     - 0
   * - of them ``max_cap*``
     - 3
     - 71
   * - of them ``rebuffer*``
     - 1
     - 15
   * - of them ``input*``
     - 179
     - 1,299
   * - of them ``output*``
     - 116
     - 911
   * - of them ``scan_*_buffer``
     - 4
     - 29
   * - of them ``eco_output*``
     - 4
     - 29
   * - of them synthesis
     - 0
     - 0
   * - clock
     - 833
     - 21,593
   * - of them ``clkbuf_*``
     - 706
     - 19,352
   * - of them ``delaybuf_*``
     - 8
     - 363
   * - of them ``clkload*``
     - 97
     - 1,243
   * - of them ``early_clock_buffer_*``
     - 6
     - 142
   * - of them ``clock_split_*``
     - 0
     - 0
   * - of them clock gates
     - 16
     - 494
   * - delay
     - 631
     - 10,014
   * - of them ``hold*``
     - 471
     - 7,691
   * - of them ``eco_boundary*``
     - 160
     - 2,322
   * - of them other names
     - 0
     - 0
   * - tie
     - 318
     - 2,308
   * - diodes
     - 647
     - 3,522
   * - total
     - 13,677
     - 271,260
   * - fill, decap and tap, not in the total
     - 83,412
     - 1,069,146
   * - macros, not in the total
     - 6
     - 3,792,875

.. list-table:: prach_top power, corner typ_1p20V_25C, mode func, run test=workload
   :header-rows: 1

   * - group
     - mW
   * - total
     - 73.945
   * - clock
     - 6.736
   * - sequential
     - 9.282
   * - combinational
     - 1.815
   * - macro
     - 56.111
   * - leakage
     - 0.004

Checks on the counts
--------------------

The class totals equal the sign-off's ``placed_cells`` (18,174 and 13,677)
and ``cell_area_um2`` (276,131.7 and 271,260.1 um2). No cell outside the
clock class drives a clock net.

Counted by the names of ``clock_tree_synthesis`` alone (``clkbuf_*`` and
``clkload*``) with the clock gates, the clock class holds 480 lane and 819
top cells, and the buffers 2,368 and 1,944. The script also counts as clock
cells the tree's own delay buffers (``delaybuf_*``, 15 in the lane and 8 at
the top) and the early-branch buffers of ``flow/cts.tcl``
(``early_clock_buffer_*``, 4 and 6), since every one of them drives a clock
net. That moves 19 lane and 14 top cells from the buffers to the clock class.
The other classes, and the 1,743 and 1,072 ``place*`` buffers, are the same
either way. No ``clock_split_*`` buffer was needed in this run.

``scripts/compare_releases.py`` was run with this build folder as both
releases, and every change in its table is zero. No release 1.1 exists yet,
so no comparison of two releases was run. Nothing was rebuilt for this
record.
