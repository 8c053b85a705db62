#!/usr/bin/env python3
"""Mutants of the register map decode"""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Byte addresses of the register map, and the first and last word of each gap in it
LISTED = [0x000, 0x004, 0x008, 0x00C, 0x010, 0x020, 0x024, 0x028, 0x030, 0x034, 0x038, 0x03C, 0x040, 0x044,
          0x050, 0x054, 0x058, 0x05C, 0x060, 0x064, 0x070, 0x074]
GAP_EDGES = [0x014, 0x01C, 0x02C, 0x048, 0x04C, 0x068, 0x06C, 0x078, 0xFFC]

BRIDGE = "rtl/dmu_apb_bridge.sv"
REGS = "rtl/dmu_regs.sv"
DECODE = re.compile(r"(case \(addr\)\s*)([^:]*?)(: listed = 1'b1;)")
SLVERR = "slverr_q <= !held_listed;"
ID_NEW = "32'h444D_5503"
ID_OLD = "32'h444D_5502"


class Unusable(Exception):
    pass


def decode_words(text):
    match = DECODE.search(text)
    if not match:
        raise Unusable(f"no decode list in {BRIDGE}")
    return match, [int(word, 16) for word in re.findall(r"10'h([0-9A-Fa-f]+)", match.group(2))]


def with_words(text, words):
    match, _ = decode_words(text)
    items = ", ".join(f"10'h{word:03X}" for word in words)
    return text[:match.start(2)] + items + text[match.end(2):]


def replace_once(text, old, new, name):
    if text.count(old) != 1:
        raise Unusable(f"'{old}' is in {name} {text.count(old)} times, expected once")
    return text.replace(old, new)


def mutants(id_runs, runs):
    """Name, change, file, edit and runs of each mutant."""
    table = []
    for address in LISTED:
        table.append((f"drop_{address:03x}", f"{address:03X} taken out of the map", BRIDGE,
                      lambda text, word=address >> 2: with_words(text, [w for w in decode_words(text)[1] if w != word]),
                      runs))
    for address in GAP_EDGES:
        table.append((f"add_{address:03x}", f"{address:03X} added to the map", BRIDGE,
                      lambda text, word=address >> 2: with_words(text, decode_words(text)[1] + [word]), runs))
    table.append(("error_low", "apb_slverr of a served access held at 0", BRIDGE,
                  lambda text: replace_once(text, SLVERR, "slverr_q <= 1'b0;", BRIDGE), runs))
    table.append(("error_high", "apb_slverr of a served access held at 1", BRIDGE,
                  lambda text: replace_once(text, SLVERR, "slverr_q <= 1'b1;", BRIDGE), runs))
    table.append(("id_2", "ID back to 0x444D5502", REGS,
                  lambda text: replace_once(text, ID_NEW, ID_OLD, REGS), sorted(set(runs) | set(id_runs))))
    return table


def design_files(tree, rtl):
    """The RTL of both levels' file lists, from the tree's lists, in the copy rtl."""
    names = []
    for listing in ("rtl/slice.f", "rtl/top.f"):
        for line in (tree / listing).read_text().splitlines():
            line = line.strip()
            if line and not line.startswith(("#", "//")) and line not in names:
                names.append(line)
    return [rtl / name for name in names]


def write_files(folder, models, tree, bench):
    rtl = folder / "rtl"
    paths = list(models) + design_files(tree, rtl) + [bench]
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise Unusable(f"missing {', '.join(missing)}")
    files = folder / "files.f"
    files.write_text("-nospecify\n+define+FUNCTIONAL\n" + "".join(f"{Path(path).resolve()}\n" for path in paths))
    return files


def run_bench(command, files, run, cases, log, timeout):
    """Verdict of one run: pass, fail, hang or an error text."""
    words = shlex.split(command.replace("{files}", str(files)).replace("{top}", "dmu_tb").replace("{seed}", "1"))
    words += [f"+test={run}", f"+case_dir={cases}"]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            return "hang"
    lines = log.read_text(errors="replace").splitlines()
    if not any(line.startswith(f"{run}: seed ") for line in lines):
        return f"did not start (exit {status}), see {log}"
    closing = [line for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    if closing and closing[-1].startswith("BENCH PASS") and status == 0:
        return "pass"
    return "fail"


def first_error(log):
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("ERROR "):
            return line
    return ""


def try_mutant(arguments, tree, name, path, edit, runs):
    """Runs of one copy of the tree's RTL; returns {run: verdict} and the first error of a failing run."""
    folder = Path(arguments.out) / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree(tree / "rtl", folder / "rtl")
    if edit:
        target = folder / path
        original = target.read_text()
        changed = edit(original)
        if changed == original:
            raise Unusable(f"{name}: the edit changed nothing in {path}")
        target.write_text(changed)
    files = write_files(folder, arguments.models, tree, tree / "tb/dmu_tb.sv")
    verdicts = {}
    detail = ""
    for run in runs:
        log = folder / f"{run}.log"
        verdicts[run] = run_bench(arguments.simulate, files, run, tree / "tests/cases", log, arguments.timeout)
        if verdicts[run] == "fail" and not detail:
            detail = first_error(log)
    return verdicts, detail


def main():
    parser = argparse.ArgumentParser(description="Write each mutant of the decode into a copy of the RTL and run the bench.")
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {seed}")
    parser.add_argument("--models", nargs="*", default=[], help="kit models that the design needs")
    parser.add_argument("--tree", required=True, help="patched tree with rtl, tb and tests/cases")
    parser.add_argument("--runs", nargs="+", default=["unlisted"], help="runs for every mutant")
    parser.add_argument("--id-runs", nargs="*", default=["edges", "presetn", "apb_reset"],
                        help="runs added for the mutant of ID")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run may take")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    tree = Path(arguments.tree).resolve()
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Check that the tree holds the decode that the mutants edit
    try:
        _, words = decode_words((tree / BRIDGE).read_text())
        if sorted(words) != [address >> 2 for address in LISTED]:
            raise Unusable(f"the decode in {BRIDGE} lists {len(words)} words, not the register map")
        table = mutants(arguments.id_runs, arguments.runs)
        all_runs = sorted({run for entry in table for run in entry[4]})
        print(f"decode-mutants: {len(table)} mutants, runs {' '.join(arguments.runs)}, "
              f"ID mutant also {' '.join(arguments.id_runs)}", flush=True)

        # The unchanged copy must pass every run
        print(f"decode-mutants: unchanged RTL, runs {' '.join(all_runs)}", flush=True)
        verdicts, _ = try_mutant(arguments, tree, "unchanged", None, None, all_runs)
    except (OSError, Unusable) as error:
        print(f"decode-mutants: cannot run: {error}")
        print("DECODE MUTANTS FAIL")
        return 1
    if any(verdict != "pass" for verdict in verdicts.values()):
        print(f"decode-mutants: the unchanged RTL does not pass: {verdicts}")
        print("DECODE MUTANTS FAIL")
        return 1
    print("decode-mutants: unchanged RTL passes", flush=True)

    # Every mutant in its own copy
    results = {}
    done = 0

    def one(entry):
        name, change, path, edit, runs = entry
        try:
            verdicts, detail = try_mutant(arguments, tree, name, path, edit, runs)
        except (OSError, Unusable) as error:
            verdicts, detail = {run: f"cannot run: {error}" for run in runs}, ""
        return name, change, verdicts, detail

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, change, verdicts, detail in pool.map(one, table):
            done += 1
            failing = [run for run, verdict in verdicts.items() if verdict in ("fail", "hang")]
            broken = [f"{run}: {verdict}" for run, verdict in verdicts.items() if verdict not in ("pass", "fail", "hang")]
            state = "cannot run" if broken else "caught" if failing else "survived"
            results[name] = (change, state, failing, detail, broken)
            print(f"decode-mutants: [{done}/{len(table)}] {name}: {state}"
                  + (f" by {', '.join(failing)}" if failing else "") + (f"; {'; '.join(broken)}" if broken else ""),
                  flush=True)

    # Table of verdicts
    report = Path(arguments.out) / "verdicts.txt"
    with open(report, "w") as handle:
        for name, (change, state, failing, detail, broken) in results.items():
            handle.write(f"{name}\t{change}\t{state}\t{','.join(failing)}\t{detail or '; '.join(broken)}\n")
    counts = {state: sum(result[1] == state for result in results.values()) for state in ("caught", "survived", "cannot run")}
    print(f"decode-mutants: {counts['caught']} caught, {counts['survived']} survived, "
          f"{counts['cannot run']} could not run, in {time.time() - started:.0f} s; table in {report}")
    for name, (change, state, _, _, _) in results.items():
        if state != "caught":
            print(f"decode-mutants: {name} ({change}) {state}")
    failed = counts["survived"] or counts["cannot run"]
    print("DECODE MUTANTS FAIL" if failed else "DECODE MUTANTS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
