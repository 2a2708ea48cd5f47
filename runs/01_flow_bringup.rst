Flow bring-up
=============

The floorplan and placement stages were first run while the units were still being written, on a stand-in netlist with the real top level, the seven macros and registers of about the real count (51,000 cells). Five faults showed there, and each fix is in the stages that the full RTL then ran.

Scan swap
---------

odb's ``swapMaster`` refuses masters with different pins::

   [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L u_accumulator/accumulate_busy$_SDFFE_PP0P_

The scan swap now creates the ``SDFH`` flop under a new name, moves ``D``, ``CLK`` and ``QN`` over, ties ``SE`` to ``scan_en``, deletes the old flop, renames the new one and puts it back in the old one's group. Instance paths such as ``u_solver/...`` are kept.

Solver fence density
--------------------

The fence was sized from the synthesized cell area at 62%. The scan swap then added 0.073 um2 to every flop, and global placement reported the fence at 70%::

   [INFO GPL-1002] Placed Cell Area             3511.6776
   [INFO GPL-1003] Available Free Area          5008.9736

The fence is now sized from the solver's area with every flop counted as its scan twin.

Port buffers in the fence
-------------------------

The fence ran to the north edge under the ``scan_out`` pins. ``buffer_ports`` put their 16 buffers at the pins, and the detailed placer could not legalize them outside an exclusive fence::

   [INFO DPL-0034] Detailed placement failed on the following 16 instances:
   [INFO DPL-0035]  output4923
   [ERROR DPL-0036] Detailed placement failed.

The fence now stops 4.32 um below the north edge, and the cells that global placement left inside it join its group before legalization.

scan_en
-------

With ``scan_en`` free and timed as an input at a fifth of the period, the flow reported its tree as the worst paths, 40 buffers deep to 5,900 ``SE`` pins::

   PATH   -596.1 ps depth 40 scan_en -> u_solver/gen_lane[1].u_lane/product[25]$_DFF_P_/SE

``scan_en`` changes only between shift and capture, many test clocks apart, so the flow SDC gives its setup 10 cycles and keeps its hold check. The first try put the hold back with ``-hold 9`` alone, which counts launch cycles. For the ``hclk`` flops that left the hold check 9 ns late::

   worst slack min -8841.38

The hold multicycle now counts capture cycles (``-end``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Solver fence density
     - 70%
     - 62%
   * - Cells that failed legalization
     - 16
     - 0

The stand-in netlist was not placed again after the fixes. It is not kept, and none of its timing figures stand for the design. On the full RTL no ``scan_en`` path is among the worst paths.
