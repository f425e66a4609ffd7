Layout flow
===========

The block is laid out flat, from one synthesized netlist, by a chain of make stages. Each stage is a Tcl script
of OpenROAD commands that reads the database of the stage before it and writes its own database and a DEF of
it under ``build/flow/`` (``build/flow16/`` for ``LANES=16``). The Python scripts beside them work out the
outline, the macro places, the pin regions and the bump map from the netlist, so that the floorplan follows the
design when its size changes. Which tool runs each step is listed in ``tools/README.rst``.

Running the flow
----------------

You run the stages through ``flow/Makefile``, from the root of the checkout. Its settings (file list, lane
count, build folder, threads, constraints) stand in ``flow/config.mk`` and can be given on the command line::

    make -f flow/Makefile flow-place               # synthesis to detailed placement, with a picture
    make -f flow/Makefile flow-place LANES=16 FLOW_BUILD=build/flow16
    make -f flow/Makefile flow-check               # floorplan and scan targets on the placed DEF
    make -f flow/Makefile flow-check-test          # the same check must fail on spoiled copies
    make -f flow/Makefile flow-early               # constraints and taps, by the sign-off command
    make -f flow/Makefile flow-final               # clock trees, routing, final database and parasitics
    make -f flow/Makefile flow-gds                 # the GDS, merged with the kit's cell layouts
    make -f flow/Makefile flow-views               # GDS, abstract, pin order, Liberty, macro views
    make -f flow/Makefile flow-ci                  # the flow through routing with its checks

A stage runs again only when the content of its inputs changes. Each stage depends on a stamp under
``build/flow/stamps/`` that holds a hash of its script, the shared Tcl and the constraints (for synthesis, the
sources and the lane count), and ``flow/stamp.py`` rewrites a stamp only when that hash changes. A new checkout
beside a kept build folder therefore redoes nothing, and a clean one rebuilds everything.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - result
   * - synthesis
     - ``tools/synth.tcl``
     - ``synth/ebe.v`` and its reports
   * - plan
     - ``flow/floorplan.py``, ``flow/pins.py``, ``flow/bumps.py``
     - ``plan.json``, ``plan.tcl``, ``pins.tcl``, ``bumps.tcl``, ``bumps.csv``
   * - outline and macros
     - ``flow/floorplan.tcl``
     - ``2_floorplan``
   * - pins
     - ``flow/pins.tcl``
     - ``3_pins``
   * - taps and short rows
     - ``flow/taps.tcl``
     - ``4_taps``
   * - power grid and feed points
     - ``flow/grid.tcl``
     - ``5_grid``, ``power_sources.toml``
   * - scan flop swap
     - ``flow/scan_swap.tcl``
     - ``6_scan``, ``scan_swap.txt``
   * - global placement
     - ``flow/global_place.tcl``
     - ``7_global_place``
   * - scan stitching
     - ``flow/scan_stitch.tcl``
     - ``8_stitch``, ``scan_chains.txt``
   * - repair and detailed placement
     - ``flow/place.tcl``
     - ``9_place``, ``reports/place_*.txt``, ``place.png``
   * - clock trees, hold in scan shift
     - ``flow/cts.tcl``, ``flow/shift_hold.tcl``
     - ``10_cts``
   * - global routing and repair
     - ``flow/global_route.tcl``
     - ``11_global_route``, ``reports/congestion.rpt``
   * - fill and detailed routing
     - ``flow/route.tcl``
     - ``12_route``, ``reports/route_drc.rpt``, ``reports/11_global_route.guide``
   * - post-route ECO, scan shift then function, each with SS and FF and then with FF alone
     - ``flow/eco.tcl``
     - ``12_eco_shift``, ``12_eco_func``, ``12_eco_shift_ff``, ``12_eco``, the lines ``eco:`` of
       ``12_eco_shift.log``, ``12_eco_func.log``, ``12_eco_shift_ff.log`` and ``12_eco_func_ff.log``
   * - final checks, netlist, parasitics
     - ``flow/final.tcl``
     - ``13_final``, ``final/ebe.v``, ``final/ebe.spef``, ``final/ebe_func.sdc``,
       ``reports/route_summary.json``
   * - GDS
     - ``flow/stream.py``
     - ``final/ebe.gds``

Outline
-------

The core area is the synthesized cell area with every flop counted at the size of its scan twin, plus the
macro area, divided by the utilization of 0.62. The macro area is
12 x 16.72 x 21.6 + 8 x 8.36 x 33.6 = 6,580 um2. The die is 1.6 times as wide as it is tall and keeps a margin
of 2.16 um around the core for the pins. ``flow/floorplan.py`` solves for the die height, rounds the core to
whole rows (0.27 um) and sites (0.054 um), and prints the result. The core therefore lands within a few square
microns of the target, and the die's aspect within 0.001 of 1.6.

The outline was fixed at RTL freeze at 184.032 x 115.020 um for 32 lanes (``FROZEN_DIE`` in
``flow/config.mk``), and ``flow/floorplan.py`` now takes that die as given and prints the share of the core that
the synthesized cells and the macros take (0.622). The floorplan check (``make flow-check``, in CI) and the
layout check (``make check-layout``) fail if the die differs from it. Another lane count still derives its own
outline from the utilization.

Macros
------

The line macros stand in columns west of the window spine, behind a strip of 15.1 um at the left edge for the
input pins and the front end. The columns are two of six where the core is at least 131 um tall and three of
four below that, because a column of six is 129.6 um tall. Consecutive macros of the systolic row delay sit next
to each other: the first column is filled downward, the second upward and the third downward. Columns stand
20.736 um apart, which leaves a channel of 4.016 um east of each macro for its pins, the capture registers and
hold cells. The macros of a column stand 0.096 um apart, because the lowest pin of a macro lies 0.048 um above
its lower edge and the wide M4 obstruction of the macro below it needs 0.072 um of space.

The distance macros stand in a row of four along the bottom edge (macros 0, 1, 4 and 5) and a row of four along
the top edge (2, 3, 6 and 7), 12.528 um apart, with channels of 4.168 um. Each row is centred 53% of the way
across the lane field, at the boundary between the distance and the bias logic, measured from the east edge of
the line macro columns.

Every macro is mirrored (``MY``), so that its pins, which the kit puts on the west edge, face east towards the
logic. Every macro's lower edge lies on a multiple of 2.16 um, the common multiple of the row height and the M4
track pitch (0.048 um), or one such place plus the stacking gap, so that every macro pin lies on an M4 track. The
macros are found by their master and the index in their instance name (``u_line<i>``, ``u_dist<m>``), never by a
typed name.

The macros' x places follow the M5 tracks as well. The kit's abstracts end their M4 supply rails 0.048 um inside
the pin edge, and the distance macro leaves M4 open there. Where an M5 track passed 4 to 8 nm inside the pins,
the router landed a via on each pin, and its M4 enclosure broke the spacing to the rail ends. Every macro is
therefore placed on the site grid so that the nearest M5 track lies 16 to 22 nm outside its pin edge, and
macros of one row or column stand a multiple of 0.432 um apart (the common multiple of the site width and the M5
pitch), which keeps that relation for all of them. Each pin is then left by a short M4 wire, or by a via that
clears the rails.

The tap stage cuts the rows at every macro with a halo of 0.5 um and puts a tap at both ends of each piece, so
that the channels beside the macros keep short rows for the capture registers and hold cells. Only pieces under
2 um would be dropped, and the plan blocks them for placement.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - placement
   * - left
     - ``in_valid``, ``in_ready``, ``in_cfg``, ``in_sof``, ``in_eof``, ``in_data``
     - one ordered group on M4 within the core's height
   * - right
     - ``out_valid``, ``out_ready``, ``out_status``, ``out_sol``, ``out_eol``, ``out_sof``, ``out_eof``,
       ``out_data``
     - one ordered group on M4 within the core's height
   * - top
     - ``clk``, ``rst_n``
     - on M5 within 5 um of the centre
   * - bottom
     - ``scan_in[i]``, ``scan_out[i]``
     - on M5, one sixteenth of the edge for each chain, in chain order
   * - bottom
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``, ``scan_en``
     - one ordered group on M5 in a 12 um gap at the middle of the edge

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the cell rows
   * - M5
     - vertical
     - 0.12
     - 2.7
     - straps over the rows and the macros, which meet the macros' M4 supply pins, and one more pair at each
       end of the rows in a channel between macros where no strap of the pitch feeds that end
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - straps that join M5 to M7
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps
   * - M8
     - horizontal
     - 1.92
     - 6.25
     - mesh, a VDD and VSS pair centred on each bump row
   * - M9
     - vertical
     - 1.92
     - 6.25
     - mesh, a VDD and VSS pair centred on each bump column, and the block's supply pins

M6 is the only layer on which a bus can cross a macro column, so its straps take no more than about 6% of its
tracks. The thin M5 straps carry the current of the rows beside them, and over a distance macro its 2.2 mW, as
far as the next M6 strap. With M5 straps 5.4 um and M6 straps 21.6 um apart the static drop reached 5.6% at the
top row of distance macros, so both pitches were halved.

The rows in a 4 um channel between two macros are about 3 um long and end at the halos, so their rails reach
the grid only through the M5 straps that cross them inside the channel. The grid stage adds a pair at each end
of such rows where no strap of the pitch lies within 1 um of that end, 0.2 um clear of the pitch's straps, and
fails if the grid generator leaves one of them out (it dropped a strap 0.1 um from another without a message).
At release 1.0 the worst node of each rail was a clock buffer in such a channel, fed through one via stack.
M8 and M9 carry power only, so their straps are as wide as the pair pitch allows with the 1 um spacing between
wide straps: 1.92 um (1.6 at release 1.0), which cut the mesh's part of the drop, the largest one, by a sixth.
``runs/ir_grid2.rst`` records where the drop was made and what each change gave. The via arrays
between M6 and M7 are spaced at 0.078 um and those between M8 and M9 at 0.114 um, since the default arrays
break the kit's cut spacing rules. Signals route on M2 to M7, clocks on M4 to M7, and M8 and M9 carry power
only.

Bumps lie on a 50 um grid centred on the die, VDD and VSS alternating in a checkerboard, and each is modelled as
a 25 um pad. ``flow/bumps.py`` writes the bump map (``bumps.csv``) and the offsets that centre the M8 and M9
pairs on the bump rows and columns. After the grid is built, ``flow/grid.tcl`` writes the feed points as the
``[power]`` sources of the sign-off configuration (``power_sources.toml``). ``python3 scripts/feed_points.py
--write`` copies them into ``signoff/ebe.toml`` whenever the outline or the top straps change, and ``make
check-feeds`` (one of the checks) fails where the two differ. A pad meets each M9 strap of its own net
under it along the strap's whole length, so a point stands wherever such a strap crosses an M8 strap of the
same net under the pad: 16 points a bump, 64 a net. With one point a strap on the pad's centre line (16 a net)
the drop on VDD came out at 3.35% instead of 2.27%.

Scan
----

After the floorplan, every flop that the core clock reaches through the clock mux is replaced by its scan
twin (``DFFHQNx<n>`` by ``SDFHx<n>`` of the same flavour), with its scan enable on ``scan_en``. The flops of the
test access port stay off the chains: those on ``tck`` alone, and the asynchronously cleared ones, which have
no scan twin. ``scan_swap.txt`` lists each flop left off and why.

After global placement the scan flops are cut into 16 stripes of equal count from west to east, one chain a
stripe. Each chain climbs the western half of its stripe and comes back down the eastern half, so that it
starts and ends at the bottom edge beside its own ports. No chain ends on a flop that feeds only flop data
pins, which keeps a synchronizer's first stage off the chain ends. The last flop drives ``scan_out`` through a
buffer, in place of the tie cell and port buffer that synthesis leaves there. The placement order is written to
``scan_chains_placed.txt``.

Once the clock trees are built, ``flow/scan_order.tcl`` stitches each chain again with the same flops, in the
order of their clock leaf buffers: the flops of one leaf follow each other, and the leaves come in the order in
which placement had stitched them. Neighbours on one leaf share a clock edge, so their direct QN-to-SI paths need
no hold cells, while neighbours on different leaves can differ by 20 ps or more at FF. Along the 16 chains the
leaf changes fall from 3,479 to 730. The last flop of each chain stays last. ``scan_chains.txt`` gives the final
order of every chain.
The chains invert at each flop, because the kit's scan flops have only an inverted output. ``scan_en`` gets its
own buffer tree from the repair after stitching.

Placement and timing
--------------------

The flow reads ``constraints/ebe_func.sdc`` alone, which leaves ``scan_en`` free, so that the shift paths
between scan flops are timed and repaired at the ``clk`` period as well. Sign-off reads it with
``constraints/ebe_func_scan_off.sdc`` in the function mode and ``constraints/ebe_shift.sdc`` in the scan shift
mode. At placement the worst setup slack at SS, with the scan flops, clock gates, derates and uncertainty in
and ideal clocks, must be -37 ps or better.

Clock trees
-----------

The clock tree stage builds one tree for ``clk`` behind the clock mux and one for ``tck``, on M4 to M7 with the
clock wires estimated on M5, from SLVT buffers. The tree builder balances the test access port's flops against
the whole ``clk`` tree behind the mux, which only scan shift uses, so the ``tck`` tree is built a second time
without that balance, which puts those flops under 100 ps instead of near 400 ps.

The macros' clock pins are held off the register tree while it is built. They then get a tree of their own,
hung directly on the mux output, so that no clock gate can stop them and they are clocked ahead of every
register. Buffers go between the mux and the register tree's root until every macro leads the registers that
drive it by at least 45 ps at FF, between late arrivals. Each buffer is the one of six of the kit's buffers
(``BUFx2`` to ``BUFx12f``) that gives the least lead over 45 ps, or the most where none reaches it. The bar was
50 ps at release 1.0: there two ``BUFx4`` gave 49.0 ps and a third added 33 ps of insertion delay on every
register at SS, while sign-off read 45 ps of hold slack left at the macro inputs at FF with that lead. The macro view is typical-only and needs its 55 ps of
hold and the 8 ps of uncertainty at every corner, while a lead made of buffer delay shrinks to about 0.56 of its
SS value at FF, so the lead is sized there. The registers' early-derated clocks take about 25 ps of that
lead, which its clock-to-output delay covers, and hold repair covers the rest. The stage prints the lead at both
corners and the insertion delay of every ``clk`` sink at SS, which must stay within 380 ps. The port budgets are
then read again against the built trees, and setup is repaired at SS and hold at SS and FF. Every hold repair
in the flow (``-hold_missed_only``) mends only the ends under its margin and pads no end that already meets it,
which had doubled the hold cells.

A second session then reads the same database with the scan shift constraints and repairs hold at both corners.
In scan shift every register runs on ``tck`` through the clock mux, so the few paths from the test access port
into the core, which are bounded crossings in function, become hold paths from the early ``tck`` tree to the core
tree behind the mux.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. Global routing keeps half of M2, 30% of M3 and 20% of M4 to M7
in reserve, and the stage repairs setup and hold on the global routes. The congestion report
(``reports/congestion.rpt``) is judged before detailed routing: it lists each gcell edge that is over its
reserved capacity. The router reports such edges as exceeding the adjusted capacity, "all have free tracks": none
is over its tracks, which would be overflow. ``runs/runs.csv`` counts them in the column
``grt_edges_over_adjusted`` (4 to 7 edges by one track each in the 32-lane runs since the first sign-off), and no
run has had overflow. Every row is filled with fill and decap cells of the three flavours before detailed routing,
and the taps stay.

Post-route ECO
--------------

The ECO stage (``flow/eco.tcl``) runs on the routed database four times: with the scan shift constraints and
then with the function constraints, so that function timing is the last that a repair answers, each first with
SS and FF loaded together and then with FF alone for hold. Each session extracts the routed wires, times its
corners, and counts slew, capacitance and fanout violations. With both corners loaded the flow read FF hold up to
9 ps better than with FF alone, and sign-off times each corner in a session of its own, so the passes with FF
alone repair hold to ``ECO_FAST_HOLD_MARGIN_PS`` (10 ps). That margin also covers the register that sign-off
takes as the ports' reference, nearest its own mean clock arrival: on the ``scan_in`` paths in scan shift it
read hold 8.3 ps worse than the flow's FF timing (run ``s37``). If setup slack
is under ``ECO_SETUP_MARGIN_PS`` (0), hold slack under ``ECO_HOLD_MARGIN_PS`` (2), or any limit is broken, it
removes the fill, repairs by sizing and buffering alone, legalizes the new and resized cells with every other
cell locked where it stands, takes the wires off each net whose pins changed or moved, routes those nets again
globally and in detail, and puts the fill back. Each session ends with a line ``eco:`` that gives the slack
before and after and the cells added, resized and removed, or says that nothing changed. A later functional or
metal-only ECO starts from ``12_eco``.

Its hold repair, like the others, mends only the ends under the margin. At 16 lanes, with the flow of release
1.0, the stage found one scan shift end at -1.9 ps at FF, added 2 cells, routed 4 nets again and left hold at
+5.0 ps; with the flow of release 1.1 (run ``route16_11``) its pass with FF alone added 5 cells in scan shift and
left hold at +8.3 ps at FF, with setup at +20.0 ps at SS and no router violation. The repair path was also
run once on the 32-lane routed database with both margins at 12 ps, to see it work: hold repair
added 1,096 cells and sized 233 at 96 failing endpoints, 2,666 nets were routed again with no router violation in
about 20 s on eight threads, and hold at FF went from 6.7 to 14.5 ps. That trial was not kept.

The final stage checks placement, supplies, wiring and the router's rules on the routed database, writes it as
``13_final`` (the DEF that sign-off reads) before parasitic extraction, then extracts, times both corners and
writes ``reports/route_summary.json``. M8 and M9 get the extraction rules' resistance (0.0084 and 0.0089 ohm per
micron), which the platform leaves out. ``flow/stream.py`` merges the final DEF with the kit's cell layouts in
KLayout, with the platform's layer map, every cell as an instance and the macros as empty black boxes with their
outline.

Functional ECO
--------------

Release 1.2 is the routed database of release 1.1 with one functional ECO (ECO 1, the held output cycles in the
status beats). The frozen design's RTL and flow scripts are unchanged, so ``make`` still rebuilds the database
of release 1.1, and ``make eco1-base-check`` compares the final DEF with the released one by its SHA-256. The
ECO lives in ``eco/``, and ``make eco1`` builds it under ``build/eco1/``:

#. ``eco/patched_copy.py`` copies ``rtl/``, ``model/`` and ``tb/`` to ``build/eco1/src/``, applies
   ``eco/eco1.patch`` (it must fit exactly; a copy of the patch with one context line changed was refused), and
   writes a design description that points at the copy. Synthesis of the patched copy with the flow's own
   script gives ``build/eco1/synth/ebe.v``, the netlist that the ECO is proved against.
#. ``eco/eco1.py`` reads the database after the post-route ECO stage (``build/flow/12_eco.odb``) by query
   (``eco/query.tcl``): the framer's flops by name, the nets behind the reset register and ``out_ready``, the
   clock leaves and every scan flop. It writes the netlist change, chooses a place for every new cell, a clock
   leaf and a scan chain position for every new flop, and runs ``eco/apply.tcl``, which creates the cells,
   legalizes them into free sites with every frozen cell locked, routes the changed nets incrementally and
   fills the rows again. Every step prints what it did.
#. The four passes of the flow's post-route ECO stage repair timing, hold and limits with the same margins as
   in the flow, and the flow's final stage, GDS merge and views follow, all under ``build/eco1/``.

The netlist change is written by the script rather than taken from the resynthesized netlist, since the
resynthesis is structured differently throughout the framer and a copy of its cones would replace far more
cells. It is proved instead: sign-off's ``equiv`` and ``rtl`` checks compare the ECO's netlist with the
resynthesis and the patched RTL, and ``make eco1-checks`` proves it equal to the patched RTL and runs the reset
and scan shift benches on it. The script stops if the frozen cells it connects to are not as it expects (for
example, a field flop whose D input is not driven by a load-or-hold AO32).

Placement follows what each cell connects to. A new cell that loads a frozen flop's output or ``out_ready``
sits at that net's driver, so that the frozen net gains a pin and almost no wire; the others sit at the mean
place of the cells they drive and are driven by. The new flops take the nearest leaf of the tree that clocks
the framer. Each goes into one of the shortest scan chains, at the place where it adds the least wire, so that
the chains stay within one flop of each other. ``signoff/ebe_eco1.toml`` signs off the result with the same
limits and a ``[frozen]`` table that starts from the released DEF. ``runs/eco1.rst`` records the run.

Speed grade at 1.5 GHz
----------------------

The 1.5 GHz grade is laid out by the same stages from the patched RTL of release 1.2, in ``build/fast``. You
build it with ``make fast-views`` (``make GRADE=fast`` and a flow target reach the same), and its design
description for the sign-off command with ``make fast-src``. ``GRADE=fast`` reads ``flow/grade_fast.mk`` ahead
of the defaults in ``flow/config.mk``. That file names the patched file list, the build folder, the period
(0.6666 ns), the function constraints (``constraints/ebe_fast_func.sdc``, then
``constraints/ebe_func_scan_off.sdc``) and ``flow/grade_fast.tcl``, the grade's own settings.

The grade's constraints equal release 1.2's but for the period of ``clk``, the bounds of one ``clk`` period on
the crossings between ``clk`` and ``tck``, and the bound on ``rst_n``, whose reason stands beside it. The flow
reads them with ``scan_en`` held low, as sign-off's function mode does. Left free, ``scan_en`` reached every scan
flop's SE pin within one ``clk`` period, a path that no mode has, and timing-driven placement spent its effort on
that net: the first placement at 666.6 ps missed by 38.9 ps on the lanes, and the same netlist placed with
``scan_en`` held low met by 29.4 ps. Hold of the shift paths is repaired in the scan shift sessions of the
clock tree and post-route ECO stages.

``flow/common.tcl`` sources the grade's script when ``FLOW_GRADE_TCL`` names one, and the stages call
``grade_step NAME`` at fixed points, which runs the procedure ``grade_NAME`` if the script defines it. Without a
grade nothing is sourced, so release 1.1 still rebuilds bit for bit (``make eco1-base-check``). The grade's
script does the following.

.. list-table::
   :header-rows: 1

   * - step
     - setting
   * - every stage
     - high effort, which repairs setup further and places again around new logic
   * - ``pins``
     - every signal pin at the layer, shape and place that release 1.2's final DEF gives it
       (``flow/pin_places.py`` writes the commands), because the pin placer follows the netlist it reads
   * - ``design`` (placement)
     - slew and load repair again with a fifth of each limit in hand, nets of ports under case analysis
       included, and every port's buffer kept through later repairs
   * - ``cts``
     - one buffer behind each of the four lane group clock gates, the kit's buffer with the least delay of 25 ps
       or more at SS, so that the lanes' registers are clocked later; the stage fails if the latest lane
       register is then clocked after 355 ps at SS

``runs/fast_grade.rst`` records the classes of late paths before and after each lever.

Spare cells and ECO 2
---------------------

Release 1.4 adds spare cells to both released layouts and builds ECO 2 from them, each as a script on a routed
database (``eco/spare.mk``, ``eco/eco2.mk``):

.. code-block:: text

    make spare-views fast_spare-views     # spares into release 1.2 (build/spare) and the grade (build/fast_spare)
    make eco2-views fast_eco2-views       # ECO 2 on each spared layout (build/eco2, build/fast_eco2)
    make spare-checks eco2-checks         # the project's checks, also fast_spare-checks and fast_eco2-checks

``eco/spare.py`` reads the released DEF, lays a 20 um grid over the core, moves a point that falls on a macro to
that macro's nearest side, and moves a point on again, in 1 um steps, until the fill within 6 um can hold its
group. Each cell of a group, widest first, goes into the run of adjacent fill cells nearest the point that holds
it, site-aligned, in the row's orientation, and clear of first-metal wires and first vias over the fill. The
script prints the cells of each unit that lie beyond the 20.8 um reach from a spare of some kind, fails a unit
without a group within it, and writes ``spares.csv`` and the edit that ``eco/spare_apply.tcl`` makes: the fill
under the spares removed, the spares placed FIXED, every input on the group's TIELO net, the sites left beside
them filled with new fill cells (``SPAREFILL_*``), and the tie nets routed incrementally. Every other cell,
fill included, stays where it was.

``eco/eco2.py`` reads the spared layout's netlist and the Liberty functions of its cells, and evaluates every net
that follows from fourteen front-end registers over all 16,384 of their values. It finds by function the nets
that carry ``head_sof``, ``head_eof``, ``bitmap_head & IDLE`` and the core reset, the enable cell of the marker
count (the cell that reaches every count bit's D logic with the reset and ``head_sof`` on its inputs), and the
OR groups of that cell by pin letter. It checks that the frozen enable reads as the rule of release 1.2, builds
the change from the nearest unused spares, and evaluates the changed enable against ECO 2's rule before any
routing; ``eco/eco2_query.tcl`` gives the arrival at SS of each candidate source net, and the earliest is taken.
``eco/eco2_apply.tcl`` moves the spare pins from their tie nets, routes every changed net again on M2 to M7, and
saves the database without touching a cell. ``eco/compare_layers.py`` compares two GDS files layer by layer, as
the masks see them.

Compact derivative
------------------

Release 1.5's compact design is the flow of release 1.2 on a smaller outline, built from the RTL patched by ECO
1 and ECO 2 with the settings of ``flow/grade_compact.mk`` and the steps of ``flow/grade_compact.tcl``
(``flow/compact.mk``):

.. code-block:: text

    make compact-place                    # synthesis to placement in build/compact, for trials of the outline
    make compact-views                    # through the final stage, GDS and views
    make compact-checks                   # the project's checks, their bad inputs and the spares' reach
    make handoff DESIGN=compact           # hand-off folder, with ir_drop.csv from the release run

The settings give the frozen outline (174.528 x 109.080 um), the front strip and the gap from the line macros
to the distance macros (``flow/floorplan.py --front-strip --lane-gap``), the starting utilization that the
floorplan check holds, and a pad overhang of 2.16 um for the bump map (``flow/bumps.py --pad-overhang``), which
lets four columns fall on the outline. ``flow/pin_places.py --plan --onto`` moves release 1.1's pins, which every
later release keeps, onto the new outline in their order, along each edge piecewise between the corners and the
ends of the distance macro rows, and fails on a pin that comes into a macro's shadow. After the grid stage,
``flow/spares.py`` lays the 20 um grid of spare groups over the core (with ``eco/spare.py``'s grid and group
rules, on free sites instead of fill) and writes ``spares.csv`` and the commands that the scan stage sources at
its ``spares`` step: each spare fixed on its site, its inputs on the group's tie net, the flops' clock pins on
the clock mux's output net, and every spare and tie net don't-touch. Stitching leaves out cells named
``spare_*``, and the clock tree stage balances the spare flops with the other registers. ``flow/spares.py
--reach`` measures every placed cell's distance to the nearest spare of each kind on the routed layout.

Low-power derivative
--------------------

Release 1.6's low-power design is the compact design's flow with clock gates and LVT clock leaves, built with the
settings of ``flow/grade_lowpower.mk`` and the steps of ``flow/grade_lowpower.tcl`` (``flow/lowpower.mk``):

.. code-block:: text

    make lowpower-place                   # synthesis to placement in build/lowpower
    make lowpower-views                   # through the final stage, GDS and views
    make lowpower-checks                  # the project's checks, their bad inputs and the spares' reach
    make handoff                          # hand-off folder, with ir_drop.csv from the release run
    make power-breakdown POWER_RUN=build/signoff/RUN   # power by kind, unit and net class of a sign-off run
    make power-patterns                   # power on the other patterns, one partial sign-off run each

Synthesis runs the script that turns register enables into ``ICGx1`` clock gates (``FLOW_SYNTH_SCRIPT``), which
ties each new gate's test enable low. The scan stage's ``spares`` step first connects the test enable of every
gate named ``clockgate$_*`` to ``scan_en`` and prints their count, and then places the spares as for the compact
design. The plan options, bump options, pin references and spare grid are the compact design's, so the outline,
macro field, pins, bump map, feed points and spare places come out the same, and the frozen check holds the
first three to release 1.5's DEF. At the tree stage's ``cts`` step, after the macros' lead is set, every
``clkbuf_leaf_*`` buffer moves from its SLVT master to the LVT master of the same size, and the parasitics are
estimated again before the timing repair. ``LOWPOWER_MEASURES`` names the measures for a trial (``gates``,
``tree``, and the two that were measured and not taken, ``spares`` and ``recover``; ``runs/lowpower.rst``).

BIST result ECO
---------------

Release 1.8 is release 1.6's low-power database with one functional ECO, the BIST result patch
(``eco/bist_result.patch``, ``doc/plan.rst``, Memory BIST). ``make`` still rebuilds release 1.6's layout in
``build/lowpower``, which the released-check holds to its DEF, and ``make bist-eco`` builds the ECO from it under
``build/bist_eco/``:

#. ``eco/patched_copy.py`` makes ``build/bist_result/src/`` from ECO 1's, ECO 2's and the BIST result patch, then
   release 1.7's bench patch and that of the BIST result test. Synthesis of the copy with the low-power design's
   script gives ``build/bist_eco/synth/ebe.v``, which sign-off reads as the synthesized netlist.
#. ``eco/bist_eco.py`` reads seven cells by name from ``build/lowpower/12_eco.odb`` and stops if a master is not
   the one it expects. It writes the change: an inverter, a NAND2 and an OA211 ahead of done's D, which hold it
   low while a request is taken or a run ends with one pending; two flops of the request's history on
   ``done_last``'s ``tck`` leaf, with two inverters and an AOI22 that give ``settled``; the one pin that read the
   inverted ``done_last`` moved to ``settled``; and ``done_last`` removed. ``eco/apply.tcl`` places the eight
   new cells in free sites with every other cell locked, routes the changed nets incrementally and fills the
   rows again.
#. The four passes of the post-route ECO stage, the final stage, the GDS merge and the views follow under
   ``build/bist_eco/``.

The change is written by the script and proved, as for ECO 1: ``make lowpower-checks`` and CI prove the ECO's
final netlist equal to the patched RTL, and sign-off's ``equiv`` and ``rtl`` checks compare it with the
resynthesis and the RTL. No scan flop is added, so the chains keep release 1.6's order.

BIST result ECO from spares
---------------------------

The compact design (release 1.5) and release 1.4's two designs take the same patch as a metal-only change of
their released routed databases, built from their spares (``doc/plan.rst``, BIST result ECO from spares). ``make``
still rebuilds each released layout, which the released-check holds to its DEF, and ``eco/bist_spare.mk`` builds
the ECO from it under ``build/bist_compact/``, ``build/bist_eco2/`` and ``build/bist_fast_eco2/``:

#. Synthesis of ``build/bist_result/src/`` with the flow's own script gives ``build/bist_result/synth/ebe.v``,
   which the three sign-off configurations read as the synthesized netlist. The grade's design description is
   ``build/bist_result/fast/design.json``, the same copy at 666.6 ps.
#. ``eco/bist_spare.py`` queries the start's ``13_final.odb`` for seven cells by name and for every spare of its
   list, and takes as unused a spare whose output has no net. It takes the nearest unused spare of each kind to
   the cells that each gate joins, the two gates on done's frozen D path first, evaluates the new gates against
   the two rules over every value of the nets they read, and writes the edit and ``spares_used.csv`` (after
   ECO 2's rows on release 1.4's layouts). ``eco/bist_spare_apply.tcl`` rewires the spare pins and the two
   frozen pins, takes the wires off every net whose pins changed, and routes those nets again incrementally on
   M2 to M7; no cell moves, and don't-touch marks stay as they were.
#. The flow's final stage, the GDS merge and the views follow, one session a corner for the Liberty views. No
   repair runs. ``make bist-spare-masks`` compares each GDS with its start's layer by layer.

The checks of each layout (``make bist_compact-checks``, ``bist_eco2-checks``, ``bist_fast_eco2-checks``) are
those of its start, against the patched RTL and its resynthesis; the scan and floorplan checks read
``spares_used.csv`` and accept its flops off the chains with ``SI`` and ``SE`` still tied.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - file under ``build/flow/``
   * - GDS
     - ``flow-gds``
     - ``final/ebe.gds``
   * - netlist, parasitics, constraints as read
     - ``flow-final``
     - ``final/ebe.v``, ``final/ebe.spef``, ``final/ebe_func.sdc``
   * - abstract and pin order
     - ``flow-abstract``
     - ``views/ebe.lef``, ``views/ebe_pins.csv``
   * - Liberty at SS, TT and FF
     - ``flow-liberty``
     - ``views/ebe_slow.lib``, ``views/ebe_typical.lib``, ``views/ebe_fast.lib``
   * - macro views without power, for sign-off
     - ``flow-macro-views``
     - ``views/fakeram7_128x64.lib``, ``views/fakeregfile_128x64.lib``

Each Liberty view is written in a session of its own, with only its corner loaded, because a session with
several corners gives the fast view the slow corner's clock-to-output delays. The views are written from a copy
of the function constraints without ``set_driving_cell``, which would otherwise count into every arc. The macro
views for sign-off are copies of the kit's Liberty with every power group and the leakage taken out and the
timing unchanged, so that each macro counts at its specified power alone. ``make -f flow/Makefile
flow-readme-picture`` draws ``doc/ebe_layout.png`` from the final DEF, or the placed one if there is none.

Checks
------

``scripts/check_floorplan.py`` holds the placed DEF and the flow's scripts to the targets above: utilization,
aspect, macro count, orientation and rows, cells off the macros, row pieces and their taps, blockages, pin edges,
signal layers and the router's layer settings, and the scan chains and their balance. Every scan flop must be on
a chain or match the spare pattern (``spare_*_flop*``), and a spare flop must be on no chain with its inputs on
its group's tie net; with ``--spares`` every listed spare must be on its listed site.
``scripts/test_check_floorplan.py`` spoils a copy of the placed DEF (a macro turned west, a pin on the wrong
edge, a square die, the taps of a channel row removed, a die one row taller than the frozen outline, a scan flop
on no chain, and with a spare list a spare flop stitched into a chain and a spare moved one site) and expects
the check to fail on each. The scan shift check (``tests/scan_shift/run.py``) likewise accounts for every scan
flop of the netlist, and its bad inputs add a spare flop stitched into a chain, with and without its name in the
chain file.

``scripts/check_flow.py`` reads ``reports/route_summary.json`` and fails on router violations, wiring faults,
unrouted nets, supply pins or grids that are not joined, illegal placement, and negative setup or hold slack at
either corner, unless ``signoff/pending`` lists the item under its own key (``flow_drc``, ``flow_wiring``,
``flow_unrouted``, ``flow_supply``, ``flow_placement``, ``flow_setup_slow``, ``flow_hold_slow``,
``flow_setup_fast``, ``flow_hold_fast``). A listed item that passes fails too, so that the list stays true.
``scripts/test_check_flow.py`` expects it to fail on spoiled summaries. ``make -f flow/Makefile flow-ci`` runs
the flow through the final stage and all four.
