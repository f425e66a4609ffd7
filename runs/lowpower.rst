Low-power derivative
====================

The low-power design is release 1.5's compact design (release 1.2's RTL with ECO 1 and ECO 2, on the compact
outline) built again with clock gates that synthesis makes from register enables and with LVT leaf buffers in
the clock trees (``doc/plan.rst``, Low-power derivative). It keeps the outline, the pin shapes and order, the bump
map, the feed points, the function and the clock, so that a chip can take it in place of the compact design. The
flow is the shared one with the settings of ``flow/grade_lowpower.mk`` and ``flow/grade_lowpower.tcl``, in
``build/lowpower``. Runs are those of ``runs/runs.csv``; a power figure is the sign-off's power check on the
workload at SS, from a partial run (``signoff run ... --only power,ir``) on the trial's routed layout.

.. image:: lowpower_units.png
   :width: 760

The picture (``make lowpower-picture LOWPOWER_PICTURE_RUN=lowpower_s1``, drawn by ``flow/compare_picture.py`` at
4 pixels a micron) shows the routed cells by unit of the compact design (run ``release15``) and of the low-power
design (run ``lowpower_s1``). The units keep their places; the clock gates and tree cells (black) are denser in
the window's strip beside the line macros, where the capture rows' gates stand.

Trials
------

Each measure was laid out through the final stage from the stage that it changes, and judged by the sign-off's
power check on its routed layout, since the flow has no power estimate of its own. The trials ran side by side
at 3 to 8 threads; lp_t3's layout at 6 threads came out equal to the final one at the pinned 8.

.. list-table::
   :header-rows: 1

   * - trial
     - measures
     - power (mW)
     - clock (mW)
     - leakage (mW)
     - insertion at SS (ps)
     - final setup SS (ps)
     - result
   * - ``release15``
     - none (release 1.5)
     - 66.35
     - 7.00
     - 0.73
     - 183.0 to 320.3
     - +13.2
     -
   * - ``lp_full``
     - gates, spare gate, all-LVT tree
     - 64.26
     - 6.50
     - 0.96
     - 247.4 to 380.6
     - -39.6
     - rejected
   * - ``lp_t1``
     - gates
     - 63.74
     - 6.86
     - 0.88
     - 184.4 to 333.6
     - +16.9
     - taken
   * - ``lp_t2``
     - gates, spare gate
     - 64.41
     - 6.74
     - 0.98
     - 213.7 to 356.3
     - -10.7
     - rejected
   * - ``lp_t3``
     - gates, LVT leaves
     - 62.30
     - 5.62
     - 0.67
     - 190.3 to 339.7
     - +13.7
     - taken
   * - ``lp_t4``
     - gates, LVT leaves, recovery
     - 62.30
     - 5.62
     - 0.67
     - 190.3 to 339.7
     - +13.7
     - no gain

**Clock gates (lp_t1).** Synthesis gated 1,920 bits with 64 ``ICGx1`` gates and kept no multiplexer; the flow
gave all 64 gates ``scan_en`` as their test enable. The saving was 2.61 mW. By the power breakdown
(``make power-breakdown`` on ``pw_lp_t1``) the registers' clock pins fell from 5.44 to 4.26 mW, the window from
7.21 to 5.41 mW and the framer from 1.60 to 1.11 mW, and the repair buffers from 3.15 to 2.45 mW, since the
multiplexers and the buffers that their fan-out took are gone. The tree drew only 0.15 mW less: each gate of
about 30 registers got two leaf buffers of its own, so the clock tree grew from 485 to 644 buffers (439 to 551
leaves). Leakage rose from 0.73 to 0.88 mW, over release 1.5's, with 1,521 more SLVT cells, 112 of them the new
SLVT leaf buffers.

**Spare gate (lp_t2).** With the spare flops behind ``clock_gate_spares`` the tree builder built the stopped
branch across the whole die and balanced the whole register tree to its depth: insertion 213.7 to 356.3 ps
against 184.4 to 333.6, setup -26.8 ps at global route and -10.7 ps at the end, and 0.67 mW more than lp_t1 in
the repairs that the later tree needed. The measure is not taken. The spare flops stay on the register tree's
root as in release 1.5, so that a later metal-only fix can use one with no new clock sink and no change to the
tree. They cost about 0.2 mW (their clock pins 0.14 mW and their leaf share).

**All-LVT tree (lp_full).** The first build put every tree buffer on LVT, with the gates and the spare gate. The
tree was so much slower that the macros' lead loop took a third delay buffer, the latest register reached
380.6 ps at SS (over the 380 ps limit) and the mean arrival at the port registers moved from 272 to about
395 ps, which would break the chip's clock reference and, through the reset bound that counts from it, put
``rst_n`` at -67.7 ps at global route. Only the leaves are LVT in the design (lp_t3), swapped one for one after
the macros' lead is set.

**LVT leaves (lp_t3).** The 589 leaf buffers of the three trees moved from SLVT to LVT after the lead loop, which
still took two delay buffers. The latest register moved 6 ps later (339.7 ps), the macros' lead at FF stayed at
48.6 ps, and power fell by another 1.44 mW, 1.24 of it in the clock, to 62.30 mW, under the 63.0 mW goal.
Leakage fell to 0.67 mW, under release 1.5's.

**Power recovery (lp_t4).** The timing repair's power recovery with a 25 ps setup margin, run after the setup
repair on global routes, treated the 137 endpoints under that margin as a repair, took every move back and
resized nothing: the power was lp_t3's to the microwatt. It is not taken.

Sign-off
--------

``lowpower_s1`` is the whole sign-off of ``signoff/ebe_lowpower.toml`` on the layout of the final settings at the
pinned 8 threads (DEF ``a11855818a06...``, the same as lp_t3's at 6), writing its record::

    PASS  frozen       4 of 4 items passed, 308 s
    PASS  goals        5 of 5 items passed, 0 s
        power_mw 62.297 (at most 63), ir_drop_pct 1.6087 (at most 1.69)
    SIGNOFF PASS ebe_lowpower: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's checks then passed on the layout, each with its bad inputs: the eight released DEFs, the
four-state reset on the RTL and both netlists, scan shift through all 16 chains with the 108 spare flops off them,
insertion (at most 336.9 ps at SS), SLVT share (13.6%) and outline, equivalence of both netlists with the RTL with
the gates read as enables, the feed points (60 a net, release 1.5's), the floorplan check with every spare on
its site, and the spares' reach (263 of 42,021 cells beyond 20.8 um, at most 23.0 um, against 253 on the compact
design).

.. list-table:: Release 1.5 against the low-power design
   :header-rows: 1

   * - figure
     - ``release15``
     - ``lowpower_s1``
   * - power on the workload; leakage; clock
     - 66.35; 0.73; 7.00 mW
     - 62.30; 0.67; 5.62 mW
   * - power on one-pixel, two-pixel, blank, random traffic
     - 52.81, 52.67, 53.09, 54.63 mW
     - 49.33, 49.20, 49.53, 50.33 mW
   * - leakage on the same four patterns
     - 0.786, 0.736, 0.892, 0.791 mW
     - 0.710, 0.671, 0.796, 0.719 mW
   * - setup at SS, TT, FF in function
     - +21.1, +147.4, +197.7 ps
     - +19.1, +130.4, +189.0 ps
   * - hold at FF in function and scan shift
     - +9.4, +7.2 ps
     - +9.3, +9.3 ps
   * - insertion of the registers at SS (project's check); mean arrival at the port registers at SS, TT, FF
     - 280.3 to 314.4 ps; 272.0, 202.8, 166.0 ps
     - 289.3 to 336.9 ps; 288.1, 213.2, 172.9 ps
   * - SLVT share
     - 14.7% of 43,152 cells
     - 13.6% of 42,723 cells
   * - static drop at the peak, VDD and VSS
     - 1.69%, 1.48%
     - 1.36%, 1.61%
   * - wire length
     - 341.2 mm
     - 326.9 mm
   * - synthesized and placed cells
     - 38,104 and 43,152
     - 36,189 and 42,723
   * - tree buffers (``clkbuf_*``) and clock gates (gates)
     - 540 (13)
     - 774 (77)
   * - router and DRC violations
     - 0 and 0
     - 0 and 0

No pattern draws more: each falls by 3.5 to 4.3 mW, and leakage falls on each.

.. list-table:: Power by kind (``make power-breakdown``), mW
   :header-rows: 1

   * - kind
     - ``release15``
     - ``lowpower_s1``
   * - clock tree cells, internal
     - 3.98
     - 2.83
   * - clock nets, switching
     - 2.84
     - 2.71
   * - register clock pins
     - 5.44
     - 4.26
   * - registers beside the clock, and their output nets
     - 4.24
     - 4.12
   * - combinational cells
     - 8.37
     - 7.71
   * - repair and hold cells
     - 3.18
     - 2.45
   * - spares, nets that the macros drive
     - 0.77
     - 0.76
   * - leakage
     - 0.73
     - 0.67
   * - macros at their specified figures
     - 36.80
     - 36.80

.. list-table:: Power by unit, mW
   :header-rows: 1

   * - unit
     - ``release15``
     - ``lowpower_s1``
   * - window and spine
     - 7.21
     - 5.43
   * - clock tree and gates
     - 7.01
     - 5.62
   * - bias lanes
     - 5.59
     - 5.33
   * - distance lanes
     - 5.07
     - 5.01
   * - framer
     - 1.60
     - 1.11
   * - front end
     - 1.27
     - 1.18
   * - distance row
     - 1.07
     - 1.06
   * - BIST and TAP
     - 0.60
     - 0.61

Measured savings, each from the trial before it: clock gates 2.61 mW (lp_t1 against release15), LVT leaves
1.44 mW (lp_t3 against lp_t1); 4.05 mW in all. The plan expected about 1.8 and 1.0 mW. The gates saved more than
expected in the repair buffers that the multiplexers' fan-out had needed (0.70 mW), and the LVT leaves saved
0.20 mW of leakage beside 1.02 mW inside the tree's cells. The cost is 16 ps more insertion at the port registers and 2 ps of setup
at SS, and the VSS drop's worst node, which moved to the first lane group's root clock buffer.

The hand-off check's SS view gives ``out_ready`` 19.4 ps of setup margin, against 72.0 ps on the compact design.
A timing session on the sign-off's own SS inputs of each release (``report_checks -from out_ready``) shows why.
On the compact design the worst path ends at the framer's ``held_count[6]``, 55 ps before the mean arrival, with
one hold buffer; on the low-power design at its ``stall`` register, 62 ps before the mean, through two::

    0.3330  0.6463 v input external delay
    0.0291  0.6783 v hold7778/Y (BUFx2_ASAP7_75t_R)
    0.0291  0.7073 v hold8074/Y (BUFx2_ASAP7_75t_R)
    ...
    0.0132  0.9175 ^ u_framer.stall$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
            0.0229   slack (MET)

The hold buffers serve the input's loads that are clocked after the mean. The margin is positive and the block
meets its budget; it is listed as open.

What failed on the way
----------------------

* The blank-frame case was first written into the case generator, which ECO 2's locked patch edits, so the
  patched copy no longer applied (``patched_copy: FAIL eco/eco2.patch does not apply exactly``). The case now
  has a generator of its own, ``model/gen_power_cases.py``, which gives the same files.
* The floorplan check failed the first low-power layout on its starting utilization (0.683 from the synthesized
  cells against the 0.695 taken over from the compact plan). The plan now gives 0.683; the DEF did not change.
* A power run named its workload by plusargs that were not a bench run's name (``test=random1 +seed=11``), and the
  power check stopped with an error; the run is named as the bench names it (``test=random1,seed=11``).
* The lp_full, lp_t2 and lp_t4 settings above were measured and not taken.

Not run: the four-state reset check with words sent after the reset, which the review proposed (row 6 of its
table); the reset check runs 400 idle cycles, and the bench's twelve runs pass through the gates on the final
netlist in the sign-off's gate simulation.

