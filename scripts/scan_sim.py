#!/usr/bin/env python3
import argparse
import random
import re
from pathlib import Path

import gate_netlist as gates

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
SHIFT_PERIOD_NS = 10
EXTRA_CYCLES = 64


class ChainFault(Exception):
    pass


class Design:
    """A level's netlist with the netlists of its hardened blocks, for tracing."""

    def __init__(self, netlist, top, blocks, outputs):
        self.outputs = outputs
        self.modules = {}
        for path in blocks:
            for name, body in gates.read_netlist(path).items():
                self.modules[name] = gates.parse_module(name, body, self.modules)
        bodies = gates.read_netlist(netlist)
        if top not in bodies:
            raise gates.Unreadable(f"{netlist}: no module {top}")
        self.modules[top] = gates.parse_module(top, bodies[top], self.modules)
        self.top = top
        self.index = {name: self.connectivity(module) for name, module in self.modules.items()}
        for name, module in self.modules.items():
            for instance, (master, pins) in module.instances.items():
                if master not in self.modules and master not in self.outputs:
                    raise gates.Unreadable(f"{name}: no model or netlist for {master} ({instance})")

    def is_output(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports[pin.split("[")[0]][0] == "output"
        return pin.split("[")[0] in self.outputs[master]

    def connectivity(self, module):
        def canonical(net):
            seen = set()
            while net in module.aliases and net not in seen:
                seen.add(net)
                net = module.aliases[net]
            return net

        sinks, drivers = {}, {}
        for instance, (master, pins) in module.instances.items():
            for pin, net in pins.items():
                net = canonical(net)
                if self.is_output(master, pin):
                    drivers[net] = (instance, pin)
                else:
                    sinks.setdefault(net, []).append((instance, pin))
        port_nets = {}
        for port in module.ports:
            for bit in module.bits(port):
                port_nets[bit] = canonical(bit)
        direction = {bit: module.ports[bit.split("[")[0]][0] for bit in port_nets}
        ends = {net: bit for bit, net in port_nets.items() if direction[bit] == "output"}
        inputs = {bit for bit in port_nets if direction[bit] == "input"}
        return {"canonical": canonical, "sinks": sinks, "drivers": drivers, "ports": port_nets, "ends": ends,
                "inputs": inputs}

    # CHAINS
    def next_stage(self, module_name, net):
        """Finds the one scan input that a net reaches through buffers and inverters."""
        module = self.modules[module_name]
        index = self.index[module_name]
        found = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, parity = frontier.pop()
            if current in index["ends"] and index["ends"][current].startswith("scan_out["):
                found.append(("port", index["ends"][current], parity))
            for instance, pin in index["sinks"].get(current, []):
                master = module.instances[instance][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif master in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), parity))
                elif BUFFER.match(master) or INVERTER.match(master):
                    output = next(iter(self.outputs[master]))
                    following = index["canonical"](module.instances[instance][1].get(output, ""))
                    if following and following not in seen:
                        seen.add(following)
                        frontier.append((following, parity ^ bool(INVERTER.match(master))))
        if len(found) != 1:
            targets = ", ".join(str(entry[1]) for entry in found) or "nothing"
            raise ChainFault(f"net {net} in {module_name} reaches {targets}, not exactly one scan input")
        return found[0]

    def follow(self, module_name, start, prefix=""):
        """Follows a chain from an input port bit to its scan output. Returns the flops with the
        clock port that each is on, the inversions and the output port bit."""
        module = self.modules[module_name]
        index = self.index[module_name]
        net = index["ports"][start]
        flops, inversions = [], 0
        visited = set()
        while True:
            kind, target, parity = self.next_stage(module_name, net)
            inversions += parity
            if kind == "port":
                return flops, inversions, target
            if kind == "flop":
                if target in visited:
                    raise ChainFault(f"chain from {prefix}{start} comes back to {prefix}{target}")
                visited.add(target)
                pins = module.instances[target][1]
                flops.append((prefix + target, self.clock_port(module_name, pins.get("CLK", ""))))
                inversions += 1
                net = index["canonical"](pins.get("QN", ""))
                if not net:
                    raise ChainFault(f"{prefix}{target} has no QN net")
                continue
            instance, pin = target
            master, pins = module.instances[instance]
            inner, inner_inversions, end = self.follow(master, pin, f"{prefix}{instance}/")
            for flop, clock in inner:
                flops.append((flop, self.clock_port(module_name, pins.get(clock, "")) if clock else None))
            inversions += inner_inversions
            net = index["canonical"](pins.get(end, ""))

    def clock_port(self, module_name, net):
        """Traces a clock net back through buffers, inverters and clock gates to a port."""
        module = self.modules[module_name]
        index = self.index[module_name]
        net = index["canonical"](net)
        for depth in range(64):
            if net in index["inputs"]:
                return net
            if net not in index["drivers"]:
                return None
            instance, pin = index["drivers"][net]
            master, pins = module.instances[instance]
            source = "CLK" if CLOCK_GATE.match(master) else "A"
            if not (CLOCK_GATE.match(master) or BUFFER.match(master) or INVERTER.match(master)):
                return None
            net = index["canonical"](pins.get(source, ""))
        return None

    def scan_flops(self, module_name, prefix=""):
        """Counts the scan flops that belong on a chain, which spare flops do not."""
        count = 0
        for instance, (master, pins) in self.modules[module_name].instances.items():
            if SCAN_FLOP.match(master) and not instance.startswith("spare_"):
                count += 1
            elif master in self.modules:
                count += self.scan_flops(master, f"{prefix}{instance}/")
        return count


# TESTBENCH
def write_bench(path, module, clocks, holds, patterns, pattern_file):
    width = len(module.bits("scan_in"))
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    connections = []
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        vector = f"[{msb}:{lsb}] " if msb is not None else ""
        if port in ("scan_in", "scan_out"):
            pass
        elif direction == "input":
            value = 0 if port in clocks else holds.get(port, 0)
            lines.append(f"  logic {vector}{port} = '{value};")
        else:
            lines.append(f"  wire {vector}{port};")
        connections.append(f".{port}({port})")
    lines += [f"  logic [{width - 1}:0] scan_in;", f"  wire [{width - 1}:0] scan_out;",
              f"  logic [{width - 1}:0] pattern [{len(patterns)}];", ""]
    for clock in sorted(clocks):
        lines.append(f"  always #{SHIFT_PERIOD_NS // 2} {clock} = ~{clock};")
    lines += ["", f"  {module.name} dut (", "    " + ",\n    ".join(connections), "  );", "",
              "  initial begin",
              f"    $readmemb(\"{pattern_file}\", pattern);",
              f"    for (int cycle = 0; cycle <= {len(patterns)}; cycle++) begin",
              "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
              f"      if (cycle < {len(patterns)})",
              "        scan_in = pattern[cycle];",
              f"      @(negedge {sorted(clocks)[0]});",
              "    end",
              "    $display(\"SHIFT DONE\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(
        description="Traces every scan chain of a layout netlist from scan_in to scan_out, then "
        "simulates shift mode and checks that a pattern on each chain arrives after the chain's "
        "length with its inversions. Exit 1 on a fault, 2 if the check can't run.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during shift")
    parser.add_argument("--longest", type=int, default=300)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        cell_files, outputs = gates.kit_models(options.platform, work)
        for model in options.model:
            outputs.update(gates.model_outputs(model))
        design = Design(options.netlist, options.top, options.block, outputs)
    except (gates.Unreadable, OSError) as error:
        gates.fail(f"scan: can't run: {error}", 2)
    top = design.modules[options.top]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        gates.fail(f"scan: can't run: {options.top} has no scan_in or scan_out port", 2)

    # TRACE
    faults = []
    chains = []
    for number, start in enumerate(reversed(top.bits("scan_in"))):
        try:
            flops, inversions, end = design.follow(options.top, start)
        except ChainFault as fault:
            faults.append(f"chain {number}: {fault}")
            continue
        clocks = {clock for flop, clock in flops}
        domains = {flop.split("/")[0] if "/" in flop else options.top for flop, clock in flops}
        print(f"chain {number:3d}: {len(flops):4d} flops, {'inverting' if inversions % 2 else 'not inverting'}, "
              f"clock {' '.join(sorted(str(clock) for clock in clocks))}, in {' '.join(sorted(domains))}")
        if end != f"scan_out[{number}]":
            faults.append(f"chain {number}: starts at {start} and ends at {end}")
        if not flops:
            faults.append(f"chain {number}: holds no flop")
        if len(flops) > options.longest:
            faults.append(f"chain {number}: {len(flops)} flops, over {options.longest}")
        if len(clocks) != 1 or None in clocks:
            faults.append(f"chain {number}: clocks {sorted(str(clock) for clock in clocks)}, not one clock port")
        if len(domains) != 1:
            faults.append(f"chain {number}: crosses {' '.join(sorted(domains))}")
        chains.append((number, len(flops), inversions % 2, clocks))
    chained = sum(length for number, length, parity, clocks in chains)
    total = design.scan_flops(options.top)
    if not faults and chained != total:
        faults.append(f"{total - chained} of {total} scan flops are in no chain")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        gates.fail(f"scan: FAIL, {len(faults)} faults in the trace", 1)

    # SHIFT SIMULATION
    width = len(top.bits("scan_in"))
    cycles = max(length for number, length, parity, clocks in chains) + EXTRA_CYCLES
    generator = random.Random(1)
    sent = [[generator.getrandbits(1) for cycle in range(cycles)] for chain in range(width)]
    patterns = ["".join(str(sent[chain][cycle]) for chain in reversed(range(width))) for cycle in range(cycles)]
    (work / "scan_patterns.mem").write_text("\n".join(patterns) + "\n")
    holds = {}
    for hold in options.hold:
        port, value = hold.split("=")
        holds[port] = int(value)
    shift_clocks = set().union(*(clocks for number, length, parity, clocks in chains))
    write_bench(work / "scan_shift_tb.sv", top, shift_clocks, holds, patterns, (work / "scan_patterns.mem").resolve())
    files = cell_files + options.model + options.block + [options.netlist, str(work / "scan_shift_tb.sv")]
    status, log = gates.simulate(files, "scan_shift_tb", work, "scan_shift", options.timeout)
    samples = {}
    for line in log.splitlines():
        if line.startswith("SHIFT "):
            match = re.fullmatch(rf"SHIFT (\d+) ([01xzXZ]{{{width}}})", line.strip())
            if line.strip() == "SHIFT DONE":
                samples["done"] = True
            elif not match:
                gates.fail(f"scan: can't run: line not understood: {line[:100]}", 2)
            else:
                samples[int(match.group(1))] = match.group(2)
    if status != 0 or "done" not in samples or len(samples) != cycles + 2:
        print("\n".join(log.splitlines()[-10:]))
        gates.fail(f"scan: can't run: the simulation ended with {status} after {len(samples)} samples", 2)

    for number, length, parity, clocks in chains:
        column = width - 1 - number
        received = [samples[cycle][column] for cycle in range(cycles + 1)]
        expected = [str(sent[number][cycle - length] ^ parity) for cycle in range(length, cycles + 1)]
        wrong = [cycle for cycle, bit in zip(range(length, cycles + 1), expected) if received[cycle] != bit]
        if wrong:
            faults.append(f"chain {number}: {len(wrong)} of {len(expected)} bits wrong after {length} "
                          f"shifts, first in cycle {wrong[0]}")
    for fault in faults:
        print(f"FAULT {fault}")
    lengths = [length for number, length, parity, clocks in chains]
    print(f"scan: {len(chains)} chains, {chained} flops, longest {max(lengths)}, shortest {min(lengths)}, "
          f"{cycles} shift cycles at {SHIFT_PERIOD_NS} ns")
    if faults:
        gates.fail(f"scan: FAIL, {len(faults)} chains shift wrongly", 1)
    print("scan: PASS")


if __name__ == "__main__":
    main()
