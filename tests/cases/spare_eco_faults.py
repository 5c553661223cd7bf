#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Writes a fake ECO of a partition's DEF, in which spare_g00_nor2_0 takes a register's QN net on
# A and drives spare_g00_inv_0, whose output takes another register's D pin, with lists of taken
# spares and dont_touch dumps beside it. The spare check in ECO mode must end each case with
# the exit code below and print each line:
# expect eco 0 PASS spare check: 2 spares taken as listed
# expect eco 0 group 00: took spare_g00_inv_0 spare_g00_nor2_0; free
# expect unlisted 1 FAIL spare_g00_inv_0 is taken in the layout (A on eco_fault_gate, Y drives 1 loads on eco_fault_out) and not in the taken list
# expect not_taken 1 FAIL spare_g00_nand2_0 is in the taken list, but its inputs are on its group's tie nets
# expect misnamed 1 FAIL spare_g00_nor2_0 is listed as kind nand2 of group 1
# expect misnamed 1 FAIL spare_g00_inv_0 is listed with output net eco_fault_gate, its output is on eco_fault_out
# expect lost 1 FAIL spare_g01_inv_0 is untaken and not dont_touch
# expect lost 1 FAIL tie net spare_g01_low_0 of
# expect kept 1 FAIL spare_g00_nor2_0 is taken and still dont_touch
REGISTER = re.compile(r"^(SDF|DFF)")
FIRST, SECOND = "spare_g00_nor2_0", "spare_g00_inv_0"
HEADER = ("# taken spares of a fake ECO, written by tests/cases/spare_eco_faults.py\n"
          "name\tkind\tgroup\tused_as\toutput_net\n")
TAKEN = [f"{FIRST}\tnor2\t0\tNOR2\teco_fault_gate", f"{SECOND}\tinv\t0\tINV\teco_fault_out"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good", help="DEF of a level with its spares as placed")
    parser.add_argument("flags", help="dont_touch dump of the same level")
    parser.add_argument("folder")
    options = parser.parse_args()
    with open(options.good) as source:
        text = source.read()
    with open(options.flags) as source:
        flags = source.read().splitlines()
    head, rest = text.split("\nNETS ", 1)
    nets, tail = rest.split("\nEND NETS", 1)
    components = head.split("\nCOMPONENTS ", 1)[1]

    # two registers
    registers = [match.group(1) for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M)
                 if REGISTER.match(match.group(2)) and not match.group(1).startswith("spare_")]
    source_net = None
    for register in registers:
        found = re.search(rf"^\s*-\s+(\S+)[^;]*?\(\s*{re.escape(register)}\s+QN\s*\)", nets, re.M)
        if found:
            source_net, source = found.group(1), register
            break
    target = next((register for register in registers if register != source and
                   re.search(rf"\(\s*{re.escape(register)}\s+D\s*\)", nets)), None)
    if source_net is None or target is None:
        print(f"spare eco faults: no register with QN and D nets in {options.good}")
        return 2

    # the rewiring
    edits = 0
    for pin in (rf"{FIRST}\s+A", rf"{SECOND}\s+A", rf"{re.escape(target)}\s+D"):
        nets, count = re.subn(rf"\(\s*{pin}\s*\)", "", nets)
        edits += count
    nets, count = re.subn(rf"(^\s*-\s+{re.escape(source_net)}\s)", rf"\1( {FIRST} A ) ", nets, count=1, flags=re.M)
    edits += count
    nets = re.sub(rf"\(\s*({FIRST}|{SECOND})\s+Y\s*\)", "", nets)
    net_count, nets = nets.split(" ;", 1)
    nets = (f"{int(net_count) + 2} ;\n    - eco_fault_gate ( {FIRST} Y ) ( {SECOND} A ) + USE SIGNAL ;"
            f"\n    - eco_fault_out ( {SECOND} Y ) ( {target} D ) + USE SIGNAL ;" + nets)
    if edits != 4:
        print(f"spare eco faults: {edits} of 4 pins moved in {options.good}")
        return 2

    os.makedirs(options.folder, exist_ok=True)
    with open(os.path.join(options.folder, "eco.def"), "w") as out:
        out.write(f"{head}\nNETS {nets}\nEND NETS{tail}")

    # lists and dumps
    def write(name, rows):
        with open(os.path.join(options.folder, name), "w") as out:
            out.write(HEADER + "".join(row + "\n" for row in rows))

    write("eco.tsv", TAKEN)
    write("unlisted.tsv", TAKEN[:1])
    write("misnamed.tsv", [f"{FIRST}\tnand2\t1\tNOR2\teco_fault_gate", f"{SECOND}\tinv\t0\tINV\teco_fault_gate"])
    write("not_taken.tsv", TAKEN + ["spare_g00_nand2_0\tnand2\t0\tNAND2\tspare_g00_nand2_0_out"])

    def dump(name, cleared, kept=()):
        lines = []
        for line in flags:
            fields = line.split("\t")
            if len(fields) == 3 and fields[1] in cleared:
                line = f"{fields[0]}\t{fields[1]}\t0"
            if len(fields) == 3 and fields[1] in (FIRST, SECOND) and fields[1] not in kept:
                line = f"{fields[0]}\t{fields[1]}\t0"
            lines.append(line)
        with open(os.path.join(options.folder, name), "w") as out:
            out.write("\n".join(lines) + "\n")

    dump("eco_flags.tsv", ())
    dump("lost_flags.tsv", ("spare_g01_inv_0", "spare_g01_low_0"))
    dump("kept_flags.tsv", (), kept=(FIRST,))
    print(f"spare eco faults: {FIRST}/A on {source_net} ({source}/QN), {SECOND}/Y on {target}/D, "
          f"lists and dumps in {options.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
