#!/usr/bin/env python3
import re
import sys

# Writes a copy of a stitched layout netlist with one scan fault:
#   swap    the SI nets of the first scan flop and of the one in the middle are exchanged,
#           which breaks two chains or cuts a loop out of one
#   enable  the middle scan flop has its SE pin tied low, so it loads D while the chain shifts
if len(sys.argv) != 4 or sys.argv[3] not in ("swap", "enable"):
    sys.exit("usage: scan_faults.py NETLIST COPY swap|enable")
source, target, fault = sys.argv[1:]
with open(source) as netlist:
    text = netlist.read()

flops = list(re.finditer(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M))
if len(flops) < 2:
    sys.exit(f"{source}: fewer than two scan flops")
first, middle = flops[0], flops[len(flops) // 2]


def pin(match, name):
    found = re.search(rf"\.{name}\(([^()]*)\)", match.group(0))
    if not found:
        sys.exit(f"{match.group(1)} has no {name} pin")
    return found


def replace(statement, name, net):
    found = pin(statement, name)
    return statement.group(0)[:found.start(1)] + net + statement.group(0)[found.end(1):]


if fault == "swap":
    first_text = replace(first, "SI", pin(middle, "SI").group(1))
    middle_text = replace(middle, "SI", pin(first, "SI").group(1))
    text = (text[:first.start()] + first_text + text[first.end():middle.start()] + middle_text
            + text[middle.end():])
    print(f"SI of {first.group(1)} and {middle.group(1)} swapped")
else:
    text = text[:middle.start()] + replace(middle, "SE", "1'b0") + text[middle.end():]
    print(f"SE of {middle.group(1)} tied low")

with open(target, "w") as netlist:
    netlist.write(text)
