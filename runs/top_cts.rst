Top clock tree and the lanes' clock pins
========================================

The top's registers must arrive with the lanes' registers, which sit
1.605 ns (slow) and 0.690 ns (fast) behind each lane's ``clk`` pin, as the
lane's routed views give. The two spine memories lead the top's registers by
1.2 ns like the lane's SRAMs. Four ways of building this were run on the
placed top, each with setup repaired at the slow corner and hold at both.

Chain on the register tree
--------------------------

The first run took the lanes' clock pins and the SRAMs off the net, built
the tree, hung each lane on the register tree's root through one buffer at
its pin, and put a chain of buffers after that root until the latest lane
matched the registers. Twelve buffers brought the registers' mean arrival to
3.325 ns, but the clock gates' own tree sat on another root that the chain
did not delay, so gated and free registers ended 1.5 ns apart. The lanes
also spread by 0.57 ns, since a single buffer drove up to 1,500 um of wire::

   u_lane1/clk arrival 1.918 lead 1.408 slow, lead 0.374 fast, wanted 1.603
   u_lane3/clk arrival 1.353 lead 1.972 slow, lead 0.856 fast, wanted 1.603
   [INFO RSZ-0046] Found 609 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2099 hold buffers.

Hold buffers landed on setup paths, and the orderer's worst path missed by
0.77 ns with 1.57 ns of delay cells in it.

Chain ahead of every root
-------------------------

The second run put the chain between the clock port and every root, and
drove each lane through a buffer every 200 um from the root. Six buffers
sufficed, and hold repair fell to 92 buffers. The repeaters were legalised
only after the chain had been sized, which made the west lanes 0.44 ns late,
and the taps were ranked by a fixed branch delay of 0.15 ns, which left the
east lanes 0.19 ns early. The third run legalised first and ranked the taps
by each branch's measured delay, and brought the lanes to within 0.27 ns::

   register mean arrival 3.449 ns slow, 1.606 ns fast
   u_lane0/clk arrival 1.578 lead 1.871 slow, lead 0.785 fast, wanted 1.605
   u_lane1/clk arrival 1.830 lead 1.619 slow, lead 0.688 fast, wanted 1.605

Global routing of that run then showed what the long tree costs. The clock
port's net, from the north edge down the centre channel, read 1.66 ns, and
the first chain buffer 0.81 ns behind its slow edge. The north inputs missed
setup by 0.17 ns and hold by 0.18 ns on the same registers, because 5 %
derates on more than 2 ns of unshared clock path take about 0.2 ns from
each::

   -0.18 Startpoint: tim_drift[9] (input port clocked by clk) Endpoint: u_window.drift_pin[9]_reg

Lanes on the tree
-----------------

The fourth run drops the chain and the repeaters. Each lane hangs on the
tree through one buffer, chosen among the tree's buffers like an SRAM's
branch, and the ``clk`` pin moves from the west end of the north pins to
the middle, over the centre channel. The registers' mean arrival falls to
2.382 ns. The tree has no tap early enough for the lanes, which stay 0.46 ns
(east) and 0.79 ns (west) late at slow::

   register mean arrival 2.382 ns slow, 1.344 ns fast
   u_lane0/clk arrival 1.563 lead 0.819 slow, lead 0.262 fast, wanted 1.605
   u_lane2/clk arrival 1.233 lead 1.149 slow, lead 0.554 fast, wanted 1.605
   u_order.u_macro/A_CLK arrival 1.218 lead 1.164 slow, lead 0.540 fast, wanted 1.200
   u_tracker.u_macro/A_CLK arrival 1.281 lead 1.102 slow, lead 0.531 fast, wanted 1.200

Every lane port is registered on both sides with half the period each, so
this skew costs only hold margin on the lane boundary, which hold repair
buys back.

.. list-table::
   :header-rows: 1

   * - run
     - register mean (ns)
     - lanes, lead wanted 1.605 (ns)
     - hold buffers
     - wns after the tree (ns)
     - cell area (um2)
   * - chain on the register tree
     - 3.325
     - 1.41 to 1.97
     - 2,099
     - -0.771
     - 385,533
   * - chain ahead of every root, repeaters
     - 3.443
     - 1.17 to 1.79
     - 92
     - +0.100
     - 353,507
   * - the same, legalised first
     - 3.449
     - 1.62 to 1.87
     - 103
     - +0.052
     - 353,075
   * - lanes on the tree
     - 2.382
     - 0.82 to 1.15
     - 219
     - +0.342
     - 355,185

Global routing has no overflow in any of the last three runs.
