# Fogbow-IQC

Fogbow-IQC is the receive IQ-imbalance and skew calibration engine of an 800G coherent DSP. It captures a training burst on four rails, correlates it with itself and with the known QPSK preamble on 12 multiply-accumulate lanes, accumulates the correlations over bursts, solves the 12x12 normal equations by Cholesky factorization, and loads 48 taps of 12 bits into the neighbouring 4x4 real FIR. It is one flat hard macro, `fogbow_iqc`, in ASAP7 at 1.0 GHz, with four 256x128 capture SRAMs, a 256x64 preamble SRAM and two 128x64 accumulator banks.

![fogbow_iqc floorplan: capture SRAMs west, preamble SRAM and accumulator banks in the middle, solver fence east, sample and tap pins on the south edge](runs/overview.png)

The picture is the final layout of the make signoff run of commit ed04eb6, drawn by `make overview-image` without wires or fill. The floorplan is the same in every run since the outline was frozen.

**Status: not signed off; release 1.0 not made.** The last complete `make signoff` from a clean checkout (run record "make signoff of the split clock gates", commit ed04eb6) gave SIGNOFF FAIL. Setup and hold are met in both modes at every corner, clock pin slew is within 60 ps at every pin and corner, and routing, LVS, electrical, IR drop, power, equivalence and gate simulation pass, as do all own scripts but port-skew. What is left:

- port skew: two port registers of one clock gate (solver lane 0's multiply_tap and multiply_pivot) lie 51.7 ps after the clk mean at SS, against 50 ps (signoff's clocks check and `make port-skew`);
- DRC: one V1 corner-to-corner spacing marker (V1.S.2) at (204.50, 71.11) um, between a clock net's access via and the V1 inside an ICGx8DC clock gate;
- mutants: 80% of 30 caught against 85%, after three attempts at each survivor;
- slack failed in that run only because signoff/pending still named the earlier hold miss; the row is removed.

Each is listed in signoff/pending with its figure. Commit 81dd8c5 lets the routed ECO move a clock gate with a late port register one level up its tree; its run is described under "What is closed and what is open".

## Targets

Figures come from the make signoff run of commit ed04eb6 (run record "make signoff of the split clock gates"): flow of commit ed04eb6, RTL of commit 8da61b7.

| Target | Limit | Measured | Status |
|---|---|---|---|
| clk setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0 GHz | +40.7 ps WNS, TNS 0 (func); TT +278.0 ps, FF +397.6 ps | met |
| hclk | 500 MHz | met in both modes at every corner | met |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation | +23.2 ps at SS, +16.4 ps at TT, +9.9 ps at FF, both modes | met |
| window_cycles (bench, at the ports) | at most 43,500 | 43,073 in the RTL bench and on the final netlist (`make netlist-cycles`) | met |
| solve_cycles (bench, at the ports) | at most 2,500 | 1,550 in the RTL bench and on the final netlist (`make netlist-cycles`) | met |
| Register-file read, registered address to operand register | one cycle | one cycle, from one-hot select registers; met in timing | met |
| Multiply-subtract result readable after its operands are read | at most 6 cycles | 5 (`make msub-dependency`, final netlist) | met |
| SLVT share of cells | at most 35% | 15.1% of 60,626 cells (`make slvt-share`, final layout) | met |
| Clock pin slew | 60 ps at every pin of the tree, every corner and mode | signoff: 31.2 ps at TT on 6,379 register pins; `make clock-slew`: worst 56.5 ps at SS over 10,496 pins of the tree | met |
| Port register skew | 50 ps (clk), 100 ps (hclk) | clk 51.7 ps at SS on 2 of 1,113 port registers (39.3 ps at TT, 31.9 ps at FF); hclk 1.6 ps | open, listed |
| hclk insertion matched to clk at SS and FF | 30 ps between the means (plan) | hclk 7.7 ps after clk at SS, 13.3 ps before it at FF | met |
| Static IR drop per rail | within 3% (block share 1.5% in the plan) | 1.10% VDD, 1.21% VSS | met |
| Max slew, capacitance and fanout (Liberty) | no violation | 0 pins over at every corner; worst slew 271.8 ps against 320 ps | met |
| Routing, LVS | no open, short or missing wire | routing 5 of 5, LVS 7 of 7 (every wire of the database in the GDS) | met |
| DRC | no marker beyond a stock block's | 1 V1.S.2 marker in the 58 windows that the deck ran | open, listed |
| Placed cells | planned about 60,000 to 65,000 in the final layout; ceiling 100,000 | 53,723 synthesized, 60,626 in the final layout | within the plan |
| Outline, 2:1 at 52% starting utilization | die area at most 27,334 um2 | die 231.66 x 117.99 um (27,334 um2), core 227.34 x 113.67 um at 51.97% | met, frozen |
| Mutants caught | 85% of 30, 70% of 20 in control | 80%, 85% | open, listed after three attempts |
| Coverage of lines and branches | 90% | 97.9% of lines, 97.3% of branches | met |
| Power at the sustained workload (TT) | | 55.2 mW, of which 16.0 mW assumed for the SRAMs, clock network 5.3 mW, leakage 1.1 mW | |

The block is flat, so its flat timing is its own timing.

How the closure went, run against run (from the run records "make signoff from a clean checkout", "Closure run: make signoff from a clean checkout" and "make signoff of the split clock gates"):

| Figure | 04d6a2d | Closure run, first-round database (be6c9d2) | ed04eb6 |
|---|---|---|---|
| Verdict | FAIL: routing, drc, lvs, slack failed; mutants, clocks, electrical open | FAIL: slack failed; mutants, clocks open | FAIL: drc, slack (stale pending row) failed; mutants, clocks (port skew) open |
| Hold buffers put in by the clock-tree stage | 7,385 | 3,078 | 2,965 |
| Placed cells, cell area | 63,537, 7,930.5 um2 | 60,243, 7,748.2 um2 | 60,626, 7,924.9 um2 |
| Setup / hold WNS, func SS / FF | +38.8 / +1.7 ps | +31.2 / -6.0 ps | +40.7 / +9.9 ps |
| Clock pin slew, signoff at TT; make clock-slew at SS | 83.7 ps; 161.3 ps | 104.4 ps; 109.6 ps | 31.2 ps; 56.5 ps |
| Max slew violations | 19 pins, worst 433 ps | 0 | 0 |
| Port skew, clk at SS | 45.6 ps | 43.6 ps | 51.7 ps |
| hclk minus clk mean at SS | +65.7 ps | +18.1 ps | +7.7 ps |
| Routing, drc, lvs | fail, fail, fail | pass, pass, pass | pass, 1 marker, pass |
| Power | 54.0 mW | 54.1 mW | 55.2 mW |

## RTL freeze

The RTL is frozen at commit 8da61b7 (run record "make signoff from a clean checkout"). From here an RTL change needs a reason from a report, a review finding or a failing test. None has been made since.

## What is closed and what is open

Closed:
- The specification (doc/plan.rst, doc/interface.rst, doc/integration.rst) and the design review (doc/design_review.rst, DR-01 to DR-23).
- The bit-exact model (model/) and the bench vectors it writes (tests/cases/).
- The RTL at full size with 12 lanes, frozen, and the self-checking testbench with eleven runs.
- Constraints by mode, synthesis and the project's own stages to GDS and the hand-off views: scan stitching, clock trees with a buffer at the clk pin ahead of the hclk match, clock gates of the register file and leaves split by place so that no clock net spans an entry, SRAM clock branches and local clock gate clusters, scan chains stitched again in the tree's order, global route with repeated slew repair, a routed ECO stage of at most two rounds that keeps the first round's database when the second's route does not end clean, and a final stage that rewrites the short wire ends that the GDS reader would drop.
- `make signoff`, which runs the whole flow, `signoff run` and the own scripts in about 2 h 15 min on 8 threads, and fails unless all pass. `make port-skew` also fails when the two trees' mean arrivals are more than 30 ps apart.
- The hand-off views and `make views-check`, which checks them against the block and was seen to fail on bad inputs (run record "Hand-off views check"); in the ed04eb6 run it passed (Liberty within 0.5 ps of the block's own timing).
- CI in about 15 minutes, with the function checks beside the flow (run record "CI time").
- In the ed04eb6 run: setup, hold and clock pin slew in both modes at every corner, max slew and capacitance, the tree gap, IR drop, power, equivalence, crossings, gate simulation, routing, LVS, the rtl check, coverage, bench, structure, placement, grid, parasitics, corners, sdc, constraints, exceptions, macros and goals passed. Of the own scripts, reset-x, scan-shift, msub-dependency, netlist-cycles, slvt-share, outline, clock-slew and views-check passed.
- The integration notes give the ed04eb6 run's figures: insertion delays, pin transitions, the IR drop shares, power, Vt mix and scan chains.

Open:
- Port skew: solver lane 0's multiply gate hangs on a leaf buffer under a delay buffer of the ungated tree, and its two port registers reach +51.7 ps at SS once routed, where the clock ECO stage's placement estimate read +25.5 ps. Commit 81dd8c5 lets the routed ECO, on extracted arrivals, move such a gate one level up its tree (46.5 ps earlier here) and repair its registers' hold in the same round. A make signoff of that commit was under way when this was written; its first ECO round had moved the gate.
- DRC: one V1.S.2 marker (corner-to-corner spacing of two V1 with M2 end-caps, 23 nm) at (204.50, 71.11) um. One via is the router's access via of a clock net, the other lies inside the layout of the ICGx8DC clock gate that the net drives; the router's rules have no such corner rule. Not yet tried: V1 routing blockages around the cells' own V1 ahead of detailed routing (every flip-flop, latch and clock gate of the library carries V1 inside).
- Mutants: 80% of 30 caught against 85%. The six survivors are argued in signoff/pending to change no port behaviour. Each has had three attempts, the last a port test from the specification (run record "Surviving mutants: one more attempt each"), and none was caught; a proof with 512 s of CPU, beyond signoff's 20 s, shows survivor 2 equivalent, and for survivor 12 the plan's fixed solver schedule admits no stimulus that reaches it.
- Release 1.0 waits for the block to be signed off or for every miss to stand after three attempts; port skew and the DRC marker have had one.
- The flow-only multicycle on scan_en (constraints/flow.sdc) is asserted by `make scan-shift`, which applies the test protocol and fails on a scan_en change less than 9.8 ns before a clock edge (run record "Scan shift check on bad databases", section Scan enable window). Sign-off holds scan_en constant in both modes and does not time it. For hclk registers the multicycle allows 19 ns, more than the 10 ns test period.
- A routed ECO round that removes only the wires of the nets at changed cells has not been tried: the test of it ran the unchanged stage (run record "Register-file clock gates and leaves split by place").
- runs/signoff.csv holds the figures of the ed04eb6 run, and the record check compares later runs with them.
- Pin access through the LEF's cut-outs has not been tried with a router at the chip.

## Use

The test command, which CI runs, is `make ci`. It runs the model tests, checks that the committed vectors are what the model writes, runs `signoff run --only lock,design,bench,coverage,mutants`, builds the design through detailed placement with its place report, checks the floorplan and scan targets and runs `signoff run --early` on the placed database. The signoff checks of the function run beside the flow, and the place report, the floorplan check and the early run go side by side on the placed database. The flow stages take THREADS (8, as in sign-off) and signoff the other cores of the machine. Every part runs even when another fails, and the last line gives the verdict and the time.

`make signoff` rebuilds everything from a clean checkout: synthesis, the flow to GDS and the views, `signoff run signoff/fogbow_iqc.toml`, and the own scripts on the final netlist, database and SPEF (reset-x, scan-shift, msub-dependency, netlist-cycles, slvt-share, outline, port-skew, clock-slew, views-check). It prints a summary and fails unless the command says SIGNOFF PASS and every own script passes. It took 2 h 15 min on 8 threads in the ed04eb6 run. `SIGNOFF_ARGS=--record` writes runs/signoff.csv.

Other targets: `make cases` (vectors), `make synth`, `make floorplan`, `make place`, `make cts`, `make route` (to the routed ECO), `make final`, `make views`, `make integration-figures`, `make route-image`, `make overview-image`, and each own script by its name.

Tools the project needs, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3, and for the pictures xvfb-run and pngquant (Debian packages xvfb and pngquant).

## Hand-off views

`make views` writes what the chip takes into build/flow/views, all from one final database: the GDS merged with the kit's cell layouts, the LEF abstract (pins, and obstructions on M1 to M7 with a cut-out around each pin), the final netlist with scan, its SPEF, Liberty views at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), a plain SDC for each mode (func and shift) and the pin order file. The seven SRAMs are abstracts only: the kit has no layout for its fakeram macros, so they are empty cells in the GDS and the chip must merge their layouts. `make views-check` checks the set against itself (pins, Liberty against the netlist and SPEF within 2 ps, the SDC files read in plain OpenSTA, two instances linked, placed and timed), and `make signoff` runs it; the run record "Hand-off views check" shows it on the views of the 04d6a2d run and on three bad inputs, and it passed on the views of the ed04eb6 run. Placement, clocks, resets, power and scan for the chip are in the integration notes.
