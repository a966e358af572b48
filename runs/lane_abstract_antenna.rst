Antenna areas in the lane abstract
==================================

The lane's LEF abstract had no antenna data, so ``check_antennas`` at the top
saw no gate behind a lane input and no diffusion behind a lane output. The top
therefore placed an ``sg13g2_antennanp`` beside every lane input and beside
every top gate that a lane output drives, 520 diodes before global routing.
With the diodes that antenna repair added, the release 1.0 top holds 591
diodes at ``5_1_grt``, 610 after routing and 647 in ``6_final``.

``flow/lef_antenna.py`` now traces every signal pin of the lane through the
wires and vias of ``build/lane/6_final.odb`` and writes the sums into the LEF,
on the pin layer (Metal4) with only lane wiring on Metal4 and below, and again
on Metal5 where the pin reaches more through Metal5. Gate areas are those of
the cell and SRAM pins reached, diffusion areas those of the output drivers
and diodes reached. The slow abstract fails when a pin has no net or no wire,
when its wires do not reach every cell pin of its net, or when a reached input
has neither area. On a copy of the lane with ``input585`` moved by 9.6 um, off
the end of its wire, ``make build/lane/prach_lane.lef`` stopped::

   Error: abstract.tcl, 104 lef_antenna: pin in_valid does not reach input585/A

Of the 131 signal pins, 124 reach all their gates or their driver on Metal4.
Seven reach them only through Metal5, because the lane's router jogged over on
Metal5 (``in_data[13]``, ``seg_offset[2]``, ``seg_offset[5]``,
``seg_offset[6]``, ``seg_start[8]``, ``scan_out[1]``, ``seg_overrun``).

What the checker reads
----------------------

A small design with one macro pin on Metal4 and a wire of 52 um2 showed how
OpenROAD's checker reads a macro pin. It counts ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA`` on input and output pins alike, but takes the largest
figure of any layer: a pin with 0.01 um2 on Metal4 and 1.0 um2 on Metal5 gave
a ratio of 52.04, the same as 1.0 um2 alone. It does not read
``ANTENNAPARTIALMETALAREA`` or ``ANTENNAPARTIALCUTAREA`` on a macro pin (500
um2 of partial metal on Metal2, Metal4 or Metal5, and 100 um2 of cut on Via4,
left the ratio at 52.04), so the LEF gives neither.

For the seven pins above, the checker would therefore count the driver's
diffusion, or the gate, from Metal4 on, although the lane joins it only on
Metal5. Those pins keep their diodes in ``flow/grt.tcl`` (20 beside lane
inputs and 8 beside top gates that ``scan_out[1]`` and ``seg_overrun`` drive).
Every other lane pin is left to ``repair_antennas``. The stage stops when the
lane's LEF carries no antenna areas at all. Run alone on release 1.0's LEF,
that part of the stage stopped with ``no antenna areas in the LEF of
prach_lane``.

Figures by hand
---------------

The nets below were read from the lane's ``6_final.def`` and the areas from
the kit's ``sg13g2_stdcell.lef``.

.. list-table::
   :header-rows: 1

   * - pin
     - wiring from the pin (DEF)
     - cell pins reached
     - kit LEF area (um2)
     - sum
     - LEF written
   * - ``in_valid``
     - Metal4, Via3, Metal3, Via2, Via1
     - ``input585/A`` (``sg13g2_buf_1``)
     - gate 0.1807
     - 0.1807
     - ``ANTENNAGATEAREA 0.1807 LAYER Metal4``
   * - ``clk``
     - Metal4, Metal3 and Metal2, no Via4
     - ``clkbuf_0_clk/A``, ``delaybuf_11_clk/A`` (``sg13g2_buf_16``)
     - gate 1.4508 each
     - 2.9016
     - ``ANTENNAGATEAREA 2.9016 LAYER Metal4``
   * - ``pk_valid``
     - Metal4, Via3, Metal3, Via2, Via1
     - ``output648/X`` (``sg13g2_buf_1``)
     - diffusion 0.7086
     - 0.7086
     - ``ANTENNADIFFAREA 0.7086 LAYER Metal4``
   * - ``in_data[13]``
     - Metal4, Via4, Metal5, Via4, Metal4 to Via1
     - ``input557/A`` (``sg13g2_buf_1``), through Metal5 only
     - gate 0.1807
     - 0.1807 on Metal5, none on Metal4
     - ``ANTENNAGATEAREA 0.1807 LAYER Metal5``
   * - ``scan_out[1]``
     - Metal4, Via4, Metal5, Via4, Metal4 to Via1
     - ``scan_out_1_buffer/X`` (``sg13g2_buf_1``), through Metal5 only
     - diffusion 0.7086
     - 0.7086 on Metal5, none on Metal4
     - ``ANTENNADIFFAREA 0.7086 LAYER Metal5``

The top with the new abstract
-----------------------------

The top was rebuilt from the floorplan through ``6_final``, on release 1.0's
synthesized netlist and lane. The slow and fast lane abstracts, which the top
reads, were written again. The LEF differs from release 1.0's in the antenna
lines alone, and both Liberty views equal release 1.0's byte for byte.
Placement and the clock tree gave the same figures as release 1.0 (``4_cts``:
setup +0.235 ns, hold +0.050 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - diodes at lane pins before global routing
     - 520
     - 28
   * - violations found by the first ``repair_antennas`` round
     - 195
     - 243
   * - diodes at ``5_1_grt`` (lane-pin nets that hold one)
     - 591 (458)
     - 109 (28)
   * - ``check_antennas`` on ``5_1_grt``
     - 0 violations (last repair round)
     - 0 violations
   * - setup WNS and TNS at ``5_1_grt``
     - -0.222 ns, -0.391 ns
     - -0.177 ns, -0.296 ns
   * - hold at ``5_1_grt``
     - +0.048 ns
     - -0.195 ns
   * - cell area at ``5_1_grt``
     - 267,548 um2
     - 265,033 um2
   * - antenna rounds after detailed routing
     - 15, 2, 0 violations (19 diodes)
     - 16, 4, 0 violations (26 diodes)
   * - diodes at ``5_2_route`` (lane-pin nets that hold one)
     - 610 (458)
     - 135 (37)
   * - ``5_2_route.antenna``, ``5_2_route.drc``
     - empty
     - empty
   * - extraction before the ECO: setup, hold
     - +0.264 ns, +0.036 ns
     - +0.058 ns, +0.010 ns
   * - after the ECO: setup, hold
     - +0.264 ns, +0.052 ns
     - +0.437 ns, +0.051 ns
   * - antenna rounds in the ECO
     - 20, 0 violations (37 diodes)
     - 44, 1, 0 violations (73 diodes)
   * - diodes at ``5_3_eco`` (lane-pin nets that hold one)
     - 647 (460)
     - 208 (61)
   * - cell area at ``5_3_eco``
     - 271,260 um2
     - 269,090 um2
   * - ``5_3_eco.drc``
     - empty
     - empty
   * - ``6_final``: setup, hold
     - +0.376 ns, +0.048 ns
     - +0.412 ns, +0.049 ns
   * - ``signoff``: setup and hold slack over every mode and corner
     - +0.554 ns, +0.071 ns
     - +0.588 ns, +0.031 ns
   * - ``signoff``: placed cells
     - 13,677
     - 13,248

The checker now takes the lane pins as gates. On the routed top,
``check_antennas -verbose`` lists ``u_lane0/in_valid`` with a cumulative ratio
of 47.53 on Metal4, and the router's antenna rounds put diodes on nine more
nets with a lane pin. Release 1.0's ``6_final`` also passes ``check_antennas``
with the new areas written into its lane master, so its 520 diodes had covered
every lane pin.

The hold miss at ``5_1_grt`` is on ``tim_drift[4]`` into
``u_window.drift_pin[4]_reg`` and comes from the order of the stage, not from
the lane pins. When hold was repaired, the port net read 0.51 pF and the path
had 0.57 ns of slack, so it got no delay cell. Antenna repair then put a diode
on the net (``ANTENNA_7``) and routed it again, and its jumpers moved segments
of 194 nets to higher layers (148 in release 1.0). The net now reads 0.15 pF::

   after repair_timing -hold:   0.76    3.35 v tim_drift[4] (in)        0.57   slack (MET)
   after repair_antennas:       0.08    2.65 v tim_drift[4] (in)       -0.19   slack (VIOLATED)

In release 1.0 that net received its delay cell before the antenna repair. On
the routed top's extraction the path holds, and hold over the whole top is
+0.010 ns before the ECO and +0.051 ns after it, so no change to the stage
followed. The ECO's own antenna rounds found more than in release 1.0 (44
against 20) and ended with none. About half of its new diodes are on nets with
a lane pin, which it reroutes for its delay cells at the registers that take
the lanes' outputs.

What was run and what was not
-----------------------------

On ``6_final`` of this run, ``signoff run signoff/prach_top.toml`` passed
``antenna`` and ``macros`` (``--only antenna,macros``) and ``placement``,
``routing``, ``electrical`` and ``slack`` (``--only
placement,routing,slack,electrical``), each ending ``SIGNOFF PARTIAL``. The
other checks were not run, and no GDS was written, so DRC, LVS and the
stricter antenna deck were not run on the new top. Flat timing and the lane
budgets were not run, although hold at sign-off fell from +0.071 ns
(``bist_write_reg`` to ``u_lane0/bist_write``) to +0.031 ns (the west input
``chn_iq3[18]`` to ``u_spine.pin_data[114]_reg``). The lane itself was not
rebuilt. The ECO figures are the flow's, on the extraction before the ECO and
on the estimate for the nets it changed. The seven pins that keep diodes were
not tried without them, and chip-level tools other than OpenROAD were not
tried on the new LEF.
