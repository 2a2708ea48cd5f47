Scan shift check on bad databases
=================================

``make scan-shift`` writes a netlist from the placed database, traces the 16 chains from ``scan_in`` to ``scan_out`` through the netlist and then shifts a pseudo-random pattern through all of them in Icarus, with ``scan_en`` high, both clocks at 10 ns and every flip-flop starting unknown. The first known bit at ``scan_out`` gives the length of a chain, and every later bit must equal the one sent that many cycles before. On the placed database of the port register run it passes::

   scan-shift: PASS, 6045 scan flops, 15 clk chains of 397, hclk chain of 90 [46 s]

To show that the check fails on a bad input, we made two copies of that database with openroad, each with one fault, and ran ``make scan-shift ODB=<copy>`` on each.

Swapped scan inputs
-------------------

The first copy swaps the SI connections of ``u_correlator/gen_lane[6].u_lane/product[8]`` (stage 101 of chain 3) and ``u_correlator/result_sums[218]`` (stage 301 of chain 4). The trace stops before any simulation, because chain 3 now runs into the tail of chain 4::

   scan-shift: FAIL, chain 3 comes out on scan_out[4]

Scan enable tied low
--------------------

The second copy moves the SE pin of ``u_tap_output/gen_tap[18].value[8]`` (stage 201 of chain 7) to a tie-low net. Every connection of the chain is still in place, so the trace passes and only the shift can see the fault. That flip-flop loads its functional input, which becomes known long before the pattern arrives::

   | 7 | clk | 397 | 269 | no | 192 | 181 |
   problem: chain 7 shifts through 269 flip-flops, the netlist has 397
   problem: chain 7 gives 181 wrong bits of 192
   scan-shift: FAIL, 6045 scan flops, 15 clk chains of 397, hclk chain of 90; 2 problems, first: chain 7 shifts through 269 flip-flops, the netlist has 397 [47 s]

.. list-table::
   :header-rows: 1

   * - Database
     - Trace
     - Shift
     - Verdict
     - Time
   * - Placed, as built
     - 16 chains, 397 and 90 flip-flops
     - every chain as traced
     - PASS
     - 46 s
   * - SI of two flip-flops swapped
     - chain 3 ends on ``scan_out[4]``
     - not run
     - FAIL
     - 5 s
   * - SE of one flip-flop tied low
     - 16 chains, 397 and 90 flip-flops
     - chain 7 known after 269 cycles, 181 wrong bits
     - FAIL
     - 47 s

Scan enable window
------------------

The flow times ``scan_en`` only through a multicycle of 10 ``clk`` periods, and both sign-off modes hold it constant: an STA session on the final database with the shift constraints finds no path from ``scan_en``. The bench therefore applies the test protocol of the Fogbow-IQC integration notes (Scan) after the shift: two captures, of one and of two edges, with ``scan_en`` changed 100 ps after a ``clk`` edge (``+scan_en_delay_ps``, default 100). It fails when ``scan_en`` changes on a clock edge or less than 9.8 ns before a rising edge of either clock, which is the launch at 200 ps and the 10 periods that the multicycle assumes.

We ran it on a copy of the final database of the run of 5887427 resumed at the routed ECO stage (Make signoff from a clean checkout), with the protocol as written, at the limit of the launch window and past it, and with the change on the clock edge, by ``make scan-shift ODB=build/flow/final.odb NETLIST_DIR=... SCAN_SHIFT_ARGS=+scan_en_delay_ps=N``::

   scan-shift: PASS, 6377 scan flops, 15 clk chains of 419 to 420, hclk chain of 90, scan_en window of 9.8 ns at 493 edges [79 s]

   SCAN_EN violation: edge at 4855.000 ns comes 9.500 ns after a change, 9.800 ns needed
   scan-shift: FAIL, 6377 scan flops, 15 clk chains of 419 to 420, hclk chain of 90, scan_en window of 9.8 ns at 493 edges; 1 problem, first: 4 violations of the scan_en window, first: edge at 4855.000 ns comes 9.500 ns after a change, 9.800 ns needed [70 s]

   SCAN_EN violation: changed at 4845.000 ns, on a clock edge
   scan-shift: FAIL, 6377 scan flops, 15 clk chains of 419 to 420, hclk chain of 90, scan_en window of 9.8 ns at 493 edges; 1 problem, first: 4 violations of the scan_en window, first: changed at 4845.000 ns, on a clock edge [94 s]

The lines above are from 100, 500 and 0 ps. At 200 ps the run passed and at 201 ps it failed on the same four edges, at 9.799 ns.

.. list-table::
   :header-rows: 1

   * - scan_en after the clk edge
     - Edges judged
     - Violations
     - Verdict
   * - 100 ps (the protocol)
     - 493
     - 0
     - PASS
   * - 200 ps
     - 493
     - 0
     - PASS
   * - 201 ps
     - 493
     - 4
     - FAIL
   * - 500 ps
     - 493
     - 4
     - FAIL
   * - 0 ps, on the edge
     - 493
     - 4
     - FAIL

The bench is a zero-delay simulation, so it judges the protocol at the port and not the delay of the ``scan_en`` tree, which the flow's multicycle bounds. For ``hclk`` registers that multicycle counts ``hclk`` periods and allows 19 ns from the launching ``clk`` edge, more than the test period, so for them the 9.8 ns is not proved by the flow.

The check does not look at the order of the flip-flops within a chain, at the values that a capture loads, or at the rule that no chain ends on a synchronizer's first stage, which the floorplan check covers.
