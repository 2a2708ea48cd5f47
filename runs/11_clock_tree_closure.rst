Clock tree, scan order and slew closure
=======================================

The make signoff run of commit 04d6a2d (run record "make signoff from a clean checkout") met setup and hold but failed signoff's clocks and electrical checks and the project's clock-slew script, and left the hclk tree 66 ps after the clk tree at SS. The clock-tree stage also put in 7,385 hold buffers, most of them on scan shift paths. This record follows each of those classes to the stage that made it. The figures before and after come from the same placed database (identical up to placement at both commits), taken through the clock-tree stage, the clock ECO and global route on 4 to 6 threads, and then from the make signoff run recorded in "Closure run: make signoff from a clean checkout".

Clock pin slew
--------------

The project's clock-slew script on the final layout of 04d6a2d read:

.. code-block:: text

   problem: 157.5 ps at sram_clkbuf_4/A (buffer)
   problem: 97.1 ps at u_capture/gen_rail[0].u_gate/gen_x8.u_icg/CLK (gate)
   problem: 83.7 ps at u_solver/u_regfile/gen_entry[74].value[15]$_DFF_P_/CLK (register)

A script that lists every clock net over 45 ps at SS on the placed estimates found the same nets already at the clock-tree stage:

.. code-block:: text

   SLEW  187.6 delaynet_16_clk      fanout   4 drv delaybuf_16_clk(BUFx12_ASAP7_75t_L) span 124.7 x 82.1
   SLEW  155.9 clk                  fanout   2 drv port span 27.8 x 53.5
   SLEW  124.4 clknet_leaf_43_clk   fanout   3 drv clkbuf_leaf_43_clk(BUFx8_ASAP7_75t_L) span 95.5 x 106.9

The causes were three:

- The tree builder treats clock gates as macros and clusters them within 176 um by default (``CTS-0029 Macro sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 176.0 um``). One leaf buffer then served three capture clock gates 107 um apart. The stage now passes a macro cluster diameter of 30 um.
- The SRAM clock pins were hung on the tree net whose arrival best matched a target 60 ps ahead of the flops. For the capture SRAMs that was a delay buffer's net 120 um away. Each SRAM now gets a branch of its own: a repeater beside the chosen driver, more repeaters every 50 um, and the SRAM's buffer beside its pin. The choice is made again three times with the error of the last one. The SRAMs come out 61 to 77 ps ahead of the flops' mean at SS.
- The clk port net ran from the pin to two root buffers up to 54 um away, driven by the SDC's BUFx2. The routed ECO had put a BUFx12 at the pin, after the hclk root delay was matched. That buffer is now put in right after the tree is built, ahead of the SRAM branches and the hclk match.

A new step of the stage then moves a clock gate or register over 45 um from its driver, or over 45 ps at SS, to the nearest driver of the same clock domain within 12 ps of arrival, and copies or upsizes the driver of any net still over 50 ps. A first version also moved tree buffers and SRAM pins, which shifted the clk mean by about 200 ps and hung SRAM pins straight on tree nets at 259 ps. It now moves only clock gates and registers.

A register cluster diameter of 40 um, tried against the automatic 50 um, left two upper nets of the register tree of ten and twelve leaves at 63 and 89 ps, so the automatic diameter stays.

Scan order
----------

The chains were stitched by location after global placement, before the tree existed. Of the shift paths, 4,180 crossed from one leaf net to another, and the clock-tree stage's hold repair found 2,759 endpoints and put in 7,385 buffers. The clock-tree stage now stitches the chains again in the order of the tree: the clock gates, and the leaves below each, along a Hilbert curve, and the flops of a leaf by nearest neighbour. The chains keep 15 equal clk chains of 419 and 420 flops and the hclk chain of 90, and each ends on a register that no other clock or port feeds. Where a run of port registers fills a whole chain (the capture input registers), its last place goes to the next register in the order that may end it.

.. code-block:: text

   SCAN shift paths between leaves 4180 before, 742 after; 0 buffers left without loads removed
   [INFO RSZ-0046] Found 895 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3078 hold buffers.

Of the hold endpoints before the change, 1,419 were scan inputs and 777 data inputs (at a 10 ps margin on the placed estimates). After it, 39 scan inputs and 768 data inputs were left. The data inputs sit on paths between the ungated tree and gated subtrees, whose arrivals the tree builder balances only coarsely (up to 72 ps at SS on the paths read), and they now take most of the hold buffers.

hclk against clk
----------------

With the pin buffer ahead of the match, the stage leaves hclk 8.7 ps ahead of clk at SS and 10.8 ps after it at FF. The plan now gives the residual gap 30 ps at SS and FF, and ``make port-skew`` measures it on the final layout and fails above it. On the final layout of 04d6a2d it fails as it should:

.. code-block:: text

   port-skew: FAIL at func_SS; func_SS: 1 off the limit; 1209 port registers, worst off the mean clk -45.6 ps (50), hclk +2.0 ps (100), tree gap +65.7 ps (30)

Port registers
--------------

Once their long branches were repaired, the capture clock gates' 512 port registers came out 43 to 50 ps ahead of the clk mean at SS (port skew 50.8 ps against 50), with no leaf nearer the mean below the same gate. The clock ECO now puts BUFx4 delay buffers ahead of a gate whose port registers average more than 35 ps early: two on each capture gate and on one tap gate. The worst port register is then 32.9 ps from the mean at SS and 18.1 ps at FF.

Max slew on the register-file selects
-------------------------------------

The 19 pins over the slew limit at SS were loads of one net, ``u_solver/read_select[49]``, a one-hot read select driven by an INVx2 over 26 x 34 um to ten AND-OR gates. It was 113 to 120 ps on the placed estimate, 373 ps at global route after repair and 433 ps extracted, with 39 fF on a net whose estimate was about 16 fF: the routes detour through the packed solver fence. Global route now repairs slew again on the new routes with a 35% margin until none is left (three rounds at most), and the routed ECO repairs with a 25% margin in place of 10%.

.. code-block:: text

   ELECTRICAL global route, repair round 1: 21 max slew and 0 max capacitance violations
   ELECTRICAL global route, repair round 2: 19 max slew and 0 max capacitance violations
   ELECTRICAL global route, repair round 3: 0 max slew and 0 max capacitance violations

The register file was not placed again so as to keep an entry's bits beside its read gates. That change was not tried.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 04d6a2d
     - 335f3a7
   * - Clock nets over 45 ps at SS, clock-tree stage estimate
     - 18, worst 187.6 ps
     - 9, worst 49.4 ps
   * - Worst clock pin slew at the end of the clock-tree stage / after the clock ECO, estimate
     - 72.6 / 47.4 ps
     - 44.8 / 47.4 ps
   * - Hold buffers put in by the clock-tree stage
     - 7,385
     - 3,078
   * - Cells at global route, without taps and macros
     - 62,845
     - 60,085
   * - Cells named as hold buffers at global route
     - 5,647 (411.7 um2)
     - 3,657 (266.7 um2)
   * - Cell area at global route
     - 7,875.7 um2
     - 7,733.5 um2
   * - Setup WNS at SS / FF, global route after repair
     - +33.1 / +357.3 ps
     - +30.5 / +401.7 ps
   * - Hold WNS at SS / FF, global route after repair
     - +17.5 / +9.4 ps
     - +26.7 / +9.1 ps
   * - Max slew violations at the end of global route
     - 34, worst 373 ps
     - 0
   * - hclk mean minus clk mean at SS / FF, global route
     - +10.0 / -0.6 ps (before the routed ECO's pin buffer)
     - +11.6 / -12.2 ps
   * - Worst port register off the clk mean at SS, global route
     - 44.8 ps
     - 34.0 ps
   * - Global route overflow
     - 0
     - 0

Power at global route was read only with a default input activity of 0.1 (110 mW before, 124 mW after), which is no workload and is not compared here. Signoff's power figure comes from the make signoff run.
