Spare cells
===========

Both released layouts, release 1.2 (``build/eco1``) and the 1.5 GHz grade (``build/fast``), got 702 spare cells
by a placement-only ECO on their routed databases: ``eco/spare.py`` reads the layout's DEF, puts 54 groups of 13
cells (``doc/plan.rst``, Spare cells and metal-only changes) into the fill nearest the points of a 20 um grid,
and writes the edit that ``eco/spare_apply.tcl`` makes in the router's session: the fill under each spare taken
out, the spare placed FIXED in the row's orientation, every input tied to its group's TIELO net, the freed
sites beside it filled again, and the 54 tie nets routed by the incremental router. The flow's final stage, the
GDS and the views follow, in ``build/spare`` and ``build/fast_spare``. The list of the spares is written as
``spares.csv`` beside the layout and goes into the hand-off folder.

.. image:: spare_cells.png
   :width: 700

The picture (``make spare-pictures``, from the layout of run ``eco2_s1``, which holds the spared layout of release
1.2 with ECO 2) shows the groups in black over the cells by unit, and in red the spares that ECO 2 uses.
``fast_spare_cells.png`` is the same for the grade. The groups in the die's corners and right of the framer sit in
fill that no logic uses, because the grid is regular.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - 1.5 GHz grade
   * - groups, spares
     - 54, 702
     - 54, 702
   * - groups moved beside a macro (grid point on a macro)
     - 20
     - 20
   * - groups moved on, since the fill there could not hold them within 6 um
     - 3 (``g12``, ``g14`` and ``g22``, in the channels between the line macro columns)
     - 2 (``g24`` in a line macro channel, ``g61`` between ``u_dist1`` and ``u_dist4``)
   * - farthest spare from its group's point
     - 5.38 um
     - 5.91 um
   * - fill cells taken out, put back beside the spares
     - 846, 856
     - 782, 828
   * - placed cells with every kind of spare within the 20.8 um reach
     - 42,165 of 42,421 (256 up to 23.0 um from one)
     - 41,636 of 41,887 (251 up to 24.0 um from one)
   * - nearest group, worst unit
     - 0.4 um (clock tree)
     - 0.3 um
   * - sign-off frozen figures: added, removed, resized, moved
     - 702, 0, 0, 0
     - 702, 0, 0, 0
   * - nets rerouted (sign-off)
     - 138
     - 129

The rerouted nets are the 54 tie nets and the neighbours that the detailed router moved to clear them (84 on
release 1.2, 75 on the grade). Of the 256 cells of release 1.2 beyond the reach from a spare of some kind, 165
are in the distance row between the distance macros, 55 in the distance lanes and 25 in the bias lanes; the
farthest, a distance lane's ``r_new[5]``, is 23.0 um from the nearest XOR2. On the grade 189 of the 251 are
in the distance row, and the farthest is 24.0 um from an XOR2.

Sign-off
--------

Runs ``spare_s1`` (release 1.2 with spares) and ``fast_spare_s1`` (the grade with spares) are whole sign-off runs
of ``signoff/ebe_spare.toml`` and ``signoff/ebe_fast_spare.toml`` writing their records. Both gave::

    SIGNOFF PASS ebe_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ebe_fast_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 108 changes

Against ``release13`` (release 1.2 and the grade without spares):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - with spares (``spare_s1``)
     - grade
     - with spares (``fast_spare_s1``)
   * - setup at SS, TT, FF (function)
     - +22.5, +134.6, +191.2 ps
     - +22.5, +134.4, +191.8 ps
     - +20.1, +128.4, +168.6 ps
     - +20.1, +128.4, +168.3 ps
   * - hold at FF, function and scan shift
     - +8.6, +8.6 ps
     - +8.6, +8.6 ps
     - +9.0, +7.8 ps
     - +9.0, +8.2 ps
   * - insertion delay at SS, registers
     - 276.7 to 315.7 ps
     - 276.7 to 315.7 ps
     - 280.8 to 321.5 ps
     - 280.8 to 321.5 ps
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
     - 340.9 mm
     - 328.8 mm
     - 329.3 mm
   * - placed cells
     - 42,421
     - 43,123
     - 41,887
     - 42,589

The spares add about 0.009 mW of leakage and no other power, since they never switch, and take 91 um2 of fill
and decap, which moves neither drop. The project's checks on the spared layout of release 1.2 (``make
spare-checks``) passed: four-state reset, scan shift through all 16 chains with 6,942 flops on the chains and
the 108 spare flops named off them by pattern, the floorplan check with every spare on its listed site,
insertion delay 276.7 to 315.7 ps at the registers and 184.7 to 192.7 ps at the macros, SLVT 12.6% of 43,123
cells, and equivalence of the final netlist with the patched RTL of release 1.2, and so did those on the grade's
(``make fast_spare-checks``: insertion 280.8 to 321.5 ps at the registers and 186.9 to 195.1 ps at the macros,
SLVT 12.6% of 42,589 cells). The scan and floorplan checks'
new rules were each seen failing: a spare flop stitched into chain 7 (with and without its name in the chain
file), a spare moved one site off its listed place, and a scan flop on no chain.

What failed on the way
----------------------

* The review found that coverage had been measured to grid points rather than to spares, and that points in the
  channels beside macros could not hold a group. The script now measures every placed cell's distance to the
  nearest placed spare of each kind and moves a point whose fill cannot hold its group within 6 um. The first
  trial on release 1.2 failed at ``g12`` in the line macro channel (a spare flop 25.5 um away), and the grade's
  ``g61`` failed until points that lie on no macro could move on too.
* The first-metal test rejected every run near a row edge, because the pin vias of the rows above and below
  reached into the row with their margin; it now takes a shape by its centre.
* A fill cell wider than one spare held two of them and was removed twice, which stopped the router's session;
  each fill cell is now removed once.
* The structure check's allowance for the spares' constant outputs matched no finding (partial run
  ``spare_logic1``): that check judges constant outputs at the block's ports, where the spares make none, and an
  allowance that matches nothing fails. None is listed, against the plan's first wish.
* The first whole run of ``signoff/ebe_fast_spare.toml`` stopped in 2 s with every check in error, because the
  grade's design description (``make fast-src``) had not been built; the second, ``fast_spare_s1``, passed. Both
  count among the two whole runs before the release.
* A make of the ECO 2 layouts started a rebuild of ``build/spare`` while ``spare_s1`` was reading it (the script's
  content had changed). It was stopped before the router's session, make deleted the spare list, and the rebuild
  gave the same DEF (SHA-256 ``548c629940fe...``), so ``spare_s1`` signed off the layout that ships.
