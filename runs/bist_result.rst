BIST result ECO
===============

Release 1.7's test access port could show BIST_STATUS of the wrong run. The copy loaded the fail map on the first
rise of the synchronized done after a request, whichever run gave it, and the core raised done at the end of
every run, also with a new request already pending. So a rerun requested during a run read 0x1FFFFF when the
copy caught the three cycles of done between the two runs and took the map after the rerun had set it to all
ones; a request written near a run's end took that run's done edge, still in the ``tck`` synchronizer; and with
a frame waiting, a core reset during the requested run left the earlier run's pass in BIST_STATUS. The plan's
crossing reasons and the constraints' comment on the fail map were untrue in the same cases.

The mend
--------

``eco/bist_result.patch`` changes two modules, after ECO 1's and ECO 2's patches:

* ``ebe_mbist``: done falls when a request is taken (``request_rise``) and stays low at the end of a run with a
  request pending. A high done therefore belongs to the last run taken after the latest request.
* ``ebe_tap``: two flops keep the request's history, and the copy reads done only when the request did not rise
  at either of the last two ``tck`` edges (``settled``). Until then the synchronizer can hold done from before the
  core took the request. ``done_last`` and the rising-edge detect go, and an armed, settled copy loads on a high
  done. The count of the test access port's flops goes from 71 to 72.

Since the copy waits for ``tck`` edges and not for done to fall, ``tck`` may now stop after the request: release
1.7's own ``tap_bist`` run requests its rerun and then stops ``tck`` until both runs have ended. The patch took
three forms (runs ``bist_bench1`` to ``bist_bench3``):

.. list-table::
   :header-rows: 1

   * - form
     - copy
     - result
   * - first
     - waits for the synchronized done to be low two ``tck`` edges after the request, then loads on a high done
     - ``tap_bist`` failed (``BIST after a rerun: done did not rise, last status 00000000``): with ``tck``
       stopped, done never read low
   * - second
     - done falls when the request is taken; a two-bit state machine lets two ``tck`` edges pass
     - the bench and the BIST result test passed; the new layout of it missed the power goal (below)
   * - third, released
     - the same behaviour from two history flops and ``settled``, in place of ``done_last``
     - the bench and the BIST result test passed, and the change fits release 1.6's netlist as an ECO

The test
--------

The BIST result test is a testbench of its own (``tb/ebe_bist_result_tb.sv`` from ``eco/bist_result_bench.patch``),
written from the interface, which drives the ports and reads BIST_STATUS through release 1.7's test access port
driver. It adds no sign-off run. ``make bist-result-test`` runs it on the patched copy and ``make
bist-result-test-bad`` on release 1.7's RTL, where every case must miss somewhere. Both lane counts, ``clk`` at
740.7 and 666.6 ps:

.. list-table::
   :header-rows: 1

   * - case
     - points
     - patched RTL
     - release 1.7's RTL
   * - rerun during a run, ``tck`` over 16 phases at each period, and ``clk`` from 740 to 754 ps in 2 ps steps
     - 80
     - all pass
     - 14 read 0x1FFFFF (phases 6 to 10 at 666.6 ps, 744 and 752 ps)
   * - request swept from 5 cycles before to 36 after a run's end, three phase settings
     - 252
     - all pass
     - 168 read 0x1FFFFF (offsets −1 to +25 at 740.7 ps, to +28 at 666.6 ps)
   * - core reset during the requested run, a frame waiting, 8 or 9 cycles after the run's end
     - 32
     - all pass (0x000000, and a new request then passes)
     - all 32 read 0x000001

Each test ran in under a minute on four simulations at once. The single-port copy passes all 364 points
(``make singleport-bist-result``). The sign-off bench's twelve runs pass on the patched copy. Not reached: a fail
map other than all zeros (every macro model is good) and a core reset while done is still crossing to ``tck``,
which the plan says reads as a failure.

A new layout first
------------------

A new run of the low-power flow on the second form (run ``bist_t1``) met timing and every check but one goal:
63.15 mW on the workload against the design's 63.0 (release 1.6: 62.30). The power split shows where: the
distance lanes' logic drew 0.41 mW more and the clock tree 0.25 mW more, although neither was changed. The RTL
change moved synthesis onto another mapping (36,448 cells for 36,189) and the tree onto other buffers. Release
1.6's database with a functional ECO keeps every cell, wire and figure of the signed-off layout, so the third
form was written to suit one.

The ECO
-------

``eco/bist_eco.py`` reads the seven cells that the change touches by name from ``build/lowpower/12_eco.odb``,
writes the netlist change and hands it to ``eco/apply.tcl`` (``doc/flow.rst``, BIST result ECO):

.. list-table::
   :header-rows: 1

   * - change
     - cells
     - place
   * - done's next value: the frozen D, ANDed with not ``request_rise`` and with not (``update_last`` and
       ``pending``)
     - ``INVx1``, ``NAND2xp5``, ``OA211x2`` (LVT)
     - beside ``u_mbist.done`` and between it and the request synchronizer, 0.3 to 7.6 um from their targets
   * - the request's history and ``settled``
     - two ``DFFHQNx1`` on ``clknet_leaf_2_tck``, two ``INVx1``, ``AOI22xp5``
     - beside the removed ``done_last`` at the bottom edge, within 0.6 um of their targets
   * - the load term's AND3 reads ``settled`` in place of the inverted ``done_last``, which is removed
     - one pin moved, one flop removed
     -

Sixteen nets were routed again, eight of which had wires. The post-route ECO passes found nothing to repair in
function and resized one cell for hold in scan shift at FF; the flow's final figures are those of release 1.6
(worst setup 13.7 ps at SS, hold 10.1 ps at FF). The ECO's final netlist was proved equal to the patched RTL in
16 s. Against release 1.6's RTL the same job found no relation between the registers and gave no answer after
732 s.

The first sign-off of the ECO (``bist_s1``) failed its parasitics on the five nets of the two history flops:
their names carried plain brackets where synthesis writes escaped ones, so the extraction could not match their
pins. With the names escaped (``bist_eco2``) the layout is otherwise the same.

Sign-off
--------

Run ``bist_s2`` (``make signoff DESIGN=lowpower RECORD=1``) gave SIGNOFF PASS and wrote the record. Its figures
against release 1.6's (``lowpower_s1``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - with the ECO
   * - power on the workload, clock, leakage
     - 62.30, 5.62, 0.67 mW
     - 62.30, 5.62, 0.67 mW
   * - setup at SS, TT, FF in function
     - +19.1, +130.4, +189.0 ps
     - +19.1, +130.4, +189.0 ps
   * - hold at FF in function and scan shift
     - +9.3 and +9.3 ps
     - +9.3 and +9.3 ps
   * - drop, VDD and VSS
     - 1.36% and 1.61%
     - 1.36% and 1.61%
   * - placed cells, cell area, wire
     - 42,723, 6,265.3 um2, 326.9 mm
     - 42,730, 6,266.0 um2, 327.1 mm
   * - synthesized cells (the resynthesis that sign-off reads)
     - 36,189
     - 36,469
   * - bench, coverage, mutants
     - 12 runs; 100% of lines and branches; 29 of 30, 20 of 20
     - 12 runs; 100% of 791 lines and 393 branches; 29 of 30, 20 of 20

Every own check passed on the ECO's layout: the four-state reset on the RTL, the resynthesis and the final
netlist, idle and with traffic; the sixteen chains; insertion delay within 380 ps (336.9 ps); SLVT 13.6% of
42,730 cells; the frozen outline; the resynthesis and the final netlist equal to the patched RTL; the feed
points; the floorplan with every spare on its site; 263 cells beyond a spare's 20.8 um, as before; and the BIST
result test and its bad input. Every released DEF, release 1.6's low-power DEF among them, was rebuilt bit for
bit. Not run again: the power of the other patterns and the hand-off views' port margins, which the ECO's
cells at the test access port and the BIST do not reach.
