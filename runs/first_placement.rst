First placement at both lane counts
===================================

The flow ran from synthesis to detailed placement at ``LANES=32`` (``build/flow``) and ``LANES=16``
(``build/flow16``). Both meet the placement target of -37 ps worst setup slack at SS with room: +11.7 ps and
+22.8 ps, with no failing endpoint. The slack includes the scan flops, the clock gates, the 5% derates (10% on
the macros) and the 22 ps setup uncertainty, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - ``LANES=32``
     - ``LANES=16``
   * - placed cells, taps and macros left out
     - 43,866
     - 31,140
   * - cell area (um2)
     - 6,587.2
     - 4,779.8
   * - utilization of the core, macros included
     - 0.634
     - 0.637
   * - SLVT share of the cells
     - 9.7%
     - 10.3%
   * - scan flops, in 16 chains
     - 8,169 (510 to 511 a chain)
     - 6,308 (394 to 395 a chain)
   * - flops left off the chains
     - 71
     - 71
   * - worst setup slack at SS (ps)
     - +11.7
     - +22.8
   * - total negative slack (ps)
     - 0.0
     - 0.0

The worst path at ``LANES=32`` runs inside a bias lane, from ``reports/place_setup.txt``::

    Startpoint: g_group[2].g_lane[0].u_bias_lane.feature_q$_DFF_P_
    Endpoint: g_group[2].g_lane[0].u_bias_lane.coverage_q[6]$_DFF_P_
     112.1  112.1 v g_group[2].g_lane[0].u_bias_lane.feature_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      38.6  332.7 ^ _66159_/CON (FAx1_ASAP7_75t_L)
      38.2  451.5 v _66196_/CON (FAx1_ASAP7_75t_L)
       0.0  665.9 ^ g_group[2].g_lane[0].u_bias_lane.coverage_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     -22.0  718.7   clock uncertainty
     -41.1  677.6   library setup time
            11.7   slack (MET)

The launching flop drives seven loads at 80 ps of slew, so its clock-to-output delay is 112 ps, against 60 to
70 ps on the other worst paths.

The 71 flops left off the chains all belong to the test access port: 39 run on ``tck`` alone and 32 are
asynchronously cleared by ``trst_n`` (``scan_swap.txt``). ``scan_en`` drives 8,182 scan and clock
gate enable pins through its own tree of 680 buffers in 13 levels at ``LANES=32``.
``scripts/check_floorplan.py`` passes all 15 of its checks on both placed layouts.

The sign-off command's early run on ``build/flow/9_place.def`` reads both modes' constraints at three corners
and passes every item that it runs (lock, placement taps, sdc, constrained, exceptions): 14 exceptions, each
with a reason and each matching paths, none of them blanket, and every path between ``clk`` and ``tck`` timed
or bounded (``signoff run signoff/ebe.toml --early build/flow/9_place.def --out build/flow/early``)::

    PASS  exceptions   3 of 3 items passed, 197 s
    PASS  constrained  19 of 19 items passed, 198 s
            note: timed by set_max_delay alone, with no port budget: trst_n
    PASS  sdc          21 of 21 items passed, 198 s
    SIGNOFF PARTIAL ebe (not signed off): 5 passed

Not checked at this stage: hold (clocks are ideal), the clock insertion delay, routing congestion, and the
shift mode, which sign-off times with its own constraints.
