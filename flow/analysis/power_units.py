#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

COMPONENTS = ("internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("clock tree", "hold buffers", "registers", "SRAM macros", "other logic", "fill and taps")
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|clk_)")
ENABLE_PINS = ("ce_in", "we_in", "ren_in", "wen_in")


def fail(message):
    sys.exit(f"power-analysis: {message}")


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read the {what}: {error}")


# INPUTS
def read_figures(out_dir):
    path = os.path.join(out_dir, "report.json")
    try:
        figures = json.loads(read_text(path, "report"))["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path} has no figures: {error}")
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return figures


def read_instances(out_dir):
    path = os.path.join(out_dir, "power", "instances.tsv")
    rows = []
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                for key in COMPONENTS:
                    row[key] = float(row[key])
                rows.append(row)
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no instances")
    return rows


# The command's own split: every register and macro is sequential, and every
# instance with a clock on an output pin is clock.
def read_groups(out_dir):
    path = os.path.join(out_dir, "power", "clocks.log")
    groups = {}
    for line in read_text(path, "clock groups").splitlines():
        if line.startswith("GROUP "):
            _, group, name = line.split(None, 2)
            groups.setdefault(group, set()).add(name.strip())
    if not groups.get("clock") or not groups.get("sequential"):
        fail(f"{path} names no clock or no sequential instances")
    return groups


# Keys are pins with dots for the hierarchy, as the command writes them.
def read_activity(out_dir):
    path = os.path.join(out_dir, "activity", "activity.tcl")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    for line in read_text(path, "activity").splitlines():
        match = pattern.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        fail(f"{path} gives no activity for clk")
    return activity


def block(text, start):
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    return text[start:]


# Clock pins of each macro cell and their internal energy per transition, in
# pJ, from the first entry of the rise and fall tables.
def read_macro_libs(out_dir):
    power_dir = os.path.join(out_dir, "power")
    cells = {}
    for name in sorted(os.listdir(power_dir)):
        if not name.endswith(".lib"):
            continue
        text = read_text(os.path.join(power_dir, name), "macro Liberty")
        cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
        if not cell:
            continue
        pins = {}
        for match in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{", text):
            body = block(text, match.end())
            if not re.search(r"clock\s*:\s*true", body):
                continue
            if "when" in body:
                fail(f"{name}: clock pin {match.group(1)} has conditional power, which this sum ignores")
            energies = [float(value) for value in
                        re.findall(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"\s*([-\d.eE+]+)", body)]
            if len(energies) != 2:
                fail(f"{name}: no rise and fall power on clock pin {match.group(1)}")
            pins[match.group(1)] = energies
        cells[cell.group(1)] = pins
    if not cells:
        fail(f"no macro Liberty in {power_dir}")
    return cells


# CLASSES
# The design is flat, and the tree builder names its buffers after the net
# they drive, so clkbuf_0_u_correlator/... holds a slash and still sits at top.
def unit_of(name):
    first = name.split("/", 1)[0]
    return first if "/" in name and first.startswith("u_") else "top"


def fed_unit(name):
    match = re.search(r"(?:^|_)(u_[a-z_]+?)/", name)
    return match.group(1) if match and not name.startswith("u_") else unit_of(name)


def kind_of(row, groups):
    name, cell = row["instance"], row["cell"]
    leaf = name.rsplit("/", 1)[-1]
    if not cell.endswith(("_L", "_SL", "_R")) or "_ASAP7_" not in cell:
        return "SRAM macros"
    if re.match(r"^(DFF|SDF|DHL|DLL)", cell):
        return "registers"
    if name in groups["clock"] or cell.startswith("ICG") or CLOCK_NAMES.match(leaf):
        return "clock tree"
    if re.fullmatch(r"hold(_scan_)?\d+", leaf):
        return "hold buffers"
    if re.match(r"^(FILLER|TAPCELL|DECAP)", cell):
        return "fill and taps"
    return "other logic"


def command_group(row, groups):
    if row["instance"] in groups["clock"]:
        return "clock"
    if row["instance"] in groups["sequential"]:
        return "macro" if kind_of(row, groups) == "SRAM macros" else "sequential"
    return "combinational"


def add(total, row):
    for key in COMPONENTS:
        total[key] += row[key]
    total["cells"] += 1


def new_total():
    return {"cells": 0, **{key: 0.0 for key in COMPONENTS}}


def mw(value):
    return f"{value * 1e3:.3f}"


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Power of the sign-off run by group, unit and kind of cell.")
    parser.add_argument("signoff_out", help="output folder of the sign-off command")
    parser.add_argument("--report", help="markdown file to write beside the terminal")
    arguments = parser.parse_args()
    out_dir = arguments.signoff_out
    if not os.path.isdir(out_dir):
        fail(f"no sign-off output folder {out_dir}")

    figures = read_figures(out_dir)
    rows = read_instances(out_dir)
    groups = read_groups(out_dir)
    activity = read_activity(out_dir)
    macro_cells = read_macro_libs(out_dir)

    by_group = defaultdict(new_total)
    by_unit = defaultdict(new_total)
    by_kind = defaultdict(new_total)
    by_unit_kind = defaultdict(new_total)
    by_fed_unit = defaultdict(new_total)
    macros = []
    for row in rows:
        kind = kind_of(row, groups)
        unit = unit_of(row["instance"])
        add(by_group[command_group(row, groups)], row)
        add(by_kind[kind], row)
        if kind == "fill and taps":
            continue
        add(by_unit[unit], row)
        add(by_unit_kind[unit, kind], row)
        if kind == "clock tree":
            add(by_fed_unit[fed_unit(row["instance"])], row)
        if kind == "SRAM macros":
            macros.append(row)
    everything = new_total()
    for row in rows:
        add(everything, row)

    liberty_macro_mw = by_group["macro"]["total_w"] * 1e3
    assumed_mw = figures["macro_power_mw"] - liberty_macro_mw
    lines = []
    out = lines.append

    out(f"# Power of {figures.get('top', 'fogbow_iqc')} by group and unit")
    out("")
    out(f"Read from {out_dir}: report.json, power/instances.tsv ({len(rows)} instances, TT with the workload's "
        f"activity), power/clocks.log (the command's clock and sequential groups), activity/activity.tcl "
        f"({len(activity)} pins) and the macro Liberty files of power/. The macro figure of the command holds "
        f"{assumed_mw:.1f} mW that is assumed for the SRAMs on top of their Liberty power, so the instance "
        f"sums fall short of power_mw by that amount.")
    out("")

    # COMMAND FIGURES
    out("## Figures of the sign-off command")
    out("")
    out("| Figure | report.json (mW) | Sum of instances.tsv (mW) |")
    out("|---|---|---|")
    sums = {
        "power_mw": everything["total_w"],
        "internal_power_mw": everything["internal_w"],
        "switching_power_mw": everything["switching_w"],
        "leakage_power_mw": everything["leakage_w"],
        "clock_power_mw": by_group["clock"]["total_w"],
        "sequential_power_mw": by_group["sequential"]["total_w"],
        "combinational_power_mw": by_group["combinational"]["total_w"],
        "macro_power_mw": by_group["macro"]["total_w"],
    }
    for name, value in sums.items():
        out(f"| {name} | {figures[name]:.3f} | {mw(value)} |")
    if "pad_power_mw" in figures:
        out(f"| pad_power_mw | {figures['pad_power_mw']:.3f} | |")
    out(f"| macro power assumed beyond Liberty | {assumed_mw:.3f} | |")
    if "workload_energy_nj" in figures and "workload_ns" in figures:
        out(f"| workload | {figures['workload_energy_nj']:.0f} nJ in {figures['workload_ns']:.0f} ns | |")
    out("")
    gap = abs(figures["power_mw"] - assumed_mw - everything["total_w"] * 1e3)
    if gap > 0.01:
        out(f"Note that the instances miss power_mw by {gap:.3f} mW beyond the assumed macro power.")
        out("")

    # UNITS
    out("## By top-level unit")
    out("")
    out("Cells without a u_ prefix are counted as top, which holds most of the clock tree. Fill and tap cells "
        "are left out of the counts.")
    out("")
    out("| Unit | Cells | Internal (mW) | Switching (mW) | Leakage (mW) | Total (mW) | Share |")
    out("|---|---|---|---|---|---|---|")
    for unit, total in sorted(by_unit.items(), key=lambda item: -item[1]["total_w"]):
        out(f"| {unit} | {total['cells']} | {mw(total['internal_w'])} | {mw(total['switching_w'])} | "
            f"{mw(total['leakage_w'])} | {mw(total['total_w'])} | "
            f"{100 * total['total_w'] / everything['total_w']:.1f}% |")
    cells = sum(total["cells"] for total in by_unit.values())
    out(f"| all | {cells} | {mw(everything['internal_w'])} | {mw(everything['switching_w'])} | "
        f"{mw(everything['leakage_w'])} | {mw(everything['total_w'])} | |")
    out("")

    # KINDS
    out("## By kind of cell")
    out("")
    out("Clock tree is the command's clock group (every cell with a clock on an output) together with ICG cells "
        "and clkbuf, clkload and clk_ names. Hold buffers are the hold<N> cells of repair, and registers are "
        "the flip-flops and latches.")
    out("")
    out("| Kind | Cells | Internal (mW) | Switching (mW) | Leakage (mW) | Total (mW) | Share |")
    out("|---|---|---|---|---|---|---|")
    for kind in KINDS:
        total = by_kind[kind]
        out(f"| {kind} | {total['cells']} | {mw(total['internal_w'])} | {mw(total['switching_w'])} | "
            f"{mw(total['leakage_w'])} | {mw(total['total_w'])} | "
            f"{100 * total['total_w'] / everything['total_w']:.1f}% |")
    out("")

    out("## Total power by unit and kind (mW)")
    out("")
    shown = [kind for kind in KINDS if by_kind[kind]["total_w"] > 0]
    out("| Unit | " + " | ".join(shown) + " |")
    out("|---|" + "---|" * len(shown))
    for unit in sorted(by_unit, key=lambda name: -by_unit[name]["total_w"]):
        cells = [mw(by_unit_kind[unit, kind]["total_w"]) if (unit, kind) in by_unit_kind else "" for kind in shown]
        out(f"| {unit} | " + " | ".join(cells) + " |")
    out("")

    out("## Clock tree by the unit it feeds")
    out("")
    out("Tree buffers named after a unit's gated clock net (clkbuf_<level>_u_<unit>/...) are counted with that "
        "unit. The rest of top is the trunk from clk and hclk and the clock gates placed at top.")
    out("")
    out("| Unit | Cells | Internal (mW) | Switching (mW) | Total (mW) |")
    out("|---|---|---|---|---|")
    for unit, total in sorted(by_fed_unit.items(), key=lambda item: -item[1]["total_w"]):
        out(f"| {unit} | {total['cells']} | {mw(total['internal_w'])} | {mw(total['switching_w'])} | "
            f"{mw(total['total_w'])} |")
    out("")

    # SRAM MACROS
    out("## SRAM macros")
    out("")
    out("Power is the Liberty power of instances.tsv. The clock pin power is the pin's energy per transition "
        "times its transition rate, and the duty of an enable is its static probability.")
    out("")
    out("| Instance | Cell | Internal (mW) | Switching (mW) | Leakage (mW) | Total (mW) | Clock pins "
        "| Clock pin power (mW) | Enable duty |")
    out("|---|---|---|---|---|---|---|---|---|")
    clock_pin_total = 0.0
    for row in sorted(macros, key=lambda item: item["instance"]):
        base = row["instance"].replace("/", ".")
        pins = macro_cells.get(row["cell"])
        if pins is None:
            fail(f"no Liberty in power/ for macro {row['cell']}")
        clock_text, power = [], 0.0
        for pin, (rise, fall) in sorted(pins.items()):
            rate = activity.get(f"{base}.{pin}")
            if rate is None:
                fail(f"no activity for {row['instance']}/{pin}")
            pin_w = (rise + fall) / 2 * 1e-12 * rate[0]
            power += pin_w
            clock_text.append(f"{pin} {rate[0] / 2e6:.0f} MHz, {rise:.3f} pJ")
        clock_pin_total += power
        enables = [f"{pin} {activity[f'{base}.{pin}'][1]:.4f}" for pin in ENABLE_PINS if f"{base}.{pin}" in activity]
        if not enables:
            fail(f"no enable activity for {row['instance']}")
        out(f"| {row['instance']} | {row['cell']} | {mw(row['internal_w'])} | {mw(row['switching_w'])} | "
            f"{mw(row['leakage_w'])} | {mw(row['total_w'])} | {'; '.join(clock_text)} | {power * 1e3:.3f} | "
            f"{'; '.join(enables)} |")
    out("")
    out(f"The macro clock pins take {clock_pin_total * 1e3:.2f} mW of the {liberty_macro_mw:.2f} mW of macro "
        f"Liberty power. Their tables have no when condition, so a clock edge costs the same with the enables low.")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
