#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from scan_in[i] through SCD to Q (or Q_N) to scan_out[i]."""
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 9

# Repeater cells that the flow may put on a chain: input A, output X, or Y when inverting
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|probec?)_\w+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\w+$")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        sys.exit(f"{path}: a flat netlist of one module is expected")
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}

    # An assign between two nets acts as a buffer
    assigns = re.findall(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", body, re.M)
    for number, (target, source) in enumerate(assigns):
        cells[f"assign {number}"] = ("assign", {"A": net_name(source), "X": net_name(target)})
    for match in INSTANCE.finditer(body):
        kind, name, pins = match.groups()
        if kind in ("input", "output", "inout", "wire", "module", "endmodule"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                connections[pin] = net_name(net)
        cells[net_name(name)] = (kind, connections)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="write +length<i> and +invert<i> for the testbench")
    parser.add_argument("--order", help="write the flops of every chain, scan_in first")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)

    # Loads that a chain can pass through
    loads = defaultdict(list)
    flops = []
    for name, (kind, pins) in cells.items():
        if "SCD" in pins:
            flops.append(name)
            loads[pins["SCD"]].append((name, "SCD"))
        elif kind == "assign" or BUFFER.match(kind) or INVERTER.match(kind):
            if "A" in pins:
                loads[pins["A"]].append((name, "A"))

    # Scan inputs and repeaters reached from a net, with the inversion on the way
    def reach(net, invert, seen):
        flops_found = []
        ports = [(net, invert)] if net.startswith("scan_out[") else []
        for name, pin in loads.get(net, []):
            kind, pins = cells[name]
            if pin == "SCD":
                flops_found.append((name, invert))
                continue
            output = pins.get("X") or pins.get("Y")
            if output is None or name in seen:
                continue
            seen.add(name)
            more_flops, more_ports = reach(output, invert ^ bool(INVERTER.match(kind)), seen)
            flops_found += more_flops
            ports += more_ports
        return flops_found, ports

    failures = 0
    on_chain = set()
    results = []
    order = []
    for index in range(CHAINS):
        sources = [(f"scan_in[{index}]", False)]
        length = 0
        first = last = None
        problem = None
        while True:
            found = []
            ports = []
            for net, invert in sources:
                more_flops, more_ports = reach(net, invert, set())
                found += more_flops
                ports += more_ports
            if len(found) > 1:
                problem = f"fans out to {len(found)} scan inputs ({', '.join(name for name, _ in found[:3])})"
                break
            if found:
                if ports:
                    problem = f"also reaches {ports[0][0]} after {length} flops"
                    break
                name, invert = found[0]
                if name in on_chain:
                    problem = f"reaches {name} a second time"
                    break
                on_chain.add(name)
                order.append(f"{index} {length} {name}")
                length += 1
                first = first or name
                last = name
                pins = cells[name][1]
                sources = [(pins[pin], invert ^ flip) for pin, flip in (("Q", False), ("Q_N", True))
                           if pin in pins]
                continue
            if [port for port, _ in ports] == [f"scan_out[{index}]"]:
                invert = ports[0][1]
            elif ports:
                problem = f"ends at {', '.join(port for port, _ in ports)} after {length} flops"
            else:
                problem = (f"stops after {length} flops at {last or sources[0][0]}, "
                           "which reaches no scan input and no scan_out")
            break
        if problem:
            failures += 1
            print(f"trace chain {index}: FAIL, {problem}")
            results.append((index, -1, 0))
        else:
            print(f"trace chain {index}: {length} flops, {first} to {last}{', inverted' if invert else ''}")
            results.append((index, length, int(invert)))

    off_chain = [name for name in flops if name not in on_chain]
    if off_chain:
        failures += 1
        print(f"trace: FAIL, {len(off_chain)} of {len(flops)} scan flops on no chain, "
              f"e.g. {', '.join(off_chain[:3])}")
    else:
        print(f"trace: all {len(flops)} scan flops on the chains")

    # Scan enables, every one on the scan_en tree without inversion
    enabled = set()
    pending = [("scan_en", False)]
    while pending:
        net, invert = pending.pop()
        if (net, invert) in enabled:
            continue
        enabled.add((net, invert))
        for name, pin in loads.get(net, []):
            kind, pins = cells[name]
            output = pins.get("X") or pins.get("Y")
            if pin == "A" and output:
                pending.append((output, invert ^ bool(INVERTER.match(kind))))
    stray = [name for name in flops if (cells[name][1].get("SCE"), False) not in enabled]
    if stray:
        failures += 1
        print(f"trace: FAIL, {len(stray)} scan flops with SCE off the scan_en tree, "
              f"e.g. {', '.join(stray[:3])}")
    else:
        print("trace: every SCE on the scan_en tree")

    if args.plusargs:
        with open(args.plusargs, "w") as plusargs:
            for index, length, invert in results:
                plusargs.write(f"+length{index}={length} +invert{index}={invert}\n")
    if args.order:
        with open(args.order, "w") as chains:
            chains.write("\n".join(order) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
