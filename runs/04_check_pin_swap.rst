Floorplan check on a bad pin file
=================================

To show that ``make check-floorplan`` fails on a bad input, we ran it on the placed design of the port register run with a copy of the pin order file in which ``tap_data[100]`` and ``tap_data[101]`` trade places::

   make check-floorplan PIN_ORDER=<copy>

The check stopped on the order and passed everything else::

         tap_data[100] is west of the pin before it
   FAIL  pins in order from west to east (1 out of order)
   Error: check_floorplan.tcl, 317 1 floorplan and scan checks failed
   make: *** [Makefile:88: check-floorplan] Error 1

With the committed file the same run ends with ``CHECK floorplan and scan targets met``. The layers of the swapped lines were left as each pin has them, so only the order check could see the fault.
