make signoff from a clean checkout
==================================

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` ran in a fresh clone with an empty build folder (runs/08_routed_eco.rst gives the history of the ECO stage). The flow is that of commit 04d6a2d, the RTL that of commit 8da61b7, and the testbench that of commit 4400f64. It built the design to GDS and the hand-off views, ran ``signoff run`` and then every own script on the final netlist, database and SPEF. The verdict is SIGNOFF FAIL.

The clone stood outside the project's usual place, so the lock check found no specification to compare and said N/A. ``signoff run --only lock`` in the working checkout passed on the same locked files.

Sign-off
--------

These lines are the tool's own::

   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  grid         7 of 7 items passed, 68 s
   FAIL  lvs          6 of 7 items passed, 190 s
   PASS  parasitics   3 of 3 items passed, 381 s
   OPEN  electrical   7 of 13 items passed, 381 s
   FAIL  slack        42 of 43 items passed, 382 s
           fail pending/*: nothing fails under the pending row fogbow_iqc:slack: remove the row
   PASS  corners      11 of 11 items passed, 382 s
   PASS  equiv        6 of 6 items passed, 713 s
   PASS  crossings    4 of 4 items passed, 797 s
   PASS  bench        13 of 13 items passed, 880 s
   PASS  coverage     3 of 3 items passed, 881 s
   PASS  power        4 of 4 items passed, 1228 s
   PASS  exceptions   3 of 3 items passed, 1253 s
   OPEN  clocks       14 of 16 items passed, 1253 s
   PASS  constrained  19 of 19 items passed, 1253 s
   PASS  sdc          21 of 21 items passed, 1254 s
   FAIL  drc          2 of 7 items passed, 1325 s
   PASS  macros       15 of 15 items passed, 1357 s
   FAIL  routing      4 of 20 items passed, 1415 s
   PASS  ir           2 of 2 items passed, 1493 s
   PASS  gatesim      18 of 18 items passed, 1607 s
   PASS  rtl          7 of 7 items passed, 1644 s
   OPEN  mutants      1 of 2 items passed, 1674 s
   SIGNOFF FAIL fogbow_iqc (not signed off): 20 passed; failed: routing, drc, lvs, slack; open: mutants, clocks, electrical

Setup and hold are met in both modes at every corner. The slack check failed only because signoff/pending still held a row for it, which is now removed. The worst paths:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Setup path
     - Hold slack
     - Hold path
   * - func, SS
     - +38.8 ps
     - u_correlator/high_position[0] to lane 9's now_a[15] (operand position select)
     - +18.4 ps
     - register-file entry 12 to the scan input of entry 33
   * - func, TT
     - +282.9 ps
     - accumulator bank 1 read to the loader's largest[10]
     - +8.5 ps
     - the same scan path
   * - func, FF
     - +374.5 ps
     - accumulator bank 0 read to the loader's largest[10]
     - +1.7 ps
     - tap register gen_tap[2].value[11] to the scan input of gen_tap[3].value[6]
   * - shift, SS / TT / FF
     - +7,455.8 / +7,581.3 / +7,651.9 ps at 10 ns
     - scan_in[15] to u_ahb_slave/hresetn_stage
     - +18.4 / +8.5 / +1.7 ps
     - the same paths as in func

Other figures: static IR drop 1.10% on VDD and 1.21% on VSS (at most 3%), power 54.0 mW, port skew 45.6 ps on clk at SS (at most 50) and 2.0 ps on hclk, 28,948 timed endpoints, 502,651 um of wire.

Routing, DRC and LVS failed on the routed ECO stage, which saved its database after extraction and so lost the router's patches: the final DEF held none, against 113,114 in the first routed run. Routing counted 13,685 minimum-area markers on M2, and DRC 18,352 V1 enclosure markers on M2 and corner-spacing markers on M2, M3 and V1. Commit 5887427 keeps the database written before extraction. In its run, resumed at 5_3_eco from a copy of this run's build folder, the database written after the first ECO route holds 114,046 patch rectangles in its nets (read back with write_def), and ``signoff run --only routing`` on that database, through a scratch configuration that names it, passed 5 of 5 items. That run had not reached the full sign-off when this was written, and DRC and LVS were not run on it. Apart from that, LVS and DRC found 12 wire ends missing from the GDS, all on M2, where the router wrote 3 nm segments with no extension that the DEF reader of the GDS streaming joins and drops.

Own scripts
-----------

From the summary that make signoff prints::

   reset-x PASS: outputs known 5 cycles after the start, 64 cycles watched after release
   scan-shift PASS: 6377 scan flops, 15 clk chains of 419 to 420, hclk chain of 90
   msub-dependency PASS: shortest dependency 5 cycles (lane 1 to lane 0, entry 1 read in cycle 91004), at most 6 required, 5 by design; 1,819 dependent reads checked
   netlist-cycles PASS: window_cycles 43,073 (at most 43,500), solve_cycles 1,550 (at most 2,500)
   slvt-share PASS: SLVT 14.4% of 63537 placed cells (at most 35%), LVT 54419, SLVT 9118, RVT 0
   outline PASS: core 227.340 x 113.670 um (aspect 2.000), die 231.660 x 117.990 um, utilization 51.97% at the floorplan and 57.32% placed
   port-skew PASS at func_SS, func_FF; func_SS: 1209 port registers, worst off the mean clk -45.6 ps (50), hclk +2.0 ps (100)
   clock-slew FAIL at func_SS, func_TT, func_FF, shift_SS, shift_TT, shift_FF; func_SS: 11 over the limit; 8882 clock pins, worst 161.3 ps at sram_clkbuf_4/A (at most 60)

The 6,287 clk scan flops do not divide by 15, so the clk chains differ by one flop.

RTL freeze
----------

The RTL is frozen at commit 8da61b7. This run found no RTL cause for any miss: timing is met, and the remaining misses come from the clock tree, the routed ECO stage and the GDS streaming. From here an RTL change needs a reason from a report, a review finding or a failing test. The frozen outline is a die of 231.66 x 117.99 um (27,333.6 um2) and a core of 227.34 x 113.67 um (25,841.7 um2).

Classes of violation left
-------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Figure
     - Cause and next step
   * - Routing and DRC markers
     - 13,685 M2 minimum-area markers, 18,352 V1 enclosure markers and others
     - Router patches lost in the ECO stage; fixed in 5887427, to be run
   * - Missing wire ends in the GDS
     - 12, all on M2
     - 3 nm segments without extension, dropped in DEF streaming; write those ends with an extension, or stream them differently
   * - Max slew on register-file read nets
     - 19 pins at SS, worst 433 ps against 320 ps
     - INVx1 drivers of nets 58 um long; an ECO move that upsizes them
   * - Clock pin slew
     - 4 register pins at TT in sign-off (83.7 ps), 11 tree pins at SS in make clock-slew (161.3 ps)
     - SRAM clock sources far from the SRAMs, a leaf buffer across three distant clock gates, a spread register-file entry; changes at the clock-tree stage
   * - hclk to clk insertion
     - hclk 66 ps after clk at SS, 18 ps at FF
     - The ECO's clk pin buffer came after the hclk root delay was matched; move it into the clock-tree stage
   * - Mutants
     - 24 of 30 (bar 26), control 17 of 20
     - Six survivors argued in signoff/pending to change no port
