Top sign-off
============

``signoff run signoff/prach_top.toml`` was run in full on the top of "Top
ECO on the extraction" (commit 0a17812), with the lane's views and the
lane's SIGNOFF PASS run of commit 8879e81. Every check of the top's own
passes, and the figures were written to ``runs/signoff.csv`` with
``--record``::

   SIGNOFF FAIL prach_top (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record

``levels`` failed because it read the report of a later lane run of DRC and
LVS alone (``--only``, so PARTIAL), which had been written to a folder of its
own after the lane's full run. That folder was removed and the run repeated. The miss stands in
``signoff/pending`` until a run passes ``levels``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +0.208 ns, hold +0.061 ns, every mode at slow and fast (63 items)
   * - electrical
     - every slew, capacitance, fanout and port-buffer item passes (before the
       extraction ECO: 8 slew and 23 capacitance misses, 3 unbuffered scan outputs)
   * - structure, equivalence, crossings
     - pass
   * - DRC, LVS, antennas, routing, grid
     - pass
   * - IR drop (limit 1.0 %)
     - 0.18 % (2.1 mV) on VSS, 0.16 % on VDD
   * - power in the workload
     - 18.6 mW in the top's own cells; the lanes' power (4 x 12.0 mW in the lane's run) is added only when ``levels`` reads the lane's full run, which this run did not
   * - bench, gatesim, coverage, mutants
     - pass (mutants 28 of 30 and 15 of 20)

Earlier runs
------------

The run before the extraction ECO, on the layout of "Top routing, antennas,
GDS and the routed-database ECO", failed setup by 0.102 ns on ``rpt_ready``
to ``rpt_data[11]_reg``, and failed slew on 8 pins (up to 2.845 ns against
2.507) and capacitance on 23 (up to 777.9 fF against 600). Its structure and
crossings misses were met with the allowance for ``reg_addr[1:0]`` and the
register port's crossing entries. A run on the first layout of the
extraction ECO found the port buffers' loop described in that record and two
stream registers at 319 fF, and was stopped.
