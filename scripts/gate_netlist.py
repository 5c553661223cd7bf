import os
import re
import subprocess
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
MODEL_SUFFIX = "_ASAP7_75t_R"


class Unreadable(Exception):
    pass


# CELL MODELS
def kit_models(platform_dir, work):
    """Writes a copy of the kit's cell models for each threshold flavour, since the kit has
    models of the R cells only, and returns the files with the output pins of every cell."""
    sources = sorted(Path(platform_dir, "verilog", "stdcell").glob("asap7sc7p5t_*.v"))
    if not sources:
        raise Unreadable(f"{platform_dir}/verilog/stdcell: no cell models")
    work = Path(work, "cells")
    work.mkdir(parents=True, exist_ok=True)
    files = []
    outputs = {}
    for source in sources:
        text = source.read_text()
        for flavour in FLAVOURS:
            copy = work / source.name.replace("_RVT_", f"_{flavour}VT_")
            copy.write_text(text.replace(MODEL_SUFFIX, f"_ASAP7_75t_{flavour}"))
            files.append(str(copy))
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
            pins = {pin.strip() for group in re.findall(r"\boutput\s+([\w\s,]+);", body) for pin in group.split(",")}
            for flavour in FLAVOURS:
                outputs[name.replace(MODEL_SUFFIX, f"_ASAP7_75t_{flavour}")] = pins
    return files, outputs


def model_outputs(path):
    text = Path(path).read_text()
    found = {}
    for name, header in re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S):
        found[name] = set(re.findall(r"\boutput\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header))
    return found


# NETLIST
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}             # name -> (direction, msb, lsb) or (direction, None, None)
        self.port_order = []
        self.instances = {}         # instance -> (master, {pin bit: net})
        self.aliases = {}           # assigned net -> driving net

    def bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def split_top(text, separator=","):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def expression_bits(expression, widths):
    """The net bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits += expression_bits(part, widths)
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    if expression.startswith("\\"):
        return [plain(expression)]
    part = re.fullmatch(r"([\w$]+)\s*\[(\d+):(\d+)\]", expression)
    if part:
        msb, lsb = int(part.group(2)), int(part.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{part.group(1)}[{index}]" for index in range(msb, lsb + step, step)]
    name = re.sub(r"\s+", "", expression)
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def read_netlist(path):
    try:
        text = strip_comments(Path(path).read_text())
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    modules = {}
    for name, body in re.findall(r"\bmodule\s+([\w$]+)\s*\(.*?\)\s*;(.*?)\bendmodule\b", text, re.S):
        modules[name] = body
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


def parse_module(name, body, blocks):
    """Parses one flat module of cell instances and assigns. blocks maps the name of a
    hardened block to its parsed Module, so that its bus pins can be split into bits."""
    module = Module(name)
    widths = {}
    for statement in split_statements(body):
        declaration = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for net in split_top(names):
                net = plain(net)
                if msb is not None:
                    widths[net] = (int(msb), int(lsb))
                if kind != "wire":
                    module.ports[net] = (kind, int(msb) if msb else None, int(lsb) if lsb else None)
                    module.port_order.append(net)
            continue
        assign = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
        if assign:
            left = expression_bits(assign.group(1), widths)
            right = expression_bits(assign.group(2), widths)
            if len(left) != len(right):
                raise Unreadable(f"{name}: assign of unequal widths: {statement}")
            for target, source in zip(left, right):
                module.aliases[target] = source
            continue
        instance = re.fullmatch(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, re.S)
        if not instance:
            raise Unreadable(f"{name}: statement not understood: {statement[:120]}")
        master, instance_name, connections = instance.groups()
        pins = {}
        for connection in split_top(connections):
            pin = re.fullmatch(r"\s*\.\s*(\w+)\s*\((.*)\)\s*", connection, re.S)
            if not pin:
                raise Unreadable(f"{name}: connection not understood: {connection[:120]}")
            if not pin.group(2).strip():
                continue
            bits = expression_bits(pin.group(2), widths)
            if master in blocks and blocks[master].ports[pin.group(1)][1] is not None:
                for port_bit, net in zip(blocks[master].bits(pin.group(1)), bits):
                    pins[port_bit] = net
            elif len(bits) == 1:
                pins[pin.group(1)] = bits[0]
            else:
                for index, net in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = net
        module.instances[plain(instance_name)] = (master, pins)
    return module


def split_statements(body):
    statements = []
    current = ""
    for piece in re.split(r"(;)", body):
        if piece == ";":
            statements.append(re.sub(r"\s+", " ", current).strip())
            current = ""
        else:
            current += piece
    if current.strip():
        raise Unreadable(f"text after the last statement: {current.strip()[:80]}")
    return [statement for statement in statements if statement]


# SIMULATION
def simulate(files, top, work, log_name, timeout_s):
    """Runs the simulator through the wrapper named by SIMULATE and returns its exit code and log."""
    wrapper = os.environ.get("SIMULATE")
    if not wrapper:
        raise Unreadable("SIMULATE names no simulator wrapper")
    file_list = Path(work, f"{log_name}.f")
    file_list.write_text("".join(f"{Path(file).resolve()}\n" for file in files))
    log = Path(work, f"{log_name}.log")
    environment = dict(os.environ, SIM_TIMEOUT_S=str(timeout_s))
    with open(log, "w") as output:
        result = subprocess.run([wrapper, str(file_list), top], stdout=output, stderr=subprocess.STDOUT,
                                env=environment)
    return result.returncode, log.read_text(errors="replace")


def fail(message, code=1):
    print(message)
    sys.exit(code)
