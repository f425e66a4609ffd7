Hold cells
==========

Hold repair added about 1,550 cells in run ``signoff32`` and 1,720 on the layout with the re-centred grid (641
and 848 at the clock tree stage, 913 and 872 on the global routes). Each hold cell of that second layout was
traced through the final DEF to the pins it feeds and back to the cell that drives its chain, and the clock
arrivals of every register were timed at FF on the final parasitics.

.. list-table::
   :header-rows: 1

   * - what the hold cells feed
     - clock tree stage
     - global routes
     - all
   * - scan input (SI) of a flop, straight from the QN of its chain neighbour
     - 671
     - 462
     - 1,133
   * - data input (D) of a flop
     - 36
     - 318
     - 354
   * - input port buffers and other cells
     - 141
     - 92
     - 233
   * - total
     - 848
     - 872
     - 1,720

Two causes account for most of them. The chains were stitched by place alone, so along the 16 chains a flop's
neighbour sat on another clock leaf 3,479 times. At FF the register clocks arrive from 169 to 200 ps, and the
BIST's flops, which sit behind its clock gates beside the line macros, average 189 ps against 180 ps for the
window's. A direct QN-to-SI path into a later leaf misses hold by the skew, and 247 of the SI cells sat on paths
from window flops into BIST flops alone. Secondly, every hold repair also padded ends that already met its
margin. On the global routes one end missed the 5 ps margin, and the repair added 866 cells and resized 411 to
lift the worst hold slack from 5.0 to 9.5 ps.

Both causes lie in the clock tree stage and the repair settings, and both were fixed. The clock tree stage now
stitches each chain again by clock leaf before its repairs (``flow/scan_order.tcl``), which leaves 730 leaf
changes, and every hold repair mends only the ends under its margin (``-hold_missed_only``).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold cells at the clock tree stage, function and scan shift
     - 848
     - 299
   * - hold cells on the global routes
     - 872
     - 14
   * - hold cells feeding a scan input
     - 1,133
     - 123
   * - worst setup slack at SS, extracted (ps)
     - +13.6
     - +15.6
   * - worst hold slack at FF, extracted, function and scan shift (ps)
     - +9.7 and +9.7
     - +5.7 and +4.7

The rest is stated here and left. About 130 hold cells stand behind the input ports' buffers, because the
stream inputs may change at the mean clock arrival (minimum input delay 0) while the port registers are clocked
up to 13 ps later. The constraint is the conservative reading of the port budget, since the specification gives
no minimum delay for the rasterizer. The remaining SI cells sit where a chain changes leaf, mostly into the BIST's
flops, and the D cells on short paths between the BIST's gated registers and the window. Hold slack is now held
closer to the margin, and the post-route ECO stage repairs any end that falls under 2 ps.
