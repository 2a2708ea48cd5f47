Last repair in passes
=====================

This record covers the change of the last repair stage to repair in passes (commit 3b6286a), its test, and the layout run of main at THREADS=8 from an empty build folder that followed it.

The miss
--------

A ``make final THREADS=8`` of 2b4964f in a fresh clone with an empty build folder and HOME, followed by ``make clock-slew`` and ``signoff run signoff/fogbow_iqc.toml --only electrical,slack,clocks,parasitics,corners`` on its final database, failed sign-off's electrical check: 27 pins over the 320 ps slew limit at SS, 19 at TT and 13 at FF, worst u_solver/u_regfile/_22167_/B2 at 570.9 ps at SS (537.9 ps at TT, 523.3 ps at FF). All were on four register-file nets, u_solver/u_regfile/net10485 to net10488, driven by the repair buffers wire10501 to wire10504 (BUFx3 and BUFx2, SLVT) with 8 to 14 sinks each. clock-slew passed (52.5 ps at SS), as did slack (setup +1.6 ps at SS, hold +1.7 ps at FF). That run's logs, as read from its report:

.. code-block:: text

   ELECTRICAL routed ECO round 2, extracted, 0 max slew and 0 max capacitance violations
   ECO round 2: 36 new, moved or resized cells, 83 nets touched, 10 of them clock nets, so every signal net is routed again
   ELECTRICAL routed ECO after round 2, extracted, 27 max slew and 0 max capacitance violations
   LAST REPAIR u_solver/u_regfile/wire10503 on u_solver/u_regfile/net10487: BUFx3_ASAP7_75t_SL -> BUFx4_ASAP7_75t_SL
   LAST REPAIR the route stopped, as u_solver/u_regfile/gen_entry\[69\].value\[3\]$_DFF_P_/SE had no access point: the wire of net8747 is removed as well and the route is tried again
   LAST REPAIR the route stopped, as u_solver/u_regfile/gen_entry\[56\].value\[6\]$_DFF_P_/SE had no access point: the wire of net8741 is removed as well and the route is tried again
   LAST REPAIR the route ended with 196 violations, so the database before it is kept

The slews are nearly the same at every corner, so the wire, not the driver, set them: a driver one size up could not bring them within the limit. The last repair's route between the kept wires then stopped twice with DRT-1231 and ended with 196 violations; the stage kept the routed ECO's database with the 27 violations and ended without error, and fill, final and the GDS were built on it.

The change
----------

flow/last_repair.tcl and flow/route_last.tcl (commit 3b6286a):

- The stage repairs in passes, each extracted after its route, until no pin is over its slew or capacitance limit and no clock pin is over 60 ps at SS. Where three passes leave any, or a pass finds no cell to change, or a route does not end clean, it exits with an error and writes no database, so the flow goes no further.
- A signal net whose wire adds more slew than its driver gives (from the driver's output to its worst pin), or leaves no room for a larger driver at 80% of the limit, gets a buffer for its farther group of sinks (all of them where it has fewer than four). Any other driver over a limit becomes the smallest larger cell whose drive covers the slew at its output (drive times D / (0.8 limit - W)), or the load over a capacitance limit with 25% to spare. Clock nets over 55 ps go one size up, as before.
- A route between the kept wires that stops (DRT-1231, after two retries without the named pins' wires) or ends with violations is followed by a route of every signal and clock net from its guides, as the routed ECO does after a round that changed a clock net.

The first test read no slew violator at all: ``with_output_to_variable`` evaluates its body in a scope of its own, so the report's check name, a variable of the procedure, was unknown there and the error was caught inside it. The report command is now built as a string. The first test also showed a buffer of the BUFx24 scan_en branch as BUFx4f where a BUFx24 was meant: the drive was read from the cell name by a regular expression whose first, non-greedy quantifier made the digits after it match nothing (Tcl sets a whole expression's greed from its first quantifier). The name is now matched to its end first.

Test on a detailed route
------------------------

The stage was run at 4 threads on the detailed route of the layout run below (5_2_route.odb taken as the routed ECO's database), a harder input than it gets in the flow, before the drive reading was mended:

.. code-block:: text

   CLOCK routed ECO database, extracted, 19 clock sinks over 55 ps at SS, worst 142.7 ps
   ELECTRICAL routed ECO database, extracted, 17 max slew and 0 max capacitance violations
   LAST REPAIR wire8745 (BUFx24_ASAP7_75t_L) on net8729: last_slew_buffer_1 (BUFx4f_ASAP7_75t_L) for 37 of 72 sinks at (212.5, 52.9), longest wire distance 24.2 um (wire8744/A at 340.4 ps against 320.0, 34.2 ps at the driver)
   LAST REPAIR pass 1: 5 cells resized or added, 9 nets routed again between the kept wires
   ...
   CLOCK last repair pass 3, extracted, 12 clock sinks over 55 ps at SS, worst 163.8 ps
   ELECTRICAL last repair pass 3, extracted, 0 max slew and 0 max capacitance violations
   LAST REPAIR FAILED: after 3 passes, 0 max slew and 0 max capacitance violations, worst clock pin 163.8 ps

Each pass's route between the kept wires ended clean. No slew or capacitance violation was left after the first pass, but the clock pins that the routed ECO's splits mend, and which this stage only resizes, stayed over 60 ps, so the stage exited with status 1 and wrote no database, as it should on such an input. The route of the whole block after a route that is not clean was not exercised: no pass needed it.

The layout run
--------------

A fresh clone of 2b4964f, with an empty build folder and HOME: ``make build/flow/5_3_eco.odb THREADS=8`` (19:37 on 2026-12-29 to 23:42), then, in the same clone at 3b6286a, ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` from 00:45 on 2026-12-30. Between the two commits only the last repair stage's scripts, the plan and a comment of the hold-buffers script changed, none an input of a stage before the last repair, and make ran none of those stages again. Stage times at 8 threads: floorplan stages 139 s, global placement 506 s, stitching 15 s, detailed placement 87 s, clock trees 877 s, clock ECO 325 s, global route 1,827 s, detailed route 3,759 s, routed ECO 6,884 s.

Its routed ECO database is the same bytes (md5 ddcd88ef2aabecc5db38ec4185a9731f) as that of the layout run of b898f53 (run record "Clock pin slew in the solver fence"), made at 14 threads from the release run of 1.3's detailed route, and the second round left the same 12 SE pins of the scan_en branch over the limit (worst wire8744/A at 330.45 ps). It did not give the register-file nets of the miss above: two fresh clones of the same stage inputs at THREADS=8 gave different layouts, as two fresh clones at 14 threads had (run record "Clock pin slew in the solver fence", section "From an empty build folder"). Where they part was not found.

Its last repair stage, at 3b6286a, found the 12 pins on one net and made the same buffer as the layout run of b898f53's last repair:

.. code-block:: text

   ELECTRICAL routed ECO database, extracted, 12 max slew and 0 max capacitance violations
   LAST REPAIR wire8745 (BUFx24_ASAP7_75t_L) on net8729: last_slew_buffer_1 (BUFx24_ASAP7_75t_L) for 37 of 72 sinks at (211.9, 52.9), longest wire distance 24.2 um (wire8744/A at 330.4 ps against 320.0, 33.7 ps at the driver)
   LAST REPAIR pass 1: 1 cells resized or added, 2 nets routed again between the kept wires

.. code-block:: text

   TIMING last repair pass 1, extracted, slow: setup WNS 5.3 ps TNS 0.0 ps, hold WNS 18.2 ps TNS 0.0 ps
   TIMING last repair pass 1, extracted, fast: setup WNS 311.0 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
   CLOCK last repair pass 1, extracted, 0 clock sinks over 55 ps at SS, worst 0.0 ps
   ELECTRICAL last repair pass 1, extracted, 0 max slew and 0 max capacitance violations
   LAST REPAIR 1 passes, nothing over the slew or capacitance limit or 60 ps of clock pin slew
   STAGE 5_3_last 1752 s

The route of the two nets between the kept wires ended clean (165 violations after its first iteration). The run had reached fill when this record was written; its final database, views and sign-off are not reported here.

What is open
------------

- Sign-off's electrical check on a final database of main's flow at THREADS=8 from an empty build folder: not yet read, as the run above had not ended. The last repair's own extraction read no violation at SS or FF; TT was not read.
- The register-file miss itself has not been met by the new stage in a layout run: this run's layout is not the miss's.
- Two fresh clones of the same stage inputs at the same thread count gave different layouts; where they part was not found.
- The route of the whole block after a route that is not clean, and the retry after DRT-1231, have not run: every route so far ended clean.
- Mutants 80% of 30 and assertion-faults 134 of 137, unchanged (signoff/pending).
