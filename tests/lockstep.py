#!/usr/bin/env python3
"""Lockstep of release 2.1 and the current RTL"""

import argparse
import concurrent.futures
import pathlib
import shlex
import subprocess
import sys
import time

BENCH_TOPS = {"slice": "lockstep_slice_tb", "top": "lockstep_top_tb"}


def simulate(command, log, plusargs, timeout):
    """Run one simulation into LOG and return 'pass', 'fail' or a reason it did not run."""
    args = shlex.split(command) + plusargs
    try:
        with open(log, "w") as out:
            result = subprocess.run(args, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"time-out after {timeout} s"
    except OSError as error:
        return f"cannot start the simulator: {error}"
    return result.returncode


def lockstep_verdict(log, returncode, stuck=None):
    if isinstance(returncode, str):
        return returncode
    text = pathlib.Path(log).read_text(errors="replace")
    if stuck and f"stuck_gate: {stuck} enable held at 0" not in text:
        return f"no gate {stuck} in the bench"
    if "LOCKSTEP FAIL" in text:
        return "fail"
    if "LOCKSTEP PASS" in text and returncode == 0:
        return "pass"
    return f"no closing line (exit {returncode})"


def run_lockstep(simulate_template, files, level, seed, cycles, log, timeout, stuck=None):
    command = simulate_template.format(files=files, top=BENCH_TOPS[level], seed=seed)
    plusargs = [f"+cycles={cycles}"] + ([f"+stuck_gate={stuck}"] if stuck else [])
    return lockstep_verdict(log, simulate(command, log, plusargs, timeout), stuck)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--bench", action="append", required=True, help="LEVEL=FILELIST")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--cycles", action="append", default=[], help="LEVEL=CLOCKS")
    parser.add_argument("--stuck", default="", help="hierarchical name of a gate to hold closed")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cycles = dict(item.split("=", 1) for item in args.cycles)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Run every seed of every level side by side
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for bench in args.bench:
            level, files = bench.split("=", 1)
            for seed in args.seeds:
                log = out / f"{level}_seed{seed}.log"
                future = pool.submit(run_lockstep, args.simulate, files, level, seed, cycles[level], log,
                                     args.timeout, args.stuck or None)
                jobs.append((level, seed, log, future))
        failures = 0
        for level, seed, log, future in jobs:
            verdict = future.result()
            summary = [line for line in log.read_text(errors="replace").splitlines()
                       if line.startswith("lockstep: ") and " clocks, " in line]
            print(f"lockstep: {level} seed {seed}: {verdict.upper()}  {summary[-1][10:] if summary else ''}",
                  flush=True)
            if verdict != "pass":
                failures += 1
                for line in log.read_text(errors="replace").splitlines():
                    if "mismatch at" in line:
                        print(f"  {line}")
                        break

    print(f"lockstep: {len(jobs) - failures} passed, {failures} failed in {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
