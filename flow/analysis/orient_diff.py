#!/usr/bin/env python3
"""Lists the cells whose orientation differs between orientation files of
flow/analysis/orients.tcl, one column a file, and counts the mirrored cells
(MY or MX) of each. Fails when a file is missing, empty or unparsed, or when
the files do not hold the same cells."""
import sys


def read(path):
    orients = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit("ORIENT FAIL: %s line %d unparsed: %r" % (path, number, line))
            orients[fields[0]] = fields[1]
    if not orients:
        raise SystemExit("ORIENT FAIL: %s holds no cells" % path)
    return orients


def main(paths):
    if len(paths) < 2:
        raise SystemExit("usage: orient_diff.py FILE FILE [FILE ...]")
    tables = [read(path) for path in paths]
    names = set(tables[0])
    for path, table in zip(paths, tables):
        if set(table) != names:
            raise SystemExit("ORIENT FAIL: %s holds other cells than %s" % (path, paths[0]))
    for path, table in zip(paths, tables):
        print("ORIENT %s: %d cells, %d MY or MX" % (path, len(table), sum(o in ("MY", "MX") for o in table.values())))
    differing = sorted(name for name in names if len({table[name] for table in tables}) > 1)
    for name in differing:
        print("ORIENT %-40s %s" % (name, " ".join(table[name] for table in tables)))
    print("ORIENT %d cells differ" % len(differing))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
