#!/usr/bin/env python3
import argparse
import re
import sys

from def_nets import net_entries, read_via_layers, split_sections


def wire_widths(lef):
    widths = {}
    layer = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif words[:1] == ["END"] and len(words) >= 2 and words[1] == layer:
                layer = None
    return widths


class Converter:
    def __init__(self, widths, via_layers, units):
        self.widths = widths
        self.via_layers = via_layers
        self.units = units

    def width(self, layer):
        if layer not in self.widths:
            raise SystemExit(f"hold_nets: no width for layer {layer}")
        return round(self.widths[layer] * self.units)

    # A regular path: points joined by wires on the current layer, a via at a point moves to
    # its other layer, and RECT is a patch around the last point. Each wire end reaches half
    # the width past its point unless the point gives its own extension.
    def shapes(self, tokens):
        shapes = []
        index = 0
        layer = tokens[index]
        index += 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                x = last[0] if values[0] == "*" and last else int(values[0])
                y = last[1] if values[1] == "*" and last else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                point = (x, y, extension)
                if last is not None and last[3] == layer and (x, y) != last[:2]:
                    shapes.append(("wire", layer, last, point))
                last = (x, y, extension, layer)
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                index = close + 1
                shapes.append(("rect", layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                raise SystemExit(f"hold_nets: cannot hold a wire with {token}")
            else:
                if token not in self.via_layers:
                    raise SystemExit(f"hold_nets: unknown via or keyword {token}")
                shapes.append(("via", layer, last, token))
                bottom, top = self.via_layers[token]
                layer = top if layer == bottom else bottom
                last = (last[0], last[1], None, layer)
                index += 1
        return shapes

    def special(self, shape):
        kind, layer = shape[0], shape[1]
        if kind == "via":
            x, y = shape[2][:2]
            return f"{layer} 0 ( {x} {y} ) {shape[3]}"
        # A special wire's width must be even, so an odd patch grows by one unit.
        if kind == "rect":
            x0, y0, x1, y1 = shape[2]
            if x1 - x0 >= y1 - y0:
                width = y1 - y0 + (y1 - y0) % 2
                middle = (y0 + y1 + 1) // 2
                return f"{layer} {width} ( {x0} {middle} ) ( {x1} {middle} )"
            width = x1 - x0 + (x1 - x0) % 2
            middle = (x0 + x1 + 1) // 2
            return f"{layer} {width} ( {middle} {y0} ) ( {middle} {y1} )"
        width = self.width(layer)
        (x0, y0, e0, _), (x1, y1, e1) = shape[2], shape[3]
        e0 = width // 2 if e0 is None else e0
        e1 = width // 2 if e1 is None else e1
        if y0 == y1:
            step = 1 if x1 > x0 else -1
            x0, x1 = x0 - step * e0, x1 + step * e1
        elif x0 == x1:
            step = 1 if y1 > y0 else -1
            y0, y1 = y0 - step * e0, y1 + step * e1
        else:
            raise SystemExit(f"hold_nets: diagonal wire on {layer}")
        return f"{layer} {width} ( {x0} {y0} ) ( {x1} {y1} )"


def routing_paths(tokens):
    paths = []
    current = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW") and (token == "NEW" or tokens[index - 1] == "+"):
            current = []
            paths.append(current)
        elif token == "+" and current is not None and index + 1 < len(tokens) and tokens[index + 1] != "ROUTED":
            current = None
        elif current is not None and token != "+":
            current.append(token)
        index += 1
    return paths


# Every net but the listed ones becomes a special net whose wires and vias are fixed shapes,
# so that the router routes the listed nets around them and moves nothing else.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="edited layout")
    parser.add_argument("--changed", required=True, help="file of the nets to route, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.layout) as file:
        text = file.read()
    with open(args.changed) as file:
        changed = {line.strip() for line in file if line.strip()}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sections = split_sections(text)
    converter = Converter(wire_widths(args.tech_lef), read_via_layers(args.tech_lef, text), units)

    kept = []
    held = []
    seen = set()
    for name, entry in net_entries(sections["NETS"]):
        tokens = entry.replace(";", " ").split()
        if name in changed:
            seen.add(name)
            kept.append(entry)
            continue
        header = entry.split("+ ROUTED")[0].rstrip().rstrip(";").rstrip()
        paths = routing_paths(tokens)
        lines = [header]
        first = True
        for path in paths:
            for shape in converter.shapes(path):
                lines.append(("      + ROUTED " if first else "      NEW ") + converter.special(shape))
                first = False
        held.append("\n".join(lines) + " ;")
    missing = changed - seen
    if missing:
        raise SystemExit(f"hold_nets: {len(missing)} changed nets not in the layout, first {sorted(missing)[0]}")

    special = sections["SPECIALNETS"]
    special_count = int(re.match(r"SPECIALNETS (\d+)", special).group(1))
    special_body = special.split("\n", 1)[1].rsplit("END SPECIALNETS", 1)[0]
    with open(args.out, "w") as out:
        out.write(sections["before"])
        out.write(f"SPECIALNETS {special_count + len(held)} ;\n")
        out.write(special_body)
        out.write("\n".join(held) + "\n")
        out.write("END SPECIALNETS\n")
        out.write(f"NETS {len(kept)} ;\n")
        out.write("\n".join(kept) + "\n")
        out.write("END NETS\n")
        out.write(sections["after"])
    print(f"hold_nets: {len(held)} nets held as special wiring, {len(kept)} left to route")


if __name__ == "__main__":
    sys.exit(main())
