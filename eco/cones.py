#!/usr/bin/env python3
"""Finds the logic that a functional ECO adds to a routed design, from the changed netlist."""
import argparse
import gzip
import random
import re
import sys
from collections import Counter

# The routed netlist and the changed one are simulated together for one cycle of random values
# on every register output, macro output and input port, matched by name. A changed or new
# register's fan-in is copied back to the first nets whose values and inputs equal a net of the
# routed design. The result is proved equal to the RTL afterwards.
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
# A net whose value is nearly constant over the random patterns can match a net that only
# looks equal, so such nets are copied rather than matched.
BALANCE = PATTERNS // 64
SEQUENTIAL = ("DFF", "SDF", "ICG", "DLL", "DHL", "ASYNC", "fakeram")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bh][0-9a-fA-F]+|\[\d+(?::\d+)?\]|[().,;{}=]|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# NETLIST
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    toks = [match.group(0) for match in TOKEN.finditer(text)]
    ports, insts = {}, {}
    i = 0

    def net_at(k):
        name = plain(toks[k])
        k += 1
        if k < len(toks) and toks[k].startswith("[") and not toks[k - 1].startswith("\\"):
            name += toks[k]
            k += 1
        return name, k

    while i < len(toks):
        word = toks[i]
        if word == "module":
            while toks[i] != ";":
                i += 1
            i += 1
        elif word in ("input", "output", "inout", "wire"):
            j = i + 1
            width = None
            if toks[j].startswith("["):
                high, low = map(int, toks[j][1:-1].split(":"))
                width = range(min(high, low), max(high, low) + 1)
                j += 1
            while toks[j] != ";":
                if toks[j] != "," and word != "wire":
                    name = plain(toks[j])
                    for bit in (width or [None]):
                        ports[name if bit is None else f"{name}[{bit}]"] = word
                j += 1
            i = j + 1
        elif word == "assign":
            while toks[i] != ";":
                i += 1
            i += 1
        elif word == "endmodule":
            break
        else:
            cell, name = word, plain(toks[i + 1])
            if toks[i + 2] != "(":
                sys.exit(f"cones: {path}: cannot read the instance {cell} {name}")
            pins = {}
            j = i + 3
            while toks[j] != ")":
                if toks[j] == ",":
                    j += 1
                    continue
                if toks[j] != ".":
                    sys.exit(f"cones: {path}: cannot read the pins of {name}")
                pin = toks[j + 1]
                k = j + 3
                if toks[k] == "{":
                    bits = []
                    k += 1
                    while toks[k] != "}":
                        if toks[k] == ",":
                            k += 1
                            continue
                        bit, k = net_at(k)
                        bits.append(bit)
                    k += 1
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif toks[k] != ")":
                    pins[pin], k = net_at(k)
                if toks[k] != ")":
                    sys.exit(f"cones: {path}: cannot read pin {pin} of {name}")
                j = k + 1
            insts[name] = (cell, pins)
            i = j + 2
    return ports, insts


# LIBERTY
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    functions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if found and cell and pin:
                    functions[cell][pin] = found.group(1)
    return functions


def compile_function(text):
    """Turns a Liberty function into Python over integers of PATTERNS bits."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = expression()
            take()
            value = inner
        elif token in ("0", "1"):
            value = "MASK" if token == "1" else "0"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    code = expression()
    return eval(f"lambda v: {code}", {"MASK": MASK})


# SIMULATION
class Design:
    def __init__(self, path, functions, seed_values):
        self.ports, self.insts = read_netlist(path)
        self.functions = functions
        self.values = seed_values
        self.driver = {}
        for name, (cell, pins) in self.insts.items():
            outputs = self.outputs(cell)
            for pin, net in pins.items():
                if net is not None and pin in outputs:
                    self.driver[net] = (name, pin)
        self.memo = {}
        self.supports = {}

    def support(self, net):
        """The register outputs, macro outputs and ports that a net depends on."""
        if net is None or net.startswith("1'"):
            return frozenset()
        if net in self.supports:
            return self.supports[net]
        driver = self.driver.get(net)
        if driver is None:
            result = frozenset([("port", net)])
        else:
            name, pin = driver
            cell, pins = self.insts[name]
            if cell.startswith(SEQUENTIAL):
                result = frozenset([("q", name, pin)])
            else:
                result = frozenset().union(*[self.support(n) for p, n in pins.items()
                                             if p not in self.outputs(cell)])
        self.supports[net] = result
        return result

    def outputs(self, cell):
        if cell.startswith(SEQUENTIAL):
            return {"QN", "Q", "GCLK"} | {pin for pin in self.functions.get(cell, {})} | {
                f"rd_out[{bit}]" for bit in range(128)}
        return set(self.functions.get(cell, {}))

    def leaf(self, key):
        if key not in self.values:
            self.values[key] = random.getrandbits(PATTERNS)
        return self.values[key]

    def value(self, net):
        if net is None:
            return 0
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in self.memo:
            return self.memo[net]
        driver = self.driver.get(net)
        if driver is None:
            if net == "scan_en":
                result = 0
            elif self.ports.get(net) == "input":
                result = self.leaf(("port", net))
            else:
                sys.exit(f"cones: net {net} has no driver")
        else:
            name, pin = driver
            cell, pins = self.insts[name]
            if cell.startswith(SEQUENTIAL):
                result = self.leaf(("q", name, pin))
            else:
                function = self.functions[cell][pin]
                inputs = {p: self.value(n) for p, n in pins.items() if p not in self.outputs(cell)}
                result = compile_cached(function)(inputs)
        self.memo[net] = result
        return result


CACHE = {}


def compile_cached(text):
    if text not in CACHE:
        CACHE[text] = compile_function(text)
    return CACHE[text]


def net_name(text):
    """A new net's name without brackets, dots or dollars, which netlists and SPEF write apart."""
    return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", text)


def balanced(value):
    ones = bin(value).count("1")
    return BALANCE <= ones <= PATTERNS - BALANCE


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed design")
    parser.add_argument("--changed", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--registers", nargs="+", required=True,
                        help="regular expressions for the registers whose next state the change alters")
    parser.add_argument("--swap", nargs=2, action="append", default=[], metavar=("FLOP", "SCAN_FLOP"),
                        help="master of a new register in the routed design's scan style")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--keep-out", nargs="*", default=[], metavar="REGISTERS",
                        help="regular expressions: registers whose routed logic the ECO moves, so its nets match nothing")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="cell that takes a complement")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)
    sys.setrecursionlimit(100000)

    functions = read_functions(args.liberty)
    values = {}
    routed = Design(args.routed, functions, values)
    changed = Design(args.changed, functions, values)
    swaps = dict(args.swap)

    # NETS OF THE ROUTED DESIGN BY VALUE
    # A match must also depend on the same registers and ports. A net that the change reaches
    # depends on a new register, or differs only on rare values (one address, a long carry),
    # which random values can miss, so the endpoints themselves are never matched.
    # A net that matches the complement of a routed net takes it through a new inverter.
    moving = set()
    frontier = [pins["D"] for name, (cell, pins) in routed.insts.items()
                if any(re.fullmatch(pattern, name) for pattern in args.keep_out)]
    while frontier:
        net = frontier.pop()
        if net in moving or net not in routed.driver:
            continue
        moving.add(net)
        name, _ = routed.driver[net]
        cell, pins = routed.insts[name]
        if not cell.startswith(SEQUENTIAL):
            frontier.extend(n for p, n in pins.items() if p not in routed.outputs(cell) and n)
    by_value = {}
    inverted = {}
    for net in sorted(set(routed.driver) - moving):
        value = routed.value(net)
        if balanced(value):
            by_value.setdefault((value, routed.support(net)), net)
            inverted.setdefault((MASK ^ value, routed.support(net)), net)

    # REGISTERS
    sequential = {name for name, (cell, _) in changed.insts.items() if cell.startswith(SEQUENTIAL)}
    added = sorted(name for name in sequential
                   if name not in routed.insts and not name.startswith("clockgate"))
    targets = sorted(name for name in sequential if name in routed.insts
                     and any(re.fullmatch(pattern, name) for pattern in args.registers))
    for pattern in args.registers:
        if not any(re.fullmatch(pattern, name) for name in targets):
            sys.exit(f"cones: no register of both designs matches {pattern}")
    # A new register behind a clock gate that synthesis inferred takes the clock of a register
    # that shares the gate and is in the routed design.
    siblings = {}
    for name in sequential:
        if name.startswith("clockgate"):
            loads = loads_of(changed, changed.insts[name][1]["GCLK"])
            known = [load for load in loads if load in routed.insts]
            for load in loads:
                if load not in routed.insts:
                    if not known:
                        sys.exit(f"cones: the clock gate {name} clocks only new registers")
                    siblings[load] = known[0]

    edits = []
    copies = {}
    counter = Counter()

    def resolve(net, endpoint=False):
        """Returns the routed design's net for a net of the new netlist, copying logic as needed."""
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return ("const", "1" if net.endswith("1") else "0")
        if net in copies:
            return copies[net]
        driver = changed.driver.get(net)
        if driver is None:
            if changed.ports.get(net) != "input":
                sys.exit(f"cones: net {net} has no driver")
            copies[net] = ("port", net)
            return copies[net]
        name, pin = driver
        cell, pins = changed.insts[name]
        if cell.startswith(SEQUENTIAL):
            if name not in routed.insts and name not in added:
                sys.exit(f"cones: {name} drives the new logic but is in neither design")
            copies[net] = ("pin", name, pin)
            return copies[net]
        key = (changed.value(net), changed.support(net))
        if not endpoint and key in by_value:
            copies[net] = ("net", by_value[key])
            counter["matched"] += 1
            return copies[net]
        if not endpoint and key in inverted:
            copy = f"eco_{len([e for e in edits if e[0] == 'cell'])}"
            edits.append(("cell", copy, args.inverter))
            edits.append(("pin", copy, "A", "net", inverted[key]))
            edits.append(("pin", copy, "Y", "new", f"{copy}_Y"))
            copies[net] = ("new", f"{copy}_Y")
            counter["inverted"] += 1
            return copies[net]
        copy = f"eco_{len([e for e in edits if e[0] == 'cell'])}"
        edits.append(("cell", copy, cell))
        result = ("new", f"{copy}_{pin}")
        copies[net] = result
        for input_pin, input_net in sorted(pins.items()):
            if input_pin in changed.outputs(cell):
                continue
            edits.append(("pin", copy, input_pin) + resolve(input_net))
        edits.append(("pin", copy, pin) + result)
        counter["copied"] += 1
        return result

    for name in added:
        cell, _ = changed.insts[name]
        edits.append(("cell", name, swaps.get(cell, cell)))
    for name in added:
        cell, pins = changed.insts[name]
        for pin, net in sorted(pins.items()):
            if pin in changed.outputs(cell):
                edits.append(("pin", name, pin, "new", net_name(f"{name}_{pin}")))
                copies.setdefault(net, ("new", net_name(f"{name}_{pin}")))
    for name in added:
        cell, pins = changed.insts[name]
        for pin, net in sorted(pins.items()):
            if pin in changed.outputs(cell) or pin == "CLK" and cell.startswith("ICG"):
                continue
            if pin == "SE":
                continue
            if pin == "CLK" and name in siblings:
                edits.append(("pin", name, pin, "clock", siblings[name]))
                continue
            edits.append(("pin", name, pin) + resolve(net))
    for name in targets:
        cell, pins = changed.insts[name]
        edits.append(("rewire", name, "D") + resolve(pins["D"], endpoint=True))

    with open(args.out, "w") as file:
        for edit in edits:
            file.write("\t".join(edit) + "\n")
    print(f"cones: {len(targets)} registers rewired, "
          f"{len(added)} new sequential cells, {counter['copied']} gates copied, "
          f"{counter['matched']} nets matched in the routed design, {counter['inverted']} through an inverter")


def loads_of(design, net):
    return [name for name, (cell, pins) in design.insts.items()
            if cell.startswith(SEQUENTIAL) and pins.get("CLK") == net]


if __name__ == "__main__":
    main()
