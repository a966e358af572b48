Top routing, antennas, GDS and the routed-database ECO
======================================================

``prach_top`` was routed from the fourth clock tree of "Top clock tree and
the lanes' clock pins", on Metal2 to TopMetal1 with TopMetal2 for the grid,
over the lanes' routed abstracts. The top flow, synthesis to GDS, takes
18 min on 8 threads.

Global routing has no overflow. The north ports reach the spine down the
centre channel, and the router put only 0.49 % of the TopMetal1 resources
to use, 3,922 um of wire in all::

   Metal2          152454         52652           34.54%             0 /  0 /  0
   Metal3          277538        106338           38.31%             0 /  0 /  0
   Metal4          370715         43385           11.70%             0 /  0 /  0
   Metal5          489844         53614           10.95%             0 /  0 /  0
   TopMetal1        68812           339            0.49%             0 /  0 /  0

.. image:: top_congestion.png

The lanes' abstracts carry no antenna data, so 520 ``sg13g2_antennanp``
diodes are placed before global routing, one beside each lane input and one
beside each top gate that a lane output drives. Antenna repair on the
global routes then placed 74 more diodes, and one round after detailed
routing 12. Detailed routing converged in five iterations (6,186, 855, 611,
3, 0 violations) and again after the diodes. The rows hold 78,329 fill
cells. The GDS merges the lanes' own GDS, the standard cells and both spine
SRAMs.

.. image:: top_route.png

Remaining misses
----------------

Extraction of the routed top shows three kinds of miss. The east port's
``rpt_ready`` path carries a 0.72 ns delay cell that hold repair put there,
because the port budget is referred to a register on a clock gate's branch
that arrives early, and misses setup. The two north time-base inputs miss
hold by 0.05 ns for the same reason. Output buffers at the south and east
edges, and the stream registers that drive lane 3's inputs, drive longer
wires than the global-route estimate gave::

   -0.11 Startpoint: rpt_ready (input port clocked by clk) Endpoint: rpt_data[11]_reg
   -0.05 Startpoint: tim_delay[6] (input port clocked by clk) Endpoint: u_window.delay_pin[6]_reg
   u_scan_gate.g_chain[2].u_and/X          2.51    2.85   -0.34 (VIOLATED)
   output588/X 777.9 fF (at most 600)

An ECO stage on the routed database repairs slew, capacitance, setup and
hold on the global-route estimate, with every routed cell locked, places
only new and resized cells, removes the wires of the nets that touch them
and routes those again. It changed 23 cells and rerouted 41 nets, with no
router violation left. It mended ``rpt_ready`` and the north inputs, but
its estimate did not see the slew and capacitance misses, and the rerouted
nets moved the worst path into the orderer:

.. list-table::
   :header-rows: 1

   * - stage
     - wns (ns)
     - tns (ns)
     - hold (ns)
     - slew and capacitance misses
     - cell area (um2)
   * - after the tree
     - +0.342
     - 0.000
     - +0.050
     -
     - 355,185
   * - global route
     - -0.526
     - -8.937
     - +0.049
     -
     - 365,239
   * - routed, extracted
     - -0.112
     - -0.973
     - -0.046
     - 33
     - 365,304
   * - after the ECO, extracted
     - -0.119
     - -0.119
     - -0.001
     - 33
     - 365,710

Figures are the flow's own, with the capacitance scaled as the sign-off
scales it. The next ECO round should repair on the extracted parasitics
rather than the global-route estimate. The sign-off result of this stage is
in "Top sign-off".
