#!/usr/bin/env python3
import argparse
import re
import sys


# Adds the held nets that a violation of the last routing names to the nets to route, so that
# the next round may move them. Supply nets are never released. Exits 1 when nothing is left
# to release while violations remain.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True)
    parser.add_argument("--changed", required=True, help="nets to route, one a line; extended in place")
    parser.add_argument("--reasons", required=True, help="table of the rerouted nets; extended in place")
    args = parser.parse_args()

    with open(args.changed) as file:
        changed = [line.strip() for line in file if line.strip()]
    with open(args.drc) as file:
        report = file.read()
    violations = re.findall(r"^violation type: (.*)\n\s*srcs: (.*)$", report, re.M)
    if report.strip() and not violations:
        raise SystemExit(f"release_nets: cannot read {args.drc}")
    released = []
    for kind, sources in violations:
        for source in sources.split():
            if not source.startswith("net:"):
                continue
            name = source[4:]
            if name in ("VDD", "VSS") or name in changed or name in released:
                continue
            released.append(name)
    if violations and not released:
        print(f"release_nets: {len(violations)} violations and no held net to release")
        return 1
    with open(args.changed, "a") as file:
        for name in released:
            file.write(name + "\n")
    with open(args.reasons, "a") as file:
        for name in released:
            file.write(f"{name}\tneighbour of a violation after routing\n")
    print(f"release_nets: {len(violations)} violations, {len(released)} held nets released: {' '.join(released)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
