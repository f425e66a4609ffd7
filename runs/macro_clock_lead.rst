Macro clock lead
================

The first clock tree stage hung each macro clock pin, through a buffer of its own, on the tree node nearest to it
whose arrival was about 90 ps ahead of the mean register at SS. Node arrivals come in steps, so the leads spread
widely, and at FF the least was 10 ps against the 50 ps that the plan asks for. Three line macros
(``u_line0``, ``u_line10``, ``u_line11``) landed on a node behind the BIST capture clock gate, so they were
clocked only while that gate was open, which the equivalence check found on the routed netlist. The ``tck`` tree
put the test access port's flops near 400 ps at SS, because the tree builder balanced them against the whole
``clk`` tree behind the clock mux.

The stage (``flow/cts.tcl``) now builds the register tree from SLVT buffers and gives the macros a tree of their
own, hung on the clock mux output, so that no gate lies between the mux and any macro. It then puts buffers
between the mux and the register tree's root, one at a time, until every macro leads the registers that drive
its inputs (found by their fan-in) by 50 ps at FF, between late arrivals. Two ``BUFx4`` cells were needed. The
``tck`` tree is built a second time on its own net without the balance behind the mux.

.. list-table::
   :header-rows: 1

   * - figure
     - nodes of the register tree
     - own macro tree, 2 delay buffers
   * - least lead at FF, late arrivals (ps)
     - 10.0 (against the mean register)
     - 58.0 (against the registers that drive the macro)
   * - the same from the registers' early clock (ps)
     - not measured
     - 32.0
   * - least lead at SS, late arrivals (ps)
     - 35.8
     - 105.0
   * - ``clk`` insertion delay at SS, every sink, late (ps)
     - 96 to 351
     - 185 to 327
   * - test access port flops at SS (ps)
     - 375 to 415
     - under 100
   * - macros behind a clock gate
     - 3
     - 0
   * - setup and hold slack after the tree's repair (ps)
     - +13.9 and +8.2
     - +5.7 and +6.9

From ``10_cts.log``::

    cts: 2 delay buffers ahead of the register tree
    cts: at the slow corner the macros lead the registers that drive them by 105.0 ps or more, 61.2 from their early clock
    cts: at the fast corner the macros lead the registers that drive them by 58.0 ps or more, 32.0 from their early clock
    cts: clk insertion delay at the slow corner 185.3 to 327.4 ps

The lead and the insertion limit pull against each other. Sized from the registers' early clock, the same
50 ps took five delay buffers with an LVT register tree and four with the SLVT one, and put the registers at
416 and 391 ps, over the 380 ps limit. Between late arrivals the lead is the trees' own difference. The early
derate on the launching register takes another 26 ps of it at FF, which the register's clock-to-output delay
(about 40 ps at FF) more than covers, and hold repair pads what is left. After routing and extraction, hold slack is +8.7 ps at
FF and +29.7 ps at SS (``13_final.log``).

Hold repair still adds 641 buffers at the tree stage and 913 on the global routes, about as many as before, so
the macros are not where they come from.
