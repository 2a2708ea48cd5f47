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

The check does not look at the order of the flip-flops within a chain, at capture, or at the rule that no chain ends on a synchronizer's first stage, which the floorplan check covers.
