import glob
import json
import os

if os.path.exists("design.json"):
    with open("design.json") as handle:
        files = json.load(handle)["files"]
else:
    files = ["rtl/fogbow_pkg.sv"] + sorted(set(glob.glob("rtl/*.sv")) - {"rtl/fogbow_pkg.sv"})
print(" ".join(files))
