Last repair of timing
=====================

This record covers the change of the last repair stage to repair setup and hold as well as slew and clock pin slew (DR-51), its test on a database with misses of each kind, and the layout run of main at THREADS=8 from an empty build folder that followed it.

The miss
--------

A ``make final THREADS=8`` of c3890d2 in a fresh clone with an empty build folder and HOME gave a layout unlike both earlier clean builds at 8 threads. Its routed ECO's second round changed clock nets, so the block was routed again in full, and the extraction after that route read setup -7.2 ps at SS (TNS -30.1 ps), hold -13.5 ps at SS and -29.5 ps at FF (TNS -880 ps), 7 clock sinks over 55 ps (worst 124.8 ps) and 16 pins over their slew limit. The routed ECO ends without error, since it leaves the judgement to sign-off, and the last repair judged slew, capacitance and clock pin slew alone, so nothing would have repaired the setup and hold misses.

The last repair's first pass resized two clock buffers (clk_copy_13, delaybuf_166_clk, BUFx12 to BUFx12f) and put a slew buffer on a scan_en branch and one on the register-file net u_solver/u_regfile/net10459. Its route between the kept wires stopped with DRT-1231 at u_solver/u_regfile/gen_entry[56].value[6]$_DFF_P_/SE, was tried again without that pin's net, and ended with 143 violations (62 end-of-line keep-outs, 59 shorts, 22 others) on the new nets; its route of the whole block from the incremental guides stayed at 143 to 145 violations from the tenth iteration to the sixty-fourth. The stage then printed ``LAST REPAIR FAILED`` and stopped make, as it was made to, so no GDS came of the build.

The change
----------

flow/last_repair.tcl and flow/route_last.tcl:

- A pass repairs setup at SS and hold at SS and FF where its input misses them, as the routed ECO's rounds do: setup to a margin of 5 ps, scan links under 5 ps of hold padded with delay cells, then hold to a margin of 5 ps with the kit's delay cells free. The stage goes on to another pass, and stops the flow after three, unless setup and hold are met at both corners as well as the slew, capacitance and clock pin slew limits.
- A clock net with a pin over 55 ps whose wire, not its driver, sets the slew (more rise from the driver's output to the pin than at the output) and which has four sinks or more gets a copy of its driver for its farther group of sinks, as in the routed ECO (split_clock_net); other slow clock nets' drivers go one size up, as before.
- New and resized cells are legalized with one free site on each side (dpl::set_padding_inst), the rest locked, so that a new cell's pins do not stand beside a locked neighbour's pins that the first route's pin access did not have to meet.
- Where the route between the kept wires does not end clean, the block is routed globally again, in full, before its detailed route, instead of from the incremental route's guides, which ``-allow_congestion`` lets cross full gcell edges.
- The changed cells are found by comparing every cell's master before and after the pass, so that the cells that timing repair adds or resizes are legalized and their nets routed again with the rest.

Where the clean builds part
---------------------------

Two fresh clones of c3890d2 at THREADS=8, with empty build folders (the layout run below, and a second clone run to the clock-tree stage beside it), gave the same bytes for synthesis's netlist apart from the ``src`` attributes that name the clone's folder, and for every database from the floorplan to detailed placement (3_3_place, md5 ef1d9e9d...). Their clock-tree stage databases differed in one cell: delaybuf_76_clk, a BUFx12 of the clock tree at (192.24, 95.04) um, stood R0 in one and MY in the other. The two stage logs are the same up to the legalizer's mirror step at the end of the stage, which mirrored 19,713 cells in one and 19,714 in the other, the same two counts that the run record "Clock pin slew in the solver fence" reports for the clean build of b898f53 against the release run of 1.3. Every later stage starts from that difference. Why the mirror step decides that one cell differently in two runs of the same database was not found.

Test on a detailed route
------------------------

The clean build of the miss above was made in another clone, whose databases are not on this machine, and a clean build of the same commit need not give its layout (section above). The stage was therefore tested on the detailed route of the layout run below (its 5_2_route.odb, taken as the routed ECO's database), which has misses of every kind above but capacitance: setup at SS, hold at SS and FF, 17 pins over their slew limit and 19 clock sinks over 55 ps. Both versions of the stage ran side by side on copies of it, in sessions of their own, during the layout run's routed ECO: 9e61562's at 4 threads and c3890d2's at 3.

Before the mend (c3890d2): the stage repaired slew alone and resized the four clock drivers in each pass, and judged neither setup nor hold.

.. code-block:: text

   TIMING routed ECO database, extracted, slow: setup WNS -8.1 ps TNS -18.2 ps, hold WNS -18.1 ps TNS -18.1 ps
   TIMING routed ECO database, extracted, fast: setup WNS 309.4 ps TNS 0.0 ps, hold WNS -11.1 ps TNS -16.0 ps
   CLOCK routed ECO database, extracted, 19 clock sinks over 55 ps at SS, worst 142.7 ps
   ELECTRICAL routed ECO database, extracted, 17 max slew and 0 max capacitance violations
   TIMING last repair pass 1, extracted, slow: setup WNS -8.9 ps TNS -19.9 ps, hold WNS -18.1 ps TNS -18.1 ps
   TIMING last repair pass 1, extracted, fast: setup WNS 309.4 ps TNS 0.0 ps, hold WNS -19.3 ps TNS -60.5 ps
   CLOCK last repair pass 1, extracted, 19 clock sinks over 55 ps at SS, worst 174.8 ps
   TIMING last repair pass 2, extracted, slow: setup WNS -8.5 ps TNS -18.9 ps, hold WNS -18.1 ps TNS -18.1 ps
   TIMING last repair pass 2, extracted, fast: setup WNS 309.4 ps TNS 0.0 ps, hold WNS -11.1 ps TNS -29.3 ps
   CLOCK last repair pass 2, extracted, 19 clock sinks over 55 ps at SS, worst 167.1 ps
   TIMING last repair pass 3, extracted, slow: setup WNS -8.1 ps TNS -18.2 ps, hold WNS -18.1 ps TNS -18.1 ps
   TIMING last repair pass 3, extracted, fast: setup WNS 309.4 ps TNS 0.0 ps, hold WNS -11.1 ps TNS -38.9 ps
   CLOCK last repair pass 3, extracted, 12 clock sinks over 55 ps at SS, worst 163.8 ps
   ELECTRICAL last repair pass 3, extracted, 0 max slew and 0 max capacitance violations
   LAST REPAIR FAILED: after 3 passes, 0 max slew and 0 max capacitance violations, worst clock pin 163.8 ps

It ended with status 1 after 10,015 s, on clock pins alone: its verdict does not name setup or hold, which it left at the input's -8.1 ps and -18.1 ps. Had the clock pins been within 60 ps, it would have written its database with those misses, as c3890d2's stage on the clean build's routed ECO would have done, had its route ended clean.

Its clock pin report also named each net by its least slow pin, not its worst: a clock net's entry was written once for each of its slow pins, the last and least slow one standing. 9e61562 keeps the worst, which the split below needs.

After the mend (9e61562, 8,495 s at 4 threads):

.. code-block:: text

   LAST REPAIR clk_copy_11 copied as last_clk_split_1 for 1 of 4 sinks at (188.9, 68.8), longest wire distance 18.3 um (clock pin slew 142.7 ps, 37.6 ps at the driver)
   LAST REPAIR setup WNS -8.1 ps: setup repair to a margin of 5 ps
   LAST REPAIR hold WNS -18.1 ps: hold repair to a margin of 5 ps
   LAST REPAIR pass 1: 34 cells resized or added, 76 nets routed again between the kept wires
   TIMING last repair pass 1, extracted, slow: setup WNS 1.7 ps TNS 0.0 ps, hold WNS 17.6 ps TNS 0.0 ps
   TIMING last repair pass 1, extracted, fast: setup WNS 309.4 ps TNS 0.0 ps, hold WNS -0.8 ps TNS -0.8 ps
   CLOCK last repair pass 1, extracted, 9 clock sinks over 55 ps at SS, worst 131.5 ps
   ELECTRICAL last repair pass 1, extracted, 0 max slew and 0 max capacitance violations
   LAST REPAIR pass 2: 6 cells resized or added, 15 nets routed again between the kept wires
   TIMING last repair pass 2, extracted, fast: setup WNS 309.3 ps TNS 0.0 ps, hold WNS -2.4 ps TNS -2.4 ps
   CLOCK last repair pass 2, extracted, 7 clock sinks over 55 ps at SS, worst 102.0 ps
   LAST REPAIR pass 3: 4 cells resized or added, 8 nets routed again between the kept wires
   TIMING last repair pass 3, extracted, slow: setup WNS 2.7 ps TNS 0.0 ps, hold WNS 17.9 ps TNS 0.0 ps
   TIMING last repair pass 3, extracted, fast: setup WNS 309.3 ps TNS 0.0 ps, hold WNS 5.4 ps TNS 0.0 ps
   CLOCK last repair pass 3, extracted, 5 clock sinks over 55 ps at SS, worst 93.0 ps
   ELECTRICAL last repair pass 3, extracted, 0 max slew and 0 max capacitance violations
   LAST REPAIR FAILED: after 3 passes, setup WNS 2.7 ps, hold WNS 5.4 ps, 0 max slew and 0 max capacitance violations, worst clock pin 93.0 ps

Pass 1 split the four slow clock nets (each from one BUFx12 copy of the clock-tree stage in the solver fence), buffered the scan_en branch, resized two cells for setup and put in 24 HB4xp67 for hold, after three delay cells on scan links. Every route between the kept wires ended clean at its first attempt (no DRT-1231, no route of the whole block). Setup, hold, slew and capacitance were met from pass 3 on; clock pin slew was not. The split nets were routed between the kept wires, and their new wires through the fence set the slew again: the worst clock pin went from 142.7 to 131.5, 102.0 and 93.0 ps, and the lane 0 round and add clock gates (ICGx5p33DC after pass 2, ICGx8DC) had no larger cell. The stage stopped the flow with an error, as it is made to where it cannot mend a miss. On this input, which has not had the routed ECO's two rounds, the routed ECO itself met every clock pin: its rounds route the block again in full after a clock change (section "The layout run").

The layout run
--------------

A fresh clone of c3890d2, with an empty build folder and HOME: ``make build/flow/5_3_eco.odb THREADS=8`` (14:58 to 19:32 on 2026-12-30), then, in the same clone at 9e61562, ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"``. Between the two commits only the last repair stage's scripts, the plan and the design review changed, none an input of a stage before the last repair, and make ran none of those stages again. Stage times at 8 threads: floorplan stages 124 s, global placement 409 s, stitching 9 s, detailed placement 84 s, clock trees 836 s, clock ECO 295 s, global route 1,677 s, detailed route 3,455 s, routed ECO 8,766 s, last repair 1,634 s, fill 48 s, final 222 s. The tests above and the second clone's first stages ran beside it.

Its clock-tree stage left delaybuf_76_clk unmirrored, and its routed ECO's rounds read as those of the layout run of b898f53 (run record "Clock pin slew in the solver fence"), figure for figure; its routed ECO database is the same bytes (md5 ddcd88ef2aabecc5db38ec4185a9731f), with setup +5.2 ps at SS, hold +5.2 ps at FF, no clock sink over 55 ps and 12 scan_en pins over the slew limit. The last repair needed one pass:

.. code-block:: text

   LAST REPAIR wire8745 (BUFx24_ASAP7_75t_L) on net8729: last_slew_buffer_1 (BUFx24_ASAP7_75t_L) for 37 of 72 sinks at (211.9, 52.9), longest wire distance 24.2 um (wire8744/A at 330.4 ps against 320.0, 33.7 ps at the driver)
   LAST REPAIR last_slew_buffer_1 (BUFx24_ASAP7_75t_L) legalized at (209.8, 52.9)
   LAST REPAIR pass 1: 1 cells resized or added, 2 nets routed again between the kept wires
   TIMING last repair pass 1, extracted, slow: setup WNS 5.3 ps TNS 0.0 ps, hold WNS 18.2 ps TNS 0.0 ps
   TIMING last repair pass 1, extracted, fast: setup WNS 311.0 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
   CLOCK last repair pass 1, extracted, 0 clock sinks over 55 ps at SS, worst 0.0 ps
   ELECTRICAL last repair pass 1, extracted, 0 max slew and 0 max capacitance violations
   LAST REPAIR 1 passes, setup WNS 5.3 ps and hold WNS 5.2 ps, nothing over the slew or capacitance limit or 60 ps of clock pin slew

The route of the two nets between the kept wires ended clean (165 violations after its first iteration, 15 after its second). ``make integration-figures`` on its final database printed the same figures as on the layout run of b898f53's (clk insertion at SS 345.8 ps mean, 292.3 to 402.4 ps; clock pin slew of registers and SRAMs at most 34.5 ps; 58,995 placed cells, 20.0% SLVT).

Its sign-off (19:32 to 21:00, 6,156 s for the whole make signoff from the last repair on):

- ``signoff run`` within make: SIGNOFF OPEN (27 passed; open: mutants), with slack 42 of 42 (setup +5.3 ps at SS, hold +18.6 ps at SS, +10.0 ps at TT, +5.2 ps at FF), electrical 13 of 13 (worst slew 295.7 ps, against 320), clocks 16 of 16 (port registers 44.3 ps off the clk mean at SS; register clock pins at most 29.6 ps at TT), IR drop 0.82%, power 45.46 mW, cell area 7,145.8 um2, and routing, DRC, LVS, equivalence, bench and gate simulation passing. The ``--record`` run wrote its 16 figures to runs/signoff.csv, the same as the layout run of b898f53's, so the file did not change.
- ``signoff run signoff/fogbow_iqc.toml --release`` in the same clone, with its own output folder (21:05 to 22:11): SIGNOFF FAIL (28 passed; failed: mutants), since the release bars allow nothing open; its record check passed 18 of 18 against runs/signoff.csv.
- Own scripts: all pass but assertion-faults (134 of 137, the three listed); ``make clock-slew`` passes at every corner and mode, worst 53.6 ps at SS over 13,223 pins of the tree; ``make hold-buffers`` 1,080.

The layout picture is runs/route_last_repair_timing.png (``make route-image`` on its final database).

.. image:: route_last_repair_timing.png
   :alt: Routed fogbow_iqc of the layout run of 9e61562, supply nets hidden

What is open
------------

- Clock pin slew where the routed ECO leaves clock pins over 60 ps: the last repair routes the nets that it splits or upsizes between the kept wires, and on the detailed route above their wires through the solver fence kept 5 clock sinks over 55 ps (93.0 ps) after three passes, so the stage stopped the flow. The routed ECO routes the whole block after a clock change, which met those pins there; the last repair does not, since that route is what moves setup and hold after it.
- The layout run did not have the misses that the stage was changed for: its routed ECO database is the layout run of b898f53's. The clean build of c3890d2 that had them was made elsewhere and its layout was not made again here.
- Clean builds of one commit part at the clock-tree stage's mirror step (section "Where the clean builds part"); why is not found.
- The route of the whole block after a route that is not clean, and the retry after DRT-1231, have not run in main's flow on this machine: every route of the stage ended clean at its first attempt, here and in the test.
- Mutants 80% of 30 and assertion-faults 134 of 137, unchanged (signoff/pending).
