#!/usr/bin/env python3
import argparse
import re
import sys


def read_straps(path, layer):
    """Vertical straps of each supply net on a layer, as {net: [(x, y_low, y_high)]} in um."""
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not special:
        sys.exit(f"power_bumps: {path} lacks UNITS, DIEAREA or SPECIALNETS")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    straps = {}
    net = None
    pattern = re.compile(rf"\b{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
    for line in special.group(1).splitlines():
        head = re.match(r"\s*- (\S+)", line)
        if head:
            net = head.group(1)
            continue
        found = pattern.search(line)
        if not found or net is None:
            continue
        _, x1, y1, x2, y2 = (int(value) / scale for value in found.groups())
        if x1 != x2:
            sys.exit(f"power_bumps: a {layer} strap of {net} is not vertical: {line.strip()}")
        straps.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2)))
    return box, straps


def strap_under(straps, low, high):
    """The strap whose centre lies nearest the middle of [low, high), if any lies inside."""
    inside = [strap for strap in straps if low <= strap[0] < high]
    middle = (low + high) / 2
    return min(inside, key=lambda strap: abs(strap[0] - middle)) if inside else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="square that holds one bump of each net, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
    parser.add_argument("--step", type=float, default=4.0, help="distance between points along a strap, um")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"])
    args = parser.parse_args()

    (x_low, y_low, x_high, y_high), straps = read_straps(args.def_file, args.layer)
    for net in args.nets:
        if net not in straps:
            sys.exit(f"power_bumps: no {args.layer} strap of {net} in {args.def_file}")

    # VDD pads sit in the lower half of each square and VSS pads in the upper half, so that
    # the two never overlap. A pad keeps only the points that lie on its strap.
    points = {net: [] for net in args.nets}
    counts = {net: 0 for net in args.nets}
    columns = int((x_high - x_low) // args.pitch + (1 if (x_high - x_low) % args.pitch else 0))
    rows = int((y_high - y_low) // args.pitch + (1 if (y_high - y_low) % args.pitch else 0))
    half = args.pad / 2
    for row in range(rows):
        for column in range(columns):
            left = x_low + column * args.pitch
            bottom = y_low + row * args.pitch
            for share, net in zip((0.25, 0.75), args.nets):
                strap = strap_under(straps[net], left, min(left + args.pitch, x_high))
                if strap is None:
                    continue
                x, strap_low, strap_high = strap
                centre = bottom + share * args.pitch
                count = int(round(args.pad / args.step)) + 1
                taken = [centre - half + index * args.step for index in range(count)]
                taken = [y for y in taken if strap_low <= y <= strap_high and y <= y_high]
                if taken:
                    counts[net] += 1
                    points[net].extend((x, y) for y in taken)

    print(f"# {counts[args.nets[0]]} {args.nets[0]} and {counts[args.nets[1]]} {args.nets[1]} bumps "
          f"of {args.pad:g} um on a {args.pitch:g} um square, points every {args.step:g} um on the "
          f"{args.layer} straps under each pad")
    print("[power]")
    for net in args.nets:
        entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points[net])
        print(f"sources.{net} = [{entries}]")


if __name__ == "__main__":
    main()
