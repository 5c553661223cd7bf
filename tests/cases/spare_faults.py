#!/usr/bin/env python3
import argparse
import re
import sys

# Writes a copy of a layout's DEF with five faults in its spare groups, six where a spare flop
# runs on aclk, and the spare check must print each line below (expect-top only at the top):
# expect FAIL spare group 01 has 1 of kind nand2, not 2
# expect FAIL spare_g02_nor2_0/A is not tied: net none is driven by nothing
# expect FAIL spare_g03_inv_0/Y drives 1 loads on eco_fault_load
# expect FAIL spare_g04_flop_1/CLK is on no clock (net spare_g04_low_0), not clk
# expect FAIL reach: 
# expect-top , not aclk, the clock of u_bridge
REGISTER = re.compile(r"^(SDF|DFF)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("bad")
    options = parser.parse_args()
    with open(options.good) as source:
        text = source.read()
    head, rest = text.split("\nCOMPONENTS ", 1)
    components, rest = rest.split("\nEND COMPONENTS", 1)
    middle, rest = rest.split("\nNETS ", 1)
    nets, tail = rest.split("\nEND NETS", 1)
    die = [int(value) for value in re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             head, re.M).groups()]
    lines = components.split("\n")
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

    # a spare removed
    removed = "spare_g01_nand2_1"
    lines = [line for line in lines if not re.match(rf"^\s*-\s+{removed}\s", line)]
    nets = re.sub(rf"\(\s*{removed}\s+\S+\s*\)", "", nets)

    # an input untied
    nets, untied = re.subn(r"\(\s*spare_g02_nor2_0\s+A\s*\)", "", nets)

    # an output loaded: the D pin of the first register leaves its net for the spare inverter's
    register = next(match.group(1) for match in map(place.match, lines)
                    if match and REGISTER.match(match.group(2)) and not match.group(1).startswith("spare_"))
    nets, moved_pin = re.subn(rf"\(\s*{re.escape(register)}\s+D\s*\)", "", nets)
    net_count, nets = nets.split(" ;", 1)
    nets = f"{int(net_count) + 1} ;\n    - eco_fault_load ( spare_g03_inv_0 Y ) ( {register} D ) + USE SIGNAL ;" + nets

    # a spare flop's clock on its group's tie net
    nets, unclocked = re.subn(r"\(\s*spare_g04_flop_1\s+CLK\s*\)", "", nets)
    nets, tied = re.subn(r"(^\s*-\s+spare_g04_low_0\s)", r"\1( spare_g04_flop_1 CLK ) ", nets, count=1, flags=re.M)

    # a spare flop on aclk swaps its clock with one on clk
    pins_of, driver_of = {}, {}
    for statement in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)([^+]*)", statement)
        if not match:
            continue
        pins_of[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        for inst, pin in pins_of[match.group(1)]:
            if pin in ("Y", "GCLK"):
                driver_of[match.group(1)] = inst
    net_of = {pin: net for net, pins in pins_of.items() for pin in pins}

    def clock_of(net):
        for depth in range(64):
            for inst, pin in pins_of.get(net, []):
                if inst == "PIN" and pin in ("clk", "aclk"):
                    return pin
            inst = driver_of.get(net)
            net = net_of.get((inst, "CLK" if inst and inst.startswith("ICG") else "A")) if inst else None
        return None

    clocks = {}
    for (inst, pin), net in sorted(net_of.items()):
        if pin == "CLK" and re.match(r"spare_g\d\d_flop_0$", inst) and inst != "spare_g04_flop_1":
            clocks.setdefault(clock_of(net), []).append(inst)
    swapped = ""
    if clocks.get("aclk") and clocks.get("clk"):
        first, second = clocks["aclk"][0], clocks["clk"][-1]
        nets = re.sub(rf"\(\s*{first}\s+CLK\s*\)", "( SWAP_FIRST CLK )", nets)
        nets = re.sub(rf"\(\s*{second}\s+CLK\s*\)", f"( {first} CLK )", nets)
        nets = nets.replace("( SWAP_FIRST CLK )", f"( {second} CLK )")
        swapped = f", {first} on clk and {second} on aclk"

    # a group moved far away: the one whose loss leaves a register farthest from the others
    registers, flops = [], {}
    for match in map(place.match, lines):
        if not match:
            continue
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if name.startswith("spare_") and REGISTER.match(master):
            flops.setdefault(name[:9], []).append((x, y))
        elif REGISTER.match(master):
            registers.append((x, y))

    def farthest(without):
        points = [point for group, spots in flops.items() if group != without for point in spots]
        return max(min(abs(x - fx) + abs(y - fy) for fx, fy in points) for x, y in registers)

    victim = max((group for group in flops if group not in ("spare_g01", "spare_g02", "spare_g03")), key=farthest)
    vx, vy = flops[victim][0]
    corner = (die[0] if vx - die[0] > die[2] - vx else die[2] - 2000,
              die[1] if vy - die[1] > die[3] - vy else die[3] - 2000)
    moved = 0
    for index, line in enumerate(lines):
        if re.match(rf"^\s*-\s+{victim}_", line):
            lines[index] = re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", f"( {corner[0]} {corner[1]} )", line, count=1)
            moved += 1

    if not untied or not moved_pin or not unclocked or not tied or moved != 16:
        print(f"spare faults: cannot make the faults in {options.good}")
        return 2
    count, body = "\n".join(lines).split(" ;", 1)
    with open(options.bad, "w") as target:
        target.write(f"{head}\nCOMPONENTS {int(count) - 1} ;{body}\nEND COMPONENTS{middle}\nNETS {nets}\nEND NETS{tail}")
    print(f"spare faults: {removed} removed, spare_g02_nor2_0/A untied, spare_g03_inv_0/Y drives {register}/D, "
          f"spare_g04_flop_1/CLK on spare_g04_low_0{swapped}, {victim} moved to ({corner[0]}, {corner[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
