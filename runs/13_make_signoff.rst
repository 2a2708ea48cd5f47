Closure run: make signoff from a clean checkout
===============================================

``make final THREADS=8`` ran in a fresh clone beside the project, with an empty build folder, from commit 335f3a7. Its flow carries the clock-tree, scan order and slew changes of the run record "Clock tree, scan order and slew closure" and the final stage's rewrite of short wire ends (run record "Short wire ends in the GDS"). While it ran, the clone was brought forward to later commits. None of them changes a file that a stage had already read when the change landed: they change the routed ECO (its second round upsizes the drivers of clock nets still over 60 ps), which had not yet started, and the bench, the views, CI, the records and signoff/pending. ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` is to follow on the same build folder, where make finds every stage up to date by its content stamps.

The make signoff run of commit 53cfca7, started early in the session on the earlier flow, repeated the figures of 04d6a2d exactly through detailed routing (7,385 hold buffers at the clock tree, +33.1 ps setup and +17.5 ps hold at SS at global route, router clean after 2,698 s). It was stopped in the routed ECO, once the new clock-tree stage had been judged at global route, to give its threads to this run.

This record holds the stages that have finished. The second round's detailed route had not converged when it was written (123 violations after its 13th iteration, about 14 minutes an iteration on one thread). To see sign-off on the new flow meanwhile, the first round's routed database, which the stage would have kept had it stopped after one round, was taken through the fill and final stages, the views, ``signoff run`` and the own scripts in a second clone at commit be6c9d2 (``make -o build/flow/5_3_eco.odb signoff``, with the earlier stages copied from this run). That look is below. It is not the closure run's verdict. The closure run itself was stopped at the end of the session in its 15th iteration of the second round's detailed route, with 119 violations left, so make signoff did not run on it. Why the second round's route stalls where the first one's converged after 16 iterations was not found. It put in 27 repair buffers and 32 hold buffers and upsized three clock buffers, legalized with every other cell locked.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time on 8 threads
     - Report
   * - global placement
     - 446 s
     - placed database identical to the 04d6a2d run's (same checksum)
   * - clock tree
     - 358 s
     - SRAMs 61 to 77 ps ahead of the flops' mean (337.9 ps at SS), hclk 8.7 ps ahead of clk at SS and 10.8 ps after it at FF, shift paths between leaves 4,180 to 742, 3,078 hold buffers, setup +29.4 ps and hold +13.6 ps at SS
   * - clock ECO
     - 108 s
     - two delay buffers ahead of each capture clock gate and one tap gate; worst port register 32.9 ps from the mean at SS
   * - global route
     - 1,021 s
     - three slew rounds (21, 19, 0 violations), setup +30.5 / +401.7 ps and hold +26.7 / +9.1 ps at SS / FF, no overflow
   * - detailed route
     - 2,008 s
     - router clean (0 violations)
   * - routed ECO
     - first round about one hour, second round's detailed route not converged
     - see below

Routed ECO
----------

The stage's own lines, each on parasitics extracted from the routed wires:

.. code-block:: text

   TIMING routed ECO round 1, extracted, slow: setup WNS 29.1 ps TNS 0.0 ps, hold WNS 9.0 ps TNS 0.0 ps
   TIMING routed ECO round 1, extracted, fast: setup WNS 406.7 ps TNS 0.0 ps, hold WNS -9.5 ps TNS -12.3 ps
   CLOCK routed ECO round 1, extracted, 55 clock sinks over 55 ps at SS, worst 204.3 ps
   ELECTRICAL routed ECO round 1, extracted, 0 max slew and 0 max capacitance violations
   TIMING routed ECO round 2, extracted, slow: setup WNS 31.2 ps TNS 0.0 ps, hold WNS 12.1 ps TNS 0.0 ps
   TIMING routed ECO round 2, extracted, fast: setup WNS 402.7 ps TNS 0.0 ps, hold WNS -6.0 ps TNS -28.3 ps
   CLOCK routed ECO round 2, extracted, 9 clock sinks over 55 ps at SS, worst 109.6 ps
   ELECTRICAL routed ECO round 2, extracted, 0 max slew and 0 max capacitance violations

No max slew violation is left after routing, against 126 in the first round of the 04d6a2d run. The clock sinks over 55 ps are register-file entry leaves in the solver fence, but for one tree buffer input in each round. The worst, a leaf of entry 32's clock gate, was 204.3 ps with 38 fF of routed wire for eight flops spread over 23 x 44 um. The first round split it and eleven others (a copy of the leaf buffer beside it for the farther half of the sinks), and the second round upsized the three drivers still over 60 ps. The leaf of entry 74 that was 109.6 ps before its upsizing is expected to stay over 60 ps.

Sign-off on the first round's database
--------------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 315 s
   PASS  lvs          7 of 7 items passed, 320 s
   PASS  crossings    4 of 4 items passed, 360 s
   PASS  parasitics   3 of 3 items passed, 416 s
   PASS  electrical   13 of 13 items passed, 417 s
   FAIL  slack        40 of 42 items passed, 418 s
   PASS  corners      11 of 11 items passed, 419 s
   PASS  exceptions   3 of 3 items passed, 949 s
   PASS  constrained  19 of 19 items passed, 950 s
   OPEN  clocks       14 of 16 items passed, 950 s
   PASS  sdc          21 of 21 items passed, 950 s
   PASS  bench        15 of 15 items passed, 1411 s
   PASS  coverage     3 of 3 items passed, 1420 s
   PASS  power        4 of 4 items passed, 1434 s
   PASS  macros       15 of 15 items passed, 1461 s
   PASS  routing      5 of 5 items passed, 1505 s
   PASS  gatesim      22 of 22 items passed, 1832 s
   PASS  ir           2 of 2 items passed, 1850 s
   PASS  drc          3 of 3 items passed, 1899 s
   PASS  rtl          7 of 7 items passed, 2008 s
   OPEN  mutants      1 of 2 items passed, 2068 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fogbow_iqc (not signed off): 25 passed; failed: slack; open: mutants, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, drc and lvs pass with no marker, where the 04d6a2d run failed all three, and electrical passes where it had 19 pins over the slew limit. Power at the sustained workload is 54.1 mW (54.0 mW before) and the cell area 7,748.2 um2 (7,930.5 um2 before). The slack check here has no pending row, since the row was written after this clone was made. The clocks check fails on 3 of 6,379 register pins (104.43 ps at TT, entry 74's leaf) and slack on hold at FF, both listed in signoff/pending.

The own scripts, side by side with the command:

.. code-block:: text

   reset-x PASS: reset-x: PASS, outputs known 5 cycles after the start, 64 cycles watched after release [9 s]
   scan-shift PASS: scan-shift: PASS, 6377 scan flops, 15 clk chains of 419 to 420, hclk chain of 90, scan_en window of 9.8 ns at 493 edges [51 s]
   msub-dependency PASS: msub-dependency: PASS, shortest dependency 5 cycles (lane 1 to lane 0, entry 1 read in cycle 91004), at most 6 required, 5 by design; 1,819 dependent reads checked [24 s]
   netlist-cycles PASS: netlist-cycles: PASS, window_cycles 43,073 (at most 43,500), solve_cycles 1,550 (at most 2,500) [24 s]
   slvt-share PASS: slvt-share: PASS, SLVT 15.3% of 60243 placed cells (at most 35%), LVT 51049, SLVT 9194, RVT 0 [5 s]
   outline PASS: outline: PASS, core 227.340 x 113.670 um (aspect 2.000), die 231.660 x 117.990 um, utilization 51.97% at the floorplan and 56.61% placed [4 s]
   port-skew PASS: port-skew: PASS at func_SS, func_FF; func_SS: 1204 port registers, worst off the mean clk +43.6 ps (50), hclk +1.6 ps (100), tree gap +18.1 ps (30) [48 s]
   clock-slew FAIL: clock-slew: FAIL at func_SS, func_TT, func_FF, shift_SS, shift_TT, shift_FF; func_SS: 7 over the limit; 8938 clock pins, worst 109.6 ps at u_solver/u_regfile/gen_entry[74].value[17]$_DFF_P_/CLK (at most 60) [47 s]
   views-check PASS: views-check: PASS; pins: 1219 LEF pins as in the pin order file and labelled in the GDS, obstructions on M1 to M7 clear of pins; timing_SS: SS: 3596 arcs, worst -0.5 ps apart (limit 2); timing_FF: FF: 3596 arcs, worst -0.3 ps apart (limit 2); sdc_func_SS: func at SS: setup +31.2 ps, hold +12.1 ps; sdc_shift_FF: shift at FF: setup +997.7 ps, hold +6.7 ps; top: two instances linked and placed, pins on track (2438), slow setup +425.7 ps, fast hold +46.4 ps [71 s]

The tree gap on the final layout is +18.1 ps at SS (hclk after clk) and -6.7 ps at FF, against 30 ps, where the 04d6a2d run had +65.7 and +18 ps. The final stage found no short wire end to rewrite (``ENDS 0 short ends rewritten in 0 nets, 0 failed``), since the ECO keeps the database written before extraction.

Worst paths on this database:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Setup path
     - Hold slack
     - Hold path
   * - func, SS
     - +31.2 ps
     - lane 0's write_flag to the clock gate of register-file entry 63
     - +12.1 ps
     - correlator lane 6's sum[22] to result_sums[184]
   * - func, TT
     - +283.3 ps
     - u_rsqrt/write to the clock gate of entry 51
     - +1.0 ps
     - entry 20's value[8] to the scan input of entry 31's value[7]
   * - func, FF
     - +402.7 ps
     - high_position[1] to lane 7's now_b[13]
     - -6.0 ps
     - the same scan path
   * - shift, SS / TT / FF
     - +994.6 / +996.8 / +997.7 ps
     - the rst_n bound to the reset synchronizer
     - +12.1 / +1.0 / -6.0 ps
     - as in func

The hold misses at FF are 8 scan inputs between register-file entries, 28.4 ps in all. The first ECO round's clock splits moved those leaves' arrivals after its hold repair, and the second round repairs hold against the routed tree (32 hold buffers), which is why the stage has two rounds.
