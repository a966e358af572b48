Flat timing across both levels
==============================

``scripts/flat_timing.py`` read the routed top's and the routed lane's final
netlists and extracted parasitics from their sign-off runs (commit 4cdf841),
linked the four lane instances into the top, and timed every mode at the
slow and the fast corner in one ``sta`` session each::

   mode   corner        setup wns/tns         hold wns/tns     recovery wns/tns      removal wns/tns
   func   slow      -0.544    -12.993     0.194      0.000     0.853      0.000     0.554      0.000
   func   fast       1.386      0.000     0.046      0.000     3.045      0.000     0.163      0.000
   mbist  slow      -0.544    -12.993     0.194      0.000     0.853      0.000     0.554      0.000
   mbist  fast       1.386      0.000     0.046      0.000     3.045      0.000     0.163      0.000
   shift  slow       1.931      0.000     0.194      0.000    15.066      0.000     0.554      0.000
   shift  fast       6.248      0.000     0.046      0.000    19.874      0.000     0.163      0.000

Hold, recovery and removal are met across the boundary in every mode. Setup
misses in ``func`` and ``mbist`` at the slow corner on the same path that the
top's own sign-off run reports at -0.102 ns, from ``rpt_ready`` to
``rpt_data[11]_reg/D``, with 57 endpoints failing. The flat figure is worse,
most likely because the SDC's mean clock arrival is taken over both levels' registers
here, so the east port's 5.65 ns budget counts from a later reference than in
the top's own run. The path is the skid buffer's enable, which the interface
keeps to one gate; the next step is to place the skid buffer and the
``rpt_*`` flops at the east pins and size the enable's fanout, not to change
the budget.
