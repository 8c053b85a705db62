#!/usr/bin/env python3
"""Spare-cell logic of a metal-only ECO at the top"""

import argparse
import itertools
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "tests"))
import netlist  # noqa: E402

ADDRESS_BITS = 10
WORDS = 1 << ADDRESS_BITS
FULL = (1 << WORDS) - 1
SPARE_KINDS = ["sg13g2_buf_2", "sg13g2_inv_2", "sg13g2_nand2_1", "sg13g2_nor2_1"]
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dl|s?lgcp|tie|antenna|fill|decap)")


def fail(message):
    sys.exit(f"spare_map: {message}")


def cell_functions(liberty):
    """Output functions of each cell, as Python expressions of its pins."""
    functions = {}
    cell = pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            text = match.group(1)
            text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
            functions[cell][pin] = text
    return functions


class Tables:
    """Truth tables over the held address of every net that only the address drives."""

    def __init__(self, module, functions, address):
        self.functions = functions
        self.drivers = {}
        self.loads = {}
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                if cell in functions and pin in functions[cell]:
                    self.drivers[nets[0]] = (cell, name, pins, pin)
                else:
                    self.loads.setdefault(nets[0], []).append((name, pin))
        self.memo = {"1'b0": 0, "1'b1": FULL}
        for bit in range(ADDRESS_BITS):
            table = 0
            for word in range(WORDS):
                if (word >> bit) & 1:
                    table |= 1 << word
            self.memo[f"{address}[{bit}]"] = table
        self.inputs = set(self.memo)

    def table(self, net, depth=0):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = None
        if depth > 80 or net not in self.drivers:
            return None
        cell, name, pins, out = self.drivers[net]
        if SEQUENTIAL.match(cell):
            return None
        values = {}
        for pin, nets in pins.items():
            if pin == out:
                continue
            value = self.table(nets[0], depth + 1)
            if value is None:
                return None
            values[pin] = value
        self.memo[net] = eval(self.functions[cell][out], {}, values) & FULL
        return self.memo[net]

    def decodes(self):
        """Nets of the address alone, the root of each buffer chain first."""
        found = {}
        for net in sorted(self.drivers):
            value = self.table(net)
            if value is None or net in self.inputs or value in (0, FULL):
                continue
            found.setdefault(value, []).append(net)
        for value, nets in found.items():
            nets.sort(key=lambda net: (self.drivers[net][0].startswith("sg13g2_buf"), net))
        return found


def synthesize(command, top, sources, out, kinds):
    environment = dict(os.environ, MAP_TOP=top, MAP_SOURCES=" ".join(sources), MAP_OUT=out,
                       MAP_KINDS=" ".join(kinds) if kinds else "any")
    result = subprocess.run(shlex.split(command), env=environment, capture_output=True, text=True)
    with open(out + ".log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(out):
        fail(f"mapping of {top} failed, see {out}.log")
    modules = netlist.read(out)
    if top not in modules:
        fail(f"{out} holds no module {top}")
    return modules[top]


def evaluate(module, functions, inputs):
    """Truth tables of a small mapped module's outputs, from those of its inputs."""
    values = dict(inputs)
    values["1'b0"] = 0
    values["1'b1"] = FULL
    pending = list(module.instances)
    while pending:
        progress = []
        for item in pending:
            cell, name, pins = item
            out = [pin for pin in pins if pin in functions.get(cell, {})]
            if len(out) != 1:
                fail(f"cell {name} ({cell}) has no single output function")
            known = {pin: values.get(nets[0]) for pin, nets in pins.items() if pin != out[0]}
            if any(value is None for value in known.values()):
                continue
            values[pins[out[0]][0]] = eval(functions[cell][out[0]], {}, known) & FULL
            progress.append(item)
        if not progress:
            fail("the mapped logic has a loop or an undriven input")
        pending = [item for item in pending if item not in progress]
    for left, right in module.assigns:
        values[left] = values.get(right)
    return values


def regs_constant(path, name):
    match = re.search(rf"localparam\s+logic\s*\[\d+:0\]\s*{name}\s*=\s*\d+'h([0-9A-Fa-f_]+)", open(path).read())
    if not match:
        fail(f"no constant {name} in {path}")
    return int(match.group(1).replace("_", ""), 16)


def smallest_cover(target, decodes, largest):
    """Fewest decode nets whose OR is the target."""
    useful = [value for value in decodes if value & ~target & FULL == 0]
    for size in range(1, largest + 1):
        for group in itertools.combinations(useful, size):
            union = 0
            for value in group:
                union |= value
            if union == target:
                return [decodes[value][0] for value in group]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist that the ECO starts from")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--old-rtl", required=True, help="RTL folder of the start")
    parser.add_argument("--new-rtl", required=True, help="RTL folder with the patches applied")
    parser.add_argument("--address", required=True, help="held address register, bits 9:0")
    parser.add_argument("--error-pin", required=True, help="D pin of the error register")
    parser.add_argument("--ready-pin", required=True, help="D pin of the ready register")
    parser.add_argument("--id-pins", required=True, nargs="+", help="BIT:INSTANCE/PIN, read data of ID bits")
    parser.add_argument("--max-fanout", type=int, default=8, help="loads that a driver may take")
    parser.add_argument("--map", required=True, help="command of the mapper")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    functions = cell_functions(args.liberty)
    print(f"spare_map: reading {args.netlist}")
    modules = netlist.read(args.netlist)
    top = modules[next(iter(modules))]
    tables = Tables(top, functions, args.address)
    decodes = tables.decodes()
    print(f"spare_map: {sum(len(nets) for nets in decodes.values())} nets decode the held address alone, "
          f"{len(decodes)} functions")

    # Nets at the pins that the change takes over
    pin_net = {}
    for cell, name, pins in top.instances:
        for pin, nets in pins.items():
            pin_net[f"{netlist.plain(name)}/{pin}"] = nets[0]

    def net_at(pin):
        if pin not in pin_net:
            fail(f"no pin {pin} in {args.netlist}")
        return pin_net[pin]

    # Register map of the patched RTL
    bridge = os.path.join(args.new_rtl, "dmu_apb_bridge.sv")
    decode = synthesize(args.map, "dmu_addr_map", [bridge], os.path.join(args.work, "addr_map.v"), None)
    address_inputs = {f"addr[{bit}]": tables.memo[f"{args.address}[{bit}]"] for bit in range(ADDRESS_BITS)}
    listed = evaluate(decode, functions, address_inputs).get("listed")
    if listed is None:
        fail("the register map decode has no output listed")
    words = [word for word in range(WORDS) if (listed >> word) & 1]
    print(f"spare_map: the patched register map lists {len(words)} words: "
          + " ".join(f"{word:03x}" for word in words))

    # Bits of ID that the patch sets
    old_regs = os.path.join(args.old_rtl, "dmu_regs.sv")
    new_regs = os.path.join(args.new_rtl, "dmu_regs.sv")
    old_id = regs_constant(old_regs, "ID_VALUE")
    new_id = regs_constant(new_regs, "ID_VALUE")
    id_word = regs_constant(new_regs, "ADDR_ID")
    if old_id & ~new_id:
        fail(f"ID {old_id:08x} -> {new_id:08x} clears bits, which an OR into the read data cannot do")
    set_bits = [bit for bit in range(32) if (new_id >> bit) & 1 and not (old_id >> bit) & 1]
    id_pins = dict(item.split(":", 1) for item in args.id_pins)
    if sorted(int(bit) for bit in id_pins) != set_bits:
        fail(f"ID {old_id:08x} -> {new_id:08x} sets bits {set_bits}, pins are given for {sorted(id_pins)}")
    print(f"spare_map: ID {old_id:08x} -> {new_id:08x} at word {id_word:03x}, bits {set_bits}")

    # Existing nets that cover the new functions
    cover = smallest_cover(listed, decodes, 4)
    if cover is None:
        fail("no OR of up to four existing decode nets gives the register map")
    id_select = 1 << id_word
    id_nets = decodes.get(id_select)
    if not id_nets:
        fail(f"no existing net decodes word {id_word:03x}")
    print(f"spare_map: register map = OR of {' '.join(cover)}; word {id_word:03x} = {id_nets[0]}")

    # Take each input where one more load keeps its driver within the fanout limit, through the
    # inverters and buffers ahead of it
    def tap(net):
        inverted = False
        while len(tables.loads.get(net, [])) >= args.max_fanout:
            cell, name, pins, out = tables.drivers.get(net, (None, None, None, None))
            if cell is None or not re.match(r"sg13g2_(inv|buf)_", cell) or "A" not in pins:
                fail(f"net {net} has {len(tables.loads.get(net, []))} loads and no inverter or buffer ahead of it")
            inverted ^= cell.startswith("sg13g2_inv")
            net = pins["A"][0]
        return net, inverted

    # The layout's nets of the change's inputs, and the pins that its outputs take over
    wanted = {f"cover_{index}": net for index, net in enumerate(cover)}
    wanted["error_next"] = net_at(args.error_pin)
    wanted["ready_next"] = net_at(args.ready_pin)
    wanted["word_id"] = id_nets[0]
    for bit in set_bits:
        wanted[f"read_data_{bit}"] = net_at(id_pins[str(bit)])
    outputs = {"error_next_eco": args.error_pin}
    outputs.update({f"read_data_{bit}_eco": id_pins[str(bit)] for bit in set_bits})

    # An input that its driver cannot take one more load on comes from ahead of that driver, as the
    # inverse where an inverter stands between
    ports = {}
    inputs = {}
    for name, net in wanted.items():
        tapped, inverted = tap(net)
        port = f"{name}_n" if inverted else name
        ports[name] = port
        inputs[port] = tapped
        if tapped != net:
            print(f"spare_map: {name} taken from {tapped}{' inverted' if inverted else ''} ahead of {net}, "
                  f"which has {len(tables.loads.get(net, []))} loads")

    # Write the change on those nets and map it onto the spare kinds
    # The error register takes the ready register's next state ANDed with an unlisted word: ready is
    # high on every response, the other errors already set it, and only the acknowledged response
    # changes. The decode is kept apart from the registers' terms, so that its gates can stand by
    # the decode nets and those of the registers by the registers.
    covers = [name for name in wanted if name.startswith("cover_")]
    lines = ["module eco_spare_logic ("]
    declarations = [f"  input {port}" for port in ports.values()]
    declarations += [f"  output {name}" for name in outputs]
    lines.append(",\n".join(declarations))
    lines.append(");")
    for name, port in ports.items():
        lines.append(f"  wire {name}_value = {'!' if port != name else ''}{port};")
    lines.append(f"  (* keep *) wire listed = {' | '.join(name + '_value' for name in covers)};")
    lines.append("  assign error_next_eco = error_next_value | (ready_next_value & !listed);")
    for bit in set_bits:
        lines.append(f"  assign read_data_{bit}_eco = read_data_{bit}_value | word_id_value;")
    lines.append("endmodule")
    source = os.path.join(args.work, "eco_spare_logic.v")
    with open(source, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    mapped = synthesize(args.map, "eco_spare_logic", [source], os.path.join(args.work, "eco_spare_mapped.v"),
                        SPARE_KINDS)

    gates = []
    for cell, name, pins in mapped.instances:
        if cell not in SPARE_KINDS:
            fail(f"the mapper used {cell}, which is no spare kind")
        connections = {}
        for pin, nets in pins.items():
            net = nets[0]
            if net in inputs:
                connections[pin] = {"net": inputs[net]}
            elif net in outputs:
                connections[pin] = {"new": f"eco21_{net}", "to": outputs[net]}
            else:
                connections[pin] = {"new": f"eco21_{netlist.plain(net).strip('_')}"}
        gates.append({"gate": netlist.plain(name), "cell": cell, "pins": connections})
    for left, right in mapped.assigns:
        fail(f"the mapped logic joins {left} to {right} by a wire, which the layout cannot take")

    # Check the mapped logic over every address: with ready high and no other error it gives the
    # unlisted words, and each ID bit's read data gives the ID word
    def held(name, value):
        return {ports[name]: value if ports[name] == name else FULL ^ value}

    known = {port: tables.memo.get(net) or 0 for port, net in inputs.items()}
    probe = evaluate(mapped, functions, known | held("error_next", 0) | held("ready_next", FULL))
    if probe["error_next_eco"] != FULL ^ listed:
        fail("the mapped error does not follow the register map")
    for bit in set_bits:
        probe = evaluate(mapped, functions, known | held(f"read_data_{bit}", 0))
        if probe[f"read_data_{bit}_eco"] != id_select:
            fail(f"the mapped read data of bit {bit} does not follow word {id_word:03x}")
    print("spare_map: the mapped logic gives the register map and the ID word over all 1024 words")

    kinds = {}
    for gate in gates:
        kinds[gate["cell"]] = kinds.get(gate["cell"], 0) + 1
    result = {"cover": cover, "word_id": id_nets[0], "listed": words, "id": [old_id, new_id],
              "inputs": inputs, "outputs": outputs, "gates": gates, "kinds": kinds}
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=2)
        handle.write("\n")
    print(f"spare_map: {len(gates)} gates ({', '.join(f'{count} {cell}' for cell, count in sorted(kinds.items()))}) "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
