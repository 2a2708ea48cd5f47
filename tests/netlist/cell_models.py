#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# The kit's empty.v declares its fill, tap and decap cells.
KIT_FILES = ["platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v", "platforms/asap7/verilog/stdcell/empty.v"]

# TWO-STATE SEQUENTIAL CELLS
# Verilator runs these in place of the kit's primitives. The flip-flops assign
# with <=, so that one behind a longer clock path still samples the old value.
TWO_STATE = [
    (r"^DFFASRHQNx\d", "reg QN;\n  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                       "    if (!SETN) QN <= 1'b0;\n    else if (!RESETN) QN <= 1'b1;\n    else QN <= ~D;"),
    (r"^DFFHQNx\d", "reg QN;\n  always @(posedge CLK) QN <= ~D;"),
    (r"^DFFHQx\d", "reg Q;\n  always @(posedge CLK) Q <= D;"),
    (r"^DFFLQNx\d", "reg QN;\n  always @(negedge CLK) QN <= ~D;"),
    (r"^DFFLQx\d", "reg Q;\n  always @(negedge CLK) Q <= D;"),
    (r"^SDFHx\d", "reg QN;\n  always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"^SDFLx\d", "reg QN;\n  always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"^DHLx\d", "reg Q;\n  always @* if (CLK) Q = D;"),
    (r"^DLLx\d", "reg Q;\n  always @* if (!CLK) Q = D;"),
    (r"^ICGx", "reg open;\n  always @* if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;"),
]

MODULE = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;.*?^endmodule", re.S | re.M)


# The timing section goes, and each delayed_ copy of an input is tied to it.
def strip_timing(body):
    body = re.sub(r"//\s*Timing.*?endmodule", "endmodule", body, flags=re.S)
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+([^;]*);", body, flags=re.M):
        inputs.update(name.strip() for name in declaration.split(","))

    def tie(match):
        lines = []
        for name in (part.strip() for part in match.group(1).split(",")):
            port = name[len("delayed_"):]
            if name.startswith("delayed_") and port in inputs:
                lines.append(f"\twire {name} = {port};")
            else:
                lines.append(f"\twire {name};")
        return "\n".join(lines)

    return re.sub(r"^\s*wire\s+([^;=]*);", tie, body, flags=re.M)


def kit_model(body, q_delay):
    body = strip_timing(body)
    if q_delay > 0:
        body = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", rf"buf #({q_delay:g}) (\1, \2);", body)
    return body


def two_state_model(name, ports, body):
    if "altos_" not in body:
        return strip_timing(body)
    for pattern, behaviour in TWO_STATE:
        if re.match(pattern, name):
            declarations = re.findall(r"^\s*((?:input|output)\s+[^;]*;)", body, flags=re.M)
            lines = [f"module {name} ({ports});"] + [f"  {line}" for line in declarations]
            return "\n".join(lines + [f"  {behaviour}", "endmodule"])
    return None


def main():
    parser = argparse.ArgumentParser(description="Copies the kit's RVT cell models under other flavours.")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--style", choices=["kit", "two-state"], default="kit")
    parser.add_argument("--q-delay", type=float, default=0.0, help="delay on flip-flop outputs in ns, kit style")
    parser.add_argument("--output", required=True)
    parser.add_argument("flavours", nargs="+", help="suffixes such as L and SL")
    arguments = parser.parse_args()

    paths = [path for pattern in KIT_FILES for path in sorted(glob.glob(os.path.join(arguments.flow_home, pattern)))]
    if not paths:
        sys.exit(f"no kit cell models under {arguments.flow_home}")

    # MODELS
    models = []
    missing = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        if arguments.style == "kit":
            # The kit's primitives stay, each behind its own include guard.
            models.append(MODULE.sub(lambda match: kit_model(match.group(0), arguments.q_delay), text))
            continue
        for match in MODULE.finditer(text):
            model = two_state_model(match.group(1), match.group(2), match.group(0))
            if model is None:
                missing.append(match.group(1))
            else:
                models.append("`timescale 1ns/10ps\n" + model)

    # FLAVOURS
    source = "\n".join(models)
    copies = [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source) for flavour in arguments.flavours]
    with open(arguments.output, "w") as handle:
        handle.write(f"// Made by tests/netlist/cell_models.py from the kit's RVT models, {arguments.style} style.\n")
        handle.write("\n".join(copies))
    count = len(re.findall(r"^module ", copies[0], flags=re.M))
    if count < 150:
        sys.exit(f"only {count} cell models were made from {len(paths)} kit files")
    print(f"cell models: {count} cells in flavours {' '.join(arguments.flavours)}, {arguments.style} style")
    if missing:
        print(f"cell models: no two-state model for {' '.join(missing)}")


if __name__ == "__main__":
    main()
