Closure run: make signoff from a clean checkout
===============================================

``make final THREADS=8`` ran in a fresh clone beside the project, with an empty build folder, from commit 335f3a7. Its flow carries the clock-tree, scan order and slew changes of the run record "Clock tree, scan order and slew closure" and the final stage's rewrite of short wire ends (run record "Short wire ends in the GDS"). While it ran, the clone was brought forward to later commits. None of them changes a file that a stage had already read when the change landed: they change the routed ECO (its second round upsizes the drivers of clock nets still over 60 ps), which had not yet started, and the bench, the views, CI, the records and signoff/pending. ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` is to follow on the same build folder, where make finds every stage up to date by its content stamps.

The make signoff run of commit 53cfca7, started early in the session on the earlier flow, repeated the figures of 04d6a2d exactly through detailed routing (7,385 hold buffers at the clock tree, +33.1 ps setup and +17.5 ps hold at SS at global route, router clean after 2,698 s). It was stopped in the routed ECO, once the new clock-tree stage had been judged at global route, to give its threads to this run.

This record holds the stages that have finished. The sign-off part is still running.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time on 8 threads
     - Report
   * - global placement
     - 446 s
     - placed database identical to the 04d6a2d run's (same checksum)
   * - clock tree
     - 358 s
     - SRAMs 61 to 77 ps ahead of the flops' mean (337.9 ps at SS), hclk 8.7 ps ahead of clk at SS and 10.8 ps after it at FF, shift paths between leaves 4,180 to 742, 3,078 hold buffers, setup +29.4 ps and hold +13.6 ps at SS
   * - clock ECO
     - 108 s
     - two delay buffers ahead of each capture clock gate and one tap gate; worst port register 32.9 ps from the mean at SS
   * - global route
     - 1,021 s
     - three slew rounds (21, 19, 0 violations), setup +30.5 / +401.7 ps and hold +26.7 / +9.1 ps at SS / FF, no overflow
   * - detailed route
     - 2,008 s
     - router clean (0 violations)
   * - routed ECO
     - running
     - see below

Routed ECO
----------

The stage's own lines, each on parasitics extracted from the routed wires:

.. code-block:: text

   TIMING routed ECO round 1, extracted, slow: setup WNS 29.1 ps TNS 0.0 ps, hold WNS 9.0 ps TNS 0.0 ps
   TIMING routed ECO round 1, extracted, fast: setup WNS 406.7 ps TNS 0.0 ps, hold WNS -9.5 ps TNS -12.3 ps
   CLOCK routed ECO round 1, extracted, 55 clock sinks over 55 ps at SS, worst 204.3 ps
   ELECTRICAL routed ECO round 1, extracted, 0 max slew and 0 max capacitance violations
   TIMING routed ECO round 2, extracted, slow: setup WNS 31.2 ps TNS 0.0 ps, hold WNS 12.1 ps TNS 0.0 ps
   TIMING routed ECO round 2, extracted, fast: setup WNS 402.7 ps TNS 0.0 ps, hold WNS -6.0 ps TNS -28.3 ps
   CLOCK routed ECO round 2, extracted, 9 clock sinks over 55 ps at SS, worst 109.6 ps
   ELECTRICAL routed ECO round 2, extracted, 0 max slew and 0 max capacitance violations

No max slew violation is left after routing, against 126 in the first round of the 04d6a2d run. The clock sinks over 55 ps are register-file entry leaves in the solver fence, but for one tree buffer input in each round. The worst, a leaf of entry 32's clock gate, was 204.3 ps with 38 fF of routed wire for eight flops spread over 23 x 44 um. The first round split it and eleven others (a copy of the leaf buffer beside it for the farther half of the sinks), and the second round upsized the three drivers still over 60 ps. The leaf of entry 74 that was 109.6 ps before its upsizing is expected to stay over 60 ps.
