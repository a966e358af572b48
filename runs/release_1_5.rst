Release 1.5
===========

Release 1.5 repairs two faults of the lane that release 1.4 (ede1e87) showed
with inputs that the documents allow: the Zadoff-Chu reference was not the
spectrum of the TS 38.211 preamble, and a beam's samples in consecutive cycles
could overflow the lane's history write buffer. Both repairs change the lane's
RTL, so both levels are laid out again. The testbenches take the new runs
``preamble`` and ``bunched`` at the top and ``bunched`` and ``lost`` in the
lane, and every case is generated again from the corrected model.

Changes and their causes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - change
     - cause
     - fix
   * - the Zadoff-Chu step (``prach_engine_zadoff_chu``)
     - The generator stepped by the root, which is the time-domain sequence
       *x*\ :sub:`u` placed on the subcarriers. A TS 38.211 preamble of roots
       1, 2, 25 and 129 at lags 124, 169, 245 and 20 gave no report; the
       matching root was −*u*\ :sup:`−1` mod 139, at another lag.
     - Step −*u*\ :sup:`−1` mod 139 and first difference (step − 1)/2 mod
       139 (Processing, section Zadoff-Chu product). The model's reference is
       tested against a DFT of *x*\ :sub:`u` computed on its own, and a
       floating-point correlation finds the full peak at the true lag for
       roots 1, 2, 25, 70, 129 and 138.
   * - the write buffer (``prach_ingest``)
     - Pass 0 reads a bank in two consecutive cycles whenever *s* + *n* and
       *s* + *n* + 64 lie in different banks, and a third sample in
       consecutive cycles then found the two-entry buffer full: it was lost
       and counted in ``OVERRUNS``.
     - Three entries and a direct write for a sample that finds the buffer
       empty and its bank free. ``scripts/write_buffer_bound.py --direct``
       (below) gives the bound of five samples and the six-cycle wait that
       the Interface now states, with beam 0 at its nominal pace.
   * - area of the two units, and the lane outline one row taller
     - The first repair (four entries that shift, and a table of the 138
       inverses) placed the lane at 54.1% (``t1``), over the 52% of the
       specification; four entries in a ring on the taller outline still came
       to 52.25% (``t2``).
     - The step is found by counting at the segment start, the cosine and
       sine table reflects phases above 69, and the buffer is the three-entry
       ring with the direct write; the lane is 665.28 um tall, the outline
       that its die-area goal allows. 51.40% in ``t3`` and the release run.
   * - a lane input's diode on that pin's own track (``flow/block_diodes.tcl``)
     - In ``t1`` the sign-off's antenna check found ``u_lane3/seg_offset[7]``
       at a ratio of 1,174 on Metal4: synthesis joins ``seg_pick`` and
       ``seg_offset[7]`` into one net, and the diode of the neighbouring
       ``seg_pick`` pin, within reach, was taken for both.
     - A pin counts only a diode on its own track.
   * - a leaf buffer beside a register with a slow clock edge, and a delay
       cell where hold repair gives up (``flow/eco.tcl``)
     - In ``t3`` the sign-off found ``u_spine.g_beam[3].u_lane_gate.enable_reg``
       (``pin_valid[3]``) on a fourth-level tree net at 165 ps of clock slew
       at typical, over 150 ps, and ``u_orderer.merge_threshold[19]_reg/SCD``
       at -0.010 ns of hold at fast, which ``repair_timing`` had left
       (``RSZ-0064``).
     - The top's ECO puts a ``sg13g2_buf_4`` beside every register over
       0.19 ns of clock slew at slow, and a delay cell at every endpoint
       left under 0 ns of hold whose setup has 1 ns to spare.
   * - the longest delay cell at the lane-output pin registers
     - In ``t3`` flat timing found the top's side of ``u_lane2/pk_data[0]`` to
       ``u_orderer.data_pin[67]_reg`` at +0.009 ns of hold at fast, and
       -0.013 ns with the kit's file, against a budget of 0.
     - ``sg13g2_dlygate4sd3_1`` in place of ``sg13g2_dlygate4sd2_1``.
   * - flat timing ignores antenna diodes at a lane port
     - In ``t3`` every lane's ``bist_data`` was listed as untimed, because the
       lane's flow put a diode on that port's net and the script took the
       diode's pin as a leaf of the port, which no path crosses.
     - The diode's pin is not a leaf.

XXRECORD
