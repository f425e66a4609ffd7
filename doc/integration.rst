Integration notes
=================

The engine is delivered as one hardened block, ``ebe``, which you place eight times on the data-path chip, once
for each exposure head. It takes the rasterizer's bitmap stream on its left edge and gives the modulator's gray
stream on its right edge, all on one clock, ``clk``, at 740.7 ps, or at 666.6 ps in the 1.5 GHz grade, which
goes into the same slot (see 1.5 GHz grade below). This page tells you how to place, feed, clock,
reset and test it. The function and the ports are specified in ``doc/plan.rst`` and ``doc/interface.rst``.
Release 1.9 gives the compact design and release 1.4's two designs the BIST result mend that the low-power design
took in release 1.8, as a metal-only change built from their spare cells (see BIST result ECO from spares below).
Release 1.5 adds the compact design, release 1.4's 1.35 GHz design on a die 10% smaller, whose ports and pin
order are the same (see Compact derivative below). Release 1.4 ships both designs with spare cells and with ECO 2, a metal-only change that counts a frame whose
``in_sof`` word was dropped as a marker error (see Spare cells and metal fixes, and ECO 2 for the firmware,
below). Release 1.2 is the routed database of release 1.1 with one functional ECO, which adds the count of held
output cycles to the status beats (bits ``[71:64]``, see ``doc/interface.rst``). The ports, pins, pin order,
outline, grid and bump map of every release are those of release 1.1. Every figure below comes from the release
run ``release12`` (release 1.2), unless another run is named. With the spares and ECO 2 the sign-off's setup
and hold slacks and the insertion delays of both designs stay within 0.6 ps of release 1.3's (``runs/spare.rst``,
``runs/eco2.rst``).

Views
-----

``make`` rebuilds every view from the repository and the installed tools, release 1.1's layout under
``build/flow/`` and the ECO's under ``build/eco1/``, and ``make handoff`` collects the ECO's views into
``build/handoff`` with a manifest (``make handoff DESIGN=base`` collects those of release 1.1).

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``build/eco1/final/ebe.gds``, with the kit's cells as instances and the macros as their outlines
   * - abstract and pin order
     - ``build/eco1/views/ebe.lef``, ``build/eco1/views/ebe_pins.csv`` (edge, order, layer and place of every pin)
   * - timing views
     - ``build/eco1/views/ebe_slow.lib``, ``ebe_typical.lib``, ``ebe_fast.lib``, each written in a session of
       its own from constraints without driving cells
   * - scan-inserted netlist
     - ``build/eco1/final/ebe.v``
   * - parasitics
     - ``build/eco1/final/ebe.spef``
   * - constraints
     - ``constraints/ebe_func.sdc`` with ``constraints/ebe_func_scan_off.sdc`` for function, and
       ``constraints/ebe_shift.sdc`` for scan shift
   * - bump map
     - ``build/flow/bumps.csv`` (bump centres and nets, in um from the block's origin)
   * - scan chains
     - ``build/eco1/scan_chains.txt`` (every chain's flops in shift order)

``make handoff`` collects these views into ``build/handoff``, which it empties first, with a ``README.txt`` and a
``manifest.csv`` that gives each file's kind, size and sha256, the commit it was made from, whether the work tree
had changes in tracked files, and the run (``HANDOFF_RUN``, ``release12`` for release 1.2). The constraints in
``constraints/`` source the sign-off command's helper, which counts each port budget from the mean clock arrival
at the port registers, so the folder also holds ``ebe_func_resolved.sdc`` and ``ebe_shift_resolved.sdc``, which
the timer wrote on the final layout with every budget referred to the clock pin of a register at that arrival,
and which need no other file.

``make handoff-check`` fails on any file that is missing, empty or differs from its sha256. It holds the abstract,
the netlist, the three timing views and the pin order to one set of 245 signal pins with the same directions, with
VDD and VSS only as supply pins, and every pin on the edge and layer given under Pins. It holds the three timing
views to their corners: each output's clock-to-output arc from ``clk`` and the clock's latest insertion delay must
fall from SS to TT to FF, as they would not in a view written with several corners loaded, which takes the slow
corner's delays (on both designs' views the FF arcs are 0.58 of the SS ones or less). It then reads the SS timing
view against the port budgets, counted from the mean clock arrival at the port registers as sign-off counts it,
which the sign-off command's helper gives on the final layout (276.7 ps on the flow's extraction; sign-off's own
reads 278.0 ps), without the 22 ps setup uncertainty, which your timer adds. A setup arc on a stream input may
therefore be at most 740.7 - 22 - 333 - 276.7 = 109.0 ps, and a clock-to-output arc on a stream output at most
740.7 - 22 - 296 + 276.7 = 699.4 ps. The resolved constraints refer the budgets to one register's clock pin
instead, ``u_window.slot_valid``, which the timer reads at 299.3 ps: 285.1 ps as it stands, 8.4 ps after the mean,
and 14.2 ps more with the 5% late derate. The check prints both and why they differ; until release 1.0 it counted
from that register's late-derated arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - worst arc at SS (ps)
     - margin (ps)
   * - ``in_valid``, ``in_data``, ``in_cfg``, ``in_sof``, ``in_eof``
     - setup
     - 36.6
     - 72.5
   * - ``out_ready``
     - setup
     - 80.3
     - 28.8
   * - ``in_ready``
     - clock-to-output
     - 493.1
     - 206.2
   * - ``out_valid``, ``out_data``, ``out_status``, ``out_sol``, ``out_eol``, ``out_sof``, ``out_eof``
     - clock-to-output
     - 461.5
     - 237.8

Hold arcs, the TT and FF views' figures beyond their order, and the contents of the GDS and SPEF beyond their
hashes are not checked. ``make handoff-check-bad`` spoils copies of the folder in twelve ways (one of them the FF
view carrying the SS view's delays) and the clock arrival file in two, and shows that the check fails on each.

The tables of bumps, grid, pins, IR drop and clock arrivals on this page are generated from the bump map, the
final DEF, the grid script, the timing views and the release run by ``python3 scripts/integration_tables.py --def
build/eco1/13_final.def --config signoff/ebe_eco1.toml --views build/eco1/views --run build/signoff/release
--run-name release12``, which also fails when the DEF's straps differ from the grid script
or the feed points from the sign-off configuration.

Outline and keep-outs
---------------------

The die is 184.032 x 115.020 um, with the core 2.16 um inside it on every side. The abstract blocks M1 to M9
over the whole outline, so route no chip wire over the block. Above it you place only the eight bump pads,
whose vias land on the block's M9 straps of their own net. The M8 straps run out to the left and right edges
and the M9 straps to the top and bottom edges, where they form the block's supply pins. Keep chip wires of the
other net clear of those strap ends by the layer's spacing rule.

The block may be placed in R0, R180, MX or MY, all of which keep its cell rows horizontal. A rotation by 90
degrees would turn the rows. Which of the four you choose is limited by the bump grid (see Bump grid and
placement) and by where the pins must face.

Pins
----

The bitmap stream enters on the left edge and the gray stream leaves on the right edge, both on M4. ``clk``
and ``rst_n`` are on M5 at the top centre, and the test pins are on M5 along the bottom edge. There each
chain's ``scan_in[i]`` and ``scan_out[i]`` sit together in the ``i``-th sixteenth of the edge, and the test
access port's pins with ``test_mode`` and ``scan_en`` in a 12 um gap at the middle. The exact place of every pin
is in ``build/flow/views/ebe_pins.csv``.

.. include:: integration_tables.inc
   :start-after: .. pin table
   :end-before: .. end of tables

Supply
------

The block has one supply, VDD, with its ground VSS. On the peak workload (45-degree lines and spaces three
pixels wide at full rate, which the plan's power grid section explains) it draws 65.2 mW at SS and 0.63 V, which
is 104 mA on each rail, and 129 mA at 1.25 times that power. Of the 65.2 mW, 36.8 mW are the macros' specified
figures and 0.6 mW the switching of the nets that they drive.

The grid is a mesh of M8 and M9 straps over the whole outline, in VDD and VSS pairs at a pitch of 6.25 um, 1.92 um
wide (1.6 um until release 1.0), with M7, M6 and M5 straps stepping down to the M1 and M2 rails. The M5 straps
also cross every macro and join its M4 supply pins, and six more M5 pairs stand at the ends of the rows in the
channels between macros. The table gives the centre of the first VDD and VSS strap of each layer from the block's
origin.

.. include:: integration_tables.inc
   :start-after: .. grid table
   :end-before: .. pin table

Bump grid and placement
-----------------------

The block is fed from the chip's bumps on a 50 um grid, VDD and VSS alternating in a checkerboard. Four columns
and two rows of bumps fall on the outline, centred on it, and each bump is modelled as a 25 um square pad. The
sign-off fed each net at the 64 points where a pad covers a crossing of its own net's M9 and M8 straps, 16 for
each bump.

.. include:: integration_tables.inc
   :start-after: .. bump table
   :end-before: .. grid table

You must place the block so that each of these eight sites lies under a chip bump of the same net. In R0 this
means that the block's origin lies 17.016 um left of and 32.510 um below a VDD bump of the chip, or (32.984,
17.490) um right of and above a grid point. Seen from the lower left corner of the placed outline, the bump at
(17.016, 32.510) um must be:

.. list-table::
   :header-rows: 1

   * - orientation
     - bump at (17.016, 32.510) um from the outline's lower left corner
   * - R0, R180
     - VDD
   * - MX, MY
     - VSS

The outline holds four columns and two rows of bumps, both even, so a mirror about either axis swaps the parity
and a rotation by 180 degrees keeps it. The bump positions are centred on the outline, so every one of these
placements puts the pads exactly on the eight sites, and the signed-off drop below holds unchanged.

A shift by one pitch (50 um) in either direction, or a mirror without the matching shift, swaps the parity. Every
site then gets a bump of the other net. Because M9 straps of both nets pass under every pad (four of each), the
bumps would still land on straps of their own net, but VDD would be fed at the four sites where the sign-off fed
VSS and the reverse. That feed pattern was not analysed, so such a placement is not allowed without a new
static IR run on the changed bump map. A shift that is not a multiple of 50 um moves the pads off the sites and
is not allowed either.

For the eight instances this gives these spacings between the lower left corners of neighbouring outlines:

* side by side, 200 um apart (15.968 um gap) with the same parity (both in R0 or R180, or both mirrored), or
  250 um apart with the other parity (one in R0 or R180, the other in MX or MY);
* one above the other, 200 um apart (84.980 um gap) with the same parity, or 150 um apart (34.980 um gap) with
  the other parity.

IR drop
-------

The sign-off solved the static drop of each rail on the routed layout at SS (0.63 V), with the cell and macro
power of the peak workload and ideal supplies at the 64 feed points of each net. Static drop is linear in the
sink currents, so every node's drop at 1.25 times the peak power is 1.25 times its drop at the peak. The
figures at 1.25 times are scaled in this way and not from a separate run. The limit is 3% at 1.25 times the
peak power (18.90 mV), which is 2.4% at the peak. Release 1.1 holds each rail to 1.92% at the peak (2.4% at
1.25 times), a goal of its sign-off configuration, so that at least 0.6% of the 3% is left for the chip.

.. include:: integration_tables.inc
   :start-after: .. ir table
   :end-before: .. clock table

The last column is what the chip's own drop on the way to the bumps (package, bumps and pad vias) may take at
1.25 times the peak power, per rail: 7.46 mV (1.18%) on VDD and 6.93 mV (1.10%) on VSS (7.47 mV and 6.93 mV at
release 1.1, whose grid ECO 1 kept). Release 1.0 left 1.78 mV and 0.59 mV. Each rail's worst node is still the register tree's root buffer in the channel between two distance
macros (the worst VDD node under the VSS bump at (117.016, 82.510) um, the worst VSS node under the VDD bump at
(117.016, 32.510) um), but the rows there are now fed from both ends. ``runs/ir_grid2.rst`` gives the drop by
layer before and after.

.. image:: ebe_ir_rails.png
   :width: 700

The picture shows the drop of both rails at 1.25 times the peak power over the outline, on one scale from 0 to
the 3% limit, with the bump pads, the macros (grey, whose inside the solver does not report) and each rail's
worst node. It was drawn from run ``release12`` by ``make ir-maps IR_RUN=build/signoff/release
IR_RUN_NAME=release12``, which also prints the figures in the table.

Clock
-----

``clk`` runs at 740.7 ps. Inside the block one tree behind the test clock mux reaches every register, and a
separate early branch reaches the macros. What the chip must balance is the arrival at the registers on the
stream ports, since only they exchange data with the rasterizer and the modulator. The table gives that
arrival from the ``clk`` pin in run ``release12``, the port register farthest from that mean, and the rising
clock tree path arcs of the ``clk`` pin in the Liberty views that ``make`` writes from the same layout, at an
input transition of 20 ps.

.. include:: integration_tables.inc
   :start-after: .. clock table
   :end-before: .. end of tables

The farthest port register is 11.1 to 12.4 ps from the mean, against the 37 ps (5% of the period) that the
sign-off allows. The latest sink of all, the maximum arc, is within the 380 ps limit at SS. The minimum arc is the
macro branch, which has no port paths, so balance the chip's tree on the maximum arc or on the mean arrival at the
port registers, never on the minimum arc or a mean of the two.

To balance, give the block's ``clk`` pin an insertion delay equal to the mean arrival at its port registers, so
that the chip's tree reaches it about 278 ps (at SS) ahead of the registers of the rasterizer and the modulator on
the same tree (280 ps at release 1.0). The block's delay is 0.75 of its SS value at TT and 0.62 at FF, so a
balancing delay made of the kit's buffers follows it across corners better than one made of long wires. Check the
balance at every corner, because any skew that remains between the block's port registers and their partners comes
out of the port budgets below.

The project's own latency check (``make eco1-checks``) gives 276.7 to 315.7 ps at the registers and 184.7 to 192.7 ps at
the macros at SS on the same layout, late-derated and from its own extraction.

In function ``tck`` reaches the registers on the test pins 71.5 ps after the ``tck`` pin at SS (53.7 ps
at TT, 44.0 ps at FF). In scan shift the port registers hang on the core tree behind the clock mux, and their
mean arrival is 323.9 ps at SS (245.4 ps at TT, 203.4 ps at FF).

Port budgets
------------

The budgets count from the mean clock arrival at the block's port registers, not from the ``clk`` pin. An
input delay is the latest time after that edge at which an input settles, and an output delay is the time
before the next edge that the chip needs for an output. The minimum delays are 0, so an input may change no
earlier than the edge, and an output changes no earlier than the edge either.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget
   * - ``in_valid``, ``in_data``, ``in_cfg``, ``in_sof``, ``in_eof``, ``out_ready``
     - function
     - input delay 333 ps against ``clk``
   * - ``in_ready``, ``out_valid``, ``out_data``, ``out_status``, ``out_sol``, ``out_eol``, ``out_sof``,
       ``out_eof``
     - function
     - output delay 296 ps against ``clk``, so outputs are valid 444.7 ps after the edge at the latest
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - function
     - 333 ps in, 296 ps out against ``clk``
   * - ``rst_n``
     - function
     - asynchronous, at most 740.7 ps from the pin to the synchronizer
   * - ``tms``, ``tdi``, ``tdo``
     - function
     - 3,000 ps in and out against ``tck``
   * - ``trst_n``
     - function
     - asynchronous, at most 3,000 ps from the pin to the test access port
   * - every port
     - scan shift
     - 3,000 ps in and out against ``tck`` (30% of its period)

Every output comes straight from a register. ``out_ready`` drives the output register's hold select, the skid
buffer's write enable and, since release 1.2, the enable of the held-cycle count directly, so keep its wire from
the modulator short.

Resets and their order
----------------------

``rst_n`` resets the core and ``trst_n`` the test access port, and a reset of one leaves the other running. Their
effect at the ports is specified in ``doc/interface.rst``. What the chip must do is:

1. Hold ``test_mode`` and ``scan_en`` low whenever the block is not under test.
2. Assert ``trst_n`` at power-up. It acts at once, with or without ``tck``.
3. Hold ``rst_n`` low for at least four ``clk`` cycles with ``clk`` running. It is synchronized inside the
   block, so it may rise and fall at any time.
4. Release the two in either order. A BIST request that powers up high is not taken, because the core takes
   only a rising edge of the request after its reset.
5. After ``rst_n`` rises, send the configuration packets again before the first frame, because a core reset
   restores the default configuration. ``in_ready`` rises one cycle after the core leaves reset at the
   earliest, and the first bitmap word must carry ``in_sof``.

A core reset in mid-traffic drops the frame in flight. The eight instances synchronize their own resets, so they
may share one ``rst_n`` or have one each. In ``test_mode`` the synchronizer is bypassed, and ``rst_n`` drives the
core reset directly under scan control.

Test
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and every register runs on ``tck``, at up to 100 MHz. The
sixteen chains hold 433 or 434 flops each (6,942 in all: chains 0 and 1 hold 433), between ``scan_in[i]`` and
``scan_out[i]``. The eight flops of the held count, added by the ECO, went into eight of the ten chains that had
433 flops in release 1.1, so every chain's length changed by at most one and the scan ports are as before. The
kit's scan flops have only an inverted output, so some chains invert. ``build/eco1/scan_chains.txt`` gives each
chain's order, and the scan shift check (``make check-scan``) the polarity of each. ``scan_out`` is low in
function. The clock gates take ``scan_en`` as their test enable. The 72 flops of the test access port are not on
the chains and are tested through its own pins.

The test access port follows IEEE 1149.1, with a 4-bit instruction register.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - ``0001``
     - 32 bits, ``0x1EB5E001``, selected by Test-Logic-Reset
   * - BIST_CTRL
     - ``1000``
     - 1 bit, the BIST request
   * - BIST_STATUS
     - ``1001``
     - 21 bits, read only: bit 0 done, bit ``1 + k`` the fail bit of macro ``k``
   * - BYPASS
     - ``1111`` and every other code
     - 1 bit

All eight instances return the same IDCODE. Its manufacturer field is 0 and is set in ``rtl/ebe_tap.sv``, but
that changes the netlist, so a new value needs a new layout and sign-off of the block. You can chain the eight
ports from ``tdo`` to ``tdi`` with shared ``tck``, ``tms`` and ``trst_n``, which gives 32 instruction bits.

Memory BIST runs March C- over all twenty macros in parallel at ``clk`` and takes about 1,300 cycles. To run it:

1. Write 1 into BIST_CTRL while it holds 0. If it holds 1 from an earlier run, write 0 first.
2. The core starts the run only when it is idle between frames. ``in_ready`` goes low when the current
   frame's ``in_eof`` word is taken, or at once between frames, and stays low until the run ends. ``tck`` may
   run or stop during the run. The result is copied within three ``tck`` cycles once ``tck`` runs after the
   run has ended.
3. Read BIST_STATUS. Done is 1 when the run has ended, and a 1 in the map marks a failed or unfinished macro
   (macros 0 to 11 are the line macros, 12 to 19 the distance macros). It shows the last run that the core took
   after your request: a request written again during a run repeats the run, and BIST_STATUS then shows the
   repeat. A run that a core reset abandons leaves done at 0, and a new request is needed.
4. The next bitmap word after the run must carry ``in_sof``.

Only function and scan shift are signed-off modes. Capture, with ``test_mode`` high and ``scan_en`` low, is not
timed as a mode of its own, and no test patterns or fault coverage are delivered.

1.5 GHz grade
-------------

The 1.5 GHz grade is the same block for a faster member of the imager family, and it goes into the same slot:
its outline, ports, pin shapes, pin order, bump map and M8/M9 straps are those of release 1.2, and so are its
function, latency in cycles, resets, test access port, scan ports and firmware view. Everything on this page
holds for it but what this section gives. ``make handoff DESIGN=fast`` collects its views into
``build/handoff_fast``, with the same files as release 1.2's folder; its ``ebe_func.sdc`` is
``constraints/ebe_fast_func.sdc``. The figures below come from run ``release13``.

.. list-table::
   :header-rows: 1

   * - item
     - 1.5 GHz grade
     - release 1.2
   * - ``clk``
     - 666.6 ps
     - 740.7 ps
   * - bound on the crossings between ``clk`` and ``tck``
     - 666.6 ps
     - 740.7 ps
   * - bound on ``rst_n``
     - 1,046.6 ps (one period plus the insertion limit)
     - 740.7 ps
   * - timing views, netlist, parasitics, GDS
     - the grade's own, in ``build/fast/``
     - ``build/eco1/``
   * - mean clock arrival at the port registers at SS
     - 276.1 ps (274.7 ps on the flow's extraction)
     - 278.0 ps (276.7 ps)
   * - setup arc limit on a stream input, clock-to-output limit on a stream output, in the hand-off check
     - 666.6 - 22 - 333 - 274.7 = 36.9 ps; 666.6 - 22 - 296 + 274.7 = 623.3 ps
     - 109.0 ps; 699.4 ps
   * - power on the peak workload
     - 68.6 mW (36.8 mW of macros at their specified figures)
     - 65.3 mW
   * - current at the peak workload, and at 1.25 times
     - 108.8 mA, 136.1 mA
     - 103.7 mA, 129.6 mA

The port budgets in ns are those of the slower grade's neighbours, 333 ps on inputs and 296 ps on outputs, so a
rasterizer and a modulator that meet release 1.2's budgets meet the grade's. The hand-off check of the grade's
folder holds its SS view to them:

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - worst arc at SS (ps)
     - margin (ps)
   * - ``in_valid``, ``in_data``, ``in_cfg``, ``in_sof``, ``in_eof``
     - setup
     - -31.6
     - 68.5
   * - ``out_ready``
     - setup
     - -21.1
     - 58.0
   * - ``in_ready``
     - clock-to-output
     - 461.2
     - 162.1
   * - ``out_valid``, ``out_data``, ``out_status``, ``out_sol``, ``out_eol``, ``out_sof``, ``out_eof``
     - clock-to-output
     - 459.0
     - 164.3

Balance the grade's ``clk`` pin as release 1.2's, on the mean arrival at its port registers or on the maximum
arc of its views, never on the minimum arc, which is the macros' branch:

.. include:: integration_fast_tables.inc
   :start-after: .. clock table
   :end-before: .. end of tables

The grade draws more current, and its own drop is larger. A chip path on the way to the bumps that was sized to
the share release 1.2 leaves carries the grade's current too, and its drop grows with it, so beside the grade
that path would take the rail over 3% at 1.25 times the peak power. Size the chip's path to the grade's share
below, which holds for release 1.2 as well:

.. include:: integration_fast_tables.inc
   :start-after: .. ir table
   :end-before: .. clock table

The macros count at their specified figures, which the specification gives without a clock. Scaled to 1.5 GHz
by linearity, the macros would draw 40.9 mW in place of 36.8 mW, the block 72.7 mW, and every node's drop would
grow by at most 740.7 / 666.6 = 1.111: VDD at most 1.65% and VSS at most 1.82% at the peak, and 2.06% and 2.28%
at 1.25 times, which leaves the chip at least 5.9 mV (0.94%) on VDD and 4.6 mV (0.72%) on VSS at 1.25 times the
scaled current.

Estimates
---------

The macros have typical-only timing views, which the constraints derate by 10% at every corner. Timing into and
out of the macros, including the macros' hold at FF, therefore rests on that view. The macros' power is their
specified figure (1.6 mW for a line macro, 2.2 mW for a distance macro, 36.8 mW in all), with every power value of
the kit's views taken out. On the peak workload the sign-off's power report books 37.4 mW to the macros of release
1.2 and 37.5 mW to the grade's: the specified sum and the switching of the nets that the macros drive (0.63 mW and
0.70 mW, split by ``scripts/power_parts.py`` in runs ``pw_eco1`` and ``pw_fast``). The activity comes from a
simulation without cell delays, so glitch power is left out. The power, the IR drop and the figures at 1.25 times
the peak power are therefore estimates.

Spare cells and metal fixes
---------------------------

Both designs of release 1.4 carry 702 spare cells, so that a late logic fix can be made on the chip's metal
and via masks alone. They are 54 groups of 13 cells on a 20 um grid over the core, 9 columns by 6 rows, where a
group whose grid point lies on a macro is beside that macro instead. Every unit has groups within 20.8 um, the
reach of a fix at 666.6 ps (``doc/plan.rst``, Spare cells and metal-only changes). The list of the spares
(instance, master, group and place of the lower left corner in um) is ``spares.csv`` in the hand-off folder, and
the picture ``runs/spare_cells.png`` shows the groups over the units.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - name
   * - ``SDFHx1_ASAP7_75t_R`` (scan flop)
     - 2
     - ``spare_gCR_flop0``, ``spare_gCR_flop1``
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - ``spare_gCR_xor2``
   * - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - ``spare_gCR_aoi21``, ``spare_gCR_oai21``
   * - ``BUFx4f_ASAP7_75t_L``
     - 1
     - ``spare_gCR_buf4``
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``, ``INVx1_ASAP7_75t_L``
     - 2 each
     - ``spare_gCR_nand20``, ``spare_gCR_nand21`` and so on
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - ``spare_gCR_tie``, driving net ``spare_gCR_tie_lo``

``C`` is the group's column (0 at the left) and ``R`` its row (0 at the bottom). Every input of an unused group,
the flops' ``D``, ``SI``, ``SE`` and ``CLK`` included, is on the group's tie net, and every output is open. The
spare flops are on no scan chain, so the chains and the scan ports are as without spares; unused ones are on no
clock tree (the compact and low-power designs clock theirs from the ``clk`` tree, see Compact derivative).

To make a fix, disconnect the spare pins that you need from the tie net, connect them to the logic, and route
the changed nets; the other pins of the group stay tied. Take the nearest unused spare of each kind, and put a
spare that loads an existing net beside that net's driver, so that the net gains a pin and little wire. A fix
across the die needs the x4 buffer of a group to drive the long net, and the macros block M1 to M4, so a long net
crosses them on M5 to M7. A fix that uses a spare flop connects its ``CLK`` to the nearest leaf of its clock's
tree, which adds a sink to the tree: time that leaf again, and keep its ``SI`` and ``SE`` tied so that it stays off
the chains. ``spares_used.csv`` in the hand-off folder lists the spares that ECO 2 takes (seven on the grade, six
on release 1.2) and those that the BIST result ECO takes (eleven, two flops among them, on each design), which
are no longer free.

ECO 2 for the firmware
----------------------

ECO 2 is the first metal-only change. A bitmap word that is discarded between frames (it arrives while the
engine waits for a frame, without ``in_sof``) and carries ``in_eof`` now counts as a marker error in bits
``[63:56]`` of the status beats, still saturating at 255 (``doc/interface.rst``). A frame whose ``in_sof`` word
the rasterizer dropped therefore shows as a marker error, where releases 1.2 and 1.3 discarded it silently. The
count is taken in the same way as before, when the status beat is queued, and it is cleared by a core reset
only. Firmware that compared the marker count of two status beats to find an ``in_sof`` inside a frame now also
counts such frames; nothing else at the ports, no register and no timing arc changes. The change costs no base
layer: the masks from the front-end layers to M1, and V7, M8, V8 and M9, are those of the spared layout, and M2
to M7 with the vias V1 to V6 change (``runs/eco2.rst``).

BIST result ECO from spares
---------------------------

Release 1.9 mends the BIST result fault in the compact design and in release 1.4's two designs, as release 1.8
did in the low-power design: BIST_STATUS now shows the last run that the core took after the request, also after
a rerun, a request written as a run ends, or a core reset during the requested run, and ``tck`` may stop after
the request (Test, above; ``doc/interface.rst``, Test access port). Nothing else at the ports, no register map and
no port budget changes. The change is metal-only: eleven spares of each layout, two flops among them clocked from
a ``tck`` leaf, are rewired and two pins of existing cells move; no cell is added, removed, resized or moved. On
the compact design and on release 1.2 the masks M2 to M6 and V1 to V5 change, and on the grade also V6 and M7;
the front-end layers, M1, V7, M8, V8 and M9 are those of the released layout (``runs/bist_spare.rst``). Setup slack and
the drop read as in the released records, power moves by under 0.01 mW, and hold in scan shift improves by up to
0.6 ps. ``make handoff DESIGN=compact``, ``eco2`` and ``fast_eco2`` collect the new views.

Compact derivative
------------------

Release 1.5 is the compact design: release 1.4's 1.35 GHz design (release 1.2 with ECO 1 and ECO 2) on a die of
174.528 x 109.080 um, 19,037.5 um2 against 21,167.4 um2. Its function, clock, latency, resets, test access port,
scan ports and chains (16 chains of 433 and 434 flops), firmware view, constraints and port budgets are release
1.4's, and so are its ports, pin edges, pin layers and the order of the pins along each edge. Its cells,
placement, clock tree, routing, pin places, bump map and grid are its own. ``make handoff DESIGN=compact``
collects its views into ``build/handoff_compact``, with the spare list and ``ir_drop.csv``, the static drop of
each rail at the peak and at 1.25 times from its release run. Release 1.9 ships it with the BIST result ECO
from spares (above). The figures below come from run ``release15`` (``runs/release.rst``); with the ECO, power
reads 66.34 mW, and the drop and arrival stand (run ``mend_compact_s1``, ``runs/bist_spare.rst``).

.. list-table::
   :header-rows: 1

   * - item
     - compact design
     - release 1.4 at 1.35 GHz
   * - die
     - 174.528 x 109.080 um
     - 184.032 x 115.020 um
   * - pins
     - the same edges, layers and order; each pin moved along its edge with the outline, packed pins kept at
       0.096 um (``ebe_pins.csv``)
     - 
   * - ``clk`` and ``rst_n``
     - top edge at x = 91.452 and 91.212 um, 4.2 um east of the centre
     - x = 95.244 and 94.956 um, 3.2 um east of the centre
   * - bumps
     - four columns at x = 12.264 + 50 k um, two rows at y = 29.540 and 79.540 um; the outer pads reach 0.236 um
       past the left and right edges, over the pin margin
     - x = 17.016 + 50 k um, y = 32.510 and 82.510 um
   * - feed points
     - 60 a net (12 under ``bump_1_0`` and ``bump_1_3``, 16 under the others)
     - 64 a net
   * - power on the peak workload, leakage
     - 66.35 mW, 0.73 mW
     - 65.27 mW, 0.64 mW
   * - current at the peak workload, and at 1.25 times
     - 105.3 mA, 131.6 mA
     - 103.6 mA, 129.5 mA
   * - static drop at the peak, VDD and VSS
     - 1.69% and 1.48%
     - 1.45% and 1.52%
   * - left of the 3% for the chip at 1.25 times, VDD and VSS
     - 5.60 mV (0.89%) and 7.24 mV (1.15%)
     - 7.46 mV (1.18%) and 6.93 mV (1.10%)
   * - mean ``clk`` arrival at the port registers at SS
     - 272.0 ps
     - 278.0 ps
   * - spare flops
     - on the ``clk`` tree, ``D``, ``SI`` and ``SE`` tied low
     - on the tie net, off the tree

.. include:: integration_compact_tables.inc
   :start-after: .. bump table
   :end-before: .. grid table

Place the compact block so that each of its eight bump sites lies under a chip bump of the same net: in R0 its
origin lies 12.264 um left of and 29.540 um below a VDD bump of the chip. The parity rules of Bump grid and
placement hold, since the outline again holds four columns and two rows. At this phase two compact blocks side
by side stand 200 um apart with the same parity (25.472 um gap) or 250 um apart with the other, and one above
the other 200 um apart with the same parity or 150 um apart with the other (40.920 um gap), the same pitches as
release 1.4's. The chip saves area only where it uses the gaps. The grid takes a pad at any phase, since every
25 um pad covers three or four straps of each net, so a block placed at another phase is fed. At the phase with
three bump columns centred on the die, partial sign-off runs of the same layout read 2.22% on VDD and 1.81% on
VSS at the peak, or 1.94% and 2.13% with the other parity (``runs/compact.rst``): under the 3% limit at 1.25
times, but over the 1.92% share, leaving the chip 1.4 mV on the worse rail. Tile the blocks closer only if the
chip's own drop allows that.

The compact design's VDD drop is 0.24 points above release 1.4's, so size the chip's VDD path to the 5.60 mV
(0.89%) that it leaves at 1.25 times the peak, not to release 1.4's 7.46 mV. The worst VDD node is a clock leaf
buffer in the north-west corner, the farthest place from the VDD bumps; the worst VSS node is distance macro 0.

.. include:: integration_compact_tables.inc
   :start-after: .. ir table
   :end-before: .. clock table

The spares are the same 54 groups of 13 cells, placed by the flow before global placement at the points of a 20
um grid over the compact core. Their flops are sinks of the ``clk`` tree, balanced with the other registers,
with ``D``, ``SI`` and ``SE`` on the group's tie net. A fix in the ``clk`` domain that uses a spare flop
therefore rewires ``D``, and ``SE`` and ``SI`` where it joins a chain, and adds no sink to the tree. A register
that a lane group's clock gate must stop is built from a spare flop and an enable from the spare gates. A fix in
the ``tck`` domain moves the flop's ``CLK`` to a ``tck`` leaf, as the BIST result ECO does with two flops of group
g30. 253 of the 42,450 other placed cells
lie farther than 20.8 um from a spare of some kind, at most 23.0 um.

Low-power derivative
--------------------

The low-power design is a drop-in for release 1.5's compact design. It has the same outline, pin shapes, pin
layers and pin order, bump map and feed points (60 a net), the same function, clock, latency, resets, test
access port pins, scan ports and chains (16 chains of 433 and 434 flops), firmware view, constraints and port
budgets. Put it where the compact block stands with no change to the chip's floorplan, bumps or routes. Inside,
64 clock gates made by synthesis stop 1,920 registers on the cycles in which they keep their value, and the
clock trees' leaf buffers are LVT. Release 1.8 is release 1.6's layout with the BIST result ECO: eight cells
added and one flop removed at the test access port and the BIST, so that BIST_STATUS shows the last run that
the core took after the request (Test, above). Every other cell and wire is release 1.6's. ``make handoff
DESIGN=lowpower`` collects its views into ``build/handoff_lowpower``, with the spare list and ``ir_drop.csv``.
The figures below come from run ``release18b``, which matched release 1.6's (``runs/release.rst``).

.. list-table::
   :header-rows: 1

   * - item
     - low-power design
     - compact design (release 1.5)
   * - power on the peak workload, leakage
     - 62.30 mW, 0.67 mW
     - 66.35 mW, 0.73 mW
   * - clock power
     - 5.62 mW
     - 7.00 mW
   * - current at the peak workload, and at 1.25 times
     - 98.9 mA, 123.6 mA
     - 105.3 mA, 131.6 mA
   * - static drop at the peak, VDD and VSS
     - 1.36% and 1.61%
     - 1.69% and 1.48%
   * - left of the 3% for the chip at 1.25 times, VDD and VSS
     - 8.16 mV (1.30%) and 6.23 mV (0.99%)
     - 5.60 mV (0.89%) and 7.24 mV (1.15%)
   * - mean ``clk`` arrival at the port registers at SS, TT and FF
     - 288.1, 213.2 and 172.9 ps
     - 272.0, 202.8 and 166.0 ps
   * - spare flops
     - on the ``clk`` tree's root, as in the compact design
     - on the ``clk`` tree's root

The block draws 4.05 mW less on the sign-off workload and 3.5 to 4.3 mW less on the one- and two-pixel patterns,
a blank frame and the bench's random traffic (``runs/lowpower.rst``), so the chip's supply current falls by
6.4 mA an engine at the peak. The VDD drop falls, but the VSS drop rises by 0.13 points: its worst node is the
root buffer of the first lane group's clock tree, beside distance macro 0, where the compact design's worst VSS
node was the macro itself. If the chip sized its VSS path to the compact design's 7.24 mV, check it against the
6.23 mV left now; both rails stay within the compact design's worse rail (1.69%).

The port registers are clocked 16.1 ps later at SS than the compact design's, since the LVT leaves are slower:
an input gains 16.1 ps of setup and loses as much of hold, and an output leaves 16.1 ps later. This release's
timing views carry the change, so time the chip with them and not with the compact design's, or move the
block's clock branch 16 ps earlier to keep the compact design's reference. The port margins on the SS view
are 94.7 ps on the bitmap inputs (109.9 ps on the compact design), 19.4 ps on ``out_ready`` (72.0 ps), 226.4 ps
on ``in_ready`` and 182.4 ps on the gray outputs (200.3 ps), from a mean clock arrival of 288.2 ps at the port
registers on the flow's extraction. ``out_ready`` still reaches only the framer's registers, none of them gated.
Its worst path now ends at the framer's stall register, which the tree clocks 62 ps before the mean, through two
hold buffers in series where the compact design has one, since some of its loads are clocked after the mean.
Keep its chip path within the 333 ps budget, which the block meets with 19.4 ps to spare.

Single-port derivative
----------------------

The single-port design is a derivative of the low-power design in which the eight distance macros are
``fakeram7_128x64``, the line macros' master, in place of the two-port register file, so that all twenty macros
are one master. Function, ports, pin order on each edge, pin layers, clocks, modes, resets, latency (12 cycles
after the word that completes a window), the test access port, the BIST fail map (macro ``k`` = 12 to 19 are
``u_dist0`` to ``u_dist7``), the scan ports, the firmware view and the constraints stay as released. It is not
a drop-in: it has an outline of its own, so the pins and the bump sites move. ``make singleport-measure`` and
then ``make handoff DESIGN=singleport`` collect its views into ``build/handoff_singleport``, with the spare list
and ``ir_drop.csv``. It is not signed off (see below), and release 1.8's views stay the ones to build with.

.. list-table::
   :header-rows: 1

   * - item
     - single-port design
     - low-power design (release 1.8)
   * - outline
     - 180.144 x 112.590 um (20,282.4 um2)
     - 174.528 x 109.080 um (19,037.5 um2)
   * - macro masters
     - 20 x ``fakeram7_128x64`` (16.72 x 21.6 um)
     - 12 x ``fakeram7_128x64``, 8 x ``fakeregfile_128x64``
   * - power on the peak workload, leakage, clock
     - 58.14 mW, 0.63 mW, 5.54 mW (estimate, see below)
     - 62.30 mW, 0.67 mW, 5.62 mW
   * - current at the peak workload, and at 1.25 times
     - 92.3 mA, 115.4 mA
     - 98.9 mA, 123.6 mA
   * - static drop at the peak, VDD and VSS
     - 1.32% and 1.55%
     - 1.36% and 1.61%
   * - left of the 3% for the chip at 1.25 times, VDD and VSS
     - 8.49 mV (1.35%) and 6.66 mV (1.06%)
     - 8.16 mV (1.30%) and 6.23 mV (0.99%)
   * - mean ``clk`` arrival at the port registers at SS, TT and FF
     - 315.5, 233.2 and 188.2 ps
     - 288.1, 213.2 and 172.9 ps
   * - setup at SS, hold at FF in function and scan shift
     - +10.4 ps; +9.3 and +6.9 ps
     - +19.1 ps; +9.3 and +9.3 ps
   * - bumps and feed points
     - eight sites, 64 points on VDD and 60 on VSS
     - eight sites, 60 points a net

The power and drop come from ``make singleport-measure`` (run ``sp_measure3``): the sign-off's own power and drop
checks on a configuration that repeats the design's, less the locked macro power of the register file, which the
power check refuses for a layout that places none (``signoff/pending``). They rest on the macros' specified
1.6 mW each and their typical-only views, so they are estimates. The block draws 4.16 mW less than the
low-power design on the sign-off workload and 3.7 to 4.5 mW less on the one- and two-pixel patterns, a blank frame and
the bench's random traffic (``runs/singleport.rst``), so the chip's supply current falls by 6.6 mA an engine at
the peak. VSS keeps the worse drop, now 0.06 points lower, and VDD falls by 0.04 points; both stay within the
low-power design's worse rail (1.61%). A chip path sized to the low-power design's shares has 0.33 mV more room
on VDD and 0.43 mV more on VSS.

The bump sites sit at (15.072, 31.295) um from the outline's lower left corner for the VDD bump ``bump_0_0``,
and every 50 um from it in four columns and two rows (``bumps.csv``). In R0 the block's origin lies 15.072 um
left of and 31.295 um below a VDD bump of the chip. The parity rules of `Bump grid and placement`_ hold as they
stand, with the new origin. Side by side, the outlines are 200 um apart (19.856 um gap) with the same parity or
250 um apart with the other; one above the other, 200 um (87.410 um gap) or 150 um (37.410 um gap).

Pins keep their edges, layers and order, each moved with the shorter edges; ``ebe_pins.csv`` gives their places.
The port registers are clocked 27.4 ps later at SS than the low-power design's (20.0 ps at TT, 15.3 ps at FF): an
input gains as much setup and loses as much hold, and an output leaves that much later. Time the chip with this
design's views. The port margins on the SS view are 110.7 ps on the bitmap inputs (low-power design: 94.7 ps), 53.1
ps on ``out_ready`` (19.4 ps), 241.6 ps on ``in_ready`` (226.4 ps) and 212.3 ps on the gray outputs (182.4 ps),
from ``make handoff-check DESIGN=singleport`` with a mean arrival of 314.9 ps on the flow's extraction. The timing
figures come from the whole sign-off run ``sp_signoff3``; the mean arrivals at TT and FF are its clocks check's.

What was not run
----------------

* The kit's DRC deck ran on 46 of the 228 windows of the die, a sample drawn by the sign-off command. The M8 and
  M9 straps, 1.92 um wide since release 1.1, repeat at one pitch over the whole die, so every sampled window holds
  them and their vias; the six added M5 pairs lie in sampled windows only where the sample fell on them.
* The kit has no LVS deck. The sign-off traced the GDS's metal and vias to the cells' pins and extracted no
  device. No other LVS was run.
* The kit has no antenna rules, so no antenna check was made.
* The macros are black boxes in the GDS, the DRC and the LVS, with only their outline and pins.
* The macro timing views are typical-only, so no slow or fast macro timing exists.
* Only the static drop was analysed, with ideal supplies at the feed points. Dynamic drop, the chip's drop and the
  other bump parity were not analysed. Currents for electromigration were written but not judged against a limit.
* The reset of the test access port (``trst_n``) is listed with its reason in the crossing check and is
  covered only by the testbench.
* Scan capture was not timed and no test patterns were generated.
