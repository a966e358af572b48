Top placement
=============

``prach_top`` was placed on the 2,800.80 by 2,003.40 um outline with the four
lanes as abstracts of the placed lane (LEF from ``write_abstract_lef``, the
slow-corner view from ``write_timing_model``), at the slow corner with ideal
clocks, 5 % OCV and 3 % uncertainty. Synthesis of the current RTL gave 12,320
cells without buffers and ties (13,446 in all) and 3,345 flops, of which
3,241 became scan flops; the 104 others are the two memories' read-data
flops and the four synchronizers::

   wns 0.180
   tns 0.000
   hold 0.231
   cell_area 315874
   chain 0 domain clk flops 1053
   chain 1 domain clk flops 1053
   chain 2 domain clk flops 1051
   chain 3 domain reg_clk flops 84

The ``clk`` chains hold up to 1,053 flops each, more than the plan's 870,
because the top has 3,157 scanned flops on ``clk`` against the 2,610
planned. The limit of 1,200 a chain leaves room for 443 more.

The worst path stays inside the peak orderer, 20 gates and 4 buffers long,
and setup repair found nothing to do::

   Startpoint: u_orderer.state[4]_reg
   Endpoint: u_orderer.list_pos[18]_reg
                                     0.18   slack (MET)
   [INFO RSZ-0098] No setup violations found

Global routing has no overflow, and the spine's 23.4 % utilization leaves
the layers lightly used::

   Metal2          152526         50549           33.14%             0 /  0 /  0
   Metal3          277608        101689           36.63%             0 /  0 /  0
   TopMetal1          68818            98            0.14%             0 /  0 /  0

``mbist_en`` is held by case analysis in every mode, so, like ``scan_en`` and
``test_mode``, it is released while the ports are buffered and nets repaired
(see "Lane placement" for why only then). The RTL changed between these
runs:

.. list-table::
   :header-rows: 1

   * - run
     - wns (ns)
     - hold (ns)
     - cell area (um2)
   * - ``mbist_en`` held, test ports free throughout
     - +0.131
     - +0.228
     - 319,109
   * - all three free throughout, same netlist
     - +0.188
     - +0.225
     - 320,770
   * - all three free throughout, later RTL
     - +0.236
     - +0.228
     - 321,381
   * - lane views with the scan and test arcs, later RTL
     - -0.238
     - +0.231
     - 319,666
   * - setup repair added, all three free throughout
     - +0.110
     - +0.228
     - 317,760
   * - free only while buffering and repairing nets, current RTL
     - +0.180
     - +0.231
     - 315,874

The fourth run placed the orderer's selection logic with weak drivers far
from their loads (a ``sg13g2_nor2_1`` at 0.94 ns into four loads), which led
to the setup repair in the placement stage. Its first run still had the test
ports free and spent itself on paths that no mode times (see "Lane
placement"); in the last run it finds no violation.

.. image:: top_place.png

The placement and floorplan check passes all 12 of its items, and the
early sign-off run on this placement passes its constraint checks in all
three modes::

   PASS  constrained  26 of 26 items passed, 30 s
   PASS  exceptions   3 of 3 items passed, 30 s
   PASS  sdc          33 of 33 items passed, 30 s

The lane views come from the placed lane with ideal clocks and with its test
ports free, so that they keep the scan and test arcs for every mode. Every
figure here that crosses a lane boundary is an estimate until the lane has
its tree.

Not checked: the fast corner, hold at the SRAM inputs with a real tree, and
the register-port paths across the north lanes, which only routing shows.
