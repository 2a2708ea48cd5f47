Cell area recovery and the routed ECO
=====================================

The second changed run (91512df, run B in the run record "Power and area recovery: analysis") met the hold-buffer target at global route but kept 7,716.7 um2 of cells against the goal of 7,530 um2, and its routed ECO did not end. This record covers the power of that layout, three routes of its routed ECO, and four runs that let synthesis and repair use the kit's low-drive cells. All runs used 8 threads on the 15-core machine, two or three side by side.

Power of the second changed run
-------------------------------

The routed ECO of run B did not end (below), so its detail-routed database went through fill and the final stage as it stood, and ``signoff run --only power`` read it. The figure therefore lacks the routed ECO's cells (195 in its first round), and the layout misses hold by 8.6 ps at SS and the clock slew limit on seven tree nets, which the routed ECO repairs. ``make power-analysis`` split it (runs/25_power_units_run_b.txt).

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.2
     - Run B, detailed route
   * - power_mw
     - 55.19
     - 44.34
   * - macro_power_mw (16.0 of it assumed)
     - 41.13
     - 30.38
   * - clock_power_mw
     - 5.26
     - 5.18
   * - combinational_power_mw
     - 5.00
     - 4.97
   * - sequential_power_mw
     - 3.80
     - 3.80
   * - leakage_power_mw
     - 1.10
     - 1.11

The bank clock gates took the SRAM clock-pin power from 24.2 to 13.5 mW, as the analysis expected (10.8 mW). The rest moved by under 0.1 mW. The goal of 52.4 mW is met on this layout by 8.1 mW, before the routed ECO.

The routed ECO
--------------

The flow's routed ECO removes every signal wire after its repairs and routes the block again from its guides. On run B its first round repaired 195 cells and then routed as follows, against the detailed-route stage on the same placement before the repairs:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 4
     - 8
     - 12
     - 13
   * - Detailed-route stage (violations)
     - 27,110
     - 684
     - 62
     - 9
     - 0
   * - Routed ECO, full route
     - 29,637
     - 1,471
     - 423
     - 212
     - stopped

The stage was stopped after 95 minutes. The last session had put the failure of routing only the touched nets (638,202 violations in the first iteration) down to the stage's own extraction, which drops the router's patches from the wires in memory. Extraction was therefore moved into an openroad session of its own (``flow/extract.tcl``, started from the stage), and the 400 touched nets were routed again between the kept wires. The first iteration still ended at 93,077 violations, on every layer from M2 to M7 (10,517 shorts on M2, 19,461 on M3), and its total wire length came to 474,824 um, about 20,000 um short of the block's. A control session that loaded the same database, removed the wires of 20 two-pin nets and changed nothing else ended its first iteration at 11 violations with 494,705 um of wire. So the kept wires survive a reload, and something in the round's edits (the clock-net splits, the repair buffers or the legalization) spoils wires that the round does not count as touched. That cause is not found yet, and the touched-net route stays out of the flow.

A third route took the repaired database out of the session with every signal wire removed, and routed it in a new session as the flow's own stages do: a full global route with the stage's layer adjustments, then the detailed route. Its first two iterations ended at 26,304 and 10,219 violations, against 27,110 and 11,227 in the detailed-route stage, and it was stopped there, since its cores were needed for the fourth low-drive run and CI. Whether it ends clean is not known.

Low-drive cells
---------------

The platform bars the kit's xp33, xp5 and xp67 sizes to ease congestion. They take 0.058 to 0.087 um2 for an inverting gate, where synthesis otherwise maps to x1 and x2 gates of 0.087 to 0.117 um2. On the same RTL, synthesis with them gave 5,428 um2 in 51,930 cells against 6,563 um2 in 53,849, while the register file kept its 12,100 cells and wires in 1,225 instead of 1,481 um2. The delay cells stay barred but in hold repair and as sample-bus port buffers, and the 1.5-drive sizes stay barred. The frozen-netlist reference is renewed for this netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Placement target
     - Global route
     - Cell area at global route
   * - Run B (release 1.2's cells)
     - frozen, fence 54.11 um at 62.0%
     - 0.65
     - clean, 593,726 um
     - 7,716.7 um2
   * - Low-drive 1
     - sized from the synthesized area: die 221.94 x 113.13 um, fence 47.30 um
     - 0.65
     - 55 overflows, all in the register file
     - not reached
   * - Low-drive 2
     - frozen, fence 54.11 um at 51.6%
     - 0.65
     - 28 overflows at the fence's east edge (register file), 705,341 um
     - not reached
   * - Low-drive 3
     - frozen
     - 0.55 (0.59 in the fence)
     - clean, 621,102 um
     - 7,230.2 um2
   * - Low-drive 4
     - frozen
     - 0.55, and hold repaired again after the slew rounds
     - clean, 621,102 um
     - 7,236.3 um2

The first run showed that the floorplan stage still sized the core from the synthesized area, which the RTL freeze had fixed. The floorplan stage now sets the frozen core (227.34 x 113.67 um) and the fence's frozen width (54.108 um), and the two own checks of the floorplan (``make outline`` and ``make check-floorplan``) now hold the frozen sizes, the floorplan's utilization to 46 to 52.5% and the fence's fill to 48 to 65% with at least 24,000 cells. Both were seen to fail on the first run's databases and on a placed database read as a floorplan (runs/25_floorplan_checks.txt).

With the frozen fence the register file overflowed global routing at a target of 0.65, since the placer packed its smaller cells into part of the fence. The target now sits three points above the fence's own fill. The placer counts the fence's cells larger (58.3%) and raised the target inside it to 0.59 (GPL-0302), so 0.55 spread the rest of the block too. Padding only the fence's cells by one site (``set_placement_padding -instances``) was tried and did not reach the global placer, whose area for the fence stayed at 3,177.4 um2.

The third run met the area goal at global route with 300 um2 to spare, but paid for it in the clock tree. Its figures against run B:

.. list-table::
   :header-rows: 1

   * - Figure at global route (make area-analysis)
     - Run B
     - Low-drive 3
   * - Cells (without taps)
     - 57,296
     - 59,463
   * - Logic (synthesized, scan flops, resized)
     - 6,935.3 um2
     - 5,888.7 um2
   * - Clock tree and gate clones
     - 232.3 um2
     - 592.5 um2
   * - Placement, slew and timing repair
     - 352.5 um2
     - 531.4 um2
   * - Hold buffers
     - 913 (93.2 um2)
     - 1,118 (114.1 um2)
   * - Setup, hold after repair (SS; FF)
     - -9.5, +17.0; -0.6 ps
     - -6.5, -5.2; -25.9 ps

Most gate clones sit in the register file: 27 with release 1.2's cells, 118 with low-drive cells at 0.65 and 199 at 0.55. The tree's skew at SS after the clock-tree stage rose from 60.6 to 107.8 ps, and the worst clk port register came within 47.8 ps of the mean at global route, against the limit of 50 ps. The hold of -25.9 ps at FF came from the three slew rounds that follow hold repair at global route (977 buffers), so the fourth run repairs hold once more after them. The fourth run took the third run's databases up to the clock ECO stage (their scripts differ from those of d65f254 only in listing the excluded cells in flow/setup.tcl instead of flow/dont_use.txt) and ran global route again: 60 more hold buffers gave +16.7 ps at SS and +9.0 ps at FF, with 7,236.3 um2 of cells, 1,178 hold buffers in all (672 at the clock ECO stage, 506 at global route) and SLVT at 20.2% of 59,523 cells. Setup stayed at -6.5 ps at SS on a tap gate's enable, within the reach of the routed ECO's repair.

Power and route of the fourth run
---------------------------------

The fourth run's detailed route ended clean in 16 iterations (35,368 violations after the first, 0 after the last, 3,294 s beside CI and a diagnosis session), against 13 for run B. Like run B, its detail-routed database went through fill and the final stage without the routed ECO, and ``signoff run --only power`` read it (runs/25_power_units_lowdrive_4.txt).

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.2
     - Run B, detailed route
     - Low-drive 4, detailed route
   * - power_mw
     - 55.19
     - 44.34
     - 45.44
   * - macro_power_mw
     - 41.13
     - 30.38
     - 30.38
   * - clock_power_mw
     - 5.26
     - 5.18
     - 8.07
   * - combinational_power_mw
     - 5.00
     - 4.97
     - 3.26
   * - sequential_power_mw
     - 3.80
     - 3.80
     - 3.74
   * - leakage_power_mw
     - 1.10
     - 1.11
     - 1.04

.. image:: route_lowdrive_4.png
   :alt: Routed fogbow_iqc of the fourth low-drive run before the routed ECO, supply nets hidden, the solver fence densest in the east as in release 1.2's route.png

The picture (``make route-image`` on that final database) shows the same floorplan as release 1.2's runs/route.png, with the solver fence again the densest part.

The low-drive cells save 1.7 mW of logic power, and the larger clock tree (3,544 cells in the command's clock group against 2,044) costs 2.9 mW, so the run is 1.1 mW above run B and 7.0 mW under the goal. The clock growth is that of DR-34 and DR-39.

Finding the routed ECO's fault
------------------------------

Two more sessions bisected the round's edits on run B, each ending after the first iteration of the touched-net route. With only the hold repair (23 delay cells, 63 changed cells, 126 nets routed again), the first iteration ended at 160 violations with 494,777 um of wire, like the control. With everything but the clock-pin changes (176 changed cells, 355 nets), the route reached 25,171 violations at 30% of its first iteration, as the full round did (25,505), and was stopped there. The fault therefore lies in the round's slew repair (``repair_design``) or setup repair, not in the clock-net splits, the hold repair or the legalization. The next step is one session with each of the two. A third control that locked and unlocked every cell around a legalization, as the round does, matched the plain control through 60% of its first iteration (13 violations) and was stopped there.

Review
------

The change went to review (design review, DR-34 to DR-41). Padding the fence, the fix first proposed for DR-34, did not work, and DR-35 (port skew), DR-36 (margins for the new cells) and DR-39 (clock power) stay open until a changed layout is signed off.

What is open
------------

- No low-drive layout has been extracted after a routed ECO or signed off. Its hold buffers at final, port skew and setup after extraction are not known. Its power before the routed ECO is 45.44 mW.
- The routed ECO does not end on run B in either form, so no layout of main can reach sign-off. The bisection above narrows the touched-net route's fault to the slew or setup repair of the round.
- The repair margins at global route rest on release 1.2's cells (DR-36).
