Short wire ends in the GDS
==========================

The final stage writes the database and its DEF, and the Makefile streams the GDS from that DEF with KLayout (the flow's def2stream.py). In the make signoff run (record "Make signoff from a clean checkout") signoff's lvs and drc both found 12 wires of the database missing from the GDS, all on M2, and KLayout warned 13 times while reading the DEF::

   fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS: on M2 at 118.554 10.143 um, on M2 at 200.634 20.943 um, ...
   Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), first point 803700,83772) (line=472672, cell=, file=final.def)

Cause
-----

The router writes a segment of 3 nm with no extension at some wire ends. It writes it as a path of its own, such as ``NEW M2 ( 146490 53577 ) ( 146493 * 0 )`` in a DEF written from 5_2_route.odb, and in that form the database and KLayout draw the same shape. extract_parasitics orders each net's wire into long paths and joins the 3 nm segment onto the run before it, so that the DEF of the make signoff run holds ``( 200925 20943 ) VIA23 ( 200640 * ) ( 200637 * 0 )`` on M2. The routed ECO stage of that run saved its database after an extraction, and the final DEF held 13 such ends.

The database draws each segment of a run with its own extensions. The segment from 200925 to 200640 takes the default half width (9 nm) at 200640, so the wire ends at 200631, and the 3 nm segment lies inside it. KLayout draws the run as one path with the extensions of its two end points only and ends it at 200637. The 6 nm between them are the missing wire (signoff places each at its centre, 200.634). In 12 of the 13 ends nothing else covers that piece. The 13th (net4665) is a first segment at a via, where the via's M2 covers it.

Note that the form ``( 200640 * 3 )`` also ends the path at 200637. It would match the old GDS, but it would take 6 nm off the database's wire, which the router had checked.

Fix
---

The final stage now runs flow/wire_ends.tcl after loading 5_4_fill.odb and before it writes the database and the DEF. The script decodes every net's wire, finds in each run of three or more points on one layer a first or last segment that is shorter than half the wire width while its end extension is also shorter, and writes the wire again without that point. The point before it takes the extension that keeps the shape: the default for the 12 last segments (``VIA23 ( 200640 * )``) and 6 nm for the first segment of net4665 (``VIA23 ( * * 6 ) ( 129177 * 0 )``). Terminals and patches on the dropped point move to the kept one. The script compares the union of each rewritten net's wire segments and patches per layer, and its vias, before and after, prints the ends by layer and stops the flow on an end it cannot rewrite (one that turns a corner, ends at a via or carries a branch), on a changed shape, or on a wire with mask colours. The Makefile's GDS rule now also fails when KLayout's log holds a 'Joining path' warning.

The routed ECO stage has kept the router's database since commit 5887427, so a fresh run may not have any such end. The script found none in 5_2_route.odb as read, and 15 on M2 after extract_parasitics in the same session (12 of them in nets of the 13 above). It stays in the flow because a database saved after an extraction brings them back.

Runs
----

Every run used 2 threads. The inputs were copies of 5_4_fill.odb and 1_synth.v from the build folder of the make signoff run, so the routing is that of commit 04d6a2d with its lost patches, and only the missing-wire items of lvs and drc are judged here. ``make THREADS=2 -o build/flow/5_4_fill.odb final`` ran the final stage of commit f3870ae and streamed the GDS. The same command at commits c3da82a (colour check) and cd7a28f (patches in the shape comparison) wrote a byte-identical DEF. The stage's own timing report is that of the make signoff run (setup WNS +38.8 ps at SS, +374.5 ps at FF)::

   ENDS rewritten net14215 on M2 at 200.637 20.943 um
   ENDS M2: 13 short ends rewritten
   ENDS 13 short ends rewritten in 13 nets, 0 failed

The re-encoding was first checked on every net: decoding and encoding each wire unchanged gave the same opcodes and data for all 64,124 nets of 5_2_route.odb (42,974 of them with patches) and all 64,816 nets of the final database (the point properties, which extraction writes again, aside).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (final database of the make signoff run)
     - After (final stage of f3870ae, c3da82a and cd7a28f)
   * - Short ends rewritten
     - (step not in the flow)
     - 13 on M2, in 13 nets
   * - KLayout 'Joining path' warnings
     - 13
     - 0
   * - Database M2 wire of the 13 nets missing from their GDS paths
     - 13 pieces
     - none
   * - GDS paths of the 13 nets outside the database's wire
     - none
     - none
   * - signoff lvs, gds/wires
     - 12 wires missing, all on M2
     - 0 missing
   * - signoff lvs, other items
     - 6 of 6 passed
     - 6 of 6 passed
   * - signoff drc, gds/wires
     - 12 wires missing (make signoff run)
     - 0 missing
   * - signoff drc, rules
     - M2.S.6 661, M3.S.6 2,225, V1.M2.EN.2 18,352, V1.S.3 6 (make signoff run)
     - the same four rules with the same counts

Times: the script took 12 s when run alone on the same database, the final stage 164 s, 168 s and 194 s, the GDS about 14 s, lvs 115 s and 108 s (128 s before), and drc 1,245 s. The drc figures before are from the make signoff run's own log on the same database. A drc run on the unchanged copy was stopped after 8 minutes to free its threads. The drc run after the fix used the GDS of f3870ae. Its rule markers come from the lost router patches and fall on the 58 windows that the check draws.

Both lvs runs after the fix ended FAIL on their pending item alone: ``nothing fails under the pending row fogbow_iqc:lvs: remove the row``. The row stays until the full sign-off run, as does the missing-wire part of the drc row.

The database side was also compared with KLayout on the 13 nets. Their wire segments were taken from the database with odb's path iterator before and after the rewrite. The unions are equal on all 32 net layers. Against the GDS paths that carry each net's name, the old GDS lacked one 6 x 18 nm piece in every one of the 13 nets (``net14215 missing (200.631,20.934;200.637,20.952)``), and the new GDS lacks none and adds none.

Checks of the checks
--------------------

- ``signoff run --only lvs`` on the unchanged copy reported the 12 missing wires before the fix.
- The script failed on a 3 nm jog put at the end of net14215 (``net14215 on M2 at 200.640 20.946 um: not straight``).
- With the kept point given the 3 nm length as its extension, the script's shape comparison failed in all 13 nets (``net14215: the shapes changed``).
- A patch put after the 3 nm point of net14215 moved to the kept point as ``-23 -9 -3 9`` and passed, and the comparison failed when the move was left out.
- The GDS rule failed on the DEF of the make signoff run: ``GDS: 13 runs joined by the DEF reader``.

What was not checked
--------------------

- The placement and routing stages and the full sign-off were not run. Routing, the DRC rules, timing and the views come from the older routing and were not judged.
- The mask colour check was not seen to fail, since no wire here has colours.
- The rewrite writes the point properties of the 13 wires as 0. They tie points to extracted RC segments, and extraction follows in the same stage. Here the other wires of the saved database still hold those of the old ECO stage's extraction. In the current flow every wire holds 0 there, since no database is saved after an extraction (all 597,141 in 5_2_route.odb are 0).
- Only M2 held such ends here. The script treats every routing layer the same way, but no other layer was seen to need it.
- The step was not run on a database with non-default rules. It stops on a rewritten wire that has one.
