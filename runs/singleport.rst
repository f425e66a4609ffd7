Single-port derivative
======================

The single-port design is release 1.6's low-power design with the eight distance macros ``u_dist0`` to
``u_dist7`` in the kit's single-port ``fakeram7_128x64``, the line macros' master, so that the netlist holds 20
``fakeram7_128x64`` and no register file (``doc/plan.rst``, Single-port derivative). It is laid out by the shared
flow with the low-power levers (``flow/grade_lowpower.tcl``) and the settings of ``flow/grade_singleport.mk``,
in ``build/singleport``, on the frozen die of 180.144 x 112.590 um (20,282.4 um2). Runs are those of
``runs/runs.csv``.

.. image:: singleport_units.png
   :width: 760

The picture (``make singleport-picture SINGLEPORT_PICTURE_RUN=sp_r2``, drawn by ``flow/compare_picture.py`` at
4 pixels a micron) shows the routed cells by unit of the low-power design with the BIST result ECO (run
``bist_s2``) and of the single-port design as laid out again with the BIST result patch (run ``sp_r2``). The
framer has left its strip at the east edge for the east end of the band between the distance rows, beside the
output pins, and the bias lanes fill the taller band. The sections up to the hand-off describe the first layout,
``sp_r1``, and the last section before the list of what was not run the second.

Floorplan
---------

The front strip (8.64 um) and the three columns of four line macros are the low-power design's. The distance
macros stand in two rows of four, west to east ``u_dist0``, ``u_dist4``, ``u_dist1``, ``u_dist5`` at the bottom
and ``u_dist2``, ``u_dist6``, ``u_dist3``, ``u_dist7`` at the top, at the line macros' pitch of 20.736 um, pins
facing east (``MY``). The rows end 0.344 um short of the core's east edge, the nearest place at which every pin
lies beside an M5 track, and the sliver is blocked. They start 29.5 um east of the line macros. Because one
master now serves both kinds, the flow tells the macros apart by instance name (``u_line``, ``u_dist``).

The pins are release 1.1's, moved onto the outline in their order on each edge, as for the low-power design.
Five bottom pins that lay between two register files of release 1.1 would land under a single-port macro, which
is twice as wide. The pin script moves each of them east to the first track past that macro, which keeps the
order (``--clear-shadows``). The four bottom pins east of release 1.1's rows (``scan_out[14]`` to
``scan_in[15]``) stand in the 2.16 um pin margin east of the bottom row.

Placement and global route
--------------------------

``sp_p1`` placed the design at 71.0% of the core with the flow's worst setup slack at SS of +15.7 ps and no
negative slack. The floorplan check passed its 20 items (utilization 0.684 against 0.684 planned, the rows of
distance macros, pin sides, 16 chains of 450 and 451 flops, 702 spares on their sites).

``sp_g1`` built the tree with two delay buffers ahead of the register tree. The macros lead the registers that
drive them by 51.7 ps at FF and 111.6 ps at SS, and the registers' insertion at SS is 200.0 to 350.5 ps. At
global route the flow read setup +9.6 ps and hold +5.3 ps. The router reported a single gcell edge one track
over its adjusted capacity, with free tracks left::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
      (  49.3,    9.4) um  router 10/16 after reserve;  estimate M2 0.33, M4 0.50, M6 0.44

.. image:: singleport_congestion.png
   :width: 760

The congestion map (run ``sp_g1``, ``make GRADE=singleport flow-congestion-picture``, an estimate from the route
guides) is hottest along the window spine east of the line macros and in the distance lanes, as in the low-power
design. The distance rows and their channels stay below 0.7 of their tracks. The worst path at SS runs inside one
bias lane (``g_group[2].g_lane[5].u_bias_lane.shift_x_q[0]`` to ``coverage_q[5]``), through logic alone, so it is
not caused by the floorplan. No change of the floorplan was needed, and detailed routing followed.

Detailed route and final
------------------------

``sp_r1`` routed with no router violation. The post-route ECO added one hold cell in scan shift (hold at FF from
-1.7 to +4.0 ps) and 14 more in the FF pass (to +10.2 ps), and changed nothing in function::

    final: slow corner, worst setup 11.9 ps, worst hold 24.8 ps
    final: fast corner, worst setup 172.6 ps, worst hold 10.2 ps
    final: total negative slack 0.0 ps setup, 0.0 ps hold
    final: 0 router violations, 0 wiring faults, 0 unrouted nets, 0 floating supply pins, placement legal

.. list-table:: Release 1.6's low-power design against the single-port design (sign-off figures)
   :header-rows: 1

   * - figure
     - ``release16`` / ``release17``
     - ``sp_layout1`` on the layout of ``sp_r1``
   * - die
     - 174.528 x 109.080 um (19,037.5 um2)
     - 180.144 x 112.590 um (20,282.4 um2), the goal of 20,283 um2 met
   * - synthesized and placed cells
     - 36,189 and 42,723
     - 37,121 and 42,683
   * - setup at SS in function
     - +19.1 ps
     - +17.4 ps (1.7 ps less)
   * - hold at FF in function and in scan shift
     - +9.3 and +9.3 ps
     - +9.1 and +4.2 ps (0.2 and 5.1 ps less)
   * - clock arrival at SS (latest register, in scan shift)
     - 336.9 ps
     - 371.1 ps, under the 380 ps limit
   * - power on the workload, static drop on the worse rail
     - 62.30 mW, 1.61%
     - not measured (the sign-off check stops, see below)
   * - router and DRC violations, wire
     - 0 and 0, 326.9 mm
     - 0 and 0, 338.8 mm

Facing west: trial ``sp_r0g``
-----------------------------

The plan's review found that the east macro of each row faces the 2.16 um pin margin with no channel
(``doc/design_review.rst``, Review of the single-port distance row, row 1), and proposed turning the distance
macros to face west. ``sp_r1`` had already routed with the pins facing east, with no router violation and with
the distance rows below 0.7 of their tracks on the congestion map. The trial ``sp_r0g`` (``--distance-pins-west``
in ``build/singleport_r0``, the same netlist and pins) placed the macros facing west and ran to global route::

    sp_r1   global_route: worst setup 9.6 ps, hold 5.3 ps   1 gcell edge over its adjusted capacity by 1 track
    sp_r0g  global_route: worst setup 8.8 ps, hold 5.4 ps   2 gcell edges over by 2 tracks; all have free tracks

Facing west gained nothing that global route shows, so the layout keeps the pins facing east, and the sign-off's
DRC and LVS of ``sp_r1`` (both passed) answer the review's concern for this layout.

Sign-off runs
-------------

The early run on the placed DEF (``early_singleport``) passed every check that it makes. The partial run
``sp_layout1`` took every check of the routed layout except the function checks (run separately as
``sp_function``) and ``rebuilt``::

    PASS  slack        42 of 42 items passed, 305 s
    PASS  corners      11 of 11 items passed, 309 s
    PASS  lvs          7 of 7 items passed, 400 s
    PASS  routing      6 of 6 items passed, 524 s
    PASS  drc          3 of 3 items passed, 703 s
    PASS  clocks       13 of 13 items passed, 733 s
    ERROR frozen       0 of 1 items passed, 220 s
    ERROR power        0 of 1 items passed, 744 s
    ERROR ir           0 of 1 items passed, 744 s
    ERROR goals        2 of 6 items passed, 0 s

Every other check there passed (placement, grid, size, macros, structure, crossings, equivalence of the final
netlist with the single-port RTL, parasitics, electrical, exceptions, constrained, sdc, rtl). Three checks
stopped on the register file that the single-port design no longer has:

* The frozen check reads release 1.6's DEF, its start, with the configuration's macro views only, and stopped on
  the register files there. That was the configuration's fault, not the command's: once the configuration
  names ``fakeregfile_128x64`` with its model, the frozen check passes (ports and pin order, run ``sp_retry1``),
  and the macros check notes that the layout places none. Its pending row was removed.
  ``make singleport-pin-order`` stays as a second check of the pins.
* The locked limits give each macro master its specified power, and the power check asks for every master
  named there in the layout. ``sp_retry1`` ran it again on signoff 1.6d with the same result::

      error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

  A configuration can tighten the locked limits but not drop an entry, so the power and drop checks, and the
  goals of 58.0 mW and 1.61%, stay in ``signoff/pending`` with reasons that start with ``tool:``.

``sp_function`` ran the released function's bench (with release 1.7's bench patch, before this design's own)
with coverage and mutants: 12 runs passed, 100% of lines and branches, 29 of 30 mutants and 20 of 20 in control
logic caught, throughput 1.0 and latency 12 cycles.

Power and drop by measurement
-----------------------------

``make singleport-measure`` stands in for the two pending checks. ``scripts/measure_config.py`` writes a
measurement configuration (``build/singleport/measure.toml``, not committed): the single-port configuration with
the locked limits merged in, less ``power.macro_mw`` of the register file, so that every macro counts at its
specified 1.6 mW. The sign-off command's own power and drop checks then run on it with ``--only power,ir``, and
``scripts/measure_goals.py`` holds the figures to the configuration's goals (it failed on a copy of the report
with the power raised by 1 mW and the drop left out, ``make singleport-measure-bad``). The run signs nothing off.
Run ``sp_measure1``::

    PASS  power        3 of 3 items passed, 258 s
    PASS  ir           2 of 2 items passed, 333 s
        total        57.81 mW on the run test=workload, mode func, corner SS
        drop/VDD     1.3871 % (at most 2.4), 8.74 mV at clkbuf_3_1__f__08559_ (9.774, 81.81)
        drop/VSS     1.526 % (at most 2.4), 9.61 mV at output4189 (177.741, 81.54)

``make power-patterns PATTERN_CONFIG=build/singleport/measure.toml PATTERN_PREFIX=singleport`` (run
``sp_patterns1``) ran the power check on the other patterns. Against release 1.6 (``runs/lowpower.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``lowpower_s1`` (release 1.6)
     - ``sp_measure1``, ``sp_patterns1``
   * - power on the workload; leakage; clock; macros
     - 62.30; 0.67; 5.62; 36.8 mW
     - 57.81; 0.63; 5.41; 32.62 mW
   * - power on one-pixel, two-pixel, blank, random traffic
     - 49.33, 49.20, 49.53, 50.33 mW
     - 44.66, 44.54, 44.88, 46.40 mW
   * - leakage on the same four patterns
     - 0.710, 0.671, 0.796, 0.719 mW
     - 0.680, 0.639, 0.777, 0.696 mW
   * - static drop at the peak, VDD and VSS
     - 1.36%, 1.61%
     - 1.39%, 1.53%

The workload draws 4.49 mW less, within 0.19 mW of the 58.0 mW goal: the macros save 4.18 mW as the power check
counts them (32.62 mW, Liberty's pin power on top of the specified 32.0 mW), and the logic, clock and leakage
save 0.31 mW more. Every other pattern falls by 3.9 to 4.7 mW, and leakage falls on each. The VDD drop rises by
0.03 points, the VSS drop falls by 0.08. The macros' power is their specified figure and their views are
typical only, so these figures are estimates.

Own checks, hand-off and whole sign-off
---------------------------------------

The layout was built again from the committed files on a new machine (``sp_layout2``: the same figures as
``sp_r1``, 42,683 placed cells and 338.8 mm of wire; release 1.6's DEF rebuilt with its released hash).

``make singleport-checks`` (run ``sp_checks1``, 2 min 19 s) passed every check, and each caught its bad inputs:

* four-state reset, idle and with traffic (6,144 pixel and 3 status beats), on the RTL, the synthesized and the
  final netlist: 24 control bits known in every cycle after reset;
* scan shift through all 16 chains of 450 and 451 flops (7,207 flops, 108 spare flops on none);
* insertion of ``clk`` at SS: 7,335 sinks, macros included, worst 347.9 ps (limit 380 ps);
* SLVT share 14.3% of 42,683 cells, the frozen outline and its 1.6 : 1 aspect;
* equivalence of the synthesized (8 s) and final (18 s) netlists with the single-port RTL;
* the feed points of the configuration against the grid stage (64 and 60), and the floorplan with every spare
  on its listed site and off the chains;
* the spares' reach: 0 of 41,981 placed cells lie farther than 20.8 um from a spare of some kind (the farthest,
  in the bias lanes, 20.6 um).

``make handoff DESIGN=singleport`` and ``make handoff-check`` passed 19 checks on 18 views (run ``sp_handoff1``,
views of ``sp_layout2``, drop of ``sp_measure1``), and ``make handoff-check-bad`` caught 19 spoiled copies. The
port margins at SS are 87.2 ps on the bitmap inputs, 76.5 ps on ``out_ready``, 189.3 ps on ``in_ready`` and
230.3 ps on the gray outputs, from a mean arrival of 303.4 ps on the flow's extraction.

Two whole sign-off runs of ``signoff/ebe_singleport.toml`` were made. ``sp_signoff1`` (8 min 38 s) passed 26
checks and failed only the record, which had no row for the design; ``sp_signoff2`` wrote the record::

    PASS  slack        42 of 42 items passed
    PASS  frozen       2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    OPEN  goals        4 of 6 items passed
    SIGNOFF OPEN ebe_singleport (not signed off): 26 passed; open: power, ir, goals; not applicable: antenna,
    rebuilt, levels, faults, record

Setup at SS is +17.4 ps in function (release 1.6: +19.1 ps), at TT +127.7 ps and at FF +184.3 ps; hold at FF is
+9.1 ps in function and +4.2 ps in scan shift (release 1.6: +9.3 ps in both), the latter from ``scan_in[13]`` into
the distance row's hold register. The mean arrival of ``clk`` at the port registers is 304.7, 223.1 and 179.0 ps
at SS, TT and FF (release 1.6: 288.1, 213.2, 172.9 ps). The bench's mutants: 30 of 30 caught and 20 of 20 in
control logic; lines and branches 100% (806 and 393); the goals of throughput, latency (12 cycles) and die area
passed, and ``power_mw`` and ``ir_drop_pct`` had no figure.

Function of the single-port design
----------------------------------

The bench patch of this design (``eco/singleport_bench.patch``, no added runs) replays cases after the released
part of five runs with new timing, and checks every beat at the ports. With it the sign-off bench passed all
twelve runs (``sp_bench_patched``), and without it as well (``sp_bench_base``). Three wrong copies of the
distance row, with its assertions removed, each failed five of the twelve runs:

.. list-table::
   :header-rows: 1

   * - test
     - run
     - wrong copies that fail it (dropped held write, wrong half, never held)
   * - ``midrow_config`` replayed with one lost cycle after every word and ``out_ready`` low at random
     - ``midrow_config``
     - all three: ``pixel beat 516 ... first wrong pixel x = 131 expected 1 got 6``
   * - a core reset in row 10 while writes are held, then the case replayed whole
     - ``reset`` seeds 1 and 3
     - all three: ``pre-reset pixel beat 516``
   * - a status request between every two bitmap words (3,068 requests)
     - ``random2``
     - all three: beat 519 (dropped, never held), beat 520 (wrong half)
   * - gaps of 0 to 4 lost cycles after each lead gap of 0 to 4, one lost cycle before every ``in_eof`` word
     - ``random1``
     - not seen alone: the released part of the run already fails on each copy and stops at 20 errors

The count of held writes (``make singleport-held-writes``, a monitor bound into the distance row, outside the
sign-off bench) gives, with the bench patch: ``random1`` 340 loads and 340 lands (35 stalled cycles with a write
held), ``random2`` 1,359, ``midrow_config`` 992 (65 stalled), ``reset`` seeds 1, 2 and 3 2,094, 2 and 2,137
(one held write dropped by each reset, which the plan allows), and none in ``workload``, ``malformed``, ``edges``
and ``tap_bist`` (the same counts again in ``sp_held2``). The two ``tap_fault`` runs first stopped in this
count's simulator (``sp_held2``), on release 1.7's RTL as well, while the sign-off bench passed them; see
`The tap_fault runs overran the bench's arrays`_. With the bench patch's larger arrays both pass and load no
held write, and the count passes on all twelve runs (``sp_held3``). The count failed as it should on a copy
whose hold never loads.

``make singleport-lanes16`` ran the ten runs that use the function cases at 16 lanes against the model's cases
generated at 16 lanes, and all passed. It failed on a copy that addresses each macro with the other bank's
address and on an expected file with one bit flipped.

``make singleport-mutants`` drew 30 mutants over the lines of the single-port patch (seed 1438,
``tests/mutants/singleport.txt``) and ran each on the sign-off bench with the assertions stripped. Before the bench
patch existed (``sp_mutants1``) 26 were killed and 4 survived; with it (``sp_mutants2``, 986 s, four at a time) the
same 26 were killed and the same 4 survived, and so again with the larger bench arrays (``sp_mutants3``). Each
survivor was then worked through the RTL and run on many more seeds in the project's simulator (run ``sp_stress1``,
assertions stripped, four at a time): on each of ``distance_row_72_operator`` and ``distance_row_125_operator``,
``random1``, ``random2`` and ``malformed`` with seeds 1 to 400 (1,200 passed), ``midrow_config`` and ``reset`` with
seeds 1 to 120 (240 passed), ``workload``, the blank frame, ``edges`` and ``tap_bist`` (4 passed), the ten runs at
16 lanes (passed) and twelve seeded runs on the sign-off bench (passed). The two ``tap_fault`` runs fail there on
the unmutated copy too.

* ``distance_row_125_operator`` enables every macro in every advancing cycle and repeats a bank's operation in a
  stall. A stall repeats the write-back into the bank whose read the pending capture takes (723,582 stall
  cycles counted by a probe), and the capture is undisturbed only because the macro model leaves its read data
  alone on a write; the unmutated design never relies on that, since its writes land at the edge of the
  capture. ``make singleport-mutant-stress`` (``tests/mutant_stress/run.py``) kills it: with two variants of the
  macro model that show the old or the new word on a write, the unmutated copy passes ``random1`` and
  ``random2`` and the mutant fails both on each variant. The check failed as it should when the unmutated copy
  was given as the mutant.
* ``distance_row_72_operator`` reads in gaps and in row 0. The read data never reaches the lanes, since the
  capture follows ``read_valid``, and a read that meets a due write-back holds it one advancing cycle with the
  same data and address. The held write could be lost only if its bank were read again in the next cycle, which
  needs a word taken at ``t`` with slot 0 while a valid slot 0 at ``t - 3`` left a write-back due; the front
  end's spacing of words (``wait_count``) makes the two contradict. The probe counted 191,454 added holds and no
  held write that met its bank again. Equivalent at the ports by this reasoning and the runs; no proof was run.
* ``mbist_195_stuck`` and ``mbist_196_stuck`` change the reset value of the BIST's distance-macro enables, which
  the wrapper (``ebe_sram_sp``) uses only while the BIST selects the macros; the select is reset in the same
  branch and all three load from the plan registers at the first edge out of reset. Equivalent by reasoning
  only; no proof was run.

The tap_fault runs overran the bench's arrays
---------------------------------------------

A probe bound into the front end (a scratch monitor, not committed) found that in the ``tap_fault`` runs the
bench offered words whose ``in_cfg``, ``in_sof`` and ``in_eof`` read unknown, from cycle 56,065, where the
front end's skid assertion then failed. Those runs plan 17,333 input words and 36,352 pixel beats, and the
bench's arrays hold 16,384 words and 32,768 beats (``MAX_WORDS``, ``MAX_BEATS``). A word or beat past the end is
dropped when written and reads back unknown in the project's four-state simulator and as 0 in the sign-off's
two-state one. So in the sign-off bench the last 949 words of the frame checks (the end of the stripe, the frame
that ends with both markers, its background row, two configuration packets, a status request and the random
row) were sent as empty bitmap words, and 3,584 planned pixel beats had no stored expectation. The sign-off bench
still passed both runs, and how it compared the beats past its array was not traced. This holds for release
1.7's bench, whose two ``tap_fault`` runs are the same.

The single-port bench patch now gives the bench 32,768 words and 65,536 beats, and a testbench fault wherever a
word, a status beat or the pixel beats do not fit. With it:

* the sign-off bench passed its twelve runs on the single-port RTL (``sp_bench_fix``), and the function checks
  with coverage, mutants and the netlists' gate simulation ran again (``sp_function2``: bench 16 of 16 items,
  lines 806 of 806 and branches 393 of 393, mutants 30 of 30 and 20 of 20, gate simulation of both netlists 24
  of 24);
* the two ``tap_fault`` runs pass in the project's simulator, 62,722 and 62,705 cycles where they stopped at
  55,655 (``sp_held3``), as do the 16-lane runs and the macro-variant mutant check;
* the guard failed as it should on a copy with the old sizes: ``testbench fault: word 16384 does not fit in
  16384 words`` at cycle 40,771;
* release 1.7's RTL (``build/verify/src``) with a copy of its bench given the same sizes and guards passed both
  ``tap_fault`` runs in the project's simulator (63,161 and 63,144 cycles), so the words that its sign-off bench
  did not send would not have failed the released design. That copy is a probe and is not committed.

The three wrong copies of the distance row were not run again with the larger arrays.

Laid out again with the BIST result patch
-----------------------------------------

The single-port design carries the same test access port and BIST as the low-power design, so its copy takes
the BIST result patch (``runs/bist_result.rst``) ahead of its own patch, which was rebased onto it (only the line
numbers of one hunk changed). It was laid out again from synthesis by the same flow and settings (run ``sp_r2``),
since no layout of it was released that an ECO would have to keep. Its bench takes the BIST result test's bench
patch after its own.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sp_r1`` (``sp_signoff2``, ``sp_measure1``)
     - ``sp_r2`` (``sp_signoff3``, ``sp_measure3``)
   * - sign-off
     - SIGNOFF OPEN, power, drop and their goals open
     - SIGNOFF OPEN, the same three open, every other check passed
   * - setup at SS, TT, FF in function
     - +17.4, +127.7, +184.3 ps
     - +10.4, +117.5, +175.9 ps
   * - hold at FF in function and scan shift
     - +9.1 and +4.2 ps
     - +9.3 and +6.9 ps
   * - insertion delay at SS, mean arrival at the port registers
     - up to 347.9 ps, 304.7 ps
     - up to 364.8 ps, 315.5 ps
   * - power on the workload, clock, leakage (measurement)
     - 57.81, 5.41, 0.63 mW
     - 58.14, 5.54, 0.63 mW
   * - power on the one- and two-pixel lines, a blank frame, random traffic (measurement)
     - 44.66, 44.54, 44.88, 46.40 mW (``sp_patterns1``)
     - 44.88, 44.75, 45.05, 46.59 mW (``sp_patterns2``)
   * - drop, VDD and VSS (measurement)
     - 1.39% and 1.53%
     - 1.32% and 1.55%
   * - synthesized and placed cells, SLVT share, wire
     - 37,121 and 42,683, 14.3%, 338.8 mm
     - 37,297 and 41,475, 13.4%, 331.4 mm
   * - coverage, mutants of the default draw
     - 806 of 806 lines, 393 of 393 branches; 30 of 30
     - 808 of 808 lines, 395 of 395 branches; 29 of 30, 20 of 20 in control
   * - port margins on the SS view: bitmap inputs, ``out_ready``, ``in_ready``, gray outputs
     - 87.2, 76.5, 189.3, 230.3 ps
     - 110.7, 53.1, 241.6, 212.3 ps

The power tool rows were tried again in ``sp_signoff3``, and once more in ``sp_tool_retry4`` (``--only power,ir``
on the same layout rebuilt bit for bit, signoff 1.6d), and stopped as before (``power.macro_mw:
fakeregfile_128x64 must be a macro of the layout, with a power above zero``). On the measurement configuration
the new layout draws 0.33 mW more and misses the design's goal of 58.0 mW by 0.14 mW, so ``make
singleport-measure`` now fails; the drop stays within its goal of 1.61% by 0.06 points. The RTL change moved
synthesis onto another mapping, as it did for the low-power design's trial layout (``runs/bist_result.rst``, A new
layout first); no other layout of the single-port design was tried. The hand-off check passed its 19 checks and
caught 19 spoiled copies (``sp_handoff2``), and the BIST result test passed all 364 points on the single-port
copy. Its other own checks passed as before: the pins against the low-power layout, the 16-lane
cases, the mutant draw (the same 26 killed and the same 4 survivors, in 1,449 s), the macro-variant stress, and
the held writes in all 12 bench runs.

What was not run
----------------

* The sign-off's power and drop checks on ``signoff/ebe_singleport.toml``: they stop on the locked register-file
  power (``signoff/pending``). The figures above are the same checks' on the measurement configuration, which
  signs nothing off; they rest on the macros' specified power and typical-only views, so they are estimates.
* A frame start while a write is held was not reached at 32 lanes: the six background rows and the flush word
  separate frames, and the lost cycle before each ``in_eof`` word is the nearest test. A copy whose core reset
  keeps the hold flags was not run; it is expected to be invisible at the ports.
* Release 1.7's bench keeps its 16,384-word and 32,768-beat arrays, since a released bench is not changed; its
  two ``tap_fault`` runs send the last 949 words of their frame checks as empty words and store no expectation
  for 3,584 of their beats.
* No proof for the three mutant survivors that stand equivalent by reasoning.
