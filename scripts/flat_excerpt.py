#!/usr/bin/env python3
"""Writes one line per worst-path report of the flat sessions: run, report, slack, start, end."""

import argparse
import re
import sys
from pathlib import Path

RUNS = ("func_slow", "func_fast", "shift_slow", "shift_fast")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat_dir", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()
    lines = []
    for run in RUNS:
        reports = sorted((arguments.flat_dir / run).glob("worst_*.rpt"))
        if not reports:
            print(f"FAIL {arguments.flat_dir / run}: no worst-path reports", file=sys.stderr)
            return 1
        for report in reports:
            text = report.read_text()
            start = re.search(r"^Startpoint: (.*)$", text, re.M)
            end = re.search(r"^Endpoint: (.*)$", text, re.M)
            slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((\w+)\)", text, re.M)
            name = report.stem.removeprefix("worst_")
            if not (start and end and slack):
                if text.strip():
                    print(f"FAIL {report}: unparsed report", file=sys.stderr)
                    return 1
                lines.append(f"{run}\t{name}\tnone\t\t\t")
                continue
            lines.append("\t".join([run, name, slack.group(1), slack.group(2), start.group(1).strip(),
                                    end.group(1).strip()]))
    arguments.output.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
