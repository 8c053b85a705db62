#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with output ports turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("ports", nargs="+")
    arguments = parser.parse_args()
    text = Path(arguments.netlist).read_text()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, flags=re.S)
    if header is None:
        print(f"drop_ports: no module header in {arguments.netlist}")
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    for port in arguments.ports:
        declaration = re.compile(rf"\boutput(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;")
        if port not in names or not declaration.search(text):
            print(f"drop_ports: {arguments.netlist} has no output {port}")
            return 1
        names.remove(port)
        text = declaration.sub(lambda match: f"wire{match.group(1) or ''} {port};", text, count=1)
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, flags=re.S)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    Path(arguments.out).write_text(text)
    print(f"drop_ports: wrote {arguments.out} without {', '.join(arguments.ports)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
