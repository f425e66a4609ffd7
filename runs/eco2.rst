ECO 2
=====

ECO 2 counts a bitmap word that is discarded between frames and carries ``in_eof`` as a marker error in bits
``[63:56]`` of the status beats (``doc/interface.rst``). It is a metal-only change on each spared layout
(``runs/spare.rst``), built by ``eco/eco2.py`` from spare cells alone, with no cell added, removed, resized or
moved. The RTL, model, model tests and testbench change as ``eco/eco2.patch``, applied after ``eco/eco1.patch``
to the copy in ``build/eco2/src``; the resynthesized copy (``build/eco2/synth/ebe.v``) is what sign-off's
equivalence compares the changed netlist with.

The change
----------

The script evaluates every net that follows from fourteen front-end registers over all 16,384 of their values
and finds the change's nets by function. On both layouts the marker count's enable is one OA332 cell that reads
``(rst | head_sof | head_sof) & (rst | not saturated) & (rst | frame_word)``. Its second ``head_sof`` pin
(``A3``) takes ``~frame_word``, and its ``frame_word`` pin takes ``frame_word | D``, where ``D = bitmap_head &
IDLE & head_eof & ~head_sof``. Because ``D`` and ``frame_word`` are never true together, the enable is then
``rst | ((frame_word & head_sof) | D) & not saturated``, which the script checks over 73,728 assignments (the
registers, with the reset, ``frame_word`` and the saturation test as free inputs) before anything is routed.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 (``build/eco2``)
     - 1.5 GHz grade (``build/fast_eco2``)
   * - enable cell
     - ``_49000_`` (OA332x2) at 164.4, 100.0 um; ``frame_word`` on ``C2``
     - ``_48888_`` (OA332x1) at 171.6, 104.6 um; ``frame_word`` on ``C1``
   * - sources and their arrival at SS
     - ``head_eof`` inverted (``_17184_``, 526.1 ps), ``head_sof`` (``_10501_``, 534.1 ps),
       ``bitmap_head & IDLE`` (``_10505_``, 585.3 ps)
     - ``head_eof`` (``_17211_``, 521.5 ps), ``head_sof`` inverted (``_10626_``, 463.6 ps),
       ``bitmap_head & IDLE`` (``_10629_``, 517.4 ps)
   * - spares used
     - 6: NOR2 and x4 buffer of ``g05``, NAND2 and x4 buffer of ``g35``, inverter and NAND2 of ``g75``
     - 7: NAND2, inverter and x4 buffer of ``g15``, NAND2 and x4 buffer of ``g35``, inverter and NAND2 of ``g85``
   * - distance of each spare from the logic it joins
     - 0.9 to 13.6 um
     - 3.2 to 13.9 um
   * - nets routed again (the script's list)
     - 14, 8 of which had wires
     - 15, 8 of which had wires

Each spare and its distance is in ``spares_used.csv`` beside the layout and in the hand-off folder. The term
is formed beside the driver of ``bitmap_head & IDLE``, the latest source, and the skid buffer's part is carried
there by the x4 buffer of the skid buffer's group; a second x4 buffer drives ``~D`` about 95 um east to the
enable cell, over the top row of distance macros on M6. On the grade ``head_eof`` has no inverted copy, so its
part takes a NAND2 and an inverter where release 1.2 takes one NOR2.

.. image:: spare_cells.png
   :width: 700

The picture (run ``eco2_s1``'s layout) shows the six spares of release 1.2 in red, joined in the order of the
change; ``fast_spare_cells.png`` shows the grade's seven.

Testbench
---------

The patched testbench predicts bits ``[63:56]`` of every status beat with its own monitor of the input port,
under ECO 2's rule and under release 1.2's, which the locked cases were made with: the cases' expected beats must
equal the old rule, and the beat must equal the new one. Every other bit is still compared with the cases. It
reaches each case of the rule inside the twelve runs that the sign-off allows (``eco/eco2_bench.txt`` adds none):

.. list-table::
   :header-rows: 1

   * - case
     - runs
   * - a discarded ``in_eof`` word as the first word after a core reset, or between two status requests
     - ``reset`` (seeds 1 to 3; odd seeds put it first after the reset)
   * - frames of one word with both markers (not counted), then an ``in_eof`` word that waits for the
       background rows
     - both ``tap_fault`` runs, which check that the word is taken only after the rows
   * - a discarded ``in_eof`` word offered while a BIST run holds ``in_ready`` low, counted after the run
     - ``tap_bist`` and both ``tap_fault`` runs
   * - a write cut short by a discarded ``in_eof`` word: the result-3 beat carries ``n``, the next ``n + 1``
     - both ``tap_fault`` runs
   * - 257 discarded ``in_eof`` words, the count held at 255
     - both ``tap_fault`` runs (8 beats at 255 in each)
   * - discarded ``in_eof`` words already in the locked cases
     - ``edges`` (2 beats above release 1.2's count) and ``malformed`` (3)

Each check was seen failing on a copy of the RTL with the change wrong. Runs that failed, out of twelve:

.. list-table::
   :header-rows: 1

   * - RTL copy
     - failing runs
   * - no ECO 2 (release 1.2's rule)
     - 7: ``edges``, ``malformed``, the three ``reset`` runs, both ``tap_fault`` runs
   * - counts a discarded word without ``in_eof``
     - 6: ``edges``, the three ``reset`` runs, both ``tap_fault`` runs
   * - counts a word with both markers
     - 3: ``edges``, both ``tap_fault`` runs
   * - counts an ``in_eof`` word that cuts a configuration packet short as it arrives (open packet left out)
     - 3: ``malformed``, both ``tap_fault`` runs
   * - the new term not held at 255
     - 2: both ``tap_fault`` runs
   * - count not cleared by a core reset
     - 5: the three ``reset`` runs, both ``tap_fault`` runs

The whole sign-off runs also passed every run on the resynthesized RTL and the ECO 2 netlists in gate
simulation. Coverage of the patched RTL is 100% of its lines and branches. The sign-off's default draw caught 29
of 30 mutants. Probe draws with seeds 1 to 40 put nine mutants on the count (``head_sof`` stuck at 0,
``frame_word && head_sof`` stuck at 1, the whole condition stuck at 1, the saturation test stuck at 1 and at 0,
and four on the increment), and each was caught. None landed on ``discard`` or ``head_eof`` inside the new term,
so those faults rest on the wrong copies of the RTL above, not on the mutant check. Seed 21 fails the bar (25 of
30): its seven survivors lie in code that ECO 2 does not touch, and the same seed on release 1.2's RTL and bench
leaves the same seven; the draws ran on a loaded machine, which can turn slow equivalence proofs into survivors.
The model's tests of the cases after BIST and after the background rows are at the stream level only, since the
model has no cycles or BIST, and the locked ``tests/cases/README.rst`` no longer says exactly what the case files
hold: they keep release 1.2's count, which the patched generator selects for them.

Masks
-----

``eco/compare_layers.py`` compared each ECO 2 GDS with its spared GDS layer by layer, as the masks see them
(merged shapes of the flat layout):

.. list-table::
   :header-rows: 1

   * - layers
     - release 1.2
     - 1.5 GHz grade
   * - front-end layers (well, fin, gate, active, implants, LIG, LISD), V0, M1
     - unchanged
     - unchanged
   * - M2, V1 to V6, M3 to M7
     - changed: 61, 28, 94, 81, 71, 73, 81, 67, 55, 43, 31 and 15 polygons (M6 the most area, 17.0 um2)
     - changed: 59, 39, 95, 77, 63, 60, 57, 57, 58, 34, 10 and 5 polygons (M6 12.9 um2)
   * - V7, M8, V8, M9
     - unchanged
     - unchanged

So a respin for ECO 2 pays for twelve masks, M2 to M7 and V1 to V6. The tables are ``build/eco2/layers.csv``
and ``build/fast_eco2/layers.csv``. The sign-off configurations freeze the base layers and V7, M8, V8 and M9. M1
is unchanged as a mask too, because every new first via's M1 enclosure lies on a cell pin, but sign-off's frozen
check counts a via's M1 shape as M1 wiring and found 12 such changes (partial run ``eco2_logic1``), so M1 is not
among the frozen layers.

Timing
------

The flow's final stage timed each layout at SS with its own extraction before sign-off. On release 1.2 the worst
path stays where it was (+12.8 ps, a bias lane's ``gray``), and the count is not among the five worst. On the
grade the count became the worst endpoint, ``marker_count[1]`` at +11.6 ps, against the layout's +15.8 ps
before; its path runs from ``skid_read`` through ``bitmap_head & IDLE`` (517 ps), the NAND2 and x4 buffer of
``g35``, 98 um of wire and the NAND2 of ``g85`` into the enable cell.

Sign-off
--------

Runs ``eco2_s1`` and ``fast_eco2_s1`` are whole sign-off runs of ``signoff/ebe_eco2.toml`` and
``signoff/ebe_fast_eco2.toml`` writing their records, on the layouts above::

    SIGNOFF PASS ebe_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ebe_fast_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed

The frozen check found no change in the base layers, ports, pins, pin order, outline, clock tree and the
layers V7 to M9, with 0 cells added, removed, resized or moved, and 17 nets rerouted on release 1.2 and 15 on the
grade. Every bench run passed on the resynthesized patched RTL and on each ECO 2 netlist from three random starts
and from all ones, so each case of the new rule that the bench checks (``eco/eco2.patch``, ``doc/interface.rst``)
was also checked on the netlist that the spares make. Coverage of the patched RTL is 100% of 789 lines and
391 branches, and the default draw caught 29 of 30 mutants and 20 of 20 in control logic (one set aside). The
project's checks passed on both layouts (``make eco2-checks``, ``make fast_eco2-checks``), and the final netlists
were proved equal to the RTL patched by both ECOs.

Against ``release13`` (release 1.2 and the grade without spares or ECO 2):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - with spares and ECO 2 (``eco2_s1``)
     - grade
     - with spares and ECO 2 (``fast_eco2_s1``)
   * - setup at SS, TT, FF (function)
     - +22.5, +134.6, +191.2 ps
     - +22.5, +134.4, +191.8 ps
     - +20.1, +128.4, +168.6 ps
     - +20.1, +128.4, +168.7 ps
   * - hold at FF, function and scan shift
     - +8.6, +8.6 ps
     - +8.6, +8.6 ps
     - +9.0, +7.8 ps
     - +9.0, +7.6 ps
   * - insertion delay at SS, registers and macros
     - 276.7 to 315.7, 184.7 to 192.7 ps
     - 276.7 to 315.7, 184.7 to 192.7 ps
     - 280.8 to 321.5, 186.9 to 195.1 ps
     - 280.8 to 321.5, 186.9 to 195.1 ps
   * - SLVT share
     - 12.8% of 42,421
     - 12.6% of 43,123
     - 12.8% of 41,887
     - 12.6% of 42,589
   * - power on the peak workload (leakage)
     - 65.3 mW (0.63)
     - 65.27 mW (0.639)
     - 68.6 mW (0.62)
     - 68.58 mW (0.630)
   * - static drop, VDD and VSS
     - 1.45%, 1.52%
     - 1.45%, 1.52%
     - 1.48%, 1.64%
     - 1.48%, 1.64%
   * - wire
     - 340.4 mm
     - 341.1 mm
     - 328.8 mm
     - 329.5 mm
   * - placed cells, of which spares
     - 42,421, none
     - 43,123, 702 (6 used)
     - 41,887, none
     - 42,589, 702 (7 used)

The grade's count path, the worst endpoint in the flow's own timing after the change (+11.6 ps), is not the
worst in sign-off, whose setup at SS stays +20.1 ps.

What failed on the way
----------------------

* The plan's first change ORed ``discard & head_eof`` into one pin of the enable cell, which the review showed
  would change nothing (``doc/design_review.rst``, Review of the spare cells and ECO 2, row 1).
* The first trial on release 1.2 carried ``bitmap_head & IDLE`` 58 um west to the skid buffer, formed the term
  there and drove it 146 um east: -31.3 ps at ``marker_count[3]`` in the final stage's timing (``bitmap_head &
  IDLE`` at 606.0 ps, the far NAND2 at 801.4 ps, the D pin at 1,005.6 ps against 974.3 ps). Forming the term
  beside the latest source and carrying the skid buffer's earlier part there gave +12.8 ps, the layout's own
  worst.
* The enable cell was first searched within three cells of the count's D pins, which found it on release 1.2 but
  not on the grade, whose bits reach it through more cells; the search now goes five deep.
* The spare list names a group's second NAND2 ``spare_gCR_nand21``, which a kind read from the name's tail
  mistook for ``nand``; the kind is now read from the master.
