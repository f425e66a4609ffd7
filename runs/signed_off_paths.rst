Signed-off paths
================

This record shows the worst paths that sign-off timed on the routed block, so that you can see where the margins of
the layout lie without opening the reports. The excerpt comes from the whole sign-off run of the layout whose scan
chains are stitched by clock leaf (commit ``8f04102``), written to ``build/signoff/ebe``. That run passed every
check except the record, because its cell area (6,236.4 against 6,375.5 um2) and wire length (338,043 against
328,216 um) moved beyond the tolerance of the figures recorded for ``signoff32`` and it was not asked to record its
own. It replaced the reports of run ``signoff32``, so the figures of ``signoff32`` below are those read from its
reports before, not a new excerpt.

The release run ``release10`` (commit ``3128eb6``, ``runs/release.rst``) gives the same paths and slacks, and
``python3 scripts/signoff_paths.py build/signoff/release`` prints the same excerpt from it.

You print the excerpt with::

    python3 scripts/signoff_paths.py build/signoff/ebe

The script reads the setup report at SS and the hold reports at FF of both modes, picks the worst path of each, and
lists the ten worst endpoints from the timer's table of the same run with the unit of each endpoint and startpoint.
It fails when a report is missing or a path cannot be read, and it was seen to fail on a copy without the shift
hold report and on a copy whose slack lines were spoiled.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - check
     - startpoint
     - endpoint
     - slack (ps)
   * - setup, function, SS
     - ``u_window.slot_window[326]``
     - ``g_group[1].g_lane[5].u_distance_lane.width[2]`` (D)
     - +21.2
   * - hold, function, FF
     - ``u_window.slot_window[321]``
     - ``g_group[0].g_lane[0].u_distance_lane.width[2]`` (SI)
     - +4.7
   * - hold, scan shift, FF
     - ``scan_in[15]``
     - ``g_group[0].g_lane[6].u_bias_lane.gray[2]`` (SI)
     - +3.2

The setup path runs from the window spine through 20 cells of a distance lane into its width register, the priority
encoder, adder and compare that the plan puts into the lane's single stage. The ten worst setup endpoints are all
width registers of distance lanes in groups 0 to 2, launched from the spine, between +21.2 and +25.9 ps. From the
report::

        0.8     301.8 ^ u_window.slot_window[326]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
       44.9     346.7 v u_window.slot_window[326]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
        0.0     947.7 ^ g_group[1].g_lane[5].u_distance_lane.width[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                947.7   data arrival time
        1.0     999.4 ^ g_group[1].g_lane[5].u_distance_lane.width[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      -22.0     977.4   clock uncertainty
       29.1    1006.5   clock reconvergence pessimism
      -37.6     968.9   library setup time

The worst hold paths in both modes end at scan inputs. The timer checks the SI pins in function as well, although
``scan_en`` is low there and no SI value is ever captured, so the function figure of +4.7 ps is a scan path between
a spine register and a distance lane register whose clocks come from different leaves. The ten worst function hold
endpoints are all SI pins, between +4.7 and +9.2 ps, in the distance lanes, the bias lanes, the framer, the BIST
and the distance row. In scan shift the worst path enters a chain from its scan input port, through three hold
cells, into a bias lane register clocked 38 ps after the reference register of the port::

        0.0     187.1 v input external delay
        8.5     195.6 v scan_in[15] (in)
        0.0     244.1 v g_group[0].g_lane[6].u_bias_lane.gray[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                244.1   data arrival time
        0.9     225.6 ^ g_group[0].g_lane[6].u_bias_lane.gray[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        8.0     233.6   clock uncertainty
        7.3     240.9   library hold time

Five of the ten worst scan shift endpoints are the first flops of chains, entered from their ``scan_in`` ports,
four are QN-to-SI paths between chain neighbours, and the only data pin among them is ``u_front.skid_data[1][3]``
from ``in_data[3]`` at +7.4 ps. Its D pin is not captured in scan shift, but the shift constraints time it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff32``
     - chains by clock leaf
   * - worst setup slack, function, SS (ps)
     - +16.7, ``u_window.slot_window[227]`` to a distance lane width register
     - +21.2, ``u_window.slot_window[326]`` to a distance lane width register
   * - worst hold slack, function, FF (ps)
     - +5.9, ``coverage_q[0]`` to ``shift_x_q[4]`` (SI) between bias lanes of groups 2 and 3
     - +4.7, spine to a distance lane register (SI)
   * - worst hold slack, scan shift, FF (ps)
     - +5.9, the same SI path as in function
     - +3.2, ``scan_in[15]`` to a bias lane register (SI)
   * - worst hold slack, both modes, SS (ps)
     - +14.7, ``u_dist3`` read data into a BIST capture register
     - +28.2

Not excerpted: the corner TT, setup in scan shift (+1,226 ps at SS), the path delay group of ``rst_n`` and the
crossings, and the electrical reports. The figures rest on the macros' typical-only timing views, so the paths
into and out of the macros are estimates.
