#!/usr/bin/env python3
"""Copies of the hand-off folder with one fault each, for the check to fail on."""

import argparse
import re
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source", help="the hand-off folder")
parser.add_argument("target", help="the copy to spoil")
parser.add_argument("fault", choices=["arc", "fast", "port", "file"])
parser.add_argument("file", help="the file of the copy that gets the fault, relative to the folder")
parser.add_argument("--shift", type=float, default=0.1, help="ns added to the altered arc")
parser.add_argument("--faster", type=float, default=0.03, help="ns taken from the arc of a fast fault")
parser.add_argument("--pin-out", help="file that gets the name of the pin whose arc was altered")
args = parser.parse_args()

source = Path(args.source).resolve()
target = Path(args.target)
if target.exists():
    shutil.rmtree(target)

# Link every file but the faulty one, which is copied
for path in sorted(source.rglob("*")):
    relative = path.relative_to(source)
    if path.is_dir() or relative.parts[0] in ("work", "check") or relative.name == "MANIFEST":
        continue
    (target / relative).parent.mkdir(parents=True, exist_ok=True)
    if relative.as_posix() == args.file:
        if args.fault != "file":
            shutil.copyfile(path, target / relative)
    else:
        (target / relative).symlink_to(path)
faulty = target / args.file

if args.fault == "file":
    print(f"bad input: {args.file} left out of {target}")

# Add the shift to every value of the first setup arc of the first input pin that has one; a fast
# fault takes the same arc down instead, so that the view reads more slack than the netlist
elif args.fault in ("arc", "fast"):
    shift = args.shift if args.fault == "arc" else -args.faster
    text = faulty.read_text()
    arc = re.search(r'pin\("([^"]+)"\)\s*\{\s*direction : input;(?:(?!pin\().)*?timing_type : setup_rising;'
                    r'(.*?)\n      \}', text, re.S)
    if not arc:
        sys.exit(f"bad input: no setup arc in {faulty}")

    def shifted(match):
        values = [f"{float(value) + shift:.5f}" for value in match.group(1).split(",")]
        return '"' + ",".join(values) + '"'

    body = re.sub(r'"([-0-9.,]+)"', shifted, arc.group(2))
    faulty.write_text(text[:arc.start(2)] + body + text[arc.end(2):])
    print(f"bad input: setup arc of pin {arc.group(1)} in {args.file} moved by {shift:+.3f} ns")
    if args.pin_out:
        Path(args.pin_out).write_text(arc.group(1) + "\n")

# Remove every output delay of the first output port group
elif args.fault == "port":
    lines = faulty.read_text().splitlines()
    first = next((line for line in lines if line.startswith("set_output_delay")), None)
    if first is None:
        sys.exit(f"bad input: no output delay in {faulty}")
    ports = re.search(r"(\[get_ports [^\]]*\])", first).group(1)
    kept = [line for line in lines if not (line.startswith("set_output_delay") and ports in line)]
    faulty.write_text("\n".join(kept) + "\n")
    print(f"bad input: {len(lines) - len(kept)} output delays of {ports} removed from {args.file}")
