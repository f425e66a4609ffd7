First whole sign-off
====================

The first whole sign-off run of the routed block (``signoff run signoff/ebe.toml --out build/signoff/ebe``) read
``build/flow/13_final.def``, its GDS (``build/flow/final/ebe.gds``) and the synthesized netlist, with the macro
Liberty views stripped of their power (``build/flow/views``) and the bump feed points as ``[power]`` sources.
A first attempt stopped in the logic checks because the clock stage had given a delay buffer and its net the same
name (``register_clock_delay_1``), which a Verilog reader refuses. The nets were renamed (``register_clock_N``).
The run after that failed four checks:

.. code-block:: text

    FAIL  electrical   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  slack        fail hold/shift/SS: -0.16802 ns (at least 0), u_tap.bist_request$_DFFE_PN0P_/QN to
                       u_mbist.u_request_sync.first_stage$_DFF_P_/D; 3 of 15468 endpoints miss
    FAIL  ir           fail drop/VDD: 5.6079 % (at most 2.4), 35.3 mV at clkbuf_leaf_9_macro_clock (118.746, 109.35)
                       fail drop/VSS: 5.2543 % (at most 2.4), 33.1 mV at clkbuf_leaf_25_macro_clock (143.694, 110.16)
    ERROR record       runs/signoff.csv has no row for ebe

Causes and fixes:

- ``scan_out``: each port was driven straight by the AND with ``test_mode`` that keeps it low in function. The
  port buffers of the repair pass over outputs that are constant in function, so the stitching script now puts
  a ``BUFx2`` between each AND and its port and keeps both from the repairs.
- Hold in scan shift: in shift (and scan capture) the test access port's BIST request and the core's
  synchronizer both run on ``tck``, the first on the early ``tck`` tree and the second behind the clock mux and
  the core tree. The flow's constraints time function alone, where that path is a bounded crossing. A second
  session of the clock tree stage (``flow/shift_hold.tcl``) now repairs hold under the shift constraints and
  keeps its 133 hold cells, and the port buffers that drive them, from the later repairs in function. The first
  version let the global-route repair take them out again, with the ``rst_n`` port buffer, and a margin of
  15 ps padded the ``rst_n`` input so far that it broke its 740.7 ps bound in function. The shift constraints
  now bound ``rst_n`` as the function ones do (``set_max_delay`` and no hold check), since in shift
  ``scan_en`` selects the scan input at every scan flop.
- IR drop: the thin M5 straps carried the rows' current, and over a distance macro its 2.2 mW, up to 10.8 um to
  the next M6 strap, and each bump fed the grid at four points on one line across its pad. The M5 strap pitch
  went from 5.4 to 2.7 um and the M6 pitch from 21.6 to 10.8 um, and the feed points now stand wherever an M9
  strap crosses an M8 strap of its own net under a pad (16 a bump instead of 4).
- record: written with ``--record`` in the passing run.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - M5 and M6 pitches halved
     - and 16 feed points a bump
   * - static drop on VDD (%)
     - 5.61
     - 3.35
     - 2.27
   * - static drop on VSS (%)
     - 5.25
     - 2.44
     - 2.00
   * - worst hold slack in shift (ps)
     - -168.0
     - -55.0
     - +14.7 (SS), +5.9 (FF)
   * - worst setup slack in function, SS (ps)
     - +16.5
     - +14.3
     - +16.7

The passing run, from its last lines::

    PASS  slack        42 of 42 items passed, 350 s
    PASS  drc          3 of 3 items passed, 772 s
    PASS  ir           2 of 2 items passed, 905 s
            note: static, with ideal supplies: VDD at the 64 points of power.sources; VSS at the 64 points of power.sources
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ebe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, placed cells (without fill and taps)
     - 38,041 and 44,348
   * - cell area and utilization of the core, macros and taps included
     - 6,375.5 um2, 65.9%
   * - core and die
     - 179.712 x 110.700 um, 184.032 x 115.020 um
   * - worst setup slack in function at SS, TT and FF (ps)
     - +16.7, +121.9, +177.6
   * - worst hold slack in function at SS, TT and FF (ps)
     - +14.7, +15.1, +5.9
   * - power on the workload
     - 51.9 mW, of which 36.9 mW in the macros
   * - static drop, VDD and VSS
     - 2.27% (14.3 mV) and 2.00% (12.6 mV)
   * - signal wire length, vias
     - 328,216 um, 473,864
   * - router and DRC violations
     - 0 and 0 (47,107 markers in 15 rules that stock blocks break too)

Not checked by this run: antennas (the kit has none), a hardened level and planted faults (none listed). The
DRC deck ran on 46 of the 228 windows of the die. Timing into and out of the macros rests on their typical-only
views, and their power on the specified figures, so those are estimates. The macros' clock lead on the routed
and extracted layout is 66.8 to 78.5 ps at FF and 130.8 to 140.2 ps at SS between late arrivals, and 40.7 to
51.7 ps at FF from the early-derated clocks of the registers that drive them.

The whole run was repeated with ``make signoff-record`` after a rebuild of the clock tree and later stages from
the committed files (commit ``b3cfe7e``, a build identical to a fresh clone's): ``SIGNOFF PASS
ebe: 28 passed``, with every recorded figure unchanged. The project's own checks on that layout
(``make checks checks-bad``) pass: no control output unknown after reset on the RTL, the synthesized and the
final netlist; all 16 chains shift with their lengths (433 and 434) and polarities; insertion delay 250.6 to
274.8 ps at the registers and 142.3 to 146.3 ps at the macros; SLVT 15.1% of 44,348 cells; aspect 1.600; the
final netlist equal to the RTL in 36 s. Each check fails on its spoiled input.
