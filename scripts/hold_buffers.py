#!/usr/bin/env python3
"""Count a level's hold buffers by the pin that each chain of them ends on."""

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
SKIPPED = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "//")

# CLASSES
# Each level's classes, tried in order on the chain's source and end: the first that matches names it.
PARTITION_CLASSES = [
    ("scan path, flop to SI", lambda src, end: end[1] == "SI"),
    ("scan_out ports", lambda src, end: end[0] == "<port>" and end[1].startswith("scan_out")),
    ("SRAM write data", lambda src, end: end[2].startswith("fakeram") and end[1].startswith("wd_in")),
    ("SRAM address and control", lambda src, end: end[2].startswith("fakeram")),
    ("bus_in and ring_in into u_bus and u_ring.in_q",
     lambda src, end: end[0].startswith(("u_bus.", "u_ring.in_q"))),
    ("other", lambda src, end: True),
]


def unit(name):
    return name.split(".")[0]


TOP_CLASSES = [
    ("ingress data into u_ingress_*.beat_data",
     lambda src, end: end[0].startswith(("u_ingress_0.beat_data", "u_ingress_1.beat_data"))),
    ("scan paths, scan_in into groups, scan_out",
     lambda src, end: end[1] == "SI" or end[1].startswith("scan_in")
     or (end[0] == "<port>" and end[1].startswith("scan_out"))),
    ("egress outputs", lambda src, end: end[0] == "<port>" and end[1].startswith("eg")),
    ("into the bridge and ring master", lambda src, end: unit(end[0]) in ("u_bridge", "u_ring_master")),
    ("port inputs ahead of their buffers", lambda src, end: src[0] == "<port>"),
    ("other", lambda src, end: True),
]


def read_netlist(path):
    """Returns instances as name -> (cell, {pin: net}) and the ports by direction."""
    with open(path) as handle:
        text = handle.read()
    statements = text.split(";")
    instances = {}
    ports = {}
    for statement in statements:
        body = statement.strip()
        if not body:
            continue
        if body.startswith(SKIPPED) or body.startswith("endmodule"):
            for direction in ("input", "output"):
                if body.startswith(direction):
                    declaration = body[len(direction):].strip()
                    bits = [""]
                    bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration, re.S)
                    if bus:
                        high, low, declaration = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                        bits = [f"[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    for name in declaration.replace(",", " ").split():
                        for bit in bits:
                            ports[name + bit] = direction
            continue
        if body.startswith("endmodule"):
            continue
        body = body.split("\n")
        body = "\n".join(line for line in body if not line.strip().startswith("//"))
        body = body.strip()
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            if not body:
                continue
        match = INSTANCE.match(body + ";")
        if not match:
            raise SystemExit(f"hold_buffers: cannot read statement: {body[:120]}")
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            connections[pin] = net
        instances[name.lstrip("\\")] = (cell, connections)
    return instances, ports


def expand(pin, net):
    """Splits a concatenation on a bus pin into one (pin[bit], net) pair a bit, most significant first."""
    if not net:
        return []
    if not net.startswith("{"):
        return [(pin, net)]
    if not net.endswith("}"):
        raise SystemExit(f"hold_buffers: cannot read connection .{pin}({net[:60]}...)")
    bits = [item.strip() for item in net[1:-1].split(",")]
    width = len(bits)
    return [(f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(bits) if "'" not in bit]


def is_hold_buffer(name, cell):
    return name.startswith("hold") and cell.startswith("BUF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True, choices=("partition", "top"))
    parser.add_argument("--output-pins", default="Y,QN,Q,rd_out,CON,SN,GCLK",
                        help="pin names that drive a net (bus pins match by prefix)")
    parser.add_argument("--block", action="append", default=[],
                        help="CELL=NETLIST of a hardened block, whose ports give its pins' directions")
    parser.add_argument("--list", help="write each chain's source, end and length to this file")
    args = parser.parse_args()

    instances, ports = read_netlist(args.netlist)
    if not instances:
        raise SystemExit("hold_buffers: no instances read")
    outputs = tuple(args.output_pins.split(","))
    block_outputs = {}
    for entry in args.block:
        cell, path = entry.split("=", 1)
        block_ports = read_netlist(path)[1]
        block_outputs[cell] = {re.sub(r"\[.*", "", port) for port, direction in block_ports.items()
                               if direction == "output"}
        if not block_outputs[cell]:
            raise SystemExit(f"hold_buffers: {path} declares no outputs")

    # NETS
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            for bit_pin, bit_net in expand(pin, net):
                bare = bit_net.lstrip("\\")
                if cell in block_outputs:
                    is_output = pin in block_outputs[cell]
                else:
                    is_output = pin in outputs or pin.startswith(outputs)
                if is_output:
                    drivers[bare] = (name, bit_pin, cell)
                else:
                    loads[bare].append((name, bit_pin, cell))
    for port, direction in ports.items():
        if direction == "input":
            drivers.setdefault(port, ("<port>", port, ""))
        else:
            loads[port].append(("<port>", port, ""))

    # CHAINS
    holds = {name for name, (cell, pins) in instances.items() if is_hold_buffer(name, cell)}
    first = []
    for name in holds:
        cell, pins = instances[name]
        source = drivers.get(pins["A"].lstrip("\\"))
        if source is None or source[0] not in holds:
            first.append(name)

    classes = PARTITION_CLASSES if args.level == "partition" else TOP_CLASSES
    counts = Counter()
    seen = set()
    rows = []
    for start in sorted(first):
        cell, pins = instances[start]
        source = drivers.get(pins["A"].lstrip("\\"), ("<none>", "", ""))
        if source[0] == "<none>":
            raise SystemExit(f"hold_buffers: no driver for the input of {start}")
        chain = []
        frontier = [start]
        ends = []
        while frontier:
            name = frontier.pop()
            if name in seen:
                continue
            seen.add(name)
            chain.append(name)
            net = instances[name][1]["Y"].lstrip("\\")
            sinks = loads.get(net, [])
            if not sinks:
                raise SystemExit(f"hold_buffers: {name} drives nothing")
            for sink in sinks:
                if sink[0] in holds:
                    frontier.append(sink[0])
                else:
                    ends.append(sink)
        # The first end by class order names the chain.
        label = None
        for class_name, test in classes:
            if any(test(source, end) for end in ends):
                label = class_name
                break
        counts[label] += len(chain)
        rows.append((label, len(chain), f"{source[0]}/{source[1]}",
                     " ".join(sorted({f"{end[0]}/{end[1]}" for end in ends}))))

    if len(seen) != len(holds):
        raise SystemExit(f"hold_buffers: {len(holds) - len(seen)} hold buffers lie on loops")

    print(f"{args.netlist}: {len(holds)} hold buffers in {len(first)} chains")
    for class_name, _ in classes:
        print(f"{counts[class_name]:7d}  {class_name}")
    if args.list:
        with open(args.list, "w") as handle:
            for row in sorted(rows):
                handle.write("\t".join(str(item) for item in row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
