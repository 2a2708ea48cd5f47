#!/usr/bin/env python3
"""Plants each fault patch in a copy of the sources and runs the bench until the named assertion fires."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COPIED = ["rtl", "tb", "macros", "tests/cases", "design.json"]
VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", "fogbow_tb", "-o", "bench",
    "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4",
    "--output-split-cfuncs", "1000",
]
SOURCE = ROOT
PREFIX = ""
FAILED_LINE = re.compile(r"%Error: (\S+): Assertion failed in (\S+?):? ")


def read_header(patch):
    header = {}
    for line in patch.read_text().splitlines():
        if line.startswith("diff ") or line.startswith("--- "):
            break
        match = re.match(r"^(Fault|Assertion|Run):\s*(.+)$", line)
        if match:
            header[match.group(1).lower()] = match.group(2).strip()
    missing = [key for key in ("fault", "assertion", "run") if key not in header]
    if missing:
        raise SystemExit(f"{patch}: header lacks {', '.join(missing)}")
    return header


def build(source, work, log):
    # A source copy's design.json names its files under the copy's folder.
    files = [name[len(PREFIX):] if PREFIX and name.startswith(PREFIX) else name
             for name in json.loads((source / "design.json").read_text())["files"]]
    command = ["verilator", *VERILATOR_FLAGS, "--Mdir", str(work / "obj"), "-Itb", "-Irtl", "-I.",
               "tb/cells/icg_cells.sv", *sorted(str(p.relative_to(source)) for p in (source / "macros").glob("*.sv")),
               *files, "tb/fogbow_tb.sv"]
    with log.open("w") as out:
        if subprocess.run(command, cwd=source, stdout=out, stderr=subprocess.STDOUT).returncode:
            return False
        make = ["make", "-s", "-C", str(work / "obj"), "-f", "Vbench.mk", "-j", "2",
                "OPT_FAST=-O0", "OPT_GLOBAL=-O0", "OBJCACHE="]
        return subprocess.run(make, stdout=out, stderr=subprocess.STDOUT).returncode == 0


def plant(patch, build_root):
    header = read_header(patch)
    work = build_root / patch.parent.name / patch.stem
    if work.exists():
        shutil.rmtree(work)
    source = work / "src"
    for name in COPIED:
        target = source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if (SOURCE / name).is_dir():
            shutil.copytree(SOURCE / name, target)
        else:
            shutil.copy2(SOURCE / name, target)

    applied = subprocess.run(["patch", "-p1", "-s", "-d", str(source), "-i", str(patch)],
                             capture_output=True, text=True)
    if applied.returncode:
        return f"{patch.parent.name}/{patch.name}", "FAIL", f"patch does not apply: {applied.stdout.strip()} {applied.stderr.strip()}"
    if not build(source, work, work / "build.log"):
        return f"{patch.parent.name}/{patch.name}", "FAIL", f"bench does not build (see {work / 'build.log'})"

    # Every failed assertion is printed, not only the first, so that one that
    # fires behind another is still seen.
    plusargs = header["run"].split() + ["+period_ns=1", "+verilator+error+limit+1000"]
    try:
        run = subprocess.run([str(work / "obj" / "bench"), *plusargs], cwd=source,
                             capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return f"{patch.parent.name}/{patch.name}", "FAIL", "bench timed out before the assertion fired"
    (work / "run.log").write_text(run.stdout + run.stderr)
    # Each bench build takes about 200 MB, and there is one a patch.
    shutil.rmtree(work / "obj")
    shutil.rmtree(source)

    fired = [m for m in FAILED_LINE.finditer(run.stdout + run.stderr)]
    wanted = header["assertion"]
    for match in fired:
        if match.group(2).split(".")[-1] == wanted:
            line = next(l for l in (run.stdout + run.stderr).splitlines() if match.group(2) in l)
            return f"{patch.parent.name}/{patch.name}", "FIRED", line.strip()
    others = ", ".join(sorted({m.group(2) for m in fired})) or "none"
    return f"{patch.parent.name}/{patch.name}", "FAIL", f"{wanted} did not fire (fired: {others})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patches", nargs="*", type=Path)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "faults")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--source", type=Path, help="a patched copy of the sources, in place of the repository's")
    args = parser.parse_args()

    global SOURCE, PREFIX
    if args.source:
        SOURCE = args.source.resolve()
        PREFIX = str(args.source).rstrip("/") + "/"

    patches = args.patches or sorted((ROOT / "tests" / "faults").glob("*/*.patch"))
    if not patches:
        raise SystemExit("no fault patches found")
    args.build.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda p: plant(p.resolve(), args.build.resolve()), patches))

    lines = [f"{verdict:5} {name}: {detail}" for name, verdict, detail in results]
    print("\n".join(lines))
    if args.report:
        args.report.write_text("\n".join(lines) + "\n")
    missed = sum(verdict != "FIRED" for _, verdict, _ in results)
    verdict = "FAIL" if missed else "PASS"
    print(f"assertion-faults: {verdict}: {len(results) - missed} of {len(results)} faults fired their assertion")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
