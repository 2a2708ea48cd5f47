Runs
====

Slow corner (SS, 0.63 V, 100 C), ideal clocks, with the scan flops, clock gates, 5% derates (10% on the SRAMs) and 30 ps setup and 8 ps hold uncertainty. Overflow is the global placer's density overflow where it stopped, since nothing has been routed yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Stand-in netlist
     - detailed placement failed (DPL-0036)
     -
     -
     -
     -
     - not routed
     -
     - Flow bring-up
   * - Full RTL, first placement
     - placement, checks failed
     - +182.7
     - 0
     - -8,841
     - 0.10
     - not routed
     - 6,931.6
     - First placement of the full RTL
   * - Supply pins, bank halos, hold multicycle
     - placement, checks passed
     - +190.8
     - 0
     - -93.6
     - 0.10
     - not routed
     - 6,939.5
     - First placement of the full RTL
   * - Port registers at their pins
     - placement, checks passed
     - +189.7
     - 0
     - -93.6
     - 0.10
     - not routed
     - 6,943.9
     - Port registers
   * - M7 pins clear of the supply straps
     - placement, checks passed
     - +179.2
     - 0
     - -93.7
     - 0.11
     - not routed
     - 6,942.7
     - Routing

.. image:: place.png
   :alt: Placed fogbow_iqc, capture SRAMs west, lane array and preamble SRAM in the middle, banks and solver fence east

Clock trees and routing
-----------------------

From the clock tree on, both corners are loaded in one session: SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each with the SRAMs' single view, and clocks are propagated. Overflow is that of global routing, and DRC the count of the router's checker. The slacks at the clock tree and global route are estimates (placement and global-route parasitics). Routed slacks are from extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS SS / FF (ps)
     - TNS SS (ps)
     - Worst hold SS / FF (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Trial, pins on straps
     - detailed route, stopped at 190 markers
     - +0.6 / +344.2 at global route
     - 0
     - +11.7 / -0.4 at global route
     - 0
     - 190, stuck on M7
     - 7,796.5
     - Clock trees, Routing
   * - Pins clear of the straps, clock tree and ECO
     - clock ECO
     - +13.0 / +299.8
     - 0
     - +21.8 / +6.9
     - not routed
     - not routed
     - 7,651.9
     - Clock trees
   * - Same, global route
     - global route, repaired
     - +6.1 / +345.5
     - 0
     - +24.2 / +5.1
     - 0
     - not routed
     - 7,726.3
     - Routing
   * - Same, routed
     - routed, DRC clean, GDS step failed
     - -67.1 / +266.6
     - -1,025.8
     - +1.7 / -13.3
     - 0
     - 0
     - 7,726.3
     - Routing
   * - Clocks on M4 to M7, margins at global route
     - global route, running when this was written
     - -44.7 / +279.5 before repair
     - -299.4 before repair
     - +1.7 / -17.2 before repair
     - 0
     - not routed
     - 7,651.9 before repair
     - Routing
   * - One-hot read selects, global route
     - global route, repaired
     - +33.1 / +357.3
     - 0
     - +17.5 / +9.4
     - 0
     - not routed
     - not read
     - One-hot register-file reads and the routed ECO
   * - Same, routed
     - routed, router clean
     - +26.7 / +377.5
     - 0
     - -20.0 / -18.7
     - 0
     - 0
     - not read
     - One-hot register-file reads and the routed ECO
   * - Same, routed ECO and make signoff
     - GDS and views, signoff run
     - +38.8 / +374.5
     - 0
     - +18.4 / +1.7
     - 0
     - router patches lost (routing and DRC fail)
     - 7,930.5
     - make signoff from a clean checkout
   * - Same database, short wire ends rewritten
     - final stage and GDS, lvs and drc run
     - +38.8 / +374.5 (stage report)
     - 0
     - +14.9 / +1.7 (stage report)
     - same routing
     - patches lost as above, no wire missing from the GDS
     - not read
     - Short wire ends in the GDS
   * - Clock tree by leaf: pin buffer, SRAM branches, gate clusters, scan order, slew repair
     - global route, repaired
     - +30.5 / +401.7
     - 0
     - +26.7 / +9.1
     - 0
     - not routed
     - 7,733.5
     - Clock tree, scan order and slew closure
   * - Same, routed ECO round 1
     - routed, router clean, first ECO round extracted
     - +29.1 / +406.7
     - 0
     - +9.0 / -9.5
     - 0
     - 0
     - not read
     - Closure run: make signoff from a clean checkout
   * - Same, first ECO round's database to GDS and sign-off
     - GDS and views, signoff run
     - +31.2 / +402.7
     - 0
     - +12.1 / -6.0 (8 endpoints)
     - 0
     - routing, drc and lvs pass
     - not read
     - Closure run: make signoff from a clean checkout
   * - Register leaves split by place, ECO hold margin 10 ps
     - global route, repaired
     - +26.9 / +398.1
     - 0
     - +23.5 / +3.8
     - 0
     - not routed
     - not read
     - Register-file clock gates and leaves split by place
   * - Same, routed ECO round 1
     - routed, router clean, first ECO round extracted
     - +28.0 / +402.9
     - 0
     - +3.4 / -3.8
     - 0
     - 0
     - not read
     - Register-file clock gates and leaves split by place
   * - Register-file clock gates split by place
     - global route, repaired
     - +12.4 / +395.0
     - 0
     - +16.0 / +7.6
     - 0
     - not routed
     - not read
     - Register-file clock gates and leaves split by place
   * - Same, routed ECO round 1
     - routed, router clean, first ECO round extracted
     - +39.1 / +406.2
     - 0
     - +7.5 / -9.7
     - 0
     - 0
     - not read
     - Register-file clock gates and leaves split by place
   * - Same, make signoff from a clean checkout (ed04eb6)
     - GDS, views, signoff run and own scripts
     - +40.7 / +397.6
     - 0
     - +23.2 / +9.9
     - 0
     - routing and lvs pass; drc 1 V1 marker
     - 7,924.9
     - make signoff of the split clock gates
   * - Routed ECO raises a clock gate with a late port register (release run)
     - GDS, views, signoff run and own scripts
     - +42.1 / +401.0
     - 0
     - +23.9 / +4.2
     - 0
     - routing, drc and lvs pass
     - 7,925.6
     - Release run: make signoff with the late clock gate raised
   * - Release 1.0 (f04084a) from a clean checkout, one run
     - GDS, views, signoff run and own scripts
     - +42.1 / +401.0
     - 0
     - +23.9 / +4.2
     - 0
     - routing, drc and lvs pass
     - 7,925.6
     - Release runs from clean checkouts: 1.0 and 1.0.1
   * - Release 1.0.1 (34b28bf) from a clean checkout, one run; LEF view with DESIGNRULEWIDTH
     - GDS, views, signoff run and own scripts, pin access at the chip
     - +42.1 / +401.0
     - 0
     - +23.9 / +4.2
     - 0
     - routing, drc and lvs pass
     - 7,925.6
     - Release runs from clean checkouts: 1.0 and 1.0.1
   * - Release 1.1 (eeef690) from a clean checkout, one run; design assertions, same databases as 1.0.1
     - GDS, views, signoff run and own scripts
     - +42.1 / +401.0
     - 0
     - +23.9 / +4.2
     - 0
     - routing, drc and lvs pass
     - 7,925.6
     - Release run of 1.1
   * - Functional ECO of 1.2 on 1.1's final database, nets matched by random values (the second of two runs)
     - ECO stage, views, signoff run of the ECO configuration
     - +41.5 / +401.0
     - 0
     - +19.0 / +0.7
     - 0
     - routing, drc and lvs pass; equiv fails on one register
     - 7,929.6
     - Functional ECO: the SATURATED event
   * - Functional ECO of 1.2, matches proved
     - ECO stage, views, signoff run of the ECO configuration (OPEN: mutants)
     - +41.4 / +401.0
     - 0
     - +19.0 / +0.7
     - 0
     - routing, drc and lvs pass
     - 7,930.8
     - Functional ECO: the SATURATED event
   * - Release 1.2 (730c7c6), first release run: two invocations in one clean clone; 1.1's flow again, the functional ECO on its final database
     - GDS, views, signoff run and own scripts on both configurations (OPEN: mutants)
     - +41.4 / +401.0 (1.1: +42.1 / +401.0)
     - 0
     - +19.0 / +0.7 (1.1: +23.9 / +4.2)
     - 0
     - routing, drc and lvs pass on both
     - 7,930.8 (1.1: 7,925.6)
     - Release run of 1.2
   * - Release 1.2 (730c7c6), one make signoff in a fresh clone on a new machine, and --release on both configurations
     - GDS, views, own scripts on both layouts; signoff run on 1.1 (OPEN: mutants), on the ECO stopped by the out-of-memory killer and run again (OPEN: mutants); --release FAIL on both (mutants)
     - +41.4 / +401.0 (1.1: +42.1 / +401.0)
     - 0
     - +19.0 / +0.7 (1.1: +23.9 / +4.2)
     - 0
     - routing, drc and lvs pass on both
     - 7,930.8 (1.1: 7,925.6)
     - Release run of 1.2
   * - Baseline for 1.3: release 1.2's design folded into the sources (1508d2f), flow of 1.2, 8 threads
     - detailed route; the routed ECO's full route of round 1 stopped at 206 violations after 14 iterations
     - +25.8 / +397.4 (extracted, routed ECO round 1)
     - 0
     - +10.8 / -0.8 (extracted, routed ECO round 1)
     - 0
     - 0 after detailed route
     - 8,017.7 (detailed route)
     - Power and area recovery: analysis
   * - First changed run (bank gates ICGx1), 4 and 6 threads
     - global route with repair
     - -4.2 / +368.3 (estimate)
     - -4.2
     - +9.8 / -7.7 (estimate)
     - 0
     - not routed
     - 7,730.7
     - Power and area recovery: analysis
   * - Second changed run (91512df), 8 threads
     - detailed route; the routed ECO's route of its 400 changed nets stopped at 638,202 violations in the first iteration
     - -0.5 / +365.1 (extracted, routed ECO round 1)
     - -0.5
     - -8.6 / -3.0 (extracted, routed ECO round 1)
     - 0
     - 0 after detailed route
     - 7,716.7 (global route)
     - Power and area recovery: analysis
   * - Second changed run, routed ECO again (full route; then touched nets with extraction in a session of its own), 8 threads
     - full route stopped at 212 violations after 12 iterations; touched-net route at 93,077 after its first iteration; detail-routed database taken through fill and final for power: 44.34 mW
     - -0.5 / +365.1 (extracted, routed ECO round 1)
     - -0.5
     - -8.6 / -3.0 (extracted, routed ECO round 1)
     - 0
     - 0 after detailed route
     - 7,716.7 (global route)
     - Cell area recovery and the routed ECO
   * - Low-drive cells 1, floorplan sized from the synthesized area
     - global route failed (GRT-0116), 55 overflows in the register file; outline shrunk
     -
     -
     -
     - 55
     - not routed
     -
     - Cell area recovery and the routed ECO
   * - Low-drive cells 2, frozen floorplan, target 0.65
     - global route failed (GRT-0116), 28 overflows in the register file
     - +7.6 / +325.4 (estimate, clock ECO)
     - 0
     - +11.2 / -0.0 (estimate, clock ECO)
     - 28
     - not routed
     - 6,763.6 (clock ECO)
     - Cell area recovery and the routed ECO
   * - Low-drive cells 3, target 0.55
     - global route with repair
     - -6.5 / +345.1 (estimate)
     - -14.5
     - -5.2 / -25.9 (estimate)
     - 0
     - not routed
     - 7,230.2
     - Cell area recovery and the routed ECO
   * - Low-drive cells 4, hold repaired again after the slew rounds (stages to the clock ECO from run 3)
     - detailed route, clean in 16 iterations; through fill and final without the routed ECO for power: 45.44 mW
     - -6.5 / +345.1 (estimate)
     - -12.9
     - +16.7 / +9.0 (estimate)
     - 0
     - 0 after detailed route
     - 7,236.3
     - Cell area recovery and the routed ECO
   * - Low-drive cells 4, routed ECO routing the touched nets (global route with -allow_congestion)
     - routed ECO, first round routed clean in 17 iterations; stopped in the second round
     - -261.8 / +158.3 (extracted after the first round; -8.6 before it)
     - -2,034.6
     - +13.1 / -46.2 (extracted after the first round)
     - 0
     - 0 after the first round
     -
     - The routed ECO on the low-drive layout
   * - Low-drive cells 4, routed ECO routing the block again after a clock change
     - routed ECO, first round stopped at 251 violations after 14 iterations
     - -8.6 / +374.4 (extracted before the round)
     - -26.0
     - +9.4 / -0.7 (extracted before the round)
     - 0
     - 251, stopped
     -
     - The routed ECO on the low-drive layout
   * - Low-drive cells 4, clock nets split at global route (stages to the clock ECO from run 4)
     - global route stopped in its slew repair (EST-0104)
     - -151.9 / +319.1 (estimate, after the clock nets)
     - -34,098.6
     - -30.9 / -31.4 (estimate)
     - 0
     - not routed
     -
     - The routed ECO on the low-drive layout
   * - Low-drive cells 4, routed ECO with margins of 10% and 5 ps
     - routed ECO, two rounds, each route clean
     - -4.6 / +371.9 (extracted after round 2)
     - -4.6
     - +6.2 / +3.8 (extracted after round 2)
     - 0
     - 0 after each round
     -
     - The routed ECO on the low-drive layout
   * - Solver fence 60.48 um wide (from the floorplan; flow of 51aeba3 before its comments were rewritten)
     - detailed route clean in 13 iterations; routed ECO, two rounds, each route clean; make signoff running when recorded
     - +1.8 / +363.1 (extracted after detailed route); +10.3 / +362.1 (after routed ECO round 2)
     - 0
     - +3.9 / -2.2 (extracted after detailed route); +11.2 / +3.6 (after routed ECO round 2)
     - 0
     - 0 after detailed route and each routed ECO round
     - 7,197.6 (global route)
     - The routed ECO on the low-drive layout
   * - First release run of 1.3 (bf409a9, make signoff from a fresh clone, 14 threads)
     - make signoff: final layout, views, signoff run (FAIL: electrical; open: mutants) and own scripts (clock-slew fails)
     - +5.4 / +376.9 (sign-off)
     - 0
     - +14.4 / +4.0 (sign-off)
     - 0
     - 0 (drc 3 of 3)
     - 7,159.9 (sign-off)
     - First release run of 1.3
   * - Second release run of 1.3 (df00c74, make signoff from a fresh clone, 14 threads)
     - make signoff: final layout, views, signoff run (FAIL: electrical, 9 pins up to 398.1 ps after the last repair in the routed ECO's session; open: mutants) and own scripts (clock-slew fails at 67.5 ps)
     - +5.4 / +376.9 (sign-off)
     - 0
     - +14.4 / +4.0 (sign-off)
     - 0
     - 0 (drc 3 of 3)
     - 7,160.0 (sign-off)
     - Second release run of 1.3
   * - Last repair stage of de01f6b on the second release run's routed ECO database (development build)
     - last repair stage, fill, final, views, signoff run (OPEN: mutants; electrical 13 of 13) and own scripts (clock-slew fails at 65.9 ps)
     - +5.4 / +377.0 (sign-off)
     - 0
     - +14.4 / +4.0 (sign-off)
     - 0
     - 0 (drc 3 of 3)
     - 7,160.0 (sign-off)
     - Second release run of 1.3
   * - Release run of 1.3 (e4c01e6, make signoff from a fresh clone, 14 threads)
     - make signoff: final layout, views, signoff run (OPEN: mutants; electrical 13 of 13) and own scripts (clock-slew fails at 80.6 ps); signoff run --release
     - +7.8 / +305.8 (sign-off)
     - 0
     - +18.4 / +4.5 (sign-off)
     - 0
     - 0 (drc 3 of 3)
     - 7,145.2 (sign-off)
     - Release run of 1.3
   * - Routed ECO of 1.3's detailed route with the split across the longer side (development clone, 7 threads)
     - routed ECO, two rounds
     - +8.6 / +310.2 (routed ECO after round 2)
     - 0
     - +18.0 / +4.0 (routed ECO after round 2; the last repair stage left them and read 76.1 ps at the worst clock sink)
     - 0
     - not run
     -
     - Release run of 1.3
   * - Routed ECO of 1.3's detailed route with a split in the second round too (development clone, 14 threads)
     - routed ECO, two rounds; last repair stage (no cell could be resized)
     - +5.2 / +311.0 (routed ECO after round 2)
     - 0
     - +18.2 / +5.2 (routed ECO after round 2; 0 clock sinks over 55 ps, 12 pins of a scan_en branch over the 320 ps slew limit)
     - 0
     - not run
     -
     - Release run of 1.3
   * - Layout run of b898f53 on the release run of 1.3's databases through detailed route (14 threads)
     - routed ECO, last repair (a buffer on the scan_en branch), fill, final, views, signoff run (OPEN: mutants; electrical 13 of 13) and own scripts (clock-slew passes at 53.6 ps)
     - +5.3 / +311.0 (sign-off)
     - 0
     - +18.6 / +5.2 (sign-off)
     - 0
     - 0 (drc 3 of 3)
     - 7,145.8 (sign-off)
     - Clock pin slew in the solver fence
   * - Layout run of main at 8 threads from an empty build folder (2b4964f through the routed ECO, 3b6286a after it)
     - routed ECO (same bytes as the layout run of b898f53's), last repair in one pass (a buffer on the scan_en branch); fill and sign-off not read
     - +5.3 / +311.0 (last repair, extracted)
     - 0
     - +18.2 / +5.2 (last repair, extracted; no pin over a slew or capacitance limit, no clock sink over 55 ps)
     - 0
     - not read
     -
     - Last repair in passes
   * - Last repair stage of 9e61562 on the detailed route of the layout run of 9e61562, taken as the routed ECO's database (4 threads)
     - last repair, three passes, stopped with LAST REPAIR FAILED: 5 clock sinks over 55 ps (worst 93.0 ps); c3890d2's stage on the same input left setup and hold as they were
     - +2.7 / +309.3 (last repair, extracted)
     - 0
     - +17.9 / +5.4 (last repair, extracted; no pin over a slew or capacitance limit)
     - 0
     - 0 (each pass's route)
     -
     - Last repair of timing
   * - Layout run of main at 8 threads from an empty build folder (c3890d2 through the routed ECO, 9e61562 after it)
     - routed ECO (same bytes as the layout run of b898f53's), last repair in one pass, fill, final, views, signoff run (OPEN: mutants; electrical 13 of 13) and own scripts (clock-slew passes at 53.6 ps)
     - +5.3 / +311.0 (sign-off)
     - 0
     - +18.6 / +5.2 (sign-off)
     - 0
     - 0 (drc 3 of 3)
     - 7,145.8 (sign-off)
     - Last repair of timing
   * - Clean build of bd70138 at 8 threads, two clones the same through the clock-tree stage (delaybuf_76_clk R0)
     - routed ECO round 2 (extraction after round 1's route); the run went on
     - -7.2 / +351.2 (routed ECO round 2, extracted)
     - -7.2
     - +18.0 / +4.0 (15 clock sinks over 55 ps, worst 82.1 ps)
     -
     -
     -
     - Clean builds and the mirror step
   * - Same, from the clock-tree database with delaybuf_76_clk set to MY
     - routed ECO round 2, as the layout run of 9e61562 line for line; the run went on
     - +3.7 / +308.2 (routed ECO round 2, extracted)
     - 0
     - +18.5 / +4.1 (4 clock sinks over 55 ps, worst 86.0 ps)
     -
     -
     -
     - Clean builds and the mirror step
   * - Last repair with a whole-block route after a clock change, on the R0 clone's detailed route (6 threads)
     - last repair pass 1, stopped there
     - -19.1 / +316.0 (extracted)
     - -78.9
     - -14.9 / -34.5 (29 clock sinks over 55 ps, worst 144.1 ps)
     -
     - 0 (route of the block)
     -
     - Clean builds and the mirror step
   * - Clock ECO stage of 02a6a1f, four runs at 8 threads on one 4_cts.odb (ba7e9bc5)
     - clock ECO; three different databases (REPEAT FAIL)
     -
     -
     -
     -
     -
     -
     - Repeated stages and the mirror step
   * - Layout run of 30c1786 at 8 threads from an empty build folder (every mirror step in a session of its own; 4_2_clock 7045a621)
     - routed ECO after round 2 (27 slew violations); last repair pass 1's route stopped with DRT-1231, its retry at 1,045 violations after one iteration when the run was stopped
     - +1.6 / +332.0 (routed ECO after round 2, extracted)
     - 0
     - +13.6 / +1.7 (0 clock sinks over 55 ps)
     -
     -
     -
     - Repeated stages and the mirror step

.. image:: route.png
   :alt: Routed fogbow_iqc of the release run, supply nets hidden, with the solver fence densest in the east

Synthesis and run times
-----------------------

Synthesis maps adders as plain logic (no adder map file), skips the fast ABC pass of Yosys and lets one ABC run map for delay at 1,000 ps, with LVT first and SLVT beside it. The placed worst slack of +190 ps shows that these settings are enough for 1 GHz so far, and no other settings were tried.

.. list-table::
   :header-rows: 1

   * - Figure
     - After synthesis
     - After placement
   * - Cells (no taps or macros)
     - 53,247
     - 52,567
   * - Flip-flops
     - 6,047 (6,045 become scan flops)
     - 6,045 scan flops
   * - Cell area
     - 6,542.9 um2
     - 6,943.9 um2
   * - SLVT share of cells
     - 22.1%
     - 15.7%

The SLVT share falls at placement because the 3,200 SLVT buffers that ABC put in are gone after the placer's timing-driven repair, which buffers with LVT.

Run times are on 8 threads. Global placement took between 317 and 428 s over the runs. From an empty build folder, ``make ci`` took 13 min 39 s. The run record CI time gives its times since the parts run side by side.

.. list-table::
   :header-rows: 1

   * - Target
     - Stages
     - Time
   * - ``make synth``
     - ORFS synthesis
     - 148 s
   * - ``make floorplan``
     - floorplan, macros, pins, taps, grid, fence, scan swap, port registers
     - 80 s
   * - ``make place``
     - global placement, stitching, detailed placement, report and checks
     - 423 s, 6 s, 43 s and 60 s
   * - ``make check-floorplan``
     - floorplan and scan check
     - 9 s
   * - ``make early``
     - ``signoff run --early``
     - 61 s
   * - ``make cts``
     - clock trees with repair, clock ECO
     - 391 s and 87 s
   * - ``make route``
     - global route with repair, detailed route
     - 296 s and 1,997 s (15 iterations)
   * - ``make final``
     - fill, final database, views and extraction, GDS
     - 32 s, 127 s, about 10 s
