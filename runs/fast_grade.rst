1.5 GHz grade
=============

The 1.5 GHz grade is the RTL of release 1.2 laid out anew at a ``clk`` period of 666.6 ps, with release 1.2's
outline, pins and bumps (``doc/plan.rst``, Speed grade at 1.5 GHz). This record follows it from the first
placement at the new period to sign-off. Runs are those of ``runs/runs.csv``, and slacks are at SS unless
stated.

.. image:: fast_units.png
   :width: 700

The picture shows the grade's routed cells by unit (``make GRADE=fast flow-unit-picture``, from the final DEF of
runs ``fast_s2`` and ``release13``). The floorplan is release 1.2's: the same macros, pins and grid, with the
distance lanes in pixel order east of the spine and the bias lanes between the rows of distance macros.

Late paths before any lever
---------------------------

Run ``fast_p0`` is the flow of release 1.2 with nothing changed but the constraints' period and the crossings'
bounds (666.6 ps). Synthesis met its own estimate of the clock by 5 ps (38,023 cells). At placement, with ideal
clocks, 128 endpoints missed by up to 38.9 ps (TNS -1,989 ps), in four classes
(``scripts/path_classes.tcl`` lists the endpoints, ``scripts/path_classes.py`` groups them by unit and register):

.. include:: fast_grade_classes_place.inc

The first class is the one that limits release 1.2 as well. The router's account of its worst path after the
clock tree (``report_failing_paths``) splits it into 485 to 538 ps of logic in 19 to 20 gates, 17 to 32 ps of
wire over 23 to 35 um, and 9 to 23 ps of skew against the path: the spine's registers were clocked at about
317 ps and the width registers at about 274 ps. Most of its gates were already SLVT, so the threshold lever had
little left there, and the wire, even at its best route, could give back under 30 ps. The paths from the active
configuration into the bias lanes lose 150 ps in their first two stages, a bit that fans out to 14 pins and a
buffer that drives 34 more across the lane field, and most of their other gates were LVT.

After the clock tree and global routing (propagated clocks, port budgets from the mean arrival) the worst setup
slack was -36.2 ps over 1,092 endpoints, and two classes appeared that the placement could not show:

* ``rst_n`` into the first stage of its synchronizer missed by 38.7 ps with one buffer on the path. Its input
  delay of 333 ps counts from the mean clock arrival (about 320 ps with the late derate at that register), and
  ``-ignore_clock_latency`` takes the clock only off the capture side, so a bound of one period (666.6 ps)
  leaves the port nothing. No layout meets it.
* 953 endpoints were scan enable pins, missing by up to 18.2 ps: the flow reads the function constraints with
  ``scan_en`` free, so ``scan_en`` was timed into every SE pin within one ``clk`` period, a path that no mode
  has (sign-off holds ``scan_en`` low in function and high in scan shift, so neither mode times it).

Levers
------

Each lever below was chosen from these paths and judged at global routing, with the runs side by side.

.. list-table::
   :header-rows: 1

   * - run
     - levers
     - placement (ps)
     - clock tree (ps)
     - global route (ps)
   * - ``fast_p0``
     - none
     - -38.9
     - -33.8
     - -36.2
   * - ``fast_a0``
     - function constraints read with ``scan_en`` held low, ``rst_n`` bound of one period plus the insertion limit
     - +29.4
     - +18.4
     - +8.4
   * - ``fast_a``
     - as ``fast_a0``, and the lanes clocked 25 ps later
     - +29.4
     - +18.6
     - +7.7
   * - ``fast_b0``
     - as ``fast_a0``, at high effort
     - +29.4
     - +14.0
     - +9.7
   * - ``fast_b``
     - as ``fast_a``, at high effort
     - +29.4
     - +25.5
     - +18.4

Constraints as sign-off reads them. With ``scan_en`` held low (``constraints/ebe_func_scan_off.sdc`` read after
the grade's function constraints, as sign-off's function mode reads them) the same netlist placed with +29.4 ps
instead of -38.9 ps. The lanes' paths did not change their logic; timing-driven placement had spent its effort on
a net of 7,000 loads whose paths no mode has. Hold of the shift paths is repaired in the scan shift sessions of
the clock tree and post-route ECO stages, as before.

Bound on ``rst_n``. The grade bounds ``rst_n`` to one period plus the 380 ps insertion limit (1,046.6 ps), with
the reason in the constraints. The port then keeps about as much time inside as every other input. This changes
no other path.

Lanes clocked later. Every path out of the lanes, into the distance macros' write ports and into the framer,
had at least 128 ps of slack at global routing, and the paths into them missed. The lanes sit behind the four
lane group clock gates, so one buffer behind each gate (``BUFx2`` LVT, 25 ps at SS) delays every lane register
alike and moves no path inside a lane. The latest lane register stays at 333 ps, under the 380 ps limit. On its
own, at normal effort, the repair spent the skew elsewhere (+7.7 ps against +8.4 ps without it); at high effort
it gained 8.7 ps (+18.4 against +9.7 ps).

High effort. Setup repair at high effort places again around the logic it changes, and took the clock tree stage
from about 1.3 to 2.5 minutes. With the later lane clocks it gained 10.7 ps at global routing.

Placement of the spine against the lanes and the spine nets on M5 to M7 were not applied: the wire of the worst
class was 17 to 32 ps, its best route under 5 ps, and after the levers above no class was limited by wire.
SLVT stayed at the repair's choice (12.8% of cells in the signed-off layout), far under the 32% share.

What failed on the way
----------------------

Partial sign-off of the first routed layout (``fast_t1``: timing and the frozen table) passed setup at +28.3 ps
and hold at +6.8 ps (scan shift, FF), where the flow's own extraction had read +16.9 ps. It failed twice:

* The frozen table: 221 pins had moved and ``clk`` and ``rst_n`` had swapped places on the top edge (``clk``
  at x = 87.084 um, was 95.244 um). The pin placer spreads the pins in their regions by the netlist it reads, and
  the grade's netlist is its own. The pins stage of the grade now puts every signal pin where release 1.2's final
  DEF has it, with its layer and shape (``flow/pin_places.py``), and the table passes.
* Electrical: 23 pins of the scan enable tree read up to 0.330 ns of slew against 0.32 ns at SS
  (``rebuffer13020/A``, one ``INVx2`` driving 23 inverters over 35 um). With ``scan_en`` held low no timing
  repair had buffered that tree, and the flow's extraction read it just under the limit. The grade's placement
  now repairs slew and load again with a fifth of each limit in hand, nets of ports under case analysis
  included.

The second layout (``fast_t2``, +11.0 ps at SS, the pins moving the placement) then failed electrical on one
port: ``trst_n`` drove six flops and a buffer straight from its pin. At high effort setup repair takes out
buffers that do not pay, and it had taken the port's own. The grade keeps every port buffer
(``set_opt_config -keep_port_buffers 1``). The third layout (``fast_t3``) passed every timing check: setup
+20.1 ps at SS, +128.4 at TT and +168.6 at FF; hold +9.0 ps in function and +7.8 ps in scan shift at FF.

The clock tree stage's own bound on the lanes' clock was seen to fail once: with the bound set to 300 ps in a
scratch copy of the grade's script, the stage stopped with "the latest lane register is clocked at 323.5 ps,
over 300.0" (on the placed layout of ``fast_t3`` at four threads).

Sign-off
--------

The first whole run of the grade (``fast_s1``) passed every check but power and IR, which stopped because the
configuration named the workload by plusargs that no bench run had (the command names the run
``test=workload,period_ns=0.6666``); the goals check then missed the drop it needed. A partial run of power and
IR alone on the same layout passed, and the second whole run, ``fast_s2`` (``make signoff DESIGN=fast RECORD=1``),
gave ``SIGNOFF PASS`` with 29 checks passed and wrote the grade's record. The project's own checks on the grade's
layout passed with it: four-state reset on the RTL and both netlists, scan shift through all 16 chains,
insertion delay, SLVT share and outline, equivalence of the synthesized and final netlists with the patched RTL,
and the feed points.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 740.7 ps (``release12``)
     - 1.5 GHz grade at 666.6 ps (``fast_s2``, and ``release13`` alike)
   * - setup slack in function at SS, TT, FF
     - +22.5, +134.6, +191.2 ps
     - +20.1, +128.4, +168.6 ps
   * - hold slack at FF, function and scan shift
     - +8.6, +8.6 ps
     - +9.0, +7.8 ps
   * - clock insertion at SS, registers and macros
     - 276.7 to 315.7 ps, 184.7 to 192.7 ps
     - 280.8 to 321.5 ps, 186.9 to 195.1 ps
   * - mean clock arrival at the port registers at SS
     - 278.0 ps
     - 276.1 ps
   * - worst port register from that mean at SS
     - (within 37.0 ps)
     - 16.6 ps (within 33.3 ps), a lane register at a chain's head
   * - SLVT share
     - 12.8% of 42,421 cells
     - 12.8% of 41,887 cells
   * - power on the peak workload: logic (of it leakage), nets that the macros drive, macros' specified figure
     - 65.3 mW: 27.8 mW (0.63 mW), 0.63 mW, 36.8 mW
     - 68.6 mW: 31.1 mW (0.62 mW), 0.70 mW, 36.8 mW
   * - static drop at the peak workload, VDD and VSS
     - 1.45% (9.15 mV), 1.52% (9.57 mV)
     - 1.48% (9.34 mV), 1.64% (10.32 mV)
   * - wire length
     - 340.4 mm
     - 328.8 mm
   * - cells, synthesized and placed
     - 38,047 and 42,421
     - 38,003 and 41,887

The power rows are split by ``scripts/power_parts.py`` from the per-instance table of sign-off's power check, run
alone (``signoff run ... --only power`` with an ``--out`` of its own) on layouts that CI built at commit
``375bcd4`` with the release run's SHA-256: runs ``pw_fast`` (68.574 mW) and ``pw_eco1`` (65.261 mW), equal to
the release run's totals. The report books to each macro the switching of the nets that it drives, so its macro
sum is the specified 36.8 mW plus 0.70 mW (grade) or 0.63 mW (release 1.2); the first version of this record and
of the README read the 37.5 mW as the macros' own figure and scaled it to 41.7 mW at 1.5 GHz, where the specified
figure scales to 40.9 mW.
