Integration notes
=================

The engine is delivered as one hardened block, ``ebe``, which you place eight times on the data-path chip, once
for each exposure head. This page lists the views that ``make`` builds for you and what the chip must provide
around the block. The function and the ports are specified in ``doc/plan.rst`` and ``doc/interface.rst``.

Views
-----

``make`` rebuilds every view from the repository and the installed tools. The figures below are those of the
signed-off run ``signoff32``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``build/flow/final/ebe.gds``, with the kit's cells as instances and the macros as their outlines
   * - abstract and pin order
     - ``build/flow/views/ebe.lef``, ``build/flow/views/ebe_pins.csv`` (edge, order, layer and place of every pin)
   * - timing views
     - ``build/flow/views/ebe_slow.lib``, ``ebe_typical.lib``, ``ebe_fast.lib``, each written in a session of
       its own from constraints without driving cells
   * - scan-inserted netlist
     - ``build/flow/final/ebe.v``
   * - parasitics
     - ``build/flow/final/ebe.spef``
   * - constraints
     - ``constraints/ebe_func.sdc`` with ``constraints/ebe_func_scan_off.sdc`` for function, and
       ``constraints/ebe_shift.sdc`` for scan shift
   * - bump map
     - ``build/flow/bumps.csv`` (bump centres and nets, in um from the block's origin)
   * - scan chains
     - ``build/flow/scan_chains.txt`` (every chain's flops in shift order)

Outline and pins
----------------

The die is 184.032 x 115.020 um with the core 2.16 um inside it. All pins are on M4 (left and right edges) or
M5 (top and bottom edges). The bitmap stream enters on the left edge, the gray stream leaves on the right edge,
``clk`` and ``rst_n`` are at the top centre, and the test pins are on the bottom edge. The block uses M1 to M7
for signals and M8 and M9 for its power mesh, so route no chip signal over it.

Supply
------

The block is fed from bumps on a 50 um grid over its whole outline, VDD and VSS alternating in a checkerboard,
eight bumps in all. Each bump is taken as a 25 um pad, and the sign-off feeds the mesh wherever a pad covers a
crossing of its own net's M9 and M8 straps. Align the chip's bump grid with ``build/flow/bumps.csv``. On the
peak workload (a 45-degree line and space pattern of two pixels at full rate) the block draws 51.9 mW at SS,
36.9 mW of it in the macros at their specified figures, and its static drop is 2.27% on VDD and 2.00% on VSS.
At 1.25 times that power the drop is 2.84% and 2.50%, since static drop is linear in current. The
specification's 3% at 1.25 times the peak power is for the whole path from the bump, so the chip's own drop to
the bumps must stay within the remaining 0.16% on VDD.

Clock and ports
---------------

``clk`` runs at 740.7 ps. Its insertion delay inside the block is 250.6 to 274.8 ps at the registers and 142.3
to 146.3 ps at the macros at SS. The mean arrival at the registers on the stream ports is 307 ps at SS, 228 ps
at TT and 185 ps at FF; balance the chip's tree to the rasterizer and modulator blocks with these figures. Port
budgets count from that mean arrival: the stream inputs may arrive up to 333 ps after the clock edge and the
outputs are valid 296 ps before the next one. Every output comes straight from a register. ``out_ready`` drives
the output register's hold select and the skid buffer's write enable directly, so keep its wire short.

``rst_n`` is synchronized inside the block on both edges. Hold it low for at least four ``clk`` cycles with
``clk`` running. Assert ``trst_n`` at power-up. ``test_mode`` and ``scan_en`` are 0 in function.

Test
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and every register runs on ``tck`` (10 ns). The sixteen chains
hold 433 or 434 flops each, between ``scan_in[i]`` and ``scan_out[i]``. Because the kit's scan flops have only
an inverted output, some chains invert: ``build/flow/scan_chains.txt`` gives each chain's order, and the scan
shift check (``make check-scan``) the polarity of each. ``scan_out`` is low in function. The 71 flops of the
test access port are not on the chains; it is tested through its own pins.

The test access port follows IEEE 1149.1. IDCODE is ``0x1EB5E001``, whose manufacturer field is 0 and is yours to
set in ``rtl/ebe_tap.sv``. Memory BIST is requested through BIST_CTRL and read through BIST_STATUS, as
``doc/interface.rst`` describes. A run takes about 1,300 ``clk`` cycles and starts only between frames.

Estimates
---------

The macros' timing views are typical-only and their power is the specified figure, so timing into and out of
the macros, the power and the IR drop are estimates. The DRC deck of the kit was run on 46 of the 228 windows of
the die.
