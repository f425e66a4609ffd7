Causes of the remaining hold cells
==================================

After the chains were stitched again by clock leaf (record *Hold cells*), the layout of commit ``8f04102`` keeps
313 hold cells. This record sorts every one of them by the path that it pads, the mode that needs it and the place
where it sits, and gives what a change to the clock tree stage or the constraints would save.

What was counted
----------------

The repair names its cells ``hold<N>``. ``scripts/hold_buffers.py`` compares the cells of every stage's DEF and
finds 299 added at the clock tree stage and 14 on the global routes. Detailed routing and the ECO stage added none
and no stage removed any. The scan shift session of the clock tree stage reports 94 kept cells (``shift_hold: 94
hold cells kept from later repairs``), which are the highest numbers added there, so the function repair of that
stage added 205.

``scripts/hold_buffers.tcl`` then times the final DEF with the flow's extracted parasitics in OpenROAD, once for
each mode and corner, and reports the worst hold path through each cell with the clock arrivals of its launch and
capture and the delay of every hold cell on it. The function mode reads the function constraints with ``scan_en``
tied low, as sign-off does. A cell is needed in a mode when the path, less its hold cells, misses hold at FF or SS,
and the cause is taken from the worst path at FF. You repeat the count with::

    python3 scripts/hold_buffers.py --time --corners fast slow

which takes about eight minutes with 4 threads. The figures below come from the stages of that flow, copied aside
before the next rebuild.

.. list-table::
   :header-rows: 1

   * - cause
     - cells
     - needed in function
     - needed in scan shift
     - met without them
   * - input port into its port register, minimum input delay 0
     - 168
     - 155
     - 9
     - 4
   * - ``scan_in`` port into the first flop of its chain
     - 58
     - 0
     - 58
     - 0
   * - QN to SI between chain neighbours, capture clock later than launch
     - 65
     - 0
     - 31
     - 34
   * - front end shadow to active configuration registers
     - 13
     - 0
     - 0
     - 13
   * - test access port on the ``tck`` tree into the core tree
     - 9
     - 0
     - 9
     - 0
   * - total
     - 313
     - 155
     - 107
     - 51

No hold cell pads a macro output, a macro input, an output port or a short function path between registers. The
macros' clock lead, which made the worst hold path at SS in run ``signoff32``, costs none now.

Causes
------

Every hold cell that function needs sits behind an input port, 160 of them on ``in_data``. The constraints let the
stream inputs change at the mean clock arrival (minimum input delay 0), referred to a register whose clock is taken
early, while the port registers of the front end capture on their late clock with no common path credited. At FF
the port registers capture 26 to 31 ps after the reference, and the 84 port paths carry 1 to 3 cells each. The same
ports in scan shift need 9 cells more, on data pins that shift never captures. These cells sit in the west strip
next to the input pins (170 cells there in all).

The ``scan_in`` ports meet the first flop of each chain the same way, 31 ps before its clock on average, with 58
cells on the 16 paths. About half of these cells (28) lead into first flops that are BIST capture registers.

The 65 cells between chain neighbours are one a path, each where a chain passes from one clock leaf to another
whose clock arrives 8 to 36 ps later at FF, counting the derates of the clock paths that the two flops do not
share. 40 of these paths end in the BIST's capture registers, 37 of them on the subtree behind
``u_mbist.u_capture_gate``, and 27 start in the line window. With the ``scan_in`` cells into the same registers
they fill the channels of the line macro columns (49 of the 60 cells there) and the distance macro rows.

Twelve of the 13 cells between the front end's shadow and active configuration registers, and 14 of the chain
cells, were added by the scan shift session against its 10 ps margin on placement estimates. On the extracted
layout these paths meet the 5 ps margin without them.

The request of the test access port (``u_tap.bist_request``) reaches the core's synchronizer through 9 cells. In
scan shift it launches from the ``tck`` tree at 41 ps and is captured behind the clock mux at 207 ps (FF), and
without the cells it would miss hold by 115 ps.

Over all paths, 63 cells are more than the 5 ps margin needs on the extracted layout and 139 more than 0 ps needs,
because each repair worked on estimated wires and each cell adds 11 to 21 ps at FF and up to 48 ps at SS.

What could be fixed
-------------------

Nothing in this list was tried on the layout. Each figure counts the cells that would no longer be needed at the 5
ps margin on the extracted layout, at whichever of FF and SS needs more.

.. list-table::
   :header-rows: 1

   * - change
     - where
     - cells saved
   * - a minimum input delay of 20 ps on the stream inputs and ``out_ready`` (10 and 30 ps shown for
       comparison)
     - ``set_input_delay {*}$core_clock -min 20`` in ``constraints/ebe_func.sdc``, and the same ports in
       ``constraints/ebe_shift.sdc``
     - 127 of 168 (77, 154)
   * - a minimum input delay of 50 ps on ``scan_in`` (20 and 100 ps shown)
     - ``set_input_delay -min`` of ``scan_in[*]`` in ``constraints/ebe_shift.sdc`` and of the scan inputs in
       ``constraints/ebe_func.sdc``
     - 42 of 58 (24, 57)
   * - chains that never step into a later clock leaf
     - ``flow/scan_order.tcl``: rank each chain's leaf groups by their clock arrival, latest first, in place of
       the mean place of their flops
     - at most 51 of 65
   * - no hold check on the synchronizer's data pin in scan shift
     - ``set_false_path -hold -to [get_pins u_mbist.u_request_sync.first_stage*/D]`` in
       ``constraints/ebe_shift.sdc``
     - 9
   * - the scan shift session's margin at 5 ps, as in the other repairs
     - ``repair_timing -hold -hold_margin 5`` in ``flow/shift_hold.tcl``
     - up to 26

The input delay is the largest item, but its value belongs to the chip team. The specification gives no earliest
output time for the rasterizer, and the constraint is kept at 0 as the safe reading of the port budget. The scan
flops of this block switch 28 ps or more after their clock at FF (the chain paths above), so 20 ps would hold if
the rasterizer drives these ports straight from such registers on the same tree. The ``scan_in`` value depends on
the tester's timing in the same way.

The chain figure is an upper bound. Ordered latest first, every leaf change steps into an earlier nominal clock,
but the derates of the unshared clock paths stay, and the first flop of each chain becomes its latest, which adds
to the ``scan_in`` cells unless those ports get a minimum delay. The tree builder could instead balance the BIST's
gated subtree against the window's leaves, which was not tried.

The exception on the synchronizer rests on the same argument as the shift constraints' bound on ``rst_n``. In scan
shift ``scan_en`` makes the flop take its scan input, so its data pin is never captured. A capture cycle on ``tck``
would time that path again, and the constraints have no such mode.

Not checked
-----------

The timing used the flow's own parasitics and the kit's Liberty, in which the clock gates' clock arcs lose their
``(ENA) + (!ENA * SE)`` condition in a run-time copy. With that condition and ``scan_en`` at 1, the timer
passed only a falling edge through the lane groups' clock gates in scan shift, and the lane registers had no
hold paths. The router's own timer, which the flow's scan shift sessions use, times those paths with the kit's
Liberty as it stands: it reads the worst scan shift path of sign-off (``scan_in[15]`` into
``g_group[0].g_lane[6].u_bias_lane.gray[2]``) at +4.9 ps at FF on the flow's parasitics, with or without the
condition, so the flow was left as it is. The worst hold slack came
out at +5.7 ps at FF in function, as in the flow's final stage, against +4.7 ps in sign-off with its own
extraction. Which of the cells at the clock tree stage came from its scan shift session rests on their numbers.
The savings assume that a path keeps its other cells and that no setup path lost slack, and none was rebuilt to
confirm them.
