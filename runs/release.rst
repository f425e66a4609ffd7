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
