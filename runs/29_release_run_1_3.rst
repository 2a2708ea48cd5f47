Release run of 1.3
==================

This record covers the release run of 1.3: one ``make signoff THREADS=14 SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of commit e4c01e6, with an empty build folder and an empty HOME, on the build machine (15 cores, 48 GiB), from 18:59:06 to 21:50:14 on 2026-12-28, then ``signoff run signoff/fogbow_iqc.toml --release`` in the same clone with its own output folder. It built the design from synthesis to GDS and views, ran ``signoff run`` and every own script.

Commit e4c01e6 differs from df00c74, the commit of the second release run (run record "Second release run of 1.3"), in three ways:

- The AHB slave takes no transfer, loads no write data and raises no request from the first hclk edge that sees hresetn low (DR-48). The synthesized netlist changes, so every stage of the layout is new, and the frozen-netlist digest was renewed from it.
- The last repair is a stage of its own, 5_3_last, that reads the routed ECO's database from its file (de01f6b, DR-46).
- The routed ECO's first round splits a slow clock net by groups of sinks, with the copy on the line to its group (588fa75, DR-47).

On the sources before the mend, with the locked bench copied in (e2541d4), both resets runs failed the bench's section "HRESETN IN THE DATA PHASE OF A WRITE" with 6 errors each (the first: DIAG_LOAD read 0xb843, the data that the master in reset drove, after a write cut by hresetn over 0x1234). The pending rows that e2541d4 added for the two runs are wrong: their keys name the runs as bench:test=resets,seed=1 where the command's items are run/test=resets,seed=1, and the second row's reason is under three words, so ``signoff run`` on e2541d4 stops with SIGNOFF ERROR. e4c01e6 took both rows out with the mend, and on it the bench passes 15 of 15.

The machine was not idle. CI on a fresh clone of e4c01e6 ran beside synthesis and placement (672 s, THREADS=4), with a bench run of the sources before the mend and a run of the AHB slave's fault patches on 3 jobs. From 20:52 a routed ECO trial ran at 7 threads under nice 10 (section "The split across the longer side on this layout"), and the integration figures and the layout picture were read from the final database during ``signoff run``. Stage times are therefore not those of a machine alone. The stages' results do not depend on the load, since each runs at a fixed thread count.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - 130 (18:59:06 to 19:01:16)
   * - floorplan, macros, pins, taps, grid, region, scan, port registers
     - 73
   * - global placement, scan stitching, detailed placement
     - 529
   * - clock trees
     - 454
   * - clock ECO
     - 153
   * - global route with repair
     - 949
   * - detailed route (clean in 7 iterations)
     - 1,330
   * - routed ECO, two rounds
     - 3,080
   * - last repair
     - 495
   * - fill, final database
     - 162
   * - GDS and views, then ``signoff run`` (21:03 to 21:42) beside the own scripts, assertion-faults last
     - to 21:50:14

After repair, global routing read -16.4 ps of setup at SS and +10.0 ps of hold at FF. The detailed route ended clean after 7 iterations (11,089 violations after the first).

The routed ECO
--------------

.. code-block:: text

   TIMING routed ECO round 1, extracted, slow: setup WNS -8.1 ps TNS -18.2 ps, hold WNS -18.1 ps TNS -18.1 ps
   TIMING routed ECO round 1, extracted, fast: setup WNS 309.4 ps TNS 0.0 ps, hold WNS -11.1 ps TNS -16.0 ps
   CLOCK routed ECO round 1, extracted, 19 clock sinks over 55 ps at SS, worst 142.7 ps
   ELECTRICAL routed ECO round 1, extracted, 17 max slew and 0 max capacitance violations
   ECO clock pin leaf_copy_26/A at 110.0 ps: clk_copy_12 copied as clk_split_2 for 2 of 6 sinks at (184.9, 55.7), longest wire distance 24.2 um
   TIMING routed ECO round 2, extracted, slow: setup WNS 3.7 ps TNS 0.0 ps, hold WNS 18.5 ps TNS 0.0 ps
   CLOCK routed ECO round 2, extracted, 4 clock sinks over 55 ps at SS, worst 86.0 ps
   ELECTRICAL routed ECO round 2, extracted, 9 max slew and 0 max capacitance violations
   TIMING routed ECO after round 2, extracted, slow: setup WNS 7.8 ps TNS 0.0 ps, hold WNS 18.0 ps TNS 0.0 ps
   TIMING routed ECO after round 2, extracted, fast: setup WNS 305.8 ps TNS 0.0 ps, hold WNS 4.5 ps TNS 0.0 ps
   CLOCK routed ECO after round 2, extracted, 4 clock sinks over 55 ps at SS, worst 80.6 ps
   ELECTRICAL routed ECO after round 2, extracted, 0 max slew and 0 max capacitance violations

The first round split four clock nets of the clock-tree stage in the solver fence and routed every signal net again. The second round upsized clk_copy_12 to BUFx12f and routed again, which left no pin over the slew limit and four clock sinks over 55 ps, three of them over 60 ps: the inputs of leaf_copy_25, 26 and 27, which hang on clk_copy_12's net. That net runs from clk_copy_12 at (196.3, 69.1) um to three leaf copies 21 um east and 11 to 20 um north and one 15 um west, through the packed fence.

The last repair stage resized clk_copy_12 from BUFx12f to BUFx16f and routed its two nets between the kept wires. The route stopped with DRT-1231 (no access point on u_solver/u_regfile/gen_entry[6].value[2]$_DFF_P_/SE, a neighbour of the resized buffer), so the stage kept the database from before it, as it is written to do. The final layout is therefore the routed ECO's.

Verdicts
--------

``signoff run`` within make (its lines are in runs/29_make_signoff_summary.txt):

.. code-block:: text

   SIGNOFF OPEN fogbow_iqc (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the command but mutants passed: lock, placement, size, design, structure, grid, equiv, lvs, crossings, electrical (13 of 13), parasitics, corners, slack (42 of 42: setup and hold in both modes at every corner), coverage, macros, bench (15 of 15), routing, power, exceptions, clocks, constrained, sdc, drc (3 of 3, 58 of 288 windows, as in every run), gatesim (22 of 22), ir, rtl and goals (5 of 5). Mutants stayed at 80% of 30 with the same six survivors (signoff/pending). The record check did not compare, since the run wrote runs/signoff.csv (``--record``); that file is now main's.

``signoff run --release`` in the same clone, on make's files (build/signoff/release_fogbow_iqc):

.. code-block:: text

   SIGNOFF FAIL fogbow_iqc (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open, so mutants, listed in signoff/pending, fails there, as it did for release 1.2. Every other check passed again, and the record check passed 18 of 18 against the runs/signoff.csv that make's run had written.

Own scripts: frozen-netlist (345,452 lines, the renewed digest), reset-x, scan-shift (6,382 scan flops, 15 clk chains of 419 to 420, hclk chain of 90), msub-dependency, netlist-cycles (43,073 and 1,550 cycles), slvt-share (20.0% of 58,993 cells), outline, port-skew (clk 44.0 ps from the mean at SS against 50, tree gap 4.7 ps against 30), hold-buffers (1,080 against 1,200) and views-check pass. clock-slew fails: 3 of 13,221 tree pins over 60 ps, leaf_copy_26/A at 80.6 ps at SS (75.6 ps at TT, 74.4 ps at FF), listed in signoff/pending. assertion-faults fails as in the runs before: 134 of its 137 fault patches fire their assertion, and the three that copy surviving mutants reach no bench run (runs/29_assertion_faults.txt, signoff/pending). ahb_slave/15_request_in_hresetn.patch, new with the hresetn mend, fires a_no_request_in_hresetn in test=resets.

Targets of the release
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
     - This run
   * - Power at the sustained workload (TT)
     - at most 52.4 mW
     - 55.19 mW
     - 45.46 mW: clock network 8.01, sequential 3.74, combinational 3.34, macros 30.38 (with the 16.0 assumed for the SRAMs), leakage 1.04
   * - Cell area
     - at most 7,530 um2
     - 7,930.8 um2
     - 7,145.2 um2, 58,993 placed cells
   * - Hold buffers in the final layout
     - at most 1,200
     - 4,094
     - 1,080 (clock ECO 286, global route 764, routed ECO 30)

Against release 1.2 and the second release run
----------------------------------------------

The tables are written by flow/analysis/release_compare.py from this run's report.json and from the columns of the committed tables of the earlier records, since the earlier report.json files are no longer on the build machine. Against release 1.2 (runs/29_compare_1_2.rst):

.. include:: 29_compare_1_2.rst

Power fell from 55.19 to 45.46 mW (-17.6%): the macros from 41.13 to 30.38 mW (the bank clock gates) and combinational logic from 5.00 to 3.34 mW (the low-drive cells), while the clock network rose from 5.26 to 8.01 mW (more clock gate clones and tree buffers, DR-39). Setup at SS is +7.8 ps against +41.4 ps, hold at FF +4.5 ps against +0.7 ps, IR drop 0.83% against 1.21%. Against the second release run, cells, area and power moved by under 2% but for the clock network (8.57 to 8.01 mW), the mean clock arrivals came 18 to 38 ps earlier, IR drop rose from 0.78% to 0.83% and wire length by 2.1%, since every stage is new.

Against the second release run of 1.3 (runs/29_compare_second_release.rst):

.. include:: 29_compare_second_release.rst

Worst paths
-----------

Setup at SS, func, +7.8 ps: from u_solver/gen_lane[1].u_lane/write_flag$_DFF_P_ (clock at 387.5 ps) through the solver's write decode (place5161, load_slew8579, the register file's select logic and two repair buffers) to the enable of the clock gate u_solver/u_regfile/gen_entry[43].u_gate/gen_x3.u_icg, a clock gating check, data at 1,181.6 ps against 1,189.4 ps required (capture clock 256.5 ps, 30 ps uncertainty, 51.4 ps setup).

Hold at FF, func, +4.5 ps: from u_solver/gen_lane[1].u_lane/read_addr_w[3]$_DFF_P_ on lane 1's read clock through a hold buffer (HB4xp67) and an inverter to multiply_addr[3] on lane 1's multiply clock.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - fogbow_iqc.gds
     - 125,308,268
     - 2c1dae7d61b2004a9bce9afb500716280c99fa0732fb6df0c63ac7b1eb9180f5
   * - fogbow_iqc.lef
     - 239,484
     - 53dc612fdd5c190f984f240712df71afe5d13ad9d6070e01fd39f4988c9a69bb
   * - fogbow_iqc.spef
     - 129,578,012
     - 64ad4c6df1a78d38219478cb31fb1097ca0ea088374e8a081675e070686e31f0
   * - fogbow_iqc.v
     - 13,330,803
     - b53c4d84d8430cb1491b464db99e3afd5e0d04cd5d385772320ba02c2541e9d4
   * - fogbow_iqc_slow.lib
     - 1,018,638
     - b2896fc63969cf017b85dda3507f918b264faec1735603958ff37b562ab124d8
   * - fogbow_iqc_fast.lib
     - 1,015,771
     - fdc15fc64359f05f11a77ccdfef936899fd398531c4cbcb0b22d6abf3c40d6b7
   * - fogbow_iqc_func.sdc
     - 543,499
     - f3d98e3c09365eb9457970b1d30013f56ae5d2cb64e3132b3cc2a463b686b570
   * - fogbow_iqc_shift.sdc
     - 491,924
     - 9d4010fc54f0834792dabf33a220ce2f6c53dc6377d100fc97714845b5552677
   * - pins.order
     - 32,579
     - 8a7d8c228b92745166ca92b3dbbaba00a35586fc12e953a16959b24e3acc8ff5

The pin order file is the same bytes as release 1.2's, and the LEF's pins are placed from it. Every other view is of the new layout. They were not compared line by line with release 1.2's views, which are no longer on the build machine. ``make views-check`` passed on them: Liberty within 0.7 ps of the block's own timing at SS and 0.3 ps at FF, and 2,378 nets routed to two instances without a marker.

.. image:: route_release_1_3.png
   :alt: Routed fogbow_iqc of the release run of 1.3, drawn by make route-image from its final database

The split across the longer side on this layout
-----------------------------------------------

To see whether the split by groups (588fa75) helped on this layout, the routed ECO stage ran again from this run's detailed route with the split of df00c74 (the driver's copy beside it, the sinks halved across the net's longer side), in a development clone at 7 threads. Its first extraction was this run's, and its first round split the same four nets.

.. list-table::
   :header-rows: 1

   * - Extraction
     - Split by groups (this run)
     - Split across the longer side (trial)
   * - after the first round's route
     - 4 clock sinks over 55 ps, worst 86.0 ps; setup +3.7 ps at SS, hold +4.1 ps at FF; 9 slew violations
     - 11 clock sinks over 55 ps, worst 151.6 ps (leaf_copy_26/A); setup +1.2 ps at SS, hold -3.7 ps at FF; 7 slew violations
   * - after the second round's route
     - 4 clock sinks over 55 ps, worst 80.6 ps; setup +7.8 ps, hold +4.5 ps; no slew violation
     - 2 clock sinks over 55 ps, worst 75.4 ps; setup +8.6 ps, hold +4.0 ps; no slew violation

The split by groups halves the miss after the first round, but the second round, which upsizes each slow net's driver once, brought the trial's nets lower. Neither meets 60 ps on this layout, and the 5.2 ps between them after the second round does not show one split to be better than the other. The trial's stage took 4,727 s at 7 threads beside the sign-off command. Its last repair stage resized clk_copy_13 from BUFx12f to BUFx16f and routed its two nets clean (814 s), after which the worst clock sink read 76.1 ps, setup +8.6 ps at SS and hold +4.0 ps at FF. The trial went no further than that stage.

A split in the second round too
-------------------------------

After the release run, a second trial from the same detailed route let the routed ECO's second round split a slow net as the first does, in place of only upsizing its driver (route_eco.tcl calling repair_clock_slew with splits in both rounds; development clone, 14 threads, not committed). Its first round was the release run's. In the second, clk_copy_12's net was split by groups: its three eastern sinks went to a copy at (208.4, 77.0) um, with a longest wire distance of 20.5 um.

.. code-block:: text

   ECO clock pin leaf_copy_26/A at 86.0 ps: clk_copy_12 copied as clk_split_5 for 3 of 4 sinks at (208.4, 77.0), longest wire distance 20.5 um
   TIMING routed ECO after round 2, extracted, slow: setup WNS 5.2 ps TNS 0.0 ps, hold WNS 18.2 ps TNS 0.0 ps
   TIMING routed ECO after round 2, extracted, fast: setup WNS 311.0 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
   CLOCK routed ECO after round 2, extracted, 0 clock sinks over 55 ps at SS, worst 0.0 ps
   ELECTRICAL routed ECO after round 2, extracted, 12 max slew and 0 max capacitance violations
   LAST REPAIR wire8745 (BUFx24_ASAP7_75t_L) on net8729: no larger cell

No clock sink was left over 55 ps, with setup and hold met, in 2,671 s. But the block's route after the round left 12 pins of one scan_en branch over the 320 ps slew limit (321.2 to 330.5 ps at SS): the SE pins of register-file clock gates and their clones in the solver fence, and the input of a repair buffer on that branch. Their driver is a BUFx24, which the last repair cannot resize, so the stage changed nothing. Sign-off's electrical check would fail on that database, so the trial is not a candidate layout. The same branch was left over the limit after the second round of the split-by-groups trial on the second release run's detailed route (27 SE pins up to 327.9 ps). It needs a buffer, not a larger driver, after the last route.

What this run leaves open
-------------------------

- Clock pin slew: three tree pins in the solver fence at up to 80.6 ps against 60 ps, listed in signoff/pending after six attempts. The last repair's route of a resized driver can fail on a neighbour's pin access (DRT-1231), and then mends nothing. A split in the second round cleared every clock sink in a trial but left a scan_en branch over the slew limit, which the last repair, resizing only, cannot mend.
- Mutants: 80% of 30 against 85% (signoff/pending).
- assertion-faults: 134 of 137 (signoff/pending).
- The integration notes' figures were renewed from this run (make integration-figures and the sign-off command's report). Views were not compared with release 1.2's.
