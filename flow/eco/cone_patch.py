"""Fan-in cones of changed registers, as commands for the routed database"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "tests"))
import netlist  # noqa: E402

# Registers, latches, clock gates and macros bound a cone; their outputs keep their names in the layout
BOUNDARY = re.compile(r"^sg13g2_(s?dfr|dl|s?lgcp)|^(?!sg13g2_)")
SYNTH_NAME = re.compile(r"^(.*\.)?_[0-9]+_$")


def pin_directions(lef_paths):
    """Direction of every pin of every macro in the LEF files."""
    directions = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    # A bus takes the direction of its bits
    for (macro, pin), direction in list(directions.items()):
        if "[" in pin:
            directions.setdefault((macro, pin.split("[")[0]), direction)
    return directions


def tcl(name):
    return "{" + name + "}"


class Design:

    def __init__(self, path, directions):
        modules = netlist.read(path)
        if len(modules) != 1:
            raise netlist.NetlistError(f"{path}: expected one flat module, found {len(modules)}")
        self.module = next(iter(modules.values()))
        self.cells = {}
        self.driver = {}
        for cell, instance, pins in self.module.instances:
            self.cells[instance] = (cell, pins)
            for pin, bits in pins.items():
                direction = directions.get((cell, pin))
                if direction is None:
                    raise netlist.NetlistError(f"{instance}: pin {pin} of {cell} is in no LEF")
                if direction == "OUTPUT":
                    for bit in bits:
                        self.driver[bit] = (instance, pin)
        self.alias = dict(self.module.assigns)
        self.directions = directions

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def inputs(self, instance):
        cell, pins = self.cells[instance]
        return [(pin, bits) for pin, bits in pins.items() if self.directions[(cell, pin)] != "OUTPUT"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--registers", nargs="+", required=True, help="regular expressions of the changed registers")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    design = Design(args.netlist, pin_directions(args.lef))

    # Find the changed registers
    changed = []
    for pattern in args.registers:
        found = sorted(name for name, (cell, _) in design.cells.items()
                       if re.search(pattern, name) and BOUNDARY.match(cell))
        if not found:
            sys.exit(f"cone_patch: no register of the netlist matches {pattern}")
        changed += found
    print(f"cone_patch: {len(changed)} changed registers")

    # Walk each D input back to registers, macros, ports and constants
    cone = []
    in_cone = set()
    sources = {}
    boundary = set()

    def source(bit):
        bit = design.resolve(bit)
        if bit in ("1'b0", "1'b1"):
            return ("tie", bit[-1])
        if bit not in design.driver:
            if bit in design.module.ports or re.sub(r"\[\d+\]$", "", bit) in design.module.ports:
                boundary.add(("port", bit))
                return ("port", bit)
            raise netlist.NetlistError(f"net {bit} has no driver")
        instance, pin = design.driver[bit]
        if BOUNDARY.match(design.cells[instance][0]):
            boundary.add((instance, pin))
            return ("pin", instance, pin)
        visit(instance)
        return ("net", bit)

    def visit(instance):
        if instance in in_cone:
            return
        in_cone.add(instance)
        for pin, bits in design.inputs(instance):
            for bit in bits:
                sources[(instance, pin)] = source(bit)
        cone.append(instance)

    ends = {}
    for register in changed:
        cell, pins = design.cells[register]
        if "D" not in pins or len(pins["D"]) != 1:
            sys.exit(f"cone_patch: {register} ({cell}) has no single D input")
        ends[register] = source(pins["D"][0])

    # Name the copies: a lane's gates keep their module's path, so that they join its fence
    names = {}
    nets = {}
    # The layout keeps a module path with its brackets escaped, as the netlist's names read in DEF
    for number, instance in enumerate(cone, 1):
        match = SYNTH_NAME.match(instance)
        path = (match.group(1) or "") if match else ""
        names[instance] = re.sub(r"([\[\]])", r"\\\1", path) + f"{args.prefix}{number}"
    for instance in cone:
        cell, pins = design.cells[instance]
        for pin, bits in pins.items():
            if design.directions[(cell, pin)] == "OUTPUT":
                for bit in bits:
                    nets[bit] = f"{args.prefix}net_{len(nets) + 1}"

    def net_of(item):
        kind = item[0]
        if kind == "pin":
            return f"[eco_pin_net {tcl(item[1])} {item[2]}]"
        if kind == "port":
            return f"[eco_port_net {tcl(item[1])}]"
        if kind == "tie":
            return f"[eco_tie {item[1]}]"
        bit = design.resolve(item[1])
        if bit not in nets:
            raise netlist.NetlistError(f"net {bit} of the cone has no copy")
        return nets[bit]

    # A register of the layout in each cone gate's module, to find its fence
    neighbour = {}
    for instance, pin in boundary:
        if instance != "port":
            match = re.match(r"^(.*\.)", instance)
            if match:
                neighbour.setdefault(match.group(1), instance)

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/eco/cone_patch.py from {args.netlist}; do not edit\n")
        out.write(f"# {len(changed)} changed registers, {len(cone)} cone gates, {len(boundary)} cone inputs\n\n")
        out.write("# Create the cone's gates and nets\n")
        for instance in cone:
            cell = design.cells[instance][0]
            path = SYNTH_NAME.match(instance).group(1) if SYNTH_NAME.match(instance) else None
            near = neighbour.get(path, "") if path else ""
            out.write(f"eco_cell {tcl(names[instance])} {cell} {tcl(near)}\n")
        for bit, name in nets.items():
            out.write(f"eco_net {name}\n")
        out.write("\n# Connect them as the patched netlist does\n")
        for instance in cone:
            cell, pins = design.cells[instance]
            for pin, bits in pins.items():
                if design.directions[(cell, pin)] == "OUTPUT":
                    out.write(f"eco_connect {nets[bits[0]]} {tcl(names[instance])} {pin}\n")
                else:
                    out.write(f"eco_connect {net_of(sources[(instance, pin)])} {tcl(names[instance])} {pin}\n")
        out.write("\n# Move each changed register onto its new cone\n")
        for register, item in ends.items():
            out.write(f"eco_redirect {tcl(register)} D {net_of(item)}\n")
    print(f"cone_patch: {len(cone)} gates, {len(nets)} nets, {len(boundary)} inputs from the layout; wrote {args.out}")


if __name__ == "__main__":
    main()
