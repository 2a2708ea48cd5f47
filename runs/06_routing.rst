Routing
=======

Global route
------------

Signals and clocks route on M2 to M7, and M8 and M9 are left to the chip. We started from the platform's adjustment of 0.25 and kept 0.45 on M2, where the cells' pins and the rail vias crowd. The congestion map of the first global route showed no overflow and no hot spot, with M3 the fullest layer at 41%, so the adjustments were left as they were. The run after the pin fix gave the same picture::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              384763        147955           38.45%             0 /  0 /  0
   M3              703349        287421           40.86%             0 /  0 /  0
   M4              541179        136052           25.14%             0 /  0 /  0
   M5              588898        144448           24.53%             0 /  0 /  0
   M6              446465         76306           17.09%             0 /  0 /  0
   M7              448256         46467           10.37%             0 /  0 /  0

Timing is judged on the parasitics of the global route before detailed routing. Against the placement estimate it lost about 60 ps of setup at SS, and the FF corner lost hold, mostly on the SRAM inputs::

   TIMING global route, before repair, slow: setup WNS -50.5 ps TNS -510.9 ps, hold WNS 4.8 ps TNS 0.0 ps
   TIMING global route, before repair, fast: setup WNS 259.5 ps TNS 0.0 ps, hold WNS -15.7 ps TNS -294.7 ps

Repair at this stage (slew and capacitance, setup with 5 ps of margin, hold with 10 ps) resized 10 cells for setup and added 649 hold buffers, and the moved cells were routed again incrementally::

   TIMING global route, after repair, slow: setup WNS 6.1 ps TNS 0.0 ps, hold WNS 24.2 ps TNS 0.0 ps
   TIMING global route, after repair, fast: setup WNS 345.5 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps

The trial before the pin fix gave +0.6 ps and -0.4 ps at the same point (SS setup, FF hold).

M7 pins on the supply straps
----------------------------

The first detailed route fell from 22,193 violations to 190 in ten iterations and then stood still. Most of what remained was on M7 and did not change from one iteration to the next::

   Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6     M7
   Metal Spacing        2      6      0      0      0      0      0      0     22
   Short               14      8      0      2      0      0      0      1     59
   eolKeepOut          21     12      0      6      0      3      0      3     13

The M7 supply straps run to the die edge, a VDD and VSS pair every 10.8 um, and the block's signal pins alternate between M5 and M7 at an even spacing along the edge. 145 of the 609 M7 pins lay on a strap and 17 more within 80 nm of one, which no router can mend. The run was stopped. The pin stage now keeps each strap pair and 0.1 um either side free, spreads each group of pins over the free length of its span in order, and moves an M7 pin that snaps onto a keep-out to the next free track. On the new pin placement no M7 pin touches or comes within 80 nm of a strap.

The first run also stopped at once on a flag that this OpenROAD no longer takes::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

Detailed route
--------------

With the pins clear of the straps, detailed routing converged in 15 iterations and 33 minutes on 8 threads, to no violation::

   0th 21116, 1st 7646, 2nd 7810, 3rd 942, 4th 270, 5th 119, 6th 52,
   7th 41, 8th 40, 9th 40, 10th 31, 11th 8, 12th 3, 13th 3, 14th 0
   Total wire length = 492120 um.
   Total number of vias = 722970.

Extracted timing of the first routed run
----------------------------------------

Extraction (OpenRCX with the platform's rules, read at both corners) took back what the global route had promised::

   TIMING routed, slow: setup WNS -67.1 ps TNS -1025.8 ps, hold WNS 1.7 ps TNS 0.0 ps
   TIMING routed, fast: setup WNS 266.6 ps TNS 0.0 ps, hold WNS -13.3 ps TNS -19.0 ps
   CLOCK worst clock pin slew 127.8 ps

The worst setup paths are register file reads of the multiply-subtract lanes, from a read address register through the 90-to-1 select. Their address nets are long and heavily loaded, and extraction gave them far more capacitance than the global route's estimate::

    15   36.5  239.7  110.3  590.3 ^ u_solver/u_regfile/place4038/Y (BUFx2_ASAP7_75t_L)
    23   54.2  107.7   59.5  854.3 v u_solver/u_regfile/place3780/Y (BUFx5_ASAP7_75t_L)
    16   30.3  110.3  189.3 1043.6 v u_solver/u_regfile/place3779/Y (BUFx3_ASAP7_75t_L)
                             -67.1   slack (VIOLATED)

The same nets broke Liberty's 320 ps slew limit at SS (up to 460 ps on 657 pins). The clock pin slew came from the register file's entry clocks, whose leaf nets were routed on M2 and M3 in the packed fence, where the estimate had assumed M5.

For the next run the clocks route on M4 to M7 only, as the platform intends, and the repair at global route runs with 20% slew and capacitance margins, 50 ps of setup margin and 25 ps of hold margin. The GDS step of this run also failed, since KLayout takes the format from the file's extension (``final.gds.tmp``). The temporary file is now ``final.tmp.gds``.

Antennas
--------

The ASAP7 technology LEF states no antenna rules, so there is nothing for repair to work on. The detailed route stage runs ``check_antennas`` all the same.
