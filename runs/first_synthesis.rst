First synthesis at both lane counts
===================================

The RTL of ``rtl/files.f`` was synthesized at ``LANES=32`` and ``LANES=16`` with the function constraints
(``scan_en`` free), so that the lane count can be chosen from the cell count. Both builds meet the clock by the
synthesis estimate, with 4 ps and 3 ps to spare. The latest paths stay inside the lanes: at ``LANES=32`` from the edge class
register of a distance lane, at ``LANES=16`` within a bias lane's coverage pipeline.

.. list-table::
   :header-rows: 1

   * - figure
     - ``LANES=32``
     - ``LANES=16``
   * - cells, macros included
     - 39,953
     - 27,680
   * - buffers, inverters and ties among them
     - 8,664
     - 5,670
   * - registers
     - 8,240
     - 6,379
   * - cell area, macros left out (um2)
     - 5,709.6
     - 4,040.2
   * - cell area with scan twins (um2)
     - 6,307.9
     - 4,502.9
   * - core (um)
     - 183.600 x 113.130
     - 170.208 x 104.760
   * - line macro columns
     - three of four
     - three of four

From the synthesis log at ``LANES=32``::

    Note: [FLOW-040] 39953 cells, 8240 of them registers, area 12038.9; the clock of 741 ps is met with 4 ps
    to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

Both counts lie well below the planned 80,000 placed cells, so the core is smaller than the first estimate
(213 x 133 um) and the line macros stand in three columns of four at either lane count. The count after
placement is in ``first_placement.rst``. The RTL was still being edited while these runs were made, so the
figures move by a few percent from one build to the next (builds at ``LANES=32`` gave between 39,324 and 40,413 cells).
The netlist's equivalence with the RTL was not checked.
