First release run of 1.3
========================

This record covers the first release run of 1.3: one ``make signoff THREADS=14 SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of commit bf409a9, with an empty build folder and an empty HOME, alone on the machine (15 cores, 48 GiB), from 21:59:50 on 2026-12-27 to 00:58:44. It built the design from synthesis to GDS and views, ran ``signoff run`` and every own script. It is not a release: make signoff failed (see Verdicts), so ``signoff run --release`` was not run, runs/signoff.csv was not renewed and no tag was set.

Commit bf409a9 differs from the flow of the 60.48 um fence run (run record "The routed ECO on the low-drive layout") in the clock-tree stage, the global route stage and the routed ECO's second round:

- The clock-tree stage also splits a clock net whose farthest sink is over 90 um from its buffer, and places a driver copy on the line from its driver to its sinks where the longer of its input wire and its farthest output wire is least, instead of beside the driver (commit 3d2cb41). In the fence run, clk_copy_6 stood beside the buffer that it copied and drove three leaf buffers up to 144 um away, at 91.7 ps of slew at SS once routed.
- The routed ECO's second round upsizes clock drivers over 55 ps instead of 60 (3d2cb41).
- Before each legalization, a solver cell that repair left sticking out of the fence is shifted inside it; before each hold repair at global routing and in the routed ECO, scan links under the margin get delay cells of their own; a failed incremental global route is replaced by a full one (80528ce, design review DR-43 and DR-44).

Two earlier starts
------------------

- 19:49, commit 3d2cb41: stopped by hand during synthesis, since its signoff/pending still held the cell area goal's row, under which nothing would fail once the area met the goal (62de609 removed it).
- 19:50, commit 62de609: the global route stage stopped at 20:16 with DPL-0017. Repair had upsized u_solver/u_regfile/_18000_ about its centre, which put it 108 nm outside the fence's west edge. Shifted inside, the same database legalized with no cell moved over 19.4 um. The incremental global route after that repair then stopped with GRT-0228 (an edge usage of 65535 against 3,300 at gcell (308, 145), x 175.6 um, y 82.7 um), and hold repair had stalled before it for 280 iterations on one scan link (u_tap_output/gen_tap[20].value[5] QN to the SI pin of gen_tap[21].value[4], +4.4 ps at FF against the 10 ps margin). With that link padded by a delay cell first the stall went, but GRT-0228 came again at the same gcell; with a full global route in its place the stage ended on that database with setup -11.3 ps at SS (estimate). Those three changes are commit 80528ce; the run below is the third start.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - about 120 (21:59:50 to 22:01:49)
   * - floorplan, macros, pins, taps, grid, region, scan, port registers
     - 79
   * - global placement, scan stitching, detailed placement
     - 417
   * - clock trees
     - 545
   * - clock ECO
     - 211
   * - global route with repair
     - 789
   * - detailed route (clean)
     - 1,759
   * - routed ECO, two rounds
     - 3,749
   * - fill, final database
     - 140

Placement was that of the fence run: the clock-tree stage printed the fence run's tree before its own changes (skew 96.6 ps at SS), and with the new copies the clock ECO stage's tree read a clk skew of 99.0 ps at SS (110.5 in the fence run), the port register farthest from the clk mean 33.8 ps, the worst estimated clock pin slew 43.5 ps. The clock-tree stage split 11 nets, 4 of them by length alone. clk_copy_6 now stands at (88.2, 15.3) um, between its driver and its three leaf buffers.

Global route read setup -65.5 ps at SS before repair and -1.9 ps after it (-26.8 ps in the fence run), hold +10.0 ps at FF. Its incremental route failed once after the first repair (GRT-0228) and the stage routed every net again; the two slew rounds and the second hold repair routed incrementally. Scan links under 10 ps of hold got 186 and 16 delay cells before the two hold repairs. The detailed route ended clean.

The routed ECO's first extraction read setup -18.1 ps at SS, hold -1.7 ps at FF, 32 clock sinks over 55 ps (worst 88.3 ps, lane 0's add clock root net in the solver fence), 4 nets over the slew limit and no port register over 45 ps from the clk mean. Its first round split five clock nets, padded 7 scan links and repaired setup and hold (69 cells new, moved or resized, 147 nets touched, 15 of them clock nets), and routed the block again, clean. The second extraction read setup +6.0 ps, hold +2.6 ps at FF, 5 clock sinks over 55 ps (worst 71.3 ps, lane 0's round clock root net), 12 nets over the slew limit; the second round upsized two clock drivers, repaired slew and hold (10 cells, 20 nets, 4 of them clock nets) and routed the block again, clean. The final extraction read setup +5.4 ps at SS, hold +13.6 ps at SS and +4.0 ps at FF, 5 clock sinks over 55 ps with the worst at 68.4 ps, and 3 pins over the 320 ps slew limit (register-file selects, 323.8 to 328.8 ps).

Hold buffers
------------

``make hold-buffers`` on this run's stage databases: 1,093 in the final layout, under the bound of 1,200 (clock ECO stage 717, global route 316, of which 203 are scan link delay cells, routed ECO 60, of which 7). The fence run had 1,333 (836, 408, 89).

Verdicts
--------

``make signoff`` ended at 00:58:44 (2 h 59 min) and failed; the sign-off command had ended at 00:52. Its summary lines, with the command's checks, are in runs/27_make_signoff_summary.txt. ``signoff run``:

.. code-block:: text

   SIGNOFF FAIL fogbow_iqc (not signed off): 26 passed; failed: electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst u_solver/u_regfile/_17070_/B2 0.3288 ns (at most 0.32), u_solver/u_regfile/_17018_/A 0.3274 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over (the same pins)

Every other check of the command passed: lock, placement, size, structure, design, grid, lvs, equiv, crossings, parasitics, slack (42 of 42: setup and hold in both modes at every corner), corners, bench (15 of 15), macros, power, routing, coverage, ir, exceptions, clocks, constrained, sdc, drc (58 of 288 windows, as in every run), gatesim, rtl and goals (5 of 5, power_mw and cell_area_um2 among them). Mutants stayed at 80% of 30 (listed in signoff/pending). The record check did not compare, since the run wrote runs/signoff.csv in its clone (``--record``); main's runs/signoff.csv still holds release 1.2's figures.

Own scripts: frozen-netlist, reset-x, scan-shift, msub-dependency, netlist-cycles, slvt-share (20.2% of 59,052 cells), outline, port-skew (clk 42.5 ps from the mean at SS against 50, tree gap 4.6 ps against 30), hold-buffers (1,093 against 1,200) and views-check pass. clock-slew fails: three tree pins over 60 ps at SS, all on lane 0's round clock in the solver fence, clkbuf_2_0__f_u_solver/gen_lane[0].u_lane/round_clk/A at 68.4 ps, leaf_copy_15/A at 68.1 ps and leaf_copy_16/A at 62.2 ps (63.9 and 63.6 ps at TT). Their driver, clkbuf_0 of that clock, was split in the routed ECO's first round (83.7 ps at its first extraction) and upsized in the second (71.3 ps), and the block's route after the second round left it at 68.4 ps. The long south-band net of the fence run is gone: no pin outside the solver fence is over 60 ps. assertion-faults fails as in the runs before: 133 of its 136 fault patches fire their assertion (signoff/pending).

Against release 1.2
-------------------

The table is runs/27_compare_1_2.rst, written by flow/analysis/release_compare.py from the report.json of release 1.2's ``--release`` run (ECO configuration) and of this run's ``signoff run``:

.. include:: 27_compare_1_2.rst

Power fell from 55.19 to 46.02 mW (-16.6%): the macros from 41.13 to 30.38 mW (the bank clock gates), combinational logic from 5.00 to 3.33 mW (the low-drive cells), leakage from 1.10 to 1.04 mW, while the clock network rose from 5.26 to 8.57 mW (more gate clones and clock buffers, DR-39). Cell area fell from 7,930.8 to 7,159.9 um2 (-9.7%), placed cells from 60,673 to 59,052, hold buffers from 4,094 to 1,093. Setup at SS is +5.4 ps against +41.4 ps, hold at FF +4.0 ps against +0.7 ps, IR drop 0.78% against 1.21%, and SLVT 20.2% of cells against 15.1%.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - fogbow_iqc.gds
     - 124,502,002
     - 132e3cdde3c5ff71501f1353f2a334920dbb1dc8b93a4a83499a412a3b6d1798
   * - fogbow_iqc.lef
     - 239,814
     - b1cfdebbd5f09966447128efc869834e1a6675583cad5e7f9c2ef000ade3a091
   * - fogbow_iqc.spef
     - 128,362,809
     - 242f5e92da359188647fc8b377c5622af5b97de9514492b4b96dfbcc90d5b77d
   * - fogbow_iqc.v
     - 13,332,997
     - bec895fdb91a5152c854cf493f1d844681083722a5ead4580c211421698619a7
   * - fogbow_iqc_slow.lib
     - 1,018,640
     - 7de68d1a2e17c596ad82968aea111fc98e41f4a5d3d0fa3c85c6458cf118a86c
   * - fogbow_iqc_fast.lib
     - 1,016,262
     - 3cd21b1f7be83438b1e7c63fde87d57946f095311773ced527dda455dc9a9b7a
   * - fogbow_iqc_func.sdc
     - 547,435
     - 49e572eb0b64889d513dcdb289c5f867db06b13da96f61b510fac6036d134795
   * - fogbow_iqc_shift.sdc
     - 518,300
     - 806278dd8610362bb43d400166e96f73136088e27982c052d825f1748f1b215c
   * - pins.order
     - 32,579
     - 8a7d8c228b92745166ca92b3dbbaba00a35586fc12e953a16959b24e3acc8ff5

The pin order file is the same bytes as release 1.2's. Every other view is of the new layout, and they were not compared with release 1.2's line by line; the integration notes were not brought up to date from them, since this run is not a release.

.. image:: route_release_1_3_first.png
   :alt: Routed fogbow_iqc of the first release run of 1.3, drawn by make route-image from its final database


A last repair on this run's routed database
-------------------------------------------

After the run, a last repair that resizes only and routes the touched nets between the kept wires (flow/last_repair.tcl, now called by the routed ECO stage after its rounds) was run on this run's routed ECO database with its final extraction, in sessions of their own on the same machine: the register-file select driver u_solver/u_regfile/wire10216 went from BUFx3 to BUFx4, and the root buffers of lane 0's add and round clocks from BUFx12f to BUFx16f. Their 6 nets were routed again between the kept wires, clean in about 17 minutes on 14 threads (1,195 s on 5 in a first try). The extraction then read no pin over the slew limit, setup +5.4 ps at SS and hold +4.0 ps at FF as before, but lane 0's round clock pins at 65.9 ps (clkbuf_2_0__f) and 65.5 ps (leaf_copy_15) and 59.3 ps (leaf_copy_16): upsizing their driver took 2.5 ps off, since their wires through the solver fence set their slew. A try that also gave those two clock nets a rule of double width and spacing did not route: global routing dropped the rule on the round clock net for congestion (GRT-0273), and the detailed route stood at 153 violations after 40 minutes, when it was stopped. The electrical miss is therefore mended in the flow, as far as this database shows, and the clock slew miss is not.

What this run leaves open
-------------------------

- The run is not a release: the command failed electrical and the own script clock-slew failed, both on limits that release 1.2 met. ``signoff run --release`` was not run, runs/signoff.csv was not renewed and v1.3 was not tagged.
- Electrical: 3 register-file select pins over the 320 ps slew limit at SS (323.8 to 328.8 ps), left by the routed ECO's second round, which routes the whole block again after repairing 12 such nets, with nothing after that route to repair what it moves.
- Clock pin slew: three pins on lane 0's round clock in the solver fence, 62.2 to 68.4 ps at SS, for the same reason and because clock nets in the packed fence route at up to twice their estimate.
- The last repair (above) mends the slew pins on this database; it has not run inside a full run of the flow. Lane 0's round clock in the solver fence needs shorter or wider wires, not a larger driver: its leaf copies stand up to 39 um from the root buffer, inside the packed fence.
- The worst paths were not read from this run's reports into this record, and the integration notes' figures (insertion delays, transitions, power, scan chains) were not renewed.
- assertion-faults: 133 of 136 (signoff/pending).
- Mutants: 80% of 30 against 85% (signoff/pending).

