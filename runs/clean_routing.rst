Clean detailed routing
======================

The first routed layouts left 927 and then 897 detailed-routing violations, 888 of them on M4 at the pin edges
of ``u_dist5`` and ``u_dist7``, the distance macros at the east end of their rows. The violation list named the
macros' own supply nets as the other shape in each case (spacing, end of line, end-of-line keep-out and corner
spacing), at ``x = 156.60`` to ``156.61``, which is 0.048 um inside the pin edge, where the kit's abstract ends
its M4 rails. The routed DEF showed why only these two macros were hit: 117 and 124 of their 210 pins were
entered by a via placed on the pin, at an M5 track 8 nm inside the pin edge, whose M4 enclosure reaches 17 nm
short of a rail end. The other six distance macros sat at other offsets to the M5 tracks (12.42 um apart, which
is no multiple of the 0.048 um pitch), where no track crosses the pins, so the router left each pin by a short
M4 wire. The remaining 9 violations were the lowest pin of each stacked line macro, 0.048 um above the abutting
macro's wide M4 obstruction, which needs 0.072 um.

The fix is in the macro plan (``flow/floorplan.py``). Every macro is put on the site grid where the nearest M5
track lies 16 to 22 nm outside its pin edge, and macros of a row or column stand a multiple of 0.432 um apart,
the common multiple of the site width and the M5 pitch, so that they all keep that offset. Stacked line macros
stand 0.096 um apart. A first gap of 0.048 um left 9 new violations between the two obstructions, which need
0.072 um themselves.

The first column comes from the netlist before the distance lanes lost their delay stages (40,638 cells), the
others from the current one (38,061 cells).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - macros on the M5 pitch
     - and stacks 0.096 um apart
   * - detailed-routing violations
     - 897
     - 9
     - 0
   * - pins of ``u_dist5`` and ``u_dist7`` entered by a via on the pin
     - 117 and 124
     - 0 and 0
     - 0 and 0

The global router then still left 12 gcell edges one track over their reserved capacity (none over the real
capacity), all on M6 at the east end of ``u_dist5`` and ``u_dist7`` and the west end of ``u_dist0`` and
``u_dist2``. The route guides showed the write data of the inner distance macros crossing the next macro on M6:
their channels were blocked for placement, so the placer put the drivers of the lower pins east of the row's
last macro. The specification places the capture registers and hold cells in the channels, and the tap stage's
end caps are taps, so each 3 um row piece in a channel has its own taps. The channels were opened (rows kept
down to 2 um, none blocked). An attempt to take less reserve on M6 over the macros
(``set_global_routing_region_adjustment``) cut capacity instead and left 690 edges over, and was dropped.

.. list-table::
   :header-rows: 1

   * - figure
     - channels blocked
     - channels open
   * - gcell edges over the reserved capacity after repair
     - 12
     - 4
   * - detailed-routing violations
     - 0
     - 0
   * - signal wire length (um)
     - 367,788
     - 325,955
   * - worst setup slack at placement, SS (ps)
     - +9.3
     - +12.5

The four edges left are on M6 at the pin edge of ``u_dist6`` and at the top of the line macro columns, one track
over the 20% reserve each, with free tracks, and detailed routing is clean. From ``12_route.log``::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 325955 um.

``scripts/check_floorplan.py`` now checks that every row piece is at least 2 um long and holds taps (no point
more than 24.9 um from one), in place of the former check of the channel blockages, and
``scripts/test_check_floorplan.py`` removes the taps of a channel row as its fourth spoiled case.
