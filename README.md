# Fogbow-IQC

Fogbow-IQC is the receive IQ-imbalance and skew calibration engine of an 800G coherent DSP. It captures a training burst on four rails, correlates it with itself and with the known QPSK preamble on 12 multiply-accumulate lanes, accumulates the correlations over bursts, solves the 12x12 normal equations by Cholesky factorization, and loads 48 taps of 12 bits into the neighbouring 4x4 real FIR. It is one flat hard macro, `fogbow_iqc`, in ASAP7 at 1.0 GHz, with four 256x128 capture SRAMs, a 256x64 preamble SRAM and two 128x64 accumulator banks.

![fogbow_iqc floorplan: capture SRAMs west, preamble SRAM and accumulator banks in the middle, solver fence east, sample and tap pins on the south edge](runs/overview.png)

The picture is the final layout of the 04d6a2d run, drawn by `make overview-image` without wires or fill. The floorplan is the same in every run since the outline was frozen.

**Status: not signed off.** The last complete `make signoff` from a clean checkout (run record "make signoff from a clean checkout", commit 04d6a2d) gave SIGNOFF FAIL with setup and hold met everywhere. Its classes of violation were since fixed at their causes in the flow (run records "Short wire ends in the GDS" and "Clock tree, scan order and slew closure"), and a closure run of the new flow from a clean checkout (run record "Closure run: make signoff from a clean checkout") was stopped at the end of the session in the second round of its routed ECO, whose detailed route had not converged (119 violations after 15 iterations). Sign-off on the first round's database, taken to GDS and views in a second clone, passes routing, DRC, LVS and electrical, where the 04d6a2d run failed them, and every own script but clock-slew. It misses hold at FF by 6.0 ps on 8 scan inputs, which the second round repairs, and clock pin slew on one register-file leaf (104.4 ps at TT on 3 register pins). Every miss stands in signoff/pending.

## Targets

Figures come from the last complete make signoff run (run record "make signoff from a clean checkout"): flow of commit 04d6a2d, RTL of commit 8da61b7, testbench of commit 4400f64. The closure run's figures so far follow the table.

| Target | Limit | Measured | Status |
|---|---|---|---|
| clk setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0 GHz | +38.8 ps WNS, TNS 0 (func); TT +282.9 ps, FF +374.5 ps | met |
| hclk | 500 MHz | met in both modes at every corner | met |
| Hold at SS and FF, 8 ps uncertainty | no violation | +18.4 ps at SS, +1.7 ps at FF, both modes | met |
| window_cycles (bench, at the ports) | at most 43,500 | 43,073 in the RTL bench and on the final netlist (`make netlist-cycles`) | met |
| solve_cycles (bench, at the ports) | at most 2,500 | 1,550 in the RTL bench and on the final netlist (`make netlist-cycles`) | met |
| Register-file read, registered address to operand register | one cycle | one cycle, from one-hot select registers; met in timing | met |
| Multiply-subtract result readable after its operands are read | at most 6 cycles | 5 (`make msub-dependency`, final netlist) | met |
| SLVT share of cells | at most 35% | 14.4% of 63,537 cells (`make slvt-share`, final layout) | met |
| Clock pin slew | 60 ps at every pin of the tree, every corner and mode | signoff: 83.7 ps at TT on 4 of 6,379 register pins; `make clock-slew`: 11 of 8,882 pins over at SS, worst 161.3 ps | open |
| Port register skew | 50 ps (clk), 100 ps (hclk) | 45.6 ps and 2.0 ps at SS | met |
| hclk insertion matched to clk at SS and FF | | hclk 66 ps after clk at SS, 18 ps at FF | open |
| Static IR drop per rail | within 3% | 1.10% VDD, 1.21% VSS | met |
| Max slew, capacitance and fanout (Liberty) | no violation | 19 pins at SS over 320 ps slew, worst 433 ps | open |
| Routing, DRC, LVS | no marker, no open or short | 13,685 M2 minimum-area markers, 18,352 V1 enclosure markers, 12 M2 wire ends missing from the GDS | open |
| Placed cells | planned about 50,000, corrected in the plan; ceiling 100,000 | 53,730 synthesized, 53,524 placed, 63,537 in the final layout | see the run record "Size and lane count" |
| Outline, 2:1 at 52% starting utilization | | die 231.66 x 117.99 um, core 227.34 x 113.67 um at 51.97% | met, frozen |
| Mutants caught | 85% of 30, 70% of 20 in control | 80%, 85% | open for all, listed |
| Coverage of lines and branches | 90% | 97.9% of lines, 97.3% of branches | met |
| Power | | 54.0 mW | |

The block is flat, so its flat timing is its own timing.

The closure run (commit 335f3a7 for the flow up to routing, under way) gives these figures so far, from the project's own stage reports, not from sign-off:

| Figure | 04d6a2d run | Closure run |
|---|---|---|
| Hold buffers put in by the clock-tree stage | 7,385 | 3,078 |
| Cells at global route, without taps and macros | 62,845 | 60,085 |
| Cell area at global route | 7,875.7 um2 | 7,733.5 um2 |
| Max slew violations at the end of global route | 34, worst 373 ps | 0 |
| Setup / hold WNS at SS, first routed ECO round, extracted | +26.7 / -20.0 ps | +29.1 / +9.0 ps |
| Setup / hold WNS at FF, first routed ECO round, extracted | +377.5 / -18.7 ps | +406.7 / -9.5 ps |
| Max slew violations, first routed ECO round, extracted | 126 | 0 |
| Clock sinks over 55 ps at SS, first / second routed ECO round | 63 / 10 | 55 / 9 (worst 204.3 / 109.6 ps) |
| hclk mean minus clk mean at SS / FF, global route | +10.0 / -0.6 ps, then +66 / +18 ps on the final layout | +11.6 / -12.2 ps |
| Worst port register off the clk mean at SS, global route | 44.8 ps | 34.0 ps |

Sign-off on the closure run's first-round ECO database (commit be6c9d2, the same flow), against the last complete run:

| Check | 04d6a2d run | First-round database |
|---|---|---|
| routing | FAIL, 4 of 20, router patches lost | PASS, 5 of 5 |
| drc | FAIL, 18,352 V1 enclosure and other markers | PASS, 3 of 3 |
| lvs | FAIL, 12 wires missing from the GDS | PASS, 7 of 7 |
| electrical | 19 pins over the slew limit at SS, worst 433 ps | PASS, 13 of 13 |
| slack | setup and hold met (+38.8 / +1.7 ps) | setup +31.2 ps at SS, hold -6.0 ps at FF on 8 endpoints |
| clocks | 4 register pins at 83.7 ps at TT | 3 register pins at 104.4 ps at TT |
| make clock-slew | 11 pins over at SS, worst 161.3 ps | 7 pins over at SS, worst 109.6 ps |
| make port-skew | 45.6 ps; tree gap +65.7 ps at SS (fails since the gap became a limit) | 43.6 ps; tree gap +18.1 ps at SS, -6.7 ps at FF |
| Placed cells, SLVT share | 63,537, 14.4% | 60,243, 15.3% |
| Cell area, power at the sustained workload | 7,930.5 um2, 54.0 mW | 7,748.2 um2, 54.1 mW |
| Verdict | SIGNOFF FAIL: routing, drc, lvs, slack failed; mutants, clocks, electrical open | SIGNOFF FAIL: 25 passed; slack failed; mutants, clocks open |

## RTL freeze

The RTL is frozen at commit 8da61b7 (run record "make signoff from a clean checkout"). From here an RTL change needs a reason from a report, a review finding or a failing test. None has been made since.

## What is closed and what is open

Closed:
- The specification (doc/plan.rst, doc/interface.rst, doc/integration.rst) and the design review (doc/design_review.rst, DR-01 to DR-23).
- The bit-exact model (model/) and the bench vectors it writes (tests/cases/).
- The RTL at full size with 12 lanes, frozen, and the self-checking testbench with eleven runs.
- Constraints by mode, synthesis and the project's own stages to GDS and the hand-off views: scan stitching, clock trees with a buffer at the clk pin ahead of the hclk match, SRAM clock branches and local clock gate clusters, scan chains stitched again in the tree's order, global route with repeated slew repair, a routed ECO stage, and a final stage that rewrites the short wire ends that the GDS reader would drop.
- `make signoff`, which runs the whole flow, `signoff run` and the own scripts, and fails unless all pass. `make port-skew` now also fails when the two trees' mean arrivals are more than 30 ps apart.
- The hand-off views and `make views-check`, which checks them against the block and was seen to fail on bad inputs (run record "Hand-off views check").
- CI in about 15 minutes, with the function checks beside the flow (run record "CI time").
- In the last complete make signoff run: setup and hold in both modes at every corner, port skew, IR drop, power, equivalence, crossings, gate simulation, the rtl check, coverage, bench, structure, placement, grid, parasitics, corners, sdc, constraints, exceptions and macros passed. Of the own scripts, reset-x, scan-shift, msub-dependency, netlist-cycles, slvt-share, outline and port-skew passed.

Open:
- The closure run did not reach sign-off: the second round of its routed ECO had not converged in detailed route (119 violations after 15 iterations) when the session ended. On the first round's database, lvs passes (every wire in the GDS) and so does electrical (no max slew). Routing (5 of 5) and DRC (3 of 3) pass there too, where the 04d6a2d run failed them from the router's patches lost in the routed ECO (kept since 5887427).
- Hold at FF: -6.0 ps on 8 scan inputs between register-file entries on the first round's database. The first round's clock splits moved those leaves' arrivals after its hold repair, and the second round repairs hold against the routed tree.
- Clock pin slew over 60 ps on a few register-file leaves in the solver fence (signoff's clocks check and `make clock-slew`): an entry's flops lie up to 23 x 44 um apart, and a routed leaf of eight flops took 38 fF. The SRAM branches and the capture clock gates, the other causes, are fixed in the clock-tree stage. Not yet tried: clustering each clock gate's leaves by place, or keeping an entry's bits together in placement.
- The hclk tree was 66 ps after the clk tree at SS in the last complete run. The pin buffer now comes before the match, and the closure run's trees are 11.6 ps apart at SS and 12.2 ps at FF at global route, against the plan's 30 ps.
- Mutants: 80% of 30 caught against 85%. The six survivors are argued in signoff/pending to change no port behaviour. Each has had three attempts, the last a port test from the specification (run record "Surviving mutants: one more attempt each"), and none was caught; a proof with 512 s of CPU, beyond signoff's 20 s, shows survivor 2 equivalent, and for survivor 12 the plan's fixed solver schedule admits no stimulus that reaches it.
- The flow-only multicycle on scan_en (constraints/flow.sdc) is asserted by `make scan-shift`, which applies the test protocol and fails on a scan_en change less than 9.8 ns before a clock edge (run record "Scan shift check on bad databases", section Scan enable window). Sign-off holds scan_en constant in both modes and does not time it. For hclk registers the multicycle allows 19 ns, more than the 10 ns test period.
- Most of the 3,078 hold buffers left at the clock tree sit on data paths between the ungated tree and gated subtrees, whose arrivals the tree builder balances only coarsely.
- runs/signoff.csv holds the figures of the last complete make signoff run, and the record check compares later runs with them.
- Pin access through the LEF's cut-outs has not been tried with a router at the chip.
- Release 1.0 waits for the closure to end.

## Use

The test command, which CI runs, is `make ci`. It runs the model tests, checks that the committed vectors are what the model writes, runs `signoff run --only lock,design,bench,coverage,mutants`, builds the design through detailed placement with its place report, checks the floorplan and scan targets and runs `signoff run --early` on the placed database. The signoff checks of the function run beside the flow, and the place report, the floorplan check and the early run go side by side on the placed database. The flow stages take THREADS (8, as in sign-off) and signoff the other cores of the machine. Every part runs even when another fails, and the last line gives the verdict and the time.

`make signoff` rebuilds everything from a clean checkout: synthesis, the flow to GDS and the views, `signoff run signoff/fogbow_iqc.toml`, and the own scripts on the final netlist, database and SPEF (reset-x, scan-shift, msub-dependency, netlist-cycles, slvt-share, outline, port-skew, clock-slew, views-check). It prints a summary and fails unless the command says SIGNOFF PASS and every own script passes. It takes about four hours on 8 threads. `SIGNOFF_ARGS=--record` writes runs/signoff.csv.

Other targets: `make cases` (vectors), `make synth`, `make floorplan`, `make place`, `make cts`, `make route` (to the routed ECO), `make final`, `make views`, `make integration-figures`, `make route-image`, `make overview-image`, and each own script by its name.

Tools the project needs, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3, and for the pictures xvfb-run and pngquant (Debian packages xvfb and pngquant).

## Hand-off views

`make views` writes what the chip takes into build/flow/views, all from one final database: the GDS merged with the kit's cell layouts, the LEF abstract (pins, and obstructions on M1 to M7 with a cut-out around each pin), the final netlist with scan, its SPEF, Liberty views at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), a plain SDC for each mode (func and shift) and the pin order file. The seven SRAMs are abstracts only: the kit has no layout for its fakeram macros, so they are empty cells in the GDS and the chip must merge their layouts. `make views-check` checks the set against itself (pins, Liberty against the netlist and SPEF within 2 ps, the SDC files read in plain OpenSTA, two instances linked, placed and timed), and `make signoff` runs it; the run record "Hand-off views check" shows it on the views of the 04d6a2d run and on three bad inputs. Placement, clocks, resets, power and scan for the chip are in the integration notes.
