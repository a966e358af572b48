Lane clock tree and the early SRAM branch
=========================================

The clock-tree stage of ``prach_lane`` takes the SRAM clock pins off the
clock net, builds the register tree with clusters of 8 and a buffer every
100 um, and then hangs each SRAM on a tree buffer through a ``sg13g2_buf_8``
of its own beside its clock pins. Both ports of a two-port memory and both
BIST clocks share that branch. The lead that the branch must give is 1.2 ns
at the slow corner (see Specification, section Macro inputs and the early
clock branch), where the placement trial used 0.9 ns. Setup is then repaired
at the slow corner in ``func``, and hold at the slow and the fast corner
(``fast_1p32V_m40C`` cells, ``fast_1p32V_m55C`` SRAMs) with the test ports
free.

Lead
----

The register tree's mean arrival is 1.732 ns, so each SRAM should be clocked
at 0.53 ns. The only tree buffers that early are the root
(``clkbuf_0_clk``, 0.35 ns) and its first branch (0.58 ns), both at the
centre of the lane, while the clock pins lie 300 to 600 um away in the four
corners. Three ways of choosing a tap were tried on the same placement:

.. list-table::
   :header-rows: 1

   * - tap choice
     - ``u_acc``
     - ``u_bank0``
     - ``u_bank1``
     - ``u_work``
   * - cost of latency and distance, one correction, 0.2 ps/um
     - 1.198
     - 1.138
     - 0.903
     - 0.912
   * - the same, three corrections, 0.1 ps/um
     - 1.198
     - 1.113
     - 1.124
     - 0.974
   * - best correction kept
     - 1.234
     - 0.860
     - 0.871
     - 0.937
   * - four candidate taps tried and measured, twice over
     - 1.139
     - 1.100
     - 1.112
     - 1.124

Leads in ns at the slow corner. A correction moves a branch by the amount it
missed, but the branches share the two early taps and load them, so a
branch swings between them and the last correction can land on the worse
one. Keeping the best correction did not help, because the best was measured
while the other branches hung elsewhere. The stage now connects each branch
in turn to its four best-ranked taps, measures the arrival at the pins with
the others in place, keeps the nearest, and repeats the pass once. All four
branches then end on the root::

   register mean arrival 1.732 ns slow, 0.812 ns fast
   u_acc.u_macro/A_CLK arrival 0.593 lead 1.139 slow, lead 0.497 fast, wanted 1.200
   u_bank0.u_macro/A_CLK arrival 0.632 lead 1.100 slow, lead 0.459 fast, wanted 1.200
   u_bank1.u_macro/A_CLK arrival 0.620 lead 1.112 slow, lead 0.469 fast, wanted 1.200
   u_work.u_macro/A_CLK arrival 0.608 lead 1.124 slow, lead 0.483 fast, wanted 1.200

The tree gives 1.10 to 1.14 ns, not 1.2 ns. The earliest point of the tree
is the root's output at 0.35 ns, and the wire to a corner of the lane and
the branch buffer add 0.24 to 0.28 ns, so no branch can arrive at 0.53 ns.
Moving the SRAM clocks earlier would mean delaying every register instead.
With the smallest lead, 1.10 ns, the hold check of the specification at the
slow corner leaves 0.95 x 1.10 - 0.05 + 0.95 x 0.30 - 1.07 - 0.05 = 0.16 ns
on the two-port memories and 0.23 ns on the banks. The fast-corner lead is
0.46 to 0.50 ns, against the 0.65 ns that the specification assumes, which
leaves 0.95 x 0.46 - 0.03 + 0.95 x 0.14 - 0.41 - 0.05 = 0.08 ns.

Timing after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - wns (ns)
     - hold (ns)
     - hold buffers
     - cell area (um2)
   * - placed, 1.2 ns ideal lead
     - +0.078
     - +0.226
     -
     - 264,779
   * - tree, setup and hold repaired at both corners
     - -0.002
     - +0.046
     - 89
     - 278,193

Setup repair after the tree found nothing to do. The hold buffers then cost
the worst path 2 ps, which the global-route stage repairs with a setup
margin of 0.1 ns. The worst path is the multiplier's power sum into
``pow_value`` (see "Lane placement"). Every tree net stays within the fanout
limit of 8, because a branch only joins a tree buffer with fewer than 8
loads.

Not checked here: clock slew at the typical corner, which sign-off measures
on the routed lane.
