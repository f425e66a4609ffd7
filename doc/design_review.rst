Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it:
ordinary operation, limits and mode changes, and budgets. A second pass worked further cases through the plan
and the requirements. Each finding below gives the failing case, its severity, the fix taken into the
specification or the reason for none, and the test or run that covers it. Bench runs are the ``+test=`` runs of
``tb/ebe_tb.sv``. Runs are those of ``runs/runs.csv``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 22 18

   * - #
     - finding
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - The latency bound per pixel cannot hold under input gaps or at a frame's end
     - high
     - A four-word configuration packet between bitmap words ``w`` and ``w + 1`` delays ``w + 1`` by eight
       cycles, and pixels whose windows were complete at ``w`` share a beat with pixels that need ``w + 1``.
       After ``in_eof`` the six background rows take 1,536 beats
     - No fix exists with 256 aligned beats a row. The bound is stated per pixel from its own word at the full
       rate, from the word that completes the beat's last pixel under a gap, and from each generated word at a
       frame's end
     - bench ``workload`` (``latency_cycles`` at most 20); ``random1``, ``random2``, ``midrow_config``
   * - 2
     - No latency reserve at 16 lanes
     - medium
     - At 16 lanes the next word comes four cycles later, so a 16-cycle pipeline gives exactly 20
     - Pipeline of 12 cycles (14 planned, 16 at most), so the bound is 14 at 32 lanes and 16 at 16 lanes
     - bench ``workload`` at the chosen ``LANES``
   * - 3
     - The window spine wraps across the whole lane stack
     - medium
     - Lane 0 needs columns held at lanes 26 to 31, so 156 bits cross 128 um
     - Each slot's window is formed from the spine's two words as ``LANES + 12`` columns, so the six columns on
       either side sit beside lane 0 and the last lane
     - run ``signoff32``: global routing leaves 3 gcell edges one track over the reserve, none at the spine's
       ends (``runs/clean_routing.rst``)
   * - 4
     - A registered ``out_ready`` drops or repeats beats
     - high
     - Beat A is on the port and ``out_ready`` falls at edge ``t``; an output register that still sees ready
       loads B, and A is lost
     - ``out_ready`` drives the output register's hold select and the skid buffer's write enable directly; the
       registered stall drives the pipeline
     - bench ``random1``, ``random2`` (random ``out_ready``, every beat checked exactly once)
   * - 5
     - Macro input hold fails at FF
     - high
     - An early macro clock of 50 ps at SS is about 28 ps at FF, against 55 + 8 ps of hold
     - Lead sized at FF (at least 50 ps, about 90 ps at SS), setup into the macros rechecked (about 540 ps at
       SS), hold cells in the channels as fallback
     - run ``signoff32``: hold met in both modes at SS, TT and FF (worst +5.9 ps at FF); the macros lead their
       drivers by 66.8 to 78.5 ps at FF between late arrivals, 40.7 ps at least from the early-derated clocks
       (``runs/macro_clock_lead.rst``)
   * - 6
     - The test access port reset needs ``tck``
     - high
     - With synchronous resets and ``tck`` stopped, ``trst_n`` leaves the BIST request at its power-up value, and
       from all ones BIST starts and the workload hangs
     - Controller, instruction register, BIST request and the ``tck`` copies use asynchronously cleared flops,
       kept off the chains
     - bench ``reset`` (``trst_n`` with ``tck`` stopped); the four-state reset check on the final netlist;
       gate simulation of every bench run from all ones on the final netlist in run ``signoff32``
   * - 7
     - ``in_ready`` accepts a word at the first edge of a core reset
     - high
     - ``rst_n`` falls between two edges and ``in_ready`` is still 1 at the next, so a word enters a front end in
       reset and is lost
     - Superseded by second review case 2: the reset is synchronized on both edges, ``in_ready`` and
       ``out_valid`` are cleared first, and the core resets one cycle later, so a last transfer is taken legally
     - bench ``reset`` at several phases, with transfers attempted in the first cycle of reset and after it
   * - 8
     - BIST started mid-frame resumes the frame on erased macros
     - medium
     - A start at row 100 collides with reads in flight, and after March C- the stored rows read as 0 while
       marked valid
     - A request waits until the engine is idle between frames, and the next bitmap word must carry ``in_sof``
     - bench ``tap_bist`` (request mid-frame, both frames checked)
   * - 9
     - The fail map reads as a pass just after a core reset
     - medium
     - BIST ends with a failure, then ``rst_n`` alone: the ``tck`` copy of done stays 1 while an unsynchronized
       fail map reads 0
     - The fail map is loaded into a ``tck`` register on the synchronized done's rising edge and read only
       there; see also second review case 5
     - bench ``tap_bist`` (injected fault, core reset, read in the first ``tck`` cycle after it)
   * - 10
     - Two columns of six line macros fit only in a narrow band of core heights
     - high
     - ``6 x 21.6 = 129.6 um`` against a core of 133 um, and about 116 um at 16 lanes
     - The arrangement is chosen from the core height: two columns of six only above about 131 um, otherwise
       three columns of four
     - floorplan script and the floorplan check in CI
   * - 11
     - East-west crossings over a macro column have only M6
     - medium
     - With M5 and M7 vertical and M1 to M4 blocked, 1,700 wires over a distance-macro column would take 82% of
       M6 before straps
     - No bus crosses more than one macro column; the distance macros stand in rows along the lane field's
       edges with vertical escape
     - run ``signoff32``: 3 gcell edges over the global router's adjusted capacity by one track each, none over
       its tracks (no overflow), zero router violations; bus counts per layer in ``doc/flow.rst``
   * - 12
     - Macro power is counted above the specified figures
     - medium
     - Run-time views that keep the kit's leakage and pin energy count a line macro at about 2.05 mW against
       1.6
     - Every power value is removed from the run-time macro views
     - run ``signoff32``: macro power 36.9 mW on the workload, against 12 x 1.6 + 8 x 2.2 = 36.8 mW

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 22 18

   * - #
     - finding
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - The two edges of one feature read different widths once it is wider than six pixels
     - high
     - A bar ten pixels tall: at its top edge the window does not reach the lower edge, while at its bottom
       edge the stored run reaches the top, so the two edges read different table entries. Turned by 90
       degrees both edges saturate
     - The run along every axis saturates at seven, what both edges can see (1 to 6 exact, 7 for seven or
       more); the stored run still gives the northern distance
     - model test of a ten-pixel bar; bench ``random1``, ``random2`` against the model
   * - 2
     - A core reset changes ``in_ready`` and ``out_valid`` without a clock edge
     - high
     - The reset synchronizer's asynchronous output pulls both low through a gate while the rasterizer and the
       modulator run, inside their setup and hold window
     - Assertion and release of ``rst_n`` are both synchronized; ``in_ready`` and ``out_valid`` are cleared
       from the synchronized reset and the core one cycle later
     - bench ``reset`` (the ports change only at clock edges; transfers at the first cycle of reset)
   * - 3
     - The moment at which shadow configuration becomes active is undefined
     - medium
     - A new table copied at ``in_sof`` while frame A's last pixels are still in the bias lanes draws them with
       frame B's configuration
     - Configuration takes effect at ``in_sof``; after the background rows ``in_ready`` stays low until the
       previous frame has left the bias lanes
     - bench ``midrow_config`` (packets inside rows, back-to-back frames with different configurations)
   * - 4
     - After a core reset in mid-frame the treatment of the remaining words is undefined
     - medium
     - Word 41 of the interrupted frame, offered after the reset, taken as word 0 of row 0 shifts every row
     - After a core reset bitmap words are discarded until one carries ``in_sof``, while configuration words are
       processed
     - bench ``reset`` (the rasterizer continues its old frame after the reset)
   * - 5
     - A core reset just after BIST ends can turn a failure into a pass
     - medium
     - Done reaches the first ``tck`` flop, then a core reset clears the fail map before the ``tck`` copy loads it
     - The core's fail map resets to all ones, each run starts at all ones, and a bit clears only when its macro
       has finished without an error
     - bench ``tap_bist`` (core reset right after a failing run)
   * - 6
     - A pending BIST request never runs while frames follow each other directly
     - medium
     - The next frame's first word is accepted as soon as the background rows are issued, so the engine is never
       idle and drained
     - While a request is pending, ``in_ready`` stays low from the acceptance of the ``in_eof`` word until BIST
       ends
     - bench ``tap_bist`` (request mid-frame with back-to-back frames)

Findings on the signed-off layout
---------------------------------

These were found after the first sign-off, by measuring the plan's assumptions on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 22 18

   * - #
     - finding
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - The peak workload of the plan hardly switches the lanes
     - high
     - A 45-degree pattern whose period divides the 32-pixel beat (one or two pixels wide) gives every lane the
       same bits in every beat of a row: 51.9 mW against 65.4 mW for three pixels, and a drop of 2.51% over the
       2.4% limit on that layout
     - The three-pixel pattern is the workload, and the plan says why it is the narrowest that keeps the lanes
       switching
     - runs ``peak_w1`` to ``peak_w3`` (``runs/peak_workload.rst``); run ``release10``
   * - 2
     - The planned lane stripes run into the distance macro rows
     - low
     - 20 of 32 stripes of 3.5 um cross a row of distance macros where distance logic hands over to bias logic
     - The plan describes the placement as found: distance lanes in a column in pixel order, bias lanes between
       the macro rows
     - ``runs/placement_by_unit.rst``, ``doc/ebe_units.png``
   * - 3
     - The top rows had no M6 strap
     - medium
     - Straps from 3 um above the core's bottom edge at a pitch of 10.8 um left the top 10 um of rows on the M5
       straps alone, with the worst VDD drop
     - The M6 straps are centred in the core, and the top strap pairs on the bumps
     - ``runs/ir_grid.rst``; run ``release10``
   * - 4
     - Scan chains stitched by place alone need hold cells at every clock leaf change
     - medium
     - 1,133 of 1,720 hold cells sat on QN-to-SI paths between chain neighbours on different leaves
     - Chains are stitched again by clock leaf after the tree
     - ``runs/hold_cells.rst``; run ``release10``
   * - 5
     - The chip's share of the 3% IR budget was 0.09% on VSS
     - high
     - At 1.25 times the peak power release 1.0 took 2.72% (VDD) and 2.91% (VSS) of the 3%. Clock buffers in the
       channels between distance macros reached the grid through one M5 pair and one via stack (up to 7.2 mV in
       rails, stacks and M5), and the M8/M9 mesh made two thirds of the median node's drop
     - M5 pairs at the ends of the channel rows, M8 and M9 straps 1.92 um wide; a goal of 1.92% at the peak in the
       sign-off configuration
     - ``runs/ir_grid2.rst`` (drop by layer, runs ``ir_rel10`` to ``s39``); run ``release11``: 1.45% and 1.52%
   * - 6
     - With SS and FF in one session the ECO read FF hold too well
     - medium
     - After the grid change the ECO read no hold miss while sign-off failed hold at FF by 0.9 ps (function) and
       5.5 ps (scan shift) on port paths (run ``s37``); the session with both corners read FF hold up to 9 ps better
       than one with FF alone
     - The ECO repairs hold of each mode again with FF alone, to a 10 ps margin
     - ``doc/flow.rst`` (post-route ECO); runs ``s38`` and ``release11``
   * - 7
     - One delay buffer too many ahead of the register tree
     - medium
     - Two ``BUFx4`` gave the macros 49.0 ps of lead at FF against a bar of 50 ps; the third added 33 ps of
       insertion delay on every register and cut setup at SS to +14.8 ps on ``rst_n`` (run ``s38``)
     - The bar is 45 ps, backed by 45 ps of hold slack left at the macro inputs at FF with the larger lead, and each
       delay buffer is the kit's buffer that gives the least lead over it
     - ``doc/plan.rst`` (clock tree); runs ``s39`` and ``release11``

Hazards of ECO 1
----------------

ECO 1 adds the count of held output cycles to the status beats (bits ``[71:64]``, see the interface). The change
was worked through against the frozen framer and the routed layout before the patch was written. These are the
cases in which it could go wrong.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 22 18

   * - #
     - hazard
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - 1
     - Sampling point of the count
     - medium
     - If the field were taken when the beat is queued, a beat that waits in the status queue behind held pixel
       beats would miss them, and a beat held while offered could count itself if the loading cycle were a held
       cycle
     - The field is the count at the load into the output register, which happens only with ``out_valid`` low
       or ``out_ready`` high, so the loading cycle is never held; the beat's own waiting counts for later beats
     - Bench monitor in every run (held beats in ``malformed``, ``random1``, ``random2``, ``tap_fault``); model
       tests of ``held_fields``
   * - 2
     - Saturation
     - medium
     - An 8-bit count wraps to 0 after 256 held cycles and reads as an idle output
     - The count stops at 255
     - ``tap_fault`` runs: planned holds of 254, 255, 256, 511, 512 and 811 cycles; a wrapping RTL fails five runs
   * - 3
     - Reset
     - medium
     - A count not cleared by the core reset carries the last frame's backpressure into the next; one cleared by
       BIST or by ``trst_n`` loses it
     - The core reset alone clears it; BIST and the test access port leave it, as they leave the other counts
     - ``reset`` runs (count 13 to 15 before the reset, exact small count after), the request taken at the first
       edge after reset (field 0), ``tap_bist`` (40 before and after BIST and ``trst_n``); each seen failing on an
       RTL copy with the fault
   * - 4
     - Scan
     - medium
     - New flops outside the chains are neither controllable nor observable, and an extra flop in one chain makes
       it the longest
     - One new flop into each of eight of the ten shortest chains: every chain has 433 or 434 flops, as before.
       The chain file is written by the ECO script
     - Scan shift check through all 16 chains of the ECO's netlist (``make eco1-checks``)
   * - 5
     - A faster path from ``out_ready``
     - low
     - With the count ORed in at each field flop's D pin, ``out_ready`` reached eight flops through three cells,
       and hold in scan shift at FF fell from +8.6 to +5.4 ps in a partial sign-off run
     - The count is ORed into the value that the frozen AO32 loads, so ``out_ready`` reaches the field flops
       through the frozen cells alone
     - ``runs/eco1.rst``; sign-off hold at FF in both modes
   * - 6
     - Which word waits while four status beats wait
     - low
     - The interface said that the next packet header waits; the frozen RTL takes the header and every data word
       of a write but the last, which waits, so by the RTL's reading ``in_ready`` falls two words later than the
       sentence implied for a three-word write
     - The interface now names the word that ends the packet as the one that waits; the RTL is frozen and right
       by its own rule
     - ``tap_fault`` runs: a table write sent while four beats wait, checked through the gray values that use
       it; the cycle in which ``in_ready`` falls is not checked

Review of the 1.5 GHz grade
---------------------------

Before the grade's flow work the grade's plan (``doc/plan.rst``, Speed grade at 1.5 GHz) and the requirements
were reviewed by working release 1.2's routed layout through the grade's constraints at SS, TT and FF, since the
netlist is the same and every setup path loses exactly 74.1 ps. Only SS failed there, at 441 endpoints. Each
finding was then judged on the grade's own layout. Runs are those of ``runs/runs.csv``, and the class slacks on
the grade's layout are the router's timer on the SS parasitics of run ``fast_s2``.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 22 18

   * - #
     - finding
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - 1
     - ``out_ready`` misses its port budget on release 1.2's cells
     - high
     - From the pin to ``u_framer.stall`` takes 267 ps (input buffer and six gates) where about 222 ps are left
       at SS; ``stall`` -46.8 ps, ``data_valid`` -41.3 ps, ``out_valid`` -32.2 ps. A later clock on the framer is
       bounded by the 33.3 ps port skew rule, and ``stall`` also feeds the macro enables
     - The plan states the cone's budget. The grade's own placement and sizing close it: the worst ``out_ready``
       path keeps +52.5 ps at SS
     - ``fast_s2``: setup in function at SS, TT and FF; the hand-off check's setup arcs of the grade's SS view
   * - 2
     - The register-to-macro budget was overstated
     - medium
     - The plan gave 555 ps from the 90 ps lead between late arrivals, but setup runs from the register's late
       clock to the macro's early one (about 130 ps apart) and the macro's setup is 50 ps: about 475 ps. On
       release 1.2's cells ``stall`` to ``wen_in`` misses by 16.0 ps, ``ren_in`` by 4.0 ps
     - Plan corrected to 475 ps. On the grade's layout ``stall`` to ``wen_in`` keeps +98.2 ps and to ``ren_in``
       +73.2 ps, the line macros' addresses +68.2 ps
     - ``fast_s2``: setup at the macro pins; the clock tree stage's lead report (45.6 ps at FF)
   * - 3
     - The plan named the wrong worst class, and most late endpoints lie inside a lane
     - medium
     - On release 1.2's cells the bias lane's ``feature_q`` to ``coverage_q`` is worst (-51.6 ps), ahead of the
       spine into ``width`` (-39.4 ps); 251 of 441 endpoints lie inside a lane group, where the lanes' later clock
       does not reach, nor would the split of the distance lane's stage
     - Plan corrected: every class closes by cells and placement, and the RTL change that a later revision
       would need names the bias lane's coverage stage too. On the grade's layout ``feature_q`` to
       ``coverage_q`` keeps +29.6 ps and ``coverage_q`` to ``gray`` +29.7 ps
     - ``runs/fast_grade.rst`` (classes at placement, run ``fast_p0``); ``fast_s2`` setup at SS
   * - 4
     - The lanes' later clock is bounded by the port skew rule, not only by the insertion limit
     - medium
     - Sign-off holds every register on a port path within 5% of the period (33.3 ps) of the mean arrival, and
       scan chains can start in the lanes: with a lane register at the head of a chain, the lanes could move
       about 34 ps at most, against about 64 ps under the 380 ps limit
     - The lanes move 25 ps. The plan names the rule beside the insertion limit. The worst port register of
       the grade is a lane's chain head, 16.6 ps from the mean at SS
     - ``fast_s2``: clocks, port skew at SS, TT and FF; the clock tree stage's own bound of 355 ps
   * - 5
     - The supply is no drop-in for a chip path sized to release 1.2's share
     - medium
     - Release 1.2 left the chip 6.93 mV on VSS at 1.25 times its peak current. A chip path of that resistance
       carries the grade's larger current, and with the grade's own drop the rail reaches about 3.1 to 3.4% at
       1.25 times, over the 3% limit
     - No change to the grid: the grade meets its goal of 1.92% per rail. The plan and the integration notes
       give the grade's current and the chip's share at the grade's power, which a chip that takes both grades
       must meet
     - ``fast_s2``: IR check; ``doc/integration.rst`` (1.5 GHz grade)
   * - 6
     - The ``rst_n`` bound and its reasons disagreed, and two ``scan_en`` comments were stale
     - low
     - The plan said one period after the mean arrival (944.6 ps), the constraints set one period plus the
       insertion limit (1,046.6 ps), and both said the port kept as much time as another input, where it keeps
       about 150 ps more. The scan-off file said that the flow never reads it, and the grade's settings said
       that scan shift times ``scan_en``, which it holds high
     - The bound stays at 1,046.6 ps, a loose bound on a one-buffer wire, and the plan, the constraints and the
       settings now say so and say what each mode does with ``scan_en``
     - ``fast_s2``: sdc, constrained and exceptions checks; ``rst_n`` keeps +344.1 ps at SS

Review of the spare cells and ECO 2
-----------------------------------

Before any script of the spare cells or of ECO 2 was written, their plan (``doc/plan.rst``, Spare cells and
metal-only changes) and the requirements were reviewed by working release 1.2's and the grade's routed layouts
and netlists through it: the enable cone evaluated on 4,096 random register states, the spare placement
simulated with the plan's rules, routed distances taken with the macros as obstacles on M1 to M4, and timing
at SS with each layout's parasitics and the change made in memory (new wires modelled at M4's RC, so those
slacks are estimates). The plan was then fixed as the rows say.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 22 18

   * - #
     - finding
     - severity
     - failing case
     - fix
     - test or run
   * - 1
     - ORing the new term into one pin of the enable cell changes nothing
     - high
     - The count's enable is one OA332, ``(rst | sof | sof) & (rst | not saturated) & (rst | frame_word)``
       (``_48888_`` on the grade, ``_49000_`` on release 1.2). ``frame_word`` and ``head_sof`` are in
       different OR groups, so ``discard & head_eof`` ORed into either leaves the enable as it was. No net
       carries ``discard``
     - The change rewires two pins: the second ``head_sof`` pin takes ``bitmap_head & IDLE & ~head_sof &
       head_eof`` and the ``frame_word`` pin takes ``frame_word`` ORed with it. The script finds the nets by
       function and evaluates the changed cone against the rule before routing
     - ECO 2 script's cone evaluation; sign-off equiv and rtl, and the project's equivalence check, against
       the patched RTL
   * - 2
     - The fix spans the die, and spares nearest the enable cell miss timing at 666.6 ps
     - high
     - The enable cell sits at x 164 to 171 um, the drivers of ``head_eof``, ``~head_sof`` and
       ``bitmap_head & IDLE`` at x 22.8, 25.0 and 74.1 um: 100 to 150 um of new wire. With the spares beside
       the enable cell the grade reads -27.9 ps at ``marker_count[1]`` and -31.5 ps at ``frame_count[11]``
       (the frozen nets gain long branches); with the first gates beside the skid buffer -11.1 ps; with the
       long nets on M6 over the macros +15 ps. Release 1.2 reads -22.9 ps and -82 ps at ``settle_count[1]``
       until ``bitmap_head & IDLE`` is buffered (+42 ps)
     - A spare that loads a frozen net goes beside its driver, and each long net is driven by a spare gate or
       the x4 buffer, which replaces the group's x2 buffer. The changed nets may use M2 to M7, so the long
       nets cross the distance macros
     - ECO 2 runs of both designs: setup at SS, TT and FF in both modes
   * - 3
     - Routing ECO 2 on M2 to M4 alone is not possible
     - medium
     - The ``frame_word`` net that feeds the pin to be moved runs on M6 and M7 over the top distance macros
       and drops to the pin by an M5 via stack; rerouting it changes M5 to M7. New nets on M2 to M4 cannot
       cross the macros
     - M2 to M7 for the changed nets; M8, M9 and their vias stay. The record names the masks that changed,
       found by comparing the layouts layer by layer, and the frozen table keeps the layers that did not
     - ECO 2 record: layer comparison; sign-off frozen (layers)
   * - 4
     - The reach was measured to the grid points, not to the spares
     - medium
     - A group's cells lie up to 6 um from its point, so 21.6 um to the point can be 27.6 um to a spare. M2
       and M4 carry 0.185 to 0.189 fF/um, not 0.173, which gives 0.96 ps/um and a reach of 20.8 um, not 22
     - The reach is 20.8 um. The spare script measures every placed cell's distance to the nearest placed
       spare of each kind, by unit, and fails a unit without a group within the reach. On release 1.2, 256
       cells (0.6%) are up to 23.0 um from a spare of some kind, which stays open
     - Spare script's report on both layouts (``runs/spare.rst``)
   * - 5
     - Grid points in narrow channels beside macros find too little fill
     - medium
     - Release 1.2's point (1,2) in the line macro channel has room for one spare flop within 6 um, and the
       grade's point (6,1) between ``u_dist1`` and ``u_dist4`` has no 1.35 um run of fill within 6 um
     - A point whose fill cannot hold its group within 6 um moves on, in steps of 1 um, to the nearest place
       that can, and the script reports each such point
     - Spare script's report on both layouts
   * - 6
     - The spare flops count as new sinks of the frozen clock tree
     - medium
     - Every cell with a clock pin is a sink for the frozen check's clock tree, so 108 tied spare flops on each
       layout fail it
     - Both spare configurations list ``spare_*_flop*`` as an exception to the frozen table, with that reason
     - Partial sign-off of logic on the first insertion
   * - 7
     - A spare flop cannot be used under the plan's own frozen rules
     - low
     - Using a spare flop means connecting its clock pin to a leaf, which adds a sink that a frozen clock tree
       refuses, and loads the leaf
     - A fix that uses a spare flop lists it as an exception to the clock tree and checks the leaf's timing
       again (plan and integration notes). ECO 2 uses no flop
     - None yet: no fix uses a spare flop
   * - 8
     - An allowance for the spares' constant outputs may match nothing
     - low
     - The structure check's constant outputs may cover output ports only, and an allowance that matches
       nothing fails
     - Kept as the specification of the spare configurations asks, and judged by the partial sign-off of logic
     - Partial sign-off of logic on the first insertion
   * - 9
     - Release 1.2's slack at the count was stated as larger than the grade's
     - low
     - At 740.7 ps release 1.2's count keeps 86.9 ps (bit 3), less than the grade's 88.5 to 92.0 ps
     - Corrected in the plan; release 1.2's fix is timed on its own
     - ECO 2 run of release 1.2
   * - 10
     - The interface did not state the new rule's cases before any frame
     - low
     - The interface counted ``in_sof`` inside a frame only, and ``discard`` also covers words after a core
       reset or a BIST run, before any frame
     - The interface states ECO 2's rule with its cases (after reset, after the background rows, after BIST,
       both markers, a result-3 interruption, saturation), and the patched bench checks each
     - Patched bench, all twelve runs, on RTL and in gate simulation

Review of the compact derivative
--------------------------------

Before any script of the compact design was written, its plan (``doc/plan.rst``, Compact derivative) and the
specification were reviewed by working the outline, the macro field, the pins, the bumps, the spare grid and the
clock of the spare flops through it with the kit's LEF, Liberty and track pitches. The plan was then fixed as
the rows say.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 22 18

   * - #
     - finding
     - severity
     - failing case
     - fix
     - test or run
   * - 1
     - The band between the distance macro rows loses 13.6% of its area, so the lanes do not keep their room
     - high
     - The band is the core's height less two macros: 43.5 um becomes 37.56 um and 1,930 um2 of free area about
       1,660 um2, where release 1.2's cells would stand at 67%. Its west mouth keeps 1,368 of 1,585 M4 and M6
       tracks, and M3 demand there rises by 1.16 (95th percentile 0.88 to 1.02). The bands above and below the
       line macro stack go from 12.0 to 9.0 um
     - The plan states the band's loss and counts band and framer strip together as the bias lanes' field
       (58.7%). Both are judged on the first trial's density and congestion map, with a wider distance macro
       pitch as the lever held in reserve
     - Runs ``compact_p1`` and ``compact_g1``: the band at 58.9% with M3 at 0.43 mean and 0.87 at the 95th percentile, release 1.2's use there (``runs/compact.rst``)
   * - 2
     - Tiled at the signed-off bump phase, eight engines take the same chip area as before
     - high
     - Two engines in one orientation must stand a multiple of 50 um apart with an even sum of steps, so side by
       side both dies need 200 um, and the smallest slot is 200 x 150 um for both
     - The plan states the tiling: the straps take a pad at any phase, so every phase feeds the block, but
       only one is signed off; a phase with three bump columns over the die is estimated over the goal. The
       integration notes give the phase and the pitch
     - Integration notes, bump map of the hand-off; partial runs ``compact_phase3a`` and ``compact_phase3b`` at
       the phase with three columns: 2.22% and 2.13% on the worse rail
   * - 3
     - Four spare grid points would move outside the core, and the compact plan measured no reach
     - medium
     - The points 2.38 um inside the bottom and top edges at x = 105.1 and 145.1 um lie on distance macros 0, 3,
       2 and 7, whose nearest side is the core's edge. A cell at (112.6, 12.0) um in a distance macro channel is
       22.1 um from the nearest point
     - A point moves only to a side of the macro whose outside lies in the core. The spare report measures every
       cell's distance to each kind of spare after routing and fails on a unit without a group within the reach
     - Spare report of ``compact_s1``: every unit has a group within 0.6 um, 253 of 42,450 cells beyond 20.8 um (at most 23.0 um)
   * - 4
     - The scan stitcher would take the clocked spare flops into the chains, and their power was understated
     - medium
     - The spares exist before stitching, as the design's own scan flop with a live clock; stitched with SE on
       the tie cell, each would capture 0 in shift and break its chain. Clock pin 0.477 fF, 0.60 fJ a cycle:
       0.81 uW a flop, and with its leaf wire about 0.3 mW for 108, not 0.1 mW
     - Stitching leaves out cells named ``spare_*``; the spares are don't-touch; the scan check and the
       floorplan check hold every chain and keep the spare flops off them; the plan gives 0.3 mW
     - Scan shift check and floorplan check on the compact layout, and their bad inputs with a spare flop
       stitched in
   * - 5
     - The outer pads do not keep 16 feed points on both nets
     - medium
     - Only 22.6 um of an outer pad lies over strapped core, and four straps of one net span 20.67 um; the
       two nets' straps are 3 um apart, so both cannot fit. A net then has 60 feed points, not 64
     - The plan states 60 a net, and the record counts the grid stage's points by bump
     - Grid stage of ``compact_p1``: 60 points a net, 12 under ``bump_1_0`` and ``bump_1_3``; sign-off ir of ``compact_s1``
   * - 6
     - The drop estimate's upper end is not an upper bound
     - low
     - The 11% mesh factor was applied to the whole drop; the rest scales with local density, up 16% in the
       bias band, and the mesh is 11.6% smaller, not 10%. Worst node in the band: 1.64% VDD, 1.72% VSS
     - The estimate is 1.6 to 1.75%; sign-off's analysis gives the figure
     - Sign-off ir of ``compact_s1``: 1.69% on VDD, 1.48% on VSS
   * - 7
     - A larger drop takes part of the chip's share, and the plan did not say so
     - medium
     - 3% at 1.25 times is 18.9 mV. At 1.72% the compact block leaves the chip 5.4 mV where release 1.2 left
       6.93 mV on VSS; a chip path sized to 6.93 mV would reach 3.21%
     - The integration notes give the compact design's own share for the chip
     - Integration notes
   * - 8
     - Pins scaled with the edge can land in a macro's shadow
     - low
     - A test pin at die x 155.1 to 158.5 um, just east of the bottom distance row, scales to 147.1 to 150.3 um,
       under distance macro 3
     - Pins follow the edge piecewise, between the corners and the ends of the distance rows that touch the top
       and bottom edges, and the pin script fails on a pin in a macro's shadow
     - Pin script of the compact layout
   * - 9
     - Some figures did not add up
     - low
     - The 20.736 um pitch leaves 4.016 um channels (111, 83 and 62 tracks), not 4.05 um; 54 groups take 93.7
       um2, not 91.3 (and release 1.4's spare table said 91 um2)
     - Figures corrected, release 1.4's table too
     - None needed

Review of the low-power derivative
----------------------------------

Before any script of the low-power design was written, its plan (``doc/plan.rst``, Low-power derivative) and the
specification were reviewed against the RTL, the flow's tree stage and release 1.5's sign-off runs
(``release15``, ``r15_w1``, ``r15_w2``, ``r15_blank``). The plan was then fixed as the rows say.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 22 18

   * - #
     - finding
     - severity
     - failing case
     - fix
     - test or run
   * - 1
     - The first estimates do not reach 63.0 mW, and two of their parts do not exist
     - high
     - Measures 1 and 2 gave 2.8 to 3.2 mW against 3.35 mW. The distance row loads every register on
       ``advance``, which stays high on the workload, and the framer writes skid entry 0 on every beat. The
       tree share counted the root, trunk and macro branch, which no gate stops. About 1,030 gated bits load
       every cycle, so their gates only cost power
     - Sets that load every cycle keep their multiplexers; the estimates count only the leaf level; the plan
       adds LVT leaf buffers and power recovery as measures 3 and 4
     - Trial synthesis (1,920 bits in 64 gates); partial power runs of each trial layout (``runs/lowpower.rst``)
   * - 2
     - The spare flops' gate is shut by constants on both enables, so no tool is shown to build or time its
       branch
     - high
     - With enable and test enable tied low the branch has no clock in any mode, and its insertion, skew and
       slew would first be read at the later fix
     - The gate's test enable is ``scan_en``, so the branch is built and timed in scan shift
     - Trial ``lp_t2``: the tree builder built and balanced the branch, and the measure was then dropped
       for its cost (row 10)
   * - 3
     - Most port registers would be gated, and the chip balances its tree to their mean clock arrival
     - high
     - The front end's skid buffer and the framer's output register are about 256 of the 307 port
       registers. The plan quoted 30 ps for the port skew bar, where the clocks check allows 37.0 ps (5% of
       740.7 ps)
     - Port registers keep their multiplexers; the run record compares the mean arrival at the port
       registers with release 1.5's at every corner
     - Insertion and arrival check on the low-power layout; table of ``runs/lowpower.rst``
   * - 4
     - Gated registers that drive the macros can make the tree stage's lead loop delay the whole register
       tree, and the insertion headroom is 55 ps, not 65 ps
     - high
     - The take stage, the word index and the distance row's writes drive macro data and addresses; one more
       delay buffer puts about 33 ps on every register at SS. Release 1.5's latest register is 324.7 ps at
       sign-off
     - Those registers keep their multiplexers; the lead loop's buffer count is read on every trial
     - Tree stage logs: two delay buffers in every trial with SLVT trunk, as in release 1.5; three with an
       all-LVT tree (row 11)
   * - 5
     - The drop does not fall in proportion, and one goal for both rails lets VSS rise
     - medium
     - The macros' 36.8 mW stays; the VDD worst node is at a clock buffer, the VSS worst node at a distance
       macro. A goal of 1.69% on either rail lets VSS rise from 1.48%
     - The hand-off check holds each rail to release 1.5's worse rail, 1.69%. Holding VSS to release 1.5's own
       1.48% was planned; the layout reads 1.61% on VSS at a lane group's root clock buffer beside distance
       macro 0, so that cap is not met and the integration notes give the chip's new share per rail
     - Hand-off check of the drop per rail, seen failing on a copy with each rail just over its cap; partial run
       ``pw_lp_t3``: VDD 1.36%, VSS 1.61%
   * - 6
     - Equivalence of a gated netlist and the new gates' scan connection are not covered
     - medium
     - A gated netlist needs the checker's clock gates read as enables. With ``scan_en`` held low, a gate
       whose test enable was left tied low still passes equivalence, and stops the shift clock
     - The equivalence job reads the gates as enables (the key that synthesis's hints name); the flow connects
       every synthesis gate's test enable to ``scan_en`` by query and prints the count; the scan shift
       simulation runs through every chain
     - Equivalence check (both netlists, gates as enables) and scan shift through all 16 chains on the
       low-power layout; the four-state reset check ran as before, with idle inputs, and from release 1.7 also
       with the workload's frame and status requests after the reset (``check-reset-traffic``)
   * - 7
     - Measures 3 and 4 have costs on hold, setup and the views
     - medium
     - Larger or slower clock leaves add skew against 7.2 to 9.4 ps of hold at FF; recovery to the flow's
       slack can take the sign-off's 21 ps
     - LVT only on the leaves, all alike; recovery with a 25 ps setup margin and port buffers and hold cells
       kept
     - Sign-off hold at FF in both modes; trials ``lp_t3`` and ``lp_t4``
   * - 8
     - The leakage bar and the patterns judge the saving on one pattern
     - medium
     - Release 1.5 itself draws 0.786, 0.736 and 0.892 mW of leakage on the one-pixel, two-pixel and blank
       patterns, and no pattern has backpressure
     - Power and leakage are compared pattern by pattern, with the bench's random traffic (``random1``) as a
       fifth pattern
     - ``make power-patterns`` before and after
   * - 9
     - Inference could gate the test clock's registers, where it saves nothing
     - low
     - The test access port's 32-bit data register qualifies, and ``tck`` stands still on the workload
     - The test access port, the BIST and the synchronizers keep their multiplexers
     - Trial synthesis: all 64 gates take the core clock's net
   * - 10
     - Found on the trial layouts: the spare flops' gate makes the tree builder balance every register to the
       stopped branch
     - high
     - Behind one gate the 108 spare flops span the die; the branch's depth put the registers at 213.7 to
       356.3 ps (184.4 to 333.6 ps without it), setup at -10.7 ps after routing, and 0.67 mW more power
     - The spare flops stay on the register tree's root, as in release 1.5
     - Trials ``lp_t1`` and ``lp_t2`` (``runs/lowpower.rst``)
   * - 11
     - Found on the trial layouts: a whole LVT tree moves the chip's clock reference
     - high
     - With every tree buffer on LVT the lead loop took a third delay buffer, the latest register reached
       380.6 ps and the mean arrival at the port registers about 395 ps against 272.0 ps
     - Only the leaf buffers move to LVT, one for one, after the lead loop
     - Trials ``lp_full`` and ``lp_t3``; insertion and arrival check on the low-power layout

Review of the bench against the interface
-----------------------------------------

Before the tests of release 1.7 were written, the interface (``doc/interface.rst``), the specification and the
list of bench runs were read without the bench, and every stated outcome was listed with the run that should
show it (148 outcomes, 24 findings on the text). The bench was then read against each row: 115 outcomes were
checked, 17 were reached but not checked and 16 were not reached. The rows below are the outcomes that no run
checked and the findings that changed a document or a test. Every test named here runs inside the twelve runs
and passes on the released RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 22 18

   * - #
     - finding
     - severity
     - failing case
     - fix
     - test or run
   * - 1
     - No core reset met an open packet, waiting status beats or a held output
     - high
     - The reset runs reset after word 40 of row 8, when no packet is open and every status beat has left, so
       a front end that kept the packet state or the status queue across a reset passed
     - A loaded phase in the reset runs: a write cut after one data word, four status beats waiting, a beat held
       at the port and beats in the pipeline when ``rst_n`` falls
     - ``reset`` (seeds 1 to 3)
   * - 2
     - The configuration's reset values were never seen after a core reset
     - medium
     - Frame B of the reset case rewrites all seven registers, and no other frame follows a reset
     - After the loaded reset a background frame must give gray 0 although every threshold was 0 before; a
       row after an out-of-range write must give the default gray values
     - ``reset``, ``tap_fault``
   * - 3
     - Held cycles during a BIST run contradicted "a BIST run leaves the count unchanged"
     - medium
     - A beat held at the port while a run is pending or running adds held cycles under the port rule, and no
       run held ``out_ready`` low across a run
     - The interface says that a held beat counts as usual during a run; ``out_ready`` held low across a whole
       run with a status beat waiting, and toggled every cycle across another
     - ``tap_bist``, ``tap_fault``
   * - 4
     - Requests that meet a run were not tested: a second request during a run, ``trst_n`` during a run, a
       request during a core reset or pending at one
     - medium
     - A design that dropped the second request, copied a result after ``trst_n`` or kept a pending request
       across a reset passed every run
     - The interface names a pending request among those that a core reset loses. A third request is swept
       across the start of a queued run, since a rise in the start cycle itself must give one more run
     - ``tap_bist``: two runs back to back, one run with status and request 0, no run after the reset, and
       the sweep of 5 cycles
   * - 5
     - An ``in_sof`` word inside a frame was never shown to leave the shadow alone
     - medium
     - No write came between a frame's start and an ``in_sof`` word inside it
     - A write of the thresholds in the tall stripe, then ``in_sof`` on a later row; the stripe must not change
     - ``tap_fault``
   * - 6
     - Outputs other than ``in_ready`` and ``out_valid`` were not watched between beats
     - medium
     - ``scan_out`` was never read, ``out_data``, ``out_status`` and the markers were not held to the clock edge,
       and ``out_status`` reset to 1 survived a mutant draw
     - The interface states ``scan_out`` low while ``test_mode`` is low, and ``out_status`` and the markers low
       from a core reset until the first beat; monitors in every run
     - every run
   * - 7
     - An ``out_valid`` that follows ``out_ready`` in the same cycle could pass the edge check
     - low
     - ``out_ready`` changed only at the falling edge, which the check counts as an edge
     - ``out_ready`` moves a quarter period after the falling edge under random backpressure
     - ``random1``, ``random2``, ``malformed``, ``reset`` seed 2, ``tap_fault``
   * - 8
     - A word inside a frame with both markers, and a write out of range that writes nothing, were not reached
     - low
     - No case has either; ``0x020A`` of the malformed case rewrites every register before its frame
     - A frame whose second word carries both markers; a write to address 5 with ``N = 3``
     - ``tap_fault``
   * - 9
     - The held count in the first cycle after a core reset cannot be seen at the ports
     - low
     - No beat can be loaded in that cycle
     - The interface states what the ports show: the first beat after a reset carries 0, and when the first
       request is taken
     - ``reset``, ``tap_fault``
   * - 10
     - A core reset during a run was said to show as a failure
     - low
     - After a reset during a run done stays low and BIST_STATUS reads 0
     - The specification says that the result never shows as a pass
     - ``tap_bist``
   * - 11
     - The copy of done is lost when ``tck`` stops across the start of a run
     - medium
     - Found while writing the tests: done stays high between runs, so a ``tck`` that stops within about two
       cycles of the request and stays stopped until the run ends never sees done rise
     - With the BIST result patch the core clears done when it takes a request, and the copy reads done only
       from the third ``tck`` edge after the request, so ``tck`` may stop
     - ``tap_bist`` (its rerun request stops ``tck`` from the Update-DR until both runs have ended)
   * - 12
     - Statements that no port sequence within the bench's budget can show
     - low
     - The frame count's wrap needs 65,536 frames (about 10^8 cycles); the 16-lane latency needs a parameter
       override, which the bench may not make
     - None
     - none
   * - 13
     - Statements left open by the text
     - low
     - The minimum ``trst_n`` pulse
     - None; it stays an open point
     - none

Review of the single-port distance row
--------------------------------------

The plan of the single-port design (``doc/plan.rst``, Single-port derivative) was reviewed before its RTL was
written, from the requirements, the interface and the changed plan alone, by working the cases through it:
input gaps of 1 to 4 cycles at each slot phase, a configuration word between the words of a row, ``out_ready``
backpressure and the registered stall against a held write, row 0, the background rows and the flush word, a
frame start while a write is held, a core reset mid-row, BIST entry and exit and 16 lanes, then the outline,
the macro field, the macros' power and drop, and the macro paths at SS and FF from the macro's Liberty. Every
hazard case held once the rule was stated exactly. The rows below are the faults that the review could show,
and the plan section now carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 22 18

   * - #
     - finding
     - severity
     - failing case
     - fix
     - test or run
   * - 1
     - The east macro of each distance row had no pin channel
     - high
     - A row of four at 20.736 um pitch is 78.93 um and, with pins facing east, ends on the core's east edge at
       177.984 um, so ``u_dist5`` and ``u_dist7`` would face the 2.16 um pin margin (about 80 vertical tracks on
       M5 and M7 for about 148 wires, no sites for the capture registers). An east channel costs 4 um, and a
       wider die at 1.6 to 1 is 21,197 um2, over the locked 21,168 um2
     - Turning the distance macros to face west (``R0``) was laid out beside the east-facing field and gained
       nothing at global route; the east-facing layout routed with no violation and passed DRC and LVS, so it is
       kept and the plan states both
     - Runs ``sp_g1``, ``sp_r0g``, ``sp_r1`` and the sign-off run ``sp_layout1``
   * - 2
     - The drop argument named the wrong worst node, and the bump map was not stated
     - medium
     - Release 1.6's worst VSS node is the first lane group's root clock buffer, whose current does not fall
       with the macros'
     - The plan states the bump rule and that the 1.61% goal rests on the routed layout's sign-off run
     - Feed-point check, and the drop of each rail in the measurement run ``sp_measure1`` (1.39% and 1.53%),
       since the sign-off's drop check is pending
   * - 3
     - The strip beside the line macros was said to be unchanged
     - medium
     - It narrows from 35.61 um (3,730 um2) to 29.85 um (3,232 um2), and the band comparison counted the distance
       lanes on one side only
     - The plan gives the strip, the band and the density of the regions together (about 55% against 60%)
     - Density by region and the congestion map at placement
   * - 4
     - The conflict rule said an odd gap
     - medium
     - Slot 0 of the next word reads bank 1 at ``t + 2 + g``, the write-back falls due at ``t + 3``, so only a
       gap of exactly one cycle meets a read; a gap of 3 never does
     - The exact rule is stated
     - Gap cases of 1 to 4 cycles at each slot phase in the single-port bench patch
   * - 5
     - Nothing showed that the released bench ever loads the hold register
     - medium
     - A configuration word costs two cycles at the window, so a word between every pair of bitmap words makes
       even gaps only, and the distance row's assertions could pass without a held write
     - Directed cases with one-cycle gaps, under backpressure and at a row's first word
     - Single-port bench patch, the count of held writes in each run, the mutants on the changed files
   * - 6
     - The interface promised a write three cycles after its read
     - medium
     - In the single-port design a held write lands four advancing cycles after its read
     - A row for the single-port design in the interface (Where requests meet)
     - Assertions of the distance row and the count of held writes
   * - 7
     - Two writes of one lane group in one cycle
     - medium
     - The flush word has slot 0 alone; after a gap of one cycle its read holds the write-back of bank 1, and in
       the next cycle that held write and the due write-back of bank 0 both go, which one write bus a group
       could not carry
     - Each macro has its own write word, and the plan states the case
     - Single-port bench patch (a gap before the flush word) and the mutants of the write data selection
   * - 8
     - The core was smaller than the derived area
     - medium
     - 175.824 x 108.270 um is 19,036.5 um2 against the derived 19,065 um2, a starting utilization of 0.684
     - The plan states 19,036.5 um2 and 0.684, and why the next grid step is not taken
     - Floorplan check of the frozen outline
   * - 9
     - Figures and statements of the text
     - low
     - The wire count left out the BIST's (about 148, not 137), the rows' extra length is 33.0 um and the
       released strip 35.61 um, the row order 0, 4, 1, 5 is new, the gap table's last column holds only at full
       rate after the gap, row 0's last write-back can wait at the boundary with row 1, the fail map's bit index
       was ambiguous, the hold register was said to be clock-gated though the distance row's registers keep their
       multiplexers, and five bottom-edge scan pins fell under the new row
     - Each corrected in the plan; the scan pins keep their order and move west of the row
     - Frozen pin-order check of the sign-off run

Faults found after release 1.7
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 22 18

   * - #
     - finding
     - severity
     - failing case
     - fix
     - test or run
   * - 1
     - BIST_STATUS can show the wrong run
     - high
     - With every macro good: a rerun requested during a run read 0x1FFFFF in 5 to 7 of 16 ``tck`` phases,
       because done was high for only the three cycles between the runs and the copy took the map after the
       rerun had set it to all ones; a request written up to about 18 cycles after a run's end read 0x1FFFFF,
       and with a frame waiting it read the earlier run's pass, also after a core reset abandoned the requested
       run
     - The BIST result patch: done falls when the core takes a request and stays low at the end of a run with a
       request pending, and the copy reads done only from the third ``tck`` edge after the request. Every
       design that ships carries it: the low-power design by a functional ECO, and the compact design and
       release 1.4's two designs by a metal-only ECO from spares
     - ``make bist-result-test``, which ``make bist-result-test-bad`` shows failing on release 1.7's RTL, in the
       sign-off of each design that ships; each layout's final netlist is proved equal to the patched RTL
   * - 2
     - Three statements of the latency were false behind a waiting packet end
     - low
     - At 32 lanes a bitmap word after five status requests waits at the head of the skid buffer behind the
       fifth header until a status place frees, and its pixels leave 16 cycles after it (13 at 16 lanes). The
       bottom rows' 1,536 cycles were also wrong: the last beat leaves 1,548 cycles after ``in_eof`` at 32 lanes
       and 3,086 at 16 lanes
     - Each statement corrected in the interface and the plan; the design stays, since the bound of 20 holds
     - none in the bench; the figures come from a sweep of bursts, write packets and queues already holding
       beats that is not part of the project
