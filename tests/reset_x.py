#!/usr/bin/env python3
"""Four-state reset check of a netlist"""

import argparse
import re
import sys
from pathlib import Path

import netlist

GATE_CHECK = str(Path(__file__).parent / "reset_x_gates.sv")


def files(arguments):
    """Write the simulator's file list: options, cell and memory models, netlists and bench."""
    paths = list(arguments.models) + list(arguments.netlists) + [GATE_CHECK, arguments.bench]
    missing = [path for path in paths if not Path(path).is_file()]
    if missing:
        raise OSError(f"missing {', '.join(missing)}")
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as handle:
        handle.write("-nospecify\n+define+FUNCTIONAL\n")
        for path in paths:
            handle.write(f"{Path(path).resolve()}\n")
    print(f"reset_x: wrote {out} for {', '.join(arguments.netlists)}")


def check(arguments):
    """The bench ran to its end and found every control output and clock gate known."""
    log = Path(arguments.log).read_text()
    for line in log.splitlines():
        if line.startswith("reset_x:") or "FAIL" in line or "rror" in line:
            print(line)
    if "RESET_X PASS" not in log.splitlines():
        raise OSError(f"no RESET_X PASS in {arguments.log}")
    print(f"reset_x: every control output and clock gate known after reset in {arguments.log}")


def inject(arguments):
    """Copy a netlist with the reset taken off one flop, to see the check fail.

    A flop whose next state comes from reset flops is known after one clock
    of reset anyway, so the fault shows only on a flop that holds its state.
    """
    modules = netlist.read(arguments.netlist)
    top = modules[arguments.top]
    driven = {}
    for cell, instance, pins in top.instances:
        for pin, bits in pins.items():
            if pin in netlist.OUTPUT_PINS:
                driven[bits[0]] = (cell, instance, pins)
    for left, right in top.assigns:
        driven[left] = ("assign", right, None)
    net = arguments.port
    while arguments.flop is None:
        if net not in driven:
            raise OSError(f"nothing drives {net}")
        cell, instance, pins = driven[net]
        if cell == "assign":
            net = instance
        elif netlist.BUFFER.match(cell) or netlist.INVERTER.match(cell):
            net = pins["A"][0]
        elif "RESET_B" in pins:
            break
        else:
            raise OSError(f"{arguments.port} comes from {cell} {instance}, not from a flop")
    if arguments.flop is not None:
        found = [(cell, instance) for cell, instance, pins in top.instances
                 if instance.startswith(arguments.flop) and "RESET_B" in pins]
        if len(found) != 1:
            raise OSError(f"{len(found)} flops named {arguments.flop}")
        cell, instance = found[0]
    text = Path(arguments.netlist).read_text()
    place = re.search(rf"\b{cell}\s+\\?{re.escape(instance)}\s*\(", text)
    if place is None:
        raise OSError(f"{instance} not found in {arguments.netlist}")
    start = place.start()
    end = text.index(";", start)
    statement = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", text[start:end])
    Path(arguments.out).write_text(text[:start] + statement + text[end:])
    print(f"reset_x: wrote {arguments.out} with the reset of {instance} tied off")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of a netlist is unknown after reset.")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("files", help="write the simulator's file list")
    step.add_argument("--models", nargs="+", required=True)
    step.add_argument("--netlists", nargs="+", required=True)
    step.add_argument("--bench", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("check", help="read the simulator's log")
    step.add_argument("--log", required=True)
    step = commands.add_parser("inject", help="copy a netlist with one flop's reset tied off")
    step.add_argument("--netlist", required=True)
    step.add_argument("--top", required=True)
    which = step.add_mutually_exclusive_group(required=True)
    which.add_argument("--port", help="output bit whose flop loses its reset")
    which.add_argument("--flop", help="name of the flop that loses its reset")
    step.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        {"files": files, "check": check, "inject": inject}[arguments.command](arguments)
    except (OSError, KeyError, ValueError, netlist.NetlistError) as error:
        print(f"reset_x: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
