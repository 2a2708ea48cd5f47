Release run of 1.2
==================

Release 1.2 is release 1.1 with the SATURATED event added as an ECO on its layout (run record "Functional ECO: the SATURATED event"). Release 1.2 is commit 730c7c6 (tag v1.2).

Its release run is one ``make signoff THREADS=8 SIGNOFF_ARGS="-j 6"`` in a fresh clone of 730c7c6, with an empty build folder and an empty HOME, on a new machine of the same kind (15 cores, 48 GiB), in one invocation from 20:03 to 00:19 on 2026-12-26 and 27. It built release 1.1 from synthesis to GDS and views, the ECO's patched copy and its synthesis, the ECO stage on 1.1's final database and the ECO's views, ran ``signoff run`` on both configurations and every own script on both layouts. ``signoff run --release`` ran on each configuration with its own ``--out`` and 5 cores, in the same clone, started by a watcher as soon as make started its own run of the command on that configuration: 22:53 to 00:05 for 1.1, 23:24 to 00:35 for the ECO. The four runs of the command shared the machine from 23:24, at a load of about 24, with the consequence given under Verdicts.

Beside it, from 20:08 to 20:23, CI on a fresh clone of 781483e, which adds the patched model's tests to CI and changes nothing that make signoff reads: CI PASS in 899 s.

The first release run
---------------------

Before this, the release run of 1.2 was made in two invocations of make in one clone on another machine of the same kind, and its ECO configuration's ``--release`` run had not ended when that machine was replaced:

- 16:04 to 18:22, commit 9053683. Synthesis and every stage of 1.1 to the final database, its GDS and views, the ECO's source copy, its synthesis and its edit list. The placed, clock-tree, global-route, routed, routed-ECO, fill and final databases were the same bytes as those of the release run of 1.1. Then both runs of the sign-off command stopped at once: their recipe escaped the shell's variables twice, and bash read ``$$(grep`` as a syntax error. The ECO stage never started: its rule named build/flow/final.spef, which the final stage writes but no rule made, so make had given up on the ECO when it read its goals.
- 18:27 to 19:23, commit 730c7c6, which mends the recipe and gives the SPEF a rule, and changes nothing else. Every stage of 1.1 was up to date by its content stamp. The ECO stage, the ECO's views, both runs of the sign-off command and all own scripts ran in this invocation.

That run gave the verdicts and figures that the one-run release run below gave again; its 1.1 ``--release`` run gave SIGNOFF FAIL, 28 passed, failed: mutants.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds, this run
     - Seconds, first release run
   * - floorplan, pins, taps, grid, region, scan, port registers
     - 119
     - 85
   * - global and detailed placement
     - 531
     - 459
   * - clock trees, clock ECO
     - 435, 107
     - 409, 103
   * - global route with repair
     - 1,154
     - 1,088
   * - detailed route
     - 3,047
     - 2,328
   * - routed ECO of the flow, two rounds
     - 4,299
     - 3,017
   * - fill, final database
     - 216
     - 155
   * - functional ECO (eco/eco.tcl)
     - 1,704, beside two runs of the command
     - 1,040

This machine's detailed router took 31% longer than that of the first release run, and the routed ECO's first round 67 minutes. The stages print the figures of the first release run and of the release run of 1.1 (run record "Release run of 1.1"): the routed ECO's lines (setup +42.1 / +401.0 ps, hold +25.1 / +4.2 ps at SS / FF after its second round), the functional ECO's lines (53 cells patched, 18 swept, 55 added in all, 142 nets to route; final setup +41.4 / +401.0 ps, hold +19.0 / +0.7 ps at SS / FF) and the views' checksums below. The databases of the first release run could not be compared byte for byte, since its machine is gone; the views that the final databases write (netlist, LEF, both Liberty views, both SDC files, pin order) are the same bytes.

Verdicts
--------

``make signoff`` ended at 00:19 and failed, as it must while anything is open. Its summary is runs/23_make_signoff_summary.txt; the lines that differ from PASS:

.. code-block:: text

   eco-signoff-run FAIL:  (exit 137)
   signoff-run OPEN: SIGNOFF OPEN fogbow_iqc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0)
   assertion-faults FAIL: assertion-faults: FAIL: 130 of 133 faults fired their assertion

Every own script passed on both layouts (reset-x, scan-shift, msub-dependency, netlist-cycles, slvt-share, outline, port-skew, clock-slew, views-check, and frozen-netlist on 1.1's synthesis, eco-assertion-faults on the ECO's RTL), but assertion-faults of 1.1, which fails on the three patches listed in signoff/pending. The figures of every own script are those of the first release run.

The run of the command on the ECO configuration did not end: the kernel's out-of-memory killer stopped it at about 23:30, some six minutes in, after its checks lock, size, structure and design had passed. The process that it stopped held 7.3 GB. At that time the machine held four runs of the command (make's on each configuration and the two ``--release`` runs that a watcher had started beside make) and the ECO's own scripts, in 47 GB and no swap. That is a fault of how the release run was laid out, not of the command or the design: four runs of the command at once need more memory than this machine has. The same command, ``signoff run signoff/fogbow_iqc_eco.toml -j 6``, was run again in the same clone from 00:03, into build/signoff/fogbow_iqc_eco_repeat, on the files that make had built:

.. code-block:: text

   SIGNOFF OPEN fogbow_iqc-eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults

It ended at 00:56 with the figures of the first release run's ECO sign-off (setup +41.4 ps, hold +0.7 ps, cell area 7,930.8 um2, 55.2 mW).

``signoff run --release``, each with its own ``--out`` and 5 cores, on the results of make's run:

.. code-block:: text

   SIGNOFF FAIL fogbow_iqc (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL fogbow_iqc-eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

The release bars allow nothing open, so the listed mutants miss fails there. Every run of the command ran its record check without ``--record`` and found 18 of 18 figures within the bounds of runs/signoff.csv, so the file stays as it is. The ECO's mutants check drew the same mutants as 1.1's and left the same survivors.

The ECO against its targets
---------------------------

.. list-table::
   :header-rows: 1

   * - [frozen] figure
     - Target
     - Release run (``--release`` run of the ECO configuration, check frozen 6 of 6, goals 6 of 6)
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

``make eco-new-paths`` (eco/new_paths.tcl, OpenSTA) on this run's ECO database and SPEF in func mode, through the output pins of the 55 new cells and into the input pins of the five new registers; its output is runs/23_eco_new_paths.txt. The first release run's table, read by hand on its database, had the same slacks.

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
     - c721643470b04856170b3838276cbe4cac3683732857cbfc04277a91f13f5106
     - new cells and wires
   * - fogbow_iqc.lef
     - 240,275 / 240,275
     - 19016f0ab3c15af005cce4ecf21ae6f8c6c34365f980efe95b16360194163499
     - same bytes
   * - fogbow_iqc.spef
     - 128,298,578 / 128,535,507
     - e2e5c11331dfb757346750b274512f8f40b03a8eaf5ed19d32d4816ecdce1821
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

The checksums are those of this run's views. Every view of both sets has the size that it had in the first release run, and all but the GDS and the SPEF, which carry the time of the run, have the same SHA-256 sums as there. The views of 1.1 in this run are those of the release runs of 1.0.1 and 1.1: the netlist, LEF, both Liberty views, both SDC files and the pin order file have the SHA-256 sums of the record "Release runs from clean checkouts: 1.0 and 1.0.1", and the GDS and SPEF their sizes. The shift SDC of the ECO counts its port budgets from another register because the five new clock sinks move the mean arrival in shift mode, and the register nearest it is now ``u_solver/pending[78]``. The func SDC kept its reference register.

.. image:: eco.png
   :alt: The ECO's new cells and the nets that they touch, highlighted over the placement, between the preamble SRAM and the accumulator banks

The routed layout of 1.1 is runs/route.png.

What this run leaves open
-------------------------

- make's own run of the command on the ECO configuration, which the out-of-memory killer stopped. The same command was run again in the clone on make's files (see Verdicts), and the ``--release`` run of the ECO configuration ran every check to its end; a ``make signoff`` in which both runs of the command end within the one invocation has not been made of 730c7c6. ``make signoff`` alone runs two runs of the command and the own scripts side by side, as in the first release run's second invocation, which ended within the machine's memory.
- Mutants in both configurations, and assertion-faults, as listed in signoff/pending.
- The ECO's hold margin of +0.7 ps at FF on a new scan link.
