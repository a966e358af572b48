Lane outline from the first synthesis
=====================================

The first full-size run of ``prach_lane`` used the outline of the plan,
1,360.32 by 812.70 um, with the macro rows and the pin field as they stand
now. Synthesis gave 15,192 cells without buffers and ties (16,656 in all) and
2,010 flops, below the plan's 17,000 cells and 3,100 scan flops, so the lane
came out far below its utilization target::

   cells 16656
   cells_without_buffers_ties 15192
   flops 2010
   cell area 222507 um2, macro area 351973 um2, free core 735546 um2
   utilization 30.3 %

The placed run on that outline reached a worst slack of +0.237 ns and a cell
area of 263,587 um2 (35.8 %).

Derivation
----------

The width is held by the spine-facing row: the accumulator memory
(702.83 um), the pin field and bank 1 (416.64 um), with 4.80 um of margin on
each side, so the lane stays 1,360.32 um wide (2,834 sites of 0.48 um) and the
pin field 231.25 um. Only the band between the macro rows changes.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - source
   * - synthesized cells, abc buffers removed
     - 222,500
     - floorplan report
   * - scan twins, 1,882 flops at 14.5 um2 each
     - +27,300
     - ``sg13g2_sdfrbpq_1`` less ``sg13g2_dfrbpq_1``
   * - port buffers and design repair at placement
     - +13,800
     - placed run, 263,600 in all
   * - clock tree, timing and hold repair
     - +17,000
     - estimate, 6.5 % of the placed area
   * - final cells
     - 280,600
     - 26 % over the synthesized area

At 52 % the free core is 280,600 / 0.52 = 539,600 um2. With the four macro
footprints (351,973 um2) the core is 891,600 um2, and over the core width of
1,350.72 um it is 660.1 um tall. Rounded up to whole rows this is 175 rows
(661.50 um), and with one row of margin above and below the die is 669.06 um
tall (177 rows of 3.78 um).

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - band at the banks (um)
     - placed utilization
     - worst slack (ns)
   * - plan
     - 1,360.32 x 812.70
     - 422.3
     - 35.8 %
     - +0.237
   * - recomputed
     - 1,360.32 x 669.06
     - 278.6
     - 49.0 %
     - +0.118

The recomputed lane reaches 49.0 % at placement and should land near 52 %
once the tree and repair are in. The lane is 143.64 um lower than the plan,
which the top takes up in its spine to keep the die near 1.4 to 1 (see "Top
outline and power grid").

A trial of the clock tree stage later measured 277,391 um2 after the tree
and repair at the slow corner, 51.2 % (see "Lane clock tree trial"). The fast
corner's hold repair is still to come.
