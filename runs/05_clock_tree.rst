Clock trees
===========

The clock tree stage builds the ``clk`` and ``hclk`` trees from their own ports with both corners loaded (SS and FF Liberty, the SRAM views at both), clock wires estimated on M5 and no dummy loads. The tree builder found 178 clock nets, 152 of them behind clock gates, and split the ungated ``clk`` sinks into a tree for the gates and one for the registers::

   [INFO CTS-0011]  Clock net "clk" for macros has 175 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 524 sinks.
   [INFO CTS-0010]  Clock net "hclk" has 90 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 24 delay buffers

Every gated net came out under 55 ps of slew at SS, so no clock gate needed a larger size. The stage was run four times for the causes below, and once more after the pin fix of the routing record, which moved the placement. A clock ECO stage follows it. The figures below are from that last run unless a run is named.

SRAM clock pins
---------------

The SRAM clock pins are taken off before the tree is built. The first run hung each one on the nearest leaf of the register tree. The capture SRAMs have no ungated flops near them, so their leaf lay 35 to 91 um away and they were clocked 110 ps after the flops' mean at SS::

   LATE  477.2 ps u_capture/gen_rail[0].u_sram/u_macro/clk on sram_clknet_4
   [INFO RSZ-0032] Inserted 11473 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The SRAMs need 50 ps of hold on every input, and a late clock adds to that on some 1,000 inputs. Each SRAM clock pin now has a BUFx12 of its own, driven from the tree net that should bring the SRAM about 60 ps ahead of the flops. Early costs only setup slack, of which the SRAM paths have hundreds of ps. The choice is made twice, the second time with the wire delay that the first one showed. With a BUFx4 the pins had 65 ps of slew at SS, over the 60 ps bar.

.. list-table::
   :header-rows: 1

   * - SRAM clock pin at SS
     - Against the flops' mean
   * - Lower bank ``rclk``
     - 12.7 ps early
   * - Upper bank ``wclk``, ``rclk``, preamble
     - 0.7 to 3.1 ps early
   * - Capture XI, XQ, YI, YQ
     - 10.3, 17.0, 4.8 and 2.4 ps late

None came out 60 ps early, since no tree net early enough lies within 60 um of the pins, but none is far late either. The hold buffer count hardly follows the SRAMs (6,217 with them 11 to 30 ps late, 6,222 with most of them 24 to 33 ps early, 6,618 in the last run), so most of the padding is elsewhere: on the scan shift paths, whose chains cross gated subtrees, and on the ports, whose budgets count from the mean arrival.

hclk root delay
---------------

The ``hclk`` tree has 90 sinks and two levels, so its mean arrival was 282 ps ahead of ``clk`` at SS. BUFx2 buffers at its root close the gap. The first try measured one buffer and added the rest on that figure. It overshot, since each buffer's delay depends on what it drives::

   HCLK 20 root buffers of 13.8 ps, gap now -68.5 ps at SS, -35.2 ps at FF

The buffers now go in a few at a time with the gap measured after each step. ``insert_buffer`` on the port net crashed OpenROAD (segmentation fault), so they are made with odb::

   HCLK gap before the root delay 283.5 ps
   HCLK 17 root buffers, gap now -8.9 ps at SS, -1.6 ps at FF

Clock ECO
---------

The ECO stage moves a register on a port path that lies more than 40 ps from its clock's mean at SS to a leaf near the mean, within 20 um and below the same clock gate. Where there is none and the register is late, its leaf buffer becomes a BUFx12. A register clock pin over 55 ps of slew at SS gets a BUFx4 of its own beside it.

A first version looked for a leaf at any distance and below any gate. It moved five tap registers onto a leaf of another clock gate, which changes the function, and ``tap_load`` 100 um away, which broke the clock slew bar (84.6 ps). Upsizing the clock gates of late tap groups as well stopped legalization, so the gates keep their size::

   [ERROR DPL-0017] cannot place instance u_solver/u_regfile/_18099_.

On the placement before the pin fix, the four tap groups at the east end (``gen_tap[20]`` to ``gen_tap[23]``) came out 43 to 57 ps late at SS and the ECO could not mend them. On the last placement no port register is more than 22 ps from the mean before the ECO. There the tree builder hung ``tap_load`` on a long branch of an upper net instead::

   ECO u_tap_output/tap_load$_SDFF_PP0_/CLK at 78.2 ps of slew on clknet_3_5_0_clk_regs, now behind clk_isolate_0

Results
-------

Estimated from placement after setup and hold repair at both corners and the clock ECO. Arrivals are over the register clock pins, SRAMs left out.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Mean arrival (ps)
     - Earliest, latest (ps)
     - Port register farthest from the mean (ps)
   * - ``clk``, SS
     - 5,957
     - 364.8
     - 326.9, 405.6
     - 22.7 (``tap_load``)
   * - ``clk``, FF
     - 5,957
     - 207.6
     - 184.6, 230.7
     - 13.4 (``tap_load``)
   * - ``hclk``, SS
     - 90
     - 382.3
     - 379.9, 384.5
     - 2.4
   * - ``hclk``, FF
     - 90
     - 213.3
     - 211.6, 215.0
     - 1.7

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Last run
   * - Hold buffers
     - 11,473, stopped at RSZ-0060
     - 6,618
   * - Capture SRAM clocks against the mean at SS
     - +110 ps
     - +2 to +17 ps
   * - ``hclk`` mean against ``clk`` at SS, FF
     - -282 ps (no root delay)
     - +17.5 ps, +5.7 ps
   * - Worst clock pin slew at SS
     - 66.1 ps
     - 50.8 ps
   * - Setup WNS at SS, FF
     - -130.2 ps before repair
     - +13.0 ps, +299.8 ps
   * - Hold WNS at SS, FF
     - -130.2 ps before repair
     - +21.8 ps, +6.9 ps

Open
----

- The ``hclk`` root delay went in one buffer too many and repair moved the trees apart again, so ``hclk`` ends 17.5 ps after ``clk`` at SS. A last step that takes a buffer out when the gap turns negative would mend the first part.
- Tap groups far from the root can still come out late, and the ECO has no cure for a late group whose clock gate drives its registers directly.
- The ECO prints "upsized" with an empty list where a leaf is driven by its clock gate.
- No rising clock arrival was found at the lower bank's ``wclk`` in this report.
