ECO 1: held output cycles in the status beats
=============================================

The modulator's firmware could not tell whether the engine's output had been held by ``out_ready``. ECO 1 adds
the count of held output cycles since the last core reset to bits ``[71:64]`` of every status beat, saturating at
255, as the interface now specifies. It is a functional ECO on the routed database of release 1.1: the RTL,
model and testbench change is ``eco/eco1.patch``, and ``eco/eco1.py`` changes the database after the post-route
ECO stage of release 1.1 (``doc/flow.rst``, Functional ECO). ``make`` still rebuilds release 1.1 bit for bit
(``make eco1-base-check``: the final DEF has the released SHA-256, ``c36dc263c181...``).

The change
----------

The RTL adds an 8-bit register ``held_count`` to the framer, cleared by the core reset and counting each cycle
with ``out_valid`` high and ``out_ready`` low up to 255, and loads it into bits ``[71:64]`` where the output
register takes a status beat. Synthesis of the patched RTL has 8 registers more than the frozen one (7,013).

The netlist change is written by the script and then proved, not copied from the resynthesis, whose framer is
structured differently throughout. It has 61 cells:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - function
   * - count
     - 8 ``SDFHx1`` flops, 8 inverters, 4 ``NOR2``, 2 ``AND2``, 2 ``AND3``, 2 ``AND4`` for the carries and the
       full count, 1 ``NOR3`` (a held cycle below 255), 7 ``AND2``, 8 ``XNOR2`` and 8 ``AND2`` with the
       inverted reset
     - next count = not reset and (count XOR (held and all lower bits set))
   * - status select
     - 1 inverter, 1 ``NAND2``, 1 ``AND3``
     - skid buffer empty and no beat ready, from the registers ``skid_count``, ``delay_valid[3]`` and ``stall``
   * - field
     - 8 ``AO21``
     - the value that each field flop's AO32 loads, ORed with the status select and one count bit

The frozen design loads 0 into bits ``[71:64]`` of a status beat, so ORing the count into the loaded value gives
the new function with every frozen cell kept. No cell was removed or resized by the change: the AO32 inputs A2
and A3 of the eight field flops and the SI pins of eight chain neighbours were moved to new nets (16 pins). The
core reset comes from the nearest net of its buffer tree (``net2434``, inverted, 15.2 um from the field flops).

Where the cells went
--------------------

Every frozen cell was locked while the new cells were legalized into free sites (61 cells, 98 um from their
targets in all).

* A cell that loads a frozen flop's output or ``out_ready`` sits at that net's driver: the ``NOR3`` at
  ``out_valid`` and the ``out_ready`` input buffer (178.2, 84.2), the inverter at ``delay_valid[3]``
  (85.8, 109.1), the ``NAND2`` at ``stall`` (81.6, 87.5) and the ``AND3`` at ``skid_count`` (164.8, 90.2). The
  frozen net then gains one pin and almost no wire.
* The count logic and the ``AO21`` sit at the mean place of what they connect to, between the new flops and the
  field flops' AO32 (x 169.8 to 178.2 um, y 79.7 to 84.5 um); the largest move from a target was 3.3 um.
* The eight flops (167.3 to 173.3 um, 79.9 to 82.9 um) moved 1.1 to 5.7 um from their targets, the framer's
  rows being full. Two are on the nearest clock leaf ``clknet_leaf_141__08286_`` and six on
  ``clknet_leaf_136__08286_`` (20 sinks each before), 2 to 3 um from the leaf buffers.
* Scan: every chain had 433 or 434 flops, so only the ten chains of 433 could take a flop with the lengths kept
  within one. Each flop went where it adds the least wire to one of them. Only chain 14 passes through the
  framer (0 um of detour); the seven others are stretched by 38 to 233 um each, 964 um in all. The chains now
  hold 433 (two) or 434 flops. Eight flops in chain 14 alone would have added almost no wire but made it 441
  flops long, which the rule of lengths within one flop excludes.

.. image:: eco1_cells.png
   :width: 700

The picture (``make eco1-picture ECO1_PICTURE_RUN=eco1_s1``, drawn from the final DEF of run ``eco1_s1``) shows
the new gates in red and the new flops in blue, enlarged to be seen, with lines to their scan neighbours, over the
cells of release 1.1 (the framer in lilac). The four red cells to the west are the taps at ``delay_valid[3]`` and
``stall`` and two of the five buffers that the repair put on the stretched scan nets.

The flow's own post-route ECO passes then ran with their usual margins. The pass in scan shift found 26 slew
violations, all on the stretched scan nets, and added 5 buffers; the other three passes changed nothing.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``release11``)
     - ECO 1 (``eco1_s1``)
   * - setup slack at SS in function
     - +22.5 ps
     - +22.5 ps
   * - hold slack at FF in function and scan shift
     - +8.6 and +8.6 ps
     - +8.6 and +8.6 ps
   * - cells added, removed, resized, moved (sign-off's frozen check)
     - 
     - 66, 0, 0, 0 (goal: at most 80 added, 0 moved)
   * - nets rerouted
     - 
     - 112
   * - placed cells
     - 42,355
     - 42,421
   * - wire length
     - 338.9 mm
     - 340.4 mm
   * - clock insertion delay at SS (own check)
     - registers 276.4 to 315.6 ps, macros 184.7 to 192.6 ps
     - registers 276.7 to 315.7 ps, macros 184.7 to 192.7 ps
   * - static IR drop at the peak
     - VDD 1.45% (9.15 mV), VSS 1.52% (9.57 mV)
     - VDD 1.45% (9.15 mV), VSS 1.52% (9.57 mV)
   * - SLVT share
     - 12.9%
     - 12.8%
   * - power on the peak workload
     - 65.2 mW
     - 65.3 mW

Run ``eco1_s1`` is the whole sign-off of ``signoff/ebe_eco1.toml`` with ``make signoff RECORD=1``: ``SIGNOFF
PASS``, 29 passed (antenna, rebuilt, levels, faults and record not applicable), 20 min 45 s with the project's
checks. Its frozen check starts from the DEF of release 1.1 and keeps ports, pins, pin order, outline and
placement::

    PASS  frozen       5 of 5 items passed, 400 s
    PASS  equiv        6 of 6 items passed, 330 s
    PASS  rtl          7 of 7 items passed, 967 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS ebe_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The patched bench covers every line and branch of the patched RTL (100% of both, nothing in the coverage
check's list of uncovered points, in the partial run of the final bench and in ``release12``), the new lines
among them, and its gate-level runs on the ECO's netlist pass (24 of 24). The project's checks on the ECO's
netlist (``make eco1-checks``) passed: the four-state reset bench, the scan
shift through all 16 chains with the new flops in place, the insertion delay, the layout's threshold mix and
outline, and equivalence with the patched RTL (38 s).

What failed on the way
----------------------

* The first netlist change ORed the count in at the field flops' D pins, behind an AND of the status select and
  the output register's load, which comes from ``out_ready``. That gave ``out_ready`` a path of three cells to
  eight flops: a partial sign-off (run ``eco1_a1``) read hold in scan shift at FF of +5.4 ps on those paths
  (+8.6 ps in release 1.1), while the flow's ECO, with its own reference register for the ports, read 10.2 ps
  and repaired nothing. The count now enters the value that the frozen AO32 loads, so ``out_ready`` reaches the
  field only through frozen cells.
* The new flops first took ``scan_en`` from their chain neighbours, up to 233 um away: the flow read +1.8 ps on
  ``scan_en`` to those flops in function, where sign-off holds ``scan_en`` at 0. They now take it from the nearest
  flop.
* The netlist from the database named a new cell and a net alike (``eco1_beat_idle``), which the netlist reader of
  the frozen check refuses; new nets now carry ``eco1_net_``.
* With the status select's ``NAND2`` placed between its two sources, 17 um from the ``stall`` flop, setup at SS
  fell to +20.9 ps (run ``eco1_a2``) on ``stall``'s enable tree into the distance macros. Cells that load a
  frozen flop now sit at it, which gave back the 1.6 ps.

What was not run or is open
---------------------------

* The sign-off command's mutants check draws its mutants over the whole design; its default draw put one on the
  new lines (``out_valid && !out_ready`` stuck at 0, caught) and leaves only the known survivor of the frozen
  design (``ebe_distance_lane.sv:135``). RTL copies with a wrapping count, a count not cleared by the core reset,
  one cleared by BIST and one cleared by ``trst_n`` each failed the patched bench.
* As a probe, draws with seeds 2, 3 and 4 were run, and the default draw of a copy under other paths. They put no
  mutant on the new lines and left 20 survivors in the frozen design's RTL. New stimulus and checks in the
  patched bench, inside the existing twelve runs (the limit), now catch 11 of them: a stall (``ebe_framer.sv:125``),
  status counts taken while a beat waits (``ebe_front.sv:292``, two), the frame count (``ebe_front.sv:453``), a
  run over 64 rows (``ebe_distance_lane.sv:85``), BIST's reset, restart, copy and length (``ebe_mbist.sv:157``
  and ``:112``, ``ebe_tap.sv:155``), the clock mux in test mode (``ebe_clock_mux.sv:14`` and ``:19``), and a
  configuration write while the status queue is full (``ebe_front.sv:226``). Nine remain, each with its reason:

  * ``ebe_mbist.sv:278``, the all-ones compare of ``u_line8``: the bench's fault runs place their stuck bit in
    ``u_line4`` and ``u_dist5``, the bench may not reach into the design, and the twelve runs are all taken.
  * ``ebe_mbist.sv:189`` (a constant under reset) and ``ebe_distance_row.sv:83`` (``advance`` stuck at 1): they
    change only pins of idle macros or reads whose data no output uses, so they are equivalent by reasoning.
  * ``ebe_sram_sp.sv:27``, ``ebe_sram_tp.sv:32`` and ``ebe_clock_gate.sv:9``: a macro or a shadow register
    clocked on the falling edge. Reads of one macro are never back to back in function, and the shadow register
    is never read in the cycle it is written, so RTL simulation shows nothing; on silicon these are timing
    faults.
  * ``ebe_mbist.sv:95``: differs only when a request's synchronized rise lands in the one cycle in which a run
    starts, which the bench cannot aim at from the ports.
  * ``ebe_window.sv:89`` (``line_ce`` stuck at 1): only extra macro accesses, whose data no output uses.
  * ``ebe_window.sv:262``: ``last_age`` reloads the last word's own age, so nothing changes.

  None of these was proved by the command.
* While four status beats wait, the frozen RTL takes a configuration packet's header and every data word but the
  last, and holds the last; the interface said that the next packet header waits. The interface now says what the
  RTL does (``doc/design_review.rst``, hazards of ECO 1, row 6).
* The bench cannot reach a status beat loaded in the very first cycle after the core reset ends: the earliest
  beat leaves about 8 cycles after its request is taken, and the request taken at the first edge after reset
  carries 0. The bench also keeps ``out_ready`` high during BIST, so counting during a BIST run is not tested.
