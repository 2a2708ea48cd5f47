Hand-off views check
====================

``make views-check`` reads the hand-off set in build/flow/views as the chip would. It runs six parts, each of which must pass:

- pins: the LEF's signal pins against the pin order file (names, edge, layer, west-to-east order) and against the GDS pin labels, the LEF's obstructions (exactly M1 to M7, none over a pin of its layer), and block metal inside the pin cut-outs (klayout);
- timing at SS and FF: every setup, hold and clock-to-output arc of the corner's Liberty view against the block's netlist and SPEF, timed in OpenROAD with the constraints the views were written from, every port that the netlist times having its arcs in the view, and the view's nominal voltage and temperature;
- SDC: fogbow_iqc_func.sdc at SS and fogbow_iqc_shift.sdc at FF, read in plain OpenSTA (``sta``) on the netlist and SPEF, with no sourced file, no warning while reading, ``scan_en`` held for the mode and both clocks propagated;
- top: the LEF and both views read with flow/checks/fogbow_pair.v, two instances linked, placed side by side in R0 with every M5 and M7 pin on the chip's tracks, and timed at both corners.

We ran it on the views of the make signoff run of commit 04d6a2d (record "make signoff from a clean checkout"), made by ``make views`` of commit 7a17db0 on a copy of that run's final database. It passed in 75 s::

   views-check: PASS; pins: 1219 LEF pins as in the pin order file and labelled in the GDS, obstructions on M1 to M7
   clear of pins; timing_SS: SS: 3596 arcs, worst -0.6 ps apart (limit 2); timing_FF: FF: 3596 arcs, worst -0.3 ps
   apart (limit 2); sdc_func_SS: func at SS: setup +38.8 ps, hold +18.4 ps; sdc_shift_FF: shift at FF: setup +997.6 ps,
   hold +7.4 ps; top: two instances linked and placed, pins on track (2438), slow setup +397.4 ps, fast hold +52.5 ps

Setup and hold arcs agree to 0.05 ps. The 0.6 ps is on clock-to-output, where the view's table is read linearly at the pin's load. The limit is 2 ps, between that residue and the error of a view written with the port driver (below).

Bad inputs
----------

Each bad input is a copy of the views folder with one file changed, checked with ``make views-check VIEWS_DIR=<copy>``.

A LEF whose pins ``tap_data[100]`` and ``tap_data[101]`` trade shapes (and so layers) failed on the pins part alone::

   problem: tap_data[100] is on M7 in the LEF, M5 in the pin order file
   problem: south edge, position 614: the LEF has tap_data[101] where the pin order file has tap_data[100]
   problem: the GDS label of tap_data[100] (M5 at 137.340 0.200) lies outside its LEF pin on M7
   views-check: FAIL at pins; pins: 6 problems, first: tap_data[100] is on M7 in the LEF, M5 in the pin order file

The slow view copied in as the fast one failed at FF on the corner and on 3,586 arcs::

   problem: nominal voltage of the view is 0.63, 0.77 expected at FF
   problem: hready setup rise: view 89.1 ps, netlist 43.1 ps, +46.0 ps apart
   views-check: FAIL at timing_FF; timing_FF: 3588 problems, first: nominal voltage of the view is 0.63, 0.77
   expected at FF; FF: 3596 arcs, worst +329.6 ps apart (limit 2)

A slow view written as make views writes it, but from constraints that keep ``set_driving_cell`` on every input, failed at SS. The driver counts into every check and into clock-to-output through the clock ports::

   worst setup +6.6 ps, hold +6.2 ps, clock to output +10.8 ps (view minus netlist), limit 2.0 ps
   views-check: FAIL at timing_SS; timing_SS: 1946 problems, first: hready hold fall: view 58.3 ps, netlist 56.1 ps,
   +2.2 ps apart; SS: 3596 arcs, worst +10.8 ps apart (limit 2)

A fast view from which the two checks of ``smp_xi[0]`` were deleted failed on the arcs that the netlist times and the view lacks::

   problem: smp_xi[0]: the netlist times its setup path, the view has no such arc
   views-check: FAIL at timing_FF; timing_FF: 2 problems, first: smp_xi[0]: the netlist times its setup path, the view
   has no such arc; FF: 3592 arcs, worst -0.3 ps apart (limit 2)

With no views folder at all, every part failed within a second, each without a verdict of its own.

.. list-table::
   :header-rows: 1

   * - Views
     - Pins
     - Worst arc apart, SS / FF
     - Verdict
     - Time
   * - As made
     - 1,219 in order and labelled
     - -0.6 / -0.3 ps
     - PASS
     - 75 s
   * - LEF with two pins swapped
     - 6 problems
     - -0.6 / -0.3 ps
     - FAIL
     - 96 s
   * - Slow view as the fast one
     - 1,219 in order and labelled
     - -0.6 / +329.6 ps
     - FAIL
     - 93 s
   * - Slow view with the port driver
     - 1,219 in order and labelled
     - +10.8 / -0.3 ps
     - FAIL
     - 91 s
   * - Fast view without the checks of one port
     - 1,219 in order and labelled
     - -0.6 / -0.3 ps, 2 arcs missing
     - FAIL
     - 84 s

Found on the way
----------------

The first abstract cut each pin, grown by one track pitch, out of its layer's obstruction. The pins part found three M5 wires of other nets inside those cut-outs near the south edge (at x = 75.7, 162.0 and 170.3 um), on the track next to a pin. The cut-outs now stop the layer's spacing short of such metal. The same part also showed the LEF reader of the first version skipping every other pin.

What the check leaves out
-------------------------

- No router was run on the two placed instances, so pin access through the cut-outs was shown only geometrically. OpenROAD's ``pin_access`` on the DEF of the pair stopped with a segmentation fault in its handling of the top's unrouted ports (``TopLayerBTermHandler::stackVias``), before it reached the block pins. A later part of the check, with the ports placed, routes the pair; it found that the router could reach no pin of this LEF (run record "Pin access at the chip").
- The top's slacks take the middle of each view's insertion delay as the mean arrival, so they are estimates. They are not judged, only required to match between the two instances.
- The SDC part prints the worst slack and does not judge it. At func SS it equals sign-off's +38.8 / +18.4 ps in that run. In shift at FF it reads +7.4 ps of hold, where sign-off found +1.7 ps on its own extraction, and its +997.6 ps of setup is the ``rst_n`` bound.
- The GDS is checked for its pin labels only. Its SRAMs are empty cells, since the kit has no layout for them.
