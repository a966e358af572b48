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
       The trial runs and the release run lost at most @@LOSS@@ ns.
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
     - @@
   * - lane 0 input behind its pin (908.30, 1328)
     - 218.7 (Metal4)
     - none over 200
     - none over 200
     - @@
   * - ``eco_boundary77`` on ``seg_done[1]`` of lane 1
     - 202.3 (Metal3)
     - none over 200
     - none over 200
     - @@
   * - ``eco_boundary123`` on ``pk_data[98]`` of lane 3
     - 201.4 (Metal3)
     - none over 200
     - none over 200
     - @@
   * - lane 1 input ``seg_start[8]``, behind its pin (850.70, 621)
     - under 200
     - under 200
     - 225.1 (Metal4)
     - @@
   * - the lane alone
     - none over 200
     - not run
     - not run
     - @@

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

- ``t1`` (at 3c802d7 for the ECO, with release 1.3's global-route diode step):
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
