PEAKS sizing as placed
======================

The requirements give the size as placed: about 83,000 cells, of which each
lane has about 17,000 and the top 15,000 of its own. ``PEAKS`` was first set
from synthesized counts without buffers and ties, which is not that basis.
This record sets it again from the placed counts of the sign-off
(``placed_cells``: every placed cell except fill, decap and tap cells, SRAMs
and lanes not counted).

Growth at PEAKS = 4
-------------------

The final layouts at ``PEAKS`` = 4 (commit 0a17812) give, against their
synthesized netlists (cells less SRAMs and lanes, as the sign-off's
``synth_cells`` counts them):

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - placed
     - growth
   * - ``prach_lane``
     - 16,650
     - 18,430 (15,780 logic, 2,636 buffers and delay cells, 14 antenna cells)
     - 1.107
   * - ``prach_top``
     - 13,462
     - 17,862 (12,702 logic, 4,528 buffers and delay cells, 632 antenna cells)
     - 1.327

Four lanes and the top come to 91,582 placed cells, 10% over the 83,000 of the
requirements. The top grows more than the lane because of the antenna cells
beside every lane pin, the port buffers and the hold repair at the lane
boundary.

Sweep
-----

Both levels were synthesized with ``flow/synth.tcl`` at every ``PEAKS`` from 2
to 8, from copies of ``rtl/`` with the package constant changed, in
``build/peaks_synth``. The placed counts are estimated with the growth above.

.. list-table::
   :header-rows: 1

   * - ``PEAKS``
     - lane synthesized
     - top synthesized
     - lane placed (estimate)
     - top placed (estimate)
     - total placed (estimate)
   * - 2
     - 15,835
     - 10,075
     - 17,528
     - 13,368
     - 83,479
   * - 3
     - 16,275
     - 11,906
     - 18,015
     - 15,797
     - 87,857
   * - 4
     - 16,650
     - 13,462
     - 18,430 (measured)
     - 17,862 (measured)
     - 91,582 (measured)
   * - 5
     - 17,165
     - 15,124
     - 19,000
     - 20,067
     - 96,067
   * - 6
     - 17,498
     - 16,436
     - 19,369
     - 21,808
     - 99,283
   * - 7
     - 18,019
     - 18,178
     - 19,945
     - 24,119
     - 103,901
   * - 8
     - 18,460
     - 19,622
     - 20,434
     - 26,035
     - 107,769

``PEAKS`` = 2 comes nearest the 83,000 cells of the requirements (+0.6%), and
3 is next at +5.9%. ``PEAKS`` is therefore 2, the low end of the accepted
range. The scan limit plays no part: at 2 the top has 2,488 flops, well
inside its three ``clk`` chains and the ``reg_clk`` chain.

The same change keeps a register set in each BIST collar (see Specification,
section Memory BIST collars), which adds 260 cells to the lane and 150 to the
top at synthesis: 16,091 lane and 10,223 top cells, 84,800 placed by the
estimate. The layouts built at ``PEAKS`` = 2 in the release run (commit
669045d, run record "Release 1.0") place 18,181 cells in the lane and 13,372
in the top, 86,096 in all, 3.7% over the requirement. On the 665.28 um lane of the later release run (7bafa18) they are 18,174 and 13,677, 86,373 in all. The lane grew by 1.130
from synthesis, a little more than at 4, because its ECO repairs on the
extraction with a 1 ns transition limit, and the top by 1.308. At 3 the same
growth would give about 89,100.

First sizing
------------

The first synthesis (RTL commit bf18628) counted cells without buffers and
ties and set ``PEAKS`` to 4, the largest value whose top ``clk`` chains stayed
under 1,200 flops, with the report queue of three chains. That basis and that
reason are replaced by this record.
