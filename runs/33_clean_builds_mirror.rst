Clean builds and the mirror step
================================

This record covers where clean builds of one commit part, the change that makes the clock-tree stage give one database, and the bench run on loader ties.

The miss
--------

On two other machines a ``make signoff`` of bd70138 from a clean checkout stopped in the last repair stage (``build/flow/5_3_last.odb``, Error 1), after a path report that ended at -33.7 ps of slack, so no views were built and the summary file was never written. The layout runs of b898f53 and 9e61562, which signed off on everything but mutants, had taken the other of two layouts that clean builds of one commit give (run record "Last repair of timing", section "Where the clean builds part").

Two clean builds here
---------------------

Two fresh clones of bd70138 at THREADS=8, with empty build folders and HOME, started together at 14:22. Both gave the same bytes for every database up to detailed placement (3_3_place, ef1d9e9d...) and for the clock-tree stage (4_cts, 0cc0c9f6...), whose last legalization mirrored 19,713 cells and left delaybuf_76_clk, a BUFx12 at (192.24, 95.04) um, unmirrored (R0).

A copy of the second clone's clock-tree database with that one cell set to MY was taken on through the flow, and the first clone went on as it was. Their routed ECO rounds read:

.. list-table::
   :header-rows: 1

   * - Extraction
     - delaybuf_76_clk R0 (19,713 mirrored)
     - delaybuf_76_clk MY (19,714 mirrored)
   * - After round 1, setup at SS
     - +1.8 ps
     - -8.1 ps
   * - After round 1, hold at SS / FF
     - -18.0 / -11.1 ps
     - -18.1 / -11.1 ps
   * - After round 1, clock sinks over 55 ps
     - 14, worst 128.9 ps
     - 19, worst 142.7 ps
   * - After round 2, setup at SS
     - -7.2 ps
     - +3.7 ps
   * - After round 2, hold at SS / FF
     - +18.0 / +4.0 ps
     - +18.5 / +4.1 ps
   * - After round 2, clock sinks over 55 ps
     - 15, worst 82.1 ps
     - 4, worst 86.0 ps
   * - After round 2, slew violations
     - 7 (and 2 port registers over 45 ps)
     - 9

The MY column is, line for line, the routed ECO of the layout runs of b898f53 and 9e61562 (run record "Clock pin slew in the solver fence"). So those layout runs had delaybuf_76_clk mirrored when the clock ECO stage ended. Their clock-tree stage had left it unmirrored (run record "Last repair of timing"): the clock ECO stage's own mirror step, which also decides differently from run to run on one database (run record "Repeated stages and the mirror step"), mirrored it there. The release run of 1.3 mirrored 19,714 cells in the clock-tree stage, the clean builds here and the clean build of b898f53 at 14 threads 19,713. The clean build of c3890d2 elsewhere, whose orientation was not read, had misses after the routed ECO as the R0 layout has. The R0 layout leaves the last repair setup, clock pin slew and slew to mend at once. The orientation on the two other machines was not read either.

The mirror step
---------------

A copy of the clock-tree stage that writes its database just before the mirror step (optimize_mirroring) gave the same bytes at 4 and at 8 threads (f2073eb2...). Read from that file in a new session, the mirror step alone mirrored 19,714 cells, with delaybuf_76_clk MY, in each of ten sessions: six with the kernel's address randomization and four without it (setarch -R). In the stage's own session, on the same database, it mirrored 19,713 in both clones. The step therefore decides from state of the stage's session that the database file does not carry. Which state that is was not found. The step keeps its net boxes in a hash map keyed by the net's address and sorts them by wirelength with an unstable sort (OpenROAD's dpl OptMirror source), so nets of equal wirelength can reach it in an order that depends on where the session allocated them, but this was not shown to be the cause.

The change
----------

The clock-tree stage is split in two (flow/cts.tcl, flow/mirror.tcl, Makefile). The tree stage ends with its last legalization and writes 4_1_tree.odb. The mirror stage reads that file before anything else is loaded, runs the mirror step and the placement check, then loads the libraries and constraints as the stages after the tree do, prints the stage's reports and writes 4_cts.odb. On the pre-mirror database above it wrote 4_cts.odb ba7e9bc5..., the same bytes as the clock-tree database of the MY copy, and its reports read as the old stage's (setup -401.9 ps at SS, worst clock pin slew 42.9 ps).

A fresh clone of 9ad3f80 at THREADS=8, with an empty build folder and HOME, ran make build/flow/4_cts.odb (tree stage 1,295 s, mirror stage 137 s, beside the two clones' routed ECOs): 4_1_tree.odb f2073eb2... and 4_cts.odb ba7e9bc5..., with 19,714 cells mirrored, the same bytes as above.

A whole-block route in the last repair
--------------------------------------

A version of the last repair that routes the whole block from a new global route after a pass that touches a clock net, instead of only the touched nets between the kept wires, was tried on the R0 clone's detailed route, taken as the routed ECO's database (6 threads, beside the two clones). Its first pass split clk_copy_12's net, upsized clk_copy_13 and clk_copy_16, buffered a scan_en branch and repaired hold, 45 cells in all, and the block was routed again:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Input
     - After pass 1
   * - Setup at SS
     - +1.8 ps
     - -19.1 ps (TNS -78.9 ps)
   * - Hold at SS / FF
     - -18.0 / -11.1 ps
     - -14.9 / -34.5 ps
   * - Clock sinks over 55 ps at SS
     - 14, worst 128.9 ps
     - 29, worst 144.1 ps
   * - Slew violations
     - 6
     - 6

The new route moved every wire, and more clock pins came out over the limit than went in, so the test was stopped after that pass (2 h 50 min) and the change was left out of main.

Loader ties
-----------

A loader that took a tie's parity from bit 1 of the shifted entry instead of bit 0 (fogbow_solver_load.sv, round_up) changed no port in any bench run. A new case, tests/load_ties/extreme_load, run as ``+test=extreme_load +cases=tests/load_ties``, scales its entries by 2^-1, so its 39 odd matrix sums are ties, 24 of them with bits 0 and 1 apart. ``signoff run --only lock,design,bench`` passed 16 of 16 bench items with it, and with the one-line fault in a copy the new run failed alone (``tap bus of the last solve: tap 1 is 0a8, expected 0a9``, 28 taps wrong). ``make function`` on main then gave bench 16 of 16, coverage 3 of 3 and mutants unchanged (80% of 30, control 85% of 20).

What is open
------------

This record's open items are taken up in the run record "Repeated stages and the mirror step": the clock ECO stage's mirror step decided differently from run to run as well, and every mirror step now runs in a session of its own.

- The R0 layout through the last repair stage of bd70138 was not run to its end here, so the -33.7 ps of the other machines was not seen.
- Clock pin slew where the last repair must split clock nets (run record "Last repair of timing", section "What is open") is unchanged. A version of the stage that routes the whole block from a new global route after a pass that changes a clock net (section above) made it worse, and is not in main.
