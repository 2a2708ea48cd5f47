Fogbow-IQC integration notes
============================

``fogbow_iqc`` is a flat hard macro in ASAP7. The chip places it twice, once for each receive channel, with its south edge against the datapath neighbour that takes the sample bus out and the tap bus in. These notes give what the chip needs to place, clock, power and test the block. The ports themselves are specified in the interface document, and the block's own budgets in the plan.

Release 1.3
-----------

Release 1.3 is a new layout of release 1.2's function, with the power and area that closure had spent taken back: 45.5 mW at the sustained workload against 55.2 mW, and 7,145 um2 of cells against 7,931 um2. The figures below come from the layout run of commit 9e61562 at 8 threads from an empty build folder (run record "Last repair of timing"), printed by ``make integration-figures`` and the sign-off command; each is the same in the layout run of b898f53 (run record "Clock pin slew in the solver fence"), whose routed ECO database it repeated. Both have release 1.3's RTL and constraints, and lay out the last stages again so that every pin of the clock trees meets its transition limit. The outline, the pins and the pin order file are those of 1.2. Every other view is written from that layout, so the chip must take the whole set again; those of release 1.3's own release run (run record "Release run of 1.3") differ from them.

Two changes reach the chip. An AHB write whose data phase meets ``hresetn`` is no longer made with the data that the master drives in reset: from the first ``hclk`` edge that sees ``hresetn`` low the block takes no transfer, loads no write data and raises no request (plan, Clocks, resets and modes). The pin phase budget between ``clk`` and ``hclk`` is carried as inter-clock uncertainty, no longer as a source latency of ``hclk`` (see Clocks), so the SDC views carry no source latency on ``hclk``.

Inside the block every pin of the clock trees is within the specification's 60 ps of transition at every corner and mode. At SS the slowest is a leaf buffer input at 53.6 ps, the slowest clock gate output 44.9 ps, the slowest register clock pin 34.2 ps and the slowest SRAM clock pin 34.5 ps.

Release 1.2
-----------

Release 1.2 adds one event to release 1.1, made as an ECO on the released layout. EVENTS bit 5, SATURATED, is set when an addition into the active bank clamps a correlation to the largest or smallest 32-bit value, and IRQ_ENABLE bit 5 enables it onto ``irq`` (interface, Registers). The ports, the other registers, the timing of the other events and the cycle counts are those of 1.1.

Firmware should write reserved register bits as zero and clear only the events that it has read. A driver of 1.1 that writes ones to IRQ_ENABLE and clears EVENTS with 0x1F would leave SATURATED set, and ``irq`` high, after the first clamp. To train again after SATURATED, firmware clears ENABLE, waits for GRANTED, writes a smaller BURSTS, clears SATURATED and sets ENABLE, since enabling from idle starts a new bank with the new count. A write of BURSTS at the interrupt alone comes too late: with a clamp in the last set of a bank, the swap copies the old count into the next bank in the cycle that sets SATURATED. SATURATED read at SOLVE_DONE or SOLVE_FAIL belongs to the bank just solved when firmware cleared it at the previous swap.

The outline, the pins and the pin order file are those of 1.1. The ECO adds five scan flip-flops, one each to the ``clk`` chains 2, 3, 4, 8 and 9, so those chains hold one more flip-flop and their inversion parity changes (see Scan). Of the hand-off views, the LEF, the func SDC and the pin order file are the same bytes as those of 1.1. The netlist, the SPEF and the GDS carry the ECO's cells and wires. Both Liberty views are written again from the ECO's layout: the area grows from 14,672.160 to 14,677.295 um2, and 4,290 lines of the slow view differ in pin loads and arc values. The shift SDC changes because the five new registers move the mean clock arrival in shift mode, so its port budgets count from another register near the mean (``u_solver/pending[78]`` in place of ``u_solver/candidate[15]``). The run record of the release lists the checksums. Inside the block, the ECO's thinnest hold margin is +0.7 ps at FF, on a new scan link (``u_regs/host_addr[4]`` to the scan input of ``u_regs/events[5]``), against +4.2 ps in 1.1 (run record "Release run of 1.2", worst paths through the new logic). The Liberty views do not show paths inside the block, so a chip that times the block flat, with its own parasitics, should look at that path first.

Outline
-------

The core is a 2:1 rectangle at 52% starting utilization, counting the synthesized cells (6,542.9 um2 in the first placed run of the full RTL) and the 6,882 um2 of the seven SRAMs. A margin of 2.16 um surrounds it, which puts the core origin on both the row grid (0.27 um) and the M4 track grid (0.048 um). The figures below follow the synthesized area until RTL freeze, which fixes them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 231.660
     - 117.990
     - 27,333.6
   * - Core
     - 227.340
     - 113.670
     - 25,841.7

Pins
----

Every signal pin sits on the south or the north edge, on M5 or M7, with neighbouring pins on alternate layers. M7 pins keep 0.1 um clear of the M7 supply straps, which run to the die edge, so each group of pins is spread over the free length of its span. The pin order file (``flow/pins.order``) lists each pin with its edge and layer from west to east. It is generated from the port list of the RTL and committed with its generator.

- South, 1,091 pins: ``smp_xi[0..127]``, ``smp_xq[0..127]``, ``smp_valid``, ``smp_sof``, ``smp_yi[0..127]``, ``smp_yq[0..127]``, ``tap_data[0..575]``, ``tap_load``. The sample pins lie under the capture SRAMs in the west part of the edge, and the tap pins over the east half.
- North: ``scan_en`` and ``scan_in[0..15]`` at the west end, the AHB ports and ``irq`` over the west half, ``clk``, ``rst_n``, ``hclk`` and ``hresetn`` at the middle, and ``scan_out[0..15]`` at the east end.

Placement
---------

The block is placed in R0 (north up), with the sample and tap pins on its south edge facing the datapath neighbour of its channel. The two channels stand side by side, each above its own neighbour. MX (flipped south to north) is allowed where the neighbour lies north of the block: the pins then face north and keep their west-to-east order, and the supply feed points below mirror with the block.

No orientation that mirrors x is allowed. MY and R180 would reverse the west-to-east order of every edge, and they put the pins off the chip's tracks. The chip's tracks start from its origin as the block's do (M5 at 0.012 + n 0.048 um, M7 at 0.016 + n 0.064 um), and the die width of 231.66 um is a whole number of neither pitch, so no origin puts both the M5 and the M7 pins of a mirrored copy on track. In R0 and MX the pins are on track when the origin's x is a multiple of 0.192 um, and we place the block on a grid of 1.728 um in x, where that meets the sites (0.054 um), and 2.16 um in y, where the rows (0.27 um) meet the M4 tracks. Rotations by 90 degrees are ruled out as well, since the M7 straps must cross the chip's M8 straps. ``make views-check`` tries the four orientations on the LEF and places two instances side by side in R0.

.. list-table::
   :header-rows: 1

   * - Orientation
     - South-edge pins
     - Pins on the chip's tracks
     - Allowed
   * - R0
     - south, west to east as the pin order file
     - with x a multiple of 0.192 um
     - yes
   * - MX
     - north, west to east as the pin order file
     - with x a multiple of 0.192 um
     - with the neighbour north of the block
   * - MY
     - south, east to west
     - never
     - no
   * - R180
     - north, east to west
     - never
     - no

The south edge abuts nothing but the channel to the neighbour. That channel carries the 1,091 sample and tap nets as straight vertical wires on M5 and M7, the layers of the pins, so the neighbour's pins should lie at the same x and on the same layers. Every pin is a stub of 0.4 um at the die edge, and the LEF leaves a cut-out around it on its layer. OpenROAD's router reached every pin of two instances placed this way, each from the die edge straight across the channel (``make views-check``, run record "Pin access at the chip"). Chip cells keep 2.16 um from every edge of the outline, the margin that the block keeps inside it, and no chip wiring on M1 to M7 enters the outline. M8 and M9 pass over the whole block.

Clocks
------

``hclk`` is ``clk`` divided by two outside the block, and each rising edge of ``hclk`` must fall on a rising edge of ``clk``. Paths between the two clocks are timed as ordinary one-cycle paths, so the chip must deliver the two clocks in phase at the pins. We allow a pin phase budget of 50 ps: ``hclk`` may reach its pin up to 50 ps before or after ``clk``. The constraints carry this budget as inter-clock uncertainty on the paths between the two clocks, 80 ps for setup and 58 ps for hold (the 30 ps and 8 ps of each clock plus the 50 ps). Release 1.2's constraints carried it as a source latency of -50 ps early and +50 ps late on ``hclk``, which also set the AHB ports 100 ps apart from the ``hclk`` registers that they are timed against.

The chip balances its own registers against the block's mean insertion delay, the figure the port budgets count from. The views give each clock's minimum and maximum insertion delay as clock tree path arcs. The figures are those of the layout run of 9e61562 (run record "Last repair of timing"), printed by ``make integration-figures``, and the same in the layout run of b898f53. "The layout run" below means the run of 9e61562.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Mean over all registers (ps)
     - Range over all registers (ps)
     - Range over the port registers (ps)
   * - ``clk``, SS
     - 345.8
     - 292.3 to 402.4
     - 301.5 to 383.5
   * - ``clk``, FF
     - 210.8
     - 177.3 to 245.4
     - 184.2 to 233.6
   * - ``hclk``, SS
     - 341.1
     - 338.8 to 343.6
     - 338.8 to 343.6
   * - ``hclk``, FF
     - 191.3
     - 189.6 to 193.5
     - 189.6 to 193.5

In that run ``hclk`` reaches its registers 4.7 ps before ``clk`` at SS and 19.5 ps before it at FF, within the 30 ps that the plan allows between the two trees. Paths between the clocks met timing with the 50 ps pin budget on top. The chip should deliver the two clocks in phase at the pins, within the 50 ps either way. Every port register of ``clk`` lies within 44.3 ps of the mean at SS, against the block's own 50 ps.

The block's timing assumes each clock pin driven by a ``BUFx2_ASAP7_75t_R``, which gives a transition of 15.1 ps at ``clk`` and 11.4 ps at ``hclk`` in that run, and the chip's clock should reach the pins no slower. Inside the block the specification holds every clock pin to 60 ps at every corner. In that run the slowest clock pin of a register or SRAM was 34.5 ps (``make integration-figures``, both corners), and the slowest pin of the whole tree 53.6 ps at SS (``make clock-slew``).

Resets
------

``rst_n`` is asynchronous at the pin and may be asserted and released at any time. ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires, and is timed as an AHB input. Every flip-flop except the two of the reset synchronizer resets synchronously, so both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - The clk domain leaves reset 4 or 5 ``clk`` cycles after ``rst_n`` rises. Until then every AHB transfer ends with ERROR.
   * - ``hresetn`` alone
     - 4 ``hclk`` cycles
     - Takes effect at the ``hclk`` edge at which the master leaves reset.
   * - both
     - the longer of the two
     - Every transfer ends with ERROR until the clk domain leaves reset, 4 or 5 ``clk`` cycles after ``rst_n`` rises, in whichever order the resets are released.

At power-up the chip asserts both resets with the clocks running, holds them for at least 8 ``clk`` cycles, and may release them in either order. Bank, capture and preamble memory contents are kept through ``rst_n``, so the first window after a reset writes its bank without clearing it.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Every input is assumed to be driven by ``BUFx2_ASAP7_75t_R``, and every output to carry 5 fF unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, max / min (ps)
     - Load (fF)
   * - ``smp_*`` in
     - ``clk``
     - 400 / 0
     -
   * - ``tap_data``, ``tap_load`` out
     - ``clk``
     - 450 / 0
     - 2
   * - AHB ports, ``hresetn``, ``irq``
     - ``hclk``
     - 1,000 / 0
     - 5
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk`` (chain 15 on ``hclk``)
     - a fifth of the period / 0
     - 5

The Liberty views give these budgets as setup and hold checks at the pins, counted from the clock edge at the pin rather than from the mean arrival. Two instances timed from the views with the budgets above, moved by the middle of each clock's insertion delay, showed +332.7 ps of setup slack at SS and +38.6 ps of hold slack at FF at the block pins (views of the layout run, ``make views-check``).

Power
-----

The block pins are the M7 straps, 0.544 um wide, 21 for VDD and 21 for VSS, a VDD and a VSS strap every 10.8 um across the whole width (VSS first at x = 4.16 um, VDD at 4.96 um). They run the full height of the die. Below them the block has M5 and M6 straps at a pitch of 5.4 um and M1 and M2 rails, and each SRAM joins its M4 supply pins to M5 straps over the macro. Nothing of the block lies on M8 or M9, which are left to the chip grid.

The drop analysis assumes a chip grid of M8 straps for each net every 21.6 um, with VDD straps at y = 5.4 um and VSS straps at y = 16.2 um from the block's origin and every 21.6 um above, fed from M9. The supply enters the block only where these M8 straps cross its M7 straps, which gives 126 feed points on VDD and 105 on VSS. flow/power_sources.tcl generates the points from the grid into signoff/fogbow_iqc.sources.toml.

The static drop from the bumps to any cell is 3% of the supply. We give half of it to each level:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured, layout run
   * - Block, from the M8 feed points to the cells
     - 1.5%
     - 0.82% on VDD, 0.76% on VSS (5.8 mV at 0.7 V)
   * - Chip grid, from the bumps to the M8 feed points
     - 1.5%
     - not analysed here

The chip must therefore hold every feed point within 1.5% of the supply (10.5 mV at 0.7 V) while both channels draw their power. The specification's limit for the block's own analysis stays at 3% on each rail, which the block meets with the margin above.

The power at the sustained workload's activity, which runs ``clk`` at 1.0 GHz on the final netlist, was 45.5 mW for one channel in the layout run, at the typical corner. Of this, 16.0 mW is the specification's assumed load of the seven SRAMs (3.0 mW for each capture SRAM, 1.5 mW for each bank and 1.0 mW for the preamble SRAM), which comes on top of the power of their Liberty views. The SRAMs took 30.4 mW with it, most of it the 1.345 pJ that their Liberty views charge for each edge at a clock pin, and each port of the accumulator banks is clocked only while it is enabled. The clock network took 8.0 mW and leakage 1.0 mW. Two channels draw about 91 mW.

Cells
-----

In the layout run the block holds 58,995 placed cells: 47,173 LVT, 11,822 SLVT (20.0%, against at most 35%) and no RVT. The flip-flops and clock buffers are LVT.

Scan
----

The block has full scan in 16 chains. Chains 0 to 14 are clocked by ``clk`` and have equal lengths, within one flip-flop, and chain 15 holds every ``hclk`` register. In the final layout of the layout run the ``clk`` chains held 419 or 420 flip-flops (the even chains 2 to 14 held 420) and the ``hclk`` chain 90, 6,382 in all. No chain mixes clocks, so no lockup latch is needed. ``scan_en`` high selects shift, at 10 ns on both clocks. The chains are stitched again once the clock tree is built, clock gate by clock gate and leaf by leaf, so their order changes with every run.

The test controller changes ``scan_en`` only within 200 ps after a rising edge of ``clk``, and holds it for a whole test period, so that the next rising edge of either clock comes at least 9.8 ns after the change. Capture runs at the test period as well: ``scan_en`` falls just after the last shift edge, the capture edges follow 10 ns apart, and ``scan_en`` rises just after the last capture edge. Both timing modes hold ``scan_en`` constant, and the flow times it with a multicycle of 10 functional ``clk`` periods from such a launch, which this protocol meets. We chose this over timing ``scan_en`` at the functional period, which would need a 1 ns buffer tree on its more than 6,000 pins. The scan shift testbench applies the protocol with two captures on the final netlist and fails when ``scan_en`` changes on a clock edge or less than 9.8 ns before one.

The scan flip-flop of the library has only an inverted output, so each stage inverts the data it shifts. A value shifted in through ``scan_in[k]`` therefore reaches ``scan_out[k]`` inverted when chain ``k`` has an odd length. In the layout run that was the ``clk`` chains 0, 1, 3, 5, 7, 9, 11 and 13, and the ``hclk`` chain does not invert. The lengths, and so the parity, can change with every layout. The reset synchronizer's two flip-flops have an asynchronous reset and are not scanned.

Hand-off views
--------------

``make views`` writes the set from the final database into build/flow/views. Every file comes from one run of the flow.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - fogbow_iqc.gds
     - the layout merged with the kit's cell layouts. The seven SRAMs are abstracts only, since the kit has no layout for them, and the chip must merge their layouts.
   * - fogbow_iqc.lef
     - the abstract: every pin, obstructions on M1 to M7 over the whole outline with a cut-out around each pin on its layer. Each obstruction layer carries DESIGNRULEWIDTH of the layer's minimum width: the block's metal stays the narrow spacing inside an obstruction edge, and the wide spacing where it is wide metal, so that a chip wire may come the narrow spacing to the edge. Read as wide metal without it, no pin could be reached (run record "Pin access at the chip"). The LEF of release 1.0 lacks it.
   * - fogbow_iqc.v
     - the final netlist with scan, without fill and tap cells
   * - fogbow_iqc.spef
     - the extracted parasitics of the final layout (one set of rules serves both corners)
   * - fogbow_iqc_slow.lib, fogbow_iqc_fast.lib
     - timing views at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - fogbow_iqc_func.sdc, fogbow_iqc_shift.sdc
     - the block's constraints of each mode as plain SDC, in ps and fF
   * - pins.order
     - the pin order file, from its generator

Each timing view is written with one corner loaded, from constraints without the port driver, uncertainty, derates or port delays. Its checks and delays are the block's alone, and the chip adds its own uncertainty and pin phase budget. ``scan_en`` is left free in them, so one view serves both modes. The checks are scalar and ignore the transition at the pin. ``rst_n`` carries only the bound to the reset synchronizer, and the chip should time it as asynchronous.

The SDC files are those that sign-off reads, resolved into plain commands: ``scan_en`` held at 0 or 1, clocks propagated, and the port budgets counted from a register clock pin nearest the mean arrival, named with ``-reference_pin``. They need the block's netlist and serve timing of the block inside the chip's flat analysis.

``make views-check`` checks the set against itself, and ``make signoff`` runs it. The views agree with the block's netlist and SPEF within 2 ps on every setup, hold and clock-to-output arc. In the layout run the largest difference was 0.7 ps at SS and 0.3 ps at FF, from the linear reading of the output tables, and OpenROAD's router reached every pin of two instances from the die edge. On the views of the 04d6a2d run, a view written with the port driver kept was 6.6 ps off on setup and 10.8 ps on clock-to-output (run record "Hand-off views check").
