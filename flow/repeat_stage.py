#!/usr/bin/env python3
"""Run flow stages several times on one input database and compare what they write.

Each run has a folder of its own that holds only a copy of the input
database. The stage scripts run in order, each as its own openroad session
at the given thread count, from the root of the checkout given by --tree.
Run i also sets FOGBOW_REPEAT_PAD to i * 1000 characters, so that the runs
start with environments of different sizes.

The check fails when a stage fails or writes no database, or when the runs
of a stage do not all write the same bytes.

Example:
    flow/repeat_stage.py --runs 4 --threads 8 --work build/repeat/clock \\
        --input build/flow/4_cts.odb clock_eco:4_2_legal.odb clock_mirror:4_2_clock.odb
"""
import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import time


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def parse_stage(text):
    script, sep, output = text.partition(":")
    if not sep or not script or not output.endswith(".odb"):
        raise argparse.ArgumentTypeError("a stage is SCRIPT:OUTPUT.odb, for example clock_eco:4_2_legal.odb")
    return script, output


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--runs", type=int, default=4)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--work", required=True, help="folder for the runs, emptied first")
    parser.add_argument("--input", required=True, help="the input database")
    parser.add_argument("--tree", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                        help="root of the checkout whose flow/ scripts run (default this one)")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("stages", nargs="+", type=parse_stage, metavar="SCRIPT:OUTPUT.odb")
    arguments = parser.parse_args()
    if arguments.runs < 2:
        parser.error("at least two runs are needed to compare")

    tree = os.path.abspath(arguments.tree)
    for script, _ in arguments.stages:
        if not os.path.isfile(os.path.join(tree, "flow", script + ".tcl")):
            print("REPEAT FAIL: no script flow/%s.tcl in %s" % (script, tree))
            return 1
    if not os.path.isfile(arguments.input):
        print("REPEAT FAIL: no input database %s" % arguments.input)
        return 1

    work = os.path.abspath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    input_md5 = md5(arguments.input)
    print("REPEAT input %s md5 %s, %d runs at %d threads, scripts of %s"
          % (arguments.input, input_md5, arguments.runs, arguments.threads, tree))

    digests = {output: [] for _, output in arguments.stages}
    failed = []
    for run in range(1, arguments.runs + 1):
        folder = os.path.join(work, "run_%d" % run)
        os.makedirs(folder)
        shutil.copyfile(arguments.input, os.path.join(folder, os.path.basename(arguments.input)))
        environment = dict(os.environ, FLOW_DIR=folder, FOGBOW_REPEAT_PAD="x" * (1000 * run))
        environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
        for script, output in arguments.stages:
            start = time.time()
            log = os.path.join(folder, script + ".log")
            with open(log, "w") as handle:
                code = subprocess.call([arguments.openroad, "-exit", "-no_init", "-threads", str(arguments.threads),
                                        os.path.join("flow", script + ".tcl")],
                                       cwd=tree, env=environment, stdout=handle, stderr=subprocess.STDOUT)
            written = os.path.join(folder, output)
            if code != 0 or not os.path.isfile(written):
                print("REPEAT run %d %s: exit %d, %s %s (log %s)"
                      % (run, script, code, output, "written" if os.path.isfile(written) else "missing", log))
                failed.append((run, script))
                digests[output].append(None)
                break
            digests[output].append(md5(written))
            print("REPEAT run %d %-13s %-16s %s  %4d s" % (run, script, output, digests[output][-1], time.time() - start))
        else:
            continue
        for _, output in arguments.stages:
            while len(digests[output]) < run:
                digests[output].append(None)

    differing = []
    for _, output in arguments.stages:
        seen = [digest for digest in digests[output] if digest is not None]
        distinct = sorted(set(seen))
        print("REPEAT %-16s %d runs written, %d distinct database%s"
              % (output, len(seen), len(distinct), "" if len(distinct) == 1 else "s"))
        if len(distinct) > 1:
            differing.append(output)
    if failed:
        print("REPEAT FAIL: %d stage runs failed: %s" % (len(failed), ", ".join("run %d %s" % item for item in failed)))
        return 1
    if differing:
        print("REPEAT FAIL: the runs wrote different databases for %s" % ", ".join(differing))
        return 1
    print("REPEAT PASS: every stage wrote the same bytes in all %d runs" % arguments.runs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
