Tie cells
=========

At release 1.0 every constant pin had a tie cell of its own: 526 in each lane
and 318 at the top. In the lane they drive the SRAM byte-mask pins, functional
and BIST, the unused port-B data pins of the two-port memories and a few macro
controls (``A_DLY``, ``B_WEN``, ``A_REN``). At the top they drive the SRAM
pins, the ``RESET_B`` of the held register-port flops and the lanes'
constant ``seg_offset`` inputs. Synthesis maps every constant to one tie of
each polarity, and ``repair_tie_fanout -separation 5`` in the floorplan stage
then gives every load its own tie.

Placement now lets nearby constant pins of one polarity share a tie
(``share_ties`` in ``flow/ties.tcl``). It runs after global placement and
scan stitching, when the pins' positions are known and the chain ends have
released their ties. Groups grow from the westmost pin left, nearest pins
first, up to ``tie_max_fanout`` loads within a box of ``tie_group_span``
(width plus height). Each group keeps the tie of its first pin, placed at the
centre of the group's box, and ``detailed_placement`` then moves it to a legal
site. The other ties and their nets are removed.

``repair_tie_fanout`` keeps its role at the floorplan. It splits the two
synthesis ties, which would otherwise drive 262 and 264 pins across the whole
lane, so global placement and its timing-driven repair see no large constant
net. ``share_ties`` requires its one tie per pin and stops with an error
otherwise. A tie that drives a port is left alone.

Fanout and span
---------------

The kit's Liberty gives the tie cells no limits of their own, so the library
defaults apply (``default_max_fanout : 8``, ``default_max_capacitance :
0.3`` pF), and every load counts 1 (``default_fanout_load`` 1 in the cell and
SRAM libraries). The sign-off's electrical check holds both, so a group takes
at most 8 loads. At the top the global-routing stage puts an antenna diode
beside every lane input (``flow/grt.tcl``). A lane input therefore counts
twice, so a tie takes at most four ``seg_offset`` pins.

The span is set by the SRAM edges, where most constant pins sit. Along the
512x32 and 256x64 single-port memories the bits repeat every 11.24 um, and
along the 256x32 two-port memories every 17.7 um.

.. list-table::
   :header-rows: 1

   * - constant pins of one polarity
     - pins per bit
     - span of 8 pins
   * - 512x32 and 256x64, ``A_BM`` and ``A_BIST_BM`` (high)
     - 2
     - 3 x 11.24 + 1.38 = 35.1 um
   * - 256x32 two-port, ``A_BM`` and ``A_BIST_BM`` (high)
     - 2
     - 3 x 17.7 + 1.38 = 54.5 um
   * - 256x32 two-port, ``B_DIN``, ``B_BIST_DIN``, ``B_BM``, ``B_BIST_BM`` (low)
     - 4
     - 17.7 + 8.5 = 26.2 um
   * - 256x64 tracker, unused ``A_DIN`` bits (low)
     - 1
     - 7 x 11.24 = 78.7 um

A span of 80 um lets eight pins share a tie on every SRAM edge, the tracker's
write-data pins included, and keeps each shared wire local to its SRAM edge.
The capacitance leaves a wide margin. Eight pins of at most 8.5 fF (a lane's
``seg_offset`` input) and about 100 um of wire at 0.173 fF/um, which reaches
from the group to a tie placed beyond the 15 um halo, come to 85 fF. That is
less than a third of 0.3 pF, and within the 0.18 pF left by the ECO's 40%
capacitance margin. The largest tie load measured on the placed estimates is
42.4 fF in the lane (``net480``, eight byte-mask pins of the work memory,
28.3 fF of pins) and 59.5 fF at the top (``net185``, eight held flops).

Results
-------

Both levels were placed from copies of release 1.0's build with
``make build/lane/3_place.odb`` and ``make build/top/3_place.odb``. The new
settings changed every stage's hash, so both levels reran from synthesis;
their netlists equal release 1.0's byte for byte. The top took the lane's
release 1.0 abstract (``make -o build/lane/prach_lane_slow.lib -o
build/lane/prach_lane.lef``). The placement log reads::

   sg13g2_tielo: 264 ties, one per pin, become 34, largest fanout 8, widest group 39.07 um
   sg13g2_tiehi: 262 ties, one per pin, become 36, largest fanout 8, widest group 71.20 um

for the lane, and for the top::

   sg13g2_tielo: 43 ties, one per pin, become 10, largest fanout 8, widest group 78.68 um
   sg13g2_tiehi: 275 ties, one per pin, become 39, largest fanout 8, widest group 79.68 um

The lane's widest group is the ``A_DLY`` and ``B_DLY`` pair of a two-port
memory. At the top it is eight held flops. With the legalized tie included,
the largest net spans 91.2 um in the lane and 101.8 um at the top (the
tracker's ``A_DIN`` group). Every pin that was tied at release 1.0 is tied
again, to a tie of the same polarity (526 of 526 in the lane, 318 of 318 at
the top, compared pin by pin). Cell area falls by 3,309 um2 in the lane
(456 ties of 7.26 um2) and by 1,999 um2 at the top (269 ties, and 47 um2 from
repair), and the slack at placement does not move.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, release 1.0
     - lane
     - top, release 1.0
     - top
   * - tie cells at ``3_place``
     - 526
     - 70
     - 318
     - 49
   * - largest fanout of a tie
     - 1
     - 8
     - 1
     - 8
   * - widest group
     - 0
     - 71.20 um
     - 0
     - 79.68 um
   * - ``3_place`` wns, tns, hold (ns)
     - +0.148, 0.000, +0.285
     - +0.148, 0.000, +0.285
     - +0.460, 0.000, +0.146
     - +0.460, 0.000, +0.146
   * - ``3_place`` cell area (um2)
     - 259,383
     - 256,074
     - 235,311
     - 233,312
   * - ``3_place`` global-route wirelength (um)
     - 1,128,981
     - 1,120,060
     - 1,722,636
     - 1,723,507
   * - ``5_1_grt`` wns, tns, hold (ns)
     - +0.055, 0.000, +0.052
     - +0.062, 0.000, +0.051
     - -0.222, -0.391, +0.048
     - -0.209, -0.209, -0.194
   * - ``5_1_grt`` overflow
     - 0
     - 0
     - 0
     - 0
   * - ``5_1_grt`` cell area (um2)
     - 274,163
     - 270,930
     - 267,548
     - 265,786
   * - ``5_1_grt`` wirelength (um)
     - 1,174,903
     - 1,165,831
     - 1,806,681
     - 1,804,716
   * - ``6_final`` wns, tns, hold (ns)
     - +0.465, 0.000, +0.025
     - +0.540, 0.000, +0.039
     - +0.376, 0.000, +0.048
     - +0.292, 0.000, +0.055
   * - ``6_final`` cell area (um2)
     - 276,132
     - 272,927
     - 271,260
     - 269,413
   * - sign-off ``slack``, setup and hold (ns)
     - +0.581, +0.054
     - +0.563, +0.067
     - +0.554, +0.071
     - +0.534, +0.072

The lane ran on through ``make build/lane/5_1_grt.odb``. Global routing has
no overflow, and Metal2 use falls from 62.8% to 60.2%. Antenna repair put none
of its 3 diodes on a tie net, and every tie still drives at most 8 pins.
``scripts/check_floorplan.py lane`` passes (15 of 15, with the new tie check)
and ``signoff run signoff/prach_lane.toml --early build/lane/3_place.odb``
ends in ``SIGNOFF PARTIAL`` with lock, exceptions, constrained and sdc passed.

Both levels were then taken on to ``6_final`` (the top again on the lane's
release 1.0 abstract). The detailed router left no violations and no antenna
at either level. At the top the global-routing stage added its diode to every
``seg_offset`` input, so those ties drive exactly 8 loads, four pins and four
diodes. The top's global-routing hold of -0.194 ns is an input-port path
(``tim_drift[12]`` to ``u_window.drift_pin[12]_reg``), on which the rebuilt
clock tree left 0.36 ns of skew. No tie lies on it,
and the ECO repairs it as it repaired release 1.0's setup misses at the same
stage. ``check_floorplan.py`` passes at both levels on ``6_final``, and
``signoff run --only slack,electrical`` passes at both levels (63 and 28
items each).

Not run
-------

The full sign-off was not run at either level, so DRC, LVS, antennas by the
sign-off's deck, IR drop, the benches and flat timing are unchecked with the
shared ties. Neither GDS nor the lane's new abstract was built, and the top's
figures rest on release 1.0's lane abstract, whose pins the change does not
touch. Placement without ``repair_tie_fanout`` was not tried.
