Placement buffers
=================

Release 1.0 keeps 1,743 buffers named ``place*`` in each lane and 1,072 at
the top, all of them from the placement stage, and most of them serve the
kit's fanout limit. Those that do not are now removed in ``flow/place.tcl``.
Both levels were rebuilt from the release 1.0 floorplans
(``2_pdn.odb``) to the final layout with make, and the sign-off was run on
the final layouts with
``--only timing,equiv,structure,placement,routing,antenna``.

Cause
-----

Timing-driven global placement runs ``repair_design`` twice on the
half-spread placement to weight nets, and keeps what it inserts. In the
release lane the first pass, at an overflow of 0.635, inserted most of
them::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 242, overflow: 0.635, keep resizer changes at: 1, HPWL: 437425169
   [INFO RSZ-0034] Found 140 slew violations.
   [INFO RSZ-0035] Found 254 fanout violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 1655 buffers in 272 nets.

No later step takes them out. The read-data step after placement removed one
buffer (its ``RSZ-0026`` count of 3,268 adds up every buffer that the
placer's own passes removed), and ``repair_design`` on the legal placement
then found little left to do. Each buffer was traced to the net that it
serves (the driver above any chain of buffers) and that net's loads were
counted:

.. list-table:: ``place*`` buffers of release 1.0 at placement
   :header-rows: 1

   * - net served
     - lane
     - top
   * - over the kit's fanout limit of 8, reset trees
     - 325
     - 389
   * - over the limit, SRAM input pins
     - 18
     - 18
   * - over the limit, other logic
     - 1,086
     - 533
   * - within the limit, SRAM input pins
     - 59
     - 61
   * - within the limit, other logic
     - 255
     - 71

The sign-off holds every net to a fanout of 8, so the buffers on nets over
the limit serve it. The lane's 257 such nets need at least 1,498 buffers
between them, and they carry 1,770 (with the 336 ``fanout*`` buffers of the
``scan_en`` tree), so these trees are within 18% of the minimum. The 314
buffers on nets within the limit were for slew on wires of the half-spread
placement. Removed from the final layout of release 1.0 without repair, they
leave 127 pins over their transition limit and setup slack falls from +0.497
to +0.237 ns (placement estimate), so part of them is still needed there.

Change
------

After global placement, ``flow/place.tcl`` removes every buffer on a net
within the fanout limit, before the read-data flops are moved, and the
``repair_design`` that follows buffers again on the legal placement. Buffers
at a port stay, and so do the trees of nets over the limit. This step takes
over the removal of read-data buffers. The lane removes 317 buffers::

   placement buffers on nets within the fanout limit: 317
   [INFO RSZ-0038] Inserted 403 buffers in 77 nets.

where release 1.0 inserted 343 buffers in 15 nets at the same step.

The first form of the change kept only the buffers that existed before
placement, and the top's sign-off failed::

   fail port_buffers: 18 ports meet logic with no buffer or pad between: chn_iq2[11], chn_iq2[1], chn_iq2[24], chn_iq2[8], chn_iq3[0] and 13 more

The placer's repair had replaced 64 of the top's 243 input buffers with
``wire*`` buffers of its own. Every buffer at a port now stays, and the top
removes 134 buffers.

Placement with ``-keep_resize_below_overflow 0``, which reverts the placer's
repairs, was tried on the lane and rejected. ``repair_design`` on the legal
placement then inserted 2,054 buffers in 335 nets and left slew violations of
up to 0.81 ns on ``A_BIST_DIN`` pins of both history banks (limit 0.60 ns),
with a setup slack of -0.001 ns.

Results
-------

Cells are counted as the sign-off's ``placed_cells`` (every placed cell
except fill, decap and tap cells). Repair buffers are those of the repairs
after global placement (``wire*``, ``load_slew*``, ``max_cap*``,
``rebuffer*``). Slack and
violations up to the final layout are the flow's own figures, and those of
the final layout are on its extraction. Violations count pins in the
stage's ``.rpt.electrical`` report.

.. list-table:: Lane
   :header-rows: 1

   * - stage
     - cells
     - ``place*``
     - repair buffers
     - delay cells
     - diodes
     - setup (ns)
     - hold (ns)
     - violations
   * - placement, release 1.0
     - 17,388
     - 1,743
     - 7
     - 0
     - 0
     - +0.148
     - +0.285
     - 0
   * - placement, changed
     - 17,132
     - 1,427
     - 65
     - 0
     - 0
     - +0.024
     - +0.285
     - 0
   * - global routing, release 1.0
     - 18,050
     - 1,743
     - 35
     - 137
     - 3
     - +0.055
     - +0.052
     - 0
   * - global routing, changed
     - 17,825
     - 1,427
     - 133
     - 124
     - 7
     - +0.063
     - +0.049
     - 1
   * - final, release 1.0
     - 18,174
     - 1,743
     - 140
     - 147
     - 12
     - +0.465
     - +0.025
     - 0
   * - final, changed
     - 18,029
     - 1,427
     - 312
     - 131
     - 24
     - +0.588
     - +0.038
     - 0

.. list-table:: Top
   :header-rows: 1

   * - stage
     - cells
     - ``place*``
     - repair buffers
     - delay cells
     - diodes
     - setup (ns)
     - hold (ns)
     - violations
   * - placement, release 1.0
     - 11,532
     - 1,072
     - 67
     - 0
     - 0
     - +0.460
     - +0.146
     - 0
   * - placement, changed
     - 11,414
     - 938
     - 83
     - 0
     - 0
     - +0.296
     - +0.146
     - 0
   * - global routing, release 1.0
     - 13,419
     - 1,072
     - 78
     - 468
     - 591
     - -0.222
     - +0.048
     - 18
   * - global routing, changed
     - 13,332
     - 938
     - 96
     - 487
     - 597
     - +0.090
     - -0.054
     - 14
   * - final, release 1.0
     - 13,677
     - 1,072
     - 113
     - 631
     - 647
     - +0.376
     - +0.048
     - 0
   * - final, changed
     - 13,627
     - 938
     - 167
     - 651
     - 652
     - +0.328
     - +0.052
     - 0

.. list-table:: Sign-off on the final layouts
   :header-rows: 1

   * - level
     - ``placed_cells``
     - setup (ns)
     - hold (ns)
     - checks
   * - lane, release 1.0
     - 18,174
     - +0.581
     - +0.054
     - SIGNOFF PASS
   * - lane, changed
     - 18,029
     - +0.669
     - +0.066
     - 13 of 13 passed
   * - top, release 1.0
     - 13,677
     - +0.554
     - +0.071
     - SIGNOFF PASS
   * - top, changed
     - 13,627
     - +0.551
     - +0.072
     - 13 of 13 passed

Half of what placement removes comes back later. The lane's ECO found 36
pins over their transition limit on the extraction (release 1.0: 4) and
its repair, at a slew margin of 50%, adds 179 buffers where release 1.0
added 105. Four lanes and the top place 85,743 cells, 630 fewer than the
86,373 of release 1.0 and still 3.3% over the 83,000 of the requirements.
Nearly all of the remaining placement buffers serve the fanout limit.

The one violation of the changed lane at global routing is a fanout of 9 at
``place5357/X``, of which two are antenna diodes. The sign-off leaves diodes
out of the fanout count, and the final layout has no violation. The top's
hold miss at global routing is on ports that feed registers directly
(``tim_drift[15]`` to ``u_window.drift_pin[15]_reg``, -0.16 ns on the
routing estimate). On the extraction of the routed top these paths meet hold
(+0.020 ns before the ECO and +0.050 ns after its repair).

Not run
-------

The lane's abstract views were not rebuilt, so the top was placed and timed
against the views of release 1.0, and its figures are estimates until both
levels are rebuilt together. ``make signoff`` was not run. Of the sign-off,
the function and decks groups, ``rtl``, ``crossings``, ``power``, ``ir``,
``grid``, ``macros`` and the project checks were not run, and no GDS was
written. Flat timing, the lane model comparison, scan shift, X after reset,
the layout targets, the collar distances and the netlist MBIST were not run.
``scripts/check_floorplan.py`` passes on the placed and final databases of
both levels.
