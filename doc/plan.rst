Edge-shift bias engine
======================

The edge-shift bias engine turns a 1-bit bitmap of a substrate layer into 4-bit gray pixels for the modulator
of a laser direct imager. Every feature edge is moved by a fractional offset plus a bias that depends on the
feature's width, and the moved edge is drawn as area coverage. The block is hardened once in ASAP7 as one flat
level, ``ebe``, and placed eight times on the imager's data-path chip.

This document is the specification of the method, the pipeline, clocks, resets, test, floorplan and budgets.
The ports, packet formats, registers and ordering rules are specified in ``doc/interface.rst``.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - swath width
     - 8,192 pixels, 128 input words of 64 pixels a row
   * - output beat
     - 32 gray pixels of 4 bits, 256 beats a row
   * - lanes
     - ``LANES`` = 32 (16 is the other legal value, since only 16 and 32 divide a 64-bit word into whole groups
       of eight lanes)
   * - window
     - 13 rows by 13 columns around each pixel
   * - core clock ``clk``
     - 740.7 ps (1.35 GHz)
   * - test clock ``tck``
     - 10 ns (100 MHz), asynchronous to ``clk``
   * - throughput
     - one pixel per lane per cycle, one input word every ``64/LANES`` cycles
   * - latency
     - at most 20 cycles from the input word that completes a pixel's window to the beat that carries it

Method
------

This section defines the gray value of every pixel exactly. The reference model in ``model/`` implements it
line for line, and the testbench compares every beat with the model.

Coordinates
~~~~~~~~~~~

Pixel ``(x, y)`` is column ``x`` (0 to 8,191, left to right) of row ``y`` (0 at the frame's first row, growing
downward). ``b(x, y)`` is the bitmap value, 1 for a feature (exposed) and 0 for background. Every pixel outside
the frame is background: columns below 0 or above 8,191, rows above row 0 and rows below the frame's last row.
``c = b(x, y)`` is the value of the pixel being computed.

Directional distances
~~~~~~~~~~~~~~~~~~~~~

The distance lanes look for the nearest change of value in eight directions. The step vectors are E (+1, 0),
W (-1, 0), S (0, +1), N (0, -1), SE (+1, +1), NW (-1, -1), NE (+1, -1) and SW (-1, +1). For each direction
``k`` with step ``v``, ``d_k`` is the smallest ``i`` from 1 to 6 with ``b(p + i*v) != c``, or 7 when no such
pixel lies within six steps.

The northern distance comes from the stored distance row instead of the window. ``R(x, y)`` is the length of
the run of value ``c`` in column ``x`` that ends at row ``y``, counted from 1 and saturated at 255:

* in row 0, ``R = 255`` for a background pixel and ``R = 1`` for a feature pixel, because the column above the
  frame is unbroken background;
* in other rows, ``R(x, y) = min(R(x, y-1) + 1, 255)`` when ``b(x, y-1) = c``, and 1 otherwise.

Then ``d_N = min(R(x, y), 7)``, which equals the window's own value. ``R`` is kept for every column in the
distance row (8 bits a pixel) and rewritten as each row passes. Only whether ``R`` exceeds six reaches the gray
value, because of the width rule below.

Feature width
~~~~~~~~~~~~~

The run through the pixel along each axis is

* ``w_row = min(d_E + d_W - 1, 7)``,
* ``w_col = min(d_S + d_N - 1, 7)``,
* ``w_diag = min(d_SE + d_NW - 1, 7)``,
* ``w_anti = min(d_NE + d_SW - 1, 7)``.

Widths 1 to 6 are exact and 7 stands for seven pixels or more. Every pixel of a run of ``n`` pixels gets
``min(n, 7)`` along that axis, so the two opposite edges of a feature always read the same table entry. A longer
reach in one direction would break this: at the top edge of a bar ten pixels tall the window does not see the
lower edge, while at the lower edge the stored run reaches the top edge.

The width ``w`` that selects the bias is the run across the edge, chosen by the edge class below: ``w_row`` for
ROW and ROW_SLIGHT, ``w_col`` for COL and COL_SLIGHT, and for DIAG ``w_diag`` when ``gx`` and ``gy`` have the
same sign (the feature lies toward SE or NW) and ``w_anti`` otherwise. In class FLAT the coverage does not depend
on the bias, and ``w`` is 7. For a feature pixel ``w`` is the feature's width along the edge normal. For a
background pixel it is the width of the space. The run across the edge is used rather than the narrowest run,
because the diagonal run through a convex corner pixel is always one pixel.

Gradients and edge classes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The edge direction is classified from 1-2-1 weighted gradients over the 3 by 3 neighbourhood and the ratio tests
of the edge-oriented demosaicking method (*A Cost-Efficient Improved VLSI Architecture for Buffer-less
Edge-Oriented Demosaicking*, section IV, the weighting edge detector and Table I). Here they act on the bitmap:

* ``gx = [b(x+1, y-1) + 2 b(x+1, y) + b(x+1, y+1)] - [b(x-1, y-1) + 2 b(x-1, y) + b(x-1, y+1)]``
* ``gy = [b(x-1, y+1) + 2 b(x, y+1) + b(x+1, y+1)] - [b(x-1, y-1) + 2 b(x, y-1) + b(x+1, y-1)]``

with ``ax = |gx|`` and ``ay = |gy|``, each from 0 to 4. The class is the first that applies:

.. list-table::
   :header-rows: 1

   * - class
     - condition
     - meaning
   * - FLAT
     - ``ax = 0`` and ``ay = 0``
     - no edge in the neighbourhood
   * - COL
     - ``4 ax <= ay``
     - horizontal edge, normal along the column
   * - COL_SLIGHT
     - ``2 ax <= ay < 4 ax``
     - mostly horizontal edge
   * - ROW
     - ``4 ay <= ax``
     - vertical edge, normal along the row
   * - ROW_SLIGHT
     - ``2 ay <= ax < 4 ay``
     - mostly vertical edge
   * - DIAG
     - otherwise
     - diagonal edge

Bias and offset
~~~~~~~~~~~~~~~

The bias table has 32 signed 5-bit entries in sixteenths of a pixel. The entry is
``bias[16 c + 8 g + (w - 1)]``, where ``g`` is 1 for class DIAG and 0 otherwise. Entries whose low three bits are
7 are never read. Feature entries (``c = 1``) move the edge into the feature and take effect only when
negative; space entries (``c = 0``) move the edge into the space and take effect only when positive, because
coverage is clamped. A table therefore grows features by the space entries, limited by the space's width, and
shrinks them by the feature entries, limited by the feature's width.

The outward normal of the feature along the row is ``nx = -1`` when ``gx > 0`` (more feature on the right) and
``+1`` otherwise, and along the column ``ny = -1`` when ``gy > 0`` and ``+1`` otherwise. The offsets ``off_x`` and
``off_y`` (signed 5 bits, sixteenths of a pixel) shift the whole pattern toward growing ``x`` and ``y``. The
shifts along the two axes are

* ``s_x = bias + nx * off_x``
* ``s_y = bias + ny * off_y``

Coverage
~~~~~~~~

Coverage along each axis is in sixteenths of a pixel (0 to 16). Along the row, the pixel is at the edge when its
neighbour on the far side of the edge differs from it: for a feature pixel the neighbour in direction ``nx``
(``d_E = 1`` for ``nx = +1``, ``d_W = 1`` for ``nx = -1``), for a background pixel the neighbour in direction
``-nx``.

* feature pixel: ``cov_x = clamp(16 + s_x, 0, 16)`` at the edge, else 16
* background pixel: ``cov_x = clamp(s_x, 0, 16)`` at the edge, else 0

``cov_y`` is formed the same way with ``ny``, ``s_y``, ``d_S`` for ``ny = +1`` and ``d_N`` for ``ny = -1``. The
pixel's coverage in 1/64 of a pixel (0 to 64) blends the two as the demosaicking method blends its
directional estimates:

.. list-table::
   :header-rows: 1

   * - class
     - coverage
   * - FLAT
     - ``64 c``
   * - COL
     - ``4 cov_y``
   * - COL_SLIGHT
     - ``3 cov_y + cov_x``
   * - ROW
     - ``4 cov_x``
   * - ROW_SLIGHT
     - ``3 cov_x + cov_y``
   * - DIAG
     - ``2 cov_x + 2 cov_y``

Gray value
~~~~~~~~~~

The gray value is the number of the 15 thresholds ``t_1`` to ``t_15`` (7 bits each) that the coverage reaches,
``gray = #{i : coverage >= t_i}``, from 0 to 15. The default thresholds ``t_i = 4 i - 2`` round the coverage to
sixteenths and give 15 for a full pixel. With a zero bias table and zero offsets every pixel is ``15 b(x, y)``.

Limits of the method
~~~~~~~~~~~~~~~~~~~~

The gradients of a line one pixel wide cancel, so its pixels and an isolated pixel are in class FLAT. Feature
entries therefore never shrink them, while space entries still grow them through the background pixels beside
them. The middle pixel of a line three pixels wide is FLAT too, which is right, since it lies at no edge.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - packet front end
     - ``ebe_front``
     - input skid buffer, packet parser, row and word counters, shadow and active configuration, status
       requests, background rows after ``in_eof``, frame and BIST sequencing
   * - line window
     - ``ebe_window``
     - 12 single-port macros in a systolic row delay, capture registers, row-valid masks and the window spine
   * - distance row
     - ``ebe_distance_row``
     - 8 two-port macros, read ahead of the lanes and written back to the column read
   * - distance lanes
     - ``ebe_distance_lane`` x ``LANES``
     - directional distances, column run, widths, gradients and edge class
   * - bias lanes
     - ``ebe_bias_lane`` x ``LANES``
     - bias lookup, offsets, coverage and gray thresholds
   * - output framer
     - ``ebe_framer``
     - beat assembly, row and frame markers, status beats, output skid buffer
   * - test
     - ``ebe_mbist``, ``ebe_tap``
     - March C- over all twenty macros, IEEE 1149.1 test access port
   * - wrappers
     - ``ebe_sram_sp``, ``ebe_sram_tp``, ``ebe_clock_gate``, ``ebe_clock_mux``, ``ebe_sync``, ``ebe_reset_sync``
     - macros with their BIST multiplexers, kit clock gate, test clock multiplexer, two-flop synchronizers

Slots
~~~~~

The lanes compute ``LANES`` adjacent pixels of one row in each slot. A word is taken by the window every
``64/LANES`` cycles and opens ``64/LANES`` slots. When word ``w`` of input row ``y_in`` arrives, the window holds
rows ``y_in - 12`` to ``y_in`` of words ``w - 1`` and ``w``, and the centre row is ``y = y_in - 6``. Slot ``s``
(0 to ``64/LANES - 1``) computes pixels ``64 w - LANES + s LANES`` to ``64 w + s LANES - 1`` of row ``y``. Slot 0
thus finishes the last ``LANES`` pixels of word ``w - 1``, whose right-hand columns needed word ``w``, and the
other slots compute the first ``64 - LANES`` pixels of word ``w``, whose windows are already complete. In word 0
slot 0 computes the last pixels of the previous row, with background to its right, and it computes nothing in
the frame's first output row. One flush word after the last background row opens slot 0 alone, for the last
pixels of the frame.

Rows ``y < 0`` produce no pixels, so the first six input rows of a frame only fill the line macros. Row-valid
masks make rows above row 0 read as background whatever the macros hold.

Line window
~~~~~~~~~~~

The twelve line macros (``fakeram7_128x64``) hold rows ``y_in - 1`` to ``y_in - 12``, one row each, at word
address ``w``. When a word is taken, every macro is read at address ``w`` and, one cycle later, written at the same
address: macro 0 with the input word and macro ``i`` with the word just read from macro ``i - 1``. The word read
from the last macro is used and dropped. At 32 lanes a word is taken every second cycle, so every macro is
accessed in every cycle. Each macro output is registered beside the macro before it fans out to the spine. The
spine keeps words ``w - 1`` and ``w`` of all 13 rows and gives each slot its 13 rows by ``LANES + 12`` columns.

Distance row
~~~~~~~~~~~~

The eight distance macros (``fakeregfile_128x64``) hold ``R`` of the previous row for every column. Pixel ``x``
sits in macro ``(x / 8) mod 8``, word ``x / 64``, bits ``8 (x mod 8) + 7`` to ``8 (x mod 8)``. A slot reads
``LANES / 8`` macro words, one for each group of eight lanes, ahead of the lanes, and writes the new ``R`` back to
the same address on the write port when the slot leaves the distance lanes, three cycles later. The next
read of that column comes a whole row later, so reads and writes never meet on one address. The write mask is
tied to all ones. In row 0 of a frame the read value is replaced by 255, the value of an unbroken background
column.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - input skid buffer (a word waits at most this long, except a bitmap word behind a packet end that waits
       for a free status place, which waits with it)
     - 2
   * - input register, macro address
     - 1
   * - macro access and capture
     - 2
   * - window spine
     - 1
   * - distance lanes
     - 1
   * - bias lanes
     - 3
   * - framer and output register
     - 2
   * - total
     - 12

A beat leaves once the window of its last pixel is complete. At the full input rate the word that completes
the last pixels of a slot 0 comes ``64/LANES`` cycles after the word that completes its first pixels, so every
pixel leaves within 12 + 2 = 14 cycles of the word that completes its own window at 32 lanes and within 16 at 16
lanes. The requirement's bound is 20. The distance lanes need one stage, since their widest path is a 6-bit
priority encoder, an adder and a compare. Three stages, as first budgeted, would only have added two cycles of
delay registers.

Two cases cannot meet the bound for every pixel with 256 aligned beats a row. Under a gap in the input inside a
row (a pause of the rasterizer, or a configuration packet between two bitmap words), the beat waits for the word
that completes its last pixel, and the bound holds from that word. After ``in_eof`` the six background rows are
generated internally: the 768 background words and the flush word are generated one every ``64/LANES`` cycles
after the ``in_eof`` word, and the bound holds from each generated word.

Stages advance on a common registered enable. Backpressure from ``out_ready`` fills the framer's skid buffer,
which raises the registered stall one cycle later, and the stall stops every stage, through the clock gates of
the lane groups and the enables of the other stages, in the cycle after that. The skid buffer holds the beats
still in flight. Macro accesses are issued only in cycles in which their stage advances.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

``clk`` enters at the top centre and drives one tree. ``ebe_clock_mux`` at its root selects ``tck`` when
``test_mode`` is high, so in scan shift every register runs on ``tck``. In function ``tck`` clocks only the test
access port. The macros' clock pins hang on an early branch (see Clock tree).

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
     - what it leaves running
   * - ``rst_n`` low
     - after its two-flop synchronizer, clears ``in_ready`` and ``out_valid`` at a clock edge, and one cycle later
       resets the core: the frame in flight is dropped, the configuration returns to its defaults, a pending or
       running BIST is abandoned with done low and the fail map all ones, and the front end waits for a word
       with ``in_sof``
     - the test access port, including its copy of the fail map
   * - ``trst_n`` low
     - returns the test access port to Test-Logic-Reset, asynchronously and with ``tck`` stopped; clears the
       BIST request and the ``tck`` copy of done and the fail map; loads IDCODE into the instruction register
     - the core, including a BIST run already taken

``rst_n`` is asynchronous to ``clk`` and is synchronized on both edges, so ``in_ready`` and ``out_valid`` change
only after a clock edge, and a neighbouring block on the same tree never sees them change inside its setup
and hold window. ``rst_n`` must stay low for at least four ``clk`` cycles with ``clk`` running. A transfer in the
last cycle with ``in_ready`` or ``out_valid`` high is taken legally by logic that is not yet in reset, and the
word or beat belongs to the dropped frame. ``in_ready`` rises at the earliest one cycle after the core leaves
reset. In ``test_mode`` the synchronizer is bypassed, so scan controls the core reset from the pin.

Scan flops in this kit have no asynchronous reset, so the core resets synchronously. Only the test access port
uses asynchronously cleared flops, since it must reach Test-Logic-Reset with ``tck`` stopped. Its controller,
instruction register and BIST request stay off the scan chains for that reason and are tested by the testbench
on the final netlist. ``trst_n`` is asserted at power-up.

Scan and clock gates
~~~~~~~~~~~~~~~~~~~~

Sixteen chains of balanced length are stitched by placement after the first global placement, with
``scan_en`` on its own buffer tree. No chain ends on a synchronizer's first stage. The scan ports stand in the
RTL, with ``scan_out`` tied low until the chains are stitched. The stitching drives each ``scan_out`` through an
AND with ``test_mode`` and a buffer, so the port stays low in function. Clock gates (``ICGx1``, through
``ebe_clock_gate``) sit at each group of eight lanes, at the configuration registers and at the test logic, with
their test enable on ``scan_en``.

At 32 lanes the chains hold 6,934 flops, 433 or 434 each. The 72 flops of the test access port stay off the
chains. Thirty-two of them (controller, instruction register, BIST request, armed flag and the copies of done
and the fail map) are asynchronously cleared by ``trst_n``, which no scan flop of the kit supports. The other 40
run on ``tck`` directly, not through the clock multiplexer, so in a chain they would meet the core's flops across
two clock trees. The testbench tests all of them on the final netlist through the test access port.

Memory BIST
~~~~~~~~~~~

``ebe_mbist`` runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) over all twenty macros
in parallel at the core clock, through the SRAM wrappers' multiplexers, with all-zeros and all-ones words. A run
takes about 1,300 cycles. The test access port requests a run; the request crosses to ``clk`` through a
synchronizer and stays pending until the engine is idle between frames, with the pipeline and the background
rows drained. While a request is pending, ``in_ready`` stays low from the acceptance of the ``in_eof`` word, so
that back-to-back frames cannot keep the engine busy forever. ``in_ready`` stays low until the run ends, and
the next bitmap word must carry ``in_sof``.

The core's fail map has one bit for each macro and resets to all ones. Each run starts at all ones, and a bit is
cleared only when its macro finishes the whole march without a mismatch. Done falls when the core takes a
request and rises at the end of a run only if no new request is pending or being taken, so a rerun shows in
place of the run before it. Done crosses to ``tck`` through a synchronizer. The test access port's copy, which is
the only one that it reads, ignores the synchronizer up to the second ``tck`` edge after the request, since until
then it can hold done from before the core took the request, and then loads done and the fail map on the first
high done. The copy thus shows the last run that the core took after the request. A core reset during a run
therefore never shows as a pass: the copy keeps done low, or, if done was crossing when the reset came, loads
the all-ones map.

Verification
------------

The self-checking testbench drives both streams and the test access port and checks every pixel beat against
the reference model's cases, every status beat field by field (the held cycles and marker errors against its
own monitors of the ports), the latency bound, and the handshake and reset rules of ``doc/interface.rst`` at
every clock edge. The sign-off allows twelve runs, and all twelve are taken, so each later check runs inside
one of them. Since release 1.7 the testbench of the released function is ECO 2's with a bench patch
(``eco/verify.patch``), and the low-power design is signed off with it.

Resets and mode changes
~~~~~~~~~~~~~~~~~~~~~~~

Each reset and the BIST run are applied alone, in mid-traffic, and with an access at each port in the first
cycle after they end. Edge ``n`` counts the rising ``clk`` edges after ``rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 10 15 18 15 14 14 14

   * - event
     - alone
     - in mid-traffic
     - bitmap input, first cycle
     - gray output, first cycle
     - status echo, first cycle
     - test access port, first cycle
   * - ``rst_n``
     - ``tap_fault``: idle engine while the port reads BIST_STATUS, which keeps the copied fail map; the first
       status beat after it carries 0 for every count but its own marker error, with ``out_ready`` low across
       the release
     - ``reset``: after word 40 of row 8, the output before it a prefix of the frame's. Loaded phase of
       ``reset``: beats in the pipeline, a write cut after one data word, four status beats waiting and a beat
       held at the port; nothing from before comes out, the next configuration word is a header, the
       thresholds are back at their defaults and the counts start from 0. ``tap_bist``: during a BIST run
     - ``reset`` and ``tap_fault``: a discarded ``in_eof`` word offered during the reset is taken at edge 5,
       the first with ``in_ready`` high; an ``in_sof`` word (loaded phase, seed 1), a status request (seed 2)
       and a write header (seed 3) are taken there too
     - not reachable: a pixel beat needs the six rows below its own, so the first one leaves 1,553 cycles
       after ``rst_n`` rises; ``out_valid`` is checked low at edges 1 and 2
     - not reachable: a request offered during the reset is taken at edge 5 and its beat is offered at edge 9
       with 0 held cycles, also with ``out_ready`` low across the release
     - ``tap_fault``: BIST_STATUS captured at the first ``tck`` edge after ``rst_n`` rises
   * - ``trst_n``
     - ``tap_bist``: pulsed with ``tck`` stopped on an idle engine; IDCODE is selected, BIST_STATUS and the
       request read 0, the held count is kept
     - ``tap_bist``: pulsed in Shift-DR while frame B is taken, and twice more while a pixel beat and a status
       beat are held at the port
     - ``tap_bist``: an ``in_sof`` word offered as ``trst_n`` rises is taken at the next ``clk`` edge
     - ``tap_bist``: a pixel beat held across the pulse is taken at the next ``clk`` edge
     - ``tap_bist``: a status beat held across the pulse is taken at the next ``clk`` edge, with the held count
       from before the pulse
     - ``tap_bist``: the first ``tck`` edge after ``trst_n`` rises leaves Test-Logic-Reset, and IDCODE is read
   * - BIST run
     - ``tap_bist`` and ``tap_fault``: idle engine, done and the fail map, ``in_ready`` low for 1,280 to 1,312
       cycles; a second request during a run gives a second run, and a third one rising in the cycle in which
       the second starts gives a third; a request during a core reset or pending at one is lost; ``trst_n``
       during a run leaves the run and clears the result. ``make bist-result-test``, at both lane counts and
       ``clk`` at 740.7 and 666.6 ps: a rerun over 16 ``tck`` phases and periods of 740 to 754 ps, a request
       from 5 cycles before to 36 after a run's end, and a core reset during the requested run
     - ``tap_bist``: requested during frame A, it waits for the frame and its background rows; ``out_ready`` low
       from before the request until after the run, and a status beat waiting when the run would start.
       ``tap_fault``: ``out_ready`` toggling every cycle across the run. The held count and the configuration
       pass through unchanged
     - ``tap_bist``: an ``in_sof`` word offered during the run is taken at the edge where ``in_ready`` rises;
       ``tap_fault``: a discarded ``in_eof`` word and a status request are taken there
     - not reachable: a run starts only with the pipeline drained, so no pixel beat waits across it
     - ``tap_bist``: the status beat that waited through the run is taken at the edge where ``in_ready`` rises
     - ``tap_bist``: BIST_STATUS captured at the first ``tck`` edge after ``in_ready`` rises reads 0 or the
       result, never a pass before done

No beat can be loaded in the first cycle after a core reset ends, so the rule that such a beat carries 0 held
cycles is checked on the first beat that the ports can reach. The project's own short checks add a four-state
simulation of the low-power netlists, idle and with the workload's frame and status requests after the reset,
and a scan shift through every chain.

Floorplan
---------

The outline is a rectangle of 1.6 to 1 with the long side horizontal. The core area is the synthesized cell
area, scan flops included, plus the macro area, divided by 0.62. The macro area is
``12 x 16.72 x 21.6 + 8 x 8.36 x 33.6 = 6,580 um2``. The frozen outline is stated at RTL freeze.

Data flows from left to right. A strip at the left edge holds the input pins, the skid buffer and the front end.
The line macros stand in columns beside the window spine with their pin edges facing east and a channel of about
4 um for pin access and the capture registers. Two columns of six (129.6 um) are used only if the core is at
least about 131 um tall, otherwise three columns of four (86.4 um). The distance macros stand in two rows of
four along the bottom and top edges of the lane field, pins facing east, macros 0, 1, 4 and 5 at the bottom and
2, 3, 6 and 7 at the top, so that their buses leave on M5 and M7 into the lane groups that they serve and cross
no macro. The distance lanes stand in a column east of the spine in pixel order, lane 0 at the bottom, and the
bias lanes east of them fill the band between the two rows of distance macros. The placer finds this without
guides. Horizontal stripes of one lane each, about 3.5 um tall across the lane field, were planned first, but 20
of the 32 would run into a row of distance macros just where the distance logic hands over to the bias logic.
Timing closes without guides, and its worst paths run from the front end into the bias lanes, not along a lane
(``runs/placement_by_unit.rst``). The framer sits at the right edge beside the output pins. Test pins and ``ebe_tap`` are at
the bottom, and ``ebe_mbist`` is near the line macros.

The macros block M1 to M4. M5 and M7 run vertically and M6 horizontally, and M8 and M9 carry only power. A bus
can cross a macro column east to west on M6 alone, so no bus crosses more than one macro column. Rows beside
the macros that are too short for taps are blocked. The macro field and the spine are the congested region, so
the floorplan is judged on the global router's congestion map before detailed routing.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

At 32 lanes synthesis gives 38,041 cells with 5,294 um2 of cell area, 5,802 um2 once every flop is counted at
the size of its scan twin. With the macro area this is ``(5,802 + 6,581) / 0.62 = 19,972 um2`` of core, which
rounds to whole rows and sites as a core of 179.712 x 110.700 um (19,894 um2). With a margin of 2.16 um for
the pins the die is 184.032 x 115.020 um (21,167 um2), 1.600 to 1. The core is under 131 um tall, so the line
macros stand in three columns of four. At 16 lanes the core would be about 170 x 105 um.

Bus counts per layer
~~~~~~~~~~~~~~~~~~~~

The line macros' columns are the only cut that a bus crosses above a macro, and only M6 runs east to west
there. A column of four macros is 86.7 um tall, which gives 1,355 M6 tracks at the 0.064 um pitch, and about
1,260 once the M6 straps (a pair every 10.8 um) are left out. The other column cuts are free of macros.

.. list-table::
   :header-rows: 1

   * - cut
     - wires
     - layer
     - share of the free tracks
   * - over the middle column
     - 256 captured read bits of the western column, 64 bits of the systolic write from the western column,
       about 44 BIST wires: about 364
     - M6
     - 29%
   * - over the eastern column
     - 512 captured read bits of the two western columns, 64 bits of the systolic write from the middle
       column, about 88 BIST wires: about 664
     - M6
     - 53%
   * - from a distance macro into its lane groups
     - 64 read bits, 64 write bits, 14 address bits, 2 enables and 11 BIST wires: 155 a macro
     - M5 and M7, north or south
     - crosses no macro

Two columns of six would have cut the crossing to one column, but need a core at least 131 um tall. The
global router's map of the signed-off layout has 3 gcell edges one track over its reserve and none over the
line macro columns.

Power grid
----------

Signals route on M1 to M7. M8 and M9 carry the power mesh, with straps under every bump, and narrower M7 to M5
straps step down to the M1 and M2 rails. The macros' M4 power pins are met by M5 straps over each macro. Bumps
lie on a 50 um grid over the whole outline, VDD and VSS alternating in a checkerboard, each modelled as a 25 um
pad. The points where a pad covers its own net's M9 straps are the feed points for sign-off.

The peak workload is a 45-degree pattern of lines and spaces three pixels wide, ``b = ((x + y) mod 6) < 3``, at
the full input rate, with every macro accessed every cycle. It is the narrowest 45-degree line and space that
keeps every lane switching at full rate. A lane takes pixel ``x = 32 k + l`` in beat ``k``, so a pattern whose
period of ``2 w`` pixels divides 32 (widths of 1, 2, 4, 8 or 16 pixels) gives each lane the same bits in every
beat of a row, and the lanes switch only between rows. The one-pixel pattern, which is the smallest that the
grid can draw, is of that kind, and its lines are class FLAT as well. The three-pixel pattern shifts by two
pixels a beat, so every lane sees a new window in every cycle. Measured with the sign-off's power analysis on
the final netlist of one layout (run record ``runs/peak_workload.rst``), the one-, two- and three-pixel
patterns draw 52.0, 51.9 and 65.4 mW, so the three-pixel pattern is the workload on which power and IR drop
are signed off.

Static drop is linear in current, so 3% at 1.25 times the peak workload's power is 2.4% at that power, 15.1 mV
of 0.63 V at SS. Each single-port macro counts at 1.6 mW and each two-port macro at 2.2 mW, 36.8 mW in all. The
kit's macro Liberty also carries placeholder power, so the views given to the power analysis are run-time
copies, made by a committed script, with every power value removed and the timing unchanged.

Timing budget
-------------

The slow corner is SS, 0.63 V, 100 C, with 5% OCV on cells and nets, 10% on the macros (typical-only views),
22 ps setup and 8 ps hold uncertainty. A register-to-register stage keeps about 650 ps for clock-to-output,
logic and setup. A macro read takes 240 ps with its derate, so its data is captured beside the macro. At
placement, with scan flops, clock gates, OCV and uncertainty in, the worst slack at SS must be -37 ps (5% of
the period) or better. Paths that miss by more are cut in the RTL. SLVT is kept to 32% of cells at most, with
LVT as the main flavour.

Clock tree
~~~~~~~~~~

The block is one flat level, so there is no hierarchy to time flat: sign-off times the whole layout at once.
Every sink, macros included, has an insertion delay of at most 380 ps at SS. The macro view is typical-only, so
its 50 ps hold time (55 ps with the derate) and the 8 ps hold uncertainty apply at every corner, while a lead
made of buffer delay shrinks to about 0.56 of its SS value at FF. The macros' clock branch therefore arrives
early against the registers that drive them by at least 45 ps at FF (about 85 ps at SS), which leaves about
540 ps at SS for the register-to-macro setup paths. Hold cells in the pin channels are the fallback. The lead
was 50 ps until release 1.0; sign-off then read 45 ps of hold slack at the macro inputs at FF with a lead of
66 ps, and the lower bar spares a third delay buffer (about 33 ps of insertion delay at SS) where two give
just under 50 ps.

Speed grade at 1.5 GHz
----------------------

The 1.5 GHz grade is the same block for a faster member of the imager family. It takes the RTL of release 1.2
exactly (the frozen RTL with ECO 1), so its function, its 12 cycles of latency, its throughput of one pixel per
lane per cycle, its status fields and its scan ports are those of release 1.2. It drops into the same slot of the
chip: the outline (184.032 x 115.020 um), ports, pin shapes, pin order, bump map and M8/M9 straps are those of
release 1.2. Its synthesis, placement, clock tree and routing are its own, built by the same flow from the
grade's constraints (``constraints/ebe_fast_func.sdc``) and settings (``flow/grade_fast.mk``), in
``build/fast``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - 1.5 GHz grade
   * - ``clk`` period
     - 740.7 ps
     - 666.6 ps
   * - setup and hold uncertainty
     - 22 and 8 ps
     - 22 and 8 ps
   * - input and output delay of the stream ports
     - 333 and 296 ps
     - 333 and 296 ps, the figures of the slower grade's neighbours
   * - inside an input path, from the mean clock arrival, less the setup uncertainty
     - 385.7 ps
     - 311.6 ps
   * - inside an output path, likewise
     - 422.7 ps
     - 348.6 ps
   * - bound on the crossings between ``clk`` and ``tck``
     - 740.7 ps
     - 666.6 ps
   * - scan shift and ``tck``
     - 100 MHz
     - 100 MHz
   * - memory BIST
     - ``clk``
     - ``clk``, at 1.5 GHz

Every other target holds as in release 1.2: SS with 5% OCV on cells and nets and 10% on the typical-only macro
views, insertion delay at most 380 ps at every sink, SLVT at most 32% of cells, signals on M1 to M7, and a static
drop of at most 1.92% per rail at the peak workload's power.

Budgets at 666.6 ps
~~~~~~~~~~~~~~~~~~~

A register-to-register stage keeps 644.6 ps once the setup uncertainty is taken off. A scan flop's
clock-to-output (55 ps, and up to 112 ps on a loaded RVT flop) and setup (30 to 38 ps at the D pin) leave at
most about 555 ps for logic and wire, before the 5% late derate and the spread between the launch register's
late clock and the capture register's early one. Timed with the grade's constraints, the routed layout of
release 1.2 misses at SS only, by up to 51.6 ps over 441 endpoints (TT keeps +60.5 ps and FF +117.1 ps). The
worst classes there are, in order, the bias lane's ``feature_q`` into ``coverage_q`` (-51.6 ps), the active
configuration (``u_front.active``) into ``gray`` (-46.8 ps), ``out_ready`` into the framer (-46.8 ps), the
distance lane's ``edge_class`` into the bias lane's ``shift_x_q`` and ``shift_y_q`` (-43.4 ps), and the window
spine (``u_window.slot_window``) into the distance lanes' width registers (``u_distance_lane.width``, -39.4 ps,
the longest data path at about 646 ps). Of the 441 endpoints, 251 lie inside a lane group, so a later clock on
the lanes as a whole cannot reach them, and every class must close by cells and placement.

An input path keeps 666.6 - 333 - 22 = 311.6 ps from the mean clock arrival, and an output path 348.6 ps, before
the register's setup or clock-to-output and the clock spread. On ``out_ready``, whose cone of an input buffer and
six gates reaches the framer's ``stall``, that leaves about 222 ps from the pin to the D pin at SS, where release
1.2 takes 267 ps, so the grade must place that cone near the pin and size it.

A macro read keeps its 240 ps with the derate, and its data is still captured beside the macro. The macros'
clock branch keeps its lead of at least 45 ps at FF over the registers that drive them. Setup into a macro is
timed from the register's late clock to the macro's early one, about 130 ps apart at SS, and the macro's setup
is 50 ps, so a register-to-macro path keeps about 666.6 - 22 - 130 - 50 + 10 (reconvergence credit) = 475 ps at
SS for clock-to-output, logic and wire. The macro enables from ``stall`` and the line macros' addresses from the
window are the tightest of these. The BIST runs at the grade's clock through the same paths to the macros.

Hold does not depend on the period, but faster cells on the critical cones (more SLVT) shorten the short paths
too, so hold at FF is repaired as before, in both modes. A macro's hold check is its 50 ps hold time and the
8 ps uncertainty.

The reset input ``rst_n`` is bounded with ``-ignore_clock_latency`` from a port whose input delay counts from the
reference register's late-derated clock (about 300 ps at SS), which stays in the launch while the capture loses
its latency. At 740.7 ps a bound of one period left about 50 ps, and at 666.6 ps it would leave nothing. The
grade bounds ``rst_n`` to one period plus the 380 ps insertion limit (1,046.6 ps), which leaves the one-buffer
wire from the pin to the synchronizer about 376 ps at SS, about 150 ps more than a stream input.

Power grows with the clock: the logic's switching and internal power by 740.7 / 666.6, leakage not. With the
macros at their specified 36.8 mW the peak workload is estimated at about 68 to 69 mW, and about 72 to 73 mW with
the macros scaled to 1.5 GHz as well. By linearity from release 1.2 (1.52% on VSS at 65.3 mW) that is about 1.6%
and 1.7%, under the 1.92% goal. The chip's own path to the bumps carries the grade's larger current, so a chip
path sized to the share that release 1.2 leaves (6.93 mV on VSS at 1.25 times its peak power) would not fit
beside the grade: the chip must meet the grade's share, which ``doc/integration.rst`` gives.

Closure
~~~~~~~

The grade closes by the layout alone. At placement the late paths are classed by unit and register, and each
lever that the paths justify goes into the next run: SLVT on the critical cones within the share, a later clock on
capturing registers whose own outgoing paths have slack, sizing, placement of the spine against the lanes, and
the long spine nets on M5 to M7. A later clock is bounded twice: by the 380 ps insertion limit, and by sign-off's
rule that every register on a port path stays within 5% of the period (33.3 ps) of the mean arrival, which
holds the lanes too, since scan chains can start in them. If the grade cannot close, the RTL changes that it
would need are the split of the distance lane's stage and of the bias lane's coverage stage, each of which adds
one cycle of latency.

Spare cells and metal-only changes
----------------------------------

Both designs that ship (release 1.2 at 1.35 GHz and the 1.5 GHz grade) carry spare cells, so that a late logic
fix can be made by a change of the metal and via layers alone, without new base layers. The spares are added to
each released routed database by a placement-only ECO that moves, removes and resizes no cell of it, and the
first metal-only change, ECO 2, is built from them.

Spare group
~~~~~~~~~~~

A group holds the cells that a small fix of one cone needs: a state bit or two, two levels of two-input logic, a
buffer to repair a long detour, and a parity gate for a counter.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - width (um)
     - use
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 1.350
     - a state bit, the design's own scan flop
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 0.324
     - two-input logic
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 0.324
     - two-input logic
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - 0.162
     - polarity
   * - ``BUFx4f_ASAP7_75t_L``
     - 1
     - 0.432
     - repair of a long or loaded net
   * - ``AOI21x1_ASAP7_75t_L``
     - 1
     - 0.432
     - an OR into an AND term, a counter's enable
   * - ``OAI21x1_ASAP7_75t_L``
     - 1
     - 0.432
     - an AND into an OR term
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - 0.648
     - a counter bit or parity
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 0.162
     - holds every input of the group at 0

A group is 13 cells, 6.426 um of row and 1.74 um2. The buffer is the x4 one, because a fix that
crosses the die needs a driver for a long wire (2.6 ps for each fF it drives at SS, half the x1 gates'). The gates are LVT, the main flavour, at the x1 strength that
the design already uses (the don't-use list bars the xp5 and x1p5 sizes). The tie cell's output goes to all 27
input pins of the group (about 22 fF), the flops' ``D``, ``SI``, ``SE`` and ``CLK`` included, so the spare flops
see no clock edge, stay off the clock tree and off the scan chains, and hold whatever state they powered up in.
A fix that uses a spare flop connects its ``CLK`` to the nearest clock leaf, which adds a sink to the tree: that
fix's frozen table must list the flop as an exception to the clock tree, and the leaf's timing is checked again. Spare
outputs are left unconnected, so a spare adds no load to any net of the design. A fix disconnects the pins it
uses from the tie net and leaves the others tied.

Reach of a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~

A fix built from spares adds at most two gate levels to the path it joins and a detour out to the group and
back. At SS an x1 LVT two-input gate takes about 20 ps with a short load and 5.1 ps more for each fF it drives
(the NAND2's table at 5 ps input slew). Signal wire on M2 and M4, where a local fix is routed, carries 0.185 to 0.189 fF/um (the
platform's layer RC), so an x1 driver spends about 0.96 ps on each um of wire, and the wire's own resistance adds
``0.38 R C L^2``, about 2 ps at 20 um. A fix is held to 80 ps at SS, an eighth of the grade's 666.6 ps period: 40 ps for its two gates and 40 ps
for the detour. The detour to a group at a Manhattan distance ``d`` is about ``2 d`` of wire, so ``d`` is at most
40 / (2 x 0.96) = 20.8 um. That is the reach.

Grid and share
~~~~~~~~~~~~~~

On a square grid of pitch ``p`` no point lies farther than ``p`` from the nearest grid point (Manhattan
distance). The pitch is 20 um, which gives 9 columns by 6 rows over the 179.712 x 110.700 um core, centred on it
(first column 9.856 um and first row 5.350 um inside the core's lower left corner). A grid point that falls on a
macro or within 1 um of one moves straight to the nearest side of that macro, 1.5 um outside it. Where the fill
there cannot hold the group within 6 um of the point (the channels between the line macro columns hold the
capture registers), the point moves on, in steps of 1 um, to the nearest place that can. A group's cells then
lie up to 6 um from its point, so a cell can be up to about 26 um from a spare of some kind although it is within
20 um of a grid point. The spare script therefore measures, for every placed cell, the distance to the nearest
placed spare of each kind. On release 1.2 (a trial placement of the script) 42,165 of the 42,421 placed cells
have every kind within the 20.8 um reach, and the other 256 (0.6%, most in the distance row between the
distance macros) are at most 23.0 um from one, where a fix has about 4 ps less than its budget. A pitch of 18 um
would give 70 groups (910 cells, 2.15%), and its points in the channels between the distance macros found no
room for a group within the search.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - groups
     - 54
   * - spare cells
     - 702 (648 gates and flops, 54 ties)
   * - share of release 1.2's 42,421 placed cells
     - 1.65%
   * - share of the grade's 41,887 placed cells
     - 1.68%
   * - spare area
     - 94 um2, 0.47% of the core

A pitch of 24 um (40 groups, 520 cells, 1.2%) leaves cells 24.6 um from a grid point. Each unit has groups
within the reach: the front end and
the test access port in the strip left of the line macros and along the bottom, the window and spine in the
channels between the line macro columns and east of them, the distance and bias lanes over the lane field and in
the channels between the distance macros, and the framer at the right edge. The spare script prints, for each unit, its nearest group, the cells that have every
kind of spare within the reach and the farthest cell, and fails if a unit has no group within the reach.

Placing the spares
~~~~~~~~~~~~~~~~~~

Every free site of a routed layout holds fill (``FILLER`` and ``DECAP`` cells of the three flavours). The spare
script reads the layout by query and takes each group's cells, widest first, into the fill nearest to its grid
point: a run of adjacent fill cells in one row that can hold the cell, with the cell site-aligned and in the
row's orientation as close to the point as the run allows. Only the fill cells under a spare are removed, and
the rest of their span is filled again, so every other cell, fill included, stays where it is. A cell may not go where a first-metal wire or first via of a signal route lies
over the fill. A group whose cells cannot all land within 6 um of some point near its own fails the script. The tie nets are routed by the incremental router,
and no other net is touched. Removing fill takes at most 94 um2 of decap and filler from the core.

Each spared layout has its own sign-off configuration with the release limits (``signoff/ebe_spare.toml`` and
``signoff/ebe_fast_spare.toml``). Its frozen table compares it with the released DEF and keeps ports, pins, pin
order, outline, placement and clock tree, with 702 cells added and none moved, removed or resized. The spare
flops have a clock pin, so the frozen check counts them as new sinks of the clock tree, and the table lists them
(``spare_*_flop*``) as an exception to it with that reason. The spare outputs are constant and listed as
such. The scan check and the floorplan check name the spare flops as off the
chains by pattern (``spare_*_flop*``).

ECO 2 from spares
~~~~~~~~~~~~~~~~~

ECO 2 counts a bitmap word that is discarded between frames and carries ``in_eof`` as a marker error
(``doc/interface.rst``). In the RTL the marker count's increment condition becomes
``(frame_word & head_sof) | (discard & head_eof)``, still held at 255. The two terms never meet, because
``frame_word`` needs state FRAME and ``discard`` state IDLE.

The netlist change is found by function, not by name, since synthesis renames and merges the cone. In both
layouts the count's enable is one OA332 cell, ``(rst | sof | sof) & (rst | not saturated) & (rst | frame_word)``,
whose output and its inverse select, in one AO32 a bit, between the incremented and the held value. The two
terms of the new rule sit in different OR groups of that cell, so ORing ``discard & head_eof`` into one pin would
change nothing. The change rewires two pins: the second ``head_sof`` pin takes ``D = bitmap_head & IDLE &
~head_sof & head_eof``, and the ``frame_word`` pin takes ``frame_word | D``. Then the enable is
``rst | (sof | D) & (frame_word | D) & not saturated``, which equals ``rst | ((frame_word & sof) | D) & not
saturated``, because ``D & frame_word`` is never true (IDLE against FRAME). No net of either layout carries
``discard``, but both carry ``bitmap_head & IDLE``, ``head_eof`` and ``~head_sof``.

The ECO script reads the start layout's netlist and finds these nets by function: it evaluates each candidate
net over every value of the registers in its support, and takes the nets that equal ``bitmap_head & IDLE``,
``head_sof`` (either polarity) and ``head_eof`` (either polarity), the enable cell, and the pins on which it
reads ``head_sof`` and ``frame_word``. Before any routing, the cone of the changed cell is evaluated again with
the spares in it and must equal the new rule for every value of its support.

The sources and the enable cell are far apart: the skid buffer's ``head_eof`` and ``head_sof`` are driven near
the input pins (x about 23 to 25 um), ``bitmap_head & IDLE`` in the front end (x about 74 um), and the enable
cell and the count sit by the framer at the right edge (x 164 to 171 um). The fix therefore spans some 150 um,
far beyond the 20.8 um reach of a local fix, and on the grade the new path from ``skid_read`` reaches
``head_eof`` at about 526 ps at SS. A spare gate that loads one of these nets goes beside its driver, so that
the frozen net gains a pin and almost no wire, and each long net is driven by a spare gate or the x4 buffer:

#. beside the skid buffer, a NAND2 of ``head_eof`` and ``~head_sof`` (or a NOR2 of their complements), and an
   inverter or buffer to drive the wire east;
#. beside the driver of ``bitmap_head & IDLE``, a NAND2 of it and the first result, and the x4 buffer or an
   inverter, to drive ``D`` across the lane field;
#. beside the enable cell, a NOR2 of ``frame_word`` and ``D`` and an inverter, whose output takes the
   ``frame_word`` pin, while ``D`` takes the second ``head_sof`` pin.

Each spare is the nearest unused one of its kind to the cells it connects, and the script reports its distance.
A repair that the timing needs uses spares too, and no cell is resized. The changed nets are routed by the
incremental router on M2 to M7: the long nets must cross the distance macros, which block M1 to M4, on M5 to M7,
and the frozen ``frame_word`` net already runs on M6 and M7 above them. So M8, M9 and their vias stay as they
were, and the record names the other masks that changed, found by comparing the layouts layer by layer. Every
cell and fill cell stays in place.

On the routed layouts the marker count's D pins keep 88.5 ps at SS on the grade (bit 1) and 86.9 ps on release
1.2 at its own 740.7 ps (bit 3) in the flow's timing. Those paths run through ``frame_word`` and gain the NOR2
and inverter, about 35 ps. The new path through ``D`` is longer, and a trial with the wire modelled on M4 and no
route over the macros missed by 11 ps on the grade, so the script takes the spares nearest the sources and the
enable cell as above and lets the router cross the macros. If the routed timing still misses, the next levers are
the second inverter taken out by using the other polarity of ``head_sof`` and a spare buffer at the middle of the
long net.

Each ECO 2 layout has its own sign-off configuration (``signoff/ebe_eco2.toml`` and
``signoff/ebe_fast_eco2.toml``) whose frozen table compares it with its spared DEF and keeps the base layers,
ports, pins, pin order, outline, clock tree and the layers that the change leaves as they were, with no cell
added, removed, resized or moved. The record lists the spares used with their distance from the logic they
joined.

BIST result ECO from spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The BIST result patch (Memory BIST) reaches the compact design and release 1.4's two designs as a second
metal-only change, built from the spares of each released layout. The patch adds two flops and a few gates and
takes one flop out of use, which the groups hold: the change takes eleven spares, two flops, three inverters, two
NAND2, three NOR2 and an AOI21, and moves two pins of frozen cells.

* Done's next value. The frozen D net of ``u_mbist.done`` keeps its logic, and done's D pin moves to
  ``old & ~(request_sync & ~request_last) & ~(update_last & pending)``, which is a NOR2 of ``NAND2(old,
  rise_n)`` and ``NOR2(update_last_n, pending_n)``, with ``rise_n = NAND2(INV(request_sync_n), request_last_n)``.
  The four flops give their inverted outputs, which the gates read as they are. The old value gains two gate
  levels, so those two spares are the nearest to done, and the others follow.
* The request's history and ``settled``. Two spare flops take ``history[0] = request`` and ``history[1] =
  history[0]`` on the ``tck`` leaf that clocks ``u_tap.done_last``, and ``settled = AOI21(history[0],
  history_n[1], NOR2(request_n, history[0]))``, which equals ``~(request & ~history[0]) & ~(history[0] &
  ~history[1])``. The one gate pin that read the inverted ``done_last`` moves to ``settled``. ``done_last`` stays
  in place with its output unread, since a metal-only change removes no cell.

The spare flops keep ``SI`` and ``SE`` on their group's tie net, so they stay off the scan chains and load their
``D`` in both modes. Each of the eleven is the nearest unused spare of its kind to the cells it joins: release 1.4's
layouts have ECO 2's spares taken already, and the compact design's spare flops are on the ``clk`` tree, so their
clock pins move from a ``clk`` leaf to the ``tck`` leaf. In every case the clock tree's sinks change at the two
flops, which each frozen table excepts by name. ``eco/bist_spare.py`` reads the cells by name and the spares by
query, checks the new gates against both rules over every value of the nets they read before anything is
routed, and writes the change; the changed nets, the tie nets and the ``tck`` leaf are routed again on M2 to M7.
The flow's final stage, the GDS and the views follow, and no repair runs.

Each design keeps its own sign-off configuration (``signoff/ebe_compact.toml``, ``signoff/ebe_eco2.toml`` and
``signoff/ebe_fast_eco2.toml``), which reads the patched RTL and its resynthesis, and whose frozen table keeps the
base layers, ports, pins, pin order, outline, clock tree but the two flops, and V7, M8, V8 and M9, with no cell
added, removed, resized or moved: against the spared DEF of release 1.2 or of the grade, and against release 1.5's
DEF for the compact design.

Compact derivative
------------------

The compact design is a derivative of release 1.4's 1.35 GHz design for a chip that pays for every square micron
of its eight engines. It has the same function and clock as that design (release 1.2's RTL with ECO 1 and ECO 2),
the same ports, pin sides and pin order, and a die at least a tenth smaller: at most 19,050 um2, 1.6 to 1 with
the long side horizontal. It is a new implementation from the patched RTL, built by the same flow with the
outline, the macro field, the pins and the bump map taken from settings of its own (``flow/grade_compact.mk``),
in ``build/compact``. Every other target is release 1.4's: the limits of ``signoff/ebe.limits.toml`` in both
modes at every corner at 740.7 ps, insertion delay at most 380 ps, SLVT at most 32%, a static drop of at most
1.92% per rail at the peak workload, and the bench's throughput and latency.

Area that the cells need
~~~~~~~~~~~~~~~~~~~~~~~~

The cells of release 1.2's routed layout (DEF ``c705e0411a7c...``, as released), by kind, from
``scripts/region_use.py`` (``make region-use``):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
   * - synthesized, flops at their scan size
     - 37,856
     - 5,777.2
   * - timing and slew repair buffers
     - 3,760
     - 320.0
   * - taps
     - 5,545
     - 161.7
   * - clock tree
     - 469
     - 123.6
   * - hold cells
     - 304
     - 24.3
   * - scan stitching
     - 32
     - 2.6
   * - spares (54 groups)
     - 702
     - 93.7
   * - total
     - 48,668
     - 6,503.1

ECO 2 adds 57 synthesized cells and 2.5 um2, which is within the spread of one synthesis to the next. The macros
take 6,581 um2 whatever the outline.

Placed density
~~~~~~~~~~~~~~

Release 1.2's core is 19,894 um2, of which 13,313 um2 are free of macros, so its cells, taps included, take 48.1% of the
free area (it has no spares). That average hides an uneven layout. By region, with the share of each layer's tracks that the global
routes use (mean and 95th percentile over the region's gcells, from release 1.1's route guides, the routes that
ECO 1 started from):

.. list-table::
   :header-rows: 1

   * - region
     - free (um2)
     - density
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - front strip, left of the line macros
     - 1,698
     - 15.4%
     - 0.07/0.47
     - 0.09/0.56
     - 0.06/0.42
     - 0.03/0.25
     - 0.05/0.33
     - 0.02/0.11
   * - line macro field with its channels
     - 2,108
     - 53.3%
     - 0.10/0.53
     - 0.14/0.69
     - 0.12/0.58
     - 0.11/0.50
     - 0.30/0.62
     - 0.14/0.56
   * - window spine and distance lanes
     - 3,702
     - 61.2%
     - 0.40/0.80
     - 0.57/1.00
     - 0.37/0.67
     - 0.29/0.67
     - 0.30/0.62
     - 0.31/0.67
   * - bias lane band between the distance macro rows
     - 1,930
     - 57.7%
     - 0.40/0.80
     - 0.44/0.88
     - 0.41/0.67
     - 0.14/0.42
     - 0.37/0.67
     - 0.13/0.33
   * - distance macro rows
     - 909
     - 46.9%
     - 0.07/0.45
     - 0.10/0.59
     - 0.09/0.46
     - 0.08/0.46
     - 0.47/0.78
     - 0.10/0.39
   * - framer strip, right of the distance macros
     - 2,966
     - 41.1%
     - 0.25/0.73
     - 0.31/0.81
     - 0.21/0.58
     - 0.11/0.42
     - 0.12/0.44
     - 0.11/0.44

Every gcell at or over its tracks on its worst layer (911 of 64,722, mostly M3 and counting the via stacks at the
pins) lies in the lanes between x = 84 and 110 um: bias lanes 56% and distance lanes 26% of their cells. Where the
window bus meets the macro field, over the line macro columns, M6 is used at 0.14 to 0.43 on average (0.56 to 1.0
at the worst gcell), and no gcell over a line macro exceeds its tracks. The units' own density, over the box that
holds the middle 80% of each unit's cells, is 56 to 63%, and the framer's 67%.

So the density that the lanes carry today is the bound, and the free room lies in the front strip, the framer
strip and the line macro field. A placed density of 58% over the free area, the bias lane band's own figure, gives
``6,503 / 0.58 + 6,581 = 17,793 um2`` of core. That core, rounded to rows and sites at 1.6 to 1, is 170.208 x
104.760 um (17,831 um2, 388 rows), and the die, with the 2.16 um pin margin, 174.528 x 109.080 um (19,037.5
um2), 89.9% of release 1.4's 21,167 um2. The core taken by cells and macros after routing is then about 73%
(65.8% in release 1.4), and the synthesized cells with scan flops and the macros take 69.5% of it, the
compact design's starting utilization (62% in release 1.2).

Macro field
~~~~~~~~~~~

The macros stand as in release 1.2, pin edges facing east, and only the gaps between them change. The core is
104.760 um tall, under the 131 um that two columns of six would need, so the twelve line macros stand in three
columns of four (86.69 um) in the systolic row order: macro 0 at the top of the western column, down to macro 3,
up the middle column from macro 4 and down the eastern one to macro 11. Each macro's word is written into the
next one slot later, so neighbours in that order stand one above the other or side by side across a channel. The
stack stands on the macro grid near the core's middle, with 8.6 um of rows below it and 9.4 um above (12.0 um
before).

The channels between the line macro columns stay 4.016 um wide (a pitch of 20.736 um). Each channel carries 64
systolic write bits and about 30 address, enable and BIST wires upward, about 100 wires against 111 M3, 83 M5 and
62 M7 tracks (39% of the 256), and it holds the 64 capture registers of each macro beside it (about 28% of its
rows). The crossing over the eastern column is unchanged, since the column is as tall as before: 664 wires over
about 1,260 free M6 tracks (53%). The eight distance macros stand in two rows of four at the bottom and top edges
of the core, with 4.17 um channels (a pitch of 12.528 um) as before. Their buses leave north and south on M5 and
M7. The band between the two rows is the core's height less two macros and the rows above the top one (which
stands on the 2.16 um macro grid), so the 5.9 um that the core loses in height come out of it: it shrinks from
42.0 to 35.5 um, and its free area from 1,930 to 1,632 um2 (15.4%). Release 1.2's cells there would stand at 68%, and the band's west mouth, where the distance lanes hand over to
the bias lanes, keeps 1,368 of its 1,585 M4 and M6 tracks. The bias lanes already spread east of the band into
the framer strip (the middle 80% of their cells span x = 102 to 166 um), so band and framer strip together are
their field: 4,896 um2 free at 47.7% in release 1.2, 3,974 um2 at 58.7% here. The bands above and below the line
macro stack shrink likewise, from 12.0 to 9.0 um. These are the places to judge on the first trial's placement
density and congestion map. The lever held in reserve is a wider distance macro pitch, which widens the band at
the framer strip's cost.

The width is cut where the layout has room. The settings ask for a front strip of 8.64 um and a gap of 35.34 um
from the line macros to the distance macros, and each macro then moves east to the first place on the site grid
that puts a track beside its pins. From the left:

.. list-table::
   :header-rows: 1

   * - strip
     - release 1.2 (um)
     - compact (um)
     - density of release 1.2's cells there
   * - front strip, to the first line macro
     - 15.34
     - 8.86
     - 15% then 28%
   * - line macro field, three columns and two channels
     - 58.19
     - 58.19
     - 53% then 64%
   * - spine and distance lanes, to the first distance macro
     - 33.45
     - 35.61
     - 61% then 61%
   * - distance macro rows and the band between them
     - 45.94
     - 45.94
     - 54% then 60%
   * - framer strip
     - 26.79
     - 21.61
     - 41% then 54%
   * - core
     - 179.71
     - 170.21
     -

The spine band gains 2.2 um so that it keeps at least the area of release 1.2's (3,702 um2), since its M3 is the fullest
layer of the layout. The densities of the right-hand column assume that each region keeps release 1.2's cells,
which the placer need not do. The line macro field's 64% is an average over the channels, which hold the
capture registers, and the bands above and below the stack, which would stand at about 84% with release 1.2's
cells. Rows beside macros that are too short for taps are blocked as before.

Pins
~~~~

Every pin keeps its edge, its layer and its order along the edge. Release 1.4's pins are release 1.1's, since
no ECO moved a pin, and they are moved onto the new outline: a pin's place along its edge follows the edge's
length piecewise, between the corners and, on the top and bottom edges, the ends of the distance macro rows,
which touch those edges, so that a pin clear of the macros' shadow stays clear. Pins packed at the minimum pitch
of 0.096 um stay packed. The pin script fails if a pin that was clear of the macros' shadow lands in one. The left edge keeps its 69 input and configuration pins
on M4 at 0.096 um, the right edge its 135 output pins on M4 at 0.096 um, the top edge ``clk`` and ``rst_n`` on M5
about 3 um east of the centre, and the bottom edge the 39 scan and test pins on M5 in the chains' stretches. Each
pin lands on a track of its layer.

Bumps and static drop
~~~~~~~~~~~~~~~~~~~~~

The chip's bumps stand on a 50 um grid, VDD and VSS alternating. The M8 and M9 straps are pairs of VDD and VSS
every 6.25 um, a quarter of the 25 um pad, so a pad covers three or four straps of each net wherever it lands, and
the block can take the bumps at any phase of the grid. Its drop is signed off at one phase, on which its straps
are centred. On release 1.2's outline four columns and two rows of bumps lie over the block,
four of each net. Across the compact die, 174.528 um, four bump columns fit only if the outer pads reach 0.236 um
past the outline. That part of a pad lies over the die's 2.16 um pin margin, where no strap runs, so it loses no
feed point. With the bump centres kept at least 12.5 um inside the outline there would be three columns, three
bumps of each net, each carrying a third more current. The compact design takes the four columns, at x = 12.264,
62.264, 112.264 and 162.264 um and y = 29.54 and 79.54 um, centred on the outline. Inner pads hold 16 feed
points each as in release 1.2. An outer pad lies over 22.6 um of strapped core, and four straps of one net span
20.67 um, so at most one net gets four straps there: with a pair centred on each bump line, the VSS pad of the
west column and the VDD pad of the east column keep three straps (12 points), and each net has 60 feed points
against release 1.2's 64. The grid stage writes the feed points, and the record counts them by bump.

Each rail's drop, scaled from release 1.1's grid figures (1.45% on VDD and 1.52% on VSS at the peak, two thirds of
it in the M8 and M9 mesh): the current is the same (65.3 mW, with the spare flops adding about 0.3 mW), the feed
points are 60 of 64, and no node is farther from its nearest bumps of its own net than before (91.8 um at most,
against 99.5 um), while the same current flows through a mesh 11.6% smaller. The mesh's part rises by up to that
factor, and the rest, in the M7 to M1 straps, rails and vias, with the local density, which rises by up to 16%
in the bias band. The estimate is 1.6 to 1.75% per rail at the peak (2.0 to 2.2% at 1.25 times), under the
1.92% goal, and sign-off's analysis with the feed points counted gives the figure. With three columns it would
be about 1.93% and 2.03%, over the goal.

A compact block that drops more than release 1.2 leaves the chip less of the 3% at 1.25 times: at 1.75% it
leaves 5.4 mV where release 1.2 left 6.9 mV on VSS. The chip's path must be sized to the compact design's own
figure, which the integration notes give.

The saving that the chip sees depends on how it tiles the engines. At the signed-off phase, two engines in the
same orientation stand 200 um apart side by side, as with release 1.2's die, because a bump column must again
fall 12.264 um inside the edge. Stacked, any phase gives two or three rows over a 109.08 um die, so engines about
110 um apart (116 um with release 1.2's die) would each be fed, but at phases that sign-off does not take. A chip
that tiles the engines closer side by side puts three columns over some of them, at a drop that the estimate
above puts over the goal. The M8 and M9
straps keep their width and pitch (1.92 um at 6.25 um a pair), and the channel-end M5 pairs of the grid stage are
found by query as before.

Clock tree
~~~~~~~~~~

``clk`` enters at the top, 3 um east of the centre as in release 1.2. The farthest sink lies about 195 um away in Manhattan
distance (206 um in release 1.2), so the tree is shorter, and release 1.2's insertion of 276.7 to 315.7 ps at the
registers and the macro branch's 45 ps lead at FF are expected to hold, against the 380 ps limit.

Spares
~~~~~~

The spares are placed by the flow, before global placement, as fixed cells, so that the placer works around
them. The group and the reach are those of release 1.4: 13 cells a group, a 20 um grid, a reach of 20.8 um at
666.6 ps. Over the 170.208 x 104.760 um core the grid has 9 columns by 6 rows, 54 groups and 702 cells, 1.65% of
about 42,500 placed cells, centred on the core (first column 5.104 um and first row 2.380 um inside its lower
left corner). A grid point on a macro or within 1 um of one moves to the nearest side of that macro whose outside
lies in the core, 1.5 um outside it. The first and last rows of the grid (2.38 um inside the core's bottom and top
edges) fall on the distance macros at four points, which therefore move to a west or east side. Each group's
cells go, widest first, into the free sites of the rows nearest to the point, clear of taps and row blockages.
With no cell placed yet, every group fits within about 4 um of its point. The stage writes the list of the
spares, and the floorplan check fails on a spare that is not on its listed site. The spares are marked
don't-touch, so that no repair or clean-up step resizes, moves or removes them. After routing, the spare report
measures for every placed cell the distance to the nearest spare of each kind, as in release 1.4, and fails if a
unit has no group within the reach. Some cells in the channels between the distance macros are about 22 um from
the nearest grid points, beyond the reach before the groups' own spread, as in release 1.4.

The spare flops join the clock tree. Their clock pins are connected to the register tree's root net before the
tree is built, so that the tree builder balances them with every other register, and their ``D``, ``SI`` and
``SE`` are tied low. A later metal-only fix can then take a spare flop with no new sink on the tree, no exception
in its frozen table and no new timing of a clock leaf, which is why no fix could use one in release 1.4 (row 7
of the review of the spare cells and ECO 2). The cost is 108 more sinks beside the 7,013 registers (1.5%) and about 0.3 mW:
0.81 uW a flop at its clock pin (0.60 fJ a cycle at TT) and about as much in the leaf wire to it, since many
grid points lie far from other registers. The spare flops stay off the scan chains, whose stitching step leaves
out every cell named ``spare_*``, hold 0 after the first clock edge, and drive nothing. A fix that needs a register behind a lane group's clock gate builds its enable from the spare gates.
A fix in the ``tck`` domain moves the flop's clock pin to a ``tck`` leaf, which its frozen table excepts, as the
BIST result ECO does (BIST result ECO from spares).

Sign-off of the compact design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/ebe_compact.toml`` takes the locked limits and adds goals of ``die_area_um2`` at most 19,050 and
``ir_drop_pct`` at most 1.92. It signs off the compact layout with the BIST result ECO from spares, so its frozen
table compares that layout with release 1.5's DEF and keeps the base layers, ports, pins, pin order (edge and
order, which release 1.5 took from release 1.4), outline and clock tree but the two spare flops that the ECO
takes, with no cell added, removed, resized or moved. The project's own checks run on it as on the others: scan
shift through every chain, the four-state reset, the floorplan check (outline, keep-outs, pin sides, macro
orientation, chains, routing layers and the spares on their sites, with the two used flops off the chains),
insertion and the arrival at the port registers, the SLVT share and equivalence of the final netlist with the
RTL.

Low-power derivative
--------------------

The low-power design (``lowpower``) is a derivative of release 1.5's compact design that a chip can put in place
of it with no change of its own: the same outline, pin shapes, pin order, bump map and feed points, the same
function and clock, and at least a twentieth less power on the sign-off workload, at most 63.0 mW against
release 1.5's 66.35 mW (run ``release15``). The static drop may be at most 1.69% on either rail at the peak,
release 1.5's worse rail, with release 1.5's feed points. Every other target is release 1.5's: the locked limits
in both modes at every corner at 740.7 ps, insertion at most 380 ps, SLVT at most 32%, leakage no higher than
0.73 mW, the bench's throughput and latency, and spares of the same groups and share within the reach of a
metal-only fix. It is built by the same flow from the same RTL (release 1.2's with ECO 1 and ECO 2) with settings
of its own (``flow/grade_lowpower.mk``), in ``build/lowpower``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off's power check on release 1.5's layout (run ``release15``, SS corner, the workload of 45-degree
lines and spaces three pixels wide) gives 66.35 mW: the twenty macros' specified 36.80 mW, 0.63 mW on the nets
that they drive, and 28.92 mW in the standard cells. ``scripts/power_split.tcl`` loads what that check read (the
final database, the SS parasitics, the port loads and the workload's activity), computes each instance's power
as the check does, and computes the registers once more with every pin but the clock pin quiet, which gives the
registers' clock-pin share. ``scripts/power_breakdown.py`` labels each cell by unit as the unit pictures do and
sums by kind, unit and net class (``make power-breakdown``, on a run's folder). Its totals equal the check's.

.. list-table:: By kind, release 1.5 on the workload
   :header-rows: 1

   * - kind
     - mW
     - share of the block
   * - clock tree cells, internal
     - 3.98
     - 6.0%
   * - clock nets, switching (wires and clock pins)
     - 2.84
     - 4.3%
   * - register clock pins, internal
     - 5.44
     - 8.2%
   * - register internal power beside the clock
     - 3.09
     - 4.7%
   * - register output nets
     - 1.15
     - 1.7%
   * - combinational cells
     - 8.37
     - 12.6%
   * - timing and slew repair buffers
     - 3.15
     - 4.7%
   * - hold cells
     - 0.03
     - 0.0%
   * - spare cells (their flops' clock pins)
     - 0.14
     - 0.2%
   * - nets that the macros drive
     - 0.63
     - 0.9%
   * - leakage
     - 0.73
     - 1.1%
   * - macros at their specified figures
     - 36.80
     - 55.5%

The clock is the largest part that the logic can change: tree cells, clock nets and the registers' clock pins
draw 12.3 mW, 42% of the standard cells' power, whether or not a register takes a new value.

.. list-table:: By unit, release 1.5 on the workload (mW)
   :header-rows: 1

   * - unit
     - total
     - register clock pins
     - registers beside the clock
     - combinational
     - repair and hold
   * - window and spine
     - 7.21
     - 2.07
     - 1.68
     - 1.48
     - 1.33
   * - clock tree and gates
     - 7.01
     - (6.83 tree)
     -
     -
     -
   * - bias lanes
     - 5.59
     - 1.05
     - 0.94
     - 3.13
     - 0.25
   * - distance lanes
     - 5.07
     - 0.64
     - 0.60
     - 2.88
     - 0.80
   * - framer
     - 1.60
     - 0.66
     - 0.41
     - 0.23
     - 0.28
   * - front end
     - 1.27
     - 0.38
     - 0.23
     - 0.25
     - 0.37
   * - distance row
     - 1.07
     - 0.31
     - 0.16
     - 0.39
     - 0.14
   * - BIST and TAP
     - 0.60
     - 0.32
     - 0.22
     - 0.00
     - 0.01

Switching power by the net's driver: clock 2.84 mW, window bus (the spine registers and the buffers between
them and the lanes) 1.29 mW, lanes 3.56 mW, hold cells 0.01 mW, macro outputs 0.63 mW, all other nets 3.32 mW.

The registers and their loads on the workload, from the same run's activity: of 7,134 registers (and clock
gates), 5,233 see every clock edge, the 13 gates and 108 spare flops among them. 2,947 of those are registers with an enable, built as a flip-flop with a
multiplexer that feeds its output back: the window's capture and previous rows (1,296 bits, loaded once a word,
every second cycle at 32 lanes), its spine register (512 bits, loaded whenever the pipeline advances, which on
the workload is every cycle), the framer's skid buffer (256) and status queue (192), which the workload never
loads since ``out_ready`` stays high and one status packet comes at the end, the distance row's previous-row
register (256), the front end's skid buffer (128) and input word (64), and smaller sets. The lanes' 1,600
registers load every cycle behind their four group gates. 268 BIST registers are clocked every cycle with an
unchanged value, and the 108 spare flops see every edge.

.. list-table:: Patterns, release 1.5 (sign-off power check only, on the same layout)
   :header-rows: 1

   * - pattern
     - run
     - power (mW)
     - clock (mW)
     - combinational (mW)
   * - workload, three pixels, ``(x + y) mod 6 < 3``
     - ``release15``
     - 66.35
     - 7.00
     - 12.04
   * - one pixel, ``(x + y) mod 2 < 1``
     - ``r15_w1``
     - 52.81
     - 7.00
     - 2.20
   * - two pixels, ``(x + y) mod 4 < 2``
     - ``r15_w2``
     - 52.67
     - 7.00
     - 2.14
   * - blank frame (case ``workload_blank``, new)
     - ``r15_blank``
     - 53.09
     - 7.00
     - 2.23

On the one- and two-pixel patterns and on a blank frame the lanes' data hardly moves, so 13 to 14 mW less
is drawn, nearly all of it combinational and register data power. The clock's 7.00 mW and the registers' clock
pins are the same on every pattern, which is why the measures below aim at them and why they should lower all
four figures alike.

Measures
~~~~~~~~

Each measure is chosen by a measured share. The expected savings count, for the cycles in which a register is
shut, its clock-pin power and its share of the leaf level of the tree (the 487 leaf buffers and their nets,
5.13 mW over about 6,950 sinks, 0.74 uW a sink); the root, trunk and macro branch run on. The review below
corrected the first estimates, which counted the whole tree and sets that load every cycle.

1. **Clock gates on register enables, inferred by synthesis.** Synthesis turns each enable shared by at least
   32 register bits into the library's ``ICGx1`` clock gate, the cell that already gates the lane groups, in
   place of the feedback multiplexers (``tools/synth_gating.tcl``, only for this design). Sets that load every
   cycle on the workload keep their multiplexers (the spine register and the distance row load whenever the
   pipeline advances), and so do the port registers (the front end's skid buffer, the framer's output
   register), the registers that drive the macros (the take stage, the word index, the distance row's writes)
   and the test logic, where a gate saves nothing and moves the chip's clock reference or the macros' lead. Of
   the rest, a trial synthesis gated 1,920 bits with 64 gates and kept no multiplexer: the window's capture and
   previous rows (1,296 bits, shut every second cycle, 1.16 mW), the framer's skid buffer and status queue (448
   bits, of which the status queue and the second skid entry are never loaded on the workload, 0.59 mW), the
   front end's input word (64 bits, 0.06 mW) and smaller sets. Synthesis ties each new gate's test enable low;
   the flow connects it to ``scan_en`` at the scan stage, as the group gates have it, so that scan shift clocks
   every register. Expected: about 1.8 mW with the multiplexers' share (at most 0.48 mW over all enables), less
   about 0.1 mW for the gates' own clock pins. Area falls by about 200 um2 in synthesis. Cost: each gate is a
   sink of the upper tree with a small tree below it, so an enable path ends at a gate that the tree clocks
   earlier than its registers.
2. **The spare flops on a clock gate of their own.** The 108 spare flops move from the root net to the output of
   one more ``ICGx1`` (``clock_gate_spares``) whose enable is tied low by a tie cell and whose test enable is
   ``scan_en``. In function the branch is shut; in scan shift it runs, so the tree builder builds it and every
   timing check times it like the other gated branches. A later metal-only fix that needs a spare flop moves
   the enable to a logic 1 (a spare inverter on a group's tie net) and uses the flop with no new clock sink, no
   change to the tree and no timing exception. Kept free-running, the flops cost their clock pins (0.14 mW) and
   their leaf share all the time; taken off the tree, a fix would need a new sink. Expected about 0.22 mW.
3. **Tree buffers on LVT.** The tree's cells draw 3.98 mW inside themselves, 3.62 mW of it in 487 SLVT
   ``BUFx12f`` leaf buffers. At 20 ps of input slew and 23 fF the SS library gives a ``BUFx12f`` 3.13 fJ a cycle
   on SLVT, 2.32 fJ on LVT and 2.13 fJ on RVT, and the same ratio holds for the other sizes. An LVT tree is
   expected to save about 1.0 mW (26% of the tree's internal power). Cost: every stage is slower, which adds
   insertion delay (release 1.5's registers reach 280.3 to 324.7 ps against the 380 ps limit) and may move the
   macros' lead. RVT would save a little more for a further 10 to 15 ps a stage, which the limit does not leave.
4. **Power recovery on cells with slack**, only if 1 to 3 fall short. Combinational and repair cells draw
   11.5 mW. The timing repair's power recovery downsizes cells on paths with slack, here after global-route
   repair with a setup margin of 25 ps, since the flow's slack tracks the sign-off's only to about that.
   Expected 0.2 to 0.5 mW.

With 1 to 3 the expected saving is about 2.9 mW against the 3.35 mW needed, so measure 4 is planned as the
fourth step, and larger leaf clusters (fewer leaf buffers, at a cost in skew and hold) as a fifth if needed.

The trials (``runs/lowpower.rst``) took measure 1 (2.61 mW) and measure 3 on the leaf buffers alone (1.44 mW),
since a whole LVT tree put the latest register over 380 ps. Measure 2 cost more than it saved, measure 4 saved
nothing, and the fifth was not needed.

Not taken, with the reason: an RTL change for the 268 BIST registers that load an unchanged value (about
0.5 mW with their leaf share), since gating them needs an enable that the RTL does not have and a proof over
sequences rather than an equivalence of enables; the lanes' registers, which load new values every cycle on
the workload; the window bus's capacitance (1.29 mW, set by the distance from the spine to the lanes that the
outline fixes); SLVT cells off the tree (all leakage is 0.73 mW); hold cells (0.03 mW). No RTL change is
planned, so the released designs' RTL and patches stay as they are, and the low-power design is proved equal to
the RTL by the project's equivalence check with clock gates read as enables.

Timing, drop and budgets
~~~~~~~~~~~~~~~~~~~~~~~~

No port register is gated, so the mean clock arrival at the port registers (272.0 ps at SS in release 1.5), which
the chip balances its tree to, moves only with the tree's cells; the run record compares it at every corner.
The macros' lead loop is read on the tree stage's log: a delay buffer more than release 1.5's would move every
register. The insertion limit leaves 55 ps over release 1.5's latest register at sign-off (324.7 ps). The
macros' 36.8 mW does not change, so the drop falls by less than the total: release 1.5's VDD worst node sits at
a clock tree buffer, whose current falls with measures 2 and 3, and the VSS worst node at a distance macro. Each
rail is held by the hand-off check on the drop per rail, to release 1.5's worse rail (1.69%), and the
integration notes give the chip its share per rail, since the chip may have sized each rail's share to release
1.5's own figures (VDD 1.69%, VSS 1.48%). The spares keep release 1.5's grid, groups and places (the outline and macros are
the same), so their reach stays as measured there.

Sign-off of the low-power design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/ebe_lowpower.toml`` takes the locked limits and adds goals of ``power_mw`` at most 63.0 and
``ir_drop_pct`` at most 1.69, with release 1.5's feed points. Its frozen table starts from release 1.5's compact
DEF and keeps ``ports``, ``pins``, ``pin_order`` and ``outline``, so that any move of a pin or of the die fails.
The project's own checks run on the new layout: scan shift through every chain, the four-state reset, the
floorplan check, insertion and the arrival at the port registers, the SLVT share, the spares' reach, the feed
points against release 1.5's and equivalence of the final netlist with the RTL. Power and leakage are given
before and after on the workload, the one- and two-pixel patterns, a blank frame and the bench's random traffic
of case ``random1`` (backpressure and configuration packets inside frames), each pattern against release 1.5's
figure on the same pattern, and any that rises is stated (``make power-patterns``).

Single-port derivative
----------------------

The single-port design (``singleport``) is a derivative of release 1.6's low-power design in which the eight
distance macros are the kit's single-port 128x64 macro (``fakeram7_128x64``), the line macros' master, in place
of the two-port register file, so that all twenty macros are one master. At the specification's figures the
macros then draw 20 x 1.6 = 32.0 mW instead of 36.8 mW, and their area grows from 6,581 to 7,223 um2. The
function, ports, pin order on each edge, clocks, modes, scan, the test access port and its BIST fail map (macro
``k`` = 12 to 19 are ``u_dist0`` to ``u_dist7``) stay as released. The RTL is release 1.2's with ECO 1 and ECO 2
and a patch of its own (``eco/singleport.patch``), which changes only the distance row, the wrapper that it
uses, the BIST's list of macros and their wiring in ``ebe``. It is built in ``build/singleport`` by the
low-power design's flow (clock gates made by synthesis, LVT clock leaves, spares at about 1.5% of the placed
cells, scan chains, tree and grid methods) on an outline and macro field of its own
(``flow/grade_singleport.mk``).

.. list-table::
   :header-rows: 1

   * - target
     - figure
   * - locked limits
     - as for every design: 1.35 GHz with 22 and 8 ps of uncertainty, both modes, SS and FF, 5% OCV, the port
       budgets, insertion at most 380 ps, SLVT at most 32%, signals on M1 to M7
   * - power on the sign-off workload
     - at most 58.0 mW (``power_mw``), release 1.6's 62.30 mW less the macros' 4.8 mW, of which at most 0.5 mW
       may go to the write scheduling and the longer macro buses; every other pattern below release 1.6's
   * - static drop on each rail at the peak
     - at most 1.61% (``ir_drop_pct``), release 1.6's worse rail
   * - die area
     - its own outline, 20,283 um2 at most (``die_area_um2``)
   * - setup and hold
     - not negative in function and scan shift at SS and FF, stated against release 1.6's +19.1 ps setup at SS
       and +9.3 ps hold at FF
   * - function
     - the released bench, unchanged, on the RTL, synthesized and final netlists; throughput 1.0 pixel per
       lane per cycle and latency within 20 cycles

Distance row in single-port macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mapping of pixels to macros is the released one: pixel ``x`` sits in macro ``(x / 8) mod 8``, word
``x / 64``. The macros of bank ``b`` (macros ``b GROUPS`` to ``b GROUPS + GROUPS - 1``, with ``GROUPS =
LANES / 8``) hold the pixels of slot ``s = b + 1 mod SLOTS`` of every word, so at 32 lanes slot 0 reads bank 1
and slot 1 reads bank 0. Every macro sits behind ``ebe_sram_sp``, the line macros' wrapper, whose multiplexers
select the BIST side.

A macro has one port, so in a cycle it is either read or written. A slot reads its bank ahead of the lanes and
its new ``R`` falls due for write-back three advancing cycles later, when it leaves the distance lanes. The
slots of one word run in consecutive advancing cycles and the window takes a word at most every ``SLOTS``
cycles, so a bank is read at most once in any ``SLOTS`` consecutive advancing cycles. A write-back can
therefore meet a read of its own bank only where ``SLOTS`` is at most 3, at 32 lanes. There the slot 0 of the
next word reads bank 1 at ``t + 2 + g`` after a gap of ``g`` advancing cycles, while the write-back of the slot
read at ``t`` falls due at ``t + 3``, so the two meet exactly when one advancing cycle separates the words (``g =
1``). Gaps of 2 cycles or more never meet a read.

.. list-table:: 32 lanes, a gap of one cycle before word 1
   :header-rows: 1

   * - advancing cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - read
     - word 0 slot 0, bank 1
     - word 0 slot 1, bank 0
     - none
     - word 1 slot 0, bank 1
     - word 1 slot 1, bank 0
     - next word or none
     -
   * - write-back due
     -
     -
     -
     - bank 1, meets the read
     - bank 0, meets the read
     -
     - bank 1 of cycle 3
   * - macro ports
     - read bank 1
     - read bank 0
     - idle
     - read bank 1, write held
     - read bank 0, held write to bank 1, write held
     - held write to bank 0
     - write bank 1 if word 2 starts at cycle 5, else held again

The read keeps its cycle and a write-back that meets it is held for one advancing cycle in a hold register of
``8 LANES`` data bits, the word address and one flag a bank. In the next advancing cycle its bank is free: it
was read in the cycle before, so it is not read again for another ``SLOTS - 1`` cycles, and no other
write-back of it falls due, since that would need a read of the same bank in the cycle after the first. One
slot falls due in a cycle, so one register is enough, and in a cycle in which a held write leaves while the
next one is held the register is read and loaded at once. The port of each bank takes, in order, the read, the
held write and the due write-back. Every macro has its own write data, so a held write to one bank and a due
write-back to the other can go in the same cycle. This happens where the flush word, which has slot 0 alone,
follows the last background word after a gap of one cycle: its read holds the write-back of bank 1, and in the
next cycle that held write and the due write-back of bank 0 both go.

* Every write-back goes to the bank and address that its slot read, with the data that the lanes computed for
  that slot (the held data is the lanes' output in the cycle that the write fell due). The next read of the
  same column comes one row later, at least 256 advancing cycles on, long after the held write has landed.
* The capture stage takes a macro's read data in the advancing cycle after the read, in which the bank may take
  a held or due write. The macro's read data changes only on a read (``macros/fakeram7_128x64.v``), so the
  capture is not disturbed.
* No read waits and no stage stalls, so throughput stays 1.0 pixel per lane per cycle and the latency stays
  12 cycles plus the slot spread, at most 14 cycles from the word that completes a pixel's window at 32 lanes
  and 16 at 16 lanes. The hold register is off the output path.
* The macro ports, the hold register and the write-back pipeline advance on the stages' common enable, so
  ``out_ready`` backpressure and the registered stall freeze a held write with everything else, and the
  argument holds in advancing cycles. Gaps of any length and phase, and configuration packets between bitmap
  words, only change which words stand in consecutive cycles.
* Row 0 of a frame reads nothing, so a write-back of row 0 waits only where row 1's first word follows row 0's
  last after a gap of one cycle, and it then lands in the next advancing cycle like any other. The six
  background rows after ``in_eof`` are handled like any row, and the flush word as shown above.
* A held write lands in the next advancing cycle in every case, so a frame that starts while a write is held
  finds it written long before the new frame's row 0 writes the same column again.
* A core reset clears the hold flags and drops the frame in flight. The next frame starts at row 0, which
  writes every column before row 1 reads it, so a write-back lost with the dropped frame is never read.
* A BIST run takes the macros through the wrappers' multiplexers once the engine is drained, and the next frame
  again starts at row 0, so nothing that the function side wrote before the run is read after it.
* At 16 lanes ``SLOTS`` is 4, so a write-back never meets a read and the hold register never loads.

Two assertions in the distance row hold the argument in simulation: a held write never meets a read or another
write-back of its bank, and at most one bank is held at a time.

Memory BIST of twenty single-port macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ebe_mbist`` drives the distance macros as it drives the line macros, with a chip enable, a write enable, one
address and the write word, from registers of their own. The march issues one operation a cycle to every macro
in the released order, so March C- (10 operations at each of 128 addresses, 1,280 in all) runs over the twenty
macros in parallel in the released run length, with ``in_ready`` low for 1,280 to 1,312 cycles as the bench
checks. The fail map is the released one: bit ``k`` of ``u_mbist.fail_map`` (bit ``1 + k`` of ``BIST_STATUS``)
is line macro ``k`` for ``k`` up to 11 and ``u_dist(k - 12)`` for 12 to 19.

Outline and macro field
~~~~~~~~~~~~~~~~~~~~~~~

At RTL freeze synthesis gives 37,121 cells with 5,270 um2 of cell area, 5,798 um2 with every flop at the size of
its scan twin, 198 um2 more than the low-power design, mostly the hold register. At the low-power design's
planned utilization of 0.683 the core needs ``(5,798 + 7,223) / 0.683 = 19,065 um2``. On the row and site grid
at 1.6 to 1 the nearest core is 175.824 x 108.270 um (19,036.5 um2, a starting utilization of 0.684) and, with
the 2.16 um pin margin, the die is 180.144 x 112.590 um (20,282.4 um2). The next grid step (180.576 x 112.860 um)
would add 97 um2 of die for 0.001 of utilization, so the smaller one is frozen. It is its configuration's
``die_area_um2`` goal (20,283 um2 at most), under the locked 21,168 um2.

The distance macros stay in two rows of four along the bottom and top edges of the lane field, since their
buses run into the lane groups and the bias lanes fill the band between the rows. A lane group ``g`` reads
macros ``g`` and ``g + 4`` (one in each bank) and merges the two read words in the capture stage, and each
macro has its own write word, so the two macros of a group stand side by side. The order changes from the
released 0, 1, 4, 5 to 0, 4, 1, 5 along the bottom row and 2, 6, 3, 7 along the top row, with the groups of the
lower lanes at the bottom as before. The new master is 16.72 x 21.6 um with its pins on one 21.6 um edge, so a
row of four at the line macros' pitch of 20.736 um is 78.93 um long instead of 45.94 um, and 12 um lower. Each
macro carries 64 read bits, 64 write bits, 7 address bits and 2 enables, and the BIST's compare makes about 11
more, about 148 wires against the register file's 155.

The die is 5.6 um wider than the low-power design's, which is not enough for the rows' extra 33.0 um, so the
rows end at the core's east edge (0.344 um short of it, where every pin lies beside an M5 track). With the pins
facing east as in the released designs, the east macro of each row faces the 2.16 um pin margin, which has no
rows for the capture registers and about 80 vertical tracks on M5 and M7 for about 148 wires. Turning the
macros to face west (``R0``), each into a channel between it and its western neighbour, avoids that. Both were
laid out to global route (``runs/singleport.rst``): facing east gave +9.6 ps of setup with one gcell edge one
track over its adjusted capacity, facing west +8.8 ps with two edges two tracks over, and facing east then routed
with no violation and passed the sign-off's DRC and LVS, so the macros face east (``MY``). The strip narrows from 35.61 um (3,730 um2) to 29.85 um (3,232 um2),
and the band between the rows is 64.8 um tall instead of 35.5 um. The distance lanes, the bias lanes and the
framer, which the low-power design spreads over the strip, the band and the framer's strip (7,630 um2 of core
around 60% full), have 8,350 um2 here, about 55% full on the low-power design's cells. The framer moves from its
strip into the east end of the band, beside the output pins, which stand between the rows (at 74.8 to 88.1 um,
0.46 um below the top row). The five scan pins that the low-power design has east of its bottom row (``scan_in``
and ``scan_out`` 14 and 15, ``scan_out[13]``) would fall under the new row, so the bottom edge's pins keep their
order and move west of the row. The line macro field and the front strip are the low-power design's. The
floorplan is judged at placement and global route on the congestion map, the layout picture, the density of
each region and the worst paths at SS.

The macro paths keep their released budgets. The single-port macro's Liberty gives the register file's
clock-to-output (218 ps) and setup and hold (50 ps), so the read capture keeps about 480 ps at SS, and the
address, enable and write paths, which gain the bank priority and one multiplexer, use about 250 ps of about
540 ps. At FF the added multiplexers only add to the hold margin.

Power
~~~~~

The macros' 32.0 mW is 4.8 mW below the register files' 36.8 mW. On the sign-off workload (the full input
rate without gaps) no write-back waits. The hold register keeps its feedback multiplexers, as every register of
the distance row does, because it drives the macros, so it adds its 265 flops' clock and leakage and the
multiplexers at each macro's address and write data. The write words run to each of eight macros at 20.7 um
pitch rather than 12.5 um, which adds some wire. Both together must stay under the 0.5 mW that the target leaves
(about 0.2 to 0.4 mW is expected).

The bumps stay on the 50 um grid with VDD and VSS alternating, centred on the new die by the low-power design's
rule, and the grid and its straps are the low-power design's on the new outline. Release 1.6's worse node (VSS,
1.61%) is the first lane group's root clock buffer, whose current does not fall with the macros', so the 1.61%
goal rests on the sign-off run of the routed layout and not on the macros' saving.
