#!/usr/bin/env python3
import argparse
import os
import re
import sys


def last_line(path):
    if not os.path.exists(path):
        return "no log"
    with open(path, errors="replace") as handle:
        lines = [line.strip() for line in handle if line.strip()]
    return lines[-1][:160] if lines else "empty log"


# One openroad session: its report ends in a verdict line, and its exit status
# must agree with it.
def session(checks_dir, name):
    base = os.path.join(checks_dir, name)
    try:
        status = int(open(base + ".status").read().strip())
    except (OSError, ValueError):
        return ("FAIL", "the session left no exit status"), []
    lines = []
    if os.path.exists(base + ".txt"):
        with open(base + ".txt") as handle:
            lines = [line.rstrip("\n") for line in handle]
    match = re.fullmatch(r"RESULT (PASS|FAIL|IDEAL) (.+)", lines[-1]) if lines else None
    if status == 124:
        return ("FAIL", "time-out"), lines
    if not match:
        return ("FAIL", f"no verdict, status {status}: {last_line(base + '.log')}"), lines
    if status != (1 if match.group(1) == "FAIL" else 0):
        return ("FAIL", f"status {status} after the verdict {match.group(1)}: {last_line(base + '.log')}"), lines[:-1]
    return (match.group(1), match.group(2)), lines[:-1]


def main():
    parser = argparse.ArgumentParser(description="Joins the openroad sessions of one check into its report.")
    parser.add_argument("check", help="check name with underscores, as in the session files")
    parser.add_argument("checks_dir")
    parser.add_argument("sessions", nargs="*", help="sessions such as func_SS; none for a single session")
    parser.add_argument("--seconds", type=int)
    parser.add_argument("--every-text", action="store_true", help="give every session's text in the verdict line")
    arguments = parser.parse_args()

    target = arguments.check.replace("_", "-")
    report = []
    results = []
    for name in arguments.sessions or [None]:
        (state, text), lines = session(arguments.checks_dir, arguments.check + (f"_{name}" if name else ""))
        report += lines + ([f"{name}: {state}, {text}", ""] if name else [])
        results.append((name, state, text))

    states = {state for _, state, _ in results}
    overall = "FAIL" if "FAIL" in states else "IDEAL" if states == {"IDEAL"} else "PASS"
    if len(results) == 1:
        line = f"{target}: {overall}, {results[0][2]}"
    else:
        failed = [(name, text) for name, state, text in results if state == "FAIL"]
        if failed:
            line = f"{target}: FAIL at {', '.join(name for name, _ in failed)}; {failed[0][0]}: {failed[0][1]}"
        else:
            line = f"{target}: {overall} at {', '.join(name for name, *_ in results)}; {results[0][0]}: {results[0][2]}"
            if arguments.every_text:
                line = f"{target}: {overall}; " + "; ".join(f"{name}: {text}" for name, _, text in results)
    if arguments.seconds is not None:
        line += f" [{arguments.seconds} s]"
    report.append(line)
    # A single session's report is rewritten with the verdict in place of its own.
    with open(os.path.join(arguments.checks_dir, arguments.check + ".txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if overall == "FAIL" else 0)


if __name__ == "__main__":
    main()
