Integration notes
=================

Satara-PRACH is handed to chip integration as the hardened ``prach_top``, with
its four lanes placed, and as the lane ``prach_lane`` on its own, so that the
top can be assembled again from the lane's views. The chip sees the ports of
``prach_top`` on four edges, one core clock, one register port clock, two
resets, one memory BIST start and twenty scan chains.

Hand-off views
--------------

``make handoff`` gathers the views of both levels from their final build
folders into ``build/handoff`` and writes the constraints of each level for
every mode from its final database. It depends on ``lane-final``,
``lane-abstract`` and ``top-final``, so it reruns only the stages that are out
of date, and it fails when a view is missing or empty. ``manifest.txt`` gives
the size and SHA-256 of every file.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - view
     - file in ``build/handoff``
     - source
   * - lane layout (GDS)
     - ``prach_lane.gds``
     - ``build/lane/6_final.gds``
   * - top layout (GDS)
     - ``prach_top.gds``
     - ``build/top/6_final.gds``
   * - lane abstract (LEF)
     - ``prach_lane.lef``
     - ``build/lane/prach_lane.lef`` (``make lane-abstract``)
   * - lane timing model (Liberty), late and early
     - ``prach_lane_CORNER_late.lib``, ``prach_lane_CORNER_early.lib``
       (slow, typ, fast)
     - ``build/lane/prach_lane_CORNER_late.lib`` and
       ``build/lane/prach_lane_CORNER_early.lib`` (``make lane-abstract``)
   * - lane timing model (Liberty) for the sign-off
     - ``prach_lane_CORNER_signoff.lib`` (slow, typ, fast)
     - ``build/lane/prach_lane_CORNER.lib`` (``make lane-abstract``)
   * - lane insertion delay
     - ``prach_lane_slow.latency``, ``prach_lane_typ.latency``,
       ``prach_lane_fast.latency``
     - mean register clock arrival behind the lane's ``clk`` pin, in ns,
       written with each corner's model
   * - final netlists
     - ``prach_lane.v``, ``prach_top.v``
     - ``6_final.v`` of each level
   * - parasitics (SPEF)
     - ``prach_lane_CORNER.spef``, ``prach_top_CORNER.spef`` (slow, typ,
       fast)
     - ``6_final_slow.spef``, ``6_final.spef``, ``6_final_fast.spef`` of each
       level
   * - constraints (SDC)
     - ``prach_lane_MODE.sdc``, ``prach_top_MODE.sdc`` (func, mbist,
       shift)
     - ``constraints/prach_LEVEL.sdc`` on ``6_final.odb``, written by
       ``flow/handoff_sdc.tcl``
   * - manifest
     - ``manifest.txt``
     - ``flow/handoff_views.py``

The committed SDC files serve every mode, chosen by the variable
``SIGNOFF_MODE`` (``func``, ``mbist`` or ``shift``) before the file is read.
The handed-over SDC files are resolved: each is written by ``write_sdc`` after
the committed file has been read with its mode set and the clocks propagated,
so every port delay names its reference register (``-reference_pin``) and the
file needs neither ``SIGNOFF_MODE`` nor the sign-off's helper procedures. The
reasons for the timing exceptions stand in the committed files. The slow and
fast SPEF are the typical extraction with the wire capacitance scaled by +12%
and -12%.

The lane's timing model is written in a session with one corner loaded, from
the lane's SDC without a driving cell on ``clk``. A model written with several
corners loaded carries the slow clock to output at every corner, and a driving
cell on the clock port is counted into every arc.

Each corner has a late and an early library, which are read together as a
pair. Both contain the same setup and hold checks at the inputs. At each
output the late library has the clock to output of the longest path through
the lane and the early library that of the shortest, which in release 1.0
lies 31 to 61 ps lower at slow and 19 to 36 ps lower at fast. The late library is read with
``-max`` and the early one with ``-min``, with ``-corner`` where several
corners are loaded, as the top's own flow reads them (``flow/load.tcl``):

.. code-block:: tcl

   define_corners slow fast
   read_liberty -corner slow -max prach_lane_slow_late.lib
   read_liberty -corner slow -min prach_lane_slow_early.lib
   read_liberty -corner fast -max prach_lane_fast_late.lib
   read_liberty -corner fast -min prach_lane_fast_early.lib

The sign-off reads one Liberty file for each macro and corner (``lib`` of its
``[[macro]]`` in ``signoff/prach_top.toml``) with a plain ``read_liberty``,
and its configuration has no key for a late and early pair.
Its input therefore stays the combined file, which gives each output both
arcs, each under a ``when`` condition that always holds (``"1"`` and
``"!0"``), because the late library alone would time hold at the top with the
late arcs. This file is handed off as ``prach_lane_CORNER_signoff.lib`` for
OpenSTA, which keeps the two arcs apart, and a reader that may take the
conditions as state-dependent arcs must be given the pair.

``scripts/compare_lane_model.py`` compares every boundary arc of the combined
file and of the pair with the lane's own netlist and parasitics at each corner
and mode.

The lane's LEF gives every signal pin the gate area (``ANTENNAGATEAREA``)
and the diffusion area (``ANTENNADIFFAREA``) that it reaches inside the lane,
summed from the cell and SRAM LEFs over the cell pins that the wires of the
routed lane (``build/lane/6_final.odb``) join to it. Each figure is given on
the pin layer, Metal4, counting only lane wiring on Metal4 and below, and
again on Metal5 where the pin reaches more through Metal5. The LEF gives no
partial metal or cut areas, so a chip-level check does not count the lane's
own wiring into the top's ratios.

The LEF's areas do not show which layer joins a pin's driver, and a lane
input's gate may see up to about 80 um of the lane's own Metal4 before its
pin. A chip-level wire that reaches a lane pin on Metal4 and joins its
driver only on a higher layer can therefore break the stricter antenna deck
while ``check_antennas`` passes. The top places a diode at every lane input,
on the pin's track, and beside every gate that a lane output drives
(``flow/block_diodes.tcl``), and ``scripts/strict_antenna.py`` runs that deck
on both levels' GDS; a chip that places the lane elsewhere should do the same
(run record "Release 1.4").

Every view is timed with the flow installation's platform copy of the
standard-cell Liberty at each corner, which is the file that the sign-off
reads. The kit's own files under ``libs.ref`` are a later revision with the
same tables, but they give most input pins a capacitance range of about 10%
below and above the nominal value where the platform copy gives the nominal
value alone. A chip flow that reads the kit's files sees every late path a
little slower and every early path a little faster than these views. From
release 1.4 the top's flow synthesizes, repairs and balances with the kit's
files, so that the top meets timing with either file, and
``scripts/flat_timing.py`` times every mode with both files, setup and
recovery at slow and hold and removal at both corners, and fails on a miss
with either (run records "Two copies of the standard-cell Liberty", "Top
setup after release 1.2" and "Release 1.4").

.. list-table:: Flat worst slack in release 1.5 by cell Liberty (ns)
   :header-rows: 1

   * - check
     - platform copy
     - kit's files
   * - setup, slow
     - +0.452
     - +0.169
   * - recovery, slow
     - +2.520
     - +2.465
   * - hold, slow and fast
     - +0.185, +0.054
     - +0.138, +0.022
   * - removal, slow and fast
     - +0.587, +0.179
     - +0.549, +0.154

Timing of the top against the lane's Liberty leaves out the paths inside the
lanes. Flat timing across both levels, with every lane's netlist and
parasitics, checks the lane budgets in all four placements (see `Lane
budgets in the four placements`_).

Pins
----

The pins of ``prach_top`` lie on the edge that their signals come from, and
the lane's signal pins all lie on its spine-facing edge, in the pin field
between the accumulator memory and bank 1.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - edge of ``prach_top``
     - ports
     - span
   * - west
     - ``chn_valid``, ``chn_iq0`` to ``chn_iq3``
     - within the spine's height
   * - north
     - ``tim_delay``, ``tim_drift``, ``tim_slot``, the register port,
       ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - over the channel between the north lanes and the lanes' strips beside
       it
   * - east
     - ``rpt_data``, ``rpt_valid``, ``rpt_ready``
     - within the spine's height
   * - south
     - ``scan_en``, ``test_mode``, ``mbist_en``, ``mbist_done``,
       ``mbist_fail``, ``scan_in``, ``scan_out``
     - over the channel between the south lanes

The order of every pin along its edge, with its layer and offset, is given in
Pin order for both levels. ``scripts/pin_order.py`` writes that page from the
final layouts, and ``scripts/check_floorplan.py`` fails when a layout places a
pin in another order, on another layer or at another offset.

Port budgets
------------

The budgets count from the mean arrival of the port's clock at the registers.
Every minimum delay is 0 ns, and every input is driven by ``sg13g2_buf_4``.
Every output is loaded with 10 fF, except ``rpt_valid`` and ``rpt_data``, which
are loaded with 20 fF. In ``shift`` every port gets 40% of the 40 ns period.

.. list-table:: ``prach_top``
   :header-rows: 1
   :widths: 44 22 12 12 10

   * - ports
     - ``func`` and ``mbist``
     - ``shift``
     - clock
     - edge
   * - ``chn_valid``, ``chn_iq0`` to ``chn_iq3``
     - input 3.90 ns
     - 16 ns
     - ``clk``
     - west
   * - ``tim_delay``, ``tim_drift``, ``tim_slot``, ``rst_n``
     - input 4.35 ns
     - 16 ns
     - ``clk``
     - north
   * - ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - input 8.0 ns (40% of 20 ns)
     - 16 ns
     - ``reg_clk``
     - north
   * - ``reg_ack``, ``reg_rdata``
     - output 8.0 ns
     - 16 ns
     - ``reg_clk``
     - north
   * - ``rpt_ready``
     - input 5.65 ns
     - 16 ns
     - ``clk``
     - east
   * - ``rpt_valid``, ``rpt_data``
     - output 5.65 ns
     - 16 ns
     - ``clk``
     - east
   * - ``mbist_en``, ``scan_en``, ``test_mode``, ``scan_in`` except bit 3
     - input 4.35 ns
     - 16 ns
     - ``clk``
     - south
   * - ``mbist_done``, ``mbist_fail``, ``scan_out`` except bit 3
     - output 4.35 ns
     - 16 ns
     - ``clk``
     - south
   * - ``scan_in[3]``, ``scan_out[3]``
     - input and output 4.35 ns
     - 16 ns
     - ``reg_clk``
     - south

Where a mode fixes a test pin, the SDC holds it by case analysis, and its
budget then constrains nothing. ``test_mode`` and ``scan_en`` are held at 0 in
``func`` and ``mbist`` and at 1 in ``shift``. ``mbist_en`` is held at 1 in
``mbist`` and at 0 in ``shift``. In ``func`` it is timed with the south budget,
because its rising edge starts a BIST in functional operation. It reaches only
the BIST controller's pin register. In ``func`` and ``mbist`` the scan outputs
are held at 0 by ``test_mode``, so their budget constrains nothing there either.

Every lane port except ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out`` has a register on each side of the boundary, and
each side gets half the period as input and output delay, 4.35 ns in ``func``
and ``mbist`` and 20 ns in ``shift``. The unregistered ports carry the same
budgets in the lane's own timing, and flat timing across both levels checks
each of them as one path, ``rst_n`` for recovery and removal and the scan pins
in ``shift``.

Lane budgets in the four placements
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``scripts/flat_timing.py`` checks the lane budgets on the routed netlists and
the extracted parasitics of both levels, with the four lanes placed as in
Specification, section Top floorplan. For every lane instance and mode it
takes every timed path through a registered lane port and splits it where it
crosses the boundary. Setup is checked at the slow corner and hold at the slow
and the fast corner.

Each side counts from the mean clock arrival at the registers of its own
level, the lane instance's or the top's, as the SDC budgets do. The mean is
taken as the sign-off's ``at_mean_arrival`` takes it, midway between the early
and the late arrival at each register, with the SRAM clock pins left out. The
side that launches runs from the launching clock edge to the boundary, and the
side that captures runs from the boundary to the capturing edge, with the
setup or hold time and the uncertainty. The lane's port buffers sit at its
pins, so the boundary is taken at the lane's port buffer and the net across
it counts on the top's side.

At setup each side must stay within the half period. At hold each side must be
at least 0 ns, because each level is timed alone with a minimum delay of 0 ns
for the other side. A side over its budget fails the check even where the
whole path meets. Each level is signed off alone against its own half, so a
side that borrows from the other is covered by neither sign-off, and a later
change inside one level's budget could then break the chip while both levels
still pass their own sign-off. The whole path depends on the clock offset as
well. With
*t* and *l* the top and the lane side, *T* the period and *d* the mean clock
arrival at the lane's registers less the top's, the setup slack is
*T* - *t* - *l* + *d* into the lane and *T* - *t* - *l* - *d* out of it. The
hold slack is *t* + *l* - *d* into the lane and *t* + *l* + *d* out of it.

The unregistered ports are checked as whole paths, ``rst_n`` for recovery and
removal in every mode and ``scan_in`` and ``scan_out`` for setup and hold in
``shift``. A registered port that is constant has no path and is counted
apart. In every lane these are ``seg_offset`` bits 6 to 0, which the top
always drives low. The check also fails on a negative slack, on a row without
a timed path, and on a path through a lane port that starts or ends on another
clock than ``clk``. It writes every row to ``budgets.csv`` and ``budgets.txt``
in its output folder. The tables below are written by
``scripts/flat_timing.py --rst``, copied from the release run (run record
"Release 1.2").

.. include:: placement_budgets.rst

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
jitter of the chip's clocks. Both clocks enter at the north edge. From the
``clk`` port one branch feeds the four lanes' ``clk`` pins and another, behind
a chain of buffers, the top's register tree at the centre of the spine, so
that the lanes' registers and the top's arrive together (Specification,
section Clocks, resets and modes). The chip's clock tree sees ``clk`` as one
sink and must allow for the top's insertion delay, the mean arrival of the
top's registers after the ``clk`` port: 2.658 ns at slow, 1.656 ns at typical
and 1.093 ns at fast in release 1.5 (``scripts/check_layout.py`` on the
release run). The lanes' registers arrive 0.06 to 0.08 ns after the top's at
slow, 0.05 to 0.07 ns at typical and 0.04 to 0.06 ns at fast.

The two clocks have no phase or frequency relation. Only the register port's
request and acknowledge cross between them, each through a two-stage
synchronizer, and the held address, data and read data are stable by protocol
while they are sampled. The crossing is timed as a maximum delay of one
``clk`` period without clock latency. No hold check or phase relation is timed
between the two domains, so a scan capture cycle must pulse only one of the
two clocks.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and may be asserted and released
at any time. Each is released through a synchronizer in its own domain, so
its clock must run for the release to take effect. The behaviour of each reset
alone and its minimum length are given in Interface, section Resets.
``rst_n`` and ``reg_rst_n`` must both be asserted at power-up; ``reg_rst_n``
acts without ``reg_clk``.

In ``test_mode`` the synchronizers are bypassed and each reset pin acts on its
flops directly. The tester must hold both reset pins high through shift and
capture, except in patterns that test the reset paths.

Chip-level simulation of the netlists in a two-state simulator with random
start values (Verilator, for one) reads an asynchronous reset only at an edge
of the reset or of the flop's clock. If a synchronizer's last stage starts at
0, the internal reset never falls, and flops behind a closed clock gate keep
their start value, which silicon, where the reset acts on its level, does not
do. The block's own bench therefore starts with ``test_mode`` high and both
reset pins high, lets the pins fall before the first clock edge, so that they
reach every flop through the bypass, and drops ``test_mode`` 1 ns later
(Verification, section Start states). A four-state simulator sees the fall
from the unknown start and needs none of this.

Memory BIST
-----------

One controller at the top tests all 18 macros through their BIST ports with
March C-, the nine 512-word macros together first and the nine 256-word macros
together after them (see Specification, section Memory BIST). The test runs
at the functional clock period in mode ``mbist``. Its constraints are
``constraints/prach_top.sdc`` read with ``SIGNOFF_MODE`` set to ``mbist``, and
``make handoff`` writes them resolved for the final layout as
``prach_top_mbist.sdc`` in the hand-off folder (``build/handoff``). Mode
``func`` times every path that ``mbist`` times, so a test started through the
register port with ``mbist_en`` low is covered by ``func``.

.. list-table:: Pins in mode ``mbist``
   :header-rows: 1
   :widths: 26 74

   * - pin
     - state
   * - ``clk``
     - running at 8.70 ns (115 MHz)
   * - ``rst_n``
     - high
   * - ``mbist_en``
     - raised from 0 to 1 with ``clk`` running, then held at 1, which the
       mode's SDC assumes
   * - ``test_mode``, ``scan_en``
     - 0
   * - ``reg_clk``, ``reg_rst_n``
     - ``reg_rst_n`` asserted at power-up, then high. ``reg_clk`` running at
       20 ns is needed only for a start through the register port and to read
       the results
   * - ``mbist_done``, ``mbist_fail``
     - outputs, valid while ``mbist_done`` is high
   * - ``chn_*``, ``tim_*``, ``rpt_ready``
     - may keep running, see `Traffic around a test`_

With ``test_mode`` high every macro fails and ``MBIST_FAIL`` reads 0x3FFFF,
because the read-data flops are held clear in test mode.

Start from the pin
^^^^^^^^^^^^^^^^^^

1. Set ``test_mode`` and ``scan_en`` low, run ``clk``, and hold ``mbist_en``
   low for at least one ``clk`` cycle.
2. Raise ``mbist_en`` and keep it high. The controller registers the pin and
   starts on its rising edge. ``mbist_done`` falls at the second rising edge of
   ``clk`` that samples ``mbist_en`` high.
3. Wait for ``mbist_done`` to rise (see `Test length`_).
4. Read ``mbist_fail``, or ``MBIST_FAIL`` and ``MBIST_CYCLES`` through the
   register port.
5. Lower ``mbist_en`` to leave the mode. Nothing else has to be done, and
   ``mbist_done`` stays high until the next start. The next test needs a new
   rising edge of ``mbist_en``.

Start through the register port
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

1. Write ``CTRL`` (address 0x0004) with bit 1 set. Bit 0 of the same write
   sets ``CTRL.enable``, so 0x3 leaves occasions enabled after the test and
   0x2 leaves them disabled. ``mbist_en`` can stay as it is.
2. ``STATUS`` bit 1 reads 1 while the BIST is pending or running.
3. Poll ``STATUS`` until bit 2 (``mbist_done``) is 1. Bit 3 is
   ``mbist_fail``.
4. Read ``MBIST_FAIL`` and ``MBIST_CYCLES``. No exit step is needed.

A start while a BIST is pending or running is ignored, and a register start
and a rising ``mbist_en`` in the same cycle give one run. A core reset during
the write of ``CTRL.mbist_start`` can start a BIST after the reset (see
Interface, section Resets).

Test length
^^^^^^^^^^^

From idle, the test takes 8,007 ``clk`` cycles (69.7 us at 8.70 ns) from the
rise of ``mbist_en`` to the rise of ``mbist_done``. The figure is the clean
run of ``scripts/netlist_mbist.sh`` on the final netlists of the release run
(commit bc99f28),
whose bench counts ``clk`` cycles from the rise of ``mbist_en`` until it sees
``mbist_done`` high and prints the count as ``FIGURE
netlist_mbist_cycles``. A start during an occasion first waits for the
running segments and merge, and Specification, section MBIST cycles, derives
its worst case, about 15,630 cycles. The bound is given in Interface, section
Memory BIST. ``MBIST_CYCLES`` gives the length of the latest test as the
controller counts it, from the cycle in which it takes the start.

Macros and fail bits
^^^^^^^^^^^^^^^^^^^^

The instance paths are those of the final netlists, in which each lane is an
instance of ``prach_lane`` and the SRAM wrappers are flattened. Bit *n* of
``MBIST_FAIL`` is 1 when macro *n* miscompared in the latest test, and
``mbist_fail`` is the OR of all 18 bits.

.. list-table::
   :header-rows: 1
   :widths: 8 44 36 12

   * - bit
     - instance
     - macro
     - tested
   * - 0
     - ``u_lane0/u_bank0.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - first
   * - 1
     - ``u_lane0/u_bank1.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - first
   * - 2
     - ``u_lane0/u_work.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - second
   * - 3
     - ``u_lane0/u_acc.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - second
   * - 4
     - ``u_lane1/u_bank0.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - first
   * - 5
     - ``u_lane1/u_bank1.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - first
   * - 6
     - ``u_lane1/u_work.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - second
   * - 7
     - ``u_lane1/u_acc.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - second
   * - 8
     - ``u_lane2/u_bank0.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - first
   * - 9
     - ``u_lane2/u_bank1.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - first
   * - 10
     - ``u_lane2/u_work.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - second
   * - 11
     - ``u_lane2/u_acc.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - second
   * - 12
     - ``u_lane3/u_bank0.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - first
   * - 13
     - ``u_lane3/u_bank1.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - first
   * - 14
     - ``u_lane3/u_work.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - second
   * - 15
     - ``u_lane3/u_acc.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - second
   * - 16
     - ``u_order.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - first
   * - 17
     - ``u_tracker.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - second

The two-port memories are written through port A and read through port B.
``MBIST_FAIL`` and ``mbist_fail`` are set at the end of each test, so they
must be read while ``mbist_done`` is high. ``scripts/netlist_mbist.sh`` runs
the test on the final netlists once clean and then once with a stuck bit in
each macro in turn, which must set that macro's bit alone.

Traffic around a test
^^^^^^^^^^^^^^^^^^^^^

From the start, no segment command is issued and no slot strobe starts an
occasion. From the start until the first cycle after ``mbist_done`` rises,
samples are dropped and counted in ``SAMPLE_DROPS`` (beam 0 only). They are
accepted again from the second cycle after ``mbist_done`` rises. Segments that are
running finish first. An occasion whose merge has started finishes it and
sends its reports, and an occasion whose merge has not started is abandoned
without a report.

No new report is formed from the start to the end of the data-path reset.
Reports already in the queue and the skid buffer stay there and are offered
on ``rpt_*`` as usual, and the data-path reset does not touch them. That
reset clears the lanes, the sample count, the occasion period counter, the
window placer, the scheduler and the orderer, so occasion numbers start again
at 0. The tracker memory is cleared, so every tracked window is new in the
next reports. The registers, the report queue and the skid buffer keep their
contents. The register port can be used throughout. The full sequence is
given in Interface, section Memory BIST.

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
     - 767, 767, 766 (release run)
   * - 3
     - top chain 3
     - ``reg_clk``
     - 84 (release run)
   * - 4 + 4\ *k* + *i*
     - chain *i* of lane *k* (``u_lane``\ *k*)
     - ``clk``
     - 461, 461, 461, 460 (release run)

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
- Each lane's ``clk`` pin is driven from the lanes' own branch of the clock
  port, not from a tap of the top's register tree, with its arrival equal to
  the top's mean register arrival less the lane's insertion delay
  (``prach_lane_CORNER.latency``).
