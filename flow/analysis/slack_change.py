#!/usr/bin/env python3
"""Compares the slack of each endpoint under global-route estimates with its extracted slack."""

import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.rstrip("\n").split("\t")
            slacks[name] = float(value)
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimated")
    parser.add_argument("extracted")
    parser.add_argument("--near", type=float, default=40.0, help="estimated slack below which an endpoint counts (ps)")
    parser.add_argument("--bins", action="store_true", help="the worst change in each 20 ps bin of estimated slack")
    args = parser.parse_args()
    estimated = read_slacks(args.estimated)
    extracted = read_slacks(args.extracted)
    changes = sorted((extracted[name] - slack, name) for name, slack in estimated.items()
                     if name in extracted and slack < args.near)
    if not changes:
        sys.exit("no endpoint in both files under the bound")
    values = [change for change, _ in changes]
    print(f"{len(values)} endpoints with an estimated slack under {args.near:.0f} ps, of "
          f"{len(estimated)} estimated and {len(extracted)} extracted")
    print("| Share of endpoints | Extracted minus estimated slack (ps) |")
    print("|---|---|")
    for share in (0.001, 0.01, 0.05, 0.10, 0.50, 0.90):
        print(f"| worst {share:.1%} | {values[int(share * len(values))]:+.1f} |")
    print(f"| worst | {values[0]:+.1f} ({changes[0][1]}) |")
    if args.bins:
        print()
        print("| Estimated slack (ps) | Endpoints | Worst change (ps) | Endpoint |")
        print("|---|---|---|---|")
        for low in range(0, int(args.near), 20):
            found = sorted((extracted[name] - slack, name) for name, slack in estimated.items()
                           if name in extracted and low <= slack < low + 20)
            if found:
                print(f"| {low} to {low + 20} | {len(found)} | {found[0][0]:+.1f} | {found[0][1]} |")


if __name__ == "__main__":
    main()
