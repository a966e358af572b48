Release 1.4
===========

Release 1.4 puts the clock gates of the top's idle register groups back on
the top (the RTL of d258143), under the testbenches of release 1.3, which are
locked for this release. It closes the top's setup with both cell Liberty
files, protects the nets that the stricter antenna deck found, and re-lays
the top. The lane's RTL does not change, and its layout is release 1.3's.

Changes and their causes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - change
     - cause
     - fix
   * - the top's clock gates (``rtl/top`` as in d258143)
     - The top missed both power targets in release 1.3: 64.595 mW with its
       four lanes against 60.0 mW, and 16.051 mW in its own cells against
       10.0 mW, most of it at register clock pins and in the clock tree of
       registers that hold their value in most cycles (run record "Release
       1.3").
     - 35 gates more (51 in all), each on a group that loads in at most 3.3%
       of the workload's cycles (Specification, section Design freeze). No
       other RTL change. The lane's RTL and the shared wrappers are unchanged.
   * - the top's flow times its cells with the kit's Liberty
       (``flow/settings_top.tcl``)
     - With the platform copy, which the sign-off reads, the orderer's cone
       from ``order_dout[25]_reg`` stayed as synthesized, and flat setup with
       the kit's files missed by 0.041 ns (run record "Top setup after
       release 1.2").
     - The top is synthesized, repaired and balanced with the kit's files.
       OpenSTA loads a late path with the upper end of each input pin's
       capacitance range and an early path with the lower end, and the kit's
       files give every range an upper end at or above the platform copy's
       single value and a lower end at or below it (run record "Two copies of
       the standard-cell Liberty"), so every path that the flow meets with the
       kit's file it meets with the platform copy. The lane's flow is
       unchanged.
   * - the ECO's setup margin, 0.2 to 0.3 ns
     - The ECO repairs setup on the routed extraction and then reroutes the
       nets of the cells that it changed, which moves other wires; in release
       1.2 that took 0.147 ns from the cone, which the ECO had left at
       +0.380 ns.
     - ``scripts/eco_setup_loss.py`` times every endpoint under 1.5 ns before
       and after the ECO. On the release 1.3 layout the largest loss on an
       endpoint that the ECO did not repair was 0.183 ns (0.180 ns with the
       kit's file), 44 endpoints lost more than 0.05 ns, all in the orderer.
       The margin is 0.3 ns, that loss and about 0.1 ns for another layout.
       The trial runs lost at most 0.108, 0.128 and 0.088 ns, the release run 0.088 ns (below).
   * - diodes at the lanes' edges (``flow/block_diodes.tcl``)
     - The stricter deck found four gates over 200 in the top of release 1.3
       (below): two inside lanes behind input pins whose top wire runs on
       Metal4 to a driver that the router joins only through a higher layer,
       and two ECO delay cells on lane outputs, whose Metal3 wire the lane's
       driver joins only through its Metal4 pin. ``check_antennas`` and the
       kit's deck count such a driver's diffusion on every layer.
     - A diode at every lane input, on the pin's own track across the
       channel, and beside every top gate that a lane output drives; placed
       after global placement, again after the global-route repairs for new
       gates, and in the ECO for its new cells, unless one on the net stands
       within 60 um of the pin or 10 um of the gate. Nets driven by a tie
       cell are left out.
   * - flat timing judges setup and recovery with the kit's files
     - Finding Q3: a late miss with the kit's files was only listed.
     - ``scripts/flat_timing.py`` fails on it as on any other miss. Seen to
       fail on the release 1.3 databases: ``func slow_kit: setup slack
       -0.041 ns at u_orderer.list_lane[9]_reg/D, 4 endpoints failing``,
       ``FLAT TIMING FAIL: 2 problems`` (exit 1).
   * - the stricter antenna deck in ``make signoff``
     - Finding Q5: the deck was run by hand, outside the flow.
     - ``scripts/strict_antenna.py`` makes the stricter copy from the kit's
       deck at run time, runs it on both levels' GDS and fails on a ratio
       over 220. Seen to fail on the release 1.3 top: eight gate shapes over
       200, worst 231.6, ``STRICT ANTENNA FAIL: 2 problems`` (exit 1).

Antenna ratios with the stricter deck
-------------------------------------

Cumulative ratios over 200 (the deck reports no gate under 200), each gate
pair once:

.. list-table::
   :header-rows: 1

   * - gate
     - release 1.3
     - trial run ``t1``
     - trial run ``t2``
     - release 1.4
   * - lane 3 input behind its pin (1917.89, 674)
     - 231.6 (Metal4)
     - none over 200
     - none over 200
     - none over 200
   * - lane 0 input behind its pin (908.30, 1328)
     - 218.7 (Metal4)
     - none over 200
     - none over 200
     - none over 200
   * - ``eco_boundary77`` on ``seg_done[1]`` of lane 1
     - 202.3 (Metal3)
     - none over 200
     - none over 200
     - none over 200
   * - ``eco_boundary123`` on ``pk_data[98]`` of lane 3
     - 201.4 (Metal3)
     - none over 200
     - none over 200
     - none over 200
   * - lane 1 input ``seg_start[8]``, behind its pin (850.70, 621)
     - under 200
     - under 200
     - 225.1 (Metal4)
     - none over 200
   * - the lane alone
     - none over 200
     - not run
     - not run
     - none over 200

In ``t2`` the diode of ``u_lane1/seg_start[8]`` stood one track beside the
pin's Metal4 wire across the channel (x 827.52 against 828.86 um), and the
router joined the two only through Metal5, so at Metal4 the lane's input gate
saw its own 80 um of Metal4 inside the lane and the 37 um across the channel
unprotected. From ``t3`` on, a lane input's diode is placed on the pin's own
track.

Trial runs
----------

Three top runs led to the release, each from the lane of release 1.3 (its
files unchanged, and a rebuild of it from synthesis in ``t3`` gave the same
DEF, netlist, parasitics, LEF, Liberty views and latency, byte for byte
outside their date lines). Their stage figures are rows
``release_1_4_trial1`` to ``3`` of ``runs/runs.csv``; from this release the
top's stage reports time the cells with the kit's Liberty.

- ``t1`` (stages to routing at e32fa44, the ECO and the final stage with the
  files of 3c802d7, which changed while it ran; release 1.3's global-route
  diode step):
  the gated RTL with the kit's Liberty and the ECO margin of 0.3 ns. The ECO
  placed 481 diodes at the lanes' edges. Final stage setup +0.357 ns (kit),
  the sign-off's setup +0.527 ns in ``func`` with the platform copy by
  ``scripts/eco_setup_loss.py``, and no gate over 200 with the stricter deck.
  Its sign-off ran until ``power``, with every check passed but ``lvs``, which
  needs the lane's own sign-off of the same GDS file, and was stopped.
- ``t2`` (fceb43a): diodes at global route. With a reach of 10 um the repair
  pass put a second diode on 336 nets, since a lane input's diode lands 39 to
  46 um from the pin, across the channel; that run was stopped in routing,
  and the reach for a pin became 60 um. Final setup +0.282 ns (kit), +0.447
  ns (platform), top's own cells 6.434 mW in the sign-off's power check, one
  gate at 225.1 with the stricter deck (above).
- ``t3`` (2232883): a lane input's diode on the pin's own track. Final setup
  +0.316 ns (kit), +0.484 ns (platform), lanes' registers -0.016 to
  +0.016 ns from the top's at slow after the ECO's balance, no gate over 200
  at either level. Its sign-off with ``--record`` wrote the top's row of
  ``runs/signoff.csv`` that the release run compares with.

Release run
-----------

The release run is one plain ``make signoff`` of ede1e87, the commit that
holds the record, from a fresh clone with an empty ``build/`` on 15 cores:
4,786 s (80 minutes), exit 0. Its DEF and netlist of both levels equal those
of ``t3`` outside their date lines.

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

``signoff run --release`` on that build, both levels side by side at
``-j 4`` while the run's last scripts ran: ``SIGNOFF PASS prach_lane: 30
passed`` and ``SIGNOFF PASS prach_top: 31 passed``, ``record`` passed at
both (16 and 18 figures). ``make handoff`` on
it: ``HANDOFF PASS: 29 views``, built from the release run's databases with ``HANDOFF_STAGES`` empty.

The run table's rows are ``release_1_4`` in ``runs/runs.csv``.

Release 1.3 against release 1.4
-------------------------------

From ``scripts/compare_releases.py`` on the build folders of the release 1.3
and 1.4 runs, shortened to the rows that differ or that the job names:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - figure
     - 1.3
     - 1.4
     - change
   * - top power, total with the four lanes (mW)
     - 64.595
     - 54.969
     - -9.626
   * - top power, clock (mW)
     - 5.435
     - 3.185
     - -2.250
   * - top power, sequential (mW)
     - 9.301
     - 2.219
     - -7.082
   * - top power, combinational (mW)
     - 1.315
     - 1.021
     - -0.294
   * - the top's own cells (mW), total less the four lanes at 12.136
     - 16.051
     - 6.425
     - -9.626
   * - lane power (mW)
     - 12.136
     - 12.136
     - +0.000
   * - top cells
     - 12,323
     - 12,851
     - +528
   * - top logic cells
     - 9,421
     - 9,059
     - -362
   * - top clock buffers and gates
     - 765
     - 973
     - +208
   * - top delay cells (``hold*``)
     - 176 (44)
     - 366 (231)
     - +190
   * - top antenna diodes
     - 190
     - 657
     - +467
   * - top cell area (um2)
     - 263,362
     - 278,650
     - +15,288
   * - cells of four lanes and the top
     - 79,843
     - 80,371
     - +528
   * - top mean register clock arrival at slow (ns)
     - 2.829
     - 2.891
     - +0.061
   * - buffers in the top tree's delay chain
     - 8
     - 4
     - -4
   * - the top's SRAM clock pins ahead of its registers at slow (ns)
     - 1.111 to 1.144
     - 1.204 to 1.208
     -
   * - lanes' registers less the top's, flat at slow (ns)
     - -0.026 to +0.002
     - -0.022 to -0.001
     -
   * - top clock skew at slow (ns)
     - 0.233
     - 0.352
     - +0.119
   * - clock skew over both levels at slow (ns)
     - 0.488
     - 0.510
     - +0.022
   * - top setup and hold slack, sign-off (ns)
     - +0.233, +0.043
     - +0.484, +0.070
     -
   * - flat setup, platform copy and kit's files (ns)
     - +0.233, -0.041
     - +0.477, +0.198
     -
   * - flat hold, platform copy and kit's files (ns)
     - +0.043, +0.014
     - +0.049, +0.023
     -
   * - flat recovery, platform copy and kit's files (ns)
     - +2.948, +2.892
     - +2.534, +2.464
     -
   * - flat removal, platform copy and kit's files (ns)
     - +0.124, +0.102
     - +0.150, +0.126
     -
   * - top static IR drop (%)
     - 0.175
     - 0.113
     - -0.062
   * - worst antenna ratio, stricter deck, top and lane
     - 231.6, none over 200
     - none over 200 at either
     -

Every lane figure is unchanged. The top's own power fell by 9.626 mW, 7.08 mW
of it in its registers, which now take a clock edge only when they load, and
2.25 mW in the clock network, whose gated branches stop. The gated tree is
deeper (43 delay buffers in the tree builder's balance of the gated branches),
so the top's registers arrive 0.061 ns later and the delay chain ahead of the
top's tree needs four buffers to meet the lanes, where release 1.3 needed
eight. Hold repair with the kit's early delays added 187 ``hold*`` cells.
Recovery fell by 0.414 ns, since the core reset now also reaches the gated
branches' deeper registers; it keeps 2.5 ns.

Power by unit of the top, from ``scripts/compare_releases.py --units`` on
the two runs' ``checks/power_units`` (release 1.3 / release 1.4; "clocked" is
the share of cycles in which the unit's registers take a clock edge):

.. list-table:: prach_top power by unit, release 1.3 / release 1.4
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
     - 1,972 / 1,972
     - - / -
     - 0.000 / 0.000
     - 0.019 / 0.019
     - 0.020 / 0.021
     - 12.136 / 12.136
     - 12.175 / 12.176
   * - ``u_lane1``
     - 1,972 / 1,972
     - - / -
     - 0.000 / 0.000
     - 0.028 / 0.019
     - 0.003 / 0.003
     - 12.136 / 12.136
     - 12.167 / 12.158
   * - ``u_lane2``
     - 1,972 / 1,972
     - - / -
     - 0.000 / 0.000
     - 0.027 / 0.028
     - 0.025 / 0.038
     - 12.136 / 12.136
     - 12.188 / 12.202
   * - ``u_lane3``
     - 1,972 / 1,972
     - - / -
     - 0.000 / 0.000
     - 0.027 / 0.027
     - 0.017 / 0.020
     - 12.136 / 12.136
     - 12.180 / 12.183
   * - ``u_mbist``
     - 95 / 95
     - 1.000 / 0.042
     - 0.482 / 0.020
     - 0.064 / 0.002
     - 0.008 / 0.000
     - 0.000 / 0.000
     - 0.554 / 0.022
   * - ``u_order``
     - 94 / 94
     - 1.000 / 1.000
     - 0.510 / 0.506
     - 0.110 / 0.188
     - 0.004 / 0.010
     - 0.000 / 0.000
     - 0.624 / 0.704
   * - ``u_orderer``
     - 629 / 625
     - 0.593 / 0.023
     - 1.793 / 0.092
     - 0.474 / 0.241
     - 0.003 / 0.015
     - 0.000 / 0.000
     - 2.270 / 0.349
   * - ``u_reg_frontend``
     - 88 / 88
     - 1.000 / 0.091
     - 0.195 / 0.022
     - 0.219 / 0.133
     - 0.002 / 0.003
     - 0.000 / 0.000
     - 0.416 / 0.157
   * - ``u_regfile``
     - 147 / 147
     - 1.000 / 0.054
     - 0.721 / 0.043
     - 0.076 / 0.008
     - 0.003 / 0.004
     - 0.000 / 0.000
     - 0.801 / 0.055
   * - ``u_report``
     - 670 / 671
     - 0.236 / 0.004
     - 0.737 / 0.016
     - 0.358 / 0.036
     - 0.002 / 0.003
     - 0.000 / 0.000
     - 1.097 / 0.054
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
     - 1.000 / 0.270
     - 0.771 / 0.218
     - 0.062 / 0.048
     - 0.009 / 0.011
     - 0.000 / 0.000
     - 0.843 / 0.277
   * - ``u_spine``
     - 312 / 312
     - 1.000 / 0.055
     - 2.485 / 0.412
     - 0.315 / 0.157
     - 0.977 / 0.696
     - 0.000 / 0.000
     - 3.778 / 1.266
   * - ``u_tracker``
     - 140 / 140
     - 1.000 / 1.000
     - 0.750 / 0.746
     - 0.111 / 0.255
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.861 / 1.001
   * - ``u_tracking``
     - 33 / 30
     - 1.000 / 0.034
     - 0.161 / 0.007
     - 0.000 / 0.004
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.161 / 0.010
   * - ``u_window``
     - 115 / 115
     - 1.000 / 0.052
     - 0.680 / 0.123
     - 0.094 / 0.077
     - 0.184 / 0.118
     - 0.000 / 0.000
     - 0.957 / 0.318
   * - ``clock tree, shared``
     - 0 / 0
     - - / -
     - 0.000 / 0.000
     - 3.450 / 1.942
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 3.450 / 1.942
   * - ``logic, shared``
     - 0 / 0
     - - / -
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.057 / 0.081
     - 0.000 / 0.000
     - 0.057 / 0.081
   * - ``total``
     - 10,376 / 10,370
     - - / -
     - 9.301 / 2.219
     - 5.435 / 3.185
     - 1.315 / 1.021
     - 48.544 / 48.544
     - 64.595 / 54.969


Setup with each cell Liberty on the worst paths
-----------------------------------------------

``scripts/top_paths.tcl`` on the sign-off databases and parasitics of both
runs, ``func`` at slow, with the platform copy and with the kit's files
(``PATHS_KIT``):

.. list-table::
   :header-rows: 1

   * - endpoint, start
     - 1.3 platform
     - 1.3 kit
     - 1.4 platform
     - 1.4 kit
   * - ``u_orderer.list_lane[9]``, ``order_dout[25]_reg``
     - +0.233
     - -0.041
     - +1.470
     - +1.196
   * - ``u_orderer.list_lane[11]``, same
     - +0.243
     - -0.031
     - over +1.0
     - over +1.0
   * - ``u_orderer.sel_lag[6]``, ``u_orderer.ptr[0]_reg`` (worst of 1.4)
     - not among the worst five
     - not among the worst five
     - +0.484
     - +0.316
   * - ``rpt_data[54]``, ``rpt_ready``
     - not among the worst five
     - not among the worst five
     - +0.578
     - +0.462
   * - ``u_orderer.g_lane[1].g_pos[0]`` gate enable, ``u_orderer.slot[1]_reg``
     - (no such gate)
     - (no such gate)
     - over +0.584
     - +0.459

The orderer's cone from the order memory is repaired: the flow, timing it with
the kit's file, saw it below its margin and rebuilt it. The worst path of the
top is now inside the orderer's merge, +0.484 ns with the platform copy and
+0.316 ns with the kit's files; across both levels (flat) the worst is +0.477
and +0.198 ns.

The ECO's setup loss
--------------------

``make eco-loss`` in the release run (``build/checks/eco_setup_loss*.txt``):

.. code-block:: text

   cell Liberty platform, eco_setup_margin 0.300 ns, endpoints under 1.5 ns
   func: worst before +0.439, after +0.484; 138 endpoints in both, 138 at or above the margin before
   func: largest loss on those +0.088 ns; losses over 0.05 ns: 7
   cell Liberty kit, eco_setup_margin 0.300 ns, endpoints under 1.5 ns
   func: worst before +0.275, after +0.316; 156 endpoints in both, 155 at or above the margin before
   func: largest loss on those +0.088 ns; losses over 0.05 ns: 16

.. list-table:: Largest setup loss by the ECO's rerouting on an endpoint it did not repair (ns)
   :header-rows: 1

   * - layout
     - platform copy
     - kit's files
   * - release 1.3 (margin 0.2)
     - 0.183
     - 0.180
   * - ``t1``
     - 0.093
     - 0.108
   * - ``t2``
     - 0.128
     - 0.128
   * - ``t3`` and release 1.4
     - 0.088
     - 0.088

The margin of 0.3 ns holds the largest loss seen (0.183 ns) with 0.117 ns to
spare. The script reads only endpoints under 1.5 ns in either state; a loss
on an endpoint with more slack than that is not counted, and cannot make it
fail.

Seeded draws of the top
-----------------------

For information, ``signoff run --only lock,design,bench,mutants --seed N`` on
bf97cf7 (the release's RTL and bench), ``build/signoff/top_seed1`` and
``top_seed2`` of the clone that ran ``.ci/run``: ``--seed 1`` 25 of 30 (one
short of the bar) and 16 of 20, ``--seed 2`` 27 of 30 and 19 of 20, as the
gated trial of release 1.3 gave. Survivors and reasons are in Verification,
section Seeded draws; one (``--seed 1``, 31) is a gap of the locked bench, and
the reason for the other new one (``--seed 2``, 101) was worked out by hand.

CI
--

``.ci/run`` on a clean clone of bf97cf7 with an empty ``HOME``: exit 0 in
902 s, on a machine that also ran a sign-off at the time. It ran every bench
run of both levels from zeros, ones and eight seeds (lane 90, top 100, all
pass) and the function checks: top 26 of 30 and 15 of 20, lane 27 of 30 and
20 of 20. The commits after bf97cf7 change only ``runs/``, ``doc/``,
``README.md`` and ``scripts/compare_releases.py``, which ``make test`` does
not run. Once more on a clean clone of 245558e, with the release's
``--release`` runs beside it: exit 0 in 882 s.

Failed or not run
-----------------

- The first run of ``scripts/strict_antenna.py`` (in ``t3``) failed on a
  missing report: KLayout read a relative report path from the input's
  folder. The path is now absolute, and the script was seen to fail on the
  release 1.3 top (231.6).
- The sign-off runs of ``t1`` and ``t2`` were stopped before their end, and
  that of ``t3`` was stopped in ``drc`` and replaced by ``--record --only``
  runs of the checks that write the record's figures; ``t3``'s ``lvs`` and
  ``drc`` failed there only because its lane's sign-off was a copy from
  release 1.3 of another GDS file (the top then checked the lane's inside,
  and its SRAMs' pins are off the 5 nm grid by 1 nm). The release run signs
  the lane off first and passed both.
- The power record was first written without the lanes (6.426 mW), because
  ``t3``'s lane sign-off did not match its GDS; after a lane sign-off of the
  same build, ``--record --only power`` wrote 54.969 mW, which the release
  run then matched.
- The lanes' registers against the top's at slow: the ECO balances them with
  the kit's file, ``check_layout.py`` reads the lanes' mean at 2.930 to
  2.981 ns against the top's 2.891 ns (+0.039 to +0.090), while the
  placement budgets' figure, which the README's target reads, is -0.022 to
  -0.001 ns. Both are within 0.1 ns; the first leaves 0.010 ns.
- Survivors 31 of ``--seed 1`` and 101 of ``--seed 2`` were worked out by
  hand from the RTL, not simulated.
- Release 1.3's seeded lane draws were not rerun, since the lane's RTL and
  bench are unchanged.
- No reviewer was asked: the RTL change is the gates that release 1.2's review
  covered (G1 to G4), and no register was added beyond them.
