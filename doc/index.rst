Satara-PRACH
============

Satara-PRACH is the NTN uplink PRACH preamble detector and window tracker of a
LEO baseband chip, built in IHP SG13G2 at 115 MHz from a correlation lane that
is hardened once and placed four times, and a top level that orders, tracks
and reports the lanes' detections.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - document
     - content
   * - `Specification <specification.rst>`_
     - organization, lane and top units, clocks, resets and modes, test and
       memory BIST, floorplan, power grid, routing layers and budgets
   * - `Interface <interface.rst>`_
     - ports, register map, reports, occasions, memory BIST and resets as
       seen from outside, and the lane's ports
   * - `Processing <processing.rst>`_
     - the lane's arithmetic and the top's decisions, bit for bit
   * - `Verification <verification.rst>`_
     - testbench runs, case files and the checks inside the design
   * - `Integration notes <integration.rst>`_
     - hand-off views, pins, port budgets, clocks, resets, memory BIST, scan
       and power for the chip
   * - `Pin order <pin_order.rst>`_
     - every signal pin of both levels in order along its edge, from the
       final layouts
   * - `Design review <design_review.rst>`_
     - findings of the plan's review, their fixes and the runs that cover
       them
