Integration notes
=================

Satara-PRACH is handed to chip integration as the hardened ``prach_top``, with
its four lanes placed, and as the lane ``prach_lane`` on its own, so that the
top can be assembled again from the lane's views. The chip sees the ports of
``prach_top`` on four edges, one core clock, one register port clock, two
resets, one memory BIST start and twenty scan chains.

Hand-off views
--------------

Every view is built by make from a clean checkout, into the level's build
folder or the level's sign-off folder. Views marked planned are not built by
the flow yet.

.. list-table::
   :header-rows: 1
   :widths: 22 32 24 22

   * - view
     - ``prach_lane``
     - ``prach_top``
     - built by
   * - layout (GDS)
     - ``build/lane/6_final.gds``
     - ``build/top/6_final.gds``
     - the final flow stage (planned)
   * - abstract (LEF)
     - ``build/lane/prach_lane.lef``
     - planned
     - ``make lane-abstract``
   * - timing model (Liberty)
     - ``build/lane/prach_lane_slow.lib``, ``prach_lane_typ.lib``,
       ``prach_lane_fast.lib``
     - planned
     - ``make lane-abstract``, slow only from the placed lane so far
   * - netlist
     - ``layout/final.v`` of the lane's sign-off run
     - ``layout/final.v`` of the top's sign-off run
     - ``make signoff`` (planned)
   * - parasitics (SPEF)
     - ``parasitics/CORNER.spef`` of the lane's sign-off run
     - the same for the top
     - ``make signoff`` (planned)
   * - constraints (SDC)
     - ``constraints/prach_lane.sdc``
     - ``constraints/prach_top.sdc``
     - committed

Both SDC files serve every mode. The mode is chosen by the variable
``SIGNOFF_MODE`` (``func``, ``mbist`` or ``shift``), set in Tcl or in the
environment before the file is read. Each Liberty model is written in a
session with one corner loaded, from the mode's SDC without a driving cell on
``clk``. A model written with several corners loaded carries the slow clock to
output at every corner, and a driving cell on the clock port is counted into
every arc.

Timing of the top against the lane's Liberty leaves out the paths inside the
lanes. Flat timing across both levels, with every lane's netlist and
parasitics, checks the lane budgets in all four placements
(``scripts/flat_timing.py``).

Pins
----

The pins of ``prach_top`` lie on the edge that their signals come from, in the
order below. Each bus runs from its highest bit. The pin placement of the flow
follows this order, and the top's LEF gives the positions.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - edge
     - order
     - span
   * - west, north to south
     - ``chn_valid[3:0]``, ``chn_iq0[31:0]``, ``chn_iq1[31:0]``,
       ``chn_iq2[31:0]``, ``chn_iq3[31:0]``
     - within the spine's height
   * - north, west to east
     - ``tim_delay[23:0]``, ``tim_drift[15:0]``, ``tim_slot``, ``rst_n``,
       ``clk``, ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,
       ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - over the channel between the north lanes and the lanes' strips beside
       it
   * - east, north to south
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``
     - within the spine's height
   * - south, west to east
     - ``test_mode``, ``scan_en``, ``mbist_en``, ``mbist_done``,
       ``mbist_fail``, then ``scan_in[i]`` and ``scan_out[i]`` for *i* from 0
       to 19
     - over the channel between the south lanes

The lane's signal pins all lie on its spine-facing edge, in the pin field
between the accumulator memory and bank 1. From west to east in R0 they are
grouped as ``in_``, ``seg_``, ``cfg_``, clock, reset and scan, ``pk_`` and
``bist_``.

Port budgets
------------

The budgets count from the mean arrival of the port's clock at the registers.
Every minimum delay is 0 ns, and every input is driven by ``sg13g2_buf_4``.

.. list-table:: ``prach_top``
   :header-rows: 1
   :widths: 36 24 16 12 12

   * - ports
     - ``func`` and ``mbist``
     - ``shift``
     - clock
     - load
   * - ``chn_valid``, ``chn_iq0`` to ``chn_iq3``
     - input 3.90 ns
     - 16 ns
     - ``clk``
     - 10 fF
   * - ``tim_delay``, ``tim_drift``, ``tim_slot``
     - input 4.35 ns
     - 16 ns
     - ``clk``
     - 10 fF
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - input and output 8.0 ns (40% of 20 ns)
     - 16 ns
     - ``reg_clk``
     - 10 fF
   * - ``rpt_valid``, ``rpt_data``, ``rpt_ready``
     - input and output 5.65 ns
     - 16 ns
     - ``clk``
     - 20 fF
   * - every other port (``mbist_en``, ``mbist_done``, ``mbist_fail``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``rst_n``,
       ``reg_rst_n``)
     - input and output 4.35 ns
     - 16 ns
     - ``clk``, or ``reg_clk`` for ``reg_rst_n``
     - 10 fF

In ``func`` and ``mbist`` the scan outputs are held at 0 by ``test_mode``, so
their budget constrains nothing there.

Every lane port except ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out`` has a register on each side of the boundary, and
each side gets half the period as input and output delay, 4.35 ns in ``func``
and ``mbist`` and 20 ns in ``shift``. The unregistered ports carry the same
budgets in the lane's own timing, and flat timing across both levels checks
each of them as one path, ``rst_n`` for recovery and removal and the scan pins
in ``shift``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - clock
     - registers
   * - ``clk``
     - every register of the lanes and the top, except the register port's
       front end
   * - ``reg_clk``
     - the register port's front end

The periods of each mode are given in Specification, section Clocks, resets
and modes, and the setup and hold uncertainties given there must cover the
jitter of the chip's clocks. Both clocks enter at the north edge. ``clk``
reaches the clock root at the centre of the spine, and the lanes' ``clk`` pins
are fed from that tree.

The two clocks have no phase or frequency relation. Only the register port's
request and acknowledge cross between them, each through a two-stage
synchronizer, and the held address, data and read data are stable by protocol
while they are sampled. The crossing is timed as a maximum delay of one
``clk`` period without clock latency. Paths between the two domains are not
timed in any mode, so a scan capture cycle must pulse only one of the two
clocks.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and may be asserted and released
at any time. Each is released through a synchronizer in its own domain, so
its clock must run for the release to take effect. The behaviour of each reset
alone and its minimum length are given in Interface, section Resets.
``rst_n`` must be asserted at power-up.

In ``test_mode`` the synchronizers are bypassed and each reset pin acts on its
flops directly. The tester must hold both reset pins high through shift and
capture, except in patterns that test the reset paths.

Memory BIST
-----------

A BIST is started in one of two ways:

- a rising edge of ``mbist_en`` at the south edge, or
- a write of 1 to ``CTRL.mbist_start`` (bit 1 of address 0x0004) through the
  register port.

``mbist_en`` is also a mode pin. Mode ``mbist`` is timed with it high and
``func`` with it low, so it must be raised once with ``clk`` running and held
high at least until ``mbist_done`` rises. ``test_mode`` and ``scan_en`` must
stay low, and ``clk`` must run at its functional period. ``reg_clk`` is needed
only for a start through the register port.

A start abandons the occasion in progress, drops and counts the samples until
the data-path reset that ends the test, and forms no new report in that time.
Reports already queued are still offered on ``rpt_*``. After the test the data
path is reset, every tracker record is invalid and occasion numbers start
again at 0. The configuration registers keep their values. The full sequence
is given in Interface, section Memory BIST.

``mbist_done`` rises within the time given in Interface, section Memory
BIST, and stays high until the next start. ``mbist_fail`` is high if any macro
failed, ``MBIST_FAIL`` gives the fail bit of each of the 18 macros, and
``MBIST_CYCLES`` the length of the latest test. ``scripts/netlist_mbist.sh``
runs the test on the netlists of both levels, once clean and once with a
stuck bit in each macro in turn, which must set that macro's bit alone.

Scan
----

``scan_in[i]`` feeds chain *i* and ``scan_out[i]`` returns it. Shift runs
with ``test_mode`` and ``scan_en`` high, and every clock gate is open while
``scan_en`` is high. The planned chain lengths are derived in Specification,
section Scan chains.

.. list-table::
   :header-rows: 1
   :widths: 18 40 18 24

   * - bit
     - chain
     - clock
     - measured length
   * - 0 to 2
     - top chains 0 to 2
     - ``clk``
     - 1,053, 1,053, 1,051 (run top_place)
   * - 3
     - top chain 3
     - ``reg_clk``
     - 84 (run top_place)
   * - 4 + 4\ *k* + *i*
     - chain *i* of lane *k* (``u_lane``\ *k*)
     - ``clk``
     - 471, 471, 471, 469 (run lane_place)

No chain holds more than 1,200 flops. The SRAMs' read-data flops are not in
any chain and are held at 0 while ``test_mode`` is high, so for test
generation every macro is a source of constant 0. Every ``scan_out`` bit is 0
while ``test_mode`` is low.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Every SRAM's
``VDDARRAY!`` is tied to ``VDD`` inside the block. The top's TopMetal2 straps
run east to west across the die, and the chip must connect both ends of every
strap, at the west and the east edge. The static IR-drop limit of 3% per rail
counts from those strap ends, so the chip's own drop up to them is outside
the block's budget. Inside the block the limit is shared between the top and
the lanes (see Specification, section IR drop).

The lanes' supply pins are their TopMetal1 straps, which the top's TopMetal2
straps join at every crossing. The top routes signals on Metal1 to TopMetal1
and uses TopMetal2 only for supply.

Assembling the top
------------------

An integrator who assembles ``prach_top`` from the lane's views must keep the
following rules.

- Lanes are placed at the positions and orientations of Specification,
  section Top floorplan, with every lane origin on the site grid (0.48 um by
  3.78 um).
- The 40 um channels between the lanes, and between the lanes and the spine,
  hold no cells.
- Each lane's 120 um strip along its abstract's east edge holds no TopMetal1
  strap. It is the only place where the top routes over a lane, and only on
  TopMetal1.
- Nothing of the top lies on Metal1 to Metal5 over a lane.
- TopMetal2 straps cross every lane and join its TopMetal1 supply pins.
- Every registered lane port has a register on the top's side, with no logic
  between it and the lane pin.
- ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and
  ``scan_out`` are not registered at the lane boundary, and ``rst_n`` comes
  from the top's single core reset synchronizer.
- The spine memories are clocked from an early branch, with the lead given in
  Specification, section Macro inputs and the early clock branch.
