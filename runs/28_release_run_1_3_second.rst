Second release run of 1.3
=========================

This record covers the second release run of 1.3: one ``make signoff THREADS=14 SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of commit df00c74, with an empty build folder and an empty HOME, alone on the machine (15 cores, 48 GiB), from 03:05:37 to 06:25:41 on 2026-12-28 (3 h 20 min). It built the design from synthesis to GDS and views, ran ``signoff run`` and every own script. It is not a release: make signoff failed (see Verdicts), so ``signoff run --release`` was not run, runs/signoff.csv was not renewed and no tag was set.

Commit df00c74 differs from bf409a9, the commit of the first release run (run record "First release run of 1.3"), in the routed ECO stage only: after its two rounds the stage ran the last repair (flow/last_repair.tcl, commit 9eb716d), which resizes the drivers of nets over the slew limit and of clock pins over 55 ps at SS and routes their nets again between the kept wires, in the stage's own session. signoff/pending gained the clock-slew row (df00c74).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - about 116 (03:05:37 to 03:07:33)
   * - floorplan, macros, pins, taps, grid, region, scan, port registers
     - 79
   * - global placement, scan stitching, detailed placement
     - 388
   * - clock trees
     - 421
   * - clock ECO
     - 178
   * - global route with repair
     - 699
   * - detailed route (clean)
     - 1,569
   * - routed ECO, two rounds and the last repair
     - 5,195
   * - fill, final database
     - 188
   * - GDS and views, then ``signoff run`` (05:42 to 06:16) beside the own scripts, assertion-faults last
     - to 06:25:41

The placed database is the same bytes as the first run's. The clock-tree stage's database is not: its last legalization mirrored 20,016 cells where the first run's mirrored 20,015 (HPWL 412,676.9 against 412,677.0 um). The detailed route stage's database and the routed ECO's database after its second round are again the same bytes as the first run's (same MD5), and every figure that the stages printed up to the last repair is the first run's: global route -1.9 ps at SS after repair, the routed ECO's first extraction -18.1 ps at SS and 32 clock sinks over 55 ps, its second +6.0 ps and 12 nets over the slew limit, and after the second round +5.4 ps at SS, +4.0 ps of hold at FF, 5 clock sinks over 55 ps (worst 68.4 ps) and 3 pins over the slew limit.

The last repair in the routed ECO's session
-------------------------------------------

The last repair resized the same three cells as it had on the first run's routed database in a session of its own (run record "First release run of 1.3", section on the last repair): the root buffers of lane 0's add and round clocks from BUFx12f to BUFx16f and the register-file select driver u_solver/u_regfile/wire10216 from BUFx3 to BUFx4. Its 6 nets were routed again between the kept wires, clean. But the extraction after it read 9 pins over the slew limit, all register-file select inputs fed by that driver (worst u_solver/u_regfile/_16940_/B2 at 398.1 ps against 320), where the session of its own had read none, and 4 clock sinks over 55 ps with the worst at 67.5 ps (65.9 ps in the session of its own). Setup and hold stayed at +5.4 ps at SS and +4.0 ps at FF.

Both started from the same database and made the same changes. In the routed ECO's session the detailed router did not read the design again (no DRT-0149 or DRT-0150 line after the last repair: it kept its state from the second round's route), while the session of its own read it from the database. So the last repair now runs in a stage of its own, on the routed ECO's database as read from its file (commit de01f6b: flow/route_last.tcl, stage 5_3_last). Section "The last repair in a stage of its own" gives what that stage did with this run's database.

Verdicts
--------

``signoff run`` (its lines are in runs/28_make_signoff_summary.txt):

.. code-block:: text

   SIGNOFF FAIL fogbow_iqc (not signed off): 26 passed; failed: electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 9 pins over; worst u_solver/u_regfile/_16940_/B2 0.3981 ns (at most 0.32), u_solver/u_regfile/_16413_/B2 0.3955 ns (at most 0.32)
           fail slew/func/TT: 5 pins over; worst u_solver/u_regfile/_16940_/B2 0.3601 ns (at most 0.32)
           fail slew/func/FF: 4 pins over; worst u_solver/u_regfile/_16940_/B2 0.3428 ns (at most 0.32)
           (the same pins in shift mode)

Every other check of the command passed, as in the first run: lock, placement, size, structure, design, grid, equiv, lvs, crossings, parasitics, slack (42 of 42), corners, bench (15 of 15), coverage, macros, power, exceptions, clocks, constrained, sdc, routing, drc (58 of 288 windows), ir, rtl, gatesim and goals (5 of 5). Mutants stayed at 80% of 30 (signoff/pending).

Own scripts: frozen-netlist, reset-x, scan-shift, msub-dependency, netlist-cycles, slvt-share (20.2% of 59,052 cells), outline, port-skew (clk 42.5 ps from the mean at SS, tree gap 4.6 ps), hold-buffers (1,093 against 1,200: clock ECO stage 717, global route 316, routed ECO 60) and views-check pass. clock-slew fails on the three pins of the first run, now at 67.5 ps (clkbuf_2_0__f_u_solver/gen_lane[0].u_lane/round_clk/A), 67.3 ps (leaf_copy_15/A) and 61.2 ps (leaf_copy_16/A) at SS, two of them over 60 ps at TT (64.3 ps) as well; assertion-faults 133 of 136 as before (signoff/pending).

The command's figures are the first run's to the reported digit (the table runs/28_compare_first_second.rst, written by flow/analysis/release_compare.py from the two runs' report.json), but wire length (519,855 against 519,711 um), vias (+209), cell area (7,160.0 against 7,159.9 um2) and setup at TT (+0.1 ps): power 46.02 mW, cell area 7,160.0 um2, setup +5.4 ps at SS, hold +4.0 ps at FF, IR drop 0.78%. So the release's three targets were met again, and the first run's record holds the table against release 1.2.

The last repair in a stage of its own
-------------------------------------

After this run, a development build of commit de01f6b, whose routed ECO stage runs the same two rounds and whose new stage 5_3_last runs the last repair in a session of its own, took its files up to the detailed route from this run's build folder, with this run's routed ECO database after the second round (5_3_eco_routed.odb) as the routed ECO stage's database, and kept their content stamps, so that make ran none of those stages again. One ``make signoff THREADS=14 SIGNOFF_ARGS="--record -j 8"`` (06:18 to about 07:40, with the end of this run's assertion-faults and a routed ECO trial on 7 threads beside it) then ran the last repair stage (1,299 s), fill, final, the views, ``signoff run`` and the own scripts. It is not a release run: the build did not start empty, and the routed ECO's rounds were not run by de01f6b's own script.

The stage read the same figures from its own extraction as the routed ECO had (+5.4 ps at SS, +4.0 ps of hold at FF, 5 clock sinks over 55 ps, 3 pins over the slew limit), resized the same three cells, and routed the 6 nets clean through the same counts of violations, iteration for iteration, as the first run's database had in a session of its own (247, 58, 36, 33, 33, 4, 0). Its extraction then read no pin over the slew limit, 4 clock sinks over 55 ps with the worst at 65.9 ps, and setup and hold unchanged.

``signoff run`` said SIGNOFF OPEN (27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record): electrical 13 of 13, slack 42 of 42 (setup +5.4 ps at SS, hold +4.0 ps at FF), goals 5 of 5 (power 46.02 mW, cell area 7,160.0 um2), and every other check as in the runs before. Of the own scripts, clock-slew failed on two pins of lane 0's round clock, 65.9 ps (clkbuf_2_0__f_u_solver/gen_lane[0].u_lane/round_clk/A) and 65.5 ps (leaf_copy_15/A) at SS, 63.2 and 62.7 ps at TT, 62.7 and 62.2 ps at FF, the miss listed in signoff/pending; hold-buffers (1,093), slvt-share (20.2%), port-skew, views-check and the netlist scripts passed.

A trial beside it (working tree of de01f6b with a changed split_clock_net, on 7 threads, from this run's detailed route) is in section "A split by groups in the routed ECO".

What this run leaves open
-------------------------

- The run is not a release: the command failed electrical, and the own script clock-slew failed, both on limits that release 1.2 met. ``signoff run --release`` was not run, runs/signoff.csv was not renewed and v1.3 was not tagged.
- Clock pin slew on lane 0's round clock in the solver fence, 67.5 ps at SS, stands in signoff/pending under clock-slew after four attempts.
- The worst paths and the integration notes' figures were not renewed, since the run is not a release.
- assertion-faults: 133 of 136 (signoff/pending). Mutants: 80% of 30 against 85% (signoff/pending).

A split by groups in the routed ECO
-----------------------------------

The routed ECO's first round splits a slow clock net: until now across its longer side at the median, with the copy beside its driver. Lane 0's round clock root net had 8 BUFx12 sinks spread over 40 x 41 um around its root buffer at (198.6, 85.9) um; split along y, the root buffer kept three sinks about 20 um west, 24 um apart in y, and one beside it, which after the block's route had 81 um of wire and read 65.9 to 68.4 ps at the western sinks in both release runs. A trial changed split_clock_net (flow/clock_nets.tcl) to group the sinks by where they stand (two-means on Manhattan distance, seeded with the two sinks farthest apart) and to place the copy of the group farther from the driver on the line from the driver to that group's centre, where the longer of its input wire and its farthest output wire is least, as the clock-tree stage places its copies.

It ran as ``make route THREADS=7`` in a clone of de01f6b with the changed file in its working tree, from this run's detailed route database (the stages before it not run again), beside the development build above and a CI run. Its first round made the same five splits of the same nets, now with the copies among their groups: lane 0's round clock copy took the three western sinks at (185.5, 78.0) um (longest wire distance 21.0 um), lane 0's add clock copy three of 11 sinks at (188.2, 81.5) um (16.5 um), the clk leaf net's copy four of 15 at (205.7, 10.4) um (23.9 um), lane 1's round and add clock copies 5 of 8 and 3 of 11. After the first round's route, the second extraction read:

.. list-table::
   :header-rows: 1

   * - Second extraction of the routed ECO
     - Release runs (split across the longer side, copy beside the driver)
     - Trial (split by groups, copy among its group)
   * - Setup at SS
     - +6.0 ps
     - +11.2 ps
   * - Hold at FF
     - +2.6 ps
     - +3.9 ps
   * - Clock sinks over 55 ps at SS, worst
     - 5, 71.3 ps (lane 0's round clock, clkbuf_2_0__f)
     - 7, 58.0 ps (leaf_copy_21, lane 0's add clock)
   * - Pins over the slew limit
     - 12
     - 20

No clock pin was over 60 ps at that extraction, against 71.3 ps in the release runs, and setup and hold were better. The second round upsized the two clock drivers over 55 ps and repaired the slew pins, and routed the block again, clean (the stage took 6,417 s on 7 threads beside other runs). The extraction after it read:

.. list-table::
   :header-rows: 1

   * - Extraction after the second round
     - Release runs
     - Trial
   * - Setup at SS
     - +5.4 ps
     - +4.9 ps
   * - Hold at FF
     - +4.0 ps
     - +3.2 ps
   * - Clock sinks over 55 ps at SS, worst
     - 5, 68.4 ps
     - none
   * - Pins over the slew limit
     - 3 (register-file selects, up to 328.8 ps)
     - 27 (26 SE pins of clock gate clones and wire9190/A, 320.1 to 327.9 ps)

The trial's last repair stage was running when this record was written; its result, and the trial's sign-off, are not in this record.
