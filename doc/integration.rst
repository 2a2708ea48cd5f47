Fogbow-IQC integration notes
============================

``fogbow_iqc`` is a flat hard macro in ASAP7. The chip places it twice, once for each receive channel, with its south edge against the datapath neighbour that takes the sample bus out and the tap bus in. These notes give what the chip needs to place, clock, power and test the block. The ports themselves are specified in the interface document, and the block's own budgets in the plan.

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

Clocks and resets
-----------------

``hclk`` is ``clk`` divided by two outside the block, and each rising edge of ``hclk`` must fall on a rising edge of ``clk``. Paths between the two clocks are timed as ordinary one-cycle paths, so the chip must deliver the two clocks in phase at the pins. We allow a pin phase budget of 50 ps: ``hclk`` may reach its pin up to 50 ps before or after ``clk``. The constraints carry this budget as a source latency of -50 ps early and +50 ps late on ``hclk``.

``rst_n`` is asynchronous at the pin and may be asserted and released at any time. ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires, and is timed as an AHB input.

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

Power
-----

The block pins are the M7 straps, 0.544 um wide, with a VDD and a VSS strap every 10.8 um across the whole width. They run the full height of the die. Below them the block has M5 and M6 straps at a pitch of 5.4 um and M1 and M2 rails, and each SRAM joins its M4 supply pins to M5 straps over the macro. Nothing of the block lies on M8 or M9, which are left to the chip grid.

We analyse the static drop with the supply fed only where the chip's M8 straps cross the block's M7 straps. We assume M8 straps for each net every 21.6 um, with VDD straps at y = 5.4 um and VSS straps at y = 16.2 um from the die origin and every 21.6 um above, so each M7 strap is fed every 21.6 um along its length. The feed points are generated from the grid by flow/power_sources.tcl into signoff/fogbow_iqc.sources.toml. The block's share of the drop is 3% on each rail.

Scan
----

The block has full scan in 16 chains. Chains 0 to 14 are clocked by ``clk`` and have equal lengths, within one flip-flop, and chain 15 holds every ``hclk`` register. In the first placed run they held 397 flip-flops each on ``clk`` and 90 on ``hclk``. No chain mixes clocks, so no lockup latch is needed. ``scan_en`` high selects shift, at 10 ns on both clocks. The chains are stitched by placement, so their order changes with every placement run.

The test controller changes ``scan_en`` only within 200 ps after a rising edge of ``clk``, and holds it for a whole test period, so that the next rising edge of either clock comes at least 9.8 ns after the change. Capture runs at the test period as well: ``scan_en`` falls just after the last shift edge, the capture edges follow 10 ns apart, and ``scan_en`` rises just after the last capture edge. Both timing modes hold ``scan_en`` constant, and the flow times it with a multicycle of 10 functional ``clk`` periods from such a launch, which this protocol meets. We chose this over timing ``scan_en`` at the functional period, which would need a 1 ns buffer tree on its more than 6,000 pins. The scan shift testbench applies the protocol with two captures on the final netlist and fails when ``scan_en`` changes on a clock edge or less than 9.8 ns before one.

The scan flip-flop of the library has only an inverted output, so each stage inverts the data it shifts. A value shifted in through ``scan_in[k]`` therefore reaches ``scan_out[k]`` inverted when chain ``k`` has an odd length. The reset synchronizer's two flip-flops have an asynchronous reset and are not scanned.
