Top ECO on the extraction
=========================

The ECO stage of "Top routing, antennas, GDS and the routed-database ECO"
repaired on the global-route estimate, which read the long nets of the top
light. The sign-off run on its layout failed slew on 8 pins and capacitance
on 23, all on nets of 1 mm or more: the scan outputs, the east and south
output buffers and the stream registers that drive the lanes across the
channel. Setup on ``rpt_ready`` passed there only by 0.036 ns, and flat
timing missed it.

The stage now repairs on the routed top's own extraction. ``flow/extract.tcl``
extracts ``5_2_route.odb`` in a session of its own and writes the SPEF at
both corners, scaled as the sign-off scales it. The extraction has to stay
out of the ECO session, since it reorders the database's wires and the
detailed router then stops on them (DRT-1010). ``flow/eco.tcl`` reads the
SPEF over the global-route estimate, so that unchanged nets keep their
extracted parasitics and changed nets fall back to the estimate, and then:

- removes a delay cell from each path short of setup where the extraction
  shows more than 0.4 ns of hold slack without it (8 cells, from hold repair
  that ran with both corners in one session on estimated clocks);
- gives every register over its extracted load limit, and every register
  that drives a lane, its stronger twin (185 registers, ``sg13g2_sdfrbpq_2``);
- puts a buffer at each output that logic drives straight (``scan_out[1]``
  to ``scan_out[3]``, which placement's port buffering had left out);
- repairs slew and capacitance with margins of 30% and 40%, setup to a
  margin of 0.2 ns and hold to 0.05 ns.

It changed 251 cells and rerouted 799 nets, and detailed routing ended with
no violation and no antenna left. The figures are the flow's, on the
extraction before the ECO and on the estimate for the nets it changed:

.. list-table::
   :header-rows: 1

   * - step
     - setup (ns)
     - TNS (ns)
     - hold (ns)
     - slew misses
     - capacitance misses
   * - routed, extracted
     - -0.112
     - -0.973
     - -0.046
     - 8
     - 25
   * - delay cells removed
     - -0.112
     - -0.867
     - -0.046
     - 8
     - 25
   * - repaired
     - +0.212
     - 0.000
     - +0.056
     - 0
     - 0
   * - final, extracted again
     - +0.203
     - 0.000
     - +0.056
     -
     -

The first try of the port buffers named the inner net after the port. The
database was right, but the written netlist read the two nets as one, and
the sign-off's structure and equivalence checks reported a loop through
each buffer. The buffer now keeps the port's own net at its output.
A try that strengthened only the registers over their limit on the first
extraction left two others over it (319 fF against 300) after the reroute,
which is why every register that drives a lane is strengthened.

The sign-off result of this layout is in "Top sign-off".
