Lane clock tree trial
=====================

The clock tree was planned for later, but its script was run on the
placed lane to test the early SRAM branch and the area estimate behind the
outline. The SRAM clock pins are taken off the clock net, the register tree
is built with clusters of 8, and each SRAM then hangs on the tree buffer
near it whose output leads the registers' mean arrival by 0.9 ns, through a
buffer of its own beside the macro. The branch buffer and its wire add delay,
so each branch is moved once by the amount it missed::

   register mean arrival 1.734 ns
   u_acc.u_macro/A_CLK arrival 0.932 lead 0.802
   u_bank0.u_macro/A_CLK arrival 0.795 lead 0.939
   u_bank1.u_macro/A_CLK arrival 0.782 lead 0.952
   u_work.u_macro/A_CLK arrival 0.950 lead 0.784

The leads come out between 0.78 and 0.95 ns, against the 0.9 ns planned,
because the tree offers taps only at its buffers' steps. Both ports of each
two-port memory and the BIST clocks sit on the same branch. Setup is then
repaired in the ``func`` mode against the tree's mean arrival, and hold with
the test ports free, so that the shift paths are repaired too, at the slow
corner only:

.. list-table::
   :header-rows: 1

   * - stage
     - wns (ns)
     - hold (ns)
     - cell area (um2)
     - utilization
   * - placed, ideal clocks
     - +0.118
     - +0.226
     - 265,218
     - 49.0 %
   * - tree, before repair
     - -0.015
     -
     -
     -
   * - tree and repair, slow corner
     - +0.138
     - +0.064
     - 277,391
     - 51.2 %

The tree and repair added 4.6 % of cell area, and the lane lands at 51.2 %,
close to the 52 % that the outline was sized for. An earlier trial that
weighted the distance to a tap at 0.5 ps/um instead of 0.2 ps/um kept every
lead between 0.73 and 0.77 ns.

Not checked: hold at the fast corner, the clock slew and skew limits, and
the MBIST and shift modes. The tree stage is not part of the continuous
integration flow.
