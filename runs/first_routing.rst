First clock trees and routing
=============================

The prepared clock tree and routing stages were run once at ``LANES=32`` on a build of 39,970 cells, to see
where the flow stands past placement. This run also blocked a 3.2 um pin channel east of the last macro of
each column and row. The channel changed nothing in the routing result below, so it was taken out of the plan
again, and the placement records do not have it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack after the trees and repair, SS, estimated wires (ps)
     - +17.6
   * - hold slack after repair, SS and FF (ps)
     - +6.6
   * - hold buffers at the tree stage and after global routing
     - 1,709 and 916
   * - clock latency at the registers, SS, estimated (ps)
     - 107 (macros) to 341
   * - lead of the macros' clocks on the mean register at SS (ps)
     - 38.1 to 121.5
   * - the same at FF (ps)
     - 20.9 to 73.7
   * - setup and hold slack after global routing (ps)
     - +15.7 and +7.2
   * - global routing overflow
     - 8 gcell edges over by one track each, all with free tracks
   * - detailed routing violations after 8 rounds
     - 927

From the stage logs::

    cts: at the slow corner the macros lead the mean register by 38.1 to 121.5 ps
    cts: at the fast corner the macros lead the mean register by 20.9 to 73.7 ps
    cts: worst setup slack 17.6 ps, worst hold slack 6.6 ps
    route: after global routing, worst setup 15.7 ps, hold 7.2 ps
    [WARNING DRT-9910] 927 violations are left after 8 rounds; this layout does not close.

Of the 927 violations, 901 lie on M4 along the east edge of the two distance macros at the end of their rows
(``u_dist5`` and ``u_dist7``): spacing, end-of-line and corner spacing between the signal wires on the macro pins
and supply shapes, and 167 against the macros' own obstruction. The other macros, whose pins open into the
blocked 4 um channels, show 9 violations between them. An earlier run without the pin channel left 643
violations of the same kind at the same two macros. The kit's ``fakeregfile_128x64`` abstract ends its M4
supply rails 0.024 um from the signal pins and puts some pins level with a rail, which is the likely cause. It
is not solved.

The macros' clock lead spreads by 80 ps because each macro is hung on the nearest tree node of about the right
arrival, and the nodes' arrivals come in steps. The plan asks for at least 50 ps at FF, and the least lead there is
20.9 ps, so hold repair pads the inputs of the macros that miss it. The hold buffers on the scan paths come from the
skew between gated and free branches of the tree.

Not run: parasitic extraction, sign-off timing, the shift mode after the trees, antenna checks and the GDS.
