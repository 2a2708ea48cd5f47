Port registers
==============

The plan wants each sample input register and each tap register within 10 um of its pin. After the second run we measured the distance from every pin to the registers that it reaches through buffers alone (Manhattan, pin centre to cell centre). Global placement had pulled many of them towards their logic instead:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Median
     - Farthest
     - Over 10 um
   * - Sample inputs
     - 512
     - 5.7 um
     - 79.7 um
     - 115
   * - Taps and ``tap_load``
     - 577
     - 11.6 um
     - 162.7 um
     - 334

A new stage after the scan swap places these 1,089 registers in the rows along the south edge, below the solver fence, each at the free site nearest its pin, and holds them through placement. ``smp_valid`` and ``smp_sof`` feed logic before any register, so they have none of their own. The floorplan check now holds every port register to 10 um.

::

   PORTS 1089 port registers placed, the farthest 2.27 um from its pin
   ok    1089 port registers, 0 of them over 10 um from their pins

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Farthest port register
     - 162.7 um
     - 2.3 um
   * - Worst setup slack
     - +190.8 ps
     - +189.7 ps
   * - smp pins to registers, worst slack
     - +468.1 ps
     - +467.9 ps
   * - Registers to tap pins, worst slack
     - +389.0 ps
     - +417.0 ps
   * - Worst hold slack
     - -93.6 ps
     - -93.6 ps
   * - Placed cells, cell area
     - 52,485, 6,939.5 um2
     - 52,567, 6,943.9 um2

The distances are from the pin to the register. The input buffers that port buffering adds sit between them, within the same span.
