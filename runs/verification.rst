Verification closure of release 1.7
===================================

Release 1.7 keeps the function that every released layout carries (release 1.2's RTL with ECO 1 and ECO 2) and
every released DEF, and extends the testbench of that function. The locked bench, tap driver, ECO patches and
cases stay as they are. The new tests come as a bench patch, ``eco/verify.patch``, which ``make verify-src``
applies to the copy after ECO 2's patch (``build/verify/src``), with its list of added runs
(``eco/verify_bench.txt``, none). ``eco/patched_copy.py --bench-patch`` refuses a bench patch that reaches the
RTL or the model; given ECO 2's patch in that place it failed with ``must change only tb/,
tests/cases/README.rst, it changes model/ebe_model.py, ... rtl/ebe_front.sv``. The RTL files of the copy are
byte for byte those of ECO 2's copy, so the low-power layout, its synthesis and its checks are unchanged.

The low-power design's configuration (``signoff/ebe_lowpower.toml``) and CI's function check read the new copy.
The other released designs keep the bench that they were signed off with: ECO 2's for the compact design and
both ECO 2 layouts, ECO 1's for ECO 1, the grade and the spared layouts, and the frozen bench for release 1.1.

Review and tests
----------------

The interface, the specification and the list of bench runs were read without the bench, and each stated
outcome was listed with the run that should show it. The bench was then read against the list (review table in
``doc/design_review.rst``, Review of the bench against the interface). The tests below were written from the
interface and the specification, each inside one of the twelve runs that the sign-off allows, and each was seen
failing on a copy of the RTL with the fault that it looks for (copies kept outside the repository).

.. list-table::
   :header-rows: 1

   * - test
     - runs
     - wrong RTL copy that it fails
   * - core reset with 11 pixel beats in the pipeline, a write cut after one data word, four status beats
       waiting and a beat held at the port; the next word by seed an ``in_sof`` word, a status request or a
       write header; a background frame with the default thresholds; counts from 0
     - ``reset`` (3)
     - status queue kept across the reset; packet state kept; malformed count kept (3 runs each, none with
       the bench before)
   * - ``out_ready`` low across a reset's release, the first beat with 0 held cycles
     - ``reset``, ``tap_bist``, ``tap_fault``
     - as above
   * - ``trst_n`` alone on an idle engine, and with a pixel beat and a status beat held across it
     - ``tap_bist``
     - ``trst_n`` clears the held count
   * - ``out_ready`` low from before a BIST request until after the run, a status beat waiting when the run
       would start, and ``out_ready`` toggling every cycle across a run
     - ``tap_bist``, ``tap_fault``
     - BIST changes the held count while ``out_ready`` is low (3 runs, none with the bench before)
   * - a second request during a run (two runs back to back), ``trst_n`` during a run, a request during a
       core reset and one pending at it (lost)
     - ``tap_bist``
     - request ignored while running; ``armed`` kept by ``trst_n``; request history held in reset; pending
       request kept across a reset
   * - a third request rising 2 cycles before to 2 cycles after the start of a queued run
     - ``tap_bist``
     - ``start`` without ``~running``: 2,575 cycles low against 2,574 or 3,861 (with the RTL's assertions off,
       as the mutant check runs it)
   * - ``in_sof`` inside the tall stripe after a threshold write, a second word with both markers, a write to
       address 5 with ``N = 3``
     - ``tap_fault``
     - in-frame ``in_sof`` copies the shadow; in-frame ``in_eof`` ignored with ``in_sof``; range test ``> 8``
   * - ``scan_out`` 0 with ``test_mode`` low; ``out_data``, ``out_status`` and the markers change only at a
       rising ``clk`` edge and ``tdo`` only at a falling ``tck`` edge; ``out_status`` and the markers low from a
       core reset until the first beat; ``out_ready`` moved a quarter period after the falling edge
     - every run
     - ``scan_out[0]`` driven by ``out_valid``; a marker registered on the falling edge; ``tdo`` 1 ns late;
       markers held across a reset; ``out_valid`` masked by ``out_ready``
   * - the whole status beat of test mode, every count 0 after the last core reset
     - ``tap_bist``
     - frame count not reset

The reset table of ``doc/plan.rst`` (Verification) gives, for each reset and the BIST run, the run that applies
it alone, in mid-traffic and with an access in the first cycle after it. Three cells cannot be reached and say
why: no pixel beat leaves within 1,553 cycles of a core reset's release, a status request offered during the
reset is taken at edge 5 and its beat offered at edge 9, and no pixel beat waits across a BIST run.

While writing the BIST test with a waiting status beat, the first version stopped ``tck`` two cycles after the
request and the run's result was never copied: done stays high from one run to the next, so the test access
port never saw it rise. The interface did not say that ``tck`` must run, so the bench now keeps it running for
four cycles after ``in_ready`` falls, and the interface states the rule. It is listed as an open point.

Four-state reset check with traffic
-----------------------------------

``check-reset-traffic`` sends the workload's write packet and frame and two status requests after the reset, with
``out_ready`` low in about one cycle in four, and holds every control output known in every cycle. It passed on
the RTL (1 s), the low-power synthesized netlist and its final netlist (2 s each), with 6,144 pixel beats and 3
status beats. On the final netlist 76 of the 77 clock gates opened (14 in the idle check), counted by a monitor
of each gate's enable in a scratch run that is not part of the check. ``check-reset-traffic-bad`` passed its four
cases: both resets left high, the framer never reset, packets without a frame, and ``clockgate$_10`` with its
enable undriven, found by a search from the control outputs back through the clock tree, which left ``out_sol``
and the other markers unknown from cycle 1,561. The idle check passes on that last copy.

Mutants
-------

Draws of the sign-off's mutants check on the low-power configuration, before (ECO 2's bench) and after (the
bench of release 1.7). Each ran with ``--only mutants`` at 3 or 4 cores while others ran beside it.

.. list-table::
   :header-rows: 1

   * - draw
     - before: all, control
     - after: all, control
     - survivors after
   * - default
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - ``ebe_distance_lane.sv:135``
   * - seed 2
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - ``ebe_mbist.sv:278``, ``ebe_mbist.sv:189``; control ``ebe_distance_row.sv:83``
   * - seed 3
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - ``ebe_sram_sp.sv:27``
   * - seed 4
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - ``ebe_sram_tp.sv:32``
   * - seed 21
     - 25 of 30 (fails the bar), 18 of 20
     - 26 of 30, 18 of 20
     - ``ebe.sv:345``, ``ebe_clock_gate.sv:9``, ``ebe_front.sv:568``, ``ebe_window.sv:263``; control
       ``ebe_mbist.sv:189``, ``ebe_framer.sv:241``

Every survivor listed by the records, with its answer:

.. list-table::
   :header-rows: 1

   * - place and mutant
     - answer
   * - ``ebe_distance_lane.sv:135``, bit 0 of ``gradient_x`` inverted in ``2 gy <= gx``
     - equivalent by proof: ``make mutant-equiv`` (id ``gradient_bit0``, every lane changed) proves the
       released netlist equal to the mutated RTL in 13 s
   * - ``ebe_mbist.sv:95``, ``running`` stuck at 0 in ``start``
     - killed by the start-cycle test (seed 4 after)
   * - ``ebe_framer.sv:225``, ``out_status`` reset to 1
     - killed by the monitor of the outputs after a reset (seed 21 after)
   * - ``ebe_mbist.sv:278``, the all-ones compare of ``u_line8`` stuck at 0
     - not killed: it needs a fault run on ``u_line8``. A run's macro fault is fixed by its plusargs, and the
       twelve runs are taken, so another macro's fault run would have to go
   * - ``ebe_sram_sp.sv:27``, ``ebe_sram_tp.sv:32``, ``ebe_clock_gate.sv:9``: a line macro, the distance macros'
       read clock or a shadow register's gate on the falling edge
     - timing faults, which no RTL simulation can show: in zero delay the element samples the same values half
       a cycle early, and no result is used before the next rising edge. The proofs find the difference at the
       clock pin (ids ``line3_clock``, ``read_clock``; the gate's proof gave no answer)
   * - ``ebe_mbist.sv:189``, ``tp_select`` reset to 1
     - changes only the address pins of an idle distance macro (proof ``select_reset`` differs at
       ``u_dist0``'s ``raddr_in[5]``)
   * - ``ebe_window.sv:89``, ``line_ce`` stuck at 1
     - only extra macro accesses, whose data no output uses (proof ``line_enable`` differs at the macros'
       ``ce_in``)
   * - ``ebe_framer.sv:241``, ``data_valid`` reset to 1
     - changes only ``out_data`` while ``out_valid`` is low during a reset, which the interface leaves free
       (proof ``valid_copy_reset`` differs at ``out_data[10]``)
   * - ``ebe_distance_row.sv:83`` (``advance`` stuck at 1 in the read enable), ``ebe_window.sv:262`` and
       ``:263`` (``last_age``), ``ebe.sv:345`` (``pipe_busy`` without ``delay_valid[1]``), ``ebe_front.sv:568``
       (a bit of the active configuration's reset value)
     - equivalent by reasoning only: the early reads return what the later read returns, ``last_age`` is read
       only as 6 and no age moves to or from 6, the pattern that the mutant reads as idle never occurs while
       draining, and every frame loads the active configuration from the shadow before its first slot. Their
       proofs ended without an answer after about 520 s at a 600 s budget, so they are not proved
   * - ECO 2's ``discard`` and ``head_eof`` inside the marker term, never drawn
     - copies with each stuck at 0 and at 1 fail 7, 11, 7 and 6 of the twelve runs of ECO 2's bench

``ebe_window.sv:89`` and ``:262`` did not recur in these draws and were rebuilt from the reasons in
``runs/eco1.rst``. The proofs mutate the module text, so every instance changes, which is a stronger change than a
drawn mutant. A proof's "equal" is one-way (every behaviour of the netlist is one of the mutated RTL), which is
enough because the netlist is proved equal to the RTL by the project's own check.

Coverage and run time
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (ECO 2's bench)
     - after
   * - lines (sign-off)
     - 789 of 789
     - 789 of 789
   * - branches (sign-off)
     - 391 of 391
     - 391 of 391
   * - toggles (``make bench-toggles``)
     - 109,280 of 110,450 (98.94%)
     - 109,450 of 110,450 (99.09%)
   * - bench runs, wall time of all twelve
     - 7.3 s
     - 7.8 s (``tap_bist`` 1.3 s, ``tap_fault`` 1.6 and 1.7 s)
   * - gate simulation (sign-off, ``verify_gatesim``)
     - 24 of 24, 820 s in run ``lowpower_s1``
     - 24 of 24, 582 s

The sign-off measures toggles only for emitted Verilog, so the toggle figure comes from the project's own build
of the bench with toggle counters (``tools/toggles.mk``). Most missed points are bits that no input can move: the
low bits of the scaled distances, the high bits of the wide coverage sums, the status queue's upper fields and
the test enables of the clock gates, which the scan shift simulation drives instead.

Not run
-------

The frame count's wrap at 65,536 frames (about 10^8 cycles) and the 16-lane latency (a parameter override) are
beyond what the bench can run. Which run's result BIST_STATUS shows after a rerun is not stated and cannot be
seen with a fault that every run meets alike. The statements that the review left open (a packet taken in the
edges before a reset clears ``in_ready``, the width of ``address + N``, the address field of a status request,
the input skid buffer's depth, the shortest ``trst_n`` pulse) have no test.
