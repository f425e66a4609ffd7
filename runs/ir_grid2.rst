IR drop: where the drop is made, and the grid of release 1.1
============================================================

Release 1.0 dropped 2.17% on VDD and 2.33% on VSS at the peak workload, 2.72% and 2.91% at 1.25 times the peak
power, which left the chip 1.78 mV and 0.59 mV of the 3% budget for its own path to the bumps. This record finds
where that drop is made, gives the grid changes that follow from it, and the runs that measured them.

Starting point
--------------

The release layout was rebuilt from commit ``1790a16`` in a checkout of its own; its DEF is the release's (sha256
``fb325226e673...``). Sign-off's grid, power and IR checks alone on it (run ``ir_rel10``) repeat the release
figures. Over sign-off's per-terminal voltages:

.. list-table::
   :header-rows: 1

   * - rail
     - median node
     - 90th percentile
     - worst node
   * - VDD
     - 5.53 mV
     - 7.36 mV
     - 13.69 mV at ``clkbuf_0__08290_`` (120.204, 81.270)
   * - VSS
     - 6.35 mV
     - 8.25 mV
     - 14.65 mV at ``clkbuf_0__08287_`` (120.204, 30.780)

.. image:: ir_grid2_ir_rel10.png
   :width: 600

The picture (``make ir-maps IR_RUN=build/signoff/ir_rel10 IR_RUN_NAME=ir_rel10 IR_MAPS_PNG=runs/ir_grid2_ir_rel10.png``
in the rebuilt checkout, run ``ir_rel10``) shows both rails at 1.25 times
the peak power on one scale from 0 to the 3% limit, with the macros, the bump pads and each rail's worst node.
The worst spots of both rails sit in the 4 um channels between the distance macros, at the register tree's root
buffers (``BUFx24``) and at the macro clock's leaf buffers (``BUFx12f``).

Method
------

``make ir-layers`` (``scripts/ir_layers.py``) solves the run's layout again with the router's grid analysis, the
run's instance powers (macros at their specified power), the configured feed points and the platform's layer
resistances (M7's sheet resistance for M8 and M9, which the platform leaves out). It solves once as it is and then
with the layers taken as ideal conductors one more at a time from M9 down. The fall of a node's drop when a layer
becomes ideal is the drop made in that layer; the parts add up to the node's drop. This is a diagnosis: its solve
reads the median nodes within 0.3 mV of sign-off and the worst cell nodes 0.1 to 2.2 mV above it (its sources
are points, sign-off's are pin boxes), and the figures that count are sign-off's. The script also lists, by layer,
the wire pieces and via stacks with the most current near each worst node.

Where the drop is made (release 1.0)
------------------------------------

.. include:: ir_layers_ir_rel10.inc

The suspicion that the path into the cells around the distance macros makes the worst drop holds in part:

* At the clock buffers in those channels the rails, the via stacks from M2 to M5 and M5 made 4.3 to 7.2 mV,
  against 0.6 mV at the median node. The rows in a channel between two distance macros are about 3 um long and end at the 0.5 um
  halos, so their rails reach the grid only through the M5 pairs that cross them inside the channel. The 2.7 um
  pitch left one pair in most channels: at x = 119.46 um between ``u_dist2`` and ``u_dist3``, and at 132.96 um
  between ``u_dist1`` and ``u_dist4``, where the other pair (130.26 um) lies over the halo and meets no rail. The
  root buffer at (120.2, 81.3) drew 101 uA through the single stack at (119.46, 81.27), 62 uA along the M2 rail
  and 37 uA along M1; the two macro-clock leaf buffers at (131.2, 34.0) drew 77 uA along 1.9 um of 18 nm rails
  (70 and 46 ohm a micron on M1 and M2) to the stack at 133.15 um, 4.7 mV in the rails alone.
* It does not hold for the mesh: the M8 and M9 mesh makes the largest single part everywhere, 5.1 to 7.5 mV at
  the worst nodes and two thirds of the median node's drop (3.75 mV on VDD, 4.25 mV on VSS). Each worst node lies
  about 50 um from the nearest bumps of its own net, and the eight distance macros (2.2 mW each) draw their current
  through the same part of the mesh, which is why it makes 1.5 to 3.5 mV more there than at the median node.
* The macros cut only the rails and the rows: M5 to M9 pass over them, and the M5 straps join their M4 supply
  pins. At the distance macros' own pins M5 made 2.0 mV (three pairs cross each macro) and the mesh 6.7 to 7.5 mV.

Fixes, all in one run
---------------------

* ``flow/grid.tcl``: an M5 pair at each end of a channel's rows where no regular pair lies within 1 um of that
  end: 6 pairs in 5 channels (VDD at x = 37.440, 55.518, 118.104, 120.870, 130.772 and 145.926 um), kept 0.2 um
  from the regular pairs. They run the core's height and take 48 of the 3,834 M5 tracks (1.25%).
* ``flow/bumps.py``: M8 and M9 straps 1.92 um wide at 1.08 um spacing (1.6 and 1.2 before), the widest that the
  pair pitch of 6.25 um allows with the 1 um spacing that the technology asks between straps over 1 um wide, and
  under M8's 2 um maximum width. M8 and M9 carry power only, so no signal track is given up.
* Not taken: wider M6 straps (0.416 um, the next width that the technology allows) would have given 0.3 to 0.5 mV
  for 2.4% of the M6 tracks, which carry 71 mm of signal wire; a macro grid of denser M5 over the distance macros
  replaced the core grid's straps there and raised the VSS drop. Both were tried on the release layout with the
  grid rebuilt in a scratch session, not by the flow, and are estimates.

Runs
----

* ``ir_g1``: the flow with both fixes; sign-off's grid, power and IR checks alone: VDD 1.53% (9.66 mV), VSS
  1.54% (9.71 mV). The grid generator had left out the VDD strap of the pair at 130.672 um, 0.1 um from a regular
  pair, without a message. The pair now keeps 0.2 um, and the grid stage fails where a strap of an added pair is
  missing; it failed on the 0.1 um spacing.
* ``s36``: whole sign-off of ``ir_g1``'s layout with the release bars: ``SIGNOFF PASS``.
* ``s37``: whole sign-off after the spacing fix: failed hold at FF, -0.9 ps in function and -5.5 ps in scan shift,
  on the ``scan_in`` and ``in_data`` paths into the first flops. The ECO had timed SS and FF in one session and
  read FF hold up to 9 ps better than with FF alone, and in scan shift sign-off's reference register for the
  ports read the ``scan_in`` paths 8.3 ps worse than the flow's FF timing. The ECO now repairs hold in each mode
  with FF alone to a 10 ps margin.
* ``s38``: whole sign-off with that ECO: ``SIGNOFF PASS``, but setup at SS fell to +14.8 ps, on ``rst_n`` into
  the reset synchronizer, and the mean clock arrival at the port registers rose from 280.0 to 311.0 ps. The clock
  tree stage had put a third delay buffer ahead of the register tree: two gave the macros a lead of 49.0 ps at FF,
  under the 50 ps bar, and the third took it to 66.4 ps. Sign-off read 45.4 ps of hold slack at the macro inputs
  at FF with that lead, so the bar is now 45 ps, and each delay buffer is the kit's buffer that gives the least
  lead over the bar (two buffers, 48.1 ps).
* ``s39``: whole sign-off of that layout with the release bars: ``SIGNOFF PASS`` (figures below).
* ``s40``: the same layout with ``make signoff RECORD=1``, which wrote its figures to ``runs/signoff.csv``.
* ``release11``: ``make signoff RELEASE=1`` from a fresh clone of commit ``9d4fffb``, the release run of release
  1.1: the same DEF (sha256 ``c36dc263c181...``) and the same figures as ``s39`` but the simulator's run time
  (``runs/release.rst``).

Before and after
----------------

Release 1.0 against release 1.1 (run ``release11``; ``s39`` gave the same figures). Sign-off's figures unless a
check is named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``release10``)
     - release 1.1 (``release11``)
   * - static drop at the peak, VDD and VSS
     - 2.17% (13.69 mV) and 2.33% (14.65 mV)
     - 1.45% (9.15 mV) and 1.52% (9.57 mV)
   * - at 1.25 times the peak, VDD and VSS
     - 2.72% and 2.91%
     - 1.81% and 1.90%
   * - left of the 3% for the chip at 1.25 times, VDD and VSS
     - 1.78 mV (0.28%) and 0.59 mV (0.09%)
     - 7.47 mV (1.19%) and 6.93 mV (1.10%)
   * - median and 90th-percentile node, VDD
     - 5.53 and 7.36 mV
     - 4.54 and 6.13 mV
   * - median and 90th-percentile node, VSS
     - 6.35 and 8.25 mV
     - 4.91 and 6.74 mV
   * - setup slack in function at SS, TT, FF
     - +21.2, +139.9, +191.6 ps
     - +22.5, +138.3, +191.3 ps
   * - hold slack at FF, function and scan shift
     - +4.7 and +3.2 ps
     - +8.6 and +8.6 ps
   * - hold slack at SS and TT, function
     - +28.2 and +15.8 ps
     - +25.5 and +15.3 ps
   * - mean clk arrival at the port registers at SS
     - 280.0 ps
     - 277.8 ps
   * - clk insertion delay at SS (``make checks``), registers and macros
     - 278.2 to 319.3 ps, 182.2 to 187.4 ps
     - 276.4 to 315.6 ps, 184.7 to 192.6 ps
   * - placed cells, cell area
     - 42,468, 6,236.4 um2
     - 42,355, 6,239.3 um2
   * - utilization
     - 65.2%
     - 65.3%
   * - wire length, vias
     - 338.0 mm, 469,179
     - 338.9 mm, 476,081
   * - SLVT share (``make checks``)
     - 21.0%
     - 12.9%
   * - gcell edges over the global router's adjusted capacity (none over their tracks)
     - 6
     - 6
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - power on the peak workload
     - 66.5 mW
     - 65.2 mW
   * - tracks given to the grid
     - 
     - 48 of 3,834 M5 tracks (1.25%); M8 and M9 carry no signals

``doc/ebe_ir_rails.png`` shows both rails of run ``release11`` in the same way.

Drop by layer after the change, from ``make ir-layers IR_RUN=build/signoff/release IR_RUN_NAME=release11
IR_NODES=6``:

.. include:: ir_layers_release11.inc

At the root buffers the rails, the via stacks and M5 fell from 6.0 mV (VDD) and 6.2 mV (VSS) to 2.8 and 2.6 mV,
and the macro-clock leaf buffers east of ``u_dist1`` (7.2 mV there) are no longer among the worst nodes. The most
of it left at a cell is 4.3 mV, at a clock leaf buffer at (107.9, 87.2) west of ``u_dist2``, outside the channels.
The mesh's part at the median node fell from 3.75 to 2.94 mV (VDD) and from 4.25 to 3.32 mV (VSS), about the
ratio of the strap widths. The worst nodes of this solve are now the distance macros' own pins, where M5 (2.0 mV)
and the mesh (4.2 to 5.9 mV) make most of the drop; sign-off's worst nodes remain the root buffers, at 9.15 and
9.57 mV, since this solve reads the macro pins 1.5 to 1.8 mV above sign-off.

Global routing overflow
-----------------------

``runs/runs.csv`` gave 6 "overflow" for ``signoff33`` to ``release10`` while ``runs/placement_by_unit.rst`` said
the router reports no overflow. Both come from the same line of the router, which the rebuild of the release
layout (``ir_rel10``) printed again::

    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.

The router keeps part of each layer in reserve (half of M2, 30% of M3, 20% above), and the six edges exceed that
adjusted capacity by one track each; none exceeds its tracks, so there is no overflow, and detailed routing ends
with no violation. The column was named wrongly: it is now ``grt_edges_over_adjusted``, with the same values, and
``doc/design_review.rst`` says the same of ``signoff32``.
