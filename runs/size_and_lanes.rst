Size and lane count
===================

The first synthesis of the full RTL at ``LANES = 12`` gave 53,247 cells (6,542.9 um2), and the first placement 52,567 cells before the clock tree and hold repair. The plan had estimated about 34,000 logic cells and 44,000 to 50,000 placed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan estimate
     - Mapped in Yosys (ASAP7 LVT)
   * - Capture
     - 1,500
     - 1,276
   * - Correlator, 12 lanes
     - 10,400
     - 13,974 (967 a lane)
   * - Accumulator
     - 1,500
     - 2,221
   * - Solver
     - 16,000
     - 19,515 (register file 9,797, each lane 2,292)
   * - Tap output
     - 1,500
     - 1,188
   * - Control
     - 3,000
     - about 1,000

The lanes (8x8 multiplier, 27-bit accumulator and operand selects) and the register file's four read ports are the main excess. The design is already above 50,000 placed cells at 12 lanes, and fewer than 12 lanes would miss the window-cycle bound (11 lanes take 47,173 cycles in the datapath unit bench). We therefore keep ``LANES = 12``, the smallest count that meets the bound, and correct the planned size in the specification instead of cutting function. No logic was added or removed to reach a size.

.. list-table::
   :header-rows: 1

   * - LANES
     - Window cycles (datapath unit bench)
   * - 11
     - 47,173
   * - 12
     - 43,072
   * - 13
     - 41,021
   * - 14
     - 36,922
   * - 16
     - 32,821

After RTL freeze
----------------

The one-hot read selects of the register file added 360 flip-flops. Synthesis gives 53,730 cells, placement 53,524, and the final layout of the make signoff run 63,537 (runs/09_make_signoff.rst), of which about 10,000 are clock, hold and slew buffers. The plan now gives about 60,000 to 65,000 cells in the final layout, still well under the ceiling of 100,000.
