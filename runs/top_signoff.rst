Top sign-off
============

``signoff run signoff/prach_top.toml`` was run in full on the routed top
before the ECO stage of "Top routing, antennas, GDS and the routed-database
ECO", with the lane's views from its signed-off run (open only on its
mutants). DRC, LVS, the grid, IR drop, routing and antennas pass::

   SIGNOFF FAIL prach_top (not signed off): 25 passed; failed: structure, crossings, slack, electrical; open: levels; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -0.102 ns in ``func`` and ``mbist`` at slow, ``rpt_ready`` to ``rpt_data[11]_reg``, 8 of 7,146 endpoints, -0.786 ns in all; hold +0.028 ns; ``shift`` met
   * - electrical
     - slew: 8 pins at slow, worst ``u_scan_gate.g_chain[2].u_and/X`` 2.845 ns (limit 2.507); capacitance: 23 pins at slow, worst ``output588/X`` 777.9 fF (limit 600), ``in_data[112]_reg/Q`` 385.3 fF (limit 300)
   * - structure
     - ``reg_addr[0]`` and ``reg_addr[1]`` are unread and not listed under an allowance (the interface ignores address bits 1:0)
   * - crossings
     - 1,918 ``reg_clk`` to ``clk`` crossings have no ``[[crossing]]`` entry
   * - levels
     - open, because the lane's own run is open on its mutants
   * - IR drop (limit 1.0 %)
     - 0.18 % (2.1 mV)
   * - power in the workload
     - 66.6 mW, 48.1 mW of it in the SRAMs
   * - clock latency at slow, skew, clock-pin slew
     - 2.509 ns, 0.335 ns, 78 ps; registers on port paths within 0.172 ns

Structure and crossings are matters of the sign-off configuration and the
register port's RTL, not of the layout. The slack and electrical misses are
the layout's (see "Top routing, antennas, GDS and the routed-database ECO").
A run of the slack, electrical and routing checks on the layout after the
ECO stage gave the figures below.

.. list-table::
   :header-rows: 1

   * - check
     - before the ECO
     - after the ECO
   * - setup slack, worst
     - -0.102 ns
     - +0.036 ns
   * - hold slack, worst
     - +0.028 ns
     - +0.061 ns
   * - slack items
     - 61 of 63
     - 63 of 63 (the pending row for slack now matches nothing)
   * - electrical items
     - 15 of 28
     - 15 of 28, the same slew and capacitance misses
   * - routing
     - passed
     - passed

The ECO layout has not been through DRC, LVS, IR or the other checks, and
the full run of ``make signoff`` will give them.
