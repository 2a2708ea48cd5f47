Power and area recovery: analysis
=================================

Release 1.2 closed with about 4,100 hold buffers, a 10 ps hold margin on top of the constraints' 8 ps at every repair, a 30 ps setup margin at global routing, 60,673 placed cells and 55.19 mW at the sustained workload. Before changing anything we read where the power and the buffers go, on the layout and sign-off run of release 1.2 (commit 730c7c6, run record "Release run of 1.2"), and rebuilt the folded sources through the flow as it stood as the baseline.

What was run:

- ``make power-analysis``, ``sizing-analysis``, ``enable-analysis`` and ``hold-analysis`` on release 1.2's release-run databases and on its ECO configuration's sign-off run. The reports are runs/24_power_units_1_2.txt, runs/24_repair_sizing_1_2.txt, runs/24_enable_clocking_1_2.txt and runs/24_hold_analysis_1_2.txt.
- ``flow/analysis/endpoint_slack.tcl`` and ``slack_change.py`` (the sessions of ``make slack-change-hold`` and ``slack-change-setup``) on release 1.2's global-route database under fresh global-route estimates against its detail-routed database under the routed ECO stage's first extraction (runs/24_slack_change_1_2.txt).
- ``make hold-buffers`` on release 1.2's stage databases: FAIL, 4,094 hold buffers (2,965 clock tree, 989 global route, 140 routed ECO).

Baseline
--------

The baseline is the folded sources (commit 1508d2f) through the flow as it stood, with 8 threads, from synthesis. Its synthesized netlist equals the one that release 1.2's ECO synthesized (``make frozen-netlist``). Its clock-tree stage read the SRAM clock pins through a version of flow/cts.tcl that also handles a gated SRAM clock pin, which this netlist does not have, and did the same as 1.2's.

It did not reach its final database. The routed ECO stage of the flow removes every signal wire and routes the block again, and its first round went from 29,250 violations to 206 in 14 iterations, the last two taking about 35 minutes each with the count nearly still (208, 206). We stopped it after 118 minutes in the stage. Release 1.2's flow needed 72 minutes for the whole stage on its own placement. The baseline therefore has no sign-off run and no power figure, and is compared with release 1.1's flow (release 1.2 before its ECO) at the detail-routed database and at the routed ECO stage's first extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1's flow (release run of 1.2)
     - Baseline
     - Difference
   * - Cells at detailed route (standard cells without fill and taps)
     - 60,406
     - 61,774
     - +2.3%
   * - Cell area at detailed route
     - 7,908.5 um2
     - 8,017.7 um2
     - +1.4%
   * - Hold buffers at detailed route (clock-tree stage, global route)
     - 3,954 (2,965, 989)
     - 5,247 (4,126, 1,121)
     - +33%
   * - Setup, hold at the first extraction (SS, FF)
     - +39.1, -9.7 ps
     - +25.8, -0.8 ps
     - -13.3 ps (1.3% of the period), +8.9 ps
   * - Clock sinks over 55 ps, slew violations at the first extraction
     - 2 (worst 58.5 ps), 0
     - 30 (worst 110.9 ps), 44
     -
   * - Detailed route violations
     - 0
     - 0
     -

The cell count is 2.3% over, against the record check's 2%, and the whole difference is in hold buffers: the clock-tree stage put in 1,161 more. The ECO's netlist is 115 cells larger than 1.1's, which moves global placement, so the tree and its arrivals differ, and most of the hold buffers sit on port paths whose padding comes from the constraints rather than the layout (the next section). The count of hold buffers is therefore not stable from one placement to the next, and 1.2's own figures are one draw of it. Area is within 1.4%, and setup at the first extraction is 13.3 ps lower, within 2% of the period. The 44 slew violations and 30 slow clock sinks gave the routed ECO 249 changed cells against 236 in 1.1, and the full route that followed did not converge.

Power
-----

.. list-table::
   :header-rows: 1

   * - Group (signoff's figures)
     - mW
   * - power_mw
     - 55.19
   * - macro_power_mw (16.0 assumed by the specification, 25.13 from the macros' Liberty)
     - 41.13
   * - clock_power_mw
     - 5.26
   * - combinational_power_mw
     - 5.00
   * - sequential_power_mw
     - 3.80
   * - leakage_power_mw (in the groups above)
     - 1.10

By unit, u_capture takes 12.0 mW, u_accumulator 11.1 mW, u_correlator 10.2 mW and the clock trunk at the top 5.1 mW. The solver, with 26,000 cells, takes 0.5 mW, since its clock gates are open in under 1% of the workload's cycles.

The macros' Liberty views charge 1.345 pJ for each edge at a clock pin, with no condition on the enables, and every macro clock pin toggles in every cycle. The nine clock pins take 24.2 of the 25.1 mW. The two banks' four pins take 10.8 mW while their enables are high in 0.35% and 0.13% of the cycles (bank 0) and never (bank 1). The capture and preamble SRAMs are enabled in 92% of the cycles.

Registers clocked with their enable low are a small part. Of 6,384 flip-flops 5,768 are behind clock gates, and 423 of the 616 on the ungated tree recirculate their own output. Those take 0.83 mW of clock pin power, of which about 0.65 mW is in cycles that hold their value (the largest group, the solver's candidate register, 0.10 mW).

Cause and fix: the bank ports are clocked in every cycle. A clock gate on each port, opened by the port's enable, is an RTL change that leaves every result the same (plan, Clocks, resets and modes). No register group is worth a gate of its own.

Hold buffers
------------

Each of release 1.2's hold buffers was classed by the worst hold path through it at SS and FF (runs/24_hold_analysis_1_2.txt).

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints
     - Capture minus launch at FF, mean (ps)
   * - Sample-bus inputs (smp_*)
     - 2,219
     - 512
     - 19.0
   * - AHB inputs
     - 618
     - 56
     - 124.6
   * - clk and hclk crossings
     - 508
     - 84
     - 65.0
   * - Between gated subtrees
     - 254
     - 143
     - 43.6
   * - AHB outputs and irq
     - 246
     - 36
     - 99.6
   * - Scan links
     - 211
     - 127
     - 42.0
   * - Gated and ungated, SRAM, scan enable
     - 38
     - 36
     -

The causes, in order of size:

- The sample bus has no minimum input delay (the specification's 0 to 400 ps). At FF its capture registers need about 31 ps from pin to register, where the BUFx2 port buffer and wire give 12 ps, so repair put four BUFx2 (13 ps each) on each bit. The fix is a delay cell as the port buffer: HB4xp67 gives 31 ps at FF in 0.10 um2.
- The constraints carried the pin phase between clk and hclk (50 ps either way) as a source latency on hclk. OpenSTA gives no common-path credit to a launch at a reference pin, so the AHB ports were timed 100 ps apart from the hclk registers that launch and capture them, although both sit on hclk. The fix is the same 50 ps as inter-clock uncertainty between clk and hclk (80 ps setup, 58 ps hold), which gives the crossings the same bounds and leaves the ports alone.
- The crossings carry the phase on purpose (508 buffers). Hold repair with BUFx2 only took about five buffers for each endpoint. The fix is to let hold repair use the HB delay cells, which the dont-use pattern for weak cells had barred.
- The clock tree's skew between gated subtrees and on scan links took about 11%. The clock-tree stage repaired hold before the clock ECO stage moved gates and delayed the capture gates, so global routing repaired those endpoints again. The fix is to repair after the clock ECO stage, on the final tree.

A first attempt to balance every gated subtree and ungated leaf to the mean arrival, by hanging each gate again from the tree net that brings its registers nearest the mean, made the skew at SS worse (72 ps to 187 ps over three passes, the estimates of the new nets being far from what the loads made of them) and was dropped before its first full run.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Endpoints under the global-route estimate
     - Extracted minus estimated slack
   * - Hold, 8,358 within 40 ps at FF and SS: worst 1%
     - -8.5 ps
   * - Hold, worst 0.1%
     - -12.7 ps
   * - Hold, worst
     - -22.8 ps (a capture rail scan input)
   * - Setup, the 38 within 60 ps at SS
     - +26.7 ps or more
   * - Setup, 60 to 160 ps
     - down to -41.5 ps (solver pending flags, tap registers)

The hold margin of 10 ps at global routing covers 99.5% of the endpoints, and the routed ECO repairs the rest on extracted parasitics, so it stays. The clock-tree stage's hold repair works on placement estimates and global routing repairs again, so it takes no margin. Setup at global routing is repaired to 5 ps in place of 30 ps, since the paths near the limit gained 27 ps or more once extracted.

Sizing and threshold voltage
----------------------------

Repair left 491 cells with another master than synthesis gave: 469 upsized (410 INVx1 to INVx2), 12 upsized from SLVT to LVT and 10 swapped to SLVT. Downsizing all those with more than 30 ps of slack would take back 7.3 um2. Of the 9,172 SLVT cells (15.1%), 9,005 came from synthesis, and 6,206 have more than 200 ps of slack at SS. An experiment of ``repair_timing -recover_power 100`` on release 1.2's global-route database took 0.4% of cell area in 12 minutes at 4 threads before it was stopped. Repair therefore gives little area back. The cell area that closure added is in its buffers: 1,203 um2 in 10,566 cells, of which the hold buffers are 299 um2, the clock tree 296 um2, placement repair 185 um2 and global-route wire repair 134 um2.

Targets
-------

The goals in signoff/fogbow_iqc.toml were set from release 1.2's sign-off figures before any changed run: power_mw at most 52.4 (5% under 55.19) and cell_area_um2 at most 7,530 (5% under 7,929.6). ``make hold-buffers`` holds the final layout to 1,200 hold buffers: the sample bus alone needs one delay cell a bit if repair pads it, so 1,200 leaves room for that and for the crossings, scan links and subtrees at about one cell each.

The first changed run
---------------------

The first run with these fixes (the bank gates as ICGx1, since changed) was judged at the clock ECO stage and at global route against the baseline at the same stages. The second run has every fix of the review and of CI below, from the floorplan on, and the routed ECO stage that routes only the nets that it changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - First changed run
     - Second changed run
   * - Hold buffers, clock-tree and clock ECO stages
     - 4,126
     - 738
     - 622
   * - Hold buffers, global route (by name in the databases; the baseline's log line RSZ-0032 says 6)
     - 1,121
     - 233
     - 291
   * - Hold buffers in the global-route database
     - 5,247, all BUFx2
     - 971, all HB delay cells
     - 913, all HB delay cells
   * - Cell area at global route
     - 8,017.7 um2
     - 7,730.7 um2
     - 7,716.7 um2
   * - Setup, hold after the clock ECO stage (SS, FF)
     - +18.0, +1.1 ps
     - +12.8, +0.2 ps
     - +19.2, -0.3 ps
   * - Setup, hold after global-route repair (SS, FF)
     - +30.2, +10.1 ps
     - -4.2, -7.7 ps
     - -9.5, -0.6 ps

The review of the change (design review, DR-28 to DR-33) found the ICGx1 too weak for a bank clock pin (302 ps of slew at SS), so the next run has ICGx8DC gates and was started from synthesis. CI on the changed flow then found that the sample-bus delay cells had been held before global_connect, which leaves held cells alone, so their 1,028 supply pins were off their nets in the first changed run too (timing does not read them), and that the floorplan check traced port registers through buffers only (577 of 1,089 counted). Both were mended, and the next run was started again from the floorplan.

Of the second run's 7,716.7 um2 at global route, the synthesized logic is 6,951.9 um2, placement repair 177.3, the clock tree 138.5 with 50.9 in gate copies, hold buffers 104.8, global-route wire repair 125.3 and the port buffers 103.5. The area goal of 7,530 um2 would need about 190 um2 more than these fixes give. The hold buffers have little left to give, so the next attempt is at the synthesized logic and at repair buffering, which this analysis did not take apart.

The second run's detailed route ended clean in 3,394 s. At the routed ECO stage's first extraction it read setup -0.5 ps at SS and hold -8.6 ps at SS (scan_in[15] into an hclk register's scan input, a shift path of the flow's constraints) and -3.0 ps at FF, with 46 clock sinks over 55 ps at SS (worst 124.7 ps) and 11 slew violations. Its first round changed 195 cells, 76 of them hold buffers, and routed 400 nets again with every other wire kept. The router reached 638,202 violations in its first iteration:

::

   ECO round 1: 195 new, moved or resized cells, 400 nets routed again
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 638202 violations.

The stage extracts parasitics in its own session before it repairs, and extraction drops the router's patches from every wire in memory, as the stage's comments already said of the routed database. The kept wires then lack their patches. The functional ECO of 1.2 read parasitics from a SPEF instead and routed 182 nets clean. We stopped the run and put back the full route of every signal net. The next attempt extracts in a session of its own. The clock sinks over 55 ps, against 2 in release 1.1's flow, are not yet explained.

What failed or went unchecked
-----------------------------

- The baseline stopped in its routed ECO stage (above), so it has no final database, sign-off run or power figure, and its cell count is 2.3% over release 1.1's at detailed route, beyond the record check's 2%, for the reason given there.
- The balancing of gated subtrees by hanging gates again was dropped after one clock ECO run, and the tree's skew between gated subtrees (about 11% of release 1.2's hold buffers) is unchanged.
- ``repair_timing -recover_power`` was stopped after 12 minutes at 0.4% of area, and was not tried to its end.
- The second changed run was stopped in its routed ECO stage, so no changed layout has a final database, sign-off run or power figure yet. The power goal rests on the bank clock pins' 10.8 mW, which only a sign-off run of a changed layout will show.
