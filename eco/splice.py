#!/usr/bin/env python3
import argparse
import sys

from def_nets import net_entries, split_sections


# The changed nets take their wiring from the scratch layout. Every other line of the edited
# layout is written as it is.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="edited layout")
    parser.add_argument("--routed", required=True, help="scratch layout with the changed nets routed")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.changed) as file:
        changed = {line.strip() for line in file if line.strip()}
    with open(args.routed) as file:
        routed = dict(net_entries(split_sections(file.read())["NETS"]))
    with open(args.layout) as file:
        text = file.read()
    sections = split_sections(text)

    entries = []
    spliced = 0
    for name, entry in net_entries(sections["NETS"]):
        if name in changed:
            if name not in routed:
                raise SystemExit(f"splice: {name} is not in the scratch layout")
            new = routed[name]
            if new.split("+")[0].split() != entry.split("+")[0].split():
                raise SystemExit(f"splice: {name} has other pins in the scratch layout")
            pins = new.split("+")[0].count("(")
            if pins > 1 and "+ ROUTED" not in new:
                raise SystemExit(f"splice: {name} was not routed")
            entry = new
            spliced += 1
        entries.append(entry)
    if spliced != len(changed):
        raise SystemExit(f"splice: {len(changed) - spliced} changed nets are not in the edited layout")

    count = sections["NETS"].split("\n", 1)[0]
    with open(args.out, "w") as out:
        out.write(sections["before"])
        out.write(sections["SPECIALNETS"])
        out.write(count + "\n" + "\n".join(entries) + "\nEND NETS\n")
        out.write(sections["after"])
    print(f"splice: wiring of {spliced} nets taken from the scratch layout")


if __name__ == "__main__":
    sys.exit(main())
