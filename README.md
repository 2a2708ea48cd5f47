# Fogbow-IQC

Fogbow-IQC is the receive IQ-imbalance and skew calibration engine of an 800G coherent DSP. It captures a training burst on four rails, correlates it with itself and with the known QPSK preamble on 12 multiply-accumulate lanes, accumulates the correlations over bursts, solves the 12x12 normal equations by Cholesky factorization, and loads 48 taps of 12 bits into the neighbouring 4x4 real FIR. It is one flat hard macro, `fogbow_iqc`, in ASAP7 at 1.0 GHz, with four 256x128 capture SRAMs, a 256x64 preamble SRAM and two 128x64 accumulator banks.

![fogbow_iqc floorplan: capture SRAMs west, preamble SRAM and accumulator banks in the middle, solver fence east, sample and tap pins on the south edge](runs/overview.png)

The picture is the final layout of the release run of 1.0.1, drawn by `make overview-image` without wires or fill. The floorplan is the same in every run since the outline was frozen.

**Status: not signed off. Clean builds of one commit took different layouts, since the legalizer's mirror step decided differently from run to run at the end of the clock-tree and clock ECO stages. Main (30c1786, DR-52) runs every mirror step in a session of its own on the database read from its file, and each such stage wrote the same bytes in four runs on one input under flow/repeat_stage.py, the check of `make repeat-stages` (run directly, with the target's arguments), where the clock ECO stage of 02a6a1f wrote three different databases in four runs (run record "Repeated stages and the mirror step"). The layout that main now gives (4_2_clock.odb 7045a621...) has not been signed off: in its layout run, from a fresh clone at THREADS=8, the routed ECO left setup at +1.6 ps at SS, hold at +1.7 ps at FF and no clock sink over 55 ps, with 27 slew violations, and the last repair's route after its first pass stopped with DRT-1231 on two register-file scan_en pins; the retry without those two scan_en nets' wires was still routing (1,045 violations after its first iteration) when the run was stopped at 09:15.** The figures below are those of the layout run of 9e61562, another layout, which signed off on everything but the mutants bar, with two items listed (run record "Last repair of timing"), and whose routed ECO database repeated that of the layout run of b898f53 byte for byte (run record "Clock pin slew in the solver fence"). Release 1.3 (commit e4c01e6, tag v1.3) remains the last release; its release run (run record "Release run of 1.3") missed the clock pin slew limit, at 80.6 ps.

Main's last repair stage changed after the layout run of b898f53 (3b6286a, DR-50; 9e61562, DR-51). It works in passes on parasitics extracted from each pass's route, until setup and hold are met at SS and FF, no pin is over its slew or capacitance limit and no clock pin is over 60 ps at SS, and otherwise stops the flow with an error, so that no GDS is built on a miss (run records "Last repair in passes" and "Last repair of timing"). On a database with misses of every kind but capacitance, the detailed route of the layout run below taken as its input, it met setup, hold and slew in three passes but left clock pins at up to 93.0 ps, and stopped the flow; c3890d2's stage left setup and hold unrepaired there. Before 30c1786, clean builds of one commit did not all give one layout, and main's stages now give another, so the sign-off of the layout run of 9e61562 does not show that of main. CI PASS in 1,428 s on a fresh clone of 30c1786 with an empty HOME, THREADS=8 and niced, beside the layout run of 30c1786.

The layout run: in a fresh clone of c3890d2 with an empty build folder and HOME, `make build/flow/5_3_eco.odb THREADS=8` (14:58 to 19:32 on 2026-12-30), then, in the same clone at 9e61562, `make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"` (19:32 to 21:00) and `signoff run --release` with its own output folder. Between the two commits only the last repair stage's scripts, the plan and the design review changed, none an input of an earlier stage. Its routed ECO database is the same bytes as the layout run of b898f53's; its last repair buffered the 12 scan_en pins over the slew limit in one pass and left nothing over a limit (setup +5.3 ps at SS, hold +5.2 ps at FF). The `--record` run wrote the same 16 figures to runs/signoff.csv as the layout run of b898f53, so the file did not change; the record check compares later runs with them. It is not a release run.

| Target of the release | Limit | Release 1.2 | Release 1.3 | Main (9e61562) | Status |
|---|---|---|---|---|---|
| Power at the sustained workload (TT) | at most 52.4 mW | 55.19 mW | 45.46 mW | 45.46 mW: clock network 8.01, sequential 3.74, combinational 3.34, macros 30.38 (with the 16.0 assumed for the SRAMs), leakage 1.04 | met |
| Cell area | at most 7,530 um2 | 7,930.8 um2 | 7,145.2 um2 | 7,145.8 um2, 58,995 placed cells | met |
| Hold buffers in the final layout (`make hold-buffers`) | at most 1,200 | 4,094 | 1,080 | 1,080 (clock ECO stage 286, global route 764, routed ECO 30) | met |

Verdicts of the layout run of 9e61562: `signoff run` within make said SIGNOFF OPEN (27 passed; open: mutants), with setup and hold met in both modes at every corner (+5.3 ps at SS, +5.2 ps of hold at FF), electrical 13 of 13, clocks 16 of 16, IR drop 0.82%, goals 5 of 5, and routing, DRC, LVS, equivalence, bench and gate simulation passing. `signoff run --release` said SIGNOFF FAIL (28 passed; failed: mutants), since the release bars allow nothing open; its record check passed 18 of 18 against runs/signoff.csv (3,950 s, 21:05 to 22:11), as on the layout run of b898f53. Of the own scripts, all pass but assertion-faults; clock-slew passes at every corner and mode, worst 53.6 ps at SS over 13,223 tree pins. The items listed in signoff/pending:

- Mutants: 80% of 30 caught against 85% (control 85% of 20 against 70%), the six survivors of releases 1.1 to 1.3, unchanged (see Earlier releases).
- assertion-faults: 134 of 137 fault patches fire their assertion; the three that copy surviving mutants reach no bench run.

Clock pin slew is met by main's flow: both rounds of the routed ECO split the clock nets over 55 ps at SS, and the last repair gives a signal net whose driver has no larger cell a buffer for its farther sinks (DR-49; the run record gives the nets). No ECO or metal-change script was made for this change, since the layout comes from the flow's own stages, so none is kept.

Release 1.3's release run is one `make signoff THREADS=14 SIGNOFF_ARGS="--record -j 8"` of e4c01e6 in a fresh clone with an empty build folder and HOME (18:59 to 21:50 on 2026-12-28), then `signoff run --release` in the same clone. It met the three targets of the release, and `signoff run` said SIGNOFF OPEN (27 passed; open: mutants) within make and SIGNOFF FAIL (28 passed; failed: mutants) with `--release`; of the own scripts, clock-slew (80.6 ps at SS) and assertion-faults (134 of 137) failed.

Release 1.3 differs from release 1.2 in its RTL by the bank clock gates (2f65d42, 76dcb34) and the hresetn mend (e4c01e6; see RTL freeze), in its constraints by the hclk pin phase carried as inter-clock uncertainty, and in its flow from synthesis on. The run record "Release run of 1.3" gives the stages, the routed ECO's rounds, the tables against release 1.2 and the second release run (runs/29_compare_1_2.rst, runs/29_compare_second_release.rst), the worst paths, the views' checksums and the layout picture (runs/route_release_1_3.png). The integration notes give its insertion delays, transitions, IR drop, power, Vt mix and scan chains. The pin order file is the same bytes as release 1.2's; every other view is new.

Main after v1.3 holds documentation changes and the release's records: the interface document, plan and integration notes give the status and event latencies and close five gaps in the reset and bus descriptions (3dd9133), and flow/analysis/release_compare.py can read its earlier column from a committed table. Its build inputs differ from v1.3's only in the routed ECO (1028f42) and last repair (b898f53) scripts. CI PASS in 672 s on a fresh clone of e4c01e6, in 491 s on 2ffe41a and in 762 s on b898f53 (beside the layout run's sign-off command), THREADS=4 and an empty HOME.

The analysis of release 1.2 is in the run record "Power and area recovery: analysis". Most of the power that closure did not need went to the accumulator banks' clock pins, clocked in every cycle while enabled in under 0.4% of them (10.8 mW), and most hold buffers sat on port paths (2,219 on the sample bus, 864 on the AHB ports). Main has the fixes: a clock gate on each bank port, the hclk pin phase as inter-clock uncertainty, HB4xp67 delay cells as sample-bus port buffers, hold repair with the kit's delay cells after the clock ECO stage, and margins at global route derived from estimate and extraction (design review DR-28 to DR-33). For the area, synthesis and repair use the kit's low-drive cells, which take the synthesized cells from 6,563 to 5,428 um2, with the frozen outline and the solver fence set directly and a placement target of 0.55 (DR-34 to DR-41). The solver fence is 60.48 um wide instead of 54.108 um, since the low-drive cells filled it to 58.3% and its clock routes came out at up to three times their global-route estimate. The routed ECO stage routes the block again in full after a round that changes a clock net, and only the touched nets otherwise, with repair margins of 10% of slew and 5 ps of hold (run record "The routed ECO on the low-drive layout"). The clock-tree stage splits clock nets by length as well as by estimated slew and places driver copies between driver and sinks (DR-42), and the global route stage shifts solver cells that repair pushed out of the fence back inside, pads scan links before hold repair and routes every net again when an incremental route fails (DR-43, DR-44).

Two release runs of 1.3 before the hresetn mend, of bf409a9 and df00c74, met the same targets (46.02 mW, 7,160 um2, 1,093 hold buffers) but failed the slew limit, 3 and 9 register-file select pins over 320 ps left by the routed ECO's route, and clock pin slew at 68.4 and 67.5 ps (run records "First release run of 1.3" and "Second release run of 1.3"). The last repair became a stage of its own after them (de01f6b, DR-46).

## Targets

Figures come from the layout run of 9e61562 (run record "Last repair of timing"); each figure below is the same in the layout run of b898f53 (run record "Clock pin slew in the solver fence"). Release 1.3's are in its run record ("Release run of 1.3"); the two differ by under 3 ps in slack and under 1% elsewhere but for clock pin slew (runs/30_compare_1_3.rst).

| Target | Limit | Measured | Status |
|---|---|---|---|
| clk setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0 GHz | +5.3 ps WNS, TNS 0 (func); TT +214.9 ps, FF +311.0 ps | met |
| hclk | 500 MHz | met in both modes at every corner | met |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation | +18.6 ps at SS, +10.0 ps at TT, +5.2 ps at FF, both modes | met |
| window_cycles (bench, at the ports) | at most 43,500 | 43,073 in the RTL bench and on the final netlist (`make netlist-cycles`) | met |
| solve_cycles (bench, at the ports) | at most 2,500 | 1,550 in the RTL bench and on the final netlist (`make netlist-cycles`) | met |
| Register-file read, registered address to operand register | one cycle | one cycle, from one-hot select registers; met in timing | met |
| Multiply-subtract result readable after its operands are read | at most 6 cycles | 5 (`make msub-dependency`, final netlist) | met |
| SLVT share of cells | at most 35% | 20.0% of 58,995 cells (`make slvt-share`, final layout) | met |
| Clock pin slew | 60 ps at every pin of the tree, every corner and mode | signoff: 29.6 ps at TT on 6,384 register pins; `make clock-slew`: worst 53.6 ps at SS over 13,223 pins of the tree (46.7 ps at TT, 45.8 ps at FF) | met |
| Port register skew | 50 ps (clk), 100 ps (hclk) | clk 44.3 ps at SS (signoff and `make port-skew`); hclk 2.4 ps | met |
| hclk insertion matched to clk at SS and FF | 30 ps between the means (plan) | hclk 4.7 ps before clk at SS, 19.5 ps before it at FF | met |
| Static IR drop per rail | within 3% (block share 1.5% in the plan) | 0.82% VDD, 0.76% VSS | met |
| Max slew, capacitance and fanout (Liberty) | no violation | 0 pins over at every corner (electrical 13 of 13) | met |
| Routing, LVS | no open, short or missing wire | routing 5 of 5, LVS 7 of 7 | met |
| DRC | no marker beyond a stock block's | none in the 58 windows that the deck ran | met |
| Cells | about 50,000 (requirements); planned about 60,000 to 65,000 in the final layout; ceiling 100,000 | 48,901 logic cells (the synthesized netlist without its buffers and tie cells), 51,849 synthesized, 58,995 placed in the final layout | within the plan |
| Outline, 2:1 at 52% starting utilization | die area at most 27,334 um2 | die 231.66 x 117.99 um (27,334 um2), core 227.34 x 113.67 um, 47.61% at the floorplan with the low-drive cells | met, frozen |
| Mutants caught | 85% of 30, 70% of 20 in control | 80%, 85% | open, listed after four attempts |
| Coverage of lines and branches | 90% | 98.1% of lines, 97.6% of branches | met |

The block is flat, so its flat timing is its own timing.

## Earlier releases

**Release 1.2 is commit 730c7c6 (tag v1.2): release 1.1 with a SATURATED event added as an ECO on its layout, with one miss of the sign-off command listed in each configuration.** Its release run (run record "Release run of 1.2") is one `make signoff` of 730c7c6 in a fresh clone with an empty build folder and HOME (20:03 to 00:19): it rebuilt release 1.1 to GDS and views, applied the ECO to 1.1's final database, wrote the ECO's views, ran `signoff run` on both configurations, `signoff/fogbow_iqc.toml` (the released design) and `signoff/fogbow_iqc_eco.toml` (the ECO), and the own scripts on both final netlists and databases. Its run of the command on the ECO configuration did not end: the out-of-memory killer stopped it some six minutes in, while the two `--release` runs, started beside make, made four runs of the command on the machine at once. That command was run again in the same clone on make's files, and the ECO configuration's `--release` run also ran every check to its end. An earlier release run of 730c7c6 took two invocations of make in one clone, the first on 9053683, whose recipe stopped at the sign-off command. Both configurations pass every check of the command but mutants. Setup and hold are met in both modes at every corner, clock pin slew and port skew are within the specification, and routing, DRC, LVS, electrical, IR drop, power, equivalence and gate simulation pass, on both layouts. The one miss, in both:

- mutants: 80% of 30 caught against 85% (control 85% of 20 against 70%). The six survivors have had three attempts each from the ports (run record "Surviving mutants: one more attempt each") and a fourth in 1.1, assertions in every unit of the RTL (run record "Design assertions"). Four of the six (2, 15, 17 and 29) fire a design assertion in the RTL bench, but the command simulates each mutant as a Yosys netlist of the RTL read without assertions, so the figure is unchanged. The ECO's draw has the same survivors. They stand in signoff/pending.

Verdicts of the release run of 1.2: `signoff run` SIGNOFF OPEN on 1.1 within make (28 passed; open: mutants) and SIGNOFF OPEN (29 passed; open: mutants) on the ECO configuration in its repeated run; `signoff run --release` SIGNOFF FAIL on both (28 passed for 1.1, 29 for the ECO; failed: mutants), since the release bars allow nothing open. Of the own scripts, all pass on both layouts but assertion-faults of 1.1, which fails on the three fault patches that copy mutants 10, 12 and 103 (130 of 133 patches fire their assertion; listed in signoff/pending); the ECO's three fault patches fire theirs.

Release 1.2 (EVENTS bit 5, SATURATED, and IRQ_ENABLE bit 5; interface, Registers) is an ECO, as the requirements ask of a late change: the frozen RTL, bench, model and scripts stay as they are, so that `make` still rebuilds release 1.1, and the change is four patches under eco/patches that `make eco-source` applies to a copy. eco/eco.tcl patches 1.1's final database from the resynthesized copy: 55 cells added against a target of at most 230, 0 moved (target 0), 0 resized, 18 dead cells removed and 182 nets routed again against a bound of 690 (run record "Functional ECO: the SATURATED event"). The ECO's targets and its [frozen] table stand in its configuration, and runs/eco.png shows its new cells beside runs/route.png of 1.1.

Release 1.1 is commit eeef690 (tag v1.1). It has the layout of release 1.0.1 (commit 34b28bf, tag v1.0.1): the final database and the netlist, LEF, Liberty and SDC views are the same bytes. It added the RTL's assertions, the bench's per-cycle port rules, and the own scripts frozen-netlist and assertion-faults (run record "Release run of 1.1"). Release 1.0 (commit f04084a, tag v1.0) has the same layout, but its LEF view cannot be reached by OpenROAD's router at the chip (run record "Pin access at the chip").

### Release 1.1's targets

Figures come from the release run of 1.1 (commit eeef690, run record "Release run of 1.1"). The first release run of 1.2 rebuilt the same databases, byte for byte, and printed the same figures for 1.1; its one-run release run, on another machine, printed the same figures and wrote the same views (run record "Release run of 1.2"). Those of 1.1 are the same bytes as those of the release run of 1.0.1 (commit 34b28bf, RTL logic of commit 8da61b7, run record "Release runs from clean checkouts: 1.0 and 1.0.1"). That run reproduced, check for check and figure for figure, the earlier release run of the flow of 81dd8c5 (run record "Release run: make signoff with the late clock gate raised"), whose record lists the worst paths and the figures in full.

| Target | Limit | Measured | Status |
|---|---|---|---|
| clk setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | 1.0 GHz | +42.1 ps WNS, TNS 0 (func); TT +281.2 ps, FF +401.0 ps | met |
| hclk | 500 MHz | met in both modes at every corner | met |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation | +23.9 ps at SS, +11.9 ps at TT, +4.2 ps at FF, both modes | met |
| window_cycles (bench, at the ports) | at most 43,500 | 43,073 in the RTL bench and on the final netlist (`make netlist-cycles`) | met |
| solve_cycles (bench, at the ports) | at most 2,500 | 1,550 in the RTL bench and on the final netlist (`make netlist-cycles`) | met |
| Register-file read, registered address to operand register | one cycle | one cycle, from one-hot select registers; met in timing | met |
| Multiply-subtract result readable after its operands are read | at most 6 cycles | 5 (`make msub-dependency`, final netlist) | met |
| SLVT share of cells | at most 35% | 15.1% of 60,636 cells (`make slvt-share`, final layout) | met |
| Clock pin slew | 60 ps at every pin of the tree, every corner and mode | signoff: 30.9 ps at TT on 6,379 register pins; `make clock-slew`: worst 56.2 ps at SS over 10,496 pins of the tree | met |
| Port register skew | 50 ps (clk), 100 ps (hclk) | clk 37.8 ps at SS (signoff and `make port-skew`); hclk 1.9 ps | met |
| hclk insertion matched to clk at SS and FF | 30 ps between the means (plan) | hclk 8.0 ps after clk at SS, 13.0 ps before it at FF | met |
| Static IR drop per rail | within 3% (block share 1.5% in the plan) | 1.10% VDD, 1.21% VSS | met |
| Max slew, capacitance and fanout (Liberty) | no violation | 0 pins over at every corner; worst slew 261.1 ps against 320 ps | met |
| Routing, LVS | no open, short or missing wire | routing 5 of 5, LVS 7 of 7 (every wire of the database in the GDS) | met |
| DRC | no marker beyond a stock block's | none in the 58 windows that the deck ran | met |
| Cells | about 50,000 (requirements); planned about 60,000 to 65,000 in the final layout; ceiling 100,000 | 50,105 logic cells (signoff's logic_cells: the synthesized netlist without its buffers and tie cells, the count that compares with the requirements), 53,723 synthesized (every cell of the synthesized netlist, the seven SRAMs included), 60,636 placed in the final layout (standard cells with the clock-tree, hold and repair buffers, without tap and fill cells and the SRAMs) | within the plan |
| Outline, 2:1 at 52% starting utilization | die area at most 27,334 um2 | die 231.66 x 117.99 um (27,334 um2), core 227.34 x 113.67 um at 51.97% | met, frozen |
| Mutants caught | 85% of 30, 70% of 20 in control | 80%, 85% | open, listed after four attempts (three from the ports, then design assertions) |
| Coverage of lines and branches | 90% | 97.9% of lines, 97.3% of branches | met |
| Power at the sustained workload (TT) | | 55.2 mW, of which 16.0 mW assumed for the SRAMs, clock network 5.3 mW, leakage 1.1 mW | |

The block is flat, so its flat timing is its own timing.

How the closure went, run against run (run records "make signoff from a clean checkout", "Closure run: make signoff from a clean checkout", "make signoff of the split clock gates" and "Release runs from clean checkouts: 1.0 and 1.0.1"):

| Figure | 04d6a2d | Closure run, first-round database (be6c9d2) | ed04eb6 | Release run |
|---|---|---|---|---|
| Verdict | FAIL: routing, drc, lvs, slack failed; mutants, clocks, electrical open | FAIL: slack failed; mutants, clocks open | FAIL: drc, slack (stale pending row) failed; mutants, clocks (port skew) open | see the status above |
| Hold buffers put in by the clock-tree stage | 7,385 | 3,078 | 2,965 | 2,965 |
| Placed cells, cell area | 63,537, 7,930.5 um2 | 60,243, 7,748.2 um2 | 60,626, 7,924.9 um2 | 60,636, 7,925.6 um2 |
| Setup / hold WNS, func SS / FF | +38.8 / +1.7 ps | +31.2 / -6.0 ps | +40.7 / +9.9 ps | +42.1 / +4.2 ps |
| Clock pin slew, signoff at TT; make clock-slew at SS | 83.7 ps; 161.3 ps | 104.4 ps; 109.6 ps | 31.2 ps; 56.5 ps | 30.9 ps; 56.2 ps |
| Max slew violations | 19 pins, worst 433 ps | 0 | 0 | 0 |
| Port skew, clk at SS | 45.6 ps | 43.6 ps | 51.7 ps | 37.8 ps |
| hclk minus clk mean at SS | +65.7 ps | +18.1 ps | +7.7 ps | +8.0 ps |
| Routing, drc, lvs | fail, fail, fail | pass, pass, pass | pass, 1 marker, pass | pass, pass, pass |
| Power | 54.0 mW | 54.1 mW | 55.2 mW | 55.2 mW |

## The ECO of release 1.2

The ECO configuration has the same limits as the released design, and its own targets for the ECO. Figures come from the release run of 1.2 (commit 730c7c6, run record "Release run of 1.2"), which repeated those of the ECO run on the development build (run record "Functional ECO: the SATURATED event"); where the ECO's layout differs from 1.1's, the table gives both.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Cells added | at most 230, twice the 115 cells between the synthesized netlists | 55 (48 copied gates, 5 scan flip-flops, 2 repair buffers) | met |
| Cells moved | 0 | 0 (0 resized, 18 dead cells of the old next-state logic removed, listed under [frozen] except) | met |
| Nets rerouted | at most 690 | 182 | met |
| Pins, pin order, outline, placement, clock tree | unchanged | unchanged but for the five new registers on the released clock nets | met |
| Setup, hold at SS / TT / FF | no violation | setup +41.4 ps at SS; hold +19.0 / +6.5 / +0.7 ps, against +23.9 / +11.9 / +4.2 ps in 1.1 (the ECO's worst hold is a new scan link) | met |
| Equivalence with the resynthesized copy, and with its RTL | proved | equiv 6 of 6, rtl 7 of 7 | met |
| Bench on the patched copy | every 1.1 run passes, SATURATED shown where the model says | 11 of 11 runs; window_cycles 43,073, solve_cycles 1,550 as in 1.1 | met |
| Routing, DRC, LVS, IR drop, electrical | as for 1.1 | pass; IR drop 1.21% | met |

## RTL freeze

The RTL's logic was frozen at commit 8da61b7 (run record "make signoff from a clean checkout"). From there an RTL change needs a reason from a report, a review finding or a failing test. The changes since, each with its reason:

| Commit | Change | Reason |
|---|---|---|
| 1508d2f | SATURATED event (EVENTS and IRQ_ENABLE bit 5), folded in from release 1.2's ECO | the interface document's Registers section |
| 2f65d42, 76dcb34 | a clock gate (ICGx8DC) on each port of the accumulator banks | power report of release 1.2 (run record "Power and area recovery: analysis") |
| e4c01e6 | the AHB slave takes no transfer, loads no write data and raises no request at an hclk edge that sees hresetn low | the locked bench's section "HRESETN IN THE DATA PHASE OF A WRITE" failed in both resets runs (6 errors each); DR-48 |

Release 1.1 added 128 assertions to the RTL files, for the mutants check, whose six survivors change no port in a short run but break contracts that the specification states (run record "Design assertions"); main has 131, with the SATURATED event's two and a_no_request_in_hresetn. Synthesis drops them, and `make frozen-netlist` compares the synthesized netlist, without Yosys's source attributes (file and line), with the digest in tests/netlist/frozen_netlist.sha256, renewed at each change above: 345,452 lines at e4c01e6. It is one of the own scripts of `make signoff`.

## What is closed and what is open

Closed:
- The specification (doc/plan.rst, doc/interface.rst, doc/integration.rst) and the design review (doc/design_review.rst, DR-01 to DR-23, DR-24 to DR-27 for the SATURATED change, DR-28 to DR-33 for the power and area recovery, DR-34 to DR-41 for the cell area change, DR-42 to DR-47 from the runs of the layout, DR-48 for the hresetn mend, DR-49 for the clock pin slew in the solver fence, DR-50 for the last repair in passes, DR-51 for the last repair of timing, DR-52 for the mirror stage).
- The bit-exact model (model/) and the bench vectors it writes (tests/cases/, with the loader tie case in tests/cases/load_ties/).
- The RTL at full size with 12 lanes, with the changes since the freeze listed under RTL freeze, and the self-checking testbench with twelve runs. The run `+test=extreme_load +cases=tests/cases/load_ties` sends a small window that the loader scales by 2^-1, so 39 loaded matrix entries are ties broken to even, and 28 of its taps move if 24 of those ties take their parity from the wrong bit.
- Constraints by mode, synthesis and the project's own stages to GDS and the hand-off views: scan stitching, clock trees with a buffer at the clk pin ahead of the hclk match, clock gates of the register file and leaves split by place so that no clock net spans an entry, SRAM clock branches and local clock gate clusters, scan chains stitched again in the tree's order, global route with repeated slew repair, a routed ECO stage of at most two rounds, each on parasitics extracted in a session of its own, that splits the clock nets over 55 ps at SS, raises a clock gate with a late port register, delays one whose port registers are early, routes the block again in full after a round that changed a clock net and only the touched nets otherwise, and keeps the first round's database when the second's route does not end clean (3,080 s for both rounds in the release run of 1.3), a last repair stage that works in passes on extracted parasitics until no pin is over its limit, gives a net whose wire sets its slew a buffer for its farther sinks and other drivers a cell of enough drive, routes their nets between the kept wires (again without a pin's wire when the route stops at that pin, DRT-1231) or else the whole block from its guides, and stops the flow with an error where it cannot mend a violation, and a final stage that rewrites the short wire ends that the GDS reader would drop.
- `make signoff`, which runs the whole flow, `signoff run` and the own scripts, and fails unless all pass: 2 h 51 min on 14 threads in the release run of 1.3. `make port-skew` also fails when the two trees' mean arrivals are more than 30 ps apart.
- The hand-off views and `make views-check`, which checks them against the block and was seen to fail on bad inputs (run record "Hand-off views check"); in both release runs it passed (Liberty within 0.5 ps of the block's own timing). The views of the release run of 1.0.1 are listed with their sizes and checksums in its record.
- Pin access at the chip, from release 1.0.1: OpenROAD's router found no access point on any pin of the LEF view of 1.0 (DRT-0073), whose whole-layer obstructions read as wide metal, 0.072 um from a wire, against pin cut-outs of 0.048 to 0.064 um. The view now gives each obstruction layer DESIGNRULEWIDTH of its minimum width, the cut-outs keep the wide spacing from wide metal, and `make views-check` routes a pair of instances with every block pin wired from the die edge: 2,378 nets, no marker (run record "Pin access at the chip", and the release run of 1.0.1).
- From release 1.0.1, `make final` runs again in a build folder that already holds the views: the block's LEF view is written to build/flow/abstract, away from the DEF that the GDS stream reads (run record "GDS stream in a folder that holds the views"). In 1.0 it stopped at the GDS.
- CI in about 15 minutes, with the function checks beside the flow (run record "CI time"). On fresh clones during the release run of 1.2, each beside a run of the sign-off command: CI PASS in 899 s (781483e) and 1,100 s (05907bb), within the 20-minute bound but with less room than before. On a fresh clone of d65f254, with the low-drive cells, CI PASS in 875 s with THREADS=4 beside a detailed route. On a fresh clone of b485218, CI PASS in 931 s; of 51aeba3 (the 60.48 um fence), CI PASS in 503 s with THREADS=4, beside the fence run's routed ECO. On a fresh clone of 4049bcb, with the global route stage's mends and an empty HOME, CI PASS in 761 s with THREADS=4, beside the last own script of the first release run of 1.3 and a routing test. On fresh clones of ddc4e3b (the last repair stage) and dd48122 (the split by groups), with an empty HOME and THREADS=4, CI PASS in 925 s and 809 s, beside a development make signoff and a routed ECO trial.
- A make signoff from a clean checkout in one run of each release commit, 1.0 (f04084a) and 1.0.1 (34b28bf), with the same results (run record "Release runs from clean checkouts: 1.0 and 1.0.1"), and of 1.1 (eeef690), whose databases are the same bytes as those of 1.0.1 (run record "Release run of 1.1").
- In the release runs of 1.0 to 1.2, every check of `signoff run` but mutants, and every own script (reset-x, scan-shift, msub-dependency, netlist-cycles, slvt-share, outline, port-skew, clock-slew, views-check), with frozen-netlist in 1.1. In the release run of 1.3, the same but clock-slew, with frozen-netlist and hold-buffers; in the layout run of b898f53, all of them.
- Design assertions, from 1.1: 128 in 17 RTL files, 131 in main, each written from a statement of the specification and seen to fire on a planted fault (run record "Design assertions"). No bench run fires any of them on the design.
- The bench checks its outputs in every cycle where the interface specification says what they show (AHB-Lite responses and wait states, hclk-edge outputs, every OKAY read, irq, tap_data and tap_load), each rule seen to fail on a planted fault.
- The synthesized netlist is the one whose digest tests/netlist/frozen_netlist.sha256 records, apart from source attributes (`make frozen-netlist`, seen to fail on a changed netlist); the digest was renewed at each RTL change listed under RTL freeze.
- Release 1.2's functional ECO, a SATURATED event: the change in the interface document, the model and its vectors, the RTL with two design assertions and three fault patches (`make eco-assertion-faults`, 3 of 3 fire), and the bench, as patches under eco/patches on a copy of the frozen sources; the review of the change (doc/design_review.rst, DR-24 to DR-27); eco/netlist_patch.py, which proves every released net that it reuses; the ECO stage eco/eco.tcl and its views (`make eco`, `make eco-views`); and the ECO's configuration, signoff/fogbow_iqc_eco.toml, with its [frozen] table and targets, all met (run record "Functional ECO: the SATURATED event").
- At tag v1.2, CI ran the patched model's unit tests and checked its vectors (`make eco-model-test`), and `make signoff` built release 1.1 and the ECO on it and ran the sign-off command and the own scripts on both. In main the design is folded, the ECO's fault patches are with the design's (`make assertion-faults` has 137 with the hresetn mend's), and `make signoff` builds one layout.
- The plan's solve cycle count is the measured 1,550, counted from the edge that samples solve_start, the bank swap, to the edge that raises tap_load, with the tap output's one-cycle register in its parts.
- The integration notes give the figures of the layout run of 9e61562, the same as those of the layout run of b898f53: insertion delays, pin transitions, the IR drop shares, power, Vt mix and scan chains (`make integration-figures` and the sign-off command's report).

Open:
- A `make signoff` of release 1.2 (730c7c6) in which both runs of the command end within the one invocation: in the release run, make's run on the ECO configuration was stopped by the out-of-memory killer, with four runs of the command on the machine, and was run again by hand in the same clone (run record "Release run of 1.2"). Run alone, `make signoff` runs two at once.
- Mutants: 80% of 30 caught against 85%. The six survivors are argued in signoff/pending to change no port behaviour. Each has had three attempts from the ports, the last a port test from the specification (run record "Surviving mutants: one more attempt each"), and none was caught; a proof with 512 s of CPU, beyond signoff's 20 s, shows survivor 2 equivalent, and for survivor 12 the plan's fixed solver schedule admits no stimulus that reaches it. The fourth attempt, in 1.1, is the design assertions: the changes of 2, 15, 17 and 29 fire one in the RTL bench, but the command reads the RTL for its mutants with `--ignore-assertions` and `chformal -remove`, so no mutant run carries an assertion (run record "Design assertions").
- `make assertion-faults` fails on three of its 137 patches (134 fire in the release run of 1.3 and in the layout runs of b898f53 and 9e61562), the changes of mutants 10, 12 and 103, which no bench run reaches (WAIT_ACK_LOW is never entered, lane 0's port is never busy in the last quotient cycle, and tap index 38 never comes up without a write). It stands in signoff/pending under the key assertion-faults.
- The ECO's worst hold is +0.7 ps at FF, on a new scan link that its repair, which reads estimated parasitics for the touched nets, did not see. A repair round on extracted parasitics was not written.
- Some design assertions of the datapath and solver units fire from a random start (`+verilator+rand+reset`) in the first clk cycles, before their unit's reset has risen. The bench starts from zeros and gate simulation carries no assertion, so no check is affected; a guard would need a new signal.
- The V1.S.2 marker of the ed04eb6 run (a clock net's access via diagonal to the V1 inside an ICGx8DC clock gate, 23 nm rule that the router's rules lack) did not recur in the release runs, where that net was routed again. The cause stays in the flow: no blockage keeps the router's V1 away from the cells' own V1, and the deck ran on 58 of 288 windows.
- The flow-only multicycle on scan_en (constraints/flow.sdc) is asserted by `make scan-shift`, which applies the test protocol and fails on a scan_en change less than 9.8 ns before a clock edge (run record "Scan shift check on bad databases", section Scan enable window). Sign-off holds scan_en constant in both modes and does not time it. For hclk registers the multicycle allows 19 ns, more than the 10 ns test period.
- Clock pin slew, closed in main: every pin of the clock trees within 60 ps at every corner and mode in the layout runs of b898f53 and 9e61562 (worst 53.6 ps at SS; run record "Clock pin slew in the solver fence", DR-49). Release 1.3's own layout misses it (80.6 ps), and no release has yet been made with main's flow.
- Sign-off of main's layout. The layout run of 30c1786 (run record "Repeated stages and the mirror step", section "The layout run") was stopped in its last repair, after its first pass's route between the kept wires stopped with DRT-1231 on the SE pins of u_solver/u_regfile/gen_entry[69].value[3] and gen_entry[56].value[6], and the retry without those scan_en nets' wires was still routing when the run was stopped. The clean build of 02a6a1f stopped on the second pin too, and on another SE pin after that retry. Why those pins lose their access points was not found. The stage's route of the whole block from a new global route, which follows a retry that does not end clean, has run to its end in no layout run or test.
- Clock pin slew on a layout whose routed ECO leaves clock pins over 60 ps (DR-51): the last repair splits or upsizes their nets and routes them between the kept wires, where their wires through the solver fence set the slew again. On the detailed route taken as its input (run record "Last repair of timing", section "Test on a detailed route") it met setup, hold, slew and capacitance in three passes and left 5 clock sinks over 55 ps (worst 93.0 ps), and stopped the flow with an error. The routed ECO routes the whole block after a clock change and met those pins; the last repair does not, since that route is what moves setup and hold.
- Repeatability of the stages after the clock ECO. Every stage that mirrors cells, detailed placement, the clock-tree stage and the clock ECO, now runs its mirror step in a session of its own on the database read from file, and flow/repeat_stage.py (the check of `make repeat-stages`, run directly with its arguments) ran each four times on one input with the same bytes each time, where the clock ECO stage of 02a6a1f wrote three different databases in four runs (DR-52, run record "Repeated stages and the mirror step"). Global route, detailed route, the routed ECO, the last repair, fill and final have not been run four times on one input; the routed ECO has written the same bytes twice from one detailed route. That a fresh session lays the nets out the same way on another machine is seen here, not proved.
- Release 1.3 (e4c01e6, tag v1.3): made, with its targets met and three misses listed: clock pin slew, which main now meets, mutants and assertion-faults (see the paragraph on its release run above).
- runs/signoff.csv holds the figures of the layout run of b898f53 (written by its `--record` run, and written again, the same, by that of 9e61562), and the record check compares later runs with them.

## Use

The test command, which CI runs, is `make ci`. It runs the model tests, checks that the committed vectors are what the model writes, runs `signoff run --only lock,design,bench,coverage,mutants`, builds the design through detailed placement with its place report, checks the floorplan and scan targets and runs `signoff run --early` on the placed database. The signoff checks of the function run beside the flow, and the place report, the floorplan check and the early run go side by side on the placed database. The flow stages take THREADS (8, as in sign-off) and signoff the other cores of the machine. Every part runs even when another fails, and the last line gives the verdict and the time.

`make signoff` rebuilds everything from a clean checkout: synthesis, the flow to GDS and the views, `signoff run` on signoff/fogbow_iqc.toml, and the own scripts (frozen-netlist on the synthesized netlist; reset-x, scan-shift, msub-dependency and netlist-cycles on the final netlist; slvt-share, outline, port-skew, clock-slew and views-check on the final database, SPEF and views; assertion-faults on the RTL). Release 1.2's make signoff, which also built the ECO, runs from its tag. It prints a summary and fails unless the command says SIGNOFF PASS and every own script passes; where the flow stops before the views, the summary has one line, flow FAIL, with the stopped stage's FAILED line. It took 2 h 15 min on 8 threads in the ed04eb6 run, alone on the machine, 2 h 25 min and 2 h 27 min in the release runs of 1.0 and 1.0.1, which ran side by side, 2 h 53 min in the release run of 1.1, with CI beside it for its first 13 minutes and the 133 bench builds of assertion-faults beside the sign-off command at its end, and 4 h 16 min for 1.1 and the ECO in the release run of 1.2, on a machine whose detailed router took 31% longer, with two more runs of the command beside it. One run of the command was seen to hold 7.3 GB, and four at once with the own scripts ran out of the machine's 48 GB. `SIGNOFF_ARGS=--record` writes runs/signoff.csv, and the record check is then not applicable, so the passed count of `signoff run` is one lower than without it: the release runs of 1.0 and 1.0.1 used `SIGNOFF_ARGS="--record -j 8"` and gave 27 passed, while a plain `make signoff` and `signoff run --release` run the record check (18 figures against runs/signoff.csv) and give 28.

Reports for the run records, from a final database and a run of the sign-off command: `make power-analysis`, `make sizing-analysis`, `make enable-analysis`, `make hold-analysis`, and `make slack-change-hold` and `make slack-change-setup` (global-route estimates against extraction, which set the repair margins). `make hold-buffers` counts the hold buffers of the final layout by the stage that put them in and fails above 1,200; `make signoff` runs it with the other own scripts.

Other targets: `make repeat-stages` (each stage that mirrors cells run REPEAT_RUNS times, default 4, on one input database, failing unless all runs write the same bytes), `make cases` (vectors), `make synth`, `make floorplan`, `make place`, `make cts`, `make route` (to the routed repair stage), `make final`, `make views`, `make integration-figures`, `make route-image`, `make overview-image`, and each own script by its name.

Tools the project needs, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3, and for the pictures xvfb-run and pngquant (Debian packages xvfb and pngquant).

## Hand-off views

`make views` writes what the chip takes into build/flow/views, all from one final database: the GDS merged with the kit's cell layouts, the LEF abstract (pins, and obstructions on M1 to M7 with a cut-out around each pin and, from release 1.0.1, DESIGNRULEWIDTH of the layer's minimum width), the final netlist with scan, its SPEF, Liberty views at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), a plain SDC for each mode (func and shift) and the pin order file. The seven SRAMs are abstracts only: the kit has no layout for its fakeram macros, so they are empty cells in the GDS and the chip must merge their layouts. `make views-check` checks the set against itself (pins, Liberty against the netlist and SPEF within 2 ps, the SDC files read in plain OpenSTA, two instances linked, placed and timed, and from release 1.0.1 the same pair routed by OpenROAD's router with every block pin wired from the die edge), and `make signoff` runs it; the run record "Hand-off views check" shows it on the views of the 04d6a2d run and on three bad inputs, and it passed on the views of the ed04eb6 run and of both release runs. The routing part fails on the LEF of release 1.0 and passes on that of 1.0.1, written from the same database (run record "Pin access at the chip"). Placement, clocks, resets, power and scan for the chip are in the integration notes.

`make eco-views` writes the same set for release 1.2 from the ECO's final database into build/eco/flow/views. Its LEF, func SDC and pin order file are those of 1.1, and the GDS, netlist, SPEF, both Liberty views and the shift SDC change; the integration notes say why, and the run record "Release run of 1.2" lists the checksums.
