One-hot register-file reads and the routed ECO
==============================================

These runs start from the first sign-off run (runs/07_first_signoff.rst), which missed setup by 67 ps on register-file reads and broke the slew limits on the read selects and on the entry clocks. Every figure here is at SS (0.63 V, 100 C) or FF (0.77 V, 0 C) with extracted parasitics unless it says otherwise, from an empty build folder on 8 threads.

Register-file reads
-------------------

The lanes now register each read address one-hot, one flip-flop an entry and port (commit 8da61b7). The 360 select flops drive the 18 read gates of one entry each, and the 7-bit compare moves into the issue cycle. Synthesis grew from 53,247 to 53,730 cells. The read paths no longer limit the clock::

   INTERFACE register file reads 442.5 ps          (placed, ideal clocks; 386.6 ps before)
   TIMING routed ECO round 1, extracted, slow: setup WNS 26.7 ps TNS 0.0 ps, hold WNS -20.0 ps TNS -421.4 ps

Before any ECO the routed block met setup at SS by 26.7 ps, where the first routed run had missed it by 67.1 ps. In the final layout the worst setup path at SS is an operand position select of the correlator (runs/09_make_signoff.rst), not a register-file read.

Global route
------------

Global route repairs with 30 ps of setup and 10 ps of hold margin. With 25 ps of hold margin the previous run found 5,840 endpoints, most of them scan inputs of register-file entries behind other clock gates, and hold repair stalled after 4,800 passes. With 10 ps it found 474 and finished::

   TIMING global route, after repair, slow: setup WNS 33.1 ps TNS 0.0 ps, hold WNS 17.5 ps TNS 0.0 ps
   TIMING global route, after repair, fast: setup WNS 357.3 ps TNS 0.0 ps, hold WNS 9.4 ps TNS 0.0 ps

Routed ECO
----------

The new stage 5_3_eco extracts the routed block, and where timing, slew or clock pin slew miss it repairs on the extracted parasitics, legalizes only new and resized cells, and routes again. Two things did not work at first.

- The router, given the routed block with new guides for the changed nets, routed every net again over the old wires and reached 776,608 violations in its first iteration. The stage now removes every signal wire and routes the block again from the kept guides. Each round then costs one detailed route, about 25 minutes.
- Clock nets over 55 ps at SS were split in two, with the copy of the driver placed among the sinks it took over. The copies' input wires made the register-file entry clocks up to 80 ps late. The second round split more nets, and hold fell to -63.5 ps at FF. Copies now stand beside the driver, and only the first round changes the tree.

.. list-table::
   :header-rows: 1

   * - Step (ECO stage of commit 8958650)
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Clock sinks over 55 ps at SS
     - Max slew violations
   * - Routed, before the ECO
     - +26.7
     - -20.0 / -18.7
     - 63, worst 176.5
     - 126
   * - After round 1 (564 hold buffers, 64 slew buffers, clock splits)
     - +25.4
     - +6.8 / -4.0
     - 15, worst 149.2
     - 9
   * - After round 2 (more splits, copies among the sinks)
     - +8.2
     - -58.8 / -63.5
     - 17, worst 178.9
     - 22

The worst hold path after round 2 ends at a register-file entry whose clock arrived at 302.9 ps at FF, against a mean of about 224 ps.

The make signoff run
--------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` ran in a fresh clone with an empty build folder. It started at commit de7fe85 and was stopped in the ECO stage once the run above showed the second-round failure. The clone was then updated to commit 04d6a2d and the same command run again. Only the ECO script differs between the two commits among the flow's inputs, so make started again at 5_3_eco, and every earlier stage is that of the clean clone. The stage checksums confirmed it, and the figures up to the routed block equal those of the run above.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Clock sinks over 55 ps at SS
     - Max slew violations
   * - Global route, after repair (estimates)
     - +33.1 / +357.3
     - +17.5 / +9.4
     - not measured
     - not counted
   * - Routed, before the ECO
     - +26.7 / +377.5
     - -20.0 / -18.7
     - 63, worst 176.5
     - 126
   * - After round 1 (564 hold buffers, 64 slew buffers, 16 clock nets split, a clk pin buffer, 2 clock drivers upsized)
     - +38.6 / +374.8
     - +9.1 / -2.3
     - 10, worst 162.6
     - 24
   * - After round 2 (31 hold buffers, 16 slew buffers)
     - +38.8 / +374.5
     - +18.4 / +1.7
     - 11, worst 161.3
     - 19

The buffer at the clk pin removed the port driver's slow edge from the root, and the mean clk insertion at SS fell from 407 to 340 ps. The hclk root delay had been matched to the old figure, so hclk now arrives 66 ps after clk at SS and 18 ps after it at FF::

   CLOCK clk  slow sinks  6289 mean  339.5 min  291.8 max  397.6 skew 105.8 ps
   CLOCK hclk slow sinks    90 mean  405.2 min  403.4 max  407.2 skew   3.8 ps
   CLOCK clk  fast sinks  6289 mean  207.3 min  178.4 max  240.2 skew  61.8 ps
   CLOCK hclk fast sinks    90 mean  225.7 min  224.2 max  227.6 skew   3.5 ps

What is left
------------

- Max slew at 19 pins at SS (433 ps against 320 ps), all on nets from one register-file entry bit to the read gates of its four ports, which lie up to 58 um apart. Each is driven by an INVx1, and repair_design on the extracted parasitics did not resize it. The next step is an ECO move that upsizes the driver of each such net.
- Clock pin slew over 55 ps at SS at 11 sinks, worst 161.3 ps. Three causes were read from the routed layout: a leaf net of a register-file entry whose eight flops span 23 x 44 um (176.5 ps at one flop and 50 ps at its neighbour, so routing detours), the two capture SRAM clock buffers hung on a delay-buffer net 120 um away, and one leaf buffer that the tree builder gave three clock gates up to 107 um apart. Each needs a change at the clock-tree stage: a smaller cluster diameter for gate sinks, and SRAM clock sources within reach or with repeaters.
- The hclk and clk insertion delays no longer match (66 ps at SS). The clk pin buffer belongs in the clock-tree stage, ahead of the hclk root delay.
