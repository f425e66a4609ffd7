Bench, coverage and mutants
===========================

The function group of the sign-off command was run with ``make function`` (``signoff run signoff/ebe.toml
--only lock,design,bench,coverage,mutants``), first on the RTL of commit ``fadfe68`` and again on ``67c7feb``,
whose distance lanes have one stage. Each run took under 4 minutes on this machine. The figures below are from
the second run; the first differed only in the latency (14 cycles) and in the survivor's number (19).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design
     - 14 of 14 items passed
   * - bench
     - 12 runs, all ``BENCH PASS``; ``bench_pixels_per_lane_cycle`` 1.0000, ``bench_latency_cycles`` 12
   * - coverage
     - lines 100% (784 of 784), branches 99.7% (387 of 388); the bench does not reach the ``test_mode`` arm of
       the reset synchronizer
   * - mutants
     - 29 of 30 caught over all modules (96.7%), 20 of 20 in control logic

From the report::

    PASS  mutants      2 of 2 items passed, 201 s
            note: all: set aside by rule, without proof, and redrawn: 12. Each changes only a RAM's idle
                  pins, unused reads or order of words, or scan mode
            note: survivor 18 (all): rtl/ebe_distance_lane.sv:135: ...gradient_x[0] inverted in
                  '{1'b0, gradient_y, 1'b0} <= 5'(gradient_x)'

Survivor 18 cannot be caught by any test. The compare ``2 ay <= ax`` has an even left side, so it gives the same
answer for ``ax`` and for ``ax`` with bit 0 inverted. The command did not prove this within its time limit, so
the mutant stays listed as a survivor. An earlier draw had two more survivors: a threshold bit stuck at 0 in one
bias lane, which the reworked random cases now catch (the case generator checks that every threshold bit of
every lane changes a gray value), and a clock gate's test enable stuck at 0, which the command sets aside
because ``scan_en`` is held at 0 under ``[[inserted]]``.

Not run here: gate-level simulation of the final netlist, which needs the routed layout.
