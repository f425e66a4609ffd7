Placement by unit and congestion
================================

The signed-off layout of run ``signoff32`` was drawn by unit and its global routes were mapped against the tracks,
to see where each unit was placed and whether the lanes form the stripes that the plan describes. The unit picture
(``doc/ebe_units.png``) comes from ``build/flow/13_final.def`` and the congestion map (``doc/ebe_congestion.png``)
from ``11_global_route.def`` with the route guides of the same database (``reports/11_global_route.guide``)::

    make -f flow/pictures.mk flow-unit-picture
    make -f flow/pictures.mk flow-congestion-picture

.. image:: ../doc/ebe_units.png
   :width: 600

Only the flops and the macros keep their hierarchical names in the flat netlist, so ``flow/unit_picture.py`` gives
every other cell the unit of most of the cells that it drives, or else of the cells that drive it, and a lane index
where most of those loads lie in one lane. About 82% of the cells get their unit that way and not by name. The 32
cells left over are 16 ``BUFx2`` and the 16 ``TIELOx1`` that feed them, at the bottom edge, which synthesis made
for the RTL's tied-off ``scan_out`` bits. The stitching step disconnects the driver of each ``scan_out`` port but
removes it only when it is a tie cell, so these buffers and their ties stay, driving nothing, in ``9_place.def``
and ``13_final.def``.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - by name
     - added by repair and hold fixing
   * - front end
     - 2,990
     - 909
     - 785
   * - window and spine
     - 8,418
     - 1,938
     - 1,084
   * - distance row
     - 2,779
     - 795
     - 227
   * - distance lanes
     - 7,688
     - 608
     - 651
   * - bias lanes
     - 15,143
     - 992
     - 1,032
   * - framer
     - 2,218
     - 603
     - 349
   * - BIST and test access port
     - 4,593
     - 1,652
     - 1,819
   * - clock trees and clock gates
     - 487
     - 487
     - 0
   * - other (unconnected tie cells and buffers)
     - 32
     - 0
     - 0
   * - total
     - 44,348
     -
     -

The units sit mostly where the plan puts them. The front end fills the top left corner above the line macros rather
than a strip along the left edge, with some of its cells pulled into the lane field. The window's capture registers
line the channels east of each macro column, and the spine is a band from x = 76 to 91 um. BIST wraps the line
macro field and the distance macros, and holds 1,819 of the cells that repair and hold fixing added. The framer
stands at the right edge.

The lanes do not form stripes. The distance lanes stand in a column next to the spine, most of it between x = 84
and 105 um, stacked in pixel order with lane 0 at the bottom but squeezed into 13 to 97 um of the 111 um core. The
bias lanes fill the 42 um band between the two rows of distance macros (mean x 120 to 140 um) in a rough order,
with lanes 20, 26 and 29 well below their neighbours and the last lanes reaching up between the macros of the top
row. The spread of a distance lane is about 2.4 stripe heights and that of a bias lane about 1.2. From the script::

    distance lanes: mean y rises from one lane to the next 26 of 31 times, rank correlation with the lane index
      +0.99, lane means from 13.2 to 96.6 um, median spread 8.2 um against a stripe of 3.46 um
    bias lanes: mean y rises from one lane to the next 19 of 31 times, rank correlation with the lane index
      +0.92, lane means from 32.6 to 94.3 um, median spread 4.1 um against a stripe of 3.46 um

.. list-table::
   :header-rows: 1

   * - lane
     - planned centre y (um)
     - distance lane mean y, spread (um)
     - bias lane mean y, spread (um)
   * - 0
     - 3.9
     - 13.2, 14.7
     - 37.9, 4.3
   * - 8
     - 31.6
     - 27.8, 8.2
     - 41.5, 3.7
   * - 16
     - 59.2
     - 59.2, 8.2
     - 56.7, 1.3
   * - 24
     - 86.9
     - 76.7, 4.3
     - 71.4, 4.6
   * - 31
     - 111.1
     - 96.6, 11.5
     - 83.2, 7.7

.. image:: ../doc/ebe_congestion.png
   :width: 600

``flow/congestion_picture.py`` counts, for every gcell and layer, the nets whose guides cover it and divides by the
tracks of the layer's preferred direction through it. Straps and macro obstructions are not taken off, and the via
stacks at the pins count as a track, so the figures are an estimate of the router's usage and read high on M2 and
M3. The estimate puts 823 gcells (1.3%) at or over their tracks, 795 of them on M2 and M3, in two vertical bands:
x = 83 to 90 um, the side of the distance lanes next to the spine, and x = 98 to 107 um, where the distance lanes
hand over to the bias lanes. Those bands are pin access in the densest logic. Counting only guides longer than one
gcell, no gcell exceeds its tracks on any layer, and the router reports no overflow there.

Over the line macros M6 carries the window buses, at a mean of 14% to 41% of the tracks and no more than 89%. Of
the nets routed over a line macro, 78% to 98% reach the window and 23% to 86% reach BIST. Near the line macros the
through-routes exceed the router's reserve mainly in the pin channel east of the middle column (x = 55 to 59 um),
on M3, M4 and M5. M6 over the distance macros is busier, with a mean of 37% to 66% and up to 111% over ``u_dist6``.
Most nets over a distance macro reach the distance row (its macro pins and their BIST multiplexers) and BIST, and
over the top row 15% to 28% reach the front end, some of whose cells stand beside that row. The white bands across
every macro, 10.8 um apart, are the gcell rows under the M6 straps, where no guide runs, so the M6 wires there
crowd into the rows between at up to 7 of 9 tracks. That is exactly the 20% reserve, and the router's three
remaining edges are at the pin edge of ``u_dist6`` and the west edge of ``u_dist2``::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    ( 142.2,   86.9) um  router 8/7 after reserve;  estimate M2 0.00, M4 0.00, M6 0.89
    ( 142.2,   93.8) um  router 8/7 after reserve;  estimate M2 0.00, M4 0.00, M6 0.89
    ( 109.2,  101.2) um  router 8/7 after reserve;  estimate M2 0.00, M4 0.25, M6 0.89

The plan should be corrected, and the placement left unguided. The stripes cannot hold beside the distance macros,
which stand at x = 109 to 155 um between y = 2.2 and 35.8 um and between 77.8 and 111.4 um. Twenty of the 32
planned stripes (lanes 0 to 9 and 22 to 31) would run into a macro row exactly where distance logic hands over to
bias logic. The unguided placement closed timing in run ``signoff32`` (+16.7 ps setup at SS, zero router
violations). The worst path of the flow's final timing at SS (+8.7 ps) runs from the front end's active
configuration (``u_front.active[80]``) into bias lane 2, so the lane order is not what limits. The script also
estimates what guides would buy. Each lane is moved so that its mean y lands on its planned stripe, keeping x and
its spread, and the 1,357 spine and shared cells move to the stripes of the lanes they feed. The half-perimeter
length of the signal nets between cell centres then grows from 321.5 to 403.1 mm (+81.6 mm). The routed wire length
of the same layout is 328.2 mm. Fence regions for the lane groups, made in odb before global placement, are
therefore not worth adding without also moving the distance macros, which the plan keeps for their M5 and M7
escape. The plan's floorplan should instead say that the distance lanes stand in a column beside the spine in pixel
order, lane 0 at the bottom, and that the bias lanes fill the band between the two rows of distance macros, east of
the distance lanes.

No placement was run with guides, and the wire length estimate is not legalized. The congestion figures are the
estimate above, not the router's own. The units of the unnamed cells are inferred from their connections.

The plan's floorplan section now says so. On the release layout (run ``release10``, chains stitched by clock leaf
and the scan_out port buffers removed by the stitching stage) the pictures in ``doc/`` were drawn again: no cell is
left without a unit, the distance lanes rise in pixel order (rank correlation +0.99) and the bias lanes follow
loosely (+0.92), and moving every lane onto its stripe would lengthen the nets from 330.1 to 405.9 mm by the same
estimate.
