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
sys.path.insert(0, str(ROOT / "model"))

import dmu_model as model
from gen_cases import read_hex

ID_OLD = 0x444D5501
ID_NEW = 0x444D5502

# Case folder of each run, as the bench loads them
RUN_CASES = {
    "workload": "workload", "skew": "workload", "resync": "workload", "cutline": "workload",
    "underrun": "workload", "backtoback": "workload", "shortline": "workload",
    "edges": "edges", "commit": "commit", "presetn": "reset", "core_reset": "reset",
}

HEX12 = "([0-9a-f]{12})"
CODE = re.compile(rf"slice (\d+) frame (\d+) line (\d+) group (\d+): expected {HEX12}, got {HEX12}$")
MIXED = re.compile(rf"slice (\d+) frame (\d+) line (\d+) group (\d+) word \d+: got {HEX12}, "
                   rf"neither the corrected {HEX12} nor the uncorrected {HEX12}$")
EARLY = re.compile(rf"slice (\d+) frame (\d+) line (\d+) group (\d+) word \d+: missing although later words "
                   rf"were present, expected {HEX12}, got {HEX12}$")
SETS = re.compile(rf"slice (\d+) frame (\d+) line (\d+): group (\d+) got {HEX12}, set A expects {HEX12}; "
                  rf"group (\d+) got {HEX12}, set B expects {HEX12}$")
MATCHES = re.compile(r"slice (\d+) frame (\d+) line (\d+): matches set ([AB])$")
ID_READS = (re.compile(r"register 000 reads ([0-9a-f]{8}), expected ([0-9a-f]{8}) under mask ffffffff$"),
            re.compile(r": 000 reads ([0-9a-f]{8}) with apb_slverr 0, expected ([0-9a-f]{8})$"))
STOP = "too many errors, ending the run"


class Case:
    """Rendered levels of a case folder's lines."""

    def __init__(self, folder):
        self.frames, self.lines = read_hex(folder / "meta.hex", 8, 2)
        total = self.frames * self.lines
        names = ["config.hex"] + (["config_b.hex"] if (folder / "config_b.hex").exists() else [])
        self.configs = [model.decode_config(read_hex(folder / name, 8, len(model.CONFIG_NAMES))) for name in names]
        self.pixels = read_hex(folder / "pixels.hex", 15, total * model.SLICES * model.BEATS)

    def levels(self, set_index, frame, number, k, group):
        n = (frame % self.frames) * self.lines + number % self.lines
        streams = []
        for s in range(model.SLICES):
            start = (n * model.SLICES + s) * model.BEATS
            streams.append(model.beat_pixels(self.pixels[start:start + model.BEATS]))
        left, right = model.halos(streams, k)
        taps = model.window(streams[k], left, right, group)
        config = self.configs[set_index]
        return [model.emitter(config, number % 2, lane, taps, (None,) * 4).level for lane in range(model.LANES)]


def black_only(case, set_index, frame, number, k, group, want, got):
    """Every lane that differs is rendered at level 0 and was sent as code 0."""
    levels = case.levels(set_index, frame, number, k, group)
    differing = [lane for lane in range(model.LANES)
                 if (want >> (12 * lane)) & 0xFFF != (got >> (12 * lane)) & 0xFFF]
    return bool(differing) and all(levels[lane] == 0 and (got >> (12 * lane)) & 0xFFF == 0 for lane in differing)


def classify_old(run, text, cases):
    """Kind of a failing check of the 1.0 bench on the 1.1 design: black, black A, black B, id, stop or None.

    A line of the commit run that matches neither set is black A (or B) when it differs from set A
    (or B) only at black emitters.
    """
    if text == STOP:
        return "stop"
    for pattern in ID_READS:
        match = pattern.search(text)
        if match:
            read, expected = (int(value, 16) for value in match.groups())
            return "id" if (read, expected) == (ID_NEW, ID_OLD) else None
    case = cases.get(RUN_CASES.get(run))
    if case is None:
        return None
    for pattern, order in ((CODE, (4, 5)), (MIXED, (5, 4)), (EARLY, (4, 5))):
        match = pattern.fullmatch(text)
        if match:
            k, frame, number, group = (int(value) for value in match.groups()[:4])
            want, got = (int(match.group(index + 1), 16) for index in order)
            return "black" if black_only(case, 0, frame, number, k, group, want, got) else None
    match = SETS.fullmatch(text)
    if match:
        k, frame, number = (int(value) for value in match.groups()[:3])
        for set_index, first in ((0, 3), (1, 6)):
            group, got, want = int(match.group(first + 1)), int(match.group(first + 2), 16), int(match.group(first + 3), 16)
            if black_only(case, set_index, frame, number, k, group, want, got):
                return "black " + "AB"[set_index]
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
        status = simulate(command, plusargs + [f"+case_dir={Path(cases_dir).resolve()}"], log, arguments.timeout)
        verdict, failures = read_log(log, test)
        state = "did not finish" if verdict is None else "BENCH PASS" if verdict == "pass" else "BENCH FAIL"
        print(f"crosscheck: {name} {test}: {state}, {len(failures)} failing checks (exit {status})", flush=True)
        return test, (verdict, failures, status)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        return dict(pool.map(one, runs))


def bench_runs(design):
    """Runs of the design's bench: name and plusargs of each entry."""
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


def judge_old_bench(results, cases):
    """Crossing a: every failing check of the 1.0 bench is a black emitter or the ID read."""
    problems = finished("a", results)
    kinds = {"black": 0, "id": 0}
    for run, (_, failures, _) in sorted(results.items()):
        labels = [classify_old(run, text, cases) for text in failures]

        # A frame of the commit run that matches no single set lists its other lines too. Such a
        # line counts as black when all the frame's black lines take the set that it matches; a
        # frame whose lines take both sets counts as other.
        black_sets = {}
        for text, label in zip(failures, labels):
            if label and label.startswith("black "):
                black_sets.setdefault(SETS.fullmatch(text).group(2), set()).add(label[-1])
        for index, text in enumerate(failures):
            neither = SETS.fullmatch(text)
            single = MATCHES.fullmatch(text)
            if neither:
                frame, taken = neither.group(2), (labels[index] or " ")[-1]
            elif single:
                frame, taken = single.group(2), single.group(4)
            else:
                continue
            labels[index] = "black" if black_sets.get(frame) == {taken} else None

        counts = {label: labels.count(label) for label in ("black", "id", "stop")}
        for label in ("black", "id"):
            kinds[label] += counts[label]
        other = [text for text, label in zip(failures, labels) if label is None]
        if failures:
            print(f"crosscheck: a {run}: {counts['black']} black emitter, {counts['id']} ID read, "
                  f"{len(other)} other" + (", stopped at the error limit" if counts["stop"] else ""))
        for text in other:
            problems.append(f"a {run}: not a black emitter or the ID read: {text}")
    for label, title in (("black", "black emitter"), ("id", "ID read")):
        if kinds[label] == 0:
            problems.append(f"a: no {title} failed")
    return problems


def judge_new_bench(results):
    """Crossing b: the 1.1 bench fails, its black-emitter and ID checks among the failures."""
    problems = finished("b", results)
    kinds = {"black emitter check": 0, "ID read": 0}
    for run, (_, failures, _) in sorted(results.items()):
        counts = {kind: sum(kind in text for text in failures) for kind in kinds}
        for kind in kinds:
            kinds[kind] += counts[kind]
        if failures:
            stopped = STOP in failures
            other = len(failures) - sum(counts.values()) - stopped
            print(f"crosscheck: b {run}: {counts['black emitter check']} black emitter, {counts['ID read']} ID read, "
                  f"{other} other" + (", stopped at the error limit" if stopped else ""))
    for kind, count in kinds.items():
        if count == 0:
            problems.append(f"b: no {kind} failed")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Run each release's bench on the other release's design.")
    parser.add_argument("--simulate", required=True, help="simulator command, with {files} for the file list")
    parser.add_argument("--models", nargs="*", default=[], help="kit models that every design needs")
    parser.add_argument("--old-design", required=True, help="file list of the 1.0 design (RTL or netlists)")
    parser.add_argument("--new-design", required=True, help="file list of the 1.1 design (RTL or netlists)")
    parser.add_argument("--old-bench", required=True)
    parser.add_argument("--new-bench", required=True)
    parser.add_argument("--old-cases", required=True)
    parser.add_argument("--new-cases", required=True)
    parser.add_argument("--design", required=True, help="design description whose bench runs are taken")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run may take")
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()

    try:
        runs = bench_runs(arguments.design)
        cases = {name: Case(Path(arguments.old_cases) / name) for name in sorted(set(RUN_CASES.values()))}
        old_bench = cross("a", "1.0 bench on the 1.1 design", arguments, arguments.new_design, arguments.old_bench,
                          arguments.old_cases, runs)
        new_bench = cross("b", "1.1 bench on the 1.0 design", arguments, arguments.old_design, arguments.new_bench,
                          arguments.new_cases, runs)
    except (OSError, ValueError, KeyError) as error:
        print(f"crosscheck: cannot run: {error}")
        print("CROSSCHECK FAIL")
        return 1

    problems = judge_old_bench(old_bench, cases) + judge_new_bench(new_bench)
    for problem in problems:
        print(f"crosscheck: {problem}")
    print("CROSSCHECK FAIL" if problems else "CROSSCHECK PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
