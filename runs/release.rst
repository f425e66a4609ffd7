Release 1.6
===========

Release 1.6 ships the low-power design, a drop-in for release 1.5's compact design with 62.30 mW on the sign-off
workload, 6.1% less (``runs/lowpower.rst``). It was built from a fresh clone of commit ``f220459``, where
``signoff lock`` finds the locked files, with an empty build folder, by ``make signoff RELEASE=1`` (run
``release16``):

#. every released layout rebuilt from synthesis, and ``released-check`` found each DEF equal to its release's:
   release 1.1 (``c36dc263c181...``), ECO 1 (``c705e0411a7c...``), the grade (``9dd8eb26cf5b...``), both spared
   layouts (``548c629940fe...``, ``efdc5ff2ba82...``), both ECO 2 layouts (``e983bef38d6b...``,
   ``0d9d0ebe5d50...``) and the compact design (``f61a09c356e7...``);
#. the low-power design from synthesis (DEF ``a11855818a06...``, as in ``lowpower_s1``) and the whole sign-off of
   ``signoff/ebe_lowpower.toml`` with the release bars, compared with the record that ``lowpower_s1`` wrote;
#. the project's checks on the low-power layout, each with its bad inputs, and the spares' reach.

It took 38 minutes 18 seconds on an otherwise idle machine, and the make exited 0. The sign-off compared its
figures with the 17 rows of ``ebe_lowpower`` in ``runs/signoff.csv`` and every one matched::

    PASS  frozen       4 of 4 items passed, 225 s
    PASS  ir           2 of 2 items passed, 762 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ebe_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks that followed all passed: the eight released DEFs (and the base check's spoiled DEF
caught), the four-state reset on the RTL and both netlists, scan shift through all 16 chains with the 108 spare
flops off them, the floorplan check with every spare on its site and its spoiled copies caught, insertion delay
(at most 336.9 ps) and its late macro clock caught, SLVT share (13.6%) and outline, equivalence of both netlists
with the RTL (clock gates read as enables) and the spoiled netlist caught, the feed points (release 1.5's 60 a
net) and their five spoiled configurations, and the spares' reach (263 of 42,021 cells beyond 20.8 um).

From the same clone, ``make handoff HANDOFF_RUN=release16`` wrote ``build/handoff_lowpower`` (origin: commit
``f2204591c7cc``, work tree clean) with ``spares.csv`` and ``ir_drop.csv`` (VDD 1.364% at the peak and 1.705% at
1.25 times, VSS 1.609% and 2.011%) among its 18 views. It passed ``make handoff-check`` (19 checks, each rail's
drop under 1.69%) and ``make handoff-check-bad`` (19 spoiled inputs caught, the new ones each rail just over its
cap). The port margins on the SS view are 94.7 ps on the bitmap inputs, 19.4 ps on ``out_ready`` (72.0 ps in
release 1.5), and 182.4 ps on the gray outputs, from a mean clock arrival of 288.2 ps at the port registers.

CI (``.ci/run`` from a fresh clone with an empty home folder) now runs the function checks beside the compact and
low-power layouts, each through detailed routing with its early run, the floorplan check and the spares' reach,
and leaves the layouts of earlier releases to ``make signoff``. It passed at ``9c7b506`` (documents only after
``f220459``) in 7 minutes 6 seconds on an otherwise idle machine, against 25 to 28 minutes for release 1.5's
three chains.

Whole sign-off runs for release 1.6: two, ``lowpower_s1`` and ``release16``; 33 since the first.

Release 1.5
===========

Release 1.5 ships the compact design, release 1.4's 1.35 GHz design on a die of 174.528 x 109.080 um (19,037.5
um2, 89.9% of release 1.4's), with the same function, clock, ports, pin sides and pin order
(``runs/compact.rst``). It was built from a fresh clone of commit ``08ca070``, where ``signoff lock`` finds the
locked files, with an empty build folder, by ``make signoff RELEASE=1`` (run ``release15``):

#. every released layout rebuilt from synthesis, and ``released-check`` found each DEF equal to release 1.4's:
   release 1.1 (``c36dc263c181...``), ECO 1 (``c705e0411a7c...``), the grade (``9dd8eb26cf5b...``), both
   spared layouts (``548c629940fe...``, ``efdc5ff2ba82...``) and both ECO 2 layouts (``e983bef38d6b...``,
   ``0d9d0ebe5d50...``);
#. the compact design from synthesis (DEF ``f61a09c356e7...``, as in ``compact_s1``) and the whole sign-off of
   ``signoff/ebe_compact.toml`` with the release bars, compared with the record that ``compact_s1`` wrote;
#. the project's checks on the compact layout, each with its bad inputs, and the spares' reach.

It took 36 minutes 38 seconds on an otherwise idle machine, and the make exited 0. The sign-off compared its
figures with the 17 rows of ``ebe_compact`` in ``runs/signoff.csv``, which ``compact_s1`` wrote from the same
layout, and every one matched (19 items of the record check)::

    PASS  frozen       2 of 2 items passed, 245 s
    PASS  ir           2 of 2 items passed, 804 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ebe_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks that followed all passed: the seven released DEFs by ``released-check`` (and the base
check's spoiled DEF caught), the four-state reset on the RTL and both netlists, scan shift through all 16 chains
with the 108 spare flops off them, the floorplan check with every spare on its site and its eight spoiled copies
caught, insertion delay (at most 314.4 ps) and its late macro clock caught, SLVT share (14.7%) and outline,
equivalence of both netlists with the RTL and the spoiled netlist caught, the feed points (60 a net) and their
five spoiled configurations, and the spares' reach (253 of 42,450 cells beyond 20.8 um).

From the same clone, ``make handoff DESIGN=compact HANDOFF_RUN=release15`` wrote ``build/handoff_compact``
(origin: commit ``08ca0701d1d1``, work tree clean) with ``spares.csv`` and ``ir_drop.csv`` (VDD 1.689% at the
peak and 2.111% at 1.25 times, VSS 1.481% and 1.851%) among its 18 views. It passed ``make handoff-check`` (19
checks, the new one the drop of both rails against the limits) and ``make handoff-check-bad`` (17 spoiled inputs
caught, the new one the VSS rail taken out of the drop). The port margins on the SS view are 109.9 ps on the
bitmap inputs (72.4 ps in release 1.4), 72.0 ps on ``out_ready`` (24.0 ps), and 200.3 ps on the gray outputs,
from a mean clock arrival of 273.9 ps at the port registers on the flow's extraction.

CI (``.ci/run`` from a fresh clone with an empty home folder) builds the compact layout through detailed routing
with its early run, the floorplan check and the spares' reach, beside the present layouts in three chains, and
passed at ``08ca070`` in 28 minutes 21 seconds on an otherwise idle machine (31 minutes 6 seconds at ``eda36bc``
before the chains), and again at ``830e0cb`` (documents only since) in 25 minutes 50 seconds, idle too. The grade's chain is the critical path: release 1.1 and ECO 1 with their checks took 10
minutes, and the grade, the spared grade and ECO 2 on it 18 minutes after that, while the compact chain ended
after 8 minutes and the function checks after 4. CI stopped once before, at ``618ce6a``, when release 1.1's feed
point check read the compact configuration, the new default design; release 1.1's checks now name their own.

Whole sign-off runs for release 1.5: two, ``compact_s1`` and ``release15``, as planned; 31 since the first.

Figures of the designs of releases 1.4 and 1.5
----------------------------------------------

These designs still ship and rebuild bit for bit in every later release. The first two columns come from
release 1.4's release run ``release14``, the third from release 1.5's, ``release15``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.2 with ECO 2 at 1.35 GHz
     - 1.5 GHz grade with ECO 2
     - compact design at 1.35 GHz
   * - ``clk`` period
     - 740.7 ps at most; the grade's goal 666.6 ps
     - 740.7 ps
     - 666.6 ps
     - 740.7 ps
   * - throughput and latency (bench ``workload``)
     - at least 1.0 pixel per lane per cycle; at most 20 cycles
     - 1.0; 12 cycles (8.9 ns)
     - 1.0; 12 cycles (8.0 ns)
     - 1.0; 12 cycles (8.9 ns)
   * - setup slack in function at SS, TT, FF
     - not negative
     - +22.5, +134.4, +191.8 ps
     - +20.1, +128.4, +168.7 ps
     - +21.1, +147.4, +197.7 ps
   * - hold slack in function at SS, TT, FF
     - not negative
     - +25.5, +15.3, +8.6 ps
     - +24.9, +15.1, +9.0 ps
     - +28.3, +17.8, +9.4 ps
   * - scan shift: setup at SS; hold at SS, TT, FF
     - not negative
     - +1,206 ps; +25.5, +15.3, +8.6 ps
     - +1,289 ps; +24.9, +14.7, +7.6 ps
     - +1,321 ps; +28.3, +14.8, +7.2 ps
   * - clock insertion delay at SS
     - at most 380 ps
     - registers 276.7 to 315.7 ps, macros 184.7 to 192.7 ps; mean arrival at the port registers 278.0 ps
     - registers 280.8 to 321.5 ps, macros 186.9 to 195.1 ps; mean arrival at the port registers 276.1 ps
     - registers 280.3 to 314.4 ps, macros 179.3 to 188.1 ps; mean arrival at the port registers 272.0 ps
   * - static IR drop on the peak workload
     - at most 2.4% (3% at 1.25 times); goal 1.92%
     - VDD 1.45% (9.15 mV), VSS 1.52% (9.58 mV)
     - VDD 1.48% (9.34 mV), VSS 1.64% (10.32 mV)
     - VDD 1.69% (10.64 mV), VSS 1.48% (9.33 mV)
   * - SLVT share
     - at most 32%
     - 12.6% of 43,123 cells
     - 12.6% of 42,589 cells
     - 14.7% of 43,152 cells
   * - die area
     - at most 21,168 um2 (outline frozen at RTL freeze); the compact design's goal 19,050 um2
     - 21,167 um2, 184.032 x 115.020 um, 1.600 : 1
     - the same
     - 19,037.5 um2, 174.528 x 109.080 um, 1.600 : 1; 73.4% of the core taken after routing
   * - ports, pin sides and pin order
     - release 1.4's (the compact design's frozen check against release 1.4's ECO 2 layout)
     - release 1.1's
     - the same
     - the same edges and order, pins moved along each edge
   * - routing and DRC
     - M1 to M7 for signals, M8 and M9 for power
     - 0 router and 0 DRC violations
     - 0 router and 0 DRC violations
     - 0 router and 0 DRC violations
   * - power on the peak workload (estimate, macros at their specified 36.8 mW)
     -
     - 65.27 mW, leakage 0.64 mW
     - 68.58 mW, leakage 0.63 mW
     - 66.35 mW, leakage 0.73 mW
   * - spare cells
     - about 1.5% of placed cells, groups within the reach of a metal-only fix at 666.6 ps
     - 702 in 54 groups (1.65%), 6 used by ECO 2; every unit has groups within 20.8 um
     - 702 in 54 groups (1.68%), 7 used by ECO 2; the same
     - 702 in 54 groups (1.63%), placed by the flow, flops on the clock tree; the same
   * - ECO 2 (sign-off's frozen check against the spared layout)
     - no cell added, removed, resized or moved; base layers kept
     - 0, 0, 0, 0; base layers, V7 to M9 unchanged; 17 nets rerouted
     - 0, 0, 0, 0; the same; 15 nets rerouted
     - in the RTL
   * - cells
     - about 80,000 (estimate)
     - 38,104 synthesized from the RTL with both ECOs, 43,123 placed
     - 38,003 synthesized at 666.6 ps (before ECO 2), 42,589 placed
     - 38,104 synthesized, 43,152 placed
   * - wire length
     -
     - 341.1 mm
     - 329.5 mm
     - 341.2 mm
   * - whole sign-off runs
     - about a dozen
     - 29 up to release 1.4; 9 for it (``spare_s1``, ``fast_spare_e1`` and ``fast_spare_s1``, ``eco2_s1``,
       ``fast_eco2_s1``, and the four layouts in ``release14``)
     -
     - 31 in all; 2 for release 1.5 (``compact_s1`` and ``release15``)

Figures of the macros rest on their typical-only views and specified power, so the power, the drop and the macro
timing are estimates. The grade's macro power at 1.5 GHz and the supply shares that each design leaves the chip
are in ``doc/integration.rst``.

Release 1.4
===========

Release 1.4 ships two designs of the RTL patched by ECO 1 and ECO 2, each with 702 spare cells: release 1.2 at
1.35 GHz and the 1.5 GHz grade, on which ECO 2 is a metal-only change built from the spares (``runs/spare.rst``,
``runs/eco2.rst``). It was built from a fresh clone of commit ``e401d0c``, where ``signoff lock`` finds the locked
limits, bench, ECO 1's patch and bench list and the cases, with an empty build folder, by ``make signoff
RELEASE=1`` (run ``release14``), which signs off the four layouts of the release one after the other:

#. release 1.1 rebuilt from synthesis (DEF ``c36dc263c181...``, equal to the released one), ECO 1 on it
   (``c705e0411a7c...``), the grade (``9dd8eb26cf5b...``), and release 1.2 with spares (``548c629940fe...``, as in
   ``spare_s1``): the whole sign-off of ``signoff/ebe_spare.toml`` with the release bars, the base DEF check and
   the project's checks on that layout;
#. the grade with spares (``efdc5ff2ba82...``, as in ``fast_spare_s1``) and ``signoff/ebe_fast_spare.toml``,
   likewise;
#. ECO 2 on release 1.2's spared layout (``e983bef38d6b...``, as in ``eco2_s1``) and ``signoff/ebe_eco2.toml``;
#. ECO 2 on the grade's spared layout (``0d9d0ebe5d50...``, as in ``fast_eco2_s1``) and
   ``signoff/ebe_fast_eco2.toml``.

It took 2 hours 6 minutes, with a CI run beside it for its first 40 minutes and probe draws of mutants for most of it, and the make exited 0. Each sign-off compared its figures with the rows of its configuration in ``runs/signoff.csv``, written
from the same layouts by runs ``spare_s1``, ``fast_spare_s1``, ``eco2_s1`` and ``fast_eco2_s1``.

Their verdicts and the longest checks::

    SIGNOFF PASS ebe_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 431 s
    PASS  gatesim      24 of 24 items passed, 1154 s
    PASS  ir           2 of 2 items passed, 1301 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

    SIGNOFF PASS ebe_fast_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 350 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

    SIGNOFF PASS ebe_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       10 of 10 items passed, 379 s
    PASS  gatesim      24 of 24 items passed, 885 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

    SIGNOFF PASS ebe_fast_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       10 of 10 items passed, 449 s
    PASS  gatesim      24 of 24 items passed, 848 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

Every figure of the four runs equals that of its record run (setup and hold in each mode and corner, power,
drop, wire, cells and the frozen figures), since make rebuilt each layout with the SHA-256 of the record run.

Each design's own checks passed after its sign-off: four-state reset, scan shift through all 16 chains with the
108 spare flops named off them, the floorplan check with every spare on its listed site and its bad inputs
(a spare flop stitched into a chain, a spare moved one site), insertion delay, SLVT share and outline, and the
final netlist proved equal to the RTL that the layout carries.

From the same clone, ``make handoff DESIGN=eco2 HANDOFF_RUN=release14`` and ``make handoff DESIGN=fast_eco2
HANDOFF_RUN=release14`` wrote ``build/handoff_eco2`` and ``build/handoff_fast_eco2`` (origin: commit
``e401d0cdd1fb``, work tree clean), each with ``spares.csv`` and ``spares_used.csv`` among the views. Each passed
``make handoff-check`` (18 checks, the new one that every listed spare is in the netlist as listed) and ``make
handoff-check-bad`` (16 spoiled inputs caught, the new one a spare renamed in the list). The port margins on the
SS views are those of releases 1.2 and 1.3: 72.4 ps on the bitmap inputs and 24.0 ps on ``out_ready`` for
release 1.2, 68.5 ps and 58.1 ps for the grade.

CI (``.ci/run`` from a fresh clone with an empty home folder), which now builds every layout through routing with
the early run and the floorplan check on each, passed at ``e401d0c`` in 40 minutes 34 seconds beside the release
run, and again at ``eda36bc`` (later commits change documents only) in 31 minutes 6 seconds beside probe draws of
mutants, a minute over the 30-minute aim. Three earlier CI runs stopped: at ``ee9644f`` with no rule naming the
chain file of the ECO 2 layout that the hand-off folder copies, at ``3d294f9`` with no rule for the grade's routed
database that the spared grade starts from, and at ``2a989be`` in the hand-off check, which did not know the
spare lists as views.

Whole sign-off runs for release 1.4: nine, at most two of each new configuration before the release as
planned (``spare_s1``; ``fast_spare_e1``, which stopped in 2 s with every check in error, and ``fast_spare_s1``;
``eco2_s1``; ``fast_eco2_s1``), then the four of ``release14``; 29 since the first.

Release 1.3
===========

Release 1.3 ships two designs of one RTL, the patched RTL of release 1.2: release 1.2 at 1.35 GHz as it was, and
the 1.5 GHz grade (``runs/fast_grade.rst``). It was built from a fresh clone of commit ``078698a``, where
``signoff lock`` finds the locked limits, bench, ECO 1's patch and bench list and the cases, with an empty build
folder, by ``make signoff RELEASE=1`` (run ``release13``), which signs off both designs one after the other:

#. release 1.1 rebuilt from synthesis, its DEF equal to the released one (``c36dc263c181...``), ECO 1 applied (the
   ECO's DEF ``c705e0411a7c...``, as in ``release12``), the whole sign-off of ``signoff/ebe_eco1.toml`` with the
   release bars, then the project's own checks with their bad-input tests on release 1.1's layout, the base DEF
   check and its bad-input test, and the ECO's checks;
#. the grade built from synthesis with release 1.2's pins (its DEF ``9dd8eb26cf5b...``, as in ``fast_s2``), the
   whole sign-off of ``signoff/ebe_fast.toml`` with the release bars, the base DEF check, then the project's
   checks on the grade's layout.

It took 47 minutes 6 seconds, and the make exited 0. Each sign-off compared its figures with the rows of its
design in ``runs/signoff.csv``, written from the same layouts by runs ``eco1_s1`` and ``fast_s2``.

Their verdicts and the longest checks::

    SIGNOFF PASS ebe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  slack        42 of 42 items passed, 286 s
    PASS  frozen       5 of 5 items passed, 326 s
    PASS  gatesim      24 of 24 items passed, 762 s
    PASS  mutants      2 of 2 items passed, 848 s
    PASS  drc          3 of 3 items passed, 878 s
    PASS  ir           2 of 2 items passed, 992 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

    SIGNOFF PASS ebe_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  slack        42 of 42 items passed, 275 s
    PASS  frozen       4 of 4 items passed, 258 s
    PASS  gatesim      24 of 24 items passed, 742 s
    PASS  mutants      2 of 2 items passed, 792 s
    PASS  drc          3 of 3 items passed, 793 s
    PASS  ir           2 of 2 items passed, 863 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

The grade's frozen check starts from release 1.2's DEF and finds no change in its ports, pins, pin order and
outline. Its goals hold the period to 666.6 ps and the drop to 1.92% per rail. The grade's own checks passed: no
control output unknown after reset on the patched RTL, its resynthesis at 666.6 ps and the grade's netlist, scan
shift through all 16 chains (433 or 434 flops), insertion delay 280.8 to 321.5 ps at the registers and 186.9 to
195.1 ps at the macros, SLVT 12.8% of 41,887 cells, the frozen outline, both netlists proved equal to the patched
RTL, and the feed points.

From the same clone, ``make handoff HANDOFF_RUN=release13`` and ``make handoff DESIGN=fast HANDOFF_RUN=release13``
wrote ``build/handoff`` and ``build/handoff_fast`` (origin: commit ``078698abf8bd``, work tree clean). Each passed
``make handoff-check`` (16 checks) and ``make handoff-check-bad`` (14 spoiled inputs caught). The grade's port
margins on its SS view are 68.5 ps on the bitmap inputs, 58.0 ps on ``out_ready``, 162.1 ps on ``in_ready`` and
164.3 ps on the gray outputs. ``doc/integration_fast_tables.inc`` was generated from this run, and its bump,
grid and pin tables equal release 1.2's.

CI (``.ci/run`` from a fresh clone with an empty home folder) failed at ``078698a`` in the grade's part: the
floorplan check's bad-input test "pin on the wrong edge" moved ``in_valid``'s pin only where the DEF marks it
``PLACED``, the grade's pins are ``FIXED``, so the spoiled copy equalled the original and the test reported the
check as blind. Commit ``375bcd4`` moves the pin in either case; CI there passed in 11 minutes 6 seconds on a
machine that had not built the design before, and its layouts had the release run's SHA-256 (release 1.1
``c36dc263c181...``, ECO 1 ``c705e0411a7c...``, the grade ``9dd8eb26cf5b...``).

After the release, the hand-off check also holds the three Liberty views to their corners: every output's
clock-to-output arc from ``clk`` and the clock's latest insertion must fall from SS to TT to FF (commit
``167d1ee``: 17 checks, and 15 spoiled inputs caught, the new one an FF view carrying the SS delays). On the folders
of both designs, built from layouts with the release run's SHA-256, it passes: the FF arcs are at most 0.58 of the
SS ones. CI passed there in 11 minutes 1 second.

Whole sign-off runs for release 1.3: four (``fast_s1``, ``fast_s2`` writing the record, and the two of
``release13``), the most that the release allowed; 20 since the first.

Targets and open points of release 1.3
--------------------------------------

These are the figures and open points of release 1.3, as its README gave them.


Each run is listed in ``runs/runs.csv``, and ``runs/`` holds a record of each run that decided something. Both
columns come from the release run ``release13``; release 1.2's figures there equal those of its own release run
``release12``, since make rebuilds its layout bit for bit.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.5 GHz grade
     - release 1.2 at 1.35 GHz
     - note
   * - ``clk`` period
     - 740.7 ps at most; the grade's goal 666.6 ps
     - 666.6 ps
     - 740.7 ps
     -
   * - throughput (pixels per lane per cycle)
     - at least 1.0
     - 1.0000
     - 1.0000
     - bench ``workload``
   * - latency (cycles, worst pixel)
     - at most 20
     - 12 (8.0 ns)
     - 12 (8.9 ns)
     - bench ``workload``
   * - setup slack in function at SS, TT, FF
     - not negative
     - +20.1, +128.4, +168.6 ps
     - +22.5, +134.6, +191.2 ps
     -
   * - hold slack in function at SS, TT, FF
     - not negative
     - +24.9, +15.1, +9.0 ps
     - +25.5, +15.3, +8.6 ps
     -
   * - setup and hold slack in scan shift
     - not negative
     - setup +1,295 ps at SS; hold +24.9, +14.6, +7.8 ps at SS, TT, FF
     - setup +1,213 ps at SS; hold +25.5, +15.3, +8.6 ps at SS, TT, FF
     -
   * - worst setup slack at SS after placement
     - -5% of the period or better
     - +19.4 ps (the grade's placement)
     - +11.7 ps (run ``place32``; the ECO starts after routing)
     -
   * - clock insertion delay at SS
     - at most 380 ps
     - registers 280.8 to 321.5 ps, macros 186.9 to 195.1 ps; mean arrival at the port registers 276.1 ps
     - registers 276.7 to 315.7 ps, macros 184.7 to 192.7 ps; mean arrival at the port registers 278.0 ps
     - ``make checks`` for the ranges
   * - static IR drop on the peak workload
     - at most 2.4% (3% at 1.25 times); goal 1.92%
     - VDD 1.48% (9.34 mV), VSS 1.64% (10.32 mV); 1.85% and 2.05% at 1.25 times, by linearity
     - VDD 1.45% (9.15 mV), VSS 1.52% (9.57 mV); 1.82% and 1.90% at 1.25 times, by linearity
     -
   * - left of the 3% for the chip at 1.25 times, at each design's own current
     - at least 0.6%
     - VDD 7.23 mV (1.15%), VSS 6.00 mV (0.95%), at 136.1 mA
     - VDD 7.46 mV (1.18%), VSS 6.93 mV (1.10%), at 129.6 mA
     - see below
   * - SLVT share
     - at most 32%
     - 12.8% of 41,887 cells
     - 12.8% of 42,421 cells
     - ``make checks``
   * - die area (outline frozen at RTL freeze)
     - at most 21,168 um2
     - 21,167 um2, 184.032 x 115.020 um, 1.600 : 1
     - the same
     -
   * - routing
     - M1 to M7 for signals, M8 and M9 for power
     - 0 router and 0 DRC violations; 14 gcell edges over the global router's reserve, none over its tracks
     - 0 router and 0 DRC violations; the ECO's nets routed incrementally over release 1.1's global routes
     -
   * - power on the peak workload (three-pixel 45-degree lines at full rate)
     - (estimate)
     - 68.6 mW: the macros' specified 36.8 mW, 31.1 mW in the logic (0.62 mW of it leakage), 0.70 mW on the
       nets that the macros drive
     - 65.3 mW: the macros' specified 36.8 mW, 27.8 mW in the logic (0.63 mW of it leakage), 0.63 mW on the
       nets that the macros drive
     - split by ``scripts/power_parts.py`` (runs ``pw_fast``, ``pw_eco1``)
   * - cells
     - about 80,000 (estimate)
     - 38,003 synthesized from the patched RTL at 666.6 ps, 41,887 placed
     - 38,047 synthesized from the patched RTL, 42,421 placed
     -
   * - wire length
     -
     - 328.8 mm
     - 340.4 mm
     -
   * - whole sign-off runs
     - about a dozen
     - 20 in all, 4 for release 1.3 (``fast_s1``, ``fast_s2``, and both designs in ``release13``)
     - 16 to release 1.2 (``eco1_s1`` and ``release12`` for it)
     - ``runs/runs.csv``

The grade draws 68.6 mW on the peak workload in run ``release13``. Split by ``scripts/power_parts.py`` from partial
runs of sign-off's power check on layouts with the release run's SHA-256 (``pw_fast`` and ``pw_eco1``, whose totals
of 68.574 and 65.261 mW equal the release run's): 18.5 mW of internal and 12.0 mW of switching power in the logic,
0.62 mW of leakage, 0.70 mW of switching on the nets that the macros drive, which sign-off books to the macros, and
the macros' specified 36.8 mW (1.6 mW a line macro, 2.2 mW a distance macro). Release 1.2 has 16.4, 10.8, 0.63, 0.63
and 36.8 mW. The specification gives the macros' power without a clock, so sign-off counts them at those figures for
both designs. Scaled to 1.5 GHz by linearity (740.7 / 666.6 = 1.111), the macros would draw 40.9 mW and the block
72.7 mW. The static drop is linear in the sink currents and no node takes more than its whole drop from the macros,
so with the macros scaled every node drops at most 1.111 times as much: VDD at most 1.65% and VSS at most 1.82% at
the peak, under the 1.92% goal, and 2.06% and 2.28% at 1.25 times, which leaves the chip at least 0.94% (5.9 mV) on
VDD and 0.72% (4.6 mV) on VSS. The grade's larger current also raises the chip's own drop on its way to the bumps,
so a chip path sized to release 1.2's share would not fit beside the grade (``doc/design_review.rst``, Review of the
1.5 GHz grade, row 5). A chip that takes either grade must meet the grade's share, which ``doc/integration.rst``
gives per rail.

The cell count is about half the plan's estimate, because the lanes came out at about 280 (distance) and 380
(bias) cells against the estimated 1,000 and 900. ``LANES`` is 32, the value that brings the count nearer
80,000. Timing into and out of the macros rests on their typical-only views, and their power on the specified
figures, so those figures are estimates.


What was closed and open at release 1.3:


Closed, for both designs: the function at each design's period, timing in both modes at every corner, the layout
and its rules, the IR drop on the peak workload within the goal of 1.92% per rail, the outline in the locked
limits, the frozen tables (ECO 1 on release 1.1's database; the grade's ports, pins, pin order and outline
against release 1.2's), the hand-off views and their check. The 1.5 GHz grade met its period at the first set of
levers, so no RTL change was needed. ``signoff/pending`` and ``tb/pending`` do not exist, because no item is
open.

Open points, each written down where it belongs (this is the one list):

* The 1.5 GHz grade's supply is a drop-in only for a chip path that meets the grade's share of the drop, which is
  smaller than release 1.2's (``doc/integration.rst``, 1.5 GHz grade). Its macro power at 1.5 GHz is an estimate
  by linearity from the specified figures.
* The grade keeps +20.1 ps of setup at SS, where the flow's own extraction read +15.8 ps. Its lanes are clocked
  25 ps later, which sign-off's port skew rule bounds: the worst port register, a lane register at the head of
  a scan chain, is 16.6 ps from the mean arrival against 33.3 ps.

* Only the static drop was analysed. The chip's own path to the bumps must stay within 7.46 mV (VDD) and 6.93 mV
  (VSS) at 1.25 times the peak power (``doc/integration.rst``), and the macro power under it is the specified
  figure, an estimate.
* ECO 1 stretches seven scan chains by 38 to 233 um each (964 um of scan wire in all), because only the chains
  of 433 flops could take a new flop with the lengths kept within one, and only one of them passes the framer.
  Scan shift keeps over 1.2 ns of setup slack; the repair put 5 buffers on those nets.
* The bench cannot reach a status beat loaded in the very first cycle after a core reset ends (the earliest
  beat leaves about 8 cycles after its request), and it keeps ``out_ready`` high during BIST, so the count
  during a BIST run is not tested.
* The sign-off command's default draw of mutants of the patched RTL leaves its one known survivor
  (``rtl/ebe_distance_lane.sv:135``, bit 0 of ``gx`` in ``2 ay <= ax``), equivalent by reasoning since the left
  side is even, and not proved by the command. Draws with other seeds, run as a probe, left 20 survivors in the
  frozen design's RTL; better tests in the patched bench catch 11, and ``runs/eco1.rst`` lists the other nine
  with the reason for each (one needs a fault run on another macro, which the twelve bench runs leave no room
  for).
* The ECO's 10 ps hold margin with FF alone covers the 8.3 ps by which sign-off's reference register for the ports
  read the ``scan_in`` paths worse than the flow did in one run (``s37``); that difference is measured, not
  bounded. ECO 1 met the same: the flow read 10.2 ps where sign-off read 5.4 ps, until the change kept
  ``out_ready`` off new paths.
* The macros' lead of 45 ps at FF rests on the 45 ps of hold slack that sign-off read at the macro inputs with a
  66 ps lead in one run (``s38``); at 48.1 ps of lead the release runs pass hold at every corner.
* The hand-off check takes the mean clock arrival from the flow's extraction (276.7 ps at SS), 1.3 ps under
  sign-off's (278.0 ps).
* ``make ir-layers`` reads the worst cell nodes 0.1 to 2.2 mV above sign-off (its sources are points where
  sign-off's are pin boxes); it is a diagnosis, not a sign-off figure.
* The DRC deck runs on a sample of the die's windows, chosen by the sign-off command.
* One-pixel lines and isolated pixels are class FLAT, so feature entries never shrink them (the plan's limits of
  the method).
* About 300 hold cells remain, most behind the input ports, whose minimum delay of 0 is the conservative reading
  of the port budget (``runs/hold_buffers.rst``).
* ``LANES`` = 16 routes clean through the ECO stage with the flow of release 1.1 (run ``route16_11``: setup
  +20.0 ps at SS, hold +8.3 ps at FF on the flow's extraction, 29,224 placed cells), but has no frozen outline and
  was not signed off, and ECO 1 was not applied to it.


How ECO 1 was built (release 1.2):

ECO 1 follows the rule for a change asked as an ECO. The frozen design's RTL and scripts are as in release 1.1,
and ``make`` rebuilds its database bit for bit (``make eco1-base-check`` compares the DEF's SHA-256 with the
release's). ``make eco1`` applies the patch to a copy, resynthesizes it, and runs ``eco/eco1.py`` on the routed
database after the post-route ECO stage: it writes the netlist change (8 flops and 53 gates), places the new
cells in free sites with every frozen cell locked, hangs the flops on the nearest clock leaf, stitches one into
each of eight of the shortest scan chains, and routes the changed nets; the flow's own ECO passes, final stage
and views follow. ``signoff/ebe_eco1.toml`` signs it off with the same limits and a ``[frozen]`` table that starts
from release 1.1's DEF. ``make signoff DESIGN=eco1`` signs off release 1.2, and ``make signoff DESIGN=base``
release 1.1 itself. ``runs/eco1.rst`` records where each cell went and what failed on the way.

.. list-table::
   :header-rows: 1

   * - ECO 1 (sign-off's frozen check)
     - figure
   * - cells added, removed, resized, moved
     - 66 (61 of the change, 5 buffers of the repair on stretched scan nets), 0, 0, 0; goals at most 80 added
       and 0 moved
   * - nets rerouted
     - 112
   * - scan chains
     - 433 or 434 flops each (6,942 in all), the same spread as before the change
   * - ports, pins, pin order, outline, placement of release 1.1
     - unchanged


Release 1.2
===========

Release 1.2 is the routed database of release 1.1 with ECO 1, the held output cycles in the status beats
(``runs/eco1.rst``). It was built from a fresh clone of commit ``57e6103``, where ``signoff lock`` finds the
locked limits, with an empty build folder, in one whole sign-off run: ``make signoff RELEASE=1`` (run
``release12``) rebuilt release 1.1 from synthesis to its final database, checked its DEF against the released
SHA-256 (``c36dc263c181...``, equal), applied ECO 1 and built its GDS and views, ran the whole sign-off of
``signoff/ebe_eco1.toml`` with the release bars, then the project's own checks with their bad-input tests on the
base layout and the checks of the ECO's layout against the patched RTL, in 26 minutes 15 seconds; the make exited
0. The sign-off compared its figures with the rows of ``ebe_eco1`` in ``runs/signoff.csv``, which run ``eco1_s1``
had written from the same layout (the ECO's DEF, sha256 ``c705e0411a7c...``, is the same in both runs).

Its verdict and checks::

    SIGNOFF PASS ebe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  placement    4 of 4 items passed, 67 s
    PASS  bench        16 of 16 items passed, 181 s
    PASS  slack        42 of 42 items passed, 293 s
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  frozen       5 of 5 items passed, 354 s
    PASS  lvs          7 of 7 items passed, 515 s
    PASS  routing      6 of 6 items passed, 605 s
    PASS  gatesim      24 of 24 items passed, 682 s
    PASS  mutants      2 of 2 items passed, 787 s
    PASS  drc          3 of 3 items passed, 857 s
    PASS  ir           2 of 2 items passed, 911 s
    PASS  rtl          7 of 7 items passed, 949 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

The frozen check starts from release 1.1's DEF and keeps its ports, pins, pin order, outline and placement: 66
cells added, 0 removed, 0 resized, 0 moved, 112 nets rerouted. The goals hold cells added to 80 (the change's 61
and room for repair), cells moved to 0 and the static drop to 1.92% at the peak. Setup is +22.5 ps at SS, hold
+8.6 ps at FF in both modes, the drop 1.45% (VDD) and 1.52% (VSS), as in release 1.1.

The project's own checks on the release build passed: on release 1.1's layout as before (reset, scan shift,
latency, layout, equivalence, feed points, each with its bad-input test), and on the ECO's: no control output
unknown after reset on the patched RTL, its resynthesis and the ECO's netlist, scan shift through all 16 chains
(433 or 434 flops), insertion delay 276.7 to 315.7 ps at the registers, SLVT 12.8% of 42,421 cells, the frozen
outline, and equivalence of the resynthesis and of the ECO's netlist with the patched RTL. ``make handoff
HANDOFF_RUN=release12`` then filled ``build/handoff`` from the ECO's views (16 files, commit ``57e6103``, work
tree clean); ``make handoff-check`` passed 16 checks and ``make handoff-check-bad`` caught 14 spoiled inputs.

Not checked: antennas (the kit has none), a hardened level and planted faults (none listed). The DRC deck ran on
the sample of windows that the sign-off command draws. Timing into and out of the macros rests on their
typical-only views, and their power on the specified figures, so those figures are estimates.

Release 1.1
===========

Release 1.1 was built from a fresh clone of commit ``9d4fffb``, where ``signoff lock`` finds the locked limits,
with an empty build folder, in one whole sign-off run: ``make signoff RELEASE=1`` (run ``release11``) rebuilt the
block from synthesis to the GDS and the hand-off views, ran the whole sign-off with the release bars and then the
project's own checks with their bad-input tests, in 20 minutes 5 seconds; the make exited 0. The sign-off
compared its figures with ``runs/signoff.csv``, which run ``s40`` had written from the same layout by ``make
signoff RECORD=1``, since a release run may not write the record.

Its verdict and checks::

    SIGNOFF PASS ebe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    6 of 6 items passed, 80 s
    PASS  bench        16 of 16 items passed, 149 s
    PASS  macros       11 of 11 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  crossings    7 of 7 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 256 s
    PASS  parasitics   3 of 3 items passed, 298 s
    PASS  electrical   13 of 13 items passed, 298 s
    PASS  slack        42 of 42 items passed, 309 s
    PASS  corners      11 of 11 items passed, 319 s
    PASS  lvs          7 of 7 items passed, 418 s
    PASS  routing      6 of 6 items passed, 553 s
    PASS  gatesim      24 of 24 items passed, 681 s
    PASS  power        3 of 3 items passed, 758 s
    PASS  rtl          7 of 7 items passed, 773 s
    PASS  drc          3 of 3 items passed, 779 s
    PASS  constrained  19 of 19 items passed, 802 s
    PASS  clocks       13 of 13 items passed, 802 s
    PASS  exceptions   3 of 3 items passed, 802 s
    PASS  sdc          21 of 21 items passed, 803 s
    PASS  mutants      2 of 2 items passed, 813 s
    PASS  ir           2 of 2 items passed, 860 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

The goals include the release's bar on the static drop::

    goals ir_drop_pct 1.5197 (at most 1.92)
    ir drop/VDD 1.4517 % (at most 2.4), 9.15 mV at clkbuf_0__08290_ (119.772, 81.27)
    ir drop/VSS 1.5197 % (at most 2.4), 9.57 mV at clkbuf_0__08287_ (119.556, 30.24)

The DEF (sha256 ``c36dc263c181...``) is that of run ``s39``, and every figure equals ``s39``'s but the
simulator's run time. ``make handoff HANDOFF_RUN=release11`` then filled ``build/handoff`` (16 files, made from
commit ``9d4fffb``, work tree clean), and ``make handoff-check`` (16 passed) and ``make handoff-check-bad`` (14
spoiled inputs caught) passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release11``
     - ``release10``
   * - setup slack in function at SS, TT, FF
     - +22.5, +138.3, +191.3 ps
     - +21.2, +139.9, +191.6 ps
   * - hold slack in function at SS, TT, FF
     - +25.5, +15.3, +8.6 ps
     - +28.2, +15.8, +4.7 ps
   * - setup and hold slack in scan shift
     - setup +1,212.4 ps at SS; hold +25.5, +15.3, +8.6 ps at SS, TT, FF
     - setup +1,226.5 ps; hold +28.2, +15.7, +3.2 ps
   * - mean clk arrival at the port registers at SS, TT, FF
     - 277.8, 209.2, 172.6 ps
     - 280.0, 209.0, 171.3 ps
   * - power on the peak workload, macros
     - 65.2 mW, 37.4 mW
     - 66.5 mW, 37.4 mW
   * - static IR drop, VDD and VSS
     - 1.45% and 1.52% (1.81% and 1.90% at 1.25 times)
     - 2.17% and 2.33% (2.72% and 2.91% at 1.25 times)
   * - cells synthesized, placed
     - 38,041 and 42,355, utilization 65.3%
     - 38,041 and 42,468, utilization 65.2%
   * - wire length
     - 338.9 mm
     - 338.0 mm
   * - coverage, mutants
     - lines 100%, branches 99.7%; 29 of 30 caught
     - the same
   * - router and DRC violations
     - 0 and 0
     - 0 and 0

The project's own checks on the release build: no control output unknown after reset on the RTL, the synthesized
and the final netlist; all 16 chains shift with their lengths and polarities; insertion delay 276.4 to 315.6 ps at
the registers and 184.7 to 192.6 ps at the macros at SS; SLVT 12.9% of 42,355 cells; the frozen outline and its
aspect of 1.600; the synthesized and the final netlist equal to the RTL; the configured feed points equal to the
grid stage's. Each check failed on its spoiled input.

Not checked: antennas (the kit has none), a hardened level and planted faults (none listed). The DRC deck ran on
46 of the 228 windows of the die, the sample that the sign-off command draws. Timing into and out of the macros
rests on their typical-only views, and their power on the specified figures, so those are estimates. Whole
sign-off runs for release 1.1: six (``s36`` to ``s40`` and ``release11``); ``s37`` failed hold at FF
(``runs/ir_grid2.rst``).

Release 1.0
===========

Release 1.0 was built from a fresh clone of commit ``3128eb6``, where ``signoff lock`` finds the locked limits,
and an empty build folder, in two whole sign-off runs one after the other:

1. ``make signoff`` (run ``signoff35``) rebuilt the block from synthesis to the GDS and the hand-off views, ran the
   whole sign-off (``SIGNOFF PASS ebe: 29 passed``) and then the project's own checks with their bad-input tests,
   all passing, in 17 minutes 26 seconds.
2. ``signoff run signoff/ebe.toml --release --out build/signoff/release`` (run ``release10``) ran the release bars
   on the same build in 13 minutes 13 seconds, with nothing open.

Its verdict and checks::

    SIGNOFF PASS ebe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    6 of 6 items passed, 59 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  macros       11 of 11 items passed, 102 s
    PASS  bench        16 of 16 items passed, 111 s
    PASS  crossings    7 of 7 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  parasitics   3 of 3 items passed, 241 s
    PASS  electrical   13 of 13 items passed, 242 s
    PASS  slack        42 of 42 items passed, 248 s
    PASS  corners      11 of 11 items passed, 251 s
    PASS  lvs          7 of 7 items passed, 330 s
    PASS  routing      6 of 6 items passed, 446 s
    PASS  gatesim      24 of 24 items passed, 594 s
    PASS  drc          3 of 3 items passed, 628 s
    PASS  rtl          7 of 7 items passed, 637 s
    PASS  clocks       13 of 13 items passed, 661 s
    PASS  constrained  19 of 19 items passed, 661 s
    PASS  exceptions   3 of 3 items passed, 661 s
    PASS  sdc          21 of 21 items passed, 661 s
    PASS  mutants      2 of 2 items passed, 663 s
    PASS  power        3 of 3 items passed, 710 s
    PASS  ir           2 of 2 items passed, 784 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

Every figure of ``release10`` equals that of ``signoff35`` but the simulator's run time. ``make handoff
HANDOFF_RUN=release10`` then filled ``build/handoff`` (16 files, made from commit ``3128eb6``, work tree clean),
and ``make handoff-check`` and ``make handoff-check-bad`` passed (15 and 12 checks).

.. list-table::
   :header-rows: 1

   * - figure
     - ``release10``
   * - setup slack in function at SS, TT, FF
     - +21.2, +139.9, +191.6 ps
   * - hold slack in function at SS, TT, FF
     - +28.2, +15.8, +4.7 ps
   * - setup and hold slack in scan shift at SS
     - +1,226.5 and +28.2 ps; hold +3.2 ps at FF
   * - mean clk arrival at the port registers at SS, TT, FF
     - 280.0, 209.0, 171.3 ps
   * - power on the peak workload, macros
     - 66.5 mW, 37.4 mW
   * - static IR drop, VDD and VSS
     - 2.17% and 2.33% (2.72% and 2.91% at 1.25 times)
   * - cells synthesized, placed
     - 38,041 and 42,468, utilization 65.2%
   * - wire length
     - 338.0 mm
   * - coverage, mutants
     - lines 100%, branches 99.7%; 29 of 30 caught, 20 of 20 in control logic
   * - router and DRC violations
     - 0 and 0

The project's own checks on the release build: no control output unknown after reset on the RTL, the synthesized
and the final netlist; all 16 chains shift with their lengths and polarities; insertion delay 278.2 to 319.3 ps at
the registers and 182.2 to 187.4 ps at the macros at SS; SLVT 21.0% of 42,468 cells; the frozen outline and its
aspect of 1.600; the synthesized and the final netlist equal to the RTL. Each check failed on its spoiled input.

Not checked by these runs: antennas (the kit has none), a hardened level and planted faults (none listed). The DRC
deck ran on 46 of the 228 windows of the die, the sample that the sign-off command draws, also at the release.
Timing into and out of the macros rests on their typical-only views, and their power on the specified figures, so
those are estimates. Whole sign-off runs from the first to the release: eight (``runs/runs.csv``, column
``whole_signoff``). The first two failed and led to the fixes in ``runs/first_signoff.rst``, and runs
``signoff33`` and ``signoff34`` failed only the record, whose figures the workload and the hold cell changes had
moved and which was then renewed.
