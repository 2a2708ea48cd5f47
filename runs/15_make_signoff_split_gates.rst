make signoff of the split clock gates
=====================================

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` ran in a fresh clone beside the project, with an empty build folder and an empty HOME, from commit ed04eb6. That commit adds the clock gates split by place to the clock-tree stage (run record "Register-file clock gates and leaves split by place") and carries the routed ECO's hold margin of 10 ps and its guard on the second round's route. RTL of commit 8da61b7. It started at 19:03 and ended at 21:18, 2 h 15 min, beside the run of cb43e8f for its first 75 minutes.

Verdict: SIGNOFF FAIL (24 passed; failed: drc, slack; open: mutants, clocks). slack failed only on its pending row, which named the hold miss of the earlier database: setup and hold are met in both modes at every corner. Of the own scripts, all but port-skew passed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time on 8 threads
     - Report
   * - floorplan to detailed placement
     - 4 to 293 s a stage, 392 s in all
     - placed database as in the closure run
   * - clock tree
     - 346 s
     - 82 clock gates split with 184 copies, 23 leaves with 40 copies, 2,965 hold buffers, setup +18.6 ps and hold +23.8 ps at SS
   * - clock ECO
     - 90 s
     - clk skew 74.8 ps at SS (estimated)
   * - global route
     - 644 s
     - three slew rounds (45, 29, 4 violations), 989 hold buffers, setup +12.4 / +395.0 ps and hold +16.0 / +7.6 ps at SS / FF, no overflow
   * - detailed route
     - 1,989 s
     - router clean
   * - routed ECO
     - 2,671 s
     - one round of repair (90 repair buffers, 130 hold buffers, one clock buffer upsized), routed again clean in 36 min; the second round found nothing to repair
   * - fill, final, GDS
     - 32 s, 131 s, under a minute
     - no wire end rewritten into a run joined by the GDS reader
   * - signoff run and own scripts
     - about 25 minutes, side by side
     -

The routed ECO's own lines, each on parasitics extracted from the routed wires:

.. code-block:: text

   TIMING routed ECO round 1, extracted, slow: setup WNS 39.1 ps TNS 0.0 ps, hold WNS 7.5 ps TNS 0.0 ps
   TIMING routed ECO round 1, extracted, fast: setup WNS 406.2 ps TNS 0.0 ps, hold WNS -9.7 ps TNS -14.0 ps
   CLOCK routed ECO round 1, extracted, 2 clock sinks over 55 ps at SS, worst 58.5 ps
   ELECTRICAL routed ECO round 1, extracted, 0 max slew and 0 max capacitance violations
   ECO clock pin clkbuf_leaf_73_clk_regs/A at 58.5 ps: clk_copy_6 BUFx12f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L
   ECO round 1: 226 new, moved or resized cells
   TIMING routed ECO round 2, extracted, slow: setup WNS 40.7 ps TNS 0.0 ps, hold WNS 24.6 ps TNS 0.0 ps
   TIMING routed ECO round 2, extracted, fast: setup WNS 397.6 ps TNS 0.0 ps, hold WNS 9.9 ps TNS 0.0 ps
   CLOCK routed ECO round 2, extracted, 2 clock sinks over 55 ps at SS, worst 56.5 ps
   ELECTRICAL routed ECO round 2, extracted, 0 max slew and 0 max capacitance violations
   ECO round 2: nothing to repair

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 60 s
   PASS  lvs          7 of 7 items passed, 346 s
   PASS  parasitics   3 of 3 items passed, 695 s
   PASS  electrical   13 of 13 items passed, 695 s
   FAIL  slack        42 of 43 items passed, 696 s
           fail pending/*: nothing fails under the pending row fogbow_iqc:slack: remove the row
   PASS  corners      11 of 11 items passed, 696 s
   PASS  coverage     3 of 3 items passed, 757 s
   PASS  crossings    4 of 4 items passed, 821 s
   PASS  power        4 of 4 items passed, 932 s
   PASS  exceptions   3 of 3 items passed, 1024 s
   OPEN  clocks       15 of 16 items passed, 1024 s
           fail port_skew/func/SS/clk: 0.051729 ns (at most 0.05), u_solver/gen_lane[0].u_lane/multiply_tap$_DFF_P_/CLK at 0.3852, mean 0.3334; 2 of 1113 port registers over
   PASS  constrained  19 of 19 items passed, 1024 s
   PASS  sdc          21 of 21 items passed, 1025 s
   PASS  routing      5 of 5 items passed, 1104 s
   PASS  bench        15 of 15 items passed, 1176 s
   PASS  macros       15 of 15 items passed, 1221 s
   FAIL  drc          3 of 4 items passed, 1239 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (204.50, 71.11) in fogbow_iqc; stock blocks have none
   PASS  ir           2 of 2 items passed, 1247 s
   PASS  rtl          7 of 7 items passed, 1420 s
   PASS  gatesim      22 of 22 items passed, 1451 s
   OPEN  mutants      1 of 2 items passed, 1462 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fogbow_iqc (not signed off): 24 passed; failed: drc, slack; open: mutants, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check was open, not failed, only because the old pending row on clock pin slew covered the whole check; its slew items passed (31.2 ps at TT on 6,379 register pins), and the port skew item is listed in signoff/pending since this run. The drc deck ran on 58 of the die's 288 windows, as it does on every run; its one marker lies in the register file. Read on the final database: one of its two V1 is the M2 access via of the clock net ``clknet_leaf_32_clk`` at (204.489, 71.091) um, whose corner the marker joins to a second V1 at (204.508 to 204.526, 71.118 to 71.136) um. Read in the GDS with KLayout, that second via belongs to the layout of the cell that the clock net drives, solver lane 0's multiply gate, an ICGx8DC_ASAP7_75t_L, which carries V1 and M2 inside. The cell's LEF lists the V1 as an obstruction, but the router's rules have no corner-to-corner spacing for two V1 with M2 end-caps (23 nm), so it put the access via diagonally too close. Not yet tried: V1 routing blockages around the cell V1 ahead of detailed routing, so that the router keeps its vias away from them. In the LEF, 33 cells of the library carry V1 inside (every flip-flop, latch and clock gate), so a blockage on each would touch the pin access of the 6,377 scan flops as well.

Worst paths, from signoff's slack check
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func, SS
     - +40.7 ps, ``u_solver/u_rsqrt/write`` to ``gate_clone_47/ENA``
     - +23.2 ps, ``scan_in[14]`` to ``u_solver/u_regfile/gen_entry[74].value[0]/SI``
   * - func, TT
     - +278.0 ps, ``u_solver/candidate[16]`` to ``u_solver/pending[33]/D``
     - +16.4 ps, ``gen_entry[14].value[14]`` to ``gen_entry[81].value[14]/SI``
   * - func, FF
     - +397.6 ps, the same path as at TT
     - +9.9 ps, the same path as at TT
   * - shift, SS
     - +7,470 ps, ``scan_in[15]`` to ``u_ahb_slave/req_wdata[0]/SI``
     - +23.2 ps, as in func
   * - shift, TT
     - +7,592 ps, the same path
     - +16.4 ps, as in func
   * - shift, FF
     - +7,660 ps, the same path
     - +9.9 ps, as in func

Outputs: setup +298.9 ps at SS (``tap_data[477]``), hold +13.8 ps at FF (``hrdata[5]``).

Own scripts
-----------

.. code-block:: text

   reset-x PASS: reset-x: PASS, outputs known 5 cycles after the start, 64 cycles watched after release [8 s]
   scan-shift PASS: scan-shift: PASS, 6377 scan flops, 15 clk chains of 419 to 420, hclk chain of 90, scan_en window of 9.8 ns at 493 edges [44 s]
   msub-dependency PASS: msub-dependency: PASS, shortest dependency 5 cycles (lane 1 to lane 0, entry 1 read in cycle 91004), at most 6 required, 5 by design; 1,819 dependent reads checked [23 s]
   netlist-cycles PASS: netlist-cycles: PASS, window_cycles 43,073 (at most 43,500), solve_cycles 1,550 (at most 2,500) [23 s]
   slvt-share PASS: slvt-share: PASS, SLVT 15.1% of 60626 placed cells (at most 35%), LVT 51463, SLVT 9163, RVT 0 [3 s]
   outline PASS: outline: PASS, core 227.340 x 113.670 um (aspect 2.000), die 231.660 x 117.990 um, utilization 51.97% at the floorplan and 57.30% placed [4 s]
   port-skew FAIL: port-skew: FAIL at func_SS; func_SS: 2 off the limit; 1202 port registers, worst off the mean clk +51.7 ps (50), hclk +1.6 ps (100), tree gap +7.7 ps (30) [49 s]
   clock-slew PASS: clock-slew: PASS at func_SS, func_TT, func_FF, shift_SS, shift_TT, shift_FF; func_SS: 10496 clock pins, worst 56.5 ps at clkbuf_leaf_73_clk_regs/A (at most 60) [44 s]
   views-check PASS: views-check: PASS; pins: 1219 LEF pins as in the pin order file and labelled in the GDS, obstructions on M1 to M7 clear of pins; timing_SS: SS: 3596 arcs, worst -0.5 ps apart (limit 2); timing_FF: FF: 3596 arcs, worst -0.3 ps apart (limit 2); sdc_func_SS: func at SS: setup +40.7 ps, hold +23.8 ps; sdc_shift_FF: shift at FF: setup +997.7 ps, hold +12.4 ps; top: two instances linked and placed, pins on track (2438), slow setup +426.7 ps, fast hold +42.3 ps [67 s]

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run's first-round database (be6c9d2)
     - This run (ed04eb6)
   * - Placed cells, SLVT share
     - 60,243, 15.3%
     - 60,626, 15.1%
   * - Hold buffers: clock tree, global route, routed ECO
     - 3,078, not read, not read
     - 2,965, 989, 130
   * - Cell area (signoff), power at the sustained workload (TT)
     - 7,748.2 um2, 54.1 mW
     - 7,924.9 um2, 55.2 mW (clock network 5.3 mW, leakage 1.1 mW)
   * - Static IR drop VDD / VSS
     - not read
     - 1.10% / 1.21%
   * - clk mean insertion at SS / FF (signoff)
     - not read
     - 333.4 / 204.3 ps
   * - hclk mean minus clk mean at SS / FF (make port-skew, signoff)
     - +18.1 / -6.7 ps
     - +7.7 ps at SS; +7.7 / -13.3 ps from signoff's means
   * - Clock pin slew, worst (make clock-slew at SS; signoff at TT)
     - 109.6 ps; 104.4 ps
     - 56.5 ps; 31.2 ps
   * - Port registers off the clk mean at SS, worst
     - 43.6 ps
     - 51.7 ps (2 of 1,113 over 50 ps)
   * - Setup / hold WNS, signoff, func SS / FF
     - +31.2 ps / -6.0 ps
     - +40.7 ps / +9.9 ps

The block's clocks are now within the specification's 60 ps at every pin and corner, and hold is met everywhere, for 383 more cells and 177 um2 more cell area than the first-round database. What is left: port skew by 1.7 ps on two registers of one clock gate, one V1 spacing marker, and the mutants.

Port skew: solver lane 0's multiply gate hangs on a leaf buffer under a delay buffer of the ungated tree (``delaybuf_28_clk`` to ``clkbuf_leaf_32_clk`` to the gate), so its registers arrive 52 ps after the mean at SS. The clock ECO stage, which moves or speeds up port registers over 40 ps from the mean, read them at +25.5 ps on the placement estimate, 26 ps short. Commit 81dd8c5 lets the routed ECO, which reads extracted arrivals, move such a gate one level up its tree; it has not yet run through sign-off.
