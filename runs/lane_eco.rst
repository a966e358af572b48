Lane rebuild at PEAKS 2 and its ECO on the extraction
======================================================

The lane was rebuilt for ``PEAKS`` = 2 on the outline of 1,360.32 x
653.94 um (run record "PEAKS sizing as placed"), with every BIST collar kept
as a module through synthesis. Four runs decided the changes below. Each
figure is the sign-off's or, where marked, the flow's own on the extraction.

Read-data resets
----------------

The first full run ended with one miss, recovery at the work memory's
read-data flops::

   recovery/func/slow_1p08V_125C -0.020275 ns (at least 0), rst_n to u_work.rd_data[24]_reg/RESET_B

The reset of the read-data flops (``rst_n`` and not ``test_mode``) drove 32
flops per macro across the 700 um macro width through a ``nor2_2`` and one
``buf_1``, with transitions of 1.64 and 1.42 ns. The kit allows 2.5 ns, so
no repair touched the net. The lane's SDC now holds every pin to 1 ns
(``set_max_transition 1.0``), and repair buffers such nets. The top keeps the
kit's limit: its register-port outputs cross the north channel and a lane,
where no cell can stand, and read up to 2.7 ns at their pins on the
extraction, so the top's ECO gives the buffer of every output over the limit
the strongest size instead.

Transitions on the extraction
-----------------------------

With the 1 ns limit the next run failed 20 pins at up to 1.133 ns, all on
the work memory's read-data nets, which the routed estimate had read within
the limit::

   slew/func/slow_1p08V_125C 20 pins over; worst _17860_/A 1.133 ns (at most 1)

The lane now has the ECO stage of the top (``flow/extract.tcl``,
``flow/eco.tcl``): it extracts the routed lane, repairs slew and load on that
extraction, gives the registers that drive an SRAM their stronger twin,
repairs setup and hold, and reroutes the nets it touched. With a slew margin
of 30% two nets stayed at 1.05 ns, because repair judges a net by its own
estimate. A margin of 50% cleared them.

.. list-table::
   :header-rows: 1

   * - run
     - slew misses
     - setup (ns)
     - hold (ns)
   * - routed, before the ECO (flow, extraction)
     - 14
     - +0.075
     - +0.043
   * - ECO at 30% margin (flow)
     - 2 at 1.05 ns
     - +0.379
     - +0.050
   * - ECO at 50% margin (flow)
     - 0
     - +0.447
     - +0.050

Read-data flops
---------------

Timing-driven placement keeps the buffers that its own repair puts on long
nets. With the 1 ns limit it put one between a work-memory ``B_DOUT`` pin and
its read-data flop, which then stayed 650 um from the macro, and the
floorplan check failed (``u_work.u_macro/B_DOUT[14] drives place5134/A``).
``flow/place.tcl`` now removes such buffers before it moves every read-data
flop beside its pin, and the check passes on the placed and the final lane.

Wrappers mapped on their own
----------------------------

Keeping the SRAM wrappers as modules through synthesis, as well as the
collars, gave ``A_BIST_MEN`` of both history banks an OR of three gates
(two inverters and a ``nand2``), and the floorplan check failed on it. Only
the collars are kept now, and the OR maps to one ``or2_1``. The two history
banks therefore share one write-data register set, as before, and the ECO's
repair on the extraction keeps their ``A_DIN`` pins within the macro's
transition limit.
