#!/usr/bin/env python3
import argparse
import re
import sys

import verilog_netlist

# REGISTERS TO WATCH
# Port of the tap module, lane, register path in the RTL and its bits (None for
# one bit). The loader writes entry pairs, so bit 0 of its address is no register.
# The lanes register their read addresses one-hot, a bit an entry: those taps
# are encoded back to an address, with 127 where no bit is set.
ENTRIES = 90
ONE_HOT = {"read_addr_a": "read_select_a", "read_addr_b": "read_select_b"}
LANE_REGISTERS = [
    ("multiply_valid", "multiply_valid", None),
    ("round_valid", "round_valid", None),
    ("read_one", "read_one", None),
    ("read_write", "read_write", None),
    ("read_addr_a", "read_select_a", range(ENTRIES)),
    ("read_addr_b", "read_select_b", range(ENTRIES)),
    ("read_addr_w", "read_addr_w", range(7)),
    ("write_flag", "write_flag", None),
    ("write_addr", "write_addr", range(7)),
    ("result", "result", range(18)),
    ("operand_a", "operand_a", range(18)),
    ("operand_b", "operand_b", range(18)),
]
SIGNALS = [(port, lane, f"u_solver/gen_lane[{lane}].u_lane/{register}", bits)
           for port, register, bits in LANE_REGISTERS for lane in (0, 1)]
SIGNALS += [
    ("rsqrt_write", None, "u_solver/u_rsqrt/write", None),
    ("rsqrt_addr", None, "u_solver/u_rsqrt/write_addr", range(7)),
    ("load_write", None, "u_solver/u_load/write_valid", None),
    ("load_addr", None, "u_solver/u_load/write_addr", range(1, 7)),
]


def main():
    parser = argparse.ArgumentParser(description="Writes a module that taps the solver registers of a netlist.")
    parser.add_argument("--top", default="fogbow_iqc")
    parser.add_argument("--root", default="netlist_bench.bench.dut", help="hierarchical path of the netlist's top")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        modules = verilog_netlist.parse(arguments.netlist)
        leaves = verilog_netlist.leaf_instances(modules, arguments.top)
    except verilog_netlist.NetlistError as error:
        sys.exit(f"msub-dependency: FAIL, {error}")

    # Yosys names a register bit NAME[BIT]$TYPE, and the flow keeps the name.
    registers = {}
    for path, instance in leaves:
        match = re.fullmatch(r"(.*?)(\[\d+\])?\$_\w+_", "/".join(path))
        if match:
            registers[match.group(1) + (match.group(2) or "")] = (path, instance)

    # TAPS
    declarations = {}
    assignments = []
    missing = []
    for port, lane, register, bits in SIGNALS:
        terms = []
        for bit in reversed(bits) if bits else [None]:
            key = register if bit is None else f"{register}[{bit}]"
            if key not in registers:
                missing.append(key)
                continue
            path, instance = registers[key]
            reference = ".".join([arguments.root] + [verilog_netlist.escape(part) for part in path])
            if "QN" in instance.pins:
                terms.append(f"~{reference}.QN")
            elif "Q" in instance.pins:
                terms.append(reference + ".Q")
            else:
                missing.append(key + " (no Q or QN)")
        if port in ONE_HOT:
            declarations[port] = f"output logic [1:0][6:0] {port}"
            select = f"{ONE_HOT[port]}_{lane}"
            assignments.append(f"  logic [{ENTRIES - 1}:0] {select};")
            assignments.append(f"  assign {select} = {{{', '.join(terms)}}};")
            assignments.append(f"  assign {port}[{lane}] = select_addr({select});")
            continue
        width = f"[{max(bits)}:{min(bits)}]" if bits else ""
        declarations[port] = f"output logic [1:0]{width} {port}" if lane is not None else f"output logic {width} {port}"
        target = f"{port}[{lane}]" if lane is not None else port
        assignments.append(f"  assign {target} = {{{', '.join(terms)}}};")
    if missing:
        more = f" and {len(missing) - 4} more" if len(missing) > 4 else ""
        sys.exit(f"msub-dependency: FAIL, {arguments.netlist} has no register {', '.join(missing[:4])}{more}")

    lines = [f"// Made by tests/netlist/probe_paths.py from {arguments.netlist}.", "module msub_taps ("]
    lines.append(",\n".join(f"  {declaration}" for declaration in declarations.values()))
    lines.append(");")
    lines += [f"  function automatic logic [6:0] select_addr(input logic [{ENTRIES - 1}:0] select);",
              "    select_addr = 7'h7f;",
              f"    for (int e = 0; e < {ENTRIES}; e++) begin",
              "      if (select[e]) select_addr = 7'(e);",
              "    end",
              "  endfunction"]
    lines += assignments
    lines.append("endmodule")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"msub-dependency: {sum(len(bits) if bits else 1 for *_, bits in SIGNALS)} register bits tapped")


if __name__ == "__main__":
    main()
