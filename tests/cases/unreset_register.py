#!/usr/bin/env python3
import re
import sys

# Writes a copy of a netlist in which one register has lost its reset: its D pin takes its own
# QN net, so the register toggles from whatever it held and never leaves X.
if len(sys.argv) != 4:
    sys.exit("usage: unreset_register.py NETLIST COPY REGISTER")
source, target, register = sys.argv[1:]
with open(source) as netlist:
    text = netlist.read()

pattern = rf"^\s*DFF\w+\s+\\{re.escape(register)}\$\S*\s*\((.*?)\);"
found = list(re.finditer(pattern, text, re.S | re.M))
if len(found) != 1:
    sys.exit(f"{source}: {len(found)} flops named {register}, expected one")
flop = found[0]
output = re.search(r"\.QN\(([^()]*)\)", flop.group(0))
data = re.search(r"\.D\(([^()]*)\)", flop.group(0))
if not output or not data:
    sys.exit(f"{register} has no D or QN pin")
statement = flop.group(0)[:data.start(1)] + output.group(1) + flop.group(0)[data.end(1):]
with open(target, "w") as netlist:
    netlist.write(text[:flop.start()] + statement + text[flop.end():])
print(f"{register}: D now takes {output.group(1).strip()}")
