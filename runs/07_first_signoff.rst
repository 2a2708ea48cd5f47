First sign-off run on a routed layout
=====================================

The first layout routed from an empty build folder (runs/06_routing.rst, clocks still allowed on M2 and M3, repair margins of the first routed run) went through ``signoff run signoff/fogbow_iqc.toml``. The run was still going when this record was written, so the checks that had not reported are listed as such. These lines are the tool's own::

   PASS  lvs          7 of 7 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 261 s
   FAIL  electrical   7 of 13 items passed, 358 s
           fail slew/func/SS: 648 pins over; worst u_solver/u_regfile/_13625_/A1 0.4597 ns (at most 0.32)
   FAIL  slack        33 of 42 items passed, 358 s
           fail setup/func/SS: -0.067076 ns (at least 0), u_solver/gen_lane[1].u_lane/read_addr_b[2]$_DFF_P_/QN to u_solver/gen_lane[1].u_lane/operand_b[4]$_SDFF_PP0_/D; 33 of 13180 endpoints miss, by 1.026 ns in all
           fail hold/func/FF: -0.012161 ns (at least 0), scan_in[0] to u_capture/gen_rail[0].sample[63]$_DFF_P_/SI; 3 of 13180 endpoints miss, by 0.01358 ns in all
           fail output_hold/func/FF: -0.01392 ns (at least 0), u_ahb_slave/req_wdata[16]$_DFFE_PP_/QN to scan_out[15]; 1 of 628 endpoints miss
   FAIL  clocks       14 of 16 items passed, 1186 s
           fail slew/func/TT: 121.65 ps (at most 60), u_solver/u_regfile/gen_entry[48].value[3]$_DFF_P_/CLK; 74 of 6047 pins over
   PASS  routing      5 of 5 items passed, 1186 s
   PASS  power        4 of 4 items passed, 1291 s

Also passed: lock, size, design, structure, placement, parasitics, corners, grid, crossings, coverage, exceptions, constrained and sdc. Not applicable: antenna (the kit states no antenna rules), frozen and rebuilt. Not reported when this was written: ir, drc, gatesim, rtl, macros, mutants, goals and record.

Diagnosis
---------

Every setup miss is a register-file read of a multiply-subtract lane: the registered read address fans out through the decode to 90 entries of 18 bits in the solver fence, and the extracted read address nets are 73 ps slower than the global route's estimate. The same select nets break the 320 ps slew limit of Liberty on 648 pins, because repair could not buffer them inside the packed fence. The clock slew misses are the leaf nets of register-file entry gates, which were routed on M2 and M3 in the same fence. The hold misses are the first stages of scan chains, fed straight from scan_in with no input delay margin, and the last stage of the hclk chain to scan_out[15].

Fixes that follow
-----------------

- RTL: register the decoded read selects of each port in copies placed with groups of entries, so that no select net spans the whole file.
- Flow: clock leaf routing on M4 to M7 and larger slew, setup and hold margins at global route (in the committed flow; its run had not finished).
- A scripted ECO on the routed database for the last hold and slew misses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed, ideal clocks
     - Routed, extracted
   * - Setup WNS at SS (func)
     - +189.7 ps
     - -67.1 ps
   * - Setup TNS at SS
     - 0
     - -1,026 ps
   * - Worst hold (FF)
     - -93.6 ps before the tree
     - -12.2 ps
   * - Cell area
     - 6,943.9 um2
     - 7,726.3 um2
   * - Router markers
     - not routed
     - 0
