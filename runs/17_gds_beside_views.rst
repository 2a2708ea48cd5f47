GDS stream in a folder that holds the views
===========================================

In the release run (run record "Release run: make signoff with the late clock gate raised") the GDS step stopped once because the build folder already held the block's LEF view from an earlier ``make views``: the GDS stream (the flow's def2stream script in KLayout) reads every LEF in the DEF's folder, and the view defines a second MACRO fogbow_iqc.

Fix
---

``make views`` now writes the block's LEF view to build/flow/abstract/fogbow_iqc.lef, away from final.def, and links it into build/flow/views as before. The flow's own abstract (final.lef, written by the final stage for the LEF view script to read) stays beside the DEF, as it did in every run so far.

Test
----

In a scratch folder with the release run's final.odb, final.def, final.lef and final.gds (commit of this record, THREADS=8):

1. ``make FLOW_DIR=... -o .../final.odb -o .../final.gds .../abstract/fogbow_iqc.lef`` wrote the LEF view; it equals the release run's view byte for byte.
2. With the view in abstract/, final.gds was removed and made again (``make -o .../final.odb .../final.gds``). The stream log ends with ``[INFO] No orphan cells in the final layout``; the new GDS has the release GDS's size, 123,322,668 bytes, and differs from it in 978 bytes, the time stamps that GDS writes into its header and into each cell.
3. The same step with a copy of the view put back beside final.def fails, as in the release run::

     ERROR: RuntimeError: Duplicate MACRO name: fogbow_iqc (inside MACRO) (line=8, cell=, file=fogbow_iqc.lef) in Layout.read
     make: *** [Makefile:115: .../final.gds] Error 1

Release 1.0 (commit f04084a) keeps the weakness; release 1.0.1 (commit 34b28bf) carries the fix.
