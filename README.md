# Fogbow-IQC

Fogbow-IQC is the receive IQ-imbalance and skew calibration engine of an 800G coherent DSP. It captures a training burst on four rails, correlates it with itself and with the known QPSK preamble on 12 multiply-accumulate lanes, accumulates the correlations over bursts, solves the 12x12 normal equations by Cholesky factorization, and loads 48 taps of 12 bits into the neighbouring 4x4 real FIR. It is one flat hard macro, `fogbow_iqc`, in ASAP7 at 1.0 GHz, with four 256x128 capture SRAMs, a 256x64 preamble SRAM and two 128x64 accumulator banks.

![Routed fogbow_iqc](runs/route.png)

**Status: not signed off.** The RTL, the testbench, the model and the flow to GDS are complete, and one routed layout has been through most of `signoff run`. It misses setup at SS by 67 ps on register-file reads, has hold misses of up to 14 ps on scan ports, and breaks the slew limits on the register file's read selects and entry clocks. Every miss stands in signoff/pending.

## Targets

Bench figures come from `signoff run signoff/fogbow_iqc.toml --only lock,design,bench` at commit 3911395. Routed figures come from the first routed run (runs/06_routing.rst) and its `signoff run`, made with the flow of commit 6bf7f41 before its last two changes (clock routing on M4 to M7 and larger repair margins). The run of the committed flow was not finished.

| Target | Limit | Measured | Status |
|---|---|---|---|
| clk setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0 GHz | -67.1 ps WNS, 33 of 13,180 endpoints (routed, func) | open |
| clk setup at SS after placement, ideal clocks | within about 5% of the period | +179.2 ps WNS, TNS 0 (`make place` in a clean clone of commit 6bf7f41) | met |
| clk setup at TT and FF | 1.0 GHz | met (+266.6 ps at FF) | met in that run |
| hclk | 500 MHz | met | met in that run |
| Hold at SS and FF, 8 ps uncertainty | no violation | -12.2 ps at FF on 3 scan_in first stages, -13.9 ps on scan_out[15] | open |
| window_cycles (bench, at the ports) | at most 43,500 | 43,073 | met in RTL and on the synthesized netlist |
| solve_cycles (bench, at the ports) | at most 2,500 | 1,550 | met in RTL and on the synthesized netlist |
| Register-file read, registered address to operand register | one cycle | the 33 setup misses above | open |
| Multiply-subtract result readable after its operands are read | at most 6 cycles | 5 (`make msub-dependency`, synthesized netlist) | met |
| SLVT share of cells | at most 35% | 15.7% placed (`make slvt-share`) | met at placement |
| Clock pin slew | 60 ps | 121.7 ps at TT on 74 register-file clock pins | open |
| Port register skew | 50 ps (clk), 100 ps (hclk) | passed in signoff's clocks check | met in that run |
| Static IR drop per rail | within 3% | not reported when these figures were taken | open |
| Placed cells | planned about 50,000, corrected to 55,000 to 60,000; ceiling 100,000 | 53,247 synthesized, 52,567 placed; routed area 7,726 um2 with 6,618 hold buffers | see runs/size_and_lanes.rst |
| Outline, 2:1 at 52% starting utilization | | die 231.66 x 117.99 um, core 227.34 x 113.67 um at 51.95% | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 80%, 80% | open for all, listed |
| Coverage of lines and branches | 90% | 97.9%, 97.3% | met |
| Routing | no marker, no open or short | 0 router markers, 0 overflow | met in that run |

The block is flat, so its flat timing is its own timing.

## What is closed and what is open

Closed:
- The specification (doc/plan.rst, doc/interface.rst, doc/integration.rst) and the design review (doc/design_review.rst, DR-01 to DR-23).
- The bit-exact model (model/) and the bench vectors it writes (tests/cases/).
- The RTL at full size with 12 lanes, and the self-checking testbench with nine runs, which pass in `signoff run --only lock,design,bench,coverage`.
- Constraints by mode, synthesis and the project's own stages to GDS, with the floorplan and scan check and `signoff run --early` in CI.
- In the first routed run: lock, size, design, structure, placement, lvs, equiv, parasitics, corners, grid, crossings, coverage, exceptions, constrained, routing, sdc and power passed.

Open:
- Setup on the register-file reads and slew on their selects. The read select fans out to 90 entries of 18 bits from one registered address, so the next RTL step is to register the decoded selects in copies placed with the entries.
- Clock pin slew on the register-file entry clocks.
- Hold on the scan ports, and the scripted ECO on the routed database that should clear the last misses.
- Mutants: 80% of 30 caught against 85%. The six survivors are argued in signoff/pending to change no port behaviour.
- IR drop, DRC, gate simulation, rtl, macros and record had not reported on a routed layout when these figures were taken, and the own scripts have run only on the placed design and synthesized netlist.
- RTL freeze is not declared.
- A flow-only multicycle on scan_en (constraints/flow.sdc) has no proof or bench assertion of its own. Sign-off times scan_en in shift mode at the 10 ns test period instead.

## Use

The test command, which CI runs, is `make ci`. It runs the model tests, checks that the committed vectors are what the model writes, runs `signoff run --only lock,design,bench,coverage,mutants`, builds the design through detailed placement, checks the floorplan and scan targets and runs `signoff run --early` on the placed database.

Other targets: `make cases` (vectors), `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, and the own scripts named above.

Tools the project needs, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3.
