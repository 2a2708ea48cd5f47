Clock pin slew in the solver fence
==================================

This record covers the layout run of commit b898f53: the routed ECO stage, whose two rounds now both split clock nets over 55 ps at SS, and the last repair stage, which now buffers a signal net whose driver has no larger cell, laid out release 1.3's RTL again from the detailed route of the release run of 1.3 (run record "Release run of 1.3"), followed by fill, the final stage, the views, ``signoff run`` and every own script.

How it was run
--------------

In a fresh clone, the build folder was given the databases, logs and input stamps of the release run of 1.3 up to and including the detailed route (5_2_route), copied with their dates. Those stages' inputs are the same bytes at b898f53 as at e4c01e6 (the RTL, the constraints and every flow script before the routed ECO are unchanged), so make ran none of them again. Then, at 14 threads as in the release run, with an empty HOME:

- ``make build/flow/5_3_eco.odb THREADS=14`` at 1028f42 (the routed ECO change), 04:02 to 05:09 on 2026-12-29;
- ``make signoff THREADS=14 SIGNOFF_ARGS="--record -j 8"`` at b898f53, 05:14 to 06:20, which ran the last repair stage, fill and final, wrote the views and ran the sign-off command and the own scripts;
- ``signoff run signoff/fogbow_iqc.toml --release`` in the same clone, with its own output folder.

Between 1028f42 and b898f53 only flow/last_repair.tcl and the plan changed, neither an input of the routed ECO stage. The routed ECO database came out the same bytes (md5 ddcd88ef2aabecc5db38ec4185a9731f) as that of the trial of a split in the second round, run at 14 threads from the same detailed route a day before (run record "Release run of 1.3", section "A split in the second round too"). During the routed ECO a test of the new last repair ran at 4 threads on that trial's database, and CI ran beside the sign-off command. Stage times: routed ECO 3,972 s, last repair 793 s, fill 33 s, final 156 s.

This is not a release run: its first stages were not run again. A make signoff of b898f53 from an empty build folder was started at 06:28 and is reported in the section "From an empty build folder" when it ends.

The routed ECO
--------------

.. code-block:: text

   CLOCK routed ECO round 1, extracted, 19 clock sinks over 55 ps at SS, worst 142.7 ps
   ECO clock pin leaf_copy_26/A at 110.0 ps: clk_copy_12 copied as clk_split_2 for 2 of 6 sinks at (184.9, 55.7), longest wire distance 24.2 um
   ECO round 1: 35 new, moved or resized cells, 78 nets touched, 11 of them clock nets, so every signal net is routed again
   TIMING routed ECO round 2, extracted, slow: setup WNS 3.7 ps TNS 0.0 ps, hold WNS 18.5 ps TNS 0.0 ps
   TIMING routed ECO round 2, extracted, fast: setup WNS 308.2 ps TNS 0.0 ps, hold WNS 4.1 ps TNS 0.0 ps
   CLOCK routed ECO round 2, extracted, 4 clock sinks over 55 ps at SS, worst 86.0 ps
   ELECTRICAL routed ECO round 2, extracted, 9 max slew and 0 max capacitance violations
   ECO clock pin leaf_copy_26/A at 86.0 ps: clk_copy_12 copied as clk_split_5 for 3 of 4 sinks at (208.4, 77.0), longest wire distance 20.5 um
   ECO round 2: 8 new, moved or resized cells, 17 nets touched, 3 of them clock nets, so every signal net is routed again
   TIMING routed ECO after round 2, extracted, slow: setup WNS 5.2 ps TNS 0.0 ps, hold WNS 18.2 ps TNS 0.0 ps
   TIMING routed ECO after round 2, extracted, fast: setup WNS 311.0 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
   CLOCK routed ECO after round 2, extracted, 0 clock sinks over 55 ps at SS, worst 0.0 ps
   ELECTRICAL routed ECO after round 2, extracted, 12 max slew and 0 max capacitance violations

The first round is the release run's. In the second, clk_copy_12's net, which the release run's second round only upsized (80.6 ps after it), was split by groups: its three eastern leaf copies went to a copy of the driver at (208.4, 77.0) um. The block's route after the round left every clock sink under 55 ps, and 12 pins of one scan_en branch over the 320 ps slew limit.

That branch, net8729, runs from wire8745, a BUFx24 at (212.8, 76.1) um, down a column of 72 pins in the solver fence: the SE pins of register-file clock gates and their clones, and the input of the repair buffer wire8744 at y = 28.9 um. Its driver's output read 33.7 ps and its farthest pins up to 330.4 ps at SS, with 26.6 fF of wire and 25.5 fF of pins: the wire, not the driver, set the slew, and no larger buffer exists.

The last repair
---------------

.. code-block:: text

   ELECTRICAL routed ECO database, extracted, 12 max slew and 0 max capacitance violations
   LAST REPAIR wire8745 (BUFx24_ASAP7_75t_L) on net8729: last_slew_buffer_1 for 37 of 72 sinks at (211.9, 52.9), longest wire distance 24.2 um
   LAST REPAIR last_slew_buffer_1 legalized at (209.9, 52.9)
   LAST REPAIR 1 cells resized or added, 2 nets routed again between the kept wires
   TIMING routed ECO after the last repair, extracted, slow: setup WNS 5.3 ps TNS 0.0 ps, hold WNS 18.2 ps TNS 0.0 ps
   TIMING routed ECO after the last repair, extracted, fast: setup WNS 311.0 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
   CLOCK routed ECO after the last repair, extracted, 0 clock sinks over 55 ps at SS, worst 0.0 ps
   ELECTRICAL routed ECO after the last repair, extracted, 0 max slew and 0 max capacitance violations

The net's 37 southern pins went to a BUFx24 placed halfway down the column, which the legalizer moved 2 um. The two nets were routed between the kept wires, clean after 6 iterations (165 violations after the first), with no DRT-1231, so the retry that the stage now has was not needed. The same repair at 4 threads on the trial's database, in the test beside the routed ECO, gave the same figures.

Verdicts
--------

``signoff run`` within make (runs/30_make_signoff_summary.txt holds make's summary):

.. code-block:: text

   SIGNOFF OPEN fogbow_iqc (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but mutants passed: lock, placement, size, structure, design, grid, lvs (7 of 7), equiv (6 of 6), crossings, bench (15 of 15), routing (5 of 5), power, macros, coverage, electrical (13 of 13), parasitics, slack (42 of 42), corners, drc (3 of 3, 58 of 288 windows, as in every run), ir, gatesim (22 of 22), clocks (16 of 16), exceptions, constrained, sdc, rtl and goals. Mutants stayed at 80% of 30 with the same six survivors (signoff/pending). The run wrote runs/signoff.csv (``--record``), which is now main's.

``signoff run --release`` in the same clone, on make's files (build/signoff/release_fogbow_iqc):

.. code-block:: text

   SIGNOFF FAIL fogbow_iqc (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open, so mutants, listed in signoff/pending, fails there, as for releases 1.2 and 1.3. Every other check passed again, and the record check passed 18 of 18 against the runs/signoff.csv that make's run had written.

Own scripts: clock-slew passes at func and shift, SS, TT and FF: 13,223 tree pins, worst 53.6 ps at clkbuf_leaf_31_clk/A at SS (46.7 ps at TT, 45.8 ps at FF), against 80.6 ps at leaf_copy_26/A in the release run of 1.3. frozen-netlist (345,452 lines, the digest of e4c01e6), reset-x, scan-shift (6,382 scan flops, 15 clk chains of 419 to 420, hclk chain of 90), msub-dependency, netlist-cycles (43,073 and 1,550), slvt-share (20.0% of 58,995 cells), outline, port-skew (clk 44.3 ps from the mean at SS against 50, tree gap 4.6 ps against 30), hold-buffers (1,080 against 1,200) and views-check pass. assertion-faults fails as before: 134 of 137 patches fire their assertion, and the three that copy surviving mutants reach no bench run (signoff/pending).

Against release 1.3
-------------------

The table is written by flow/analysis/release_compare.py from the report.json of the release run of 1.3 and of this run (runs/30_compare_1_3.rst):

.. include:: 30_compare_1_3.rst

The layout gains two cells (clk_split_5 and last_slew_buffer_1) and 0.6 um2. Setup at SS is 2.5 ps lower (+5.3 ps) and hold at FF 0.7 ps higher (+5.2 ps); power, IR drop and wire length are within 1%.

Worst paths: setup at SS, func, +5.3 ps, from u_solver/u_rsqrt/write$_SDFF_PP0_ to u_solver/u_regfile/gen_entry[72].value[14]$_DFF_P_/D. Hold at FF, func, +5.2 ps, on the scan link from u_solver/u_regfile/gen_entry[10].value[10]$_DFF_P_ to the SI pin of gen_entry[53].value[7].

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - fogbow_iqc.gds
     - 125,261,468
     - 5860ba22ed7e4ea0e4c4781ec35f1f6fa91a394d266423ff20b96455b4fe0888
   * - fogbow_iqc.lef
     - 239,869
     - 5187e763abcb15e2554f731bc7153f587ef77d7e99e91e2803cad9cbc3dea394
   * - fogbow_iqc.spef
     - 129,445,713
     - cc04504f00684e8a6e87188a82610d9ab92758e1bb05780e275ee1aeab7dfd00
   * - fogbow_iqc.v
     - 13,331,603
     - 5f120d12b6af251add12a11bbf9fa3068b52d18ad080fabd1992cd3f7e609c77
   * - fogbow_iqc_slow.lib
     - 1,018,638
     - 1e471d9f4c2a31b0bb158be9b17f689aaf7105a20cd470c0c0f0210e2d072a6c
   * - fogbow_iqc_fast.lib
     - 1,015,744
     - a6bbb0cccbac6bd784c8aa7c4db4416b5f1383cbe4a10d8ea4bb9c0dd106b6e7
   * - fogbow_iqc_func.sdc
     - 547,435
     - 2e77ae734c8b6a96babf1dcc4c89c9c18f59c5327a28b8525b3b6c9e97363ca6
   * - fogbow_iqc_shift.sdc
     - 493,616
     - 28b9cd4f0337a42a8619279d790558822d1d68e300252c7ef3f73098a45ea7b5
   * - pins.order
     - 32,579
     - 8a7d8c228b92745166ca92b3dbbaba00a35586fc12e953a16959b24e3acc8ff5

The pin order file is that of releases 1.2 and 1.3. ``make views-check`` passed: Liberty within 0.7 ps of the block's own timing at SS and 0.3 ps at FF, two instances timed at +332.7 ps of setup at SS and +38.6 ps of hold at FF, and 2,378 nets routed to them without a marker.

.. image:: route_clock_slew_fence.png
   :alt: Routed fogbow_iqc of the layout run of b898f53, drawn by make route-image from its final database

From an empty build folder
--------------------------

A ``make signoff THREADS=14 SIGNOFF_ARGS="--record -j 8"`` of b898f53 in another fresh clone, with an empty build folder and HOME, started at 06:28 beside this run's ``--release`` run. Its end was not read before the build machine was replaced, so its verdicts are not known. What its logs showed by 08:08: the stages up to detailed placement (3_3_place) came out the same bytes as those of the release run of 1.3, but the clock-tree stage did not: its final detailed placement mirrored 19,713 instances where the release run's mirrored 19,714, and every later stage differed. Its routed ECO, after the second round's extraction, read 8 clock sinks over 55 ps at SS (worst 120.7 ps), setup -9.6 ps at SS and hold -10.4 ps at FF. So two runs of the same commit at the same thread count from empty build folders did not give the same layout (run record "Last repair in passes").

What this run leaves open
-------------------------

- Mutants: 80% of 30 against 85% (signoff/pending).
- assertion-faults: 134 of 137 (signoff/pending).
- The new last repair's retry after DRT-1231 was not exercised: the route ended clean at the first attempt. Its parsing of the error line was run on the line of the release run of 1.3 in a scratch session, which found the pin and its net.
