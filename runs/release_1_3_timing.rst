Top setup after release 1.2
===========================

The top's setup slack at sign-off fell from +0.516 ns in release 1.1 to
+0.233 ns in release 1.2, with the top's RTL unchanged. This record finds the
paths and the cause, and measures flat setup and recovery with the kit's own
standard-cell Liberty. No flow stage was run. The reports read are those of
two build folders, labelled below as in the report lines:

- ``satara-r12``, the build folder of the release 1.2 run (run record "Release 1.2"):
  ``signoff/prach_top/timing/MODE/slow_1p08V_125C/setup.rpt`` and
  ``sta.tsv``, the stage logs and reports in ``top/``, and the databases and
  parasitics of ``signoff/prach_top`` and ``signoff/prach_lane``;
- ``satara-r11``, the build folder of a rebuild of release 1.1 with the same layout, in
  the same places.

``scripts/top_paths.tcl`` times a routed top with the lane's Liberty model, as
the top's sign-off does, and reports the worst setup endpoints with the clock
arrival at both registers and any given path. On the sign-off databases and
parasitics of both runs it gives the sign-off's slack (+0.233 and +0.516 ns).
It also ran on the routed databases before the ECO (``top/5_2_route.odb`` with
``5_2_route_slow.spef``).

Worst setup paths of the top
----------------------------

In ``func`` and ``mbist`` the five worst endpoints of release 1.2 are one
cone. Every path starts at ``order_dout[25]_reg``, the read-data register of
the order memory (``u_order``), runs through the same 19 cells of the orderer
to the ``sg13g2_and2_1`` ``_10926_``, and parts at two ``sg13g2_nand4_1``
(``_10941_`` and ``_10937_``) before a last ``sg13g2_o21ai_1``. Clock arrival
is the latest arrival at the launching register's clock pin and the earliest
at the capturing one, from the clock edge at the port.

.. list-table:: Worst setup endpoints, slow corner, ``func`` and ``mbist``
   :header-rows: 1

   * - endpoint (``u_orderer.``)
     - slack 1.2 (ns)
     - launch clock (ns)
     - capture clock (ns)
     - same path in 1.1 (ns)
     - capture clock in 1.1 (ns)
   * - ``list_lane[9]_reg/D``
     - +0.233
     - 3.051
     - 2.646
     - +1.347
     - 2.421
   * - ``list_lane[11]_reg/D``
     - +0.243
     - 3.051
     - 2.646
     - +1.465
     - 2.458
   * - ``list_pos[4]_reg/D``
     - +0.254
     - 3.051
     - 2.646
     - +1.421
     - 2.458
   * - ``list_pos[5]_reg/D``
     - +0.262
     - 3.051
     - 2.646
     - +1.465
     - 2.458
   * - ``list_lane[8]_reg/D``
     - +0.388
     - 3.051
     - 2.745
     - +1.357
     - 2.421

The launching register's clock arrives at 2.702 ns in release 1.1. There, the
worst path into these endpoints started at ``u_orderer.state[4]_reg`` (+0.747
ns into ``list_lane[9]``), and the top's worst path ran from ``rpt_ready`` to
``rpt_data[4]_reg`` (+0.516 ns). In release 1.2 that port path has +0.627 ns,
and the worst path from ``rpt_ready``, into ``rpt_data[43]_reg``, has +0.500
ns. In ``shift`` the worst setup path is ``addr_held[9]_reg`` to
``core_rdata[6]_reg`` at +2.594 ns.

.. code-block:: text

   satara-r12 func:  slack max setup 0.233099  u_orderer.list_lane[9]_reg/D  order_dout[25]_reg/Q
   satara-r11 func:  slack max setup 0.515882  rpt_data[4]_reg/D             rpt_ready
   satara-r11 func:  slack max setup 0.581095  u_orderer.list_lane[3]_reg/D  u_orderer.state[4]_reg/Q

The same path in both releases
------------------------------

.. list-table:: ``order_dout[25]_reg`` to ``u_orderer.list_lane[9]_reg``, slow (ns)
   :header-rows: 1

   * - part
     - release 1.1, sign-off
     - release 1.2, routed before the ECO
     - release 1.2, sign-off
   * - launch clock
     - 2.702
     - 3.036
     - 3.051
   * - clock to output (load)
     - 0.806 (115 fF)
     - 1.030 (171 fF)
     - 1.029 (171 fF)
   * - gates to ``D``, and their delay
     - 26, 5.786
     - 20, 6.381
     - 20, 6.535
   * - capture clock
     - 2.421
     - 2.624
     - 2.646
   * - clock reconvergence pessimism
     - 0.129
     - 0.138
     - 0.139
   * - setup time
     - 0.351
     - 0.377
     - 0.377
   * - slack
     - +1.347
     - +0.380
     - +0.233

The gate names differ between the releases, because synthesis numbers them.
The cells that grew or changed, in path order:

.. list-table:: Cells that grew or changed, sign-off delay (ns)
   :header-rows: 1

   * - stage
     - release 1.1
     - release 1.2
   * - launching register
     - ``sg13g2_dfrbpq_1``, 115 fF, 0.806
     - ``sg13g2_dfrbpq_1``, 171 fF, 1.029
   * - placement buffer
     - ``place3256`` ``sg13g2_buf_1``, 6 loads, 0.460
     - ``place3268`` ``sg13g2_buf_1``, 8 loads, 0.466
   * - gate behind it
     - ``sg13g2_xnor2_1``, 13 fF, 0.289
     - ``_10473_`` ``sg13g2_inv_1``, 8 loads, 50 fF, 0.461
   * - ``o21ai`` with three loads
     - 55 fF, 0.458
     - ``_10642_``, 71 fF, 0.577
   * - ``nor4``
     - ``_10791_`` ``sg13g2_nor4_2`` (upsized at placement), 0.503
     - ``_10903_`` ``sg13g2_nor4_1``, 0.599
   * - ``and2_1`` with eight loads
     - 0.488
     - 0.516
   * - ``nand4_1`` to six loads
     - 0.293 and ``rebuffer4623`` ``sg13g2_buf_4`` (global route), 0.217
     - ``_10941_``, 43 fF, 0.811
   * - last gates
     - ``sg13g2_nand2_1`` 0.070, ``sg13g2_o21ai_1`` 0.094
     - ``sg13g2_o21ai_1`` 0.340

Cause
-----

The lane's gates, its later clock and the top's longer delay chain do not
reach this path. Both registers hang from the top's register tree behind the
delay chain and ``clkbuf_0_clk_regs``, so the common part, 0.107 ns later at
slow, adds to launch and capture alike, and reconvergence pessimism takes back
its derate. Only the two branches below ``clkbuf_0_clk_regs`` differ, each
one level deeper than in release 1.1, and the launching branch gained
0.114 ns more than the capturing one. The clock costs the path 0.11 ns.

The other 1.00 ns are in the data path. The top's RTL is that of release 1.1
(its memory wrappers gained only an unconnected output), and synthesis, now
reading the platform copy, mapped another netlist (10,324 cells against
10,229). The cone came out with 20 gates against 26, but single-strength
ones on loaded nets. Whether the file or the wrappers' change moved the
mapping was not separated. From the ``nor4`` to ``D`` the path lost 0.601 ns,
on the gates that release 1.1 had repaired. Before the ``nor4`` it lost
0.371 ns, 0.223 ns of it in the launching register, whose output net is
56 fF heavier, and the setup time grew by 0.026 ns.

The missing repair follows from the switch to the platform copy. Release
1.1's flow timed with the kit's file, which reads this cone about 0.27 ns
slower (see below), and there the cone was the flow's worst path: +0.30 ns at
the final stage, from ``u_orderer.state[4]_reg``. Placement repair upsized
its ``nor4``, and global-route repair buffered the ``nand4``'s six loads:

.. code-block:: text

   satara-r11 top/5_1_grt.log:  final | 0 | 5 | 2 | 0 | 2 | +0.0% |  0.114 | -41.1 | 0.0 | 0 | u_orderer.list_lane\[2\]_reg/D
   satara-r12 top/3_place.log:  [INFO RSZ-0098] No setup violations found
   satara-r12 top/5_1_grt.log:  final | 0 | 0 | 3 | 0 | 0 | +0.0% |  0.183 | -45.8 | 0.0 | 0 | u_orderer.sel_lag\[4\]_reg/D
   satara-r12 top/5_3_eco.log:  eco repaired: setup 0.380 tns 0.000 hold 0.050 slew 0 capacitance 0
   satara-r12 top/6_final.rpt:  wns 0.233

In release 1.2 the flow reads the sign-off's file, which sees the cone
faster. Placement found no setup violation, global-route repair took ten
endpoints led by ``u_orderer.sel_lag``, and every gate of the cone is in the
final netlist as synthesized. On the routed extraction the cone had
+0.380 ns, above the ECO's setup margin of 0.2 ns, so the ECO did not repair
it. The ECO then rerouted the nets of the cells that it changed, and three
nets of the cone came out heavier (``_10642_`` 64 to 71 fF, ``_10903_`` 18 to
20 fF, ``_10926_`` 45 to 49 fF). That cost 0.147 ns, which the ECO cannot
see, because it repairs before it reroutes.

Fix for the next job
--------------------

The top's setup repair has to see the cone below its margin again. The flow
should repair the top's setup at placement, global route and the ECO against
the kit's slow Liberty, which is the slower file for late paths and which the
next job has to close anyway, or raise the top's ``setup_margin`` and
``eco_setup_margin`` by the kit's difference on this path, about 0.3 ns. The
ECO also needs room for its own rerouting, either as a repair on the
extraction after it or as a further 0.15 ns of margin. With the cone
repaired, the top's worst path would be ``rpt_ready`` to ``rpt_data[43]_reg``
at +0.500 ns. Neither change was tried, and the flow is unchanged.

Setup and recovery with the kit's Liberty
-----------------------------------------

``scripts/flat_timing.py`` already timed every mode and corner a second time
with the kit's file and judged hold and removal from it. It now also reads
setup and recovery at slow from that session, with the lane budgets, and
prints them beside the platform copy's. A missing or unparsed figure of
either file fails the check as before. A negative setup or recovery slack with
the kit's file is listed with its path and does not fail the check, and the
script prints the reason. The sign-off and the customer's timing criteria read
the platform copy, which differs from the kit's file only in the input pins'
capacitance range, and closing setup with both files is the next job. Hold and
removal still fail with either file.

On the release 1.2 databases (``signoff/prach_lane`` and
``signoff/prach_top`` of ``satara-r12``) the run took 1 min 37 s,
four sessions at a time:

.. code-block:: text

   mode       setup platform          setup kit   setup difference  recovery platform       recovery kit recovery difference
   func                0.233             -0.041             -0.274              2.948              2.892             -0.056
   mbist               0.233             -0.041             -0.274              2.948              2.892             -0.056
   shift               2.594              2.475             -0.119             18.863             18.783             -0.080
   listed, not failing: func slow_kit: setup slack -0.041 ns at u_orderer.list_lane[9]_reg/D, 4 endpoints failing
   listed, not failing: mbist slow_kit: setup slack -0.041 ns at u_orderer.list_lane[9]_reg/D, 4 endpoints failing
   FLAT TIMING PASS, 2 late misses with the kit's Liberty listed

.. list-table:: Flat worst slack by cell Liberty, release 1.2 (ns)
   :header-rows: 1

   * - check
     - platform copy
     - kit's file
   * - setup, slow
     - +0.233
     - -0.041 (4 endpoints)
   * - recovery, slow
     - +2.948
     - +2.892
   * - hold, slow
     - +0.155
     - +0.110
   * - removal, slow
     - +0.437
     - +0.386
   * - hold, fast
     - +0.043
     - +0.014
   * - removal, fast
     - +0.124
     - +0.102
   * - lane budgets, longest setup side
     - 3.178 of 4.35
     - 3.206 of 4.35

With the kit's file the worst path is the same one, ``order_dout[25]_reg`` to
``u_orderer.list_lane[9]_reg`` through ``_10470_`` (``nand2_1``),
``_10471_`` (``o21ai_1``), ``place3268`` (``buf_1``), ``_10473_``
(``inv_1``), ``_10607_``, ``_10608_``, ``_10609_``, ``_10613_``, ``_10617_``,
``_10632_``, ``_10634_``, ``_10635_``, ``_10641_``, ``_10642_``, ``_10643_``,
``_10696_``, ``_10903_`` (``nor4_1``), ``_10926_`` (``and2_1``), ``_10941_``
(``nand4_1``) and ``_14520_`` (``o21ai_1``). The endpoints below zero are
``list_lane[9]`` (-0.041), ``list_lane[11]`` (-0.031), ``list_pos[4]``
(-0.018) and ``list_pos[5]`` (-0.011 ns). The slack differs because OpenSTA
loads a late path with the upper end of each pin's capacitance range and an
early path with the lower end. Every gate of the data path is slower, by
0.239 ns in all (3.7%), most on the loaded nets (``place3268`` +0.029,
``_10473_`` +0.030, ``_10941_`` +0.027 ns). The launching clock comes 0.022 ns
later, the register's output 0.007 ns slower, the capturing clock 0.024 ns
earlier and the setup time 0.003 ns longer, while reconvergence pessimism
gives 0.021 ns more back. That makes -0.274 ns.

The new part was seen to fail on a bad input. A copy of the kit's slow
Liberty with its 12 recovery arcs removed, given through ``PDK_ROOT``
(``func`` slow only), stopped the new script with ``func slow_kit: no
recovery result`` and ``u_lane0`` to ``u_lane3 recovery rst_n: no timed
path``, ``FLAT TIMING FAIL: 5 problems``. The previous script passed the same
input.

Not run or not checked
----------------------

- No flow stage ran, and the fix above was not tried.
- Which ECO edit rerouted the three heavier nets of the cone was not traced.
- Why synthesis maps differently with two files whose delay tables and
  nominal pin capacitances agree was not traced.
- Setup with the kit's file stays negative on four endpoints of the orderer.
  ``scripts/compare_releases.py`` does not read the kit's figures.
