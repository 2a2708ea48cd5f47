#!/usr/bin/env python3
"""Before-and-after table of two runs of the sign-off command.

Reads the figures of two report.json files that the sign-off command wrote
(its --out folders) and prints a reStructuredText list-table of the figures
that a release record compares: cells, area, power by group, slack at each
corner and mode, clock arrivals, IR drop, wire length. A figure that either
report lacks stops the script with an error, since a table with a silent gap
would read as a comparison that was made. BEFORE may instead be a table that
this script wrote, with --column naming its column; its figures are then the
rounded ones of that table.

    release_compare.py BEFORE_OUT AFTER_OUT --labels "1.2" "1.3" [--runs NAME NAME] [--output FILE]
    release_compare.py BEFORE.rst AFTER_OUT --column "Release 1.2" --labels ...
"""
import argparse
import json
import pathlib
import sys

# figure, label, unit, scale to the unit, digits
ROWS = [
    ("placed_cells", "Placed cells", "", 1, 0),
    ("synth_cells", "Synthesized cells", "", 1, 0),
    ("logic_cells", "Logic cells", "", 1, 0),
    ("cell_area_um2", "Cell area", "um2", 1, 1),
    ("utilisation_pct", "Utilization", "%", 1, 2),
    ("power_mw", "Power at the workload", "mW", 1, 2),
    ("clock_power_mw", "Clock network power", "mW", 1, 2),
    ("sequential_power_mw", "Sequential power", "mW", 1, 2),
    ("combinational_power_mw", "Combinational power", "mW", 1, 2),
    ("macro_power_mw", "Macro power", "mW", 1, 2),
    ("leakage_power_mw", "Leakage power", "mW", 1, 3),
    ("setup_slack_func_SS_ns", "Setup slack, func, SS", "ps", 1000, 1),
    ("setup_slack_func_TT_ns", "Setup slack, func, TT", "ps", 1000, 1),
    ("setup_slack_func_FF_ns", "Setup slack, func, FF", "ps", 1000, 1),
    ("setup_slack_shift_SS_ns", "Setup slack, shift, SS", "ps", 1000, 1),
    ("setup_slack_shift_TT_ns", "Setup slack, shift, TT", "ps", 1000, 1),
    ("setup_slack_shift_FF_ns", "Setup slack, shift, FF", "ps", 1000, 1),
    ("hold_slack_func_SS_ns", "Hold slack, func, SS", "ps", 1000, 1),
    ("hold_slack_func_TT_ns", "Hold slack, func, TT", "ps", 1000, 1),
    ("hold_slack_func_FF_ns", "Hold slack, func, FF", "ps", 1000, 1),
    ("hold_slack_shift_SS_ns", "Hold slack, shift, SS", "ps", 1000, 1),
    ("hold_slack_shift_TT_ns", "Hold slack, shift, TT", "ps", 1000, 1),
    ("hold_slack_shift_FF_ns", "Hold slack, shift, FF", "ps", 1000, 1),
    ("clock_arrival_clk_func_SS_ns", "Mean clk arrival, SS", "ps", 1000, 1),
    ("clock_arrival_hclk_func_SS_ns", "Mean hclk arrival, SS", "ps", 1000, 1),
    ("clock_arrival_clk_func_FF_ns", "Mean clk arrival, FF", "ps", 1000, 1),
    ("clock_arrival_hclk_func_FF_ns", "Mean hclk arrival, FF", "ps", 1000, 1),
    ("ir_drop_pct", "IR drop", "%", 1, 3),
    ("ir_drop_mv", "IR drop", "mV", 1, 2),
    ("wire_length_um", "Wire length", "um", 1, 0),
    ("vias", "Vias", "", 1, 0),
    ("router_violations", "Router violations", "", 1, 0),
    ("drc_violations", "DRC violations", "", 1, 0),
]


def figures(folder):
    path = pathlib.Path(folder) / "report.json"
    report = json.loads(path.read_text())
    return report["figures"], report.get("verdict", "")


def table_figures(path, column):
    rows = []
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("   * - "):
            rows.append([line[len("   * - "):]])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[len("     - "):])
    if not rows or column not in rows[0]:
        sys.exit(f"release_compare: FAIL, no column {column!r} in {path}")
    index = rows[0].index(column)
    keys = {(f"{label} ({unit})" if unit else label): (key, scale) for key, label, unit, scale, _ in ROWS}
    values = {}
    for row in rows[1:]:
        if row[0] not in keys:
            sys.exit(f"release_compare: FAIL, unknown row {row[0]!r} in {path}")
        key, scale = keys[row[0]]
        try:
            values[key] = float(row[index].replace(",", "")) / scale
        except ValueError:
            sys.exit(f"release_compare: FAIL, {row[0]!r} in {path} reads {row[index]!r}")
    return values


def number(value, scale, digits):
    text = f"{value * scale:,.{digits}f}"
    return text.lstrip("-") if text.strip("-0.,") == "" else text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    parser.add_argument("--runs", nargs=2, help="names of the two runs for the header, in place of their folders")
    parser.add_argument("--output")
    parser.add_argument("--column", help="the column of BEFORE, when BEFORE is a table that this script wrote")
    args = parser.parse_args()
    if args.column:
        before = table_figures(args.before, args.column)
    else:
        before, _ = figures(args.before)
    after, _ = figures(args.after)
    missing = [key for key, *_ in ROWS if key not in before or key not in after]
    if missing:
        sys.exit(f"release_compare: FAIL, figures missing from a report: {', '.join(missing)}")
    lines = [
        ".. Generated by flow/analysis/release_compare.py from the report.json of two",
        f".. runs of the sign-off command: {' and '.join(args.runs or [args.before, args.after])}.",
    ] + ([f".. The first column is read from the committed table {args.before}, as rounded there."] if args.column else []) + [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Figure",
        f"     - {args.labels[0]}",
        f"     - {args.labels[1]}",
        "     - Change",
    ]
    for key, label, unit, scale, digits in ROWS:
        old, new = before[key], after[key]
        change = new - old
        if old and unit not in ("ps",):
            relative = f" ({100 * change / abs(old):+.1f}%)"
        else:
            relative = ""
        name = f"{label} ({unit})" if unit else label
        lines += [
            f"   * - {name}",
            f"     - {number(old, scale, digits)}",
            f"     - {number(new, scale, digits)}",
            f"     - {'+' if change > 0 and number(change, scale, digits).strip('0.,') else ''}"
            f"{number(change, scale, digits)}{relative}",
        ]
    text = "\n".join(lines) + "\n"
    if args.output:
        pathlib.Path(args.output).write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
