#!/usr/bin/env python3
import re
import sys


def strip(text, port):
    head = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not head or text.count("endmodule") != 1:
        raise SystemExit(f"strip_ports: expected one module with a port list")
    ports = [name.strip() for name in head.group(1).split(",")]
    if port not in ports:
        raise SystemExit(f"strip_ports: {port} is not a port")
    ports.remove(port)
    new_head = head.group(0).replace(head.group(1), ",\n    ".join(ports))
    text = text[: head.start()] + new_head + text[head.end():]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text)
    if count != 1:
        raise SystemExit(f"strip_ports: no single output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: strip_ports.py IN.v OUT.v PORT... (output ports become inner wires)")
    with open(sys.argv[1]) as source:
        text = source.read()
    for port in sys.argv[3:]:
        text = strip(text, port)
    with open(sys.argv[2], "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
