PEAKS sizing from the first synthesis
=====================================

``PEAKS`` was set from the first synthesis of both levels at RTL commit
bf18628 with ``flow/synth.tcl``, the lane on its own and the top with the
lane as a black box. Counts are cells without buffers and ties, as the plan
counts them. Flops are all of the level's flops.

.. list-table::
   :header-rows: 1

   * - ``PEAKS``
     - lane cells
     - top cells
     - top flops
     - top ``clk`` scan flops per chain
   * - 4
     - 15,172
     - 12,406
     - 3,389
     - 1,065
   * - 5
     - 15,618
     - 14,222
     - 3,841
     - 1,216
   * - 6
     - 15,909
     - 15,112
     - 4,269
     - 1,358
   * - 8
     - 16,722
     - 18,121
     - 5,129
     - 1,645

Scan flops per chain exclude the 96 SRAM read-data flops, the 8 synchronizer
flops and about 90 ``reg_clk`` flops, which form their own chain, and divide
the rest over the top's three ``clk`` chains.

By cell count alone, 6 comes nearest the planned 17,000 lane and 15,000 top
cells. Every value above 4 breaks the limit of 1,200 flops per scan chain at
the top, because the report queue (64 flops per entry, ``4 * PEAKS``
entries) and the merge's candidate registers grow with ``PEAKS``. ``PEAKS``
therefore stays at 4, the largest value that meets the scan limit, and the
planned sizes in the specification are corrected to the measured 15,200 lane
and 12,400 top cells.

The sweep was made in ``build/peaks_synth`` from copies of ``rtl/`` with the
package constant changed. Only 4 is built by the flow.
