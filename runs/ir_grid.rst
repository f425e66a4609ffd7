IR drop on the peak workload
============================

On the three-pixel peak workload (``runs/peak_workload.rst``) the layout of run ``signoff32`` dropped 2.51% on
VDD, over the 2.4% limit, and 2.30% on VSS (sign-off's power and IR checks alone, run ``peak_w3``)::

    fail drop/VDD: 15.8 mV at clkbuf_leaf_10_macro_clock (118.746, 109.89)

The worst VDD nodes lay in the top 10 um of rows. The M6 straps stood at a pitch of 10.8 um from 3 um above the
core's bottom edge, so the last pair ended at y = 102.4 um and the rows above it reached the mesh only through the
thin M5 straps, while every other row lies within 5.4 um of an M6 pair. The M6 straps are now centred in the core
(offset 1.008 um, the last pair 1.2 um below the top edge), which ``flow/grid.tcl`` derives from the core height.
The M8 and M9 strap pairs, meant to be centred under the bump rows and columns, also lay 0.8 um off, because the
grid places a strap by its centre line; ``flow/bumps.py`` now centres them, and the feed points in
``signoff/ebe.toml`` were copied again from the grid stage.

.. list-table::
   :header-rows: 1

   * - run
     - power (mW)
     - VDD drop
     - VSS drop
   * - ``peak_w3``, grid as in ``signoff32``
     - 65.4
     - 2.51%, 15.8 mV at (118.7, 109.9)
     - 2.30%, 14.5 mV at (120.3, 30.2)
   * - ``signoff33``, grid centred
     - 66.1
     - 2.18%, 13.7 mV at (120.2, 81.3)
     - 2.31%, 14.6 mV at (120.2, 30.8)
   * - ``signoff34``, chains by clock leaf as well
     - 66.5
     - 2.17%, 13.7 mV at (120.2, 81.3)
     - 2.33%, 14.7 mV at (120.2, 30.8)

Both worst nodes now sit at one of the register tree's four root buffers (``BUFx24``) in the channel between two
distance macros, each below a bump of the other net, 50 um from the nearest bumps of its own. At 1.25 times the
peak power the drop is 2.72% on VDD and 2.91% on VSS by the linearity of the static analysis, which leaves 0.09%
of the 3% (0.6 mV) for the chip's own drop to the VSS bumps. Wider M8 and M9 straps would lower the whole mesh's
share, but were not tried, because the kit's DRC deck ran on only a sample of windows in sign-off and the 1.6 um
straps are the width known to pass it.
