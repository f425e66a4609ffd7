BIST result ECO from spares
===========================

Release 1.8 mended the BIST result fault (``runs/bist_result.rst``) in the low-power design only. The compact
design (release 1.5) and release 1.4's two designs (release 1.2 with spares and ECO 2, at 1.35 GHz and on the
1.5 GHz grade) still shipped with it: after a rerun, after a request written as a run ends, or after a core reset
during the requested run, BIST_STATUS could show all ones, an earlier run's pass, or 0 with ``tck`` stopped after
the request. This record covers the same patch, ``eco/bist_result.patch``, as a metal-only change of each of
those three released layouts, built from their spare cells (``doc/plan.rst``, BIST result ECO from spares).

Why spares
----------

Release 1.4's two designs were given spare cells so that a late fix costs metal and via masks alone, and their
sign-off configurations freeze the base layers and allow no cell to be added. The compact design carries the same
groups. A new layout run of any of the three would change every mask, and a functional ECO as in release 1.8
adds cells, which release 1.4's configurations forbid, and changes the base layers. So all three take the same
change from their unused spares, and each keeps its released base layers.

The change
----------

``eco/bist_spare.py`` builds the patch from eleven spares a layout and moves two pins of frozen cells:

.. list-table::
   :header-rows: 1

   * - role
     - spare kind
     - inputs
   * - ``old_and_no_rise_n``
     - NAND2
     - done's frozen D net, ``rise_n``
   * - ``done_d``, which done's D pin takes
     - NOR2
     - ``old_and_no_rise_n``, ``end_pending``
   * - ``request_sync``
     - inverter
     - ``u_mbist.u_request_sync.q`` (QN)
   * - ``rise_n``
     - NAND2
     - ``request_sync``, ``u_mbist.request_last`` (QN)
   * - ``end_pending``
     - NOR2
     - ``u_mbist.update_last`` (QN), ``u_mbist.pending`` (QN)
   * - ``request``
     - inverter
     - ``u_tap.bist_request`` (QN)
   * - history flop 0 and 1
     - scan flop, ``SI`` and ``SE`` tied
     - ``D`` from ``request`` and from ``history0``, ``CLK`` on the ``tck`` leaf of ``u_tap.done_last``
   * - ``history0``
     - inverter
     - history flop 0 (QN)
   * - ``request_not_history0``
     - NOR2
     - ``u_tap.bist_request`` (QN), ``history0``
   * - ``settled``, which the copy's load gate takes in place of not ``done_last``
     - AOI21
     - ``history0``, history flop 1 (QN), ``request_not_history0``

Before any routing, the script evaluates the gates over every value of the eight nets that they read (256) and
stops unless done's next value and ``settled`` equal the patch's rules. ``u_tap.done_last`` stays in place, still
clocked and loading ``done_sync``, with its output unread. The spare flops keep ``SI`` and ``SE`` on their tie
net, so they are on no scan chain. The spares that each design took, nearest first to the cells they join:

.. list-table::
   :header-rows: 1

   * - design
     - groups
     - farthest spare from its target
     - ``tck`` leaf
   * - compact (release 1.5)
     - g45 (the five core gates), g30 (the rest)
     - 11.0 um (``end_pending``)
     - ``clknet_leaf_2_tck``; the two flops leave a ``clk`` leaf, where the compact design keeps its spare flops
   * - release 1.2 with ECO 2
     - g35, g45 (``rise_n``, since ECO 2 took g35's second NAND2), g20, g30
     - 15.0 um (``rise_n``)
     - ``clknet_leaf_5_tck``
   * - 1.5 GHz grade with ECO 2
     - g35, g25, g20, g30
     - 19.7 um (``rise_n``)
     - ``clknet_leaf_4_tck``

.. image:: bist_spare_compact.png
   :width: 760

.. image:: bist_spare_fast.png
   :width: 760

The pictures (``make bist-spare-pictures``, from the layouts of run ``bist_spare4``) show the spare groups over
the units and the spares that the ECO takes, at the top beside the BIST and at the bottom beside the test access
port. On the grade the core's gates come from three groups, since ECO 2 took spares of the nearest ones.

The routed nets are the changed nets, the four groups' tie nets and the ``tck`` leaf: 23 nets in the edit on
each layout; sign-off's frozen check counts 23, 39 and 37 nets rerouted on the compact design, release 1.2 and the
grade. ``spares_used.csv`` in each build lists the spares, after ECO 2's on release 1.4's layouts, and the
hand-off carries it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - ``bist_spare1``
     - first builds of the three layouts (``make bist_eco2-views bist_fast_eco2-views bist_compact-views``)
     - release 1.4's two built; the compact design stopped at the edit, since its spares and tie nets are
       don't-touch (ODB-0370, then ODB-0372); the apply script now clears the mark for the edit and sets it again
   * - ``bist_spare2`` to ``bist_spare4``
     - the compact design, then all three again with the final scripts
     - each final stage: 0 router violations, 0 wiring faults, placement legal, no negative slack; DEFs
       ``2955236a2e36`` (compact), ``fba8374634bd`` (release 1.2), ``f2543d9c348d`` (grade)
   * - ``mend_eco2_s1``, ``mend_fast_s1``, ``mend_compact_s1``
     - ``make signoff DESIGN=... RECORD=1``
     - ``SIGNOFF PASS`` for all three (29 checks each, the record written); the first run's own checks failed the
       scan and floorplan checks, whose rules took every spare flop as tied off; with the rule for used spares
       (below) ``make bist_eco2-checks`` passed, and the other two runs passed their own checks at once
   * - ``bist_masks1``
     - ``make bist-spare-masks``
     - masks that changed (below)
   * - ``bist_timing1``
     - ``make bist-spare-timing``
     - slack at every load of the ECO's nets (below)
   * - ``release19``
     - release run of every design that ships from a fresh clone (``runs/release.rst``)
     - the same three DEFs; ``SIGNOFF PASS`` with the release bars for all four designs, every own check and the
       hand-off checks

Sign-off
--------

From the three runs, against the release runs of the layouts they start from (``release15`` for the compact
design, ``release14`` for release 1.4's):

.. list-table::
   :header-rows: 1

   * - figure
     - compact design
     - release 1.2 with ECO 2
     - 1.5 GHz grade with ECO 2
   * - setup slack in function at SS, TT, FF
     - +21.1, +147.4, +197.7 ps (unchanged)
     - +22.5, +134.4, +191.0 ps (unchanged)
     - +20.1, +128.4, +168.7 ps (unchanged)
   * - hold slack at FF in function and scan shift
     - +9.4 and +7.8 ps (+7.2 before)
     - +8.6 and +8.6 ps (unchanged)
     - +9.0 and +8.2 ps (the worse +7.6 before)
   * - power on the workload
     - 66.34 mW (66.35)
     - 65.27 mW (65.27)
     - 68.58 mW (68.58)
   * - static drop, VDD and VSS
     - 1.69% and 1.48%
     - 1.45% and 1.52%
     - 1.48% and 1.64%
   * - insertion delay at SS, own check
     - worst 314.4 ps over 7,076 ``clk`` sinks
     - worst 315.7 ps
     - worst 321.5 ps
   * - wire
     - 341.3 mm
     - 341.3 mm
     - 329.6 mm
   * - frozen
     - base layers, ports, pins, pin order, outline, clock tree but the two flops, V7 to M9; no cell added,
       removed, resized or moved
     - the same, against the spared DEF
     - the same, against the grade's spared DEF

The equivalence check proves each final netlist equal to the resynthesis of the patched RTL (38,033 cells), and
the ``rtl`` check compares it with the RTL, where 29 of 23,234 compare points (the bias lanes' ``gray[1]``) rest on
20,000 random cycles, as its note says. The crossings check finds the structure that the new reasons state.

Timing of the change
~~~~~~~~~~~~~~~~~~~~

``make bist-spare-timing`` reads each final database with both corners and its parasitics and gives the worst
slack through every load of the ECO's nets (``build/bist_*/bist_spare/timing.csv``):

.. list-table::
   :header-rows: 1

   * - load
     - compact design
     - release 1.2 with ECO 2
     - 1.5 GHz grade
   * - done's D (setup, hold)
     - +265.0, +52.1 ps
     - +238.1, +49.0 ps
     - +175.0, +44.5 ps
   * - history flops' D (hold)
     - +50.5 and +34.8 ps
     - +63.7 and +38.9 ps
     - +42.6 and +47.3 ps
   * - the copy's load gate through ``settled`` (setup, hold)
     - +9,510.8, +55.9 ps
     - +9,438.1, +61.3 ps
     - +9,433.0, +73.8 ps

Done's old D path gains two gate levels and a detour of up to 11 um, and keeps at least 175 ps. The ``tck`` paths
have the 10 ns period of the function constraints.

Masks
~~~~~

``eco/compare_layers.py`` compared each GDS with its start's, layer by layer (``build/bist_*/layers.csv``):

.. list-table::
   :header-rows: 1

   * - layers
     - compact design
     - release 1.2 with ECO 2
     - 1.5 GHz grade
   * - front-end layers, V0, M1
     - unchanged
     - unchanged
     - unchanged
   * - M2, V1 to V5, M3 to M6
     - changed (M4 the most area, 1.45 um2)
     - changed (M4 2.36 um2)
     - changed (M6 3.04 um2)
   * - V6, M7
     - unchanged
     - unchanged
     - changed: 4 and 2 polygons
   * - V7, M8, V8, M9
     - unchanged
     - unchanged
     - unchanged

So a respin for this change pays for ten masks (M2 to M6, V1 to V5) on the compact design and on release 1.2,
and twelve on the grade, where one rerouted net climbed to M7.

Checks
------

The project's own checks run on each layout against the patched RTL and its resynthesis: four-state reset, scan
shift through all 16 chains, the floorplan with every spare on its listed site, insertion delay, the SLVT share
and outline, and equivalence of the final netlist with the RTL; on the compact design each with its bad inputs,
and the spares' reach. The scan and floorplan checks required every spare flop to have all inputs on its tie net.
They now read ``spares_used.csv`` and accept a listed spare flop whose ``D`` and ``CLK`` are in the logic,
``CLK`` on a clock net, with ``SI`` and ``SE`` on the tie net, its output into no scan input and its name in no
chain. Each check's bad inputs gained a used spare flop stitched into a chain, which both checks catch
(``spare_g30_flop0`` on release 1.2). The BIST result test passed its 364 points on the patched RTL, which all
three designs carry, and caught the fault at 214 points of the unmended RTL (rerun 14, end 168, reset 32), in
each of the three runs.

Not done, and weaknesses
------------------------

* The BIST result test runs on the RTL. The layouts' netlists are proved equal to it, and the sign-off's
  ``gatesim`` runs the bench on them, but the test itself was not run on a netlist.
* ``u_tap.done_last`` stays on each layout, clocked and loading ``done_sync``, with its output unread.
* The spares' reach counts every spare of the list, the used ones too, so after this ECO it still reads 253 cells
  beyond 20.8 um on the compact design although eleven spares are taken.
* The hold slacks of the ECO's loads above come from one session with both corners loaded; sign-off's own hold
  check, one corner at a time, passed on every layout.
