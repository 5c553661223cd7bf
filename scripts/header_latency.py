#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import gate_netlist as gates

GROUPS = 8


def main():
    parser = argparse.ArgumentParser(
        description="Simulates the RTL of the top with its eight groups and measures, for every header "
        "accepted at ingress, the cycles to its write into bank 0 of each group. Exit 1 if a figure is "
        "over the limit, differs between groups or is missing, 2 if the check can't run.")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--limit", type=int, default=12)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("sources", nargs="+", help="RTL, models and bench files in compile order")
    options = parser.parse_args()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    for source in options.sources + [options.bench]:
        if not Path(source).is_file():
            gates.fail(f"latency: can't run: {source}: no such file", 2)

    status, log = gates.simulate(options.sources + [options.bench], "header_latency_tb", work, "latency",
                                 options.timeout)
    headers = {}
    writes = {}
    egress = None
    done = False
    for line in log.splitlines():
        words = line.split()
        if not words or words[0] not in ("HEADER", "WRITE", "BENCH", "TABLE", "AXI", "EGRESS"):
            continue
        if re.fullmatch(r"HEADER (idle|busy) [01] \d+ \d+", line.strip()):
            phase, port, packet, cycle = words[1], int(words[2]), int(words[3]), int(words[4])
            if packet in headers:
                gates.fail(f"latency: can't run: header {packet} accepted twice", 2)
            headers[packet] = (phase, port, cycle)
        elif re.fullmatch(r"WRITE [0-7] \d+ \d+", line.strip()):
            group, packet, cycle = int(words[1]), int(words[2]), int(words[3])
            writes.setdefault(packet, {}).setdefault(group, []).append(cycle)
        elif re.fullmatch(r"BENCH DONE \d+", line.strip()):
            done = True
        elif re.fullmatch(r"TABLE WRITTEN \d+", line.strip()):
            pass
        elif re.fullmatch(r"EGRESS \d+", line.strip()):
            egress = int(words[1])
        elif words[0] == "AXI":
            gates.fail(f"latency: can't run: the table could not be written: {line.strip()}", 2)
        else:
            gates.fail(f"latency: can't run: line not understood: {line[:100]}", 2)
    if status != 0 or not done or egress is None:
        print("\n".join(log.splitlines()[-10:]))
        gates.fail(f"latency: can't run: the simulation ended with {status}", 2)
    if not headers:
        gates.fail("latency: can't run: no header was accepted", 2)

    # LATENCY PER HEADER
    faults = []
    figures = {}
    for packet, (phase, port, accepted) in sorted(headers.items()):
        latency = []
        for group in range(GROUPS):
            cycles = writes.get(packet, {}).get(group, [])
            if len(cycles) != 1:
                faults.append(f"header {packet} ({phase}, port {port}): {len(cycles)} bank 0 writes in group {group}")
                latency.append(None)
            else:
                latency.append(cycles[0] - accepted)
        known = [value for value in latency if value is not None]
        if known and max(known) > options.limit:
            faults.append(f"header {packet} ({phase}, port {port}): {max(known)} cycles, over {options.limit}")
        if len(set(known)) > 1:
            faults.append(f"header {packet} ({phase}, port {port}): groups differ, {latency}")
        figures.setdefault((phase, port), []).extend(known)
    for packet in sorted(set(writes) - set(headers)):
        faults.append(f"bank 0 write of header {packet}, which was never accepted")

    for (phase, port), values in sorted(figures.items()):
        print(f"{phase:5s} port {port}: {len(values) // GROUPS:3d} headers, {min(values)} to {max(values)} cycles "
              f"from acceptance to the bank 0 write in every group")
    print(f"egress: {egress} packets started over the {GROUPS} groups during the run, with ready held high")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        gates.fail(f"latency: FAIL, {len(faults)} faults", 1)
    print(f"latency: PASS, at most {options.limit} cycles and equal in all {GROUPS} groups")


if __name__ == "__main__":
    main()
