Make signoff from a clean checkout
==================================

``make signoff`` was run once as a single command in a fresh clone of
commit 1451e58, with an empty ``build/`` and an empty ``HOME``. It rebuilt
both levels from the committed RTL and scripts to GDS, ran ``signoff`` on
each level and then the project's own checks. It took 1 h 58 min on this
machine, with the flow at 8 threads and each sign-off run at 4. The tests of
commit 85764d2 (the lane bench) reached the clone during the run, after the
lane's sign-off run had read its configuration, so that run did not use them.

The rebuilt lane gave the same figures as its earlier run, to the last digit
(setup +0.20662 ns, hold +0.055405 ns, 12.024 mW, 278,786 um2 of cells), so
the flow repeats exactly at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff`` on ``prach_lane``
     - SIGNOFF OPEN, 28 passed, open on mutants only (25 of 30)
   * - ``signoff`` on ``prach_top``
     - SIGNOFF FAIL, 28 passed; failed record (a pending row that no longer
       matched); open electrical (the slew and load misses) and levels
   * - ``scripts/flat_timing.py``
     - FAIL, setup -0.119 ns at ``det_lag[4]_reg/D`` at slow in ``func`` and
       ``mbist``, hold +0.046 ns
   * - ``scripts/scan_shift.py``
     - PASS, lane chains 471 flops, top chains up to 1,053
   * - ``scripts/x_after_reset.sh``
     - PASS
   * - ``scripts/check_layout.py``
     - PASS, lane utilization 51.5%, aspect ratio 1.398, channels 39.84 um
   * - ``scripts/netlist_mbist.sh``
     - PASS, 8,007 cycles, each macro's fault on its own fail bit

The flat run above still took the top's port reference from the registers of
both levels. The top layout of this run is the one before the extraction ECO
of "Top ECO on the extraction", which replaced it.
