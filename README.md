# Fogbow-IQC

Fogbow-IQC is the receive IQ-imbalance and skew calibration engine of an 800G coherent DSP. It captures a training burst on four rails, correlates it with itself and with the known QPSK preamble on 12 multiply-accumulate lanes, accumulates the correlations over bursts, solves the 12x12 normal equations by Cholesky factorization, and loads 48 taps of 12 bits into the neighbouring 4x4 real FIR. It is one flat hard macro, `fogbow_iqc`, in ASAP7 at 1.0 GHz, with four 256x128 capture SRAMs, a 256x64 preamble SRAM and two 128x64 accumulator banks.

![Placed fogbow_iqc](runs/place.png)

**Status: not signed off.** The RTL, the testbench and the flow through detailed placement are complete, and the clock tree and routing are in progress. No `signoff run` of the whole configuration has been made on a routed database yet.

## Targets

Figures below come from commit RUN_COMMIT. The bench figures are from `signoff run signoff/fogbow_iqc.toml --only lock,design,bench` on that commit, and the placed figures from `make place` (runs/runs.rst, run "Port registers at their pins"), at SS with ideal clocks.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Clock clk, setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0 GHz | +189.7 ps WNS placed, ideal clocks | open: not routed |
| Clock hclk | 500 MHz | met at placement | open: not routed |
| Hold at SS and FF, 8 ps uncertainty | no violation | -93.6 ps placed, before the tree and hold repair | open |
| window_cycles (bench, at the ports) | at most 43,500 | 43,073 | met in RTL and on the synthesized netlist |
| solve_cycles (bench, at the ports) | at most 2,500 | 1,550 | met in RTL and on the synthesized netlist |
| Register-file read, registered address to operand register | one cycle | +387 ps slack placed | met at placement |
| Multiply-subtract result readable after its operands are read | at most 6 cycles | 5 (netlist simulation, `make msub-dependency`) | met on the synthesized netlist |
| SLVT share of cells | at most 35% | 15.7% placed | met at placement |
| Static IR drop per rail | within 3% | not run | open |
| Cells (planned size) | about 50,000; ceiling 100,000 | 53,247 synthesized, 52,567 placed | over the first plan; the plan was corrected (runs/size_and_lanes.rst) |
| Outline, 2:1 at 52% starting utilization | | core 227.34 x 113.67 um at 51.95% | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 73%, 80% | open, listed in signoff/pending |
| Coverage of lines and branches | 90% | 97.9%, 97.3% | met |

The block is flat, so the flat timing of the block is its own timing.

## What is closed and what is open

Closed:
- The specification (doc/plan.rst, doc/interface.rst, doc/integration.rst) and the design review (doc/design_review.rst).
- The bit-exact model (model/) and the bench vectors it writes (tests/cases/).
- The RTL at full size with 12 lanes, and the self-checking testbench, which passes every run in `signoff run --only lock,design,bench,coverage`.
- Constraints by mode, synthesis and the project's own stages through detailed placement, with the floorplan and scan check and `signoff run --early` in CI.
- The project's own scripts (reset-x, scan-shift, msub-dependency, netlist-cycles, slvt-share, outline, port-skew, clock-slew).

Open:
- Mutants: 73% of 30 caught against the bar of 85% (signoff/pending).
- Clock tree, routing, GDS, the hand-off views and the whole `signoff run`.
- Static IR drop, power, DRC and LVS have not been run on a routed layout.

## Use

The test command, which CI runs, is `make ci`. It runs the model tests, checks that the committed vectors are what the model writes, runs `signoff run --only lock,design,bench,coverage,mutants`, builds the design through detailed placement, checks the floorplan and scan targets and runs `signoff run --early` on the placed database.

Other targets: `make cases` (vectors), `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, and the own scripts named above.

Tools the project needs, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3.
