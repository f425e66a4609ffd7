Compact derivative
==================

The compact design is release 1.4's 1.35 GHz design (release 1.2's RTL with ECO 1 and ECO 2) laid out anew on a
die of 174.528 x 109.080 um, 19,037.5 um2, 89.9% of release 1.4's 21,167 um2 (``doc/plan.rst``, Compact
derivative). It keeps the function, the clock, the ports, the pin sides and the pin order. The flow is the shared
one with the settings of ``flow/grade_compact.mk`` and ``flow/grade_compact.tcl``, in ``build/compact``. This
record compares the outline's derivation with what was placed, lists what failed on the way, and compares the
signed-off layout with release 1.4's. Runs are those of ``runs/runs.csv``.

.. image:: compact_units.png
   :width: 760

The picture (``make compact-picture COMPACT_PICTURE_RUN=compact_s1``, drawn by ``flow/compare_picture.py`` at 4
pixels a micron) shows the routed cells by unit on release 1.4's outline (its ECO 2 layout, as rebuilt bit for
bit in ``release14``) and on the compact one (run ``compact_s1``). The units keep their places: the front end and
the test logic in the strip left of the line macros and along the edges, the window spine and the distance lanes
east of the line macros in pixel order, the bias lanes between the two rows of distance macros and east of them,
and the framer at the right edge.

The first trial closed
----------------------

The plan's outline was laid out once, in runs ``compact_p1`` (placement), ``compact_g1`` (clock tree and global
route) and ``compact_r1`` (detailed route, the post-route ECO and the final stage), and it met every target at
its first attempt, so no second outline was tried. The figures against release 1.2's own flow (release 1.1's
logs, the layout that ECO 1 and the spares started from):

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - release 1.2
     - compact
   * - placement
     - worst setup at SS, ideal clocks
     - +22.0 ps
     - +18.8 ps
   * - placement
     - global placement's final overflow
     -
     - 0.098
   * - clock tree
     - ``clk`` insertion at SS, macros to the latest register
     - 187.8 to 321.0 ps
     - 183.0 to 320.3 ps
   * - clock tree
     - the macros' lead at FF
     - 48.1 ps
     - 49.1 ps
   * - global route
     - worst setup and hold
     - +14.2 and +5.2 ps
     - +8.8 and +5.9 ps
   * - global route
     - gcell edges over the router's adjusted capacity, none over their tracks
     - 6
     - 2
   * - final stage
     - worst setup at SS, hold at FF
     - +13.0 and +10.2 ps
     - +13.2 and +10.1 ps
   * - final stage
     - router violations, unrouted nets
     - 0, 0
     - 0, 0

Global placement ended at an overflow of 0.098 against its target density of 0.65, and the congestion map of
``compact_g1``
(``make GRADE=compact flow-congestion-picture``, an estimate from the route guides) read M3 over its tracks in
0.76% of the gcells (0.60% in release 1.1), M2 in 0.12% (0.11%), and no M4 to M7 gcell over its tracks, with
the crowded gcells again in the lanes between x = 70 and 110 um. The worst paths were the classes
that limit release 1.2 as well: at placement the window spine into the distance lanes' width registers
(``u_window.slot_window[227]`` into ``g_group[0].g_lane[2].u_distance_lane.width[2]``, +18.8 ps), and at global
route a bias lane's ``coverage_q`` into its ``gray`` register (+8.8 ps), then the active configuration into a bias
lane (+12.3 ps) and the spine into the width registers again (+13.2 ps). These are classes that ``runs/fast_grade.rst``
lists for release 1.2's layout too; the wire on them was not compared path by path. Timing was nearly met and
nothing overflowed, so detailed routing started from it.

Outline against what was placed
-------------------------------

``scripts/region_use.py`` on the routed compact layout, with the compact plan's regions and the route guides of
``compact_g1``:

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - placed
   * - cells, taps and spares
     - 48,668 cells, 6,503.1 um2 (release 1.2's, with 54 groups)
     - 48,427 cells, 6,504.9 um2
   * - of which clock tree, hold cells and repair buffers
     - 123.6, 24.3 and 320.0 um2
     - 140.8, 19.2 and 312.3 um2
   * - density over the 11,250 um2 free of macros
     - 58%
     - 57.8%
   * - core taken by cells, taps and macros
     - about 73%
     - 73.4%

.. list-table::
   :header-rows: 1

   * - region
     - free (um2)
     - planned density
     - placed density
     - M3 use, mean and 95th percentile
   * - front strip
     - 928
     - 28%
     - 46.4%
     - 0.29 / 0.69
   * - line macro field
     - 1,762
     - 64%
     - 56.7%
     - 0.13 / 0.69
   * - spine and distance lanes
     - 3,730
     - 61%
     - 61.9%
     - 0.56 / 1.00
   * - bias lane band between the distance macro rows
     - 1,632
     - 68% (release 1.2's cells)
     - 58.9%
     - 0.43 / 0.87
   * - distance macro rows
     - 934
     - 46% (release 1.2's cells)
     - 49.9%
     - 0.11 / 0.59
   * - framer strip
     - 2,264
     - 54%
     - 59.2%
     - 0.46 / 0.88

The placer evened the densities out: the cells that the band between the distance macro rows could not hold
(the first row of the fault review) went into the framer strip and the front strip, and the band stood at 58.9%
with its M3 as used as release 1.2's (0.44 / 0.88 there). The spine and distance lanes kept release 1.2's
density and M3 use, as planned. The bands above and below the line macro stack hold BIST and window logic at the
field's 56.7%.

Spares
------

The spare stage (``flow/spares.py`` on the grid stage's DEF) moved 20 of the 54 grid points beside a macro, none
out of the core, and fixed every spare within 0.93 um of its group's point, against the 6 um that the routed
layouts of release 1.4 allowed (up to 5.4 and 5.9 um used there), since no cell stood in the rows yet. The 108 spare flops were
on the register tree's root net when the tree was built, and the insertion check counts them among the 7,050
register clock pins.

Feed points
-----------

The grid stage wrote 60 feed points on each net, as the fault review found: 16 under each inner pad, and 12
under the VSS pad of the west column (``bump_1_0``) and the VDD pad of the east column (``bump_1_3``), each of
which lies over only three straps of its net inside the core.

Drop at another bump phase
--------------------------

The sign-off takes the chip's bumps at one phase, with four columns over the die. A chip that tiles the blocks
closer than 200 um side by side puts three columns over some of them. ``make compact-phase-ir`` writes the feed
points under the bumps of another phase (``scripts/phase_feeds.py``, with the grid stage's rule, every bump whose
centre lies on the die) into a copy of the configuration and runs the sign-off's power and drop checks on the
same layout. At the signed-off phase the script gives the grid stage's 120 points exactly, and it fails against
them at another phase (``make compact-phase-feeds-check``). Two partial runs took the phase with three columns
centred on the die (x = 37.264, 87.264 and 137.264 um, rows as signed off), 48 feed points a net, in both
parities:

.. list-table::
   :header-rows: 1

   * - run
     - bump at (37.264, 29.540) um
     - VDD at the peak
     - VSS at the peak
   * - signed off (``compact_s1``), four columns
     - 
     - 1.69%
     - 1.48%
   * - ``compact_phase3a``
     - VDD
     - 2.22% (14.0 mV at a clock leaf buffer at (9.8, 93.7) um)
     - 1.81%
   * - ``compact_phase3b``
     - VSS
     - 1.94%
     - 2.13% (13.4 mV at (9.8, 93.4) um)

Both stay under the 2.4% limit at the peak (2.77% at 1.25 times at worst), but over the 1.92% goal, and they
leave the chip 1.4 mV (0.23%) of the 3% at 1.25 times on the worse rail. The plan's estimate of about 1.93% and
2.03% for three columns was low. The worst nodes are the corners farthest from the three columns, 27.5 um beyond
the outer ones.

What failed on the way
----------------------

* The spare stage stopped twice before the first placement. The router's database takes FIRM, not FIXED, as a
  placement status, and a don't-touch cell takes no new connection (ODB-0369). The spares are now marked
  don't-touch after their pins are connected.
* The pin script first refused a scan pin that landed in a distance macro's shadow on the bottom edge. Release
  1.2 itself has six scan pins there (``scan_in[10]``, ``[12]`` and ``[13]``, ``scan_out[9]``, ``[11]`` and
  ``[12]``), which route over the macros on M5, so the script now fails only on a pin that was clear of the
  macros in the reference layout and is not on the new outline.
* On the routed compact layout the floorplan check found chain 7 broken after 176 flops, while the scan shift
  simulation of the same netlist passed all 16 chains. Timing repair had driven the chain net from ``rst$_DFF_P_``
  to the next flop's scan input through ``rebuffer2681``, a ``CKINVDCx20``, which the check's tracer did not take
  for an inverter. The tracer now follows the kit's clock inverters too; every chain then traced, and the check
  still failed on each of its spoiled copies.

Sign-off
--------

Run ``compact_s1`` (``make signoff DESIGN=compact RECORD=1``) was the first whole sign-off of the compact
configuration, ``signoff/ebe_compact.toml``, and wrote its record to ``runs/signoff.csv``::

    PASS  frozen       2 of 2 items passed, 254 s
    PASS  ir           2 of 2 items passed, 873 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ebe_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check held the ports and the pin order (edge and order) to release 1.4's ECO 2 layout, and the goals
held the die to 19,050 um2 and each rail's drop to 1.92%. A partial run before it (``compact_layout1``, the
layout, power, drop and timing checks) had passed every check that it ran, and failed the goals only on the
bench figures, which it did not measure. The project's checks that followed in the same make all passed, each
also failing on its bad inputs: release 1.1 to release 1.4's seven layouts rebuilt with their released DEFs
(``released-check``), the four-state reset on the RTL, the synthesized and the final netlist, scan shift through
all 16 chains with the 108 spare flops off them, the floorplan check with every spare on its listed site, the
insertion delay (registers 280.3 to 314.4 ps, macros 179.3 to 188.1 ps), the SLVT share and outline,
equivalence of the synthesized and the final netlist with the RTL, the feed points, and the spares' reach. The
arrival at the port registers is held by the hand-off check, which found the resolved constraints' reference
register at the mean arrival of 273.9 ps on the flow's extraction and caught both of its spoiled arrival files
(``runs/release.rst``).

Before and after
----------------

Release 1.4's 1.35 GHz design (run ``release14``, release 1.2 with spares and ECO 2) against the compact design
(run ``compact_s1``; the release run ``release15`` rebuilt the same DEF and matched every recorded figure).
Sign-off's figures unless a check is named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - compact
   * - die
     - 184.032 x 115.020 um, 21,167.4 um2
     - 174.528 x 109.080 um, 19,037.5 um2 (89.9%)
   * - core taken by cells and macros
     - 65.8%
     - 73.4%
   * - setup at SS, TT and FF in function
     - +22.5, +134.4 and +191.8 ps
     - +21.1, +147.4 and +197.7 ps
   * - hold at FF in function and scan shift
     - +8.6 and +8.6 ps
     - +9.4 and +7.2 ps
   * - ``clk`` insertion at SS, registers and macros (``make checks``)
     - 276.7 to 315.7 ps, 184.7 to 192.7 ps
     - 280.3 to 314.4 ps, 179.3 to 188.1 ps
   * - mean ``clk`` arrival at the port registers at SS
     - 278.0 ps
     - 272.0 ps
   * - SLVT share (``make checks``)
     - 12.6% of 43,123 cells
     - 14.7% of 43,152 cells
   * - power on the peak workload, leakage
     - 65.27 mW, 0.639 mW
     - 66.35 mW, 0.730 mW
   * - clock power
     - 6.32 mW
     - 7.00 mW
   * - static drop at the peak, VDD and VSS
     - 1.45% and 1.52%
     - 1.69% and 1.48%
   * - wire length, vias
     - 341.1 mm, 480,002
     - 341.2 mm, 477,088
   * - placed cells, cell area
     - 43,123, 6,341.4 um2
     - 43,152, 6,351.0 um2
   * - gcell edges over the router's adjusted capacity (none over their tracks)
     - 6
     - 2
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - cells beyond 20.8 um from a spare of some kind
     - 256 of 42,421
     - 253 of 42,450
   * - farthest cell from the nearest flop, XOR2, AOI21, OAI21, x4 buffer
     - 21.8, 23.0, 22.3, 22.9, 22.2 um
     - 22.4, 22.8, 22.9, 22.9, 22.9 um
   * - farthest cell from the nearest NAND2, NOR2, inverter, tie cell
     - 22.8, 22.2, 22.5, 22.2 um
     - 22.5, 21.9, 21.9, 23.0 um

The compact design draws 1.1 mW more. Of that, 0.69 mW is clock power: the 108 spare flops are sinks of the
tree now, and the tree has 61 more cells (530 against 469). The plan's estimate of 0.3 mW for the spare flops
covered their pins and leaves only. Leakage rose by 0.09 mW with the SLVT share, since the denser layout took
more SLVT in timing repair. VDD's worst node moved to the north-west corner (a clock leaf buffer at (9.8, 93.7)
um), the farthest point from VDD bumps, and VSS's to distance macro 0; both are inside the plan's estimate of 1.6
to 1.75% and under the 1.92% goal.
