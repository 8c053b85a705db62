#!/usr/bin/env python3
"""Stuck-at-0 campaign over the clock gates"""

import argparse
import concurrent.futures
import pathlib
import re
import sys
import threading
import time

from lockstep import run_lockstep, simulate

RUNS = ["workload", "edges", "skew", "commit", "resync", "apb_reset", "presetn", "cutline",
        "core_reset", "underrun", "backtoback", "shortline"]
BENCH_ROOT = "dmu_tb.dut."
SLICE_PATH = re.compile(r"^dmu_tb\.dut\.(u_slice\d)\.(.*)$")


def bench_verdict(log, returncode, stuck=None):
    if isinstance(returncode, str):
        return returncode
    text = pathlib.Path(log).read_text(errors="replace")
    if stuck and f"stuck_gate: {stuck} enable held at 0" not in text:
        return f"no gate {stuck} in the bench"
    closing = [line for line in text.splitlines() if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    if closing and closing[-1].startswith("BENCH FAIL"):
        return "fail"
    if closing and closing[-1].startswith("BENCH PASS") and returncode == 0:
        return "pass"
    return f"no closing line (exit {returncode})"


def run_bench(args, run, log, stuck=None):
    command = args.simulate.format(files=args.bench_files, top="dmu_tb", seed=1)
    plusargs = [f"+test={run}"] + ([f"+stuck_gate={stuck}"] if stuck else [])
    return bench_verdict(log, simulate(command, log, plusargs, args.timeout), stuck)


def lockstep_targets(args, gate):
    """The lockstep benches that hold GATE, with its name in each."""
    slice_match = SLICE_PATH.match(gate)
    targets = []
    if slice_match and "slice" in args.lockstep:
        targets.append(("slice", f"lockstep_slice_tb.u_new.{slice_match.group(2)}"))
    if "top" in args.lockstep:
        targets.append(("top", "lockstep_top_tb.u_new." + gate[len(BENCH_ROOT):]))
    return targets


def campaign(args, gate, logs):
    """Run the bench with GATE held closed up to its first failing run, then the lockstep benches."""
    stem = re.sub(r"[^\w.]+", "_", gate[len(BENCH_ROOT):])
    for run in RUNS:
        log = logs / f"{stem}.{run}.log"
        verdict = run_bench(args, run, log, gate)
        if verdict == "fail":
            return f"bench {run}", None
        if verdict != "pass":
            return None, f"run {run}: {verdict}"
        log.unlink()
    for level, name in lockstep_targets(args, gate):
        for seed in args.seeds:
            log = logs / f"{stem}.lockstep_{level}_seed{seed}.log"
            verdict = run_lockstep(args.simulate, args.lockstep[level], level, seed, args.cycles[level], log,
                                   args.timeout, name)
            if verdict == "fail":
                return f"lockstep {level} seed {seed}", None
            if verdict != "pass":
                return None, f"lockstep {level} seed {seed}: {verdict}"
            log.unlink()
    return "survives", None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--bench-files", required=True)
    parser.add_argument("--lockstep-bench", action="append", default=[], help="LEVEL=FILELIST")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--cycles", action="append", default=[], help="LEVEL=CLOCKS")
    parser.add_argument("--slice-gates", type=int, required=True, help="gates expected in each slice")
    parser.add_argument("--top-gates", type=int, required=True, help="gates expected in the top")
    parser.add_argument("--only", default="", help="regular expression on the gates to fault")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.lockstep = dict(bench.split("=", 1) for bench in args.lockstep_bench)
    args.cycles = dict(item.split("=", 1) for item in args.cycles)

    out = pathlib.Path(args.out)
    logs = out / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    for old in logs.glob("*.log"):
        old.unlink()
    start = time.time()

    # Run the bench without a fault: every run must pass, and workload names the gates
    print(f"gate_faults: {len(RUNS)} runs without a fault", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        clean = {run: pool.submit(run_bench, args, run, out / f"clean_{run}.log") for run in RUNS}
    broken = {run: future.result() for run, future in clean.items() if future.result() != "pass"}
    if broken:
        for run, verdict in broken.items():
            print(f"gate_faults: FAIL run {run} without a fault: {verdict}")
        return 1

    # Read each gate's duty from the workload run
    duty = {}
    for line in (out / "clean_workload.log").read_text().splitlines():
        match = re.match(r"gate_duty: (\S+) (\d+) (\d+)$", line)
        if match:
            duty[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    slices = sorted({SLICE_PATH.match(gate).group(1) for gate in duty if SLICE_PATH.match(gate)})
    counts = {name: sum(1 for gate in duty if gate.startswith(f"{BENCH_ROOT}{name}.")) for name in slices}
    top_count = sum(1 for gate in duty if not SLICE_PATH.match(gate))
    print(f"gate_faults: {len(duty)} gates, {top_count} in the top and "
          + ", ".join(f"{count} in {name}" for name, count in counts.items()), flush=True)
    if top_count != args.top_gates or len(slices) != 4 or set(counts.values()) != {args.slice_gates}:
        print(f"gate_faults: FAIL expected {args.top_gates} gates in the top and {args.slice_gates} in each of 4 slices")
        return 1

    # Hold each gate closed on its own, in its own slice only
    gates = [gate for gate in duty if re.search(args.only, gate)]
    results = {}
    done = 0
    lock = threading.Lock()

    def one(gate):
        nonlocal done
        caught, error = campaign(args, gate, logs)
        with lock:
            done += 1
            results[gate] = (caught, error)
            print(f"gate_faults: [{done}/{len(gates)}] {gate[len(BENCH_ROOT):]}: "
                  f"{('ERROR ' + error) if error else ('caught by ' + caught if caught != 'survives' else 'SURVIVES')}",
                  flush=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(one, gates))

    # Write the table, gates in the order of elaboration
    rows = []
    for gate in duty:
        match = SLICE_PATH.match(gate)
        level = "slice" if match else "top"
        open_clocks, clocks = duty[gate]
        caught, error = results.get(gate, ("not run", None))
        rows.append((level, gate[len(BENCH_ROOT):], f"error: {error}" if error else caught,
                     f"{100.0 * open_clocks / clocks:.1f}"))
    widths = [max(len(row[i]) for row in rows + [("level", "instance", "caught by", "duty %")]) for i in range(4)]
    with open(out / "gates.txt", "w") as table:
        for row in [("level", "instance", "caught by", "duty %")] + rows:
            table.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")

    # Summarize by bench and by duty
    by_bench = {}
    for _, _, caught, _ in rows:
        key = caught.split(" seed")[0] if caught.startswith("lockstep") else caught
        by_bench[key] = by_bench.get(key, 0) + 1
    shares = [100.0 * open_clocks / clocks for open_clocks, clocks in duty.values()]
    bands = {"under 5%": sum(share < 5 for share in shares),
             "5 to 50%": sum(5 <= share <= 50 for share in shares),
             "over 50%": sum(share > 50 for share in shares)}
    survivors = [row[1] for row in rows if row[2] == "survives"]
    errors = [row[1] for row in rows if row[2].startswith("error")]
    missed = [row for row in rows if not row[2].startswith("bench") and row[2] != "not run"]
    wall = time.time() - start
    with open(out / "summary.txt", "w") as summary:
        summary.write(f"gates {len(rows)} ({top_count} top, {len(rows) - top_count} slice), faulted {len(gates)}\n")
        for key, count in sorted(by_bench.items()):
            summary.write(f"caught by {key}: {count}\n")
        for band, count in bands.items():
            summary.write(f"duty {band}: {count}\n")
        summary.write(f"survivors: {len(survivors)}\nerrors: {len(errors)}\nwall time: {wall:.0f} s\n")
        for row in missed:
            summary.write(f"missed by the bench: {row[1]} ({row[2]})\n")
    print((out / "summary.txt").read_text(), end="")

    print(f"gate_faults: {len(gates) - len(survivors) - len(errors)} passed, "
          f"{len(survivors) + len(errors)} failed")
    return 1 if survivors or errors else 0


if __name__ == "__main__":
    sys.exit(main())
