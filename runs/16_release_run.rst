Release run: make signoff with the late clock gate raised
=========================================================

This run takes the flow of commit 81dd8c5, whose routed ECO moves a clock gate with a port register more than 45 ps late one level up its tree (run record "make signoff of the split clock gates", last section). It is the run whose figures the README gives, and the run on which ``signoff run --release`` was made.

How it was run, exactly
-----------------------

A fresh clone of commit 81dd8c5 beside the project, with an empty HOME, received a copy of the build folder of the ed04eb6 run (run record "make signoff of the split clock gates"), which had been made from a clean checkout with an empty build folder. Commits ed04eb6 and 81dd8c5 differ only in flow/route_eco.tcl and the records, so every stage up to detailed routing has the same inputs by content, and the project's content stamps let ``make -o build/flow/1_synth.v signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` start at the routed ECO. The ``-o`` is there because the synthesis stamp lists the RTL files by their absolute path, which differs between clones; the synthesized netlist is the ed04eb6 run's. It is not a make signoff from a clean checkout of one commit: that run has not been made of the release commit. While the run was in its routed ECO, the clone was brought forward to commits 1482851 and 50e6ed3, which change only records and signoff/pending, files that no stage reads.

The first attempt stopped at the GDS: the copied folder already held the block's own LEF view (fogbow_iqc.lef) from the earlier run's ``make views``, and the GDS stream reads every LEF in the DEF's folder (``Duplicate MACRO name: fogbow_iqc``). The views and sign-off outputs were removed from the folder and make was started again; it went on from the GDS. The same happens in any build folder where ``make final`` runs again after ``make views``; that is a weakness of the flow, not yet mended.

Routed ECO
----------

.. code-block:: text

   TIMING routed ECO round 1, extracted, slow: setup WNS 39.1 ps TNS 0.0 ps, hold WNS 7.5 ps TNS 0.0 ps
   TIMING routed ECO round 1, extracted, fast: setup WNS 406.2 ps TNS 0.0 ps, hold WNS -9.7 ps TNS -14.0 ps
   CLOCK routed ECO round 1, extracted, 2 clock sinks over 55 ps at SS, worst 58.5 ps
   ELECTRICAL routed ECO round 1, extracted, 0 max slew and 0 max capacitance violations
   PORT SKEW u_solver/gen_lane[0].u_lane/multiply_pivot$_DFF_P_/CLK at +51.8 ps from the mean, clock gate u_solver/gen_lane\[0\].u_lane/u_multiply_gate/gen_x8.u_icg
   PORT SKEW u_solver/gen_lane[0].u_lane/multiply_tap$_DFF_P_/CLK at +52.0 ps from the mean, clock gate u_solver/gen_lane\[0\].u_lane/u_multiply_gate/gen_x8.u_icg
   PORT SKEW routed ECO round 1, extracted, 2 port registers over 45 ps from the clk mean at SS
   ECO clock pin clkbuf_leaf_73_clk_regs/A at 58.5 ps: clk_copy_6 BUFx12f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L
   ECO clock gate u_solver/gen_lane\[0\].u_lane/u_multiply_gate/gen_x8.u_icg, port register +52.0 ps late: moved above clkbuf_leaf_32_clk (46.5 ps)
   ECO round 1: 236 new, moved or resized cells
   TIMING routed ECO round 2, extracted, slow: setup WNS 42.1 ps TNS 0.0 ps, hold WNS 25.1 ps TNS 0.0 ps
   TIMING routed ECO round 2, extracted, fast: setup WNS 401.0 ps TNS 0.0 ps, hold WNS 4.2 ps TNS 0.0 ps
   CLOCK routed ECO round 2, extracted, 2 clock sinks over 55 ps at SS, worst 56.2 ps
   ELECTRICAL routed ECO round 2, extracted, 0 max slew and 0 max capacitance violations
   PORT SKEW routed ECO round 2, extracted, 0 port registers over 45 ps from the clk mean at SS
   ECO round 2: nothing to repair

The first round put in 90 repair buffers and 140 hold buffers (130 in the ed04eb6 run) and routed the block again clean; the stage took 2,878 s.

Sign-off
--------

``make signoff`` ran signoff with signoff/pending of commit 50e6ed3, which still held the row of the V1 spacing marker of the ed04eb6 run:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 328 s
   PASS  clocks       16 of 16 items passed, 1055 s
   PASS  routing      5 of 5 items passed, 1082 s
   FAIL  drc          3 of 4 items passed, 1242 s
           fail pending/rule/V1.S.2: nothing fails under the pending row fogbow_iqc:drc:rule/V1.S.2: remove the row
   OPEN  mutants      1 of 2 items passed, 1445 s
   SIGNOFF FAIL fogbow_iqc (not signed off): 26 passed; failed: drc; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed (lock, size, placement, structure, design, grid, equiv, lvs, parasitics, electrical, corners, crossings, bench, power, coverage, exceptions, constrained, sdc, macros, ir, rtl, gatesim, goals). The deck found no marker beyond a stock block's in its 58 windows. Every own script passed:

.. code-block:: text

   reset-x PASS: reset-x: PASS, outputs known 5 cycles after the start, 64 cycles watched after release [8 s]
   scan-shift PASS: scan-shift: PASS, 6377 scan flops, 15 clk chains of 419 to 420, hclk chain of 90, scan_en window of 9.8 ns at 493 edges [44 s]
   msub-dependency PASS: msub-dependency: PASS, shortest dependency 5 cycles (lane 1 to lane 0, entry 1 read in cycle 91004), at most 6 required, 5 by design; 1,819 dependent reads checked [24 s]
   netlist-cycles PASS: netlist-cycles: PASS, window_cycles 43,073 (at most 43,500), solve_cycles 1,550 (at most 2,500) [24 s]
   slvt-share PASS: slvt-share: PASS, SLVT 15.1% of 60636 placed cells (at most 35%), LVT 51473, SLVT 9163, RVT 0 [4 s]
   outline PASS: outline: PASS, core 227.340 x 113.670 um (aspect 2.000), die 231.660 x 117.990 um, utilization 51.97% at the floorplan and 57.30% placed [4 s]
   port-skew PASS: port-skew: PASS at func_SS, func_FF; func_SS: 1202 port registers, worst off the mean clk -37.8 ps (50), hclk +1.9 ps (100), tree gap +8.0 ps (30) [45 s]
   clock-slew PASS: clock-slew: PASS at func_SS, func_TT, func_FF, shift_SS, shift_TT, shift_FF; func_SS: 10496 clock pins, worst 56.2 ps at clkbuf_leaf_73_clk_regs/A (at most 60) [44 s]
   views-check PASS: views-check: PASS; pins: 1219 LEF pins as in the pin order file and labelled in the GDS, obstructions on M1 to M7 clear of pins

With the row removed (commit f04084a), ``signoff run signoff/fogbow_iqc.toml --record -j 7`` and ``signoff run signoff/fogbow_iqc.toml --release -j 7`` ran again on the same build folder, side by side:

.. code-block:: text

   signoff run signoff/fogbow_iqc.toml --record -j 7
   OPEN  mutants      1 of 2 items passed, 1661 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF OPEN fogbow_iqc (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/fogbow_iqc.toml --release -j 7
   FAIL  mutants      1 of 2 items passed, 1572 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF FAIL fogbow_iqc (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed in both, the record check of the release run among them (against runs/signoff.csv as the make signoff run wrote it). The release bars allow nothing open, so the listed mutants fail the release run; the block is not signed off. runs/signoff.csv holds the figures of the first of the two runs.

Worst paths, from signoff's slack check
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func, SS
     - +42.1 ps, ``u_solver/u_rsqrt/write`` to ``gen_entry[82].u_gate`` clock gate enable
     - +23.9 ps, ``scan_in[14]`` to ``gen_entry[74].value[0]/SI``
   * - func, TT
     - +281.2 ps, ``u_solver/candidate[16]`` to ``u_solver/pending[33]/D``
     - +11.9 ps, ``gen_entry[77].value[6]`` to ``gen_entry[36].value[1]/SI``
   * - func, FF
     - +401.0 ps, the same path as at TT
     - +4.2 ps, the same path as at TT
   * - shift, SS
     - +7,471 ps, ``scan_in[15]`` to ``u_ahb_slave/req_wdata[0]/SI``
     - +23.9 ps, as in func
   * - shift, TT
     - +7,592 ps, the same path
     - +11.9 ps, as in func
   * - shift, FF
     - +7,660 ps, the same path
     - +4.2 ps, as in func

Outputs: setup +297.6 ps at SS (``tap_data[477]``), hold +14.7 ps at FF (``hrdata[0]``). The paths named ``gen_entry[...]`` are in ``u_solver/u_regfile``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, SLVT share
     - 60,636, 15.1% (51,473 LVT, 9,163 SLVT, no RVT)
   * - Cells synthesized
     - 53,723
   * - Hold buffers: clock tree, global route, routed ECO
     - 2,965, 989, 140
   * - Cell area, utilization
     - 7,925.6 um2, 57.7%
   * - Routed wire, vias
     - 508,578 um, 733,914
   * - Power at the sustained workload (TT)
     - 55.2 mW (clock network 5.3 mW, leakage 1.1 mW, 16.0 mW assumed for the SRAMs)
   * - Static IR drop VDD / VSS
     - 1.10% / 1.21% (8.5 mV)
   * - clk mean insertion at SS / TT / FF
     - 333.2 / 251.0 / 204.1 ps
   * - hclk mean insertion at SS / TT / FF
     - 341.2 / 246.8 / 191.1 ps
   * - Port registers off the clk mean at SS, worst
     - 37.8 ps (signoff), 37.8 ps (``make port-skew``)
   * - Clock pin slew, worst
     - 30.9 ps at TT on register pins (signoff); 56.2 ps at SS over the whole tree (``make clock-slew``)
   * - Max slew, worst
     - 261.1 ps at SS against 320 ps
   * - window_cycles, solve_cycles
     - 43,073 and 1,550 in the RTL bench and on the final netlist
   * - Mutants
     - 80% of 30 (bar 85%), control 85% of 20 (bar 70%)

Views
-----

``make views`` in this run, build/flow/views:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - fogbow_iqc.gds
     - 123,322,668
     - bd8153ec48208b89974b7b12b0ee38d68e2a1c8beebb160e2e3c46138e975f59
   * - fogbow_iqc.lef
     - 240,121
     - a6bb928953f7b21dc28b255d8939cdc3d4d724fdba395bdb0233e50137e58d5c
   * - fogbow_iqc.spef
     - 128,298,576
     - be98f5b39f39dfaba5bcaf12f15aa14b6fd52384d9e2343e9209232255a31bb7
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

``make views-check`` passed on them (Liberty within 0.5 ps of the block's own timing at SS and 0.3 ps at FF).
