#!/usr/bin/env python3
"""Writes the design description of the ECO's source copy, with its paths under the copy."""

import json
import sys

source, output = sys.argv[1], sys.argv[2]
with open("design.json") as handle:
    design = json.load(handle)

design["files"] = [f"{source}/{name}" for name in design["files"]]
design["inc"] = [f"{source}/{name}" for name in design["inc"]]
bench = design["bench"]
bench["files"] = [f"{source}/{name}" for name in bench["files"]]
bench["inc"] = [f"{source}/{name}" for name in bench["inc"]]
bench["data"] = [f"{source}/{name}" for name in bench["data"]]
bench["plusargs"] = [f"{plusargs} +cases={source}/tests/cases" for plusargs in bench["plusargs"]]
design["spec"] = f"{source}/{design['spec']}"
design["model"] = f"{source}/{design['model']}"

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
