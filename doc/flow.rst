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
    make -f flow/Makefile flow-route               # clock trees and routing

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
   * - clock trees
     - ``flow/cts.tcl``
     - ``10_cts``
   * - routing
     - ``flow/route.tcl``
     - ``11_route``

Outline
-------

The core area is the synthesized cell area with every flop counted at the size of its scan twin, plus the
macro area, divided by the utilization of 0.62. The macro area is
12 x 16.72 x 21.6 + 8 x 8.36 x 33.6 = 6,580 um2. The die is 1.6 times as wide as it is tall and keeps a margin
of 2.16 um around the core for the pins. ``flow/floorplan.py`` solves for the die height, rounds the core to
whole rows (0.27 um) and sites (0.054 um), and prints the result. The core therefore lands within a few square
microns of the target, and the die's aspect within 0.001 of 1.6.

Macros
------

The line macros stand in columns west of the window spine, behind a strip of 15.1 um at the left edge for the
input pins and the front end. The columns are two of six where the core is at least 131 um tall and three of
four below that, because a column of six is 129.6 um tall. Consecutive macros of the systolic row delay sit next
to each other: the first column is filled downward, the second upward and the third downward. Columns stand
20.79 um apart, which leaves a channel of 4.07 um east of each macro for its pins.

The distance macros stand in a row of four along the bottom edge (macros 0, 1, 4 and 5) and a row of four along
the top edge (2, 3, 6 and 7), 12.42 um apart, with channels of 4.06 um. Each row is centred 53% of the way
across the lane field, at the boundary between the distance and the bias logic, measured from the east edge of
the line macro columns.

Every macro is mirrored (``MY``), so that its pins, which the kit puts on the west edge, face east towards the
logic. Every macro's lower edge lies on a multiple of 2.16 um, the common multiple of the row height and the M4
track pitch (0.048 um), so that every macro pin lies on an M4 track. The macros are found by their master and
the index in their instance name (``u_line<i>``, ``u_dist<m>``), never by a typed name.

A row piece beside a macro that is shorter than 14 um cannot hold a tap. The plan blocks every such piece for
placement, and the tap stage removes the row pieces themselves, so that the 4 um channels between macros hold
wires only.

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
     - 5.4
     - straps over the rows and the macros, which meet the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 21.6
     - sparse straps that join M5 to M7
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps
   * - M8
     - horizontal
     - 1.6
     - 6.25
     - mesh, a VDD and VSS pair centred on each bump row
   * - M9
     - vertical
     - 1.6
     - 6.25
     - mesh, a VDD and VSS pair centred on each bump column, and the block's supply pins

M6 carries few straps because it is the only layer on which a bus can cross a macro column. The via arrays
between M6 and M7 are spaced at 0.078 um and those between M8 and M9 at 0.114 um, since the default arrays
break the kit's cut spacing rules. Signals route on M2 to M7, clocks on M4 to M7, and M8 and M9 carry power
only.

Bumps lie on a 50 um grid centred on the die, VDD and VSS alternating in a checkerboard, and each is modelled as
a 25 um pad. ``flow/bumps.py`` writes the bump map (``bumps.csv``) and the offsets that centre the M8 and M9
pairs on the bump rows and columns. After the grid is built, ``flow/grid.tcl`` writes a feed point wherever a
pad covers an M9 strap of its own net, as the ``[power]`` sources of the sign-off configuration
(``power_sources.toml``).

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
buffer, in place of the tie cell that the RTL leaves there. ``scan_chains.txt`` gives the order of every chain.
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
clock wires estimated on M5. The macros' clock pins are held off the register tree while it is built. They are
then hung, each through a buffer of its own, on the tree node nearest to them whose arrival leads the mean
register by 90 ps at SS, which is about 50 ps at FF, enough for the macros' hold time at every corner. A second
pass moves each buffer by the lead that its macro missed. The port budgets are then read again against the
built trees, and setup is repaired at SS and hold at SS and FF.

Checks
------

``scripts/check_floorplan.py`` holds the placed DEF and the flow's scripts to the targets above: utilization,
aspect, macro count, orientation and rows, cells off the macros, row pieces and blockages, pin edges, signal
layers and the router's layer settings, and the scan chains and their balance.
``scripts/test_check_floorplan.py`` spoils a copy of the placed DEF in four ways (a macro turned west, a pin on
the wrong edge, a square die, the row blockages removed) and expects the check to fail on each.
