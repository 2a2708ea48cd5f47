The routed ECO on the low-drive layout
======================================

The run record "Cell area recovery and the routed ECO" left the routed ECO stage without an end on main's layouts: routing every signal net again stalled at about 200 violations, and routing only the touched nets broke the kept wires. This record finds the fault, changes the stage, runs the changed stage on the fourth low-drive run's detail-routed database (flow of d65f254, whose databases to the detailed route stage are those of that record), and follows the two changes that came of it: smaller repair margins in the stage, and a solver fence of 60.48 um instead of 54.108 um (commit 51aeba3; the fence run used its flow files before their comments were rewritten). No layout reached sign-off while this record was written. The diagnostic sessions used run B's detail-routed database (91512df) and 7 or 8 threads; the stage runs on the fourth low-drive run used 8 threads, and the fence run 7, beside another run.

The fault: incremental global routing drops wires
-------------------------------------------------

That record's bisection of the first round on run B had left the fault in its slew repair or its setup repair. Two sessions of the round with one repair each, each routing only the touched nets for one iteration after an extraction in a session of its own:

.. list-table::
   :header-rows: 1

   * - Round
     - Cells changed, nets touched
     - Violations in the first iteration
   * - setup repair alone (2 threshold-voltage swaps)
     - 2, 8
     - 43, and 0 after it
   * - slew repair alone (102 buffers, 8 resized)
     - 110, 220
     - 24,707 at 30% of it, 90,159 after it

The router's guide count gave the cause away: 596,282 guides against 644,896 in the setup-only session. A session that counted each signal net's wire and guides after each step of the slew-only round (repair, legalization, removal of the touched nets' wires, the incremental global route's end) showed:

.. list-table::
   :header-rows: 1

   * - After
     - Nets with wires
     - Guides
   * - loading the routed database
     - 58,574
     - 644,896
   * - slew repair and legalization
     - 58,574
     - 644,896
   * - removing the 220 touched nets' wires (118 had wires)
     - 58,456
     - 644,896
   * - ``global_route -end_incremental``
     - 55,058
     - 596,282
   * - the same with ``-allow_congestion``
     - 58,456
     - 662,699

Without ``-allow_congestion``, the incremental global route removed the wires of 3,398 nets that the round had not touched, and 2,601 nets came out with a different number of guides (51,665 fewer in all). The router then routed those nets from scratch between the kept wires, which is the 90,159. With the flag, only the touched nets lost wires, 101 nets had new guides, and the global route warned that it finished with congestion (GRT-0115). That the route without the flag ripped up the nets across overflowing edges around the register file's new buffers is read from these counts, not from the router's source. The functional ECO of release 1.2 passed the flag, and its run record noted the congestion stop that led to it without finding its cause; the flow's own routed ECO did not.

Touched nets in the solver fence detour
---------------------------------------

With the flag, the first round of the routed ECO on the fourth low-drive run's detail-routed database (294 cells new, moved or resized, 589 nets routed again, among them 10 clock-net splits, 167 slew buffers and 95 hold buffers) routed clean: 16,361 violations after the first iteration, 0 after the seventeenth, in 20 min 48 s. The second round's extraction then read:

.. list-table::
   :header-rows: 1

   * - Extracted
     - Before the round
     - After the round
   * - setup at SS (WNS, TNS)
     - -8.6 ps, -26.0 ps
     - -261.8 ps, -2,034.6 ps
   * - hold at FF (WNS)
     - -0.7 ps
     - -46.2 ps
   * - clock pins over 55 ps at SS, worst
     - 64, 122.3 ps
     - 54, 311.0 ps
   * - max slew violations
     - 15
     - 668

The touched nets had detoured around the kept wires of the packed solver fence. Lane 0's multiply clock root net, with three sinks after its split instead of five, went from 25.8 to 46.1 fF, and the split's new net of lane 1 held 35.8 fF for three sinks 17 um away. The block's wire grew from 534,871 to 557,945 um for 589 nets. That run was stopped in its second round.

The stage as changed
--------------------

- The extraction of each round runs in a session of its own (flow/extract.tcl) on the routed database that the round starts from, so that the wires kept in memory keep the router's patches.
- The incremental global routes have the global route stage's layers and reserves (M2 0.45, M3 to M7 0.25), which the stage had not set.
- A round that changed a clock net removes every signal wire and routes the block again from its guides, as the detailed route stage does. A round that changed no clock net routes only the touched nets, with ``-allow_congestion``, and routes the block again in full should that not end clean.
- A clock gate whose port registers all come more than 20 ps early once extracted, one of them more than 45 ps, gets a BUFx4 delay buffer in front of its clock pin (about 22 ps at SS), as the clock ECO stage does on its estimates. Capture rail 0's gate, which the clock ECO stage had left alone, brought its 128 sample registers 47.7 to 51.8 ps ahead of the clk mean at SS once routed; the stage only knew how to move a late gate up its tree.

Margins on the low-drive layout
-------------------------------

Design review DR-36 asked for the margins of global-route repair to be derived again on a low-drive layout. ``make slack-change-hold`` and ``slack-change-setup`` compared the fourth low-drive run's global-route database under its estimates with its detail-routed database under the routed ECO stage's first extraction (runs/26_slack_change_lowdrive_4.txt):

- Hold: of 8,018 endpoints within 40 ps of a miss, 1% lost more than 9.0 ps and 0.1% more than 15.6 ps (worst 27.6 ps). On release 1.2's layout the same shares were 8.5 and 12.7 ps. The 10 ps margin of global route stays: it covers 99% of the endpoints, and the routed ECO repairs the rest on extracted parasitics.
- Setup: every endpoint within 20 ps of a miss at SS under the estimate gained 8.8 ps or more once extracted, while endpoints from 20 to 40 ps lost up to 44.5 ps (the solver's pending flags) and the worst loss was 102.8 ps from 140 to 160 ps (a register-file entry). A margin that covers those would repair hundreds of paths on estimates that are off by the register file's detours; the 5 ps margin stays, and the routed ECO is to repair the endpoints that extraction puts under 0 (8 of them in the fourth low-drive run, -8.6 ps, TNS -26.0 ps), which neither of its runs below carried to a final database.

Routing the block again after the first round
----------------------------------------------

The changed stage then ran on the same database (296 cells new, moved or resized, 593 nets touched, 30 of them clock nets, among them capture rail 0's delay buffer), so its first round removed every signal wire and routed the block again. The violations after each iteration, against those of the detailed route stage on the same placement without the round's cells:

.. list-table::
   :header-rows: 1

   * - Route
     - Violations after iterations 1 to 14
     - End
   * - detailed route stage
     - 35,368, 15,589, 14,635, 2,814, 1,301, 570, 283, 169, 118, 102, 71, 39, 33, 6
     - 0 after 17 iterations, 3,294 s
   * - routed ECO, first round
     - 39,351, 18,716, 18,132, 5,527, 2,762, 1,693, 1,380, 1,032, 881, 657, 460, 312, 300, 251
     - stopped after 14 iterations and 59 minutes, the last ones taking 5 to 11 minutes each on one or two of the 8 threads

The round's 263 buffers and 10 clock copies went into the packed solver fence, where the register file's read wires already fill the tracks. The route was stopped, since at that rate it would have taken more than another hour, and the second round would have routed the block once more.

Clock nets: estimates against extraction
----------------------------------------

The tree pins over the slew limit after the detailed route stage lie on the upper nets of the solver lanes' gated trees (multiply, round and add clocks) and on the main tree's nets to the leaf buffers in the fence. One session each read the slews of all 9,937 tree pins (register, gate, buffer and macro clock pins) at SS on the clock ECO stage's database under placement estimates, on the global route stage's database under global-route estimates, and on the detail-routed database under the first extraction:

.. list-table::
   :header-rows: 1

   * - Threshold on the estimate
     - Placement (clock ECO stage): pins flagged, of the 41 over 60 ps once routed
     - Global route: pins flagged, of the 41
   * - 50 ps
     - 5, 0
     - 73, 27
   * - 45 ps
     - 64, 6
     - 162, 33
   * - 40 ps
     - 168, 20
     - 241, 35
   * - 35 ps
     - 267, 32
     - 386, 40

Worst cases: leaf_copy_16/A at 122.3 ps once routed, 34.5 ps under the global-route estimate and 32.1 ps under placement; leaf_copy_19/A at 112.0 ps, 143.5 ps and 44.1 ps. The global-route estimate already saw most of them, but no stage acted on it: the clock ECO stage reads placement estimates, and global route's repair leaves clock nets alone. Others, such as leaf_copy_16, were routed with detours that no estimate shows.

Clock nets at global route: tried and taken out
-----------------------------------------------

A run from the fourth low-drive run's clock ECO database split or upsized, after the first global route and before the timing repairs, every tree net with a pin over 45 ps at SS under the global-route estimate, with the routed ECO's own procedures (flow/clock_nets.tcl). It split 20 nets and upsized 2 drivers, but the estimate afterwards still had 163 pins over 45 ps (162 before) and the same worst, 147.6 ps, since the copies stand beside the driver and the far sinks keep their long routes. Setup at SS went from -138.4 to -151.9 ps and hold TNS at FF from -321.4 to -5,127.5 ps, and the stage then stopped in its slew repair with EST-0104 (inconsistent parasitics state). The change was taken out. Estimated slews of 100 to 150 ps on nets that span about 20 um mean that global routing already led those nets around the fence's congestion.

The solver fence at 60.48 um: global route
-------------------------------------------

The figures above point at the fence's fill with the low-drive cells, 58.3% by the placer's count. A run widened the fence from 54.108 to 60.48 um (the banks and the preamble SRAM move 6.4 and 3.2 um west, the lane array gives up 6.4 um), kept the placement target at 0.55 where the fence rule would have set 0.49, and ran from the floorplan with the stage scripts of main otherwise (7 threads). ``make check-floorplan`` passed on it with its bounds moved to the new width and to a fill of 42 to 60% (46.1% at the floorplan). At global route, against the fourth low-drive run:

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Fourth low-drive run (fence 54.108 um)
     - Fence 60.48 um
   * - setup at SS after repair (WNS, TNS)
     - -6.5 ps, -12.9 ps
     - -26.8 ps, -721.6 ps (bank select to the loader's shift count)
   * - hold at SS / FF after repair
     - +16.7 / +9.0 ps
     - +25.3 / +10.0 ps
   * - hold buffers (clock ECO, global route)
     - 672 + 506 = 1,178
     - 836 + 408 = 1,244
   * - tree pins over 45 / 50 / 60 ps at SS, global-route estimate
     - 162 / 73 / 22, worst 143.5 ps
     - 155 / 87 / 15, worst 133.0 ps
   * - port register farthest from the clk mean at SS
     - 47.8 ps
     - 25.4 ps
   * - cell area (make area-analysis)
     - 7,236.3 um2
     - 7,197.6 um2
   * - stage time
     - 1,480 s
     - 661 s

The wider fence cut the estimated tree slews over 60 ps from 22 to 15 and the port skew from 47.8 to 25.4 ps, but lost 20 ps of setup on the path from the banks to the loader and added 66 hold buffers, already over the 1,200 of the target before any routed ECO.

Its detailed route and the routed ECO stage's first extraction, against the fourth low-drive run:

.. list-table::
   :header-rows: 1

   * - Detailed route stage
     - Fourth low-drive run (fence 54.108 um)
     - Fence 60.48 um
   * - violations after iterations 1 to 3, end
     - 35,368, 15,589, 14,635; 0 after 17 iterations
     - 30,029, 10,683, 10,812; 0 after 13 iterations
   * - stage time
     - 3,294 s (8 threads)
     - 1,711 s (7 threads)
   * - setup at SS, extracted (WNS, TNS)
     - -8.6 ps, -26.0 ps
     - +1.8 ps, 0
   * - hold at SS / FF, extracted
     - +9.4 / -0.7 ps
     - +3.9 / -2.2 ps (TNS -10.6 ps)
   * - tree pins over 55 ps at SS, worst
     - 64, 122.3 ps
     - 30, 107.1 ps
   * - max slew violations
     - 15
     - 11
   * - port registers over 45 ps from the clk mean at SS
     - 128 (capture rail 0, early)
     - 0

The bank-to-loader paths that global routing put at -26.8 ps met setup once extracted, as the loader's endpoints did on release 1.2's layout.

The routed ECO stage with the margins of the next section (10% and 5 ps, 7 threads) then ran on it:

- First round: 6 clock-net splits and 1 driver upsized, 4 slew buffers, 1 threshold-voltage swap for setup, 64 hold buffers; 76 cells, 159 nets touched, 20 of them clock nets. The block's route ended clean in 13 iterations.
- Its second extraction: setup +1.6 ps at SS, hold +10.7 ps at SS and +0.6 ps at FF, 7 nets over the slew limit, 7 tree pins over 55 ps with the worst at 90.7 ps, no port register over 45 ps.
- Second round: 1 clock driver upsized, 2 slew buffers on 5 nets, 3 threshold-voltage swaps, 25 hold buffers; 31 cells, 66 nets, 2 of them clock nets, so the block was routed again.
- The block's second route ended clean in 17 iterations; the stage took 4,289 s. Its final extraction: setup +10.3 ps at SS, hold +11.2 ps at SS and +3.6 ps at FF, no net over the slew or capacitance limits, no antenna violation, the port register farthest from the clk mean 41.9 ps at SS, and 8 tree pins over 55 ps with the worst at 91.7 ps. The second round had upsized the one driver whose net had a pin over 60 ps that upsizing could reach (62.1 ps); the pin at 90.7 ps before it was left. A session that read the stage's database with its final SPEF found five tree pins over the 60 ps clock slew limit at SS: clkbuf_leaf_198_clk/A at 91.7 ps and clkbuf_leaf_197_clk/A at 73.7 ps, on a net from clk_copy_6 (a BUFx16f at x 160 um, the largest buffer) to three leaf buffers at x 27.8, 97.8 and 127.5 um along the south band, which the stage can neither upsize nor split; lane 0's add clock buffer clkbuf_3_0_0 at 65.8 ps, upsized in the second round at 62.1 ps and slower after the route; leaf_copy_21/A at 64.0 ps and leaf_copy_5/A at 61.5 ps. Hold buffers: 1,333 (counted in the stage's database).

The fill, final and view stages and ``make signoff`` were then started in the same build folder, and had not ended when this record was written; runs/26_fence_signoff_partial.txt holds its summary lines as they stood at 19:23 (own scripts: clock-slew and hold-buffers fail, nine others pass; the 13 checks of the command that had ended, slack among them, pass). The picture is that final database, drawn by flow/image.tcl as ``make route-image`` does, beside the fourth low-drive run's detail-routed database in runs/route_lowdrive_4.png.

.. image:: route_fence_60.png
   :alt: Routed fogbow_iqc with the solver fence 60.48 um wide, supply nets hidden; the fence is the densest part, in the east

The routed ECO's own margins
----------------------------

The margins of the routed ECO's repairs, 25% of the slew limit and 10 ps of hold, had been set when the stage routed the whole block again after each round. On the fourth low-drive run they put in 167 slew buffers for the 15 nets over the limit and 96 hold buffers for the one endpoint under 0 ps, most of them in or near the solver fence, and the route after the round stopped at 251 violations after 14 iterations (above). The stage ran again on the same database with 10% and 5 ps (7 threads, beside the fence run):

- First round: 10 clock-net splits and capture rail 0's delay buffer as before, 4 slew buffers on 8 nets, 1 cell resized and one pin swap for setup, 44 hold buffers: 61 cells new, moved or resized, 134 nets touched, 30 of them clock nets. The block's route ended clean in 22 iterations (36,214, 15,069, 15,128, 2,552, 1,008, 517, 365, ... 1, 0).
- Its second extraction: setup +1.0 ps at SS, hold +1.4 ps at SS and -1.3 ps at FF, 30 nets over the slew limit, 8 tree pins over 55 ps with the worst at 147.7 ps (leaf_copy_19/A, 112.0 ps before its split), no port register over 45 ps.
- Second round: 3 clock drivers upsized, 2 slew buffers on 7 nets, 57 hold buffers; 62 cells, 125 nets, 5 of them clock nets, so the block was routed again.

- The block's second route ended clean in 15 iterations; the stage took 5,109 s. Its final extraction: setup -4.6 ps at SS (TNS -4.6 ps), hold +6.2 ps at SS and +3.8 ps at FF, 31 nets over the slew limit (register-file select pins up to 408 ps against 320), 10 tree pins over 55 ps with the worst at 139.8 ps. Hold buffers: 1,178 + 44 + 57 = 1,279.

With fewer cells in the fence the round's route ended as the detailed route stage's does, but each route of the whole block moved the slews and holds of nets that the round did not touch: the second round repaired 57 endpoints and 30 nets again, and its own route left 31 nets over the slew limit and a setup miss that nothing after it repairs. On the 54.108 um fence the stage does not converge on a clean layout in two rounds.

What is open
------------

- No changed layout has reached sign-off when this record was written. The fence run's routed ECO ended with setup, hold, slew, capacitance and port skew met on its final extraction, but with five tree pins over the 60 ps clock slew limit (worst 91.7 ps, on a 130 um clock net along the south band that the clock-tree stages built and the routed ECO cannot reach); its ``make signoff`` was running.
- The routed ECO routes the whole block again after any round that changes a clock net, and each such route moves the slews and holds of nets that the round did not touch; the final extraction after the second round is checked by nothing but sign-off. On the 54.108 um fence that left 31 nets over the slew limit and -4.6 ps of setup.
- Hold buffers: 1,279 in the final layout of the run with the new margins on the 54.108 um fence, and 1,333 at the end of the fence run's second round (1,244 at global route, 64 and 25 in the routed ECO). The target of at most 1,200 is not met on any layout so far; the wider fence added 66 at the clock ECO and global route stages.
