#!/usr/bin/env python3
"""Cross-check of the release benches"""

import argparse
import json
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

ID_OLD = 0x444D5502
ID_NEW = 0x444D5503

# Word addresses of release 2.1's register map
LISTED = {0x000, 0x004, 0x008, 0x00C, 0x010, 0x020, 0x024, 0x028, 0x030, 0x034, 0x038, 0x03C, 0x040, 0x044,
          0x050, 0x054, 0x058, 0x05C, 0x060, 0x064, 0x070, 0x074}

ID_READS = (re.compile(r"register 000 reads ([0-9a-f]{8}), expected ([0-9a-f]{8}) under mask ffffffff$"),
            re.compile(r": 000 reads ([0-9a-f]{8}) with apb_slverr 0, expected ([0-9a-f]{8})$"))
UNLISTED_READ = re.compile(r"read of ([0-9a-f]{3}) ended with apb_slverr")
STOP = "too many errors, ending the run"


def classify_old(text):
    """Kind of a failing check of the 2.0 bench on the 2.1 design: id, unlisted, stop or None.

    The 2.0 bench reads the words below 0x080 in its reset-value scan, the unlisted ones among them, and
    expects no error there. Release 2.1 ends those reads with apb_slverr.
    """
    if text == STOP:
        return "stop"
    for pattern in ID_READS:
        match = pattern.search(text)
        if match:
            read, expected = (int(value, 16) for value in match.groups())
            return "id" if (read, expected) == (ID_NEW, ID_OLD) else None
    match = UNLISTED_READ.fullmatch(text)
    if match and int(match.group(1), 16) & ~3 not in LISTED:
        return "unlisted"
    return None


def read_log(path, run):
    """The bench's closing verdict and its failing checks; None when the run did not finish."""
    verdict = None
    failures = []
    prefix = f"ERROR {run}: "
    for line in path.read_text(errors="replace").splitlines():
        if line == "BENCH PASS":
            verdict = "pass"
        elif line.startswith(f"BENCH FAIL {run}:"):
            verdict = "fail"
        elif line.startswith(prefix):
            failures.append(line[len(prefix):])
        elif re.match(rf"ERROR: \S+: testbench run {re.escape(run)} failed$", line):
            continue
        elif line.startswith("ERROR"):
            failures.append(line)
    return verdict, failures


def write_files(path, models, design, bench):
    """File list of one crossing: options, kit models, the design's files and the bench."""
    design_files = [line.strip() for line in Path(design).read_text().splitlines()
                    if line.strip() and not line.strip().startswith(("#", "//"))]
    paths = list(models) + design_files + [bench]
    missing = [name for name in paths if not Path(name).is_file()]
    if missing:
        raise OSError(f"missing {', '.join(missing)}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("-nospecify\n+define+FUNCTIONAL\n" + "".join(f"{Path(name).resolve()}\n" for name in paths))
    print(f"crosscheck: wrote {path}, {len(design_files)} design files from {design}")


def simulate(command, plusargs, log, timeout):
    words = shlex.split(command) + plusargs
    with open(log, "w") as handle:
        try:
            result = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
            return result.returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\ncrosscheck: time-out after {timeout} s\n")
            return None


def cross(name, title, arguments, design, bench, cases_dir, runs):
    """Run every run of one crossing; returns {run: (verdict, failures, exit status)}."""
    folder = Path(arguments.out) / name
    files = folder / "files.f"
    write_files(files, arguments.models, design, bench)
    command = arguments.simulate.replace("{files}", str(files))
    print(f"crosscheck: {name}, {title}: {len(runs)} runs")

    def one(run):
        test, plusargs = run
        log = folder / f"{test}.log"
        plusargs = [word for word in plusargs if not word.startswith("+case_dir=")]
        status = simulate(command, plusargs + [f"+case_dir={Path(cases_dir).resolve()}"], log, arguments.timeout)
        verdict, failures = read_log(log, test)
        state = "did not finish" if verdict is None else "BENCH PASS" if verdict == "pass" else "BENCH FAIL"
        print(f"crosscheck: {name} {test}: {state}, {len(failures)} failing checks (exit {status})", flush=True)
        return test, (verdict, failures, status)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        return dict(pool.map(one, runs))


def bench_runs(design):
    """Runs of a design's bench: the first +test of each entry, and the entry's plusargs."""
    runs = []
    for entry in json.loads(Path(design).read_text())["bench"]["plusargs"]:
        words = shlex.split(entry)
        names = [word.split("=", 1)[1] for word in words if word.startswith("+test=")]
        if len(names) != 1:
            raise ValueError(f"{design}: run without one +test: {entry}")
        runs.append((names[0], words))
    return runs


def finished(name, results):
    problems = []
    for run, (verdict, _, status) in results.items():
        if verdict is None:
            problems.append(f"{name} {run}: no closing BENCH line (exit {status}), see {name}/{run}.log")
        elif (verdict == "pass") != (status == 0):
            problems.append(f"{name} {run}: BENCH {verdict.upper()} but exit status {status}")
    if not any(verdict == "fail" for verdict, _, _ in results.values()):
        problems.append(f"{name}: every run passes")
    return problems


def judge_old_bench(results):
    """Crossing a: every failing check of the 2.0 bench is an ID read or a read of an unlisted word."""
    problems = finished("a", results)
    kinds = {"id": 0, "unlisted": 0}
    for run, (_, failures, _) in sorted(results.items()):
        labels = [classify_old(text) for text in failures]
        counts = {label: labels.count(label) for label in ("id", "unlisted", "stop")}
        for label in kinds:
            kinds[label] += counts[label]
        other = [text for text, label in zip(failures, labels) if label is None]
        if failures:
            print(f"crosscheck: a {run}: {counts['id']} ID read, {counts['unlisted']} unlisted read, "
                  f"{len(other)} other" + (", stopped at the error limit" if counts["stop"] else ""))
        for text in other:
            problems.append(f"a {run}: not an ID read or a read of an unlisted word: {text}")
    for label, title in (("id", "ID read"), ("unlisted", "read of an unlisted word")):
        if kinds[label] == 0:
            problems.append(f"a: no {title} failed")
    return problems


def judge_new_bench(results):
    """Crossing b: the 2.1 bench fails, its ID reads and its checks of unlisted addresses among the failures."""
    problems = finished("b", results)
    kinds = {"ID read": 0, "unlisted": 0}
    for run, (_, failures, _) in sorted(results.items()):
        labels = ["unlisted" if text.startswith("unlisted") else "ID read" if "ID read" in text else None
                  for text in failures]
        counts = {kind: labels.count(kind) for kind in kinds}
        for kind in kinds:
            kinds[kind] += counts[kind]
        if failures:
            stopped = STOP in failures
            other = labels.count(None) - stopped
            print(f"crosscheck: b {run}: {counts['ID read']} ID read, {counts['unlisted']} unlisted address, "
                  f"{other} other" + (", stopped at the error limit" if stopped else ""))
    for kind, count in kinds.items():
        if count == 0:
            problems.append(f"b: no {kind} check failed")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Run each release's bench on the other release's design.")
    parser.add_argument("--simulate", required=True, help="simulator command, with {files} for the file list")
    parser.add_argument("--models", nargs="*", default=[], help="kit models that every design needs")
    parser.add_argument("--old-design", required=True, help="file list of the 2.0 design (RTL or netlists)")
    parser.add_argument("--new-design", required=True, help="file list of the 2.1 design (RTL or netlists)")
    parser.add_argument("--old-bench", required=True)
    parser.add_argument("--new-bench", required=True)
    parser.add_argument("--old-cases", required=True)
    parser.add_argument("--new-cases", required=True)
    parser.add_argument("--old-runs", required=True, help="design description whose runs the 2.0 bench makes")
    parser.add_argument("--new-runs", required=True, help="design description whose runs the 2.1 bench makes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run may take")
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()

    try:
        old_runs = bench_runs(arguments.old_runs)
        new_runs = bench_runs(arguments.new_runs)
        old_bench = cross("a", "2.0 bench on the 2.1 design", arguments, arguments.new_design, arguments.old_bench,
                          arguments.old_cases, old_runs)
        new_bench = cross("b", "2.1 bench on the 2.0 design", arguments, arguments.old_design, arguments.new_bench,
                          arguments.new_cases, new_runs)
    except (OSError, ValueError, KeyError) as error:
        print(f"crosscheck: cannot run: {error}")
        print("CROSSCHECK FAIL")
        return 1

    problems = judge_old_bench(old_bench) + judge_new_bench(new_bench)
    for problem in problems:
        print(f"crosscheck: {problem}")
    print("CROSSCHECK FAIL" if problems else "CROSSCHECK PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
