import re


# The layout up to its special nets, the special nets, the nets, and the rest.
def split_sections(text):
    special = re.search(r"^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS\n", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n.*?^END NETS\n", text, re.S | re.M)
    if not special or not nets or nets.start() != special.end():
        raise SystemExit("def_nets: the layout has no special nets followed by nets")
    return {
        "before": text[:special.start()],
        "SPECIALNETS": special.group(0),
        "NETS": nets.group(0),
        "after": text[nets.end():],
    }


# Each net's name and its whole entry, from '- NAME' to the line that ends with ';'.
def net_entries(section):
    lines = section.split("\n")[1:]
    entry = []
    for line in lines:
        if line.startswith("END NETS"):
            break
        if not entry and not line.strip():
            continue
        entry.append(line)
        if line.rstrip().endswith(";"):
            text = "\n".join(entry)
            words = text.split()
            if words[0] != "-":
                raise SystemExit(f"def_nets: cannot read the net entry '{text[:60]}'")
            yield words[1], text
            entry = []
    if entry:
        raise SystemExit("def_nets: the last net entry has no end")


# The metal layers below and above each via of the technology and of the layout.
def read_via_layers(tech_lef, text):
    layers = {}
    routing = []
    name = None
    with open(tech_lef) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None:
                routing_layer = words[1]
            elif words[0] == "TYPE" and words[1] == "ROUTING" and name is None:
                routing.append(routing_layer)
            elif words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                layers[name] = []
            elif name and words[0] == "LAYER":
                layers[name].append(words[1])
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
    for match in re.finditer(r"^\s+- (\S+) (.*?);\s*$", text.split("END VIAS")[0].split("\nVIAS ")[-1], re.M):
        layers[match.group(1)] = re.findall(r"\b(M\d+)\b", match.group(2))
    result = {}
    for via, names in layers.items():
        metals = sorted({layer for layer in names if layer in routing}, key=routing.index)
        if len(metals) == 2:
            result[via] = tuple(metals)
    return result
