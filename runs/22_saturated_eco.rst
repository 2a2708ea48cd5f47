Functional ECO: the SATURATED event
===================================

Release 1.2 adds EVENTS bit 5, SATURATED, and IRQ_ENABLE bit 5 to the frozen design of release 1.1, as an ECO on its final database. The change is written in four patches under eco/patches (interface document, model and cases, RTL, bench), which ``make eco-source`` applies to a copy of the sources in build/eco/src. The copy is synthesized with the frozen recipe, eco/netlist_patch.py compares that netlist with the released one and writes the edits, and eco/eco.tcl applies them to 1.1's final database. The ECO's own configuration, signoff/fogbow_iqc_eco.toml, reads the copy and the ECO's database. The runs below were made on a build folder whose flow files are those of the release run of 1.1 (run record "Release run of 1.1"), so 1.1's final database was the start of each.

The change
----------

The accumulator's write stage registers, for each half of the word it writes, whether that half is in the set and its add left the 32-bit range, and a new register pulses one cycle after each bank write that clamped, as the window-done pulse follows the window's last write. The register block takes it into EVENTS like the other events, and IRQ_ENABLE and the read path grow to six bits. Two design assertions state the contract from the add's side (a clamping add raises the pulse, and no other cycle does), and three fault patches under eco/faults fire them and the register block's event assertion (``make eco-assertion-faults``: 3 of 3).

Netlist difference
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells of the synthesized netlists, released and changed
     - 53,730 and 53,845 (difference 115)
   * - Registers added
     - 5: ``u_accumulator/ev_saturated``, ``write_clamp[0]``, ``write_clamp[1]``, ``u_regs/events[5]``, ``irq_enable[5]``
   * - Registers with a changed next state
     - 2: ``u_regs/irq_source``, ``u_regs/ack_rdata[5]``
   * - Cells copied from the changed netlist
     - 48 (4 in the accumulator, 44 in the register block)
   * - Released nets reused, each proved equal
     - 68 (64 by every combination of their inputs, 4 by ABC's cec)

Synthesis changed more than the two edited modules. Yosys numbers its cells across the design, and ABC restructured the solver lanes and the tap output as well, with the same function (53,845 against 53,730 cells in all, and 3,495 against 3,623 in solver lane 0). The ECO therefore takes registers, not cells, as its unit: a register is new, or its next state differs from the released one, or an added register reaches it through logic. Its cone is walked back from its D pin until a net that the released netlist already has.

Targets
-------

The targets were set in the configuration before the first ECO run, from the synthesized difference of 115 cells: at most 230 cells added (twice the difference), no cell moved, and at most 690 nets rerouted. The bound on nets counts, for each of the 230 cells, its output net, about one released net that it taps, and as many again for neighbours that the router rips up and routes again.

First runs and what they showed
-------------------------------

- The new registers' scan enable hung on the ``scan_en`` port net, ahead of the released buffer tree, and missed hold at SE by 56.6 ps. They now take the SE net of the released register beside which they are placed.
- In that run the incremental global route after the hold repair stopped with GRT-0116 (routing finished with congestion). The stage now passes ``-allow_congestion`` to both incremental global routes. In the runs since, neither wrote its congestion report file and the router ended clean, but the cause of the first stop was not looked into.
- The first sweep removed every cell without loads, 31 in all, and 11 of them were cells that drove nothing in 1.1 already, which [frozen] placement then counted as removed. The sweep now starts only from the nets that a reconnected pin left without loads, and removes 18 cells of the old next-state logic of ``irq_source`` and ``ack_rdata[5]``, which the configuration lists under [frozen] except.
- The detailed placer's fill step takes fill cells already placed for free sites and overlapped the released fill that the stage had put back. The stage now puts back every released fill cell that no new cell covers, under its own name, and fills the rest of each covered one itself.
- Matching nets by their values in random simulation was not enough. With inputs at even odds, signoff's equiv found ``ack_rdata[5]``'s next state different; with inputs at 1/2, 1/8 and 7/8 it found ``irq_source``'s. In both, a rare decode of the register read or clear path had matched a released net of another function, one that differs in a single ``host_wdata`` bit. A match is now taken only once proved: by simulation of every combination of the registers and ports behind both nets when there are at most 24, otherwise by ABC's cec. The proofs rejected 7 candidates of equal random values, and the next ECO passed equiv.

.. list-table::
   :header-rows: 1

   * - ECO run
     - Cells copied
     - Released cells removed
     - signoff equiv
   * - Values at even odds
     - 46
     - 31, then 20
     - ``ack_rdata[5]`` differs
   * - Values at three odds
     - 36
     - 17
     - ``irq_source`` differs
   * - Proved matches
     - 48
     - 18
     - pass, 6 of 6

The stage
---------

eco/eco.tcl reads 1.1's final database and its extracted parasitics, takes out the fill cells, starts an incremental global route, applies the edits (new cells of the changed netlist's masters, new scan flip-flops clocked from the leaf net of a released register on the same clock, and the reconnected D pins), sweeps the dead logic, places each new cell at the mean place of its connections with every released cell locked, and stitches each new flip-flop into a ``clk`` chain of the fewest flip-flops, between the two neighbours that it lengthens least. Only the nets whose pins changed lose their wires. Timing for the repair reads the released nets' extracted parasitics and estimates the touched nets from their new guides, and repair may only buffer touched nets, since every other net is dont_touch. The router then routes what has no wires. The fill goes back, the short wire ends are rewritten as in the final stage, and the database, DEF, netlist, LEF and SPEF are written. ``make eco-views`` writes the ECO's views with the recipes of the released ones.

.. code-block:: text

   ECO start: 64380 cells, 310373 fill cells taken out
   ECO patch: 53 cells added, 18 released cells left without loads removed
   ECO repair: 55 cells added in all, 142 nets to route
   FILL 310111 released fill cells kept, 262 under new cells removed, 37 added around them
   TIMING ECO final, slow: setup WNS 41.4 ps TNS 0.0 ps, hold WNS 19.0 ps TNS 0.0 ps
   TIMING ECO final, fast: setup WNS 401.0 ps TNS 0.0 ps, hold WNS 0.7 ps TNS 0.0 ps
   STAGE eco 955 s

The router met 556 violations after its first pass over the touched nets and none after its last. The worst hold path is a new scan link, from ``u_regs/host_addr[4]`` through two released wire buffers to the SI pin of ``u_regs/events[5]``, with 58 ps between the two clock arrivals at FF: +0.7 ps. The repair did not see it, because the touched nets' estimates gave it more margin than extraction did. It is met, with little to spare.

Sign-off of the ECO configuration
---------------------------------

``signoff run signoff/fogbow_iqc_eco.toml -j 6`` on the ECO of the proved patch (its configuration pointed at that build folder, the same netlists and start database), without ``--record``, so that the record check compared its figures with the rows of runs/signoff.csv that the run before it had written with ``--record``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 224 s
           note: placement: frozen.except allows 18 changes
           note: clock_tree: frozen.except allows 5 changes
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  rtl          7 of 7 items passed, 2292 s
   PASS  gatesim      22 of 22 items passed, 2354 s
   OPEN  mutants      1 of 2 items passed, 2400 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN fogbow_iqc-eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - [frozen] figure
     - Target
     - ECO
   * - cells_added
     - at most 230
     - 55
   * - cells_removed
     -
     - 18
   * - cells_resized
     -
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 690
     - 182

The mutants check drew the same mutants as for the released design and left the same survivors (2, 10, 12, 15, 17 and 29; control 97, 103 and 105). Hold is +19.0, +6.5 and +0.7 ps at SS, TT and FF, against 1.1's +23.9, +11.9 and +4.2 ps; at SS and FF the worst hold path is the new scan link above (OpenSTA on the ECO's final database and SPEF). Setup is +41.4 ps at SS against 1.1's +42.1 ps. The own scripts (reset-x, scan-shift, msub-dependency, netlist-cycles, slvt-share, outline, port-skew, clock-slew, views-check) all passed on the ECO of the second random-value run, the one before the proved patch; on the proved patch only slvt-share and reset-x were run before the release run.

What was not done
-----------------

- Hold repair reads estimated parasitics for the touched nets. A round on extracted parasitics would need a second session, since extraction drops the router's patches from the database in memory.
- The chain that a new flip-flop joins is chosen by length and place only. Three of the five links are 30 to 37 um longer than the link they split.
