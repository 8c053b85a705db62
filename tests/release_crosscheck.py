#!/usr/bin/env python3
"""Codes of two designs on one bench run"""

import argparse
import concurrent.futures
import pathlib
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def read_list(path):
    return [line.strip() for line in pathlib.Path(path).read_text().splitlines()
            if line.strip() and not line.strip().startswith(("#", "//"))]


def write_files(path, models, design, monitor, bench):
    """File list of one design: options, kit models, the design's files, the monitor and the bench."""
    design_files = read_list(design)
    if not design_files:
        raise OSError(f"{design} lists no file")
    names = list(models) + design_files + [monitor, bench]
    missing = [name for name in names if not (ROOT / name).is_file()]
    if missing:
        raise OSError(f"missing {', '.join(missing)}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("-nospecify\n+define+FUNCTIONAL\n" + "".join(f"{(ROOT / name).resolve()}\n" for name in names))
    return len(design_files)


def run(label, args, design):
    """Simulate one design and return its verdict and its code lines."""
    folder = pathlib.Path(args.out) / label
    files = folder / "files.f"
    count = write_files(files, args.models, design, args.monitor, args.bench)
    codes = folder / "codes.log"
    log = folder / "sim.log"
    codes.unlink(missing_ok=True)
    print(f"release_crosscheck: design {label}, {count} files from {design}, run {args.test}", flush=True)

    words = shlex.split(args.simulate.replace("{files}", str(files))) + [f"+test={args.test}", f"+code_log={codes}"]
    started = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.run(words, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return f"time-out after {args.timeout} s", [], log
        except OSError as error:
            return f"cannot start the simulator: {error}", [], log

    closing = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("BENCH ")]
    if not closing:
        verdict = f"no closing BENCH line (exit {status})"
    elif closing[-1] != "BENCH PASS" or status != 0:
        verdict = f"{closing[-1]} (exit {status})"
    else:
        verdict = "pass"
    lines = codes.read_text().splitlines() if codes.is_file() else []
    print(f"release_crosscheck: design {label}: {verdict}, {len(lines)} code lines in {time.time() - started:.0f} s",
          flush=True)
    return verdict, lines, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="simulator command, with {files} for the file list")
    parser.add_argument("--models", nargs="*", default=[], help="kit models that every design needs")
    parser.add_argument("--design-a", required=True, help="file list of design A (RTL or netlists)")
    parser.add_argument("--design-b", required=True, help="file list of design B (RTL or netlists)")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--monitor", required=True)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run may take")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Run both designs
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {label: pool.submit(run, label, args, design)
                       for label, design in (("a", args.design_a), ("b", args.design_b))}
            results = {label: future.result() for label, future in futures.items()}
    except OSError as error:
        print(f"release_crosscheck: cannot run: {error}")
        print("release_crosscheck: 0 passed, 1 failed")
        return 1

    problems = []
    for label, (verdict, lines, log) in results.items():
        if verdict != "pass":
            problems.append(f"design {label} did not pass: {verdict}, see {log}")
        if not lines:
            problems.append(f"design {label} logged no code")

    # Compare the logs line by line; each line is clock, slice, code and strobe
    codes_a, codes_b = results["a"][1], results["b"][1]
    if codes_a and codes_b:
        differing = [index for index, (a, b) in enumerate(zip(codes_a, codes_b)) if a != b]
        if len(codes_a) != len(codes_b):
            differing.append(min(len(codes_a), len(codes_b)))
        clocks = len({line.split()[0] for line in codes_a})
        print(f"release_crosscheck: {len(codes_a)} / {len(codes_b)} code lines, {clocks} clocks with a strobe, "
              f"clocks {codes_a[0].split()[0]} to {codes_a[-1].split()[0]}")
        if differing:
            first = differing[0]
            problems.append(f"{len(differing)} code lines differ, the first at line {first + 1}")
            for index in range(max(0, first - 2), first + 3):
                a = codes_a[index] if index < len(codes_a) else "(none)"
                b = codes_b[index] if index < len(codes_b) else "(none)"
                print(f"release_crosscheck:   line {index + 1}: a {a} | b {b}")

    for problem in problems:
        print(f"release_crosscheck: FAIL {problem}")
    print(f"release_crosscheck: {0 if problems else 1} passed, {1 if problems else 0} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
