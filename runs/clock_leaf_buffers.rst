Clock tree leaf buffers
=======================

Release candidate 7c3ea9f missed the target that power at typical on the
sustained workload does not rise: the lane drew 14.162 mW against 14.028 mW
in release 1.0, almost all of it in the clock network (3.882 mW against
3.782 mW), and the top with its four lanes 74.264 mW against 73.945 mW.

Cause
-----

The sign-off's power by instance (``power/instances.tsv`` of that run's
lane) puts 3.40 mW of the lane's 14.16 mW in its 416 ``sg13g2_buf_8``
cells, and 2.07 mW of that in the 255 tree leaves (``clkbuf_leaf_*``,
1.18 mW internal, 0.89 mW switching). Each leaf drives at most eight
register clock pins within a cluster of 50 um. The tree builder reports
``Sink buffer is sg13g2_buf_8``: with no leaf buffer given, it takes its
characterization buffer for every leaf, whatever the leaf's load.

From the kit's typical Liberty, ``sg13g2_buf_8`` takes about 0.039 pJ of
internal energy a transition and has 8.6 fF of input capacitance;
``sg13g2_buf_4`` takes about 0.019 pJ and 3.7 fF, ``sg13g2_buf_2`` about
0.010 pJ and 2.6 fF. A smaller leaf halves the leaves' internal power and
takes about 1.2 pF (255 x 4.9 fF) off the nets of the level above.

Trial at the tree stage
-----------------------

The lane's tree stage (``flow/cts.tcl``) was run again from the placement of
the candidate's run (``3_place.odb``), once with ``sg13g2_buf_4`` and once
with ``sg13g2_buf_2`` as the leaf buffer (``-sink_clustering_buffer``), in
clones of their own. Power is OpenSTA's ``Clock`` group at typical with the
default activity on the placement estimate, which is comparable between the
three runs but not with the sign-off's workload figures. Arrival and slew
are at slow over the 1,977 register clock pins.

.. list-table:: Lane tree stage, by leaf buffer
   :header-rows: 1

   * - leaf
     - tree cells
     - clock group (mW)
     - mean arrival (ns)
     - max clock slew (ns)
     - setup at global route (ns)
     - hold at global route (ns)
   * - ``sg13g2_buf_8`` (candidate)
     - 499
     - 7.08
     - 1.913
     - 0.170
     - +0.005
     - +0.051
   * - ``sg13g2_buf_4``
     - 499
     - 5.85
     - 1.935
     - 0.146
     - -0.021
     - +0.035
   * - ``sg13g2_buf_2``
     - 499
     - 5.30
     - 1.940
     - 0.204
     - not run
     - not run

The tree's shape is the same in all three (the clustering does not depend
on the leaf's size). ``sg13g2_buf_4`` keeps the leaves' slew under that of
the tree above, and is taken at both levels (``clock_leaf_buffer`` in
``flow/settings_lane.tcl`` and ``flow/settings_top.tcl``).
``sg13g2_buf_2`` would save a little more but raises the slew at the leaves
above the tree's own and makes the leaf delay depend more on the load.

At global route with ``sg13g2_buf_4`` the worst setup path is the
accumulator's read-modify-write carry chain, as before, at -0.021 ns. The
candidate's lane read +0.005 ns at global route and +0.594 ns at sign-off,
after the ECO on the extraction.

A full run with the leaves alone
--------------------------------

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone at 90dbfc1 (the
leaves of ``sg13g2_buf_4`` alone, 41 minutes) gave SIGNOFF PASS at both
levels, with the lane at 13.422 mW (clock network 3.177 mW) and the top with
its four lanes at 69.961 mW, against 14.028 and 73.945 mW in release 1.0.
Every project script passed but ``scripts/collar_distance.tcl``, which
followed only buffers from a collar register to its macro pin and stopped at
a hold delay cell there (mended in f3abae4). Its cells as placed, however,
came to 4 x 17,638 + 12,574 = 83,126, over the 83,000 of the requirements:
the lane's delay cells rose from 117 to 159 and the top's from 242 to 289.
In the lane the increase is at global route, where hold repair found 79
endpoints against 28, all register data inputs (``D``) next to other
registers. A smaller leaf's delay follows its load and wire more, which
would set registers of neighbouring leaves further apart once the global
routes replace the placement estimate; the paths were not traced one by one.

Dummy loads
-----------

The tree builder also hangs dummy loads (``clkload*``, inverters and
buffers with no output) on the tree to even out the levels' loads: 92 in
the lane and 97 at the top. The lane's tree stage and global route were run
once more from the same placement with ``-dont_use_dummy_load``:

.. list-table:: Lane, ``sg13g2_buf_4`` leaves, with and without dummy loads
   :header-rows: 1

   * - figure
     - with dummy loads
     - without
   * - dummy loads
     - 92
     - 0
   * - hold cells after the tree stage
     - 73
     - 58
   * - hold cells after global route
     - 154
     - 133
   * - hold endpoints repaired at global route
     - 79
     - 75
   * - setup at global route (ns)
     - -0.021
     - +0.016
   * - hold at global route (ns)
     - +0.035
     - +0.032
   * - register arrival at slow, latest (ns)
     - 2.078
     - 2.062
   * - max clock slew at slow (ns)
     - 0.146
     - 0.141
   * - clock group at default activity (mW)
     - 5.85
     - 5.47

The top's tree stage, run again from the placement and lane views of the
run at 90dbfc1 (with dummy loads it repeated that run's stage exactly):

.. list-table:: Top tree stage, ``sg13g2_buf_4`` leaves, with and without dummy loads
   :header-rows: 1

   * - figure
     - with dummy loads
     - without
   * - dummy loads
     - 97
     - 0
   * - hold cells after the tree stage
     - 137
     - 98
   * - registers' mean arrival at slow (ns)
     - 2.880
     - 2.858
   * - ``u_lane0`` registers against the top's, slow and fast (ns)
     - -0.024, -0.025
     - -0.001, -0.015
   * - SRAM leads at slow (ns)
     - 1.084, 1.201
     - 1.062, 1.179
   * - setup at the tree stage (ns)
     - +0.164
     - +0.187

The loads even out nothing that the registers' arrival shows, and cost
cells, hold repair and power, so the tree is built without them at both
levels (ec81c9f).

The release run with both changes, at ec81c9f, placed 4 x 17,526 + 12,499 =
82,603 cells, with the lane at 13.178 mW (clock network 2.928 mW) and the
top with its four lanes at 68.653 mW (clock network 5.348 mW), and 147 delay
cells in the lane and 320 at the top (run record "Release 1.1").
