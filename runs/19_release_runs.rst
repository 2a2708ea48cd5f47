Release runs from clean checkouts: 1.0 and 1.0.1
=================================================

Two ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` runs, each in a fresh clone beside the project with an empty build folder and an empty HOME, all stages in one run from synthesis to the views, ``signoff run`` and the own scripts:

- release 1.0, commit f04084a (tag v1.0): 23:49 to 02:14, 2 h 25 min;
- release 1.0.1, commit 34b28bf: 00:20 to 02:47, 2 h 27 min.

The two ran side by side for 1 h 54 min on the 15 cores, so each took about 10 minutes longer than the 2 h 15 min of a run alone. Commit 34b28bf differs from f04084a in the views and their checks only: the block's LEF view is written away from the DEF that the GDS stream reads (run record "GDS stream in a folder that holds the views"), it gives each obstruction layer DESIGNRULEWIDTH, and ``make views-check`` routes a pair of instances to every pin (run record "Pin access at the chip"). No stage up to the final database reads a changed file.

Both runs reproduce the release run of commit 81dd8c5 (run record "Release run: make signoff with the late clock gate raised"), which took its stages up to detailed routing from an earlier run: the routed ECO printed the same lines in both rounds, ``signoff run`` gave the same result in every check, the runs/signoff.csv that each wrote equals the committed one byte for byte, ``make integration-figures`` printed the same figures, and ``make route-image`` and ``make overview-image`` drew the same pictures, byte for byte. The figures and worst paths of that record therefore stand for these runs, and the README takes them from the release run of 1.0.1.

Stages of the 1.0.1 run
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Report
   * - synthesis to detailed placement
     - 00:30:58
     -
   * - clock tree, clock ECO
     - 00:38:35, 00:40:18
     -
   * - global route
     - 00:54:16
     -
   * - detailed route
     - 01:30:13
     - 2,157 s, 30 min 49 s of it routing, peak 12.1 GB
   * - routed ECO
     - 02:17:00
     - the same two rounds as the release run of 81dd8c5: setup +42.1 / +401.0 ps, hold +25.1 / +4.2 ps at SS / FF, 0 port registers over 45 ps from the clk mean
   * - fill, final, GDS, views
     - 02:22:36
     -
   * - own scripts
     - 02:28:43
     - all pass
   * - ``signoff run``
     - 02:47:42
     - SIGNOFF OPEN

The routed ECO's lines, identical in both runs:

.. code-block:: text

   TIMING routed ECO round 1, extracted, slow: setup WNS 39.1 ps TNS 0.0 ps, hold WNS 7.5 ps TNS 0.0 ps
   TIMING routed ECO round 1, extracted, fast: setup WNS 406.2 ps TNS 0.0 ps, hold WNS -9.7 ps TNS -14.0 ps
   PORT SKEW routed ECO round 1, extracted, 2 port registers over 45 ps from the clk mean at SS
   ECO clock gate u_solver/gen_lane\[0\].u_lane/u_multiply_gate/gen_x8.u_icg, port register +52.0 ps late: moved above clkbuf_leaf_32_clk (46.5 ps)
   ECO round 1: 236 new, moved or resized cells
   TIMING routed ECO round 2, extracted, slow: setup WNS 42.1 ps TNS 0.0 ps, hold WNS 25.1 ps TNS 0.0 ps
   TIMING routed ECO round 2, extracted, fast: setup WNS 401.0 ps TNS 0.0 ps, hold WNS 4.2 ps TNS 0.0 ps
   PORT SKEW routed ECO round 2, extracted, 0 port registers over 45 ps from the clk mean at SS
   ECO round 2: nothing to repair

Verdicts
--------

``make signoff``, both runs:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF OPEN fogbow_iqc (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, placement, size, design, structure, grid, equiv, lvs, crossings, bench, routing, coverage, macros, electrical, parasitics, slack, corners, power, drc, ir, gatesim, rtl, exceptions, clocks, constrained, sdc, goals. ``make signoff`` ends in an error, as it must while the verdict is not SIGNOFF PASS. Own scripts of the 1.0.1 run:

.. code-block:: text

   reset-x PASS: reset-x: PASS, outputs known 5 cycles after the start, 64 cycles watched after release [8 s]
   scan-shift PASS: scan-shift: PASS, 6377 scan flops, 15 clk chains of 419 to 420, hclk chain of 90, scan_en window of 9.8 ns at 493 edges [42 s]
   msub-dependency PASS: msub-dependency: PASS, shortest dependency 5 cycles (lane 1 to lane 0, entry 1 read in cycle 91004), at most 6 required, 5 by design; 1,819 dependent reads checked [23 s]
   netlist-cycles PASS: netlist-cycles: PASS, window_cycles 43,073 (at most 43,500), solve_cycles 1,550 (at most 2,500) [23 s]
   slvt-share PASS: slvt-share: PASS, SLVT 15.1% of 60636 placed cells (at most 35%), LVT 51473, SLVT 9163, RVT 0 [4 s]
   outline PASS: outline: PASS, core 227.340 x 113.670 um (aspect 2.000), die 231.660 x 117.990 um, utilization 51.97% at the floorplan and 57.30% placed [5 s]
   port-skew PASS: port-skew: PASS at func_SS, func_FF; func_SS: 1202 port registers, worst off the mean clk -37.8 ps (50), hclk +1.9 ps (100), tree gap +8.0 ps (30) [50 s]
   clock-slew PASS: clock-slew: PASS at func_SS, func_TT, func_FF, shift_SS, shift_TT, shift_FF; func_SS: 10496 clock pins, worst 56.2 ps at clkbuf_leaf_73_clk_regs/A (at most 60) [43 s]
   views-check PASS: views-check: PASS; pins: 1219 LEF pins as in the pin order file and labelled in the GDS, obstructions on M1 to M7 clear of pins; timing_SS: SS: 3596 arcs, worst -0.5 ps apart (limit 2); timing_FF: FF: 3596 arcs, worst -0.3 ps apart (limit 2); sdc_func_SS: func at SS: setup +42.1 ps, hold +23.6 ps; sdc_shift_FF: shift at FF: setup +997.7 ps, hold +12.5 ps; top: two instances linked and placed, pins on track (2438), slow setup +430.6 ps, fast hold +38.4 ps; access: 2378 nets to two instances, 2378 routed, 0 router markers [104 s]

The 1.0 run printed the same lines, its views-check without the access part, which that commit does not have.

``signoff run signoff/fogbow_iqc.toml --release`` on each run's results (``-j 6`` on 1.0, ``-j 10`` on 1.0.1):

.. code-block:: text

   1.0:   SIGNOFF FAIL fogbow_iqc (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   1.0.1: SIGNOFF FAIL fogbow_iqc (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed in both (18 of 18 items, against runs/signoff.csv). The release bars allow nothing open, so the listed mutants fail the release; the block is not signed off.

Views of release 1.0.1
----------------------

``make views`` in the 1.0.1 run, build/flow/views:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - fogbow_iqc.gds
     - 123,322,668
     - 20a9576593b5901faa11a5e5e3d1bc12fd06e3e012b42c47f41db286258513e7
   * - fogbow_iqc.lef
     - 240,275
     - 19016f0ab3c15af005cce4ecf21ae6f8c6c34365f980efe95b16360194163499
   * - fogbow_iqc.spef
     - 128,298,578
     - 7066f84368240747f91180f9c3cf1c8717b1b79176a9c677853e9c4bb91fef6d
   * - fogbow_iqc.v
     - 13,466,264
     - 1df32c6c9985b00c16d17ba51bdad2c492f324f2a0332b25b89d4170d1bff5ec
   * - fogbow_iqc_slow.lib
     - 1,018,310
     - 9cc973d63c0c6496a9b80fdba7bb960c994a530478d6778a3c997c4ce3f1d5f9
   * - fogbow_iqc_fast.lib
     - 1,015,782
     - e97bf99cfe668fb01faba7ff92ba08c2877cc0141f1bfbaeda82049887e349f4
   * - fogbow_iqc_func.sdc
     - 539,281
     - 6cc33d446dfd6c7a79ce14d4768703ee85d4b66d62c8c78b3c87bb0dcb0f9b98
   * - fogbow_iqc_shift.sdc
     - 510,146
     - 343c33ccaa20992ac6361e14cbc1c57aea2ea814ae5a08dd58a93696af0d4154
   * - pins.order
     - 32,579
     - 8a7d8c228b92745166ca92b3dbbaba00a35586fc12e953a16959b24e3acc8ff5

Against the views of the 1.0 run: the netlist, both Liberty views, both SDC files and the pin order file are the same bytes; the SPEF differs only in its ``*DATE`` line; the GDS has the same size and differs in 978 bytes, the time stamps that GDS writes into its header and each cell; the LEF adds DESIGNRULEWIDTH to each obstruction layer and is otherwise the same (1.0: 240,121 bytes, SHA-256 a6bb928953f7b21dc28b255d8939cdc3d4d724fdba395bdb0233e50137e58d5c, as in the release run of 81dd8c5).

What these runs leave open
--------------------------

- Mutants, as listed in signoff/pending.
- The LEF view of release 1.0 cannot be reached by OpenROAD's router; 1.0.1 mends it, and nothing else in the hand-off differs.
