#!/usr/bin/env python3
"""Scan shift simulation of a placed netlist"""

import argparse
import random
import re
import sys
from pathlib import Path

import netlist

SHIFT_PERIOD_NS = 40
COMPARED_BITS = 96
RESET_PORTS = ("rst_n", "presetn")
CLOCK_PORTS = ("clk", "pclk")


class ChainError(Exception):
    pass


def drivers(module, macro_outputs):
    """Net to (cell, instance, pin, bit) of its driver, and instance to its pins."""
    driven = {}
    pins_of = {}
    for cell, instance, pins in module.instances:
        pins_of[instance] = pins
        outputs = macro_outputs.get(cell)
        for pin, bits in pins.items():
            if pin in netlist.OUTPUT_PINS if outputs is None else pin in outputs:
                for index, net in enumerate(bits):
                    driven[net] = (cell, instance, pin, len(bits) - 1 - index)
    for left, right in module.assigns:
        driven[left] = ("assign", right, None, None)
    return driven, pins_of


def trace(module, chain, driven, pins_of, sub_chains):
    """Elements of one chain from scan_in to scan_out, and its length in flops.

    An element is a scan flop, or (instance, bit, length) for a chain through a
    macro whose own chains are known. Buffers and pairs of inverters may lie
    between them.
    """
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    elements = []
    length = 0
    seen = set()
    inverted = False
    after = f"scan_out[{chain}]"
    while True:
        if net in seen:
            raise ChainError(f"chain {chain} runs in a loop through {net}")
        seen.add(net)
        if re.fullmatch(r"scan_in\[\d+\]", net):
            if inverted:
                raise ChainError(f"chain {chain} inverts the bit between {net} and {after}")
            if net != start:
                raise ChainError(f"chain {chain} starts at {net}, not at {start}")
            break
        if net not in driven:
            raise ChainError(f"chain {chain} is broken: nothing drives {net}")
        cell, instance, pin, bit = driven[net]
        if cell == "assign":
            net = instance
        elif netlist.BUFFER.match(cell):
            net = pins_of[instance]["A"][0]
        elif netlist.INVERTER.match(cell):
            inverted = not inverted
            net = pins_of[instance]["A"][0]
        elif netlist.SCAN_FLOP.match(cell):
            if pin != "Q":
                raise ChainError(f"chain {chain} leaves {instance} from {pin}")
            if inverted:
                raise ChainError(f"chain {chain} inverts the bit between {instance} and {after}")
            after = instance
            elements.append(instance)
            length += 1
            net = pins_of[instance]["SCD"][0]
        elif cell in sub_chains and pin == "scan_out":
            if inverted:
                raise ChainError(f"chain {chain} inverts the bit between {instance} and {after}")
            after = instance
            elements.append((instance, bit, sub_chains[cell][bit]))
            length += sub_chains[cell][bit]
            bits = pins_of[instance]["scan_in"]
            net = bits[len(bits) - 1 - bit]
        else:
            raise ChainError(f"chain {chain} passes {cell} {instance} at pin {pin}")
    elements.reverse()
    return elements, length


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    modules = netlist.read(arguments.netlist)
    if arguments.top not in modules:
        raise ChainError(f"{arguments.netlist}: no module {arguments.top}")
    top = modules[arguments.top]

    # Chains of the macros first, from their own netlists
    sub_chains = {}
    macro_outputs = {}
    for path in arguments.macro or []:
        for name, module in netlist.read(path).items():
            macro_outputs[name] = {port for port, (direction, _) in module.ports.items() if direction == "output"}
            inner_driven, inner_pins = drivers(module, {})
            lengths = []
            for chain in range(module.ports["scan_out"][1]):
                elements, length = trace(module, chain, inner_driven, inner_pins, {})
                lengths.append(length)
            sub_chains[name] = lengths
            print(f"scan: macro {name} has chains of {', '.join(map(str, lengths))} flops")

    # Trace the chains of the top back from their outputs
    driven, pins_of = drivers(top, macro_outputs)
    chains = [int(text) for text in arguments.chains.split(",")]
    lengths = {}
    placed = {}
    for chain in chains:
        elements, length = trace(top, chain, driven, pins_of, sub_chains)
        lengths[chain] = length
        for element in elements:
            if isinstance(element, str):
                if element in placed:
                    raise ChainError(f"{element} lies on chains {placed[element]} and {chain}")
                placed[element] = chain
        last = elements[-1] if elements else None
        if isinstance(last, str) and "meta_q" in last:
            raise ChainError(f"chain {chain} ends on the synchronizer's first stage {last}")
        print(f"scan: chain {chain} holds {length} flops, {sum(isinstance(e, tuple) for e in elements)} "
              f"through macros, last {last if isinstance(last, str) else last[0] if last else 'none'}")

    # Every scan flop of the level lies on a checked chain
    flops = [instance for cell, instance, _ in top.instances if netlist.SCAN_FLOP.match(cell)]
    loose = [flop for flop in flops if flop not in placed]
    if arguments.all_flops and loose:
        raise ChainError(f"{len(loose)} of {len(flops)} scan flops lie on no checked chain, "
                         f"for example {loose[0]}")
    print(f"scan: {len(placed)} of {len(flops)} scan flops of {arguments.top} lie on the checked chains")

    write_bench(out, top, chains, lengths, arguments.seed)
    with open(out / "files.f", "w") as handle:
        handle.write("-nospecify\n+define+FUNCTIONAL\n")
        for path in arguments.models:
            handle.write(f"{path}\n")
        for path in arguments.macro or []:
            handle.write(f"{Path(path).resolve()}\n")
        handle.write(f"{Path(arguments.netlist).resolve()}\n{(out / 'scan_tb.sv').resolve()}\n")
    with open(out / "chains.txt", "w") as handle:
        for chain in chains:
            handle.write(f"{chain} {lengths[chain]}\n")
    print(f"scan: wrote {out / 'scan_tb.sv'} and {out / 'files.f'}")


def write_bench(out, top, chains, lengths, seed):
    rng = random.Random(seed)
    cycles = max(lengths.values()) + COMPARED_BITS + 4
    width = top.ports["scan_in"][1]
    connections = []
    for port, (direction, bits) in sorted(top.ports.items()):
        if direction == "output":
            value = "scan_out" if port == "scan_out" else ""
        elif port in CLOCK_PORTS:
            value = "shift_clk"
        elif port in RESET_PORTS or port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        else:
            value = f"{bits}'d0"
        connections.append(f"    .{port}({value})")
    patterns = "\n".join(f"    pattern[{chain}] = {COMPARED_BITS + cycles}'h{rng.getrandbits(COMPARED_BITS + cycles):x};"
                         for chain in chains)
    lengths_text = "\n".join(f"    length[{chain}] = {lengths[chain]};" for chain in chains)
    checked = " ".join(str(chain) for chain in chains)
    text = f"""// Scan shift bench, written by tests/scan_chains.py

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = {width};
  localparam int CYCLES = {cycles};
  localparam int BITS = {COMPARED_BITS + cycles};

  logic shift_clk = 1'b0;
  // Unknown until the first bit, so that nothing known leaves a chain before its length
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;
  logic [BITS-1:0] pattern [CHAINS];
  int length [CHAINS];
  int errors [CHAINS];
  int early [CHAINS];
  int failed;
  int checked [$] = '{{{", ".join(map(str, chains))}}};

  {top.name} dut (
{(","+chr(10)).join(connections)}
  );

  always #({SHIFT_PERIOD_NS / 2}) shift_clk = ~shift_clk;

  initial begin
{patterns}
{lengths_text}
    foreach (errors[i]) begin
      errors[i] = 0;
      early[i] = 0;
    end
    $display("scan: shifting chains {checked} for %0d clocks", CYCLES);

    // Drive on the falling edge, read just before the next rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      foreach (checked[n])
        scan_in[checked[n]] = pattern[checked[n]][cycle];
      #({SHIFT_PERIOD_NS / 2 - 1});
      foreach (checked[n]) begin
        int chain;
        chain = checked[n];
        if (cycle < length[chain]) begin
          if (!$isunknown(scan_out[chain]))
            early[chain]++;
        end else if (cycle < length[chain] + {COMPARED_BITS}) begin
          if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            if (errors[chain] < 4)
              $display("scan: chain %0d, shift %0d: scan_out %b, expected bit %0d of the pattern, %b", chain, cycle,
                       scan_out[chain], cycle - length[chain], pattern[chain][cycle - length[chain]]);
            errors[chain]++;
          end
        end
      end
    end

    failed = 0;
    foreach (checked[n]) begin
      int chain;
      chain = checked[n];
      if (errors[chain] == 0 && early[chain] == 0)
        $display("scan: chain %0d, %0d flops: the pattern leaves after exactly %0d shifts, %0d bits unchanged", chain,
                 length[chain], length[chain], {COMPARED_BITS});
      else begin
        $display("scan: chain %0d, %0d flops: FAIL, %0d of %0d bits differ, scan_out known %0d times before %0d shifts",
                 chain, length[chain], errors[chain], {COMPARED_BITS}, early[chain], length[chain]);
        failed++;
      end
    end
    if (failed == 0)
      $display("SCAN PASS");
    else begin
      $display("SCAN FAIL: %0d chains", failed);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
"""
    (out / "scan_tb.sv").write_text(text)


def check(arguments):
    """Read the simulator's log: every chain passed, and the bench ran to its end."""
    out = Path(arguments.out)
    chains = [line.split()[0] for line in (out / "chains.txt").read_text().splitlines()]
    log = Path(arguments.log).read_text()
    passed = set(re.findall(r"^scan: chain (\d+), \d+ flops: the pattern leaves", log, flags=re.M))
    missing = [chain for chain in chains if chain not in passed]
    if "SCAN PASS" not in log.splitlines() or missing:
        for line in log.splitlines():
            if "FAIL" in line or "rror" in line:
                print(line)
        raise ChainError(f"chains {', '.join(missing) or 'all'} not seen to pass in {arguments.log}")
    print(f"scan: {len(chains)} chains pass in {arguments.log}")


def inject(arguments):
    """Copy a netlist with one fault in its chains, to see the check fail.

    break ties a flop's scan input low, swap crosses two chains, and enable
    ties a flop's scan enable low.
    """
    text = Path(arguments.netlist).read_text()
    pattern = re.compile(r"\.SCD\(([^()]*)\)")
    places = list(pattern.finditer(text))
    if len(places) < 2:
        raise ChainError("no scan flops to damage")
    first, second = places[len(places) // 3], places[2 * len(places) // 3]
    if arguments.fault == "swap":
        text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
                + text[second.end(1):])
    elif arguments.fault == "break":
        text = text[:first.start(1)] + "1'b0" + text[first.end(1):]
    else:
        # The chain still traces, but one flop takes its functional input while shifting
        enable = re.compile(r"\.SCE\(([^()]*)\)").search(text, first.end())
        text = text[:enable.start(1)] + "1'b0" + text[enable.end(1):]
    Path(arguments.out).write_text(text)
    print(f"scan: wrote {arguments.out} with one fault ({arguments.fault}) in a chain")


def main():
    parser = argparse.ArgumentParser(description="Check the scan chains of a placed netlist by simulation.")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="trace the chains and write the bench and file list")
    step.add_argument("--netlist", required=True)
    step.add_argument("--top", required=True)
    step.add_argument("--chains", required=True, help="chain numbers, with commas")
    step.add_argument("--macro", action="append", help="netlist of a macro whose chains the top's pass through")
    step.add_argument("--models", nargs="+", required=True, help="cell and memory models")
    step.add_argument("--all-flops", action="store_true", help="fail if a scan flop of the top is on no checked chain")
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--out", required=True)
    step = commands.add_parser("check", help="read the simulator's log")
    step.add_argument("--log", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("inject", help="copy a netlist with a broken or crossed chain")
    step.add_argument("--netlist", required=True)
    step.add_argument("--fault", choices=("break", "swap", "enable"), required=True)
    step.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        {"prepare": prepare, "check": check, "inject": inject}[arguments.command](arguments)
    except (ChainError, netlist.NetlistError, OSError, KeyError) as error:
        print(f"scan: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
