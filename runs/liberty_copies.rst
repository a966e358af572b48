Two copies of the standard-cell Liberty
=======================================

The flow reads the standard-cell Liberty of the PDK at each corner
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision 0.1.4),
through ``cell_lib`` in ``flow/platform.tcl``. The sign-off reads the copies
that the flow installation keeps under the same names
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3, about 4.8 kB
smaller), as its timing and power scripts show. A path in the lane's
accumulator took 7.70 ns in flat timing and 7.43 ns in the lane's sign-off,
with every cell about 4% slower in flat timing.

The SRAM Liberty comes from the PDK in both. The top's sign-off takes the
flow installation's ``RM_IHPSG13_1P_256x64_c2_bm_bist`` files, which differ
from the PDK's in one ``max_capacitance`` line each, and reads its own
rewritten copy of them, which is identical to the PDK's file. The power
step's copies of the SRAM files differ from the PDK's in one
``timing_type`` line each and nowhere else.

Comparison
----------

``scripts/compare_liberty.py`` compared the two files at each corner for
the 56 cells of both levels' synthesized and final netlists of the
development build and of the sign-off layouts. Each entry is the ratio
PDK/platform copy, as median with the range over the arcs or pins of its
class. Table arcs are compared at the second point and the middle point of
each axis.

.. list-table::
   :header-rows: 1

   * - class
     - slow
     - fast
     - typical
   * - delay (``cell_rise``, ``cell_fall``), 330 arcs
     - 1.000 (1.000 to 1.000)
     - 1.000 (1.000 to 1.000)
     - 1.000 (1.000 to 1.000)
   * - transition, 330 arcs
     - 1.000 (0.999 to 1.001)
     - 1.000 (0.999 to 1.001)
     - 1.000 (0.999 to 1.001)
   * - setup and hold of the flops, 16 arcs each
     - 1.000 (1.000 to 1.000)
     - 1.000 (0.997 to 1.000)
     - 1.000 (1.000 to 1.000)
   * - recovery and removal, 4 arcs each
     - 1.000 (1.000 to 1.000)
     - 1.000 (0.997 to 1.000)
     - 1.000 (1.000 to 1.000)
   * - clock gate setup and hold, 4 arcs each
     - 1.000 (1.000 to 1.000)
     - 1.000 (1.000 to 1.000)
     - 1.000 (1.000 to 1.000)
   * - internal power, 494 tables
     - 1.000 (0.993 to 1.008)
     - 1.000 (0.994 to 1.011)
     - 1.000 (0.973 to 1.054)
   * - leakage, 417 values
     - 1.000 (1.000 to 1.000)
     - 1.000 (1.000 to 1.000)
     - 1.000 (1.000 to 1.000)
   * - pin capacitance, 372 values
     - 1.000 (1.000 to 1.001)
     - 1.000 (1.000 to 1.001)
     - 1.000 (1.000 to 1.001)
   * - lower end of the capacitance range, 248 pins
     - 0.897 (0.192 to 1.000)
     - 0.884 (0.247 to 1.000)
     - 0.890 (0.226 to 1.000)
   * - upper end of the capacitance range, 248 pins
     - 1.095 (1.000 to 1.646)
     - 1.105 (1.000 to 1.577)
     - 1.105 (1.000 to 1.599)

Within 0.2%, which the script counts as equal because the files round
differently, every delay, transition, check and leakage entry agrees. Only
internal power has arcs beyond it, 5, 2 and 7 at the three corners, in both
directions and on small values (the largest is the falling power of
``sg13g2_dfrbpq_1`` pin ``D`` at typical, 5.4%). The one real difference is
the capacitance range of the input pins. The PDK gives each pin a
``rise_capacitance_range`` and ``fall_capacitance_range`` of about 10% below
and above its nominal capacitance, while the platform copy sets both ends to
the nominal value. The lower end is smaller in the PDK's file on 241 of 248
pins and the upper end larger on 246, at every corner::

   corner  class            arcs    min  median    max  kit lower  platform lower  equal
   slow    capacitance min   248  0.192   0.897  1.000        241               0      7
   slow    capacitance max   248  1.000   1.095  1.646          0             246      2
   slow fall_capacitance_range     124  e.g. sg13g2_a21o_1/pin(A1)#1/fall_capacitance_range: [['0.00225284', '0.00283316']] in the kit, [['0.00250986', '0.00250986']] in the platform copy

OpenSTA loads late paths with the upper end of the range and early paths
with the lower end. With the PDK's file, late paths are therefore slower and
early paths faster, and the capture clock of a setup check arrives earlier.
The other differences are names and syntax (``cell_footprint``, ``sdf_cond``
with ``&&`` or ``&``, ``clear`` and ``next_state`` with ``!`` or ``'``, and
``sdf_edges``, which the platform copy lacks). They change neither timing nor
function: Yosys writes the same cell models, line for line, from both typical
files.

Timing and power with each file
-------------------------------

Flat timing was run on the sign-off layouts of the development build (the
lane's run passed, the top's failed only its record check) once with the
flow's current setting and once from a scratch copy whose ``cell_lib`` points
at the platform copies. Parasitics and constraints are the same in both.

.. list-table::
   :header-rows: 1

   * - flat worst slack (ns)
     - PDK file
     - platform copy
   * - setup, slow
     - 0.233
     - 0.487
   * - hold, slow
     - 0.172
     - 0.211
   * - recovery, slow
     - 0.700
     - 0.787
   * - removal, slow
     - 0.386
     - 0.436
   * - setup, fast
     - 1.875
     - 1.932
   * - hold, fast
     - 0.022
     - 0.054
   * - recovery, fast
     - 3.632
     - 3.667
   * - removal, fast
     - 0.088
     - 0.124
   * - lane budgets, worst row
     - 0.195
     - 0.226

The top's own sign-off of the same layout gives 0.487 ns setup at slow and
0.054 ns hold at fast, as flat timing does with the platform copy.

The lane alone was also timed with each file, from its sign-off netlist and
parasitics with only ``clk`` at 8.70 ns and propagated, no port delays and no
OCV. The cells of the accumulator path from
``u_engine.u_multiplier.real_sum_q[4]_reg`` to ``pow_value[17]_reg``, one of
the lane's worst, add up from clock pin to ``D`` to 6.942 ns
with the PDK's file and 6.702 ns with the platform copy (3.6%). Its first 31
cells switch on the same edges with both files and are 1.3% to 8.1% slower
each with the PDK's file (median 3.5%), and the last five switch on the
opposite edges. The clock gates' worst setup slack is 0.090 ns lower at slow with
the PDK's file, and their hold slack 0.042 ns lower at slow and 0.023 ns at
fast. With the default activity at typical, the lane draws 128.30 mW with
the PDK's file and 125.00 mW with the platform copy. Internal power and
leakage are equal, and switching power is 7.3% higher with the PDK's file.
On the lane's sign-off split (3.66 of 14.03 mW switching) that makes the
platform copy read about 0.27 mW (1.9%) low, an estimate that was not run
with the sign-off's activity.

Decision
--------

Every check and the power are optimistic with the platform copy.

.. list-table::
   :header-rows: 1

   * - check
     - optimistic file
     - faster file
     - difference seen
   * - setup, slow
     - platform copy
     - platform copy
     - 0.254 ns flat
   * - hold, slow
     - platform copy
     - PDK
     - 0.039 ns flat
   * - hold, fast
     - platform copy
     - PDK
     - 0.032 ns flat
   * - recovery, slow
     - platform copy
     - platform copy
     - 0.087 ns flat
   * - removal, slow and fast
     - platform copy
     - PDK
     - 0.050 and 0.036 ns flat
   * - clock gate setup, slow
     - platform copy
     - platform copy
     - 0.090 ns, lane alone
   * - clock gate hold, slow and fast
     - platform copy
     - PDK
     - 0.042 and 0.023 ns, lane alone
   * - power, typical
     - platform copy
     - platform copy (lower)
     - 2.6% of the total, default activity

For hold at fast, the PDK's file is the faster one. Implementation, flat
timing, power analysis and the lane's hand-off model are to read the platform
copies, the files of the sign-off, so that the project's figures and the
sign-off's agree. Where the PDK's file is the faster one, the check is timed
with both files and the worse result counts. Those checks are the early
ones: hold (which includes the clock gates' hold) and removal, at both
corners. ``scripts/flat_timing.py`` therefore runs each mode and corner a
second time with the PDK's file and judges hold, removal and the lane hold
budgets from that session too. With the hold uncertainty of ``clk`` raised
to 0.09 ns, that session fails at -0.018 ns while the platform copy still
gives +0.014 ns.

Setup, recovery and the clock gates' setup are judged with the platform copy
alone. Against the PDK's file they are then optimistic, by 0.254 ns on the
worst flat setup path at slow. This stays open: the sign-off reads the
platform copy, and a second late check with the PDK's file would make the
project's own check stricter than the sign-off's. ``flow/platform.tcl`` now
points ``cell_lib`` at the platform copies (f32b41f), so synthesis, every
stage of the flow, the ECO, the lane's hand-off model, flat timing and
``check_layout.py`` read the sign-off's files, and flat timing's second
session reads the PDK's.

The functional simulations (``x_after_reset.sh``, ``scan_shift.py``,
``netlist_mbist.sh``) now take the platform copy of the typical file. They
passed with it: no unknown control output in 600 cycles after reset, every
chain shifted (lane 461 flops, top 767), and MBIST done after 8,007 cycles
with each stuck bit on its own fail bit. ``start_states.sh`` and
``peaks_range.sh`` name no cell Liberty and were not run.

The switch alone
----------------

The lane was built once more from the release 1.1 RTL with only the
Liberty changed, through the ECO and the final stage (its own clone, 8
threads, row ``liberty_platform_lane`` in ``runs/runs.csv``). The flow's own
reports, each read with its own file:

.. list-table:: Lane, release 1.1 RTL, by the flow's cell Liberty
   :header-rows: 1

   * - figure
     - PDK (release 1.1 run)
     - platform copy
   * - setup after placement (ns)
     - +0.260
     - +0.084
   * - setup after global route (ns)
     - +0.016
     - -0.078
   * - setup after the ECO (ns)
     - +0.250
     - +0.491
   * - hold after the ECO (ns)
     - +0.051
     - +0.048
   * - cell area (um2)
     - 270,164
     - 269,001

Synthesis maps differently with the other file, so the stage figures move
both ways before the ECO, which repairs on the extraction with its setup
margin and ends 0.24 ns better with the platform copy. No sign-off was run
on that lane. The release 1.2 runs build both levels with the platform
copies (run record "Release 1.2").

Figures until release 1.1
-------------------------

.. list-table::
   :header-rows: 1

   * - figures
     - cell Liberty
   * - sign-off slack, slew, capacitance, power and IR drop of both levels
       (README targets, ``runs/signoff.csv``, sign-off and release records)
     - platform copy
   * - lane instances in the top's sign-off, through the lane's hand-off
       model
     - PDK
   * - hand-off Liberty of the lane (``prach_lane_{slow,fast,typ}.lib``) and
       the lane model comparison
     - PDK
   * - flat timing, lane budgets and the lanes' clock arrival against the
       top's (README, ``doc/placement_budgets.rst``, ``runs/flat_timing.rst``)
     - PDK
   * - stage figures of the flow in ``runs/runs.csv`` and the stage records,
       clock insertion and skew from ``check_layout.py``
     - PDK
   * - netlist simulations (scan shift, MBIST cycles, X after reset)
     - PDK, with the same cell function as the platform copy

Not checked
-----------

Apart from the lane above, the comparison's figures come from layouts that
were built and repaired with the PDK's file. Power was not computed with the
sign-off's activity and either file, which leaves the 1.9% as an estimate.
``scripts/compare_releases.py`` reads only the sessions with the flow's
file, so its flat hold and removal figures leave out the second file.
