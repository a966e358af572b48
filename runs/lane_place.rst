Lane placement
==============

``prach_lane`` was placed on the recomputed outline (1,360.32 by 669.06 um)
with scan flops, clock gates, 5 % OCV and 3 % uncertainty in, at the slow
corner, with ideal clocks. The whole lane flow, synthesis to the floorplan
check, takes 1 min 37 s on 8 threads::

   wns 0.118
   tns 0.000
   hold 0.226
   cell_area 265218
   chain 0 domain clk flops 471
   chain 1 domain clk flops 471
   chain 2 domain clk flops 471
   chain 3 domain clk flops 469

Of the lane's 2,010 flops, 1,882 are scanned; the other 128 take the four
SRAMs' read data, and the lane has no synchronizer. The cells fill 49.0 % of
the core less the macros.

Global routing of the placed lane has no overflow, with Metal2 the busiest
layer at 62 %::

   Metal2           47231         29376           62.20%             0 /  0 /  0
   Metal3           85768         46589           54.32%             0 /  0 /  0
   Metal4          114907         19031           16.56%             0 /  0 /  0
   Metal5          151280         17590           11.63%             0 /  0 /  0

.. image:: lane_place.png

Test ports during repair
------------------------

The first placement on this outline read the ``func`` mode, in which
``scan_en`` and ``test_mode`` are held by case analysis. Repair then skipped
their nets, and global routing warned about a net far over the kit's fanout
limit of 8::

   [WARNING GRT-0281] Net scan_en has a large fanout of 1888 terminals.

Releasing both ports for the whole placement stage buffered them, but then
the placer and setup repair also saw paths that no mode times, since every
mode holds these ports constant. At the top this was plain: setup repair
found 4,356 failing endpoints, resized 481 cells and gave up, while the same
placement met timing with the ports held::

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.063 |      -22.1 |    -3450.5 |   4356 | scan_out[1]
   [WARNING RSZ-0062] Unable to repair all setup violations.

The placement stage now releases the test ports only while it buffers the
ports and repairs nets, and places and repairs setup in the ``func`` mode.
Setup repair then found nothing to do on the lane::

   [INFO RSZ-0098] No setup violations found

The RTL and the flow still changed between the first two runs, so only the
last three rows share a netlist.

.. list-table::
   :header-rows: 1

   * - test ports
     - wns (ns)
     - tns (ns)
     - hold (ns)
     - cell area (um2)
     - ``scan_en``
   * - held throughout
     - -0.007
     - -0.007
     - +0.225
     - 263,208
     - 1,888 pins on one net
   * - free throughout, first run
     - +0.400
     - 0.000
     - +0.217
     - 265,576
     - buffered
   * - free throughout
     - -0.057
     - -0.529
     - +0.216
     - 266,802
     - buffered
   * - free throughout, setup repair added
     - +0.108
     - 0.000
     - +0.216
     - 266,809
     - buffered
   * - free while buffering and repairing nets
     - +0.118
     - 0.000
     - +0.226
     - 265,218
     - buffered

Worst path
----------

The worst paths all start at the carry-save outputs of the complex
multiplier and end at its result register (``pow_value`` in the netlist),
through the 33-bit final adder and the saturation::

   Startpoint: u_engine.u_multiplier.real_carry_q[3]_reg
   Endpoint: pow_value[17]_reg (rising edge-triggered flip-flop clocked by clk)
                                     0.12   slack (MET)

The path has 42 logic gates and 4 repair buffers. In the run with the test
ports free throughout, the same path missed by 0.057 ns, so it is the first
candidate for a pipeline stage in the final adder should the routed lane
miss.

SRAM clock lead
---------------

Every SRAM's clock pins are given a latency of -0.9 ns in the placement
stage, the lead that the early branch of the tree is planned to give. Without
it the macros' read paths lose 0.9 ns and the macro inputs miss hold at the
slow corner, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - path
     - no lead (ns)
     - 0.9 ns lead (ns)
   * - bank 0 read to its read-data flop
     - +1.47
     - +2.37
   * - work memory read
     - +2.32
     - +3.22
   * - bank address and controls, setup
     - +7.37
     - +6.47
   * - bank address and controls, hold
     - -0.41
     - +0.49
   * - two-port address and controls, hold
     - -0.39
     - +0.51

The early sign-off run on this placement passes its ``constrained`` and
``exceptions`` checks in all three modes, and fails ``sdc`` only because the
lane's sign-off configuration gives no port budgets yet::

   fail input_delay/func: bist_addr[0], bist_addr[1], bist_addr[2] and 81 more: no [[timing.port]] gives input_ns (the SDC has [0, 4.35] ns as written at slow_1p08V_125C)

Not checked here: the fast corner, the clock tree, and the MBIST and shift
modes, which the placement stage does not time.
