#!/usr/bin/env python3
"""Copy a netlist with some output ports of the top turned into wires, for eqcheck."""
import re
import sys


def main():
    top, source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"strip_ports: {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
    open(target, "w").write(text)


main()
