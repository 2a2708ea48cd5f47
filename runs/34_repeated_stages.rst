Repeated stages and the mirror step
===================================

This record covers the clock ECO stage's mirror step, which wrote different databases from one input, the change that runs every mirror step in a session of its own, the check that runs each such stage four times on one input, and the layout run of main with the change.

The miss
--------

A clean build of 02a6a1f at THREADS=8 wrote 3_3_place ef1d9e9d..., 4_1_tree f2073eb2... and 4_cts ba7e9bc5... (19,714 cells mirrored, delaybuf_76_clk MY), the bytes of the run record "Clean builds and the mirror step". Its clock ECO stage (flow/clock_eco.tcl), and five more runs of that stage on the same 4_cts.odb at 8 threads, each from a folder that held only a copy of that file, wrote four different databases: e21aae38... twice, 7045a621... twice, 26878649... and fc005ea8.... repair_timing put in the same cells and nets in all six; the legalizer's mirror step at the end of the stage (detailed_placement, then optimize_mirroring) oriented three clock buffers differently, delaybuf_216_clk, delaybuf_217_clk and delaybuf_76_clk. That build went on from e21aae38..., a layout that neither earlier record had, and its last repair stopped twice in its route with DRT-1231.

The records also read the layout run of 9e61562 in two ways. Its clock-tree stage left delaybuf_76_clk unmirrored (run record "Last repair of timing"), and its routed ECO rounds are, line for line, those of a copy whose clock-tree database had that cell mirrored (run record "Clean builds and the mirror step"). The clock ECO stage's mirror step, which can turn the cell, fits both.

The cause
---------

In the OpenROAD source (dpl, OptMirror), the mirror step puts the nets in a hash table keyed by each net's address, copies them out in the table's order, sorts them by bounding box with an unstable sort, and goes through the cells on the nets' box edges in that order, mirroring each one where the wire length of its nets does not grow. Where two cells tie, the order decides. By the way the C++ library's hash table is built, its order depends on which addresses share a bucket, so it stays the same when every address moves by the same amount, as under the kernel's address randomization, and changes when the objects lie at other distances from each other. A session that has repaired the design on several threads likely puts its new nets at distances that differ from run to run, and a session that reads the database from its file as its first command lays them out the same way each time. This reading was not traced in memory; what was seen is the result below.

The change
----------

Each stage that legalizes cells ends with its last legalization and writes its database: detailed placement 3_3_legal.odb, the clock-tree stage 4_1_tree.odb (as before), the clock ECO 4_2_legal.odb. The mirror step then runs in a stage of its own, which reads that database from its file before anything else is loaded, mirrors, checks the placement and writes 3_3_place.odb (flow/place_mirror.tcl, which then releases the port registers as before), 4_cts.odb (flow/mirror.tcl) or 4_2_clock.odb (flow/clock_mirror.tcl, which then prints the clock ECO stage's reports). The hold buffer count reads the logs of both halves of each split stage.

The check
---------

flow/repeat_stage.py runs a chain of stage scripts on one input database a given number of times, each run in a folder of its own that holds only a copy of the input, with the environment grown by 1,000 characters a run, and fails unless every run of each stage writes the same bytes, or when a stage fails or writes nothing. ``make repeat-stages`` runs it four times on each split stage at THREADS. A stand-in for openroad that writes random bytes makes it fail and one that writes fixed bytes makes it pass; it failed, as it must, when the input was copied under a name the stage does not read.

Here, at 8 threads, beside the layout run below, with flow/repeat_stage.py called directly with the arguments that ``make repeat-stages`` gives it (the make target itself was not run):

.. list-table::
   :header-rows: 1

   * - Scripts
     - Input
     - Written databases, four runs
     - Result
   * - 02a6a1f, clock ECO (flow/clock_eco.tcl)
     - 4_cts ba7e9bc5...
     - 4_2_clock fc005ea8..., fc005ea8..., e21aae38..., 26878649...
     - REPEAT FAIL, 3 distinct
   * - 02a6a1f, detailed placement (flow/detail_place.tcl)
     - 3_2_stitch d986e259...
     - 3_3_place ef1d9e9d... four times
     - REPEAT PASS
   * - 30c1786, detailed placement, then place_mirror
     - 3_2_stitch d986e259...
     - 3_3_legal a976d86b..., 3_3_place ef1d9e9d..., four times each
     - REPEAT PASS
   * - 30c1786, mirror (the tree stage's mirror step)
     - 4_1_tree f2073eb2...
     - 4_cts ba7e9bc5... four times
     - REPEAT PASS
   * - 30c1786, clock ECO, then clock_mirror
     - 4_cts ba7e9bc5...
     - 4_2_legal dcd9de53..., 4_2_clock 7045a621..., four times each
     - REPEAT PASS

The four databases of the old clock ECO stage differ in the orientation of three cells alone (flow/analysis/orients.tcl and orient_diff.py over all 60,739 cells):

.. list-table::
   :header-rows: 1

   * - Cell
     - 4_cts
     - fc005ea8 (runs 1, 2)
     - e21aae38 (run 3)
     - 26878649 (run 4)
     - 7045a621 (new stages)
   * - delaybuf_216_clk
     - R0
     - R0
     - MY
     - MY
     - R0
   * - delaybuf_217_clk
     - R180
     - R180
     - MX
     - MX
     - R180
   * - delaybuf_76_clk
     - MY
     - R0
     - MY
     - R0
     - MY

clock_mirror.tcl on 4_2_legal dcd9de53... also wrote 7045a621... (19,965 cells mirrored) at 1, 4 and 15 threads, and at 8 threads with the kernel's address randomization off (setarch -R).

So the old stage gave three of the four databases that the clean build of 02a6a1f and its hand runs gave, and the new stages give the fourth, 7045a621..., in every run. The old detailed placement stage wrote the same bytes four times, and the new pair writes those bytes again, so the placement is unchanged; its mirror step had not been seen to vary, and it moved for the same cause.

The layout run
--------------

A fresh clone of 02a6a1f, with an empty HOME, was brought to 30c1786 three minutes into synthesis, its build folder emptied, and then ran ``make build/flow/4_2_clock.odb THREADS=8`` (03:34 to 04:14 on 2027-01-01) and ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` from 04:14. The repeated stages above, and CI on a fresh clone of 30c1786 (CI PASS in 1,428 s, niced), ran beside it until about 05:35.

Its databases: 3_3_place ef1d9e9d..., 4_1_tree f2073eb2..., 4_cts ba7e9bc5..., 4_2_clock 7045a621... (19,965 cells mirrored), 5_1_grt b56b56da..., 5_2_route 0d758b61..., 5_3_eco 00aa486d.... Stage times: floorplan stages 115 s, global placement 438 s, detailed placement 69 s and its mirror step 12 s, clock trees 842 s and mirror step 86 s, clock ECO 284 s and mirror step 79 s, global route 1,398 s, detailed route 4,388 s (beside the checks and CI), routed ECO 9,730 s.

This layout, 7045a621..., is none of those routed before: not the signed-off layout run of 9e61562 (routed ECO ddcd88ef...), nor the clean build of 02a6a1f (e21aae38..., routed ECO 74890580...). Its routed ECO, on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Round 1 (the detailed route)
     - Round 2
     - After round 2
   * - Setup at SS
     - -28.0 ps (TNS -285.6)
     - -9.6 ps (TNS -114.6)
     - +1.6 ps
   * - Hold at SS / FF
     - -17.8 / -10.9 ps
     - -0.7 / -10.4 ps
     - +13.6 / +1.7 ps
   * - Clock sinks over 55 ps at SS
     - 27, worst 138.6 ps
     - 8, worst 120.7 ps
     - 0
   * - Max slew violations
     - 18
     - 0
     - 27

Both rounds changed clock nets, so each routed every signal net again. The last repair's first pass resized three register-file select drivers (wire10501, wire10502, wire10504) and gave wire10503's net a buffer for 5 of its 14 sinks (worst pin u_solver/u_regfile/_22167_/B2 at 570.9 ps against 320 ps), and routed 8 nets again between the kept wires. That route stopped with DRT-1231 on the SE pins of u_solver/u_regfile/gen_entry[69].value[3] (an SDFHx1 at (198.29, 67.77) um, one row below the new buffer) and gen_entry[56].value[6] (at (211.25, 31.05) um, the pin on which the clean build of 02a6a1f stopped too). The stage removed those two scan_en nets' wires as well and routed again; that retry stood at 1,045 violations after its first iteration when the run was stopped at 09:15, 5 h 01 min after make signoff started. The run did not reach the views, so this layout is not signed off. Its routed ECO database, 00aa486d..., is the input from which the last repair would go on.

The loader tie case
-------------------

The loader tie case of the run record "Clean builds and the mirror step" is input that the project writes, so it now sits with the other generated cases, as tests/cases/load_ties/extreme_load, and the bench runs it as ``+test=extreme_load +cases=tests/cases/load_ties``; model/gen_cases.py writes it there, and ``make check-cases`` compares tests/cases as one folder. The locked case folders are unchanged. ``make bench`` on 2d57086 passed lock 3 of 3, design 14 of 14 and bench 16 of 16, and CI on 30c1786 passed, with bench 16 of 16, coverage 3 of 3 and mutants open at 80% of 30.

What is open
------------

- The layout run of 30c1786 did not reach sign-off. Its last repair met DRT-1231 on two scan_en pins of the register file after its first pass; whether its retries end clean, and what the sign-off command says of the layout, is not known.
- DRT-1231 on register-file SE pins after a last repair's route between kept wires came up in the clean build of 02a6a1f and in this run, on one same pin. Why those pins lose their access points was not found.
- The stages after the clock ECO (global route, detailed route, routed ECO, last repair, fill, final) were not run four times on one input: the routed ECO alone takes over two hours. The routed ECO stage wrote the same bytes in two runs on one detailed route (run record "Clock pin slew in the solver fence"), and the clean build of c3890d2 wrote those bytes again (run record "Last repair of timing"), but the other stages after the clock ECO have no such record.
- That a session which reads its database first lays the nets out the same way on every machine is seen here, not proved; the check runs on the machine that builds.
