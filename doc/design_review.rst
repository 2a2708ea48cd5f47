Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it by hand, and no flow was run. A second review of the plan followed the same way. Each finding below keeps its failing case, severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``) in the testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - The split last sweep needs both samples of a pair from each operand rail and the previous pair, but each rail's select gave one sample and each lane kept only its own parity. Six correlations would be wrong, or an eleventh full sweep would take the window to about 45,280 cycles.
     - serious
     - A 16-bit pair bus a rail, lanes keep the previous pairs, and the delay selects are given for the even and odd lane (plan, Sweep schedule).
     - test=workload compares all 126 correlations through the bank window and prints window_cycles.
   * - DR-02
     - With a two-stage synchronizer on hresetn, the first transfer after reset is sampled while the slave is still in reset and completes with the reset values of hreadyout and hresp.
     - serious
     - The hclk flip-flops release on the edge at which hresetn rises (plan, Clocks, resets and modes).
     - A write and a read in the first cycle after hresetn ends, checked by read-back.
   * - DR-03
     - A window read accepted just before rst_n never gets a reply and hreadyout stays low; hresetn alone clears the receiving copy of a toggle and makes a spurious event.
     - serious
     - Level request and acknowledge that both return to idle when either domain is in reset, and the two-cycle ERROR for a transfer waiting when the clk domain enters reset.
     - rst_n asserted in each cycle of a window read and of a register write, and hresetn alone with an event pending, each with a watchdog.
   * - DR-04
     - A preamble write passes the ownership check one cycle before the last beat of a burst, and lands inside the first cycles of the sweep.
     - serious
     - The engine owns every SRAM while enabled or busy, windows are granted only while disabled and idle, and capture starts only while enabled.
     - Window accesses while enabled and around a frame start, answered ERROR or completed, with the correlations still equal to the model's.
   * - DR-05
     - A short frame followed by a new frame splices two frames into one window.
     - serious
     - A frame start during capture restarts the window and counts a short frame.
     - A short frame then a full one: correlations equal the full frame's alone and SHORT_FRAMES reads 1.
   * - DR-06
     - A register group gated by its write select gets no clock edge during a synchronous reset and keeps its power-up value.
     - serious
     - Every clock gate in front of flip-flops that reset opens while the reset is asserted.
     - The four-state reset simulation in Icarus and a bench check of every register's reset value.
   * - DR-07
     - Separately rooted trees of about 300 ps (clk) and 125 ps (hclk) give about -160 ps of hold at SS on every crossing endpoint.
     - serious
     - The hclk domain holds only the AHB protocol, the SDC carries the pin phase budget as source latency on hclk, and the flow matches the insertion delays.
     - Sign-off timing in func at SS and FF, and the report of both trees' insertion delays.
   * - DR-08
     - The multiply-subtract lane had no zero minuend for the scalings by a reciprocal.
     - minor
     - A plain product mode, with the rounding of negative products fixed (plan, Multiply-subtract lanes).
     - Bench taps equal to the model's, with negative products and rounding ties in the data; model unit tests.
   * - DR-09
     - A one-hclk strobe lasts two clk cycles, so a clear or command could act twice or cancel a new event.
     - minor
     - The clk side detects the rising edge of the request, and set wins over clear.
     - Clearing an event bit in the cycle its event sets it.
   * - DR-10
     - window_cycles counted over capture had about 10 cycles of margin.
     - minor
     - It counts from the last sample beat to the last bank write.
     - The workload figure against the bound of 43,500.
   * - DR-11
     - A burst count rewritten below the running count during a bank skipped the swap.
     - minor
     - Working copies at bank start and a greater-or-equal compare.
     - BURSTS rewritten during a bank.
   * - DR-12
     - The swap could race the drain of the split sweep's bank writes.
     - minor
     - The swap waits for the last bank write to retire.
     - One burst a bank with back-to-back frames.
   * - DR-13
     - The kit's fakeregfile_128x64 Verilog has single-port pins, unlike its LEF and Liberty.
     - minor
     - The project's own model of each macro with the LEF's pins.
     - Sign-off's macros check and gate-level simulation.
   * - DR-14
     - ICGx1 drives only about 6 fF within the 60 ps clock slew limit.
     - minor
     - Gates sized to their load or buffered below.
     - Sign-off's clocks check and the project's clock slew measurement at every corner.
   * - DR-15
     - A shift SDC that holds scan_en at 1 stops every clock gate in OpenSTA.
     - minor
     - The flow SDC leaves scan_en free and the sign-off modes hold it.
     - Sign-off timing in shift at SS and FF.
   * - DR-16
     - The register file and the east half did not fit the densities assumed.
     - minor
     - The solver region is sized from its cells, the control moves over the capture SRAMs, and the first floorplan reports each half's density.
     - The floorplan check in CI and the first placed run.
   * - DR-17
     - Sixteen equal chains each on one clock contradicted an hclk chain.
     - minor
     - Fifteen equal chains on clk and one on hclk.
     - The scan shift simulation through every chain.
   * - DR-18
     - A zero largest diagonal or a non-positive pivot left the shift and the reciprocal square root undefined.
     - minor
     - The solve stops, the taps are not loaded, and SOLVE_FAIL and irq report it.
     - All-zero samples with and without a diagonal load.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - Both banks shared one working diagonal load, so a load written for the next bank reached the solve of the full bank once the next bank started.
     - serious
     - The swap copies the full bank's working diagonal load into a register of the solver, held until the solve ends (plan, Accumulator banks).
     - DIAG_LOAD rewritten during a bank and during the solve, with the taps equal to the model's for the old load.
   * - DR-20
     - Disabling the engine after a truncated burst left capture waiting for beats that never come, so the engine stayed busy and every window access got ERROR.
     - serious
     - Clearing ENABLE discards a window being captured, and frame starts are ignored while disabled (interface, Sample bus).
     - A truncated burst, then disable: BUSY falls and window accesses complete.
   * - DR-21
     - A partly filled bank survived disable and enable, so windows with a new preamble were added to sums of the old one.
     - serious
     - Enabling from idle starts a new bank with a zero window count, a first window that writes, and fresh working registers (interface, Registers).
     - Re-enable after a partly filled bank: the next bank holds only the new windows.
   * - DR-22
     - hresetn and the output of the rst_n synchronizer fall at any time into flip-flops that take them synchronously, so some flip-flops of one transfer or of the tap bus leave reset a cycle apart.
     - serious
     - Two plain flip-flops after the rst_n synchronizer, and the hclk reset taken as the AND of hresetn and its two-flop copy, so assertion is synchronous in both domains and release stays immediate for AHB.
     - Both resets from a random start state at their minimum lengths, and rst_n in each cycle of a transfer.
   * - DR-23
     - The plan budgeted the 60 ps clock slew at the typical corner, while the tree must meet it at the slow corner.
     - minor
     - The limit is applied at SS (plan, Timing budgets), and a measurement at every clock-tree pin in each corner and mode joins make signoff.
     - The clock slew measurement of the final layout.

Review of the SATURATED change
------------------------------

The late change of release 1.2 (EVENTS bit 5, SATURATED, and IRQ_ENABLE bit 5) was reviewed the same way before its bench and layout work, from the requirements, the plan, the change and its RTL patch. The reviewer worked seven cases by hand: a clamp in the last result set of a window at a swap, a clamp while EVENTS is written, both resets between a clamp and the read, BURSTS of 0 and 255 and a restart from idle, the first window of a bank, a result set with an absent half, and irq with the enable written before, after and in the cycle of the event. The logic came out right in all seven. The findings are about what ships with it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-24
     - The RTL patch alone left the released bench and interface text behind: the bench reads bits 31:5 of EVENTS and IRQ_ENABLE as reserved, so its walking one on IRQ_ENABLE, the EVENTS polls of the saturating case and the random register traffic fail on the patched RTL, and the interface document gives neither the bit nor when it sets.
     - serious
     - The ECO patches the interface document (Registers, and the event text) and the bench with the RTL, and the bench holds bits 5:0 of both registers to its own model of them.
     - The patched bench, all eleven runs, in signoff's bench check of the ECO configuration.
   * - DR-25
     - The change text called the event a one-cycle pulse, but it is high after every bank write that clamps. In the saturating case three consecutive words clamp, so it stays high for three cycles. A check written from the text would miscount.
     - minor
     - The interface text says that SATURATED follows each clamping bank write with the delay of WINDOW_DONE. No RTL change.
     - The design assertions a_saturated_on_clamp and a_saturated_only_on_clamp check it at every bank write, and each fires on a planted fault (make eco-assertion-faults).
   * - DR-26
     - Firmware of 1.1 that writes ones to reserved bits (IRQ_ENABLE = 0xFFFFFFFF) and clears EVENTS with 0x1F enables SATURATED and never clears it, so irq stays high after the first clamp.
     - minor
     - The integration notes ask firmware to write reserved bits as zero and to clear the events that it reads.
     - None beyond the bench's irq rule over all 64 masks: this is a firmware rule.
   * - DR-27
     - A write of BURSTS at the interrupt comes too late. With the clamp in the last set of a bank, SATURATED sets on the edge at which the swap copies BURSTS into the next bank, so the next bank runs with the old count and may clamp again.
     - minor
     - The integration notes give the retraining sequence: clear ENABLE, wait for GRANTED, write BURSTS, clear SATURATED, then set ENABLE, since enabling from idle starts a new bank with the new count.
     - Re-enable after a partly filled bank (DR-21) shows the restart with fresh working registers.

Review of the power and area recovery
-------------------------------------

The clocking and power change of the 1.3 work was reviewed from the requirements, the plan, the integration notes and the change (the clock gates on the bank ports, the pin phase of hclk as inter-clock uncertainty, delay cells as sample-bus port buffers, and the repair margins and stages). The reviewer worked scan shift at 100 MHz through a bank gate, the crossings and the AHB ports under the new constraints, reset entry and exit and power-up through the gates, the workload against an idle block, the margins, the sample bus at both corners, the SLVT share and IR drop. Shift, reset, power, the crossings, the ICG enable timing, SLVT and IR drop came out clean. OpenSTA takes an inter-clock uncertainty in place of each clock's own, so 80 ps and 58 ps give the crossings the bounds of the source latency exactly.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - An ICGx1 drives a bank clock pin of about 26 fF at 302 ps of rise slew at SS and 138 ps at FF, against the 60 ps limit and beyond the macro's slew table. The clock-tree stage's gate sizing stops at ICGx5, which gives 67 ps.
     - serious
     - The bank gates are ICGx8DC (42 ps at SS).
     - make clock-slew at every corner and mode on the final layout of the next run.
   * - DR-29
     - The routed ECO keeps the wires of every untouched net. An earlier routed ECO, given a routed block with new guides and the old wires, stopped at 776,608 violations, and the stage had no fallback for a route that ends with violations.
     - serious
     - The second changed run showed the fault: the route of 400 changed nets reached 638,202 violations in its first iteration, since the stage's own extraction had dropped the router's patches from the kept wires. The stage again routes every signal net, and the partial route waits for parasitics extracted in a session of their own.
     - The routed ECO stage's log of the second changed run (run record "Power and area recovery: analysis").
   * - DR-30
     - The 5 ps setup margin at global routing rested on two worst slacks (+12.4 ps estimated, +39.1 ps extracted), which need not be the same path, while single hold endpoints moved by up to 17 ps.
     - minor
     - The margin is derived per endpoint (make slack-change-setup). Every endpoint within 60 ps under the estimate gained 26.7 ps or more, and those that lost up to 41 ps started at 60 ps or more. The plan gives both, and the routed ECO repairs what is left.
     - make slack-change-setup on each release run.
   * - DR-31
     - The integration notes still gave the pin phase as a source latency on hclk, and said that the SRAM views carry no power while their clock pins are charged 1.345 pJ an edge.
     - minor
     - The integration notes give the inter-clock uncertainty and the macros' clock pin power.
     - Reading the notes against the hand-off SDC and the power report of the release run.
   * - DR-32
     - One HB4xp67 does not cover the sample-bus hold of a register that arrives late: at FF a register at 226.9 ps against the reference at 204.1 ps needs about 47 ps, and the delay cell gives about 32 ps after derate.
     - minor
     - The plan says that the delay cell covers a register near the mean arrival, and hold repair pads the later ones after the delay cell, since the pin nets are held.
     - make hold-analysis on the final layout (padding on smp endpoints).
   * - DR-33
     - The clock-tree stage placed a bank gate on the left of its pin unless the bank was mirrored (MY), so a bank in R180 would get its gates inside the macro.
     - minor
     - The side is taken from the pin box against the macro box.
     - The distance of each bank gate from its pin in the clock-tree stage's log.

Review of the cell area change
------------------------------

The area change of the 1.3 work (low-drive cells in synthesis and repair, the frozen outline and fence set directly, the floorplan checks, and the placement density) was reviewed from the requirements, the plan, the change and the logs of its first runs, without running the flow. The reviewer worked the placement density inside and outside the solver fence, clock skew and port-register skew, setup and hold margins at global routing, the hold-buffer bound, whether the changed checks can still fail, clock power, the scan links, the sample bus and the tap outputs, and the SLVT share. Scan links (QN straight to SI), the sample bus (HB4xp67 straight to its registers), the tap outputs (INVxp67 within the port budget) and SLVT (20.2%) came out clean.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-34
     - A target density of 0.55 never reached the solver fence: the placer counted the fence's cells at 58.3% of it and raised the target there to 0.59 (GPL-0302), so 0.55 only spread the rest of the block. From 0.65 to 0.55 the clock ECO stage went from +7.6 to -82.6 ps of setup, from 295 to 672 hold buffers and from 454 to 594 gate clones.
     - serious
     - Padding the fence's cells by one site (set_placement_padding on the solver group) was tried and did not reach the global placer, whose cell area for the fence stayed at 3,177.4 um2. The gate clones sit in the register file (27 with release 1.2's cells, 118 with low-drive cells at 0.65, 199 at 0.55), so they follow the low-drive cells in the fence more than the target. The target of 0.55 stays, the only one of the three with a clean global route, and its costs are read on the layout. The fence itself is now 60.48 um wide (46.1% filled at the floorplan), since at 54.108 um its routes detoured once routed (run record "The routed ECO on the low-drive layout").
     - The clock-tree, global-route and routed ECO figures of the run with the target of 0.55 (run record "Cell area recovery").
   * - DR-35
     - Port-register skew of clk at SS reached 49.6 ps at the clock-tree stage and 47.8 ps at global route (tap registers), against the 50 ps limit, while main had 26.9 and 30.2 ps. Tree skew at SS was 107.8 ps against 60.6 ps.
     - serious
     - The routed ECO stage moves a clock gate up its tree when one of its port registers is more than 45 ps late once extracted, and puts a BUFx4 delay buffer in front of a gate whose port registers all come more than 20 ps early, one of them more than 45 ps: in the fourth low-drive run, capture rail 0's gate, which the clock ECO stage had left alone on its estimate, brought its 128 sample registers 47.7 to 51.8 ps ahead of the mean once routed (run record "The routed ECO on the low-drive layout"). The tree's skew itself is not reduced.
     - make port-skew at SS and FF on the final layout, and the CLOCK lines of the clock-tree and global-route logs.
   * - DR-36
     - Setup at global route was -6.5 ps at SS on a tap gate's enable with 127 ps of skew against it, and those tap endpoints lost up to 41 ps to extraction on release 1.2's layout. The 5 ps margin was derived from release 1.2's cells.
     - serious
     - Derived again on the fourth low-drive run with make slack-change-hold and slack-change-setup (runs/26_slack_change_lowdrive_4.txt): hold lost more than 9.0 ps at 1% of the 8,018 endpoints within 40 ps and 15.6 ps at 0.1%, so the 10 ps hold margin stays; every setup endpoint within 20 ps gained 8.8 ps or more, while some from 20 to 160 ps lost up to 102.8 ps on the register file's detours, so the 5 ps setup margin stays and the routed ECO repairs what extraction shows (8 endpoints, -8.6 ps).
     - Setup at SS at the routed ECO's first extraction, and sign-off.
   * - DR-37
     - Hold repair at global route ran before three slew rounds that added 977 buffers and left -25.9 ps at FF on a lane's read address (one INVxp67 with 68.7 ps of skew). Of the 1,200 hold buffers allowed, 1,118 were in at global route.
     - serious
     - Global route repairs hold once more after the slew rounds. The bound is judged on the final layout.
     - make hold-buffers on the final databases.
   * - DR-38
     - The changed floorplan checks compared the core and die with the constants that the floorplan stage sets, so a netlist that lost the register file (38% utilization), one of 6,800 um2 (52.9%) or an empty solver group would pass.
     - serious
     - Both checks also hold the floorplan's utilization to 46 to 52.5%, and the fence check holds its fill to 48 to 65% with at least 24,000 cells.
     - make outline and make check-floorplan, seen to fail on a floorplan at 53.8% and on a shrunk outline.
   * - DR-39
     - Gate clones rose from 174 to 594 and clock buffers from 174 to 419 um2 in the 0.55 run, about 1.3 to 1.9 mW of clock power and 367 um2 of the 1,135 um2 that synthesis saved.
     - minor
     - None yet (see DR-34). Power and area are read on the changed layout.
     - The sign-off command's power and make area-analysis on the final layout.
   * - DR-40
     - make area-analysis counted the hclk delay buffers and the SRAM clock buffers and repeaters as logic.
     - minor
     - Their names (``hclk_delay_``, ``sram_clkbuf_``, ``sram_clkrep_``) count as clock tree.
     - make area-analysis on the clock-tree stage's database.
   * - DR-41
     - The Makefile had become an input of synthesis, so any edit to it reran synthesis and the layout, and the excluded cells were listed in both the Makefile and flow/setup.tcl.
     - minor
     - The list is kept in flow/dont_use.txt, which both read and which synthesis stamps.
     - make synth after a Makefile edit rebuilds nothing.
   * - DR-42
     - Sign-off of the first 60.48 um fence layout found five clock tree pins over the 60 ps slew limit at SS (make clock-slew, runs/26_fence_signoff_partial.txt), the worst at 91.7 ps on a net from clk_copy_6, a BUFx16f that the clock-tree stage had placed beside the buffer it copied, to three leaf buffers up to 144 um away. The stage's estimate had read it under 50 ps, and the routed ECO can neither upsize a BUFx16f nor split a net of three sinks.
     - serious
     - The clock-tree stage splits a net by length too (farthest sink over 90 um) and places a copy between its driver and its sinks; the routed ECO's second round upsizes drivers over 55 ps instead of 60 (plan, clock pin slew).
     - make clock-slew at every corner and mode on the release run of 1.3.
   * - DR-43
     - Repair resizes a cell about its centre, so a solver cell at the fence's edge can come to stick out of the fence. In the first release run of 1.3 an upsized NAND2 stood 108 nm outside the west edge after global-route repair, and the legalizer stopped the stage with DPL-0017.
     - serious
     - Before each legalization, a group cell that sticks out of the fence is shifted just inside (join_fence in flow/setup.tcl). The same database then legalized with no cell moved over 19.4 um.
     - The REGION lines of each stage's log, and a release run that passes the global route stage.
   * - DR-44
     - Hold repair at global routing stalled for 280 iterations on one scan link at +4.4 ps at FF against its 10 ps margin, putting in a buffer and taking it back each time, and the incremental global route after the repair stopped with GRT-0228 (an edge usage of 65535, an underflow). With the stall removed, GRT-0228 came again at the same gcell.
     - serious
     - Scan links under the margin get delay cells before hold repair (pad_scan_links), and a failed incremental global route is replaced by a full one (end_incremental_route). The run record of the release gives what each took.
     - The SCAN HOLD and GLOBAL ROUTE lines of the global route and routed ECO logs of the release run; make hold-buffers counts the delay cells.
   * - DR-45
     - The routed ECO's second round routes the block again after its repair, and nothing repairs what that route moves: in the first release run of 1.3 it left 3 register-file select pins over the slew limit (signoff electrical failed) and three clock pins of lane 0's round clock over 60 ps.
     - serious
     - A last repair after the rounds resizes the drivers and routes only their nets between the kept wires (flow/last_repair.tcl); on that run's database it left no slew violation and setup and hold unchanged. The clock pins stayed at up to 65.9 ps, so their cause, the wires of lane 0's round clock through the solver fence, stays open. A move of that net's root buffer to where its longest wire distance is least (commit a0b5023, reverted) gave 70.2 ps and -0.3 ps of hold at FF, since the moved buffer's nets, routed between the kept wires, detoured as much; the miss stands in signoff/pending under clock-slew with the four attempts.
     - The LAST REPAIR lines of the routed ECO log and sign-off's electrical check and make clock-slew on the next release run.
   * - DR-46
     - In the second release run of 1.3 the last repair ran in the routed ECO's session and made the same three resizes as on the first run's database in a session of its own, from a database of the same bytes, but its route of the register-file select net left 9 pins over the slew limit (398.1 ps) where the session of its own left none: the detailed router kept its state from the second round's route instead of reading the database.
     - serious
     - The last repair is a stage of its own (5_3_last, flow/route_last.tcl) that reads the routed ECO's database from its file. On the second release run's routed ECO database it resized the same cells, routed the 6 nets clean in the same iterations as the session of its own, and left no slew violation (run record "Second release run of 1.3").
     - The LAST REPAIR and ELECTRICAL lines of the 5_3_last log, and sign-off's electrical check on the next release run.
   * - DR-47
     - The routed ECO's first round split a slow clock net across its longer side with the copy beside the driver. Lane 0's round clock root buffer in the solver fence thereby kept three sinks 20 um west and 24 um apart in y, and their wires, 81 um after the block's route, held them at 65.9 to 68.4 ps against the 60 ps clock pin slew limit in both release runs of 1.3, whatever the driver's size.
     - serious
     - split_clock_net groups the sinks by where they stand and places the copy on the line to its group's centre where its longest wire is least. In a trial from the second release run's detailed route the extraction after the first round read 58.0 ps at worst against 71.3 ps, with setup and hold better.
     - The routed ECO's CLOCK lines and make clock-slew on the next release run; the trial's own end (run record "Second release run of 1.3").
   * - DR-48
     - hresetn may be asserted at any time (AMBA 3 AHB-Lite Protocol Specification, Reset), and a master in reset drives IDLE and no longer drives the write data. The AHB slave's transfer control acted only on the two-flop copy of hresetn, two hclk edges after it fell, so a write whose data phase closed with hresetn low still took the bus's data and raised its request, and the clk side made the write: a register, a preamble word or the holding register took a value that nobody wrote.
     - serious
     - From the first hclk edge that sees hresetn low the slave takes no transfer, loads no write data and raises no request, and drops the transfer it holds; the two-flop copy still resets the flip-flops (plan, Clocks, resets and modes). The assertion a_no_request_in_hresetn holds it, and the fault patch ahb_slave/15_request_in_hresetn.patch, which takes the mend out, fires it.
     - The bench's section "HRESETN IN THE DATA PHASE OF A WRITE" in both resets runs, and make assertion-faults.
   * - DR-49
     - In the release run of 1.3 the routed ECO's second round only upsized a slow clock net's driver, and clk_copy_12's net in the solver fence, three leaf copies 20 um east of the driver and one 15 um west of it, kept them at up to 80.6 ps at SS against the 60 ps clock pin slew limit, through wires that detour in the packed fence. Split in the second round too, the net met the limit, but the block's route after the round left a scan_en branch, 72 clock-gate SE pins along a 47 um column from a BUFx24, at up to 330.5 ps against the 320 ps slew limit, and the last repair, which only resized, could not mend it. The last repair's route had also stopped with DRT-1231 at a neighbouring flop's SE pin that it had not touched.
     - serious
     - Both rounds of the routed ECO split slow clock nets (flow/route_eco.tcl). The last repair gives a signal net whose driver has no larger cell a buffer for its farther group of sinks, placed where the longer of its input and output distances is least, and a route stopped by DRT-1231 is tried again without the wire of the named pin's net (flow/last_repair.tcl).
     - make clock-slew at every corner and mode and sign-off's electrical check on the layout of this flow (run record "Clock pin slew in the solver fence").
   * - DR-50
     - A make final at THREADS=8 of 2b4964f from an empty build folder left 27 pins of four register-file nets over the 320 ps slew limit (570.9 ps at SS, 523.3 ps at FF) after the routed ECO's second round routed the block again. Their wires set the slew, so the last repair's one-step resize could not mend it, its route between the kept wires stopped with DRT-1231 and ended with 196 violations, and the stage kept the database with the violations and ended without error, so fill, final and the GDS were built on it.
     - serious
     - The last repair works in passes, each extracted after its route, until nothing is over its limit: a net whose wire sets its slew gets a buffer for its farther sinks, other drivers a cell of enough drive, and a route between the kept wires that is not clean is followed by a route of the whole block from its guides. Where three passes leave a violation, or a route is not clean, the stage stops the flow with an error (flow/last_repair.tcl, flow/route_last.tcl; run record "Last repair in passes").
     - Sign-off's electrical check on the final database of a make signoff at THREADS=8 from an empty build folder; the stage's exit on an input it cannot mend (run record "Last repair in passes", section "Test on a detailed route").
   * - DR-51
     - A make final at THREADS=8 of c3890d2 from an empty build folder left setup at -7.2 ps at SS and hold at -13.5 ps at SS and -29.5 ps at FF after the routed ECO's second round routed the block again, which the last repair neither repaired nor stopped on. Its two slew buffers, legalized between register-file flops and the scan_en column, made its route between the kept wires stop with DRT-1231 at a neighbouring flop's SE pin and end with 143 violations on the new nets, as did its route of the whole block from the incremental guides, so the stage stopped the flow and no layout came of the build.
     - serious
     - The last repair also repairs setup and hold at SS and FF, to the routed ECO's 5 ps, where its input misses them, and gives a clock net whose wire sets its slew a copy of its driver for its farther sinks; it stops the flow unless setup and hold are met as well. Its new and resized cells are legalized with a free site on each side, and its route of the whole block follows a new global route (flow/last_repair.tcl, flow/route_last.tcl; run record "Last repair of timing").
     - Sign-off's slack, electrical and clocks checks and make clock-slew on a make signoff at THREADS=8 from an empty build folder; the stage on a database with misses of each kind (run record "Last repair of timing", section "Test on a detailed route").
   * - DR-52
     - Clean builds of one commit at one thread count gave different layouts. The legalizer's mirror step, run at the end of a session that had repaired the design, mirrored a different set of clock buffers from one input database in different runs: delaybuf_76_clk in the clock-tree stage, and delaybuf_216_clk, delaybuf_217_clk and delaybuf_76_clk in the clock ECO stage, where four runs on one database wrote three different databases. A layout with delaybuf_76_clk unmirrored left setup at -7.2 ps at SS and 15 clock sinks up to 82.1 ps after the routed ECO, and a make signoff of bd70138 stopped in the last repair on two other machines.
     - serious
     - Detailed placement, the clock-tree stage and the clock ECO end with their last legalization and write their database, and the mirror step runs in a stage of its own on that database read from its file, before anything else is loaded (flow/place_mirror.tcl, flow/mirror.tcl, flow/clock_mirror.tcl). Four runs of each split stage on one input wrote the same bytes (run record "Repeated stages and the mirror step").
     - make repeat-stages (four runs of each stage on one input, the written databases compared), and a make signoff of main at THREADS=8 from an empty build folder.
