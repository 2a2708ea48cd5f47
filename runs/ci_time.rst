CI time
=======

``make ci`` ran its parts one after another: the model tests and vectors, the signoff function checks (lock, design, bench, coverage, mutants), synthesis, the floorplan stages, placement with its report, the floorplan check and the early run. In CI that took 24 to 27 minutes against an aim of 20. The function checks need no flow, and the place report, the floorplan check and the early run only read the placed database, so they need not wait for each other.

Change
------

``make ci`` now starts its parts with ``make -j -k`` (commits a9169b1 and 31e35ac):

- The function checks run beside synthesis and placement. They get the cores that the flow leaves, ``SIGNOFF_JOBS`` = ``nproc`` - ``THREADS``, which is 7 of the CI machine's 15.
- The flow keeps ``THREADS`` = 8, as in sign-off.
- The place report, the floorplan check and the early run start together on the placed database. ``make ci`` still fails on any of them, and every part runs even when another fails.
- The partial signoff runs write to folders of their own (``build/signoff/function``, ``build/signoff/bench``), so that they never empty the folder of the full sign-off run.
- The ORFS synthesis make runs with ``-j 1``. Its rule for ``1_2_yosys.v`` and ``1_2_yosys.sdc`` is not grouped, and the first parallel run started two yosys runs at once and failed.

No check was left out or changed, and no flow setting changed. The runs at 3 and at 8 threads below wrote byte-identical global and detailed placement databases, and the place report of the run at 8 threads equals that of the last serial CI run. So the thread count does not move the placed result, and CI's placed figures are those of the sign-off flow.

Times
-----

The times before are those of the last serial ``make ci`` in CI, at 8 threads with signoff on all 15 cores. The times after are from one ``HOME= .ci/run`` at commit dda7ca0 from an empty build folder, at CI's thread counts (8 for the flow, ``-j 7`` for signoff), on the shared build machine. Its load average was 8.4 when the run started and 13 to 18 during it, with other work on the machine, so CI's own machine should do no worse.

.. list-table::
   :header-rows: 1

   * - Part
     - Before, serial (s)
     - After, side by side (s)
   * - Packages
     - not timed
     - 6 (package lists cached)
   * - Model tests and vectors
     - about 5
     - about 5, beside the rest
   * - Function checks (bench, coverage, mutants)
     - 461 (246, 286, 461)
     - 651 (263, 268, 650)
   * - Synthesis
     - 153
     - 149
   * - Floorplan stages
     - 95
     - 83
   * - Global placement (8 threads)
     - 508
     - 555
   * - Stitching and detailed placement
     - 56
     - 55
   * - Place report
     - 75
     - 61
   * - Floorplan check
     - 10
     - 13
   * - Early run
     - 66
     - 62
   * - ``make ci``
     - about 1,430
     - 908
   * - ``.ci/run``
     - 24 to 27 min
     - 15 min 12 s

Before, the parts added up. Now ``make ci`` takes the longer of the function checks and the flow path, which is synthesis, the floorplan stages, placement and the longest of the three placed checks: 906 s against 651 s in this run. Global placement is the largest part and does not gain much from threads here: 460 s at 3 threads and 615 s at 8 on the loaded machine, against 317 to 508 s at 8 in earlier runs.

Before it, the parallel ``make ci`` of commit 31e35ac was run once at ``THREADS=3 CI_CORES=6`` (signoff at ``-j 3``) with the machine at a load average of 15 to 17. It passed in 19 min 4 s for the whole script, with the function checks the longest part at 1,137 s. Run alone at ``-j 7`` on the loaded machine, the function checks took 700 s.

Not checked: a run on the CI machine itself.
