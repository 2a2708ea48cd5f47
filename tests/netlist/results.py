#!/usr/bin/env python3
import argparse
import json
import re
import sys

CLOCK_CHAINS = 15                     # chains 0 to 14 on clk, chain 15 on hclk
WINDOW_MAX = 43_500
SOLVE_MAX = 2_500
DEPENDENCY_MAX = 6                    # cycles from the operand reads to a dependent read
DEPENDENCY_DESIGN = 5
RESET_OUTPUTS = ["hreadyout", "hresp", "irq", "tap_load", "tap_data", "hrdata"]


class LogError(Exception):
    pass


def read_lines(path, status):
    if status == 124:
        raise LogError("time-out")
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise LogError(f"no simulation log ({error})")
    if status != 0:
        last = next((line for line in reversed(lines) if line.strip()), "no output")
        raise LogError(f"the simulator stopped with status {status}: {last[:120]}")
    return lines


# ICARUS LOGS
# Every line is one that the bench prints, or the closing line of vvp.
def strict(lines, patterns, path):
    found = []
    for line in lines:
        if not line.strip() or re.search(r"\$finish called at", line):
            continue
        for pattern in patterns:
            match = re.fullmatch(pattern, line.strip())
            if match:
                found.append((pattern, match))
                break
        else:
            raise LogError(f"unexpected line in {path}: {line[:120]}")
    return found


def judge_reset(lines, path):
    patterns = [r"RESET output (\w+) known from cycle (-?\d+)",
                r"RESET unknown (\w+) at cycle (\d+)",
                r"RESET released at cycle (\d+), watched (\d+) cycles, (\d+) unknown samples"]
    known = {}
    summary = None
    for pattern, match in strict(lines, patterns, path):
        if pattern == patterns[0]:
            known[match.group(1)] = int(match.group(2))
        elif pattern == patterns[2]:
            summary = [int(value) for value in match.groups()]
    if summary is None or sorted(known) != sorted(RESET_OUTPUTS):
        raise LogError(f"{path} ends before the bench finished")
    released, watched, unknown = summary
    table = ["| Output | Known from clk cycle |", "|---|---|"]
    table += [f"| {name} | {known[name] if known[name] >= 0 else 'never'} |" for name in RESET_OUTPUTS]
    late = [name for name in RESET_OUTPUTS if known[name] < 0 or known[name] > released]
    problems = []
    if unknown or late:
        problems.append(f"{unknown} unknown output samples after the release at cycle {released}"
                        + (f" ({', '.join(late)})" if late else ""))
    text = f"outputs known {max(known.values())} cycles after the start, {watched} cycles watched after release"
    return table, problems, text


def judge_scan(lines, path, chains_path):
    with open(chains_path) as handle:
        traced = json.load(handle)
    chains = traced["chains"]
    patterns = [r"SCAN shift (\d+) cycles",
                r"CHAIN (\d+) length (-?\d+) inverts (\d) compared (\d+) mismatches (\d+)",
                r"SCAN done",
                r"SCAN_EN window ([\d.]+) ns changes (\d+) edges (\d+) violations (\d+)",
                r"SCAN_EN violation: (.*)"]
    measured = {}
    done = False
    window = None
    violations = []
    for pattern, match in strict(lines, patterns, path):
        if pattern == patterns[1]:
            chain, length, inverts, compared, mismatches = map(int, match.groups())
            measured[chain] = (length, inverts, compared, mismatches)
        elif pattern == patterns[2]:
            done = True
        elif pattern == patterns[3]:
            window = (float(match.group(1)), *map(int, match.groups()[1:]))
        elif pattern == patterns[4]:
            violations.append(match.group(1))
    if not done or window is None or sorted(measured) != [chain["chain"] for chain in chains]:
        raise LogError(f"{path} ends before the bench finished")

    problems = []
    if traced["scan_flops"] == 0:
        problems.append("the netlist has no scan flip-flops")
    if traced["off_chain"]:
        problems.append(f"{traced['off_chain']} scan flip-flops are on no chain")
    table = ["| Chain | Clock | Flops traced | Flops shifted | Inverts | Bits compared | Wrong bits |",
             "|---|---|---|---|---|---|---|"]
    for chain in chains:
        index = chain["chain"]
        length, inverts, compared, mismatches = measured[index]
        table.append(f"| {index} | {' '.join(chain['clocks'])} | {chain['length']} | {length} | "
                     f"{'yes' if inverts else 'no'} | {compared} | {mismatches} |")
        wanted = "clk" if index < CLOCK_CHAINS else "hclk"
        if chain["clocks"] != [wanted]:
            problems.append(f"chain {index} is clocked by {' and '.join(chain['clocks']) or 'nothing'}, not {wanted}")
        if length != chain["length"]:
            problems.append(f"chain {index} shifts through {length} flip-flops, the netlist has {chain['length']}")
        elif inverts != chain["inverts"]:
            problems.append(f"chain {index} {'inverts' if inverts else 'keeps'} the data, the netlist says otherwise")
        if mismatches or compared == 0:
            problems.append(f"chain {index} gives {mismatches} wrong bits of {compared}")
    lengths = [chain["length"] for chain in chains]
    shortest, longest = min(lengths[:CLOCK_CHAINS]), max(lengths[:CLOCK_CHAINS])
    if longest - shortest > 1:
        problems.append(f"the clk chains hold {shortest} to {longest} flip-flops, not an equal share")

    # SCAN ENABLE WINDOW
    settle, changes, edges, count = window
    table += ["", f"scan_en: {changes} changes, {edges} clock edges, {count} inside the {settle:.1f} ns window"
                  " before an edge"]
    if count:
        problems.append(f"{count} violations of the scan_en window, first: "
                        + (violations[0] if violations else "not printed"))
    if changes < 4:
        problems.append(f"scan_en changed {changes} times, so no capture was applied")
    text = (f"{traced['scan_flops']} scan flops, 15 clk chains of {shortest}"
            + (f" to {longest}" if longest != shortest else "") + f", hclk chain of {lengths[CLOCK_CHAINS]}"
            + f", scan_en window of {settle:.1f} ns at {edges} edges")
    return table, problems, text


# CHIP TESTBENCH LOG
# Only the lines of these prefixes are read, and each must parse.
def chip_lines(lines, path):
    read = {"FIGURE": [], "BENCH": [], "ERROR": [], "MSUB": []}
    for line in lines:
        word = line.split(" ", 1)[0]
        if word in read:
            read[word].append(line)
        elif line.startswith("%Error"):
            read["ERROR"].append(line)
    if not read["BENCH"]:
        raise LogError(f"{path} ends before the bench finished")
    return read


def judge_cycles(lines, path):
    read = chip_lines(lines, path)
    figures = {}
    for line in read["FIGURE"]:
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line.strip())
        if not match:
            raise LogError(f"cannot read '{line}'")
        figures[match.group(1)] = int(match.group(2))
    for name in ("window_cycles", "solve_cycles"):
        if name not in figures:
            raise LogError(f"the bench printed no {name}")
    window, solve = figures["window_cycles"], figures["solve_cycles"]
    problems = [line for line in read["ERROR"]]
    if read["BENCH"][-1].strip() != "BENCH PASS":
        problems.append(read["BENCH"][-1].strip())
    if window > WINDOW_MAX:
        problems.append(f"window_cycles {window:,} is over {WINDOW_MAX:,}")
    if solve > SOLVE_MAX:
        problems.append(f"solve_cycles {solve:,} is over {SOLVE_MAX:,}")
    table = ["| Figure | Netlist | Limit |", "|---|---|---|",
             f"| window_cycles | {window:,} | {WINDOW_MAX:,} |", f"| solve_cycles | {solve:,} | {SOLVE_MAX:,} |"]
    if "lanes" in figures:
        table.append(f"| lanes | {figures['lanes']} | |")
    text = f"window_cycles {window:,} (at most {WINDOW_MAX:,}), solve_cycles {solve:,} (at most {SOLVE_MAX:,})"
    return table, problems, text


def judge_msub(lines, path):
    read = chip_lines(lines, path)
    summary = None
    shortest = None
    rows = []
    problems = []
    for line in read["MSUB"]:
        line = line.strip()
        match = re.fullmatch(r"MSUB reads (\d+) dependent (\d+) checked (\d+) mismatches (\d+) hazards (\d+) "
                             r"overflows (\d+)", line)
        if match:
            summary = dict(zip(["reads", "dependent", "checked", "mismatches", "hazards", "overflows"],
                               map(int, match.groups())))
            continue
        match = re.fullmatch(r"MSUB distance (\d+) reads (\d+) (\d+) (\d+) (\d+)", line)
        if match:
            rows.append(list(map(int, match.groups())))
            continue
        match = re.fullmatch(r"MSUB shortest (\d+), (.*)", line)
        if match:
            shortest = (int(match.group(1)), match.group(2))
            continue
        if re.match(r"MSUB (hazard|mismatch): ", line):
            problems.append(line[len("MSUB "):])
            continue
        raise LogError(f"cannot read '{line}'")
    if summary is None:
        raise LogError("the probe printed no summary")
    if summary["dependent"] == 0 or shortest is None:
        raise LogError(f"no dependent read seen in {summary['reads']} operand reads: the solve did not run")
    table = ["| Distance (cycles) | Lane 0 to 0 | Lane 0 to 1 | Lane 1 to 0 | Lane 1 to 1 |", "|---|---|---|---|---|"]
    table += [f"| {row[0]} | {row[1]} | {row[2]} | {row[3]} | {row[4]} |" for row in rows]
    table += ["", f"{summary['reads']:,} operand reads, {summary['dependent']:,} of an entry a lane wrote, "
                  f"{summary['checked']:,} compared with the value written"]
    for key in ("mismatches", "hazards", "overflows"):
        if summary[key]:
            problems.append(f"{summary[key]} {key}")
    if shortest[0] > DEPENDENCY_MAX:
        problems.append(f"a dependent read comes {shortest[0]} cycles after its producer's, over {DEPENDENCY_MAX}")
    text = (f"shortest dependency {shortest[0]} cycles ({shortest[1]}), at most {DEPENDENCY_MAX} required, "
            f"{DEPENDENCY_DESIGN} by design; {summary['checked']:,} dependent reads checked")
    return table, problems, text


def main():
    parser = argparse.ArgumentParser(description="Judges the log of a netlist simulation.")
    parser.add_argument("check", choices=["reset-x", "scan-shift", "netlist-cycles", "msub-dependency"])
    parser.add_argument("log")
    parser.add_argument("--report", required=True)
    parser.add_argument("--status", type=int, default=0, help="exit status of the simulator")
    parser.add_argument("--seconds", type=int, help="run time to report")
    parser.add_argument("--netlist", default="")
    parser.add_argument("--chains", help="chains traced from the netlist, for scan-shift")
    arguments = parser.parse_args()

    try:
        lines = read_lines(arguments.log, arguments.status)
        if arguments.check == "reset-x":
            table, problems, text = judge_reset(lines, arguments.log)
        elif arguments.check == "scan-shift":
            table, problems, text = judge_scan(lines, arguments.log, arguments.chains)
        elif arguments.check == "netlist-cycles":
            table, problems, text = judge_cycles(lines, arguments.log)
        else:
            table, problems, text = judge_msub(lines, arguments.log)
    except (LogError, OSError, ValueError, KeyError) as error:
        table, problems, text = [], [], None
        verdict = f"{arguments.check}: FAIL, {error}"
    else:
        verdict = f"{arguments.check}: {'FAIL' if problems else 'PASS'}, {text}"
        if problems:
            verdict += f"; {len(problems)} problem{'s' if len(problems) > 1 else ''}, first: {problems[0]}"

    if arguments.seconds is not None:
        verdict += f" [{arguments.seconds} s]"
    report = [f"{arguments.check} on {arguments.netlist}", ""] + table
    report += [""] + [f"problem: {problem}" for problem in problems[:40]] if problems else []
    report += ["", verdict]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[2:]))
    sys.exit(0 if verdict.split(": ", 1)[1].startswith("PASS") else 1)


if __name__ == "__main__":
    main()
