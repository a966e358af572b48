Lane routing, antennas, fill and GDS
====================================

``prach_lane`` was taken from the clock tree (see "Lane clock tree and the
early SRAM branch") through global routing with repair, detailed routing on
Metal2 to Metal5, antenna repair, fill and GDS. The whole lane flow, from
synthesis to the three timing views, takes 14 min 20 s on 8 threads.

Global routing uses the reserve of the placement stage (0.65 on Metal2, 0.5
on Metal3, 0.15 above) and has no overflow::

   Metal2           47231         29228           61.88%             0 /  0 /  0
   Metal3           85768         48344           56.37%             0 /  0 /  0
   Metal4          114907         20139           17.53%             0 /  0 /  0
   Metal5          151280         19933           13.18%             0 /  0 /  0

Setup is repaired there with a margin of 0.1 ns and hold at both corners.
Antenna repair on the global routes placed 6 diodes, and one more round
after detailed routing placed 4, after which ``check_antennas`` finds
nothing. Detailed routing converged in five iterations (4,310, 1,317,
1,132, 31, 4, 0 violations) and again after the diodes. The rows are filled
with ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only, 27,848 cells. The GDS is
streamed by KLayout from the DEF with the kit's layer map, the standard-cell
GDS and the SRAM GDS files. Some leaf cells of the two-port SRAM are empty in
the kit's own GDS, so only cells that the design places are required to have
layout.

.. image:: lane_route.png

Read-data flops
---------------

The first routed run met setup with +0.156 ns after extraction, but broke
the capacitance limit of a macro output::

   u_work.u_macro/B_DOUT[24]               0.06    0.08   -0.02 (VIOLATED)

The work memory's read-data flops belong to the butterfly, and the placer
had pulled them up to 357 um from their ``B_DOUT`` pins. Placement repair
had also put ``wire`` buffers on ten of those nets, so the read data no
longer went straight into a flop as the requirements ask. The floorplan
check had no item for this. It now traces every used SRAM output and
failed on that layout::

   FAIL SRAM read data: 128 read-data pins traced; u_work.u_macro/B_DOUT[16] drives wire5683/A; ...

The placement stage now puts each read-data flop beside its ``DOUT`` pin,
1 um outside the macro's halo, right after global placement. The check
then passes on the placed and the final lane, and the routed lane has no
slew, capacitance or fanout violation left. The read flops now sit far
from the reset tree's buffers in the band, so the worst path is the reset's
recovery at those flops.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - wns (ns)
     - hold (ns)
     - cell area (um2)
     - electrical
   * - read flops placed freely
     - placed
     - +0.078
     - +0.226
     - 264,779
     -
   * - read flops placed freely
     - routed, extracted
     - +0.156
     - +0.040
     - 278,871
     - 1 capacitance
   * - read flops beside the pins
     - placed
     - +0.049
     - +0.215
     - 264,570
     -
   * - read flops beside the pins
     - after the tree
     - +0.107
     - +0.050
     - 278,033
     -
   * - read flops beside the pins
     - global route
     - +0.111
     - +0.051
     - 278,837
     -
   * - read flops beside the pins
     - routed, extracted
     - +0.014
     - +0.048
     - 278,859
     - none

Routed figures are at the slow corner for setup and the worse of both
corners for hold, in ``func``, with the extracted wire capacitance scaled by
1.12 at slow and 0.88 at fast as the sign-off does. The cells fill 51.5 % of
the core less the macros::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_engine.u_butterfly.work_data[26]_reg
                                     0.01   slack (MET)

Rows under the SRAMs and the scan ports
---------------------------------------

The sign-off run on that layout failed three checks (see "Lane sign-off").
The floorplan had left the standard-cell rows under the SRAMs, so the Metal1
rails ran through all four macros and fill cells stood against their edges::

   fail macro/RM_IHPSG13_1P_512x32_c2_bm_bist: 52453 faults at the macro's edge: a wire touches its inner Metal1 at (1147.45, 476.28), ...
   fail rule/M1.b: 54175 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (680.11, 38.09) in prach_lane, ...
   fail rule/NW.d: 74 of 'Min. NWell space to external N+Activ not inside ThickGateOx = 0.31' at (938.73, 503.89) in prach_lane, ...

The floorplan now cuts the rows under every macro and its halo before the
grid is built. The scan chains are stitched after the ports are buffered, so
``scan_in[0]`` met its first flop and every ``scan_out`` its last flop with
no buffer between::

   fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[0], scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The stitching now puts a ``sg13g2_buf_1`` beside the pin of every chain end
that meets a flop. With the halo rows gone the cells fill 56.7 % of the
remaining rows, still 51.5 % of the core less the macro footprints.

.. list-table::
   :header-rows: 1

   * - stage
     - wns (ns)
     - hold (ns)
     - cell area (um2)
   * - placed
     - +0.058
     - +0.286
     - 264,650
   * - after the tree
     - +0.009
     - +0.050
     - 277,990
   * - global route
     - +0.104
     - +0.047
     - 278,754
   * - routed, extracted
     - +0.019
     - +0.007
     - 278,786

Detailed routing again converged in six iterations, and one antenna round
placed 6 diodes. The worst hold path now starts at ``scan_in[1]``, whose new
buffer is the only cell between the pin and the first flop. The routed
report lists ``u_acc.u_collar.data_flop_reg/Q`` at a fanout of 9, of which
two are antenna diodes, which the fanout limit leaves out.

Views
-----

The abstract, the three Liberty views and the GDS are written from the
routed lane. Each Liberty view is written in an OpenROAD session of its own,
from the SDC without a driving cell on ``clk`` and with that corner's
extracted parasitics. The same session writes the registers' mean clock
arrival behind ``clk``, which the top's tree allows for: 1.603 ns at slow and
0.688 ns at fast in the second run. The abstract closes Metal1 to Metal5 except a notch at the
pins, and closes TopMetal1 only over the straps, so the strip from
1,198.6 um to the east edge stays open.

Not checked here: the MBIST and shift modes, which the sign-off run times.
