Release run of 1.2
==================

Release 1.2 is release 1.1 with the SATURATED event added as an ECO on its layout (run record "Functional ECO: the SATURATED event"). Its release run was meant as one ``make signoff THREADS=8 SIGNOFF_ARGS="-j 6"`` in a fresh clone of commit 9053683, with an empty build folder and an empty HOME. It took two invocations of make in that clone, and this record says what each did.

- 16:04 to 18:22, commit 9053683. Synthesis and every stage of 1.1 to the final database, its GDS and views, the ECO's source copy, its synthesis and its edit list. The placed, clock-tree, global-route, routed, routed-ECO, fill and final databases are the same bytes as those of the release run of 1.1. Then both runs of the sign-off command stopped at once: their recipe escaped the shell's variables twice, and bash read ``$$(grep`` as a syntax error. The ECO stage never started: its rule named build/flow/final.spef, which the final stage writes but no rule makes, so make had given up on the ECO when it read its goals. Make was stopped while the own scripts of 1.1 ran.
- 18:27 to 19:23, commit 730c7c6, which mends the recipe and gives the SPEF a rule, and changes nothing else. The same clone was moved to it and ``make signoff`` was run again. Every stage of 1.1 was up to date by its content stamp and none ran again. The ECO stage, the ECO's views, both runs of the sign-off command and all own scripts ran in this invocation.

Release 1.2 is commit 730c7c6 (tag v1.2). A ``make signoff`` of it in one run from a clean checkout has not been made.

Beside the run: from 16:04 to 16:44 a sign-off run of the ECO configuration on the development build (run record "Functional ECO: the SATURATED event"), from 16:48 to 17:02 CI on a fresh clone of 9053683 (CI PASS in 820 s), and from 18:28 ``signoff run --release`` of the released configuration.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - floorplan, pins, taps, grid, region, scan, port registers
     - 85
   * - global and detailed placement
     - 459
   * - clock trees, clock ECO
     - 409, 103
   * - global route with repair
     - 1,088
   * - detailed route
     - 2,328
   * - routed ECO of the flow, two rounds
     - 3,017
   * - fill, final database
     - 155
   * - functional ECO (eco/eco.tcl), second invocation
     - 1,040

The flow of 1.1 reproduced the release run of 1.1 (run record "Release run of 1.1"): every database from placement to the final one is the same bytes, and the routed ECO printed the same timing (setup +42.1 / +401.0 ps, hold +25.1 / +4.2 ps at SS / FF). The functional ECO printed the lines of the ECO run on the development build (run record "Functional ECO: the SATURATED event"), and the sign-off figures of both configurations are those of the development runs.

Verdicts
--------

``make signoff`` (second invocation):

.. code-block:: text

   signoff-run OPEN: SIGNOFF OPEN fogbow_iqc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0)
   eco-signoff-run OPEN: SIGNOFF OPEN fogbow_iqc-eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults (exit 0)
   frozen-netlist PASS: frozen-netlist: PASS: 357070 lines, sha256 11a54377af6c6acaecafe9ff1a23af919ff6355c35642ed3b654e3ce02fef163 as recorded
   assertion-faults FAIL: assertion-faults: FAIL: 130 of 133 faults fired their assertion
   eco-assertion-faults PASS: assertion-faults: PASS: 3 of 3 faults fired their assertion
   eco-scan-shift PASS: scan-shift: PASS, 6382 scan flops, 15 clk chains of 419 to 420, hclk chain of 90, scan_en window of 9.8 ns at 493 edges [42 s]
   eco-netlist-cycles PASS: netlist-cycles: PASS, window_cycles 43,073 (at most 43,500), solve_cycles 1,550 (at most 2,500) [22 s]
   eco-port-skew PASS: port-skew: PASS at func_SS, func_FF; func_SS: 1202 port registers, worst off the mean clk -38.0 ps (50), hclk +1.9 ps (100), tree gap +7.7 ps (30) [51 s]
   eco-clock-slew PASS: clock-slew: PASS at func_SS, func_TT, func_FF, shift_SS, shift_TT, shift_FF; func_SS: 10501 clock pins, worst 56.2 ps at clkbuf_leaf_73_clk_regs/A (at most 60) [56 s]

Every own script passed on both layouts (reset-x, scan-shift, msub-dependency, netlist-cycles, slvt-share, outline, port-skew, clock-slew, views-check) but assertion-faults of 1.1, which fails on the three patches listed in signoff/pending. Both runs of the command ran their record check without ``--record`` and found 18 of 18 figures within the bounds of runs/signoff.csv, so the file stays as it is. The ECO's mutants check drew the same mutants as 1.1's and left the same survivors.

``signoff run --release``, each with its own ``--out``, on the results of that run:

.. code-block:: text

   SIGNOFF FAIL fogbow_iqc (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   (the ECO configuration's --release run had not ended when this record was written)

The release bars allow nothing open, so the listed mutants miss fails there.

The ECO against its targets
---------------------------

.. list-table::
   :header-rows: 1

   * - [frozen] figure
     - Target
     - Release run
   * - cells_added
     - at most 230
     - 55 (48 copied gates, 5 scan flip-flops, 2 repair buffers)
   * - cells_removed
     -
     - 18, listed under except
   * - cells_resized
     -
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 690
     - 182

Pins, pin order, outline, placement and clock tree pass [frozen] with the five new registers and the 18 swept cells excepted.

Worst paths through the new logic
---------------------------------

OpenSTA on the ECO's final database and SPEF in func mode, through the output pins of the 55 new cells and into the input pins of the five new registers:

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Path
     - Slack (ps)
   * - setup
     - SS
     - ``u_regs/host_addr[4]`` through new cells to ``u_regs/irq_source``
     - +228.1
   * - setup
     - SS
     - ``u_regs/host_addr[4]`` to ``u_regs/events[5]``
     - +297.9
   * - hold
     - FF
     - ``u_accumulator/ev_saturated`` to the SI pin of ``u_accumulator/working_bursts[5]`` (scan link)
     - +22.7
   * - hold
     - FF
     - ``u_regs/host_addr[4]`` through two released wire buffers to the SI pin of ``u_regs/events[5]`` (scan link)
     - +0.7

The last is the worst hold path of the whole layout (+0.7 ps at FF, against 1.1's +4.2 ps). Setup is +41.4 ps at SS, in the solver as in 1.1.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Bytes (1.1 / ECO)
     - SHA-256 of the ECO's view
     - Against 1.1's
   * - fogbow_iqc.gds
     - 123,322,668 / 123,464,174
     - b769ee7e8b405895d647616ba6c02155dace39c90f3142dc74dced8f29071c38
     - new cells and wires
   * - fogbow_iqc.lef
     - 240,275 / 240,275
     - 19016f0ab3c15af005cce4ecf21ae6f8c6c34365f980efe95b16360194163499
     - same bytes
   * - fogbow_iqc.spef
     - 128,298,578 / 128,535,507
     - 651e0e29aeb4de36927a910cf686b463bbcb63501f964d81bca82c59372b65dc
     - new and touched nets
   * - fogbow_iqc.v
     - 13,466,264 / 13,473,586
     - c2f490d74daa3c145a2a0ef6ae7c50df39292c66310ed5c549c376ebef9a6fed
     - new cells
   * - fogbow_iqc_slow.lib
     - 1,018,310 / 1,018,311
     - 0f46e8d06ea586a4819a054df3b46d7acc439623697e50c18adff6bb33d5b4d7
     - area 14,672.160 to 14,677.295 um2, pin loads and arc values
   * - fogbow_iqc_fast.lib
     - 1,015,782 / 1,015,782
     - 4bcd1a965fd53a9e01a56c573e4fa82e5c01ee61172872ec51a6091473349d14
     - as the slow view
   * - fogbow_iqc_func.sdc
     - 539,281 / 539,281
     - 6cc33d446dfd6c7a79ce14d4768703ee85d4b66d62c8c78b3c87bb0dcb0f9b98
     - same bytes
   * - fogbow_iqc_shift.sdc
     - 510,146 / 505,658
     - 3bade493b4a0dc63b77c6248a9ef57e43bf73f93829891d135020c2353324ae5
     - reference pin ``u_solver/pending[78]`` in place of ``u_solver/candidate[15]``
   * - pins.order
     - 32,579 / 32,579
     - 8a7d8c228b92745166ca92b3dbbaba00a35586fc12e953a16959b24e3acc8ff5
     - same bytes

The views of 1.1 in this run are those of the release runs of 1.0.1 and 1.1: the netlist, LEF, both Liberty views, both SDC files and the pin order file have the SHA-256 sums of the record "Release runs from clean checkouts: 1.0 and 1.0.1"; the SPEF differs only in its ``*DATE`` line and the GDS in its time stamps. The shift SDC of the ECO counts its port budgets from another register because the five new clock sinks move the mean arrival in shift mode, and the register nearest it is now ``u_solver/pending[78]``. The func SDC kept its reference register.

.. image:: eco.png
   :alt: The ECO's new cells and the nets that they touch, highlighted over the placement, between the preamble SRAM and the accumulator banks

The routed layout of 1.1 is runs/route.png.

What this run leaves open
-------------------------

- A ``make signoff`` of 730c7c6 in one run from a clean checkout. This run's first invocation, on 9053683, built the flow of 1.1 and the ECO's synthesis, and its second, on 730c7c6, reused them by their content stamps.
- Mutants in both configurations, and assertion-faults, as listed in signoff/pending.
- The ECO's hold margin of +0.7 ps at FF on a new scan link.
