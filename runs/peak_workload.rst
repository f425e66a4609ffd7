Peak workload
=============

The power and IR sign-off ran on a 45-degree pattern of lines and spaces two pixels wide, and the IR figure
(2.27% against 2.4%) rested on that pattern being the peak. The one-, two- and three-pixel patterns were each
run once as the bench's workload (``+case``) through the sign-off command's power and IR checks alone, on the
final netlist of the layout of run ``signoff32`` (rebuilt with the post-route ECO stage, which changed nothing,
so the DEF is the same)::

    signoff run signoff/ebe.toml --only power,ir -D workload="test=workload +case=workload_w1" --out build/signoff/peak_w1

.. list-table::
   :header-rows: 1

   * - pattern
     - power (mW)
     - combinational (mW)
     - switching (mW)
     - macros (mW)
     - IR drop (worst rail)
   * - one pixel, ``(x + y) mod 2 < 1``
     - 52.0
     - 2.2
     - 4.1
     - 36.9
     - 2.27%
   * - two pixels, ``(x + y) mod 4 < 2`` (the workload until then)
     - 51.9
     - 2.2
     - 4.1
     - 36.9
     - 2.27%
   * - three pixels, ``(x + y) mod 6 < 3``
     - 65.4
     - 12.1
     - 11.4
     - 37.4
     - 2.51%

The three-pixel pattern draws 26% more than the other two, and its drop of 2.51% breaks the 2.4% limit on that
layout. The cause is the beat of 32 pixels. A lane takes pixel ``x = 32 k + l`` in beat ``k``, so a pattern whose
period divides 32 gives each lane the same bits in every beat of a row. With the one- and two-pixel patterns the
lanes' logic switches only between rows, and only the macros, the clock and the input words are busy. The
three-pixel pattern moves by two pixels a beat, so every window, gradient and coverage changes in every cycle.

The three-pixel pattern is now the case ``workload`` and the sign-off's workload, and the plan's power grid
section says why it is the peak. The other two stay as ``workload_w1`` and ``workload_w2``. The drop was then
brought under the limit on the new layout by the grid changes that ``runs/ir_grid.rst`` records.
