Top outline and power grid
==========================

Outline
-------

The top's outline is computed in its floorplan script from the lane's size
as read from its abstract. Across, two lanes of 1,360.32 um, one channel of
39.84 um (83 sites) and a margin of 20.16 um at each side give 2,800.80 um.
Up, two margins of 18.90 um, two lanes of 669.06 um and two channels of
37.80 um (10 rows) give 1,451.52 um before the spine. Both channels stay
under the 40 um limit and on the grids of the lane's tracks and rows.

The spine takes what is left of the height at 1.4 to 1, at least the plan's
285 um: 2,800.80 / 1.4 - 1,451.52 = 549.05 um, rounded up to 146 rows
(551.88 um). The lane came out 143.64 um lower than planned (see "Lane outline
from the first synthesis"), so the spine is almost twice the plan's height.

.. list-table::
   :header-rows: 1

   * - spine
     - die (um)
     - aspect
     - spine rows less macros, placed utilization
   * - plan, 285 um (76 rows)
     - 2,800.80 x 1,738.80
     - 1.61
     - not run
   * - at 1.4 to 1, 551.88 um
     - 2,800.80 x 2,003.40
     - 1.40
     - 23.8 %

The tracker memory is centred on the die against the spine's south edge
(MX, pins up), between the lanes' pin fields, which span 727.79 to 959.04 um
from the die's west and east edges. The ordering memory stands against the
spine's north edge (R0, pins down), 200 um in from the east end, where the
report formatter sits. Rows exist only in the spine, so the channels stay
free of cells.

Power grid
----------

The lanes bring their supply on TopMetal1 straps, and the top runs TopMetal2
straps across the die. Joining the lanes by a macro grid with only a
TopMetal1 to TopMetal2 connection left the north lanes, both spine memories
and the spine's own rails and via stacks unconnected::

   [WARNING PSM-0039] Unconnected instance u_lane0/VDD at location (649.760um, 1649.931um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

With TopMetal2 straps in the lane grid itself the spine was whole, but those
straps stop at each lane's edge (80.76 to 1,218.76 um in the south-west lane)
and reach no supply pin. Laying a strap across the die over each such piece
did not help: the check again reported the north lanes, both memories and
the spine's rails and via stacks as unconnected, since nothing joined the
spine's straps to the lanes' straps except the pins at the die edge.

The script now replaces the lane pieces of each row by one strap across the
die, and puts a TopMetal1 bar of each net at both die edges with a via on
every strap of its net. The spine, the spine memories and the four lanes are
then one grid, fed at both ends of every strap. The supply pins are 16 um
long, so that each covers the bar's via, because the grid check feeds a strap
only through a via inside a pin.

.. list-table::
   :header-rows: 1

   * - lanes joined by
     - unconnected VDD shapes
     - unconnected macros
   * - macro grid, connection only
     - 10,000, the report's limit
     - 2 lanes, 2 memories
   * - macro grid with its own TopMetal2 straps
     - 108 (lane pins and strap pieces)
     - 4 lanes
   * - the same, with overlapping straps across the die
     - 10,000, the report's limit
     - 2 lanes, 2 memories
   * - die-wide straps and edge bars
     - 0
     - 0

Two smaller faults were fixed on the way. The TopMetal1 straps are kept in
the spine by obstructions over the lanes and channels while the grid is
built, and with the obstruction right at the spine's first row the rails
there could not reach a strap::

   [WARNING PDN-0178] Remaining channel (20.1600, 717.9800) - (2780.6400, 733.5400) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The obstructions now keep 5 um away from the rows. In the lane, the SRAM
grid without a halo left the whole core as one unrepaired channel
(PDN-0179), and the halo of 15 um cured it.

Not checked: static IR drop, which needs the placed activity, and the grid's
DRC.
