Flat timing across both levels
==============================

``scripts/flat_timing.py`` reads the routed top's and the routed lane's final
netlists and the extracted parasitics from their sign-off runs, links the
four lane instances into the top, and times every mode at the slow and the
fast corner in one ``sta`` session each. On the layout of "Top ECO on the
extraction" (commit 0a17812) every mode meets::

   mode   corner        setup wns/tns         hold wns/tns     recovery wns/tns      removal wns/tns
   func   slow       0.117      0.000     0.194      0.000     0.858      0.000     0.555      0.000
   func   fast       1.684      0.000     0.056      0.000     3.193      0.000     0.163      0.000
   mbist  slow       0.117      0.000     0.194      0.000     0.858      0.000     0.555      0.000
   mbist  fast       1.684      0.000     0.056      0.000     3.193      0.000     0.163      0.000
   shift  slow       1.928      0.000     0.194      0.000    15.377      0.000     0.555      0.000
   shift  fast       6.248      0.000     0.056      0.000    20.022      0.000     0.163      0.000
   FLAT TIMING PASS

Port reference
--------------

The top's SDC gives its port budgets from the mean clock arrival at its
registers. In the top's own sign-off the lanes and the SRAMs are blocks, so
that mean is taken over the top's 3,257 registers. Flat, the 8,040 lane
registers joined it and moved the reference by the lanes' own latency,
about 0.5 ns later at slow (lane means 3.02 ns, top mean 2.50 ns). The east
port then had 0.44 ns less than in the top's run, which is an artefact of
the flat netlist and not a path of the chip. The script now takes the
reference as the top's run does, from the top's registers only
(``scripts/flat_reference.tcl``), and prints the register that it chose
(``order_dout[0]_reg/CLK`` for ``clk``).

Earlier runs
------------

.. list-table::
   :header-rows: 1

   * - layout
     - reference
     - worst setup
     - worst hold
   * - routed top before the ECO (commit 4cdf841)
     - all registers
     - -0.544 ns, ``rpt_ready`` to ``rpt_data[11]_reg``
     - +0.046 ns
   * - same
     - top registers
     - -0.238 ns, same path
     - -0.006 ns, ``tim_delay[6]`` to ``u_window.delay_pin[6]_reg``
   * - first ECO on the estimate (clean ``make signoff``, commit 1451e58)
     - all registers
     - -0.119 ns, ``u_orderer.send_index[0]_reg`` to ``det_lag[4]_reg``
     - +0.046 ns
   * - ECO on the extraction (commit 0a17812)
     - all registers
     - -0.189 ns, ``rpt_ready`` to ``rpt_data[38]_reg``, 38 endpoints
     - not run (func at slow only)
   * - same
     - top registers
     - +0.117 ns
     - +0.056 ns

On the same netlists and parasitics, flat timing reads a path inside the top
about 0.13 to 0.15 ns slower than the top's own sign-off does
(``det_lag[4]_reg``: +0.036 ns in the top's run, -0.119 ns flat). The cause
was not found. The ECO's setup margin of 0.2 ns covers it.
