Lane sign-off
=============

``signoff run signoff/prach_lane.toml`` was run in full on each routed lane.
The last run, at commit 8879e81 on the lane rebuilt by ``make`` (the same
layout, figure for figure, as the run before it), passes every check. The
lane bench ``tb/prach_lane_tb.sv``, an extra bench of the lane's
configuration, brings the mutants to 26 of 30 over all modules and 19 of 20
in control logic (25 and 15 before). A second run of DRC and LVS alone on
the GDS that ``make`` wrote after it passed as well::

   SIGNOFF PASS prach_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.207 ns
   * - hold slack, worst mode and corner
     - +0.055 ns
   * - clock latency at slow, skew, clock-pin slew
     - 1.782 ns, 0.333 ns, 97 ps
   * - power in the workload
     - 12.0 mW
   * - static IR drop (limit 2.0 %)
     - 0.23 % (2.8 mV)
   * - router violations, DRC, LVS
     - 0, clean, clean
   * - utilisation as the sign-off counts it (cells and macros over the core)
     - 70.6 %

The figures were written to ``runs/signoff.csv`` with ``--record``.

Earlier runs
------------

The first run failed DRC, LVS and the port buffers, all fixed in the
layout (see "Lane routing, antennas, fill and GDS")::

   FAIL  electrical   27 of 28 items passed
   FAIL  lvs          9 of 11 items passed
   FAIL  drc          3 of 12 items passed

The second run passed DRC and LVS but failed the parasitics, and the power
and IR checks with them, and the netlist simulation of ``mbist``::

   fail slow_1p08V_125C: 16 of 18528 loaded nets have no or partial parasitics (unrouted or open?): port_buffer_scan_in[0], ...
   error run: the parasitics do not fit the layout (pin port_buffer_scan_in[1]:18 not found)
   51198: scan_out 0x44440 while test_mode is low

The new chain-end buffers and their nets had bracketed names, which the
parasitics and the flattened netlist read as bus bits. With plain names the
nets still had no parasitics, because each buffer and its net had the same
name and the SPEF name map held both. The buffers are now named
``scan_in_0_buffer`` and their nets ``scan_in_0_buffered``.

.. list-table::
   :header-rows: 1

   * - run
     - failed checks
   * - rails through the SRAMs, chain ends unbuffered
     - electrical, lvs, drc
   * - bracketed names
     - parasitics, power, ir, gatesim
   * - final
     - none (mutants open)
