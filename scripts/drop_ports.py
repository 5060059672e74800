#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports of its top turned into plain wires.")
    parser.add_argument("ports", help="port names, with commas between them")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()
    names = arguments.ports.split(",")
    with open(arguments.netlist, encoding="utf-8") as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header:
        sys.exit(f"drop_ports: no module header in {arguments.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"drop_ports: {arguments.netlist} has no port {', '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for name in names:
        declaration = re.compile(r"\boutput\b(\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;")
        text, count = declaration.subn(lambda found: "wire" + found.group(1) + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {name} in {arguments.netlist}")

    with open(arguments.copy, "w", encoding="utf-8") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
