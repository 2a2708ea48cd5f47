Register-file clock gates and leaves split by place
===================================================

The closure run (run record "Closure run: make signoff from a clean checkout") left clock pin slew over 60 ps on register-file leaves once routed and extracted, and a hold miss at FF on scan inputs between register-file entries. This record gives the cause read on that run's routed database, two changes to the clock-tree stage (the leaves split by place, commit cb43e8f, then the clock gates split by place, commit ed04eb6), the change to the routed ECO, and the figures of each step. Both steps ran as ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` from fresh clones beside the project with empty build folders; their sign-off is in the run record "make signoff of the split clock gates".

Cause
-----

The routed database of the closure run's first ECO round was read with OpenROAD's database reader (the net's pins and the length of its routed wire by layer) and its SPEF (the net's resistance and capacitance). The leaf of register-file entry 74's clock gate that stayed at 109.6 ps at SS, after the first round had split it:

.. code-block:: text

   clknet_1_1__leaf_u_solver/u_regfile/gen_entry[74].entry_clk   BUFx12 at (207.3, 65.9)
     sinks value[0] (192.8, 58.9)  value[15] (214.6, 79.4)  value[17] (197.8, 60.2)  value[6] (200.5, 81.8)
     routed wire 104.2 um: M2 20.9, M3 23.4, M4 13.5, M5 26.7, M6 12.4, M7 7.2
     SPEF: 23.3 fF, 64 resistor segments summing to 3,487 ohm

Four flops 22 x 23 um apart took 104 um of wire up to M7 through the register file's read logic. An entry's bits sit beside the read gates of their bit, which gather that bit from all entries for four ports, so an entry's 18 flops spread over up to 20 x 53 um. The tree builder hangs them on two leaves under the entry's clock gate. Under the placement estimate (M5 resistance on a Steiner tree) such a leaf reads under 45 ps, so the clock-tree stage's slew repair, which works from that estimate, never saw it.

Of the 755 routed clock nets that drive only registers, 73 had their registers spread over more than 20 um (width plus height of the pins' box): 33 from 20 to 30 um, 24 from 30 to 40, 16 beyond 40, up to 61 um (a leaf of solver lane 0's result clock, 12 flops). Entry 71's leaf held four flops over 4.4 x 52.9 um on 72 um of wire, entry 67's eight flops over 5.5 x 47.2 um on 90 um.

The hold miss at FF (-6.0 ps, gen_entry[20] to gen_entry[31] scan inputs) sat on the same leaves: their capture clock arrived late by the slow edge, and the first round's splitting of those leaves moved their arrivals after its own hold repair.

First step: leaves split by place
---------------------------------

Clock-tree stage (REGISTER LEAF SPAN in flow/cts.tcl), after the SRAM branches and before the clock net slew repair: a buffer whose loads are all registers and whose registers span more than 20 um (width plus height of their pins' box) splits them into groups within 20 um by halving along the longer side. The buffer keeps the first group and moves to its centre; each other group gets a copy of the buffer (same master) at its centre, fed from the buffer's input net. The tree's depth stays the same.

The first try read the drivers' arrivals in the clock net slew repair without bringing the timing up to date after the split. Arrivals were stale, and one correlator lane's clock gate went to the root net of clk: its registers came 170 ps ahead of the rest (clk skew 278 ps at SS), and the stage put in 4,098 hold buffers with setup at +13.6 ps. The repair now updates timing before it reads an arrival.

Routed ECO (flow/route_eco.tcl), from the same commit:

- The hold margin is 10 ps, as at global route. With 5 ps, the first round's repaired block missed hold at FF by 6.0 ps once routed again.
- The second round's detailed route has 24 iterations. Its first attempt stalled at 119 violations after 15 iterations of up to 20 minutes each, where the first round's converged after 16. If it does not end clean, the stage keeps the first round's routed database, which did, and says so.

A second round that removed only the wires of the nets at changed cells, as an ECO on a routed block usually does, was planned as a test on the closure run's first-round database, but the test script was made from the unchanged stage and so removed every wire again (30,899, 13,831, 3,817 and 1,744 violations in its first four iterations at 6 threads, as in the first round). It was stopped there. That variant has not been tried.

The make signoff run of commit cb43e8f routed clean (1,808 s) and then read, in the routed ECO's first round:

.. code-block:: text

   TIMING routed ECO round 1, extracted, slow: setup WNS 28.0 ps TNS 0.0 ps, hold WNS 3.4 ps TNS 0.0 ps
   TIMING routed ECO round 1, extracted, fast: setup WNS 402.9 ps TNS 0.0 ps, hold WNS -3.8 ps TNS -25.1 ps
   CLOCK routed ECO round 1, extracted, 77 clock sinks over 55 ps at SS, worst 202.6 ps
   ELECTRICAL routed ECO round 1, extracted, 9 max slew and 0 max capacitance violations
   ECO clock pin leaf_copy_8/A at 202.6 ps: clkbuf_0_u_solver\/u_regfile\/gen_entry\[81\].entry_clk copied as clk_split_1 for 2 of 5 sinks
   ECO clock pin leaf_copy_89/A at 157.0 ps: clkbuf_0_u_solver\/u_regfile\/gen_entry\[74\].entry_clk copied as clk_split_2 for 4 of 8 sinks

The leaves were short, but the slow pins had moved one level up: the net from the buffer beside each entry's clock gate to that entry's leaf buffers, which now spanned the whole entry with four to seven BUFx12 inputs. After the second round's extraction it still had 21 clock sinks over 55 ps (worst 109.2 ps), hold at FF -8.9 ps and 8 max slew violations. The run was stopped in the second round's detailed route once the second step below had been judged, to give its threads to that step's run.

Second step: clock gates split by place
---------------------------------------

Any clock net that spans an entry inside the register file is slow once routed, whichever level of the gated subtree it belongs to. The nets above the clock gates, which the tree builder clusters within 30 um (at most four gates to a cluster), were never among the slow ones. So the span goes to the gates: CLOCK GATE SPAN in flow/cts.tcl, before the tree is built, gives a clock gate of at most 32 registers whose registers span more than 20 um a copy for each group of its registers within 20 um (the same halving), at the group's centre, fed from the same clock, enable and test enable, and legalizes them. The tree builder then balances the copies with the other gates. Larger gates (the capture, correlator, accumulator, solver pipeline and two register-block gates, 33 to 324 registers) get subtrees of several levels and are left to the leaf split. Signoff's equivalence check passed on the clock-tree database with the copies (``signoff run --only equiv``, 6 of 6 items).

At the clock tree and at global route
-------------------------------------

All from the same placed database (identical in the three runs), 8 threads, the project's own stage reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run (335f3a7)
     - Leaves split (cb43e8f)
     - Gates split (ed04eb6)
   * - Clock gates split, copies
     - 0
     - 0
     - 82, 184
   * - Register leaves split, buffer copies
     - 0
     - 70, 134
     - 23, 40
   * - Shift paths between leaves after the scan order by leaf
     - 742
     - 878
     - 1,120
   * - Hold buffers put in by the clock-tree stage
     - 3,078
     - 3,060
     - 2,965
   * - Setup / hold WNS at SS after the clock tree
     - +29.4 / +13.6 ps
     - +24.2 / +12.2 ps
     - +18.6 / +23.8 ps
   * - clk skew at SS after the clock ECO (estimated)
     - 100.4 ps
     - 103.5 ps
     - 74.8 ps
   * - Setup WNS at SS / FF, global route
     - +30.5 / +401.7 ps
     - +26.9 / +398.1 ps
     - +12.4 / +395.0 ps
   * - Hold WNS at SS / FF, global route
     - +26.7 / +9.1 ps
     - +23.5 / +3.8 ps
     - +16.0 / +7.6 ps
   * - Max slew violations after global route's last repair round
     - 0
     - 9
     - 4
   * - Worst port register off the clk mean at SS, global route
     - 34.0 ps
     - 37.0 ps
     - 36.3 ps
   * - hclk mean minus clk mean at SS / FF, global route
     - +11.6 / -12.2 ps
     - +11.2 / -12.6 ps
     - +5.3 / -16.8 ps
   * - Detailed route
     - 2,008 s, clean
     - 1,808 s, clean
     - 1,989 s, clean
   * - Clock sinks over 55 ps at SS, first ECO round, extracted
     - 55, worst 204.3 ps
     - 77, worst 202.6 ps
     - 2, worst 58.5 ps
   * - Setup / hold WNS at SS, first ECO round, extracted
     - +29.1 / +9.0 ps
     - +28.0 / +3.4 ps
     - +39.1 / +7.5 ps
   * - Setup / hold WNS at FF, first ECO round, extracted
     - +406.7 / -9.5 ps
     - +402.9 / -3.8 ps
     - +406.2 / -9.7 ps
   * - Max slew violations, first ECO round, extracted
     - 0
     - 9
     - 0

The gate copies cost setup at global route: the worst path is now an enable into a copy (``u_solver/u_rsqrt/write`` to ``gate_clone_159/ENA``, +12.4 ps at SS), since a copy's clock arrives about 75 ps ahead of the registers' mean and its enable net reaches every copy of the entry. Once routed and extracted, setup was +39.1 ps at SS, better than before.
