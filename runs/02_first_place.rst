First placement of the full RTL
===============================

The first run of the full RTL reached detailed placement, and the checks of ``make place`` then stopped it::

   FAIL macro u_accumulator/gen_bank\[0\].u_sram/u_macro and u_accumulator/gen_bank\[1\].u_sram/u_macro overlap within their halos
   FAIL supply pin input4909/VDD is not on its supply net
   FAIL 19010 more supply pins are not on their nets
   worst slack min -8841.38

Supply pins
-----------

The power grid stage joins every supply pin that exists at that point. The scan swap creates 6,045 new flops after it, and port buffering and repair add more, so none of these had VDD or VSS. ``check_power_grid`` passed all the same, because it traces the grid's own shapes. The scan swap and the detailed placement stage now run ``global_connect`` after their edits.

Bank halos
----------

The banks were placed 2 um either side of the middle of the solver fence, and snapping each to the 2.16 um grid left them 3.12 um apart, inside each other's halos. The upper bank now starts a whole number of 2.16 um steps above the lower one, at least 4 um clear of it.

Hold on the hclk registers
--------------------------

The flow SDC relaxed the setup of ``scan_en`` by 10 cycles and moved the hold check back by 9. Without ``-end``, the hold multicycle counts cycles of the launch clock, so for ``hclk`` endpoints the hold check landed 9 ns late. The hold multicycle now counts capture cycles.

Figures
-------

Slow corner, ideal clocks, with scan flops, clock gates, 5% derates, 10% on the SRAMs and the 30 ps and 8 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the fixes
   * - Worst setup slack
     - +182.7 ps
     - +190.8 ps
   * - Total negative setup slack
     - 0
     - 0
   * - Worst hold slack
     - -8,841 ps
     - -93.6 ps
   * - Supply pins off their nets
     - 19,020
     - 0
   * - Macros inside another's halo
     - 2
     - 0
   * - Placed cells, cell area
     - 52,409, 6,931.6 um2
     - 52,485, 6,939.5 um2

The remaining hold misses are all on ``hclk`` endpoints (215 of them). With ideal clocks the -50 ps early and +50 ps late source latency of ``hclk`` applies to both ends of every ``hclk`` path. With propagated clocks the reconvergence credit removes it between registers, but not at the AHB and ``scan_in[15]`` ports, which will need about 100 ps of hold padding. Clock trees, routing and hold repair have not been run.
