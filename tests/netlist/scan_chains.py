#!/usr/bin/env python3
import argparse
import json
import re
import sys

import verilog_netlist

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PASS_THROUGH = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")


class ChainError(Exception):
    pass


# NEXT STAGE
# From a net, through buffers and inverters only, to the one scan input or
# scan_out port that it feeds. Other loads are functional and are ignored.
def next_stop(nets, net, where):
    stops = []
    frontier = [(nets.canonical(net), 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for port, direction in nets.port_nets.get(net, []):
            if direction == "output" and port.startswith("scan_out["):
                stops.append(("port", port, inversions))
        for instance, pin in nets.loads.get(net, []):
            if SCAN_FLOP.match(instance.cell) and pin == "SI":
                stops.append(("flop", instance, inversions))
            elif pin == "A" and (PASS_THROUGH.match(instance.cell) or INVERTER.match(instance.cell)):
                output = instance.pins.get("Y")
                if output is not None:
                    flip = 1 if INVERTER.match(instance.cell) else 0
                    frontier.append((nets.canonical(output), inversions + flip))
    if not stops:
        raise ChainError(f"the chain is cut after {where}: it reaches no scan input or scan_out")
    if len(stops) > 1:
        names = ", ".join(stop[1] if stop[0] == "port" else stop[1].name for stop in stops[:4])
        raise ChainError(f"the chain forks after {where} into {names}")
    return stops[0]


# CLOCK OF A FLIP-FLOP
# Back from the clock pin through clock gates, buffers and inverters to a port.
def clock_of(nets, instance):
    net = instance.pins.get("CLK")
    for _ in range(64):
        if net is None:
            return "nothing"
        net = nets.canonical(net)
        for port, direction in nets.port_nets.get(net, []):
            if direction == "input":
                return port
        if net not in nets.driver:
            return "nothing"
        driver, _ = nets.driver[net]
        if driver.cell.startswith("ICG"):
            net = driver.pins.get("CLK")
        elif PASS_THROUGH.match(driver.cell) or INVERTER.match(driver.cell):
            net = driver.pins.get("A")
        else:
            return f"logic ({driver.cell})"
    return "a loop"


def trace(path, top):
    modules = verilog_netlist.parse(path)
    if top not in modules or not modules[top].instances:
        raise ChainError(f"{path} has no flat module {top}")
    nets = verilog_netlist.FlatNets(modules[top])
    scan_flops = {instance.name for instance in modules[top].instances if SCAN_FLOP.match(instance.cell)}
    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        where = net
        length = 0
        inversions = 0
        clocks = set()
        ends = []
        while True:
            kind, stop, flips = next_stop(nets, net, where)
            inversions += flips
            if kind == "port":
                if stop != f"scan_out[{chain}]":
                    raise ChainError(f"chain {chain} comes out on {stop}")
                break
            if stop.name in on_chain:
                raise ChainError(f"{stop.name} is reached twice, from chain {chain}")
            on_chain.add(stop.name)
            length += 1
            inversions += 1                 # a scan flip-flop drives QN only
            clocks.add(clock_of(nets, stop))
            ends = [ends[0] if ends else stop.name, stop.name]
            where = stop.name
            net = stop.pins.get("QN")
            if net is None:
                raise ChainError(f"{stop.name} drives no QN net")
        chains.append({"chain": chain, "length": length, "inverts": inversions % 2, "clocks": sorted(clocks),
                       "first": ends[0] if ends else "", "last": ends[-1] if ends else ""})
    return {"chains": chains, "scan_flops": len(scan_flops), "off_chain": len(scan_flops - on_chain)}


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a flat netlist, scan_in to scan_out.")
    parser.add_argument("--top", default="fogbow_iqc")
    parser.add_argument("netlist")
    parser.add_argument("output", help="JSON file of the chains")
    arguments = parser.parse_args()
    try:
        found = trace(arguments.netlist, arguments.top)
    except (ChainError, verilog_netlist.NetlistError, OSError) as error:
        print(f"scan-shift: FAIL, {error}")
        sys.exit(1)
    with open(arguments.output, "w") as handle:
        json.dump(found, handle, indent=1)
    print(max(chain["length"] for chain in found["chains"]))


if __name__ == "__main__":
    main()
