#!/usr/bin/env python3
"""Replay of surviving mutants in the lockstep benches"""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lockstep  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Release 2.0's survivors of the sign-off mutant check, written as RTL edits of the gated RTL. Each
# edit is (line, text as it stands, text of the mutant); the mutant acts only where mutant_on is set,
# which holds in the instance that the draw mutated (below u_new of the bench) and nowhere else.
# A register that "is never reset" keeps its clock in reset, as in the mutated netlist. The levels are
# tried in turn until one catches the mutant. "expect" is caught or missed; a missed mutant stays
# listed, and a run that names it fails until a bench catches it.
MUTANTS = {
    "slice16": {
        "file": "rtl/dmu_slice_regs.sv",
        "instances": {"slice": ["u_slice_regs"], "top": [f"u_slice{k}.u_slice_regs" for k in range(4)]},
        "edits": [
            (89, "begin : g_shadow_recip",
             "begin : g_shadow_recip\n    wire recip_rst_n = rst_n || (mutant_on && k == 1);"),
            (90, "negedge rst_n", "negedge recip_rst_n"),
            (91, "if (!rst_n)", "if (!recip_rst_n)"),
        ],
        "expect": "caught",
    },
    "slice27": {
        "file": "rtl/dmu_pixel_in.sv",
        "instances": {"slice": ["u_pixel_in"], "top": [f"u_slice{k}.u_pixel_in" for k in range(4)]},
        "edits": [
            (444, "    end", "    end else if (mutant_on) begin\n      right_early_q[13] <= !right_early_q[13];\n    end"),
        ],
        "expect": "caught",
    },
    "slice29": {
        "file": "rtl/dmu_slice_regs.sv",
        "instances": {"slice": ["u_slice_regs"], "top": [f"u_slice{k}.u_slice_regs" for k in range(4)]},
        "edits": [
            (193, ".enable(stage_enable[g] || !rst_n)", ".enable(stage_enable[g] || !rst_n || (mutant_on && g == 0))"),
        ],
        "expect": "caught",
    },
    "slice26": {
        # Release 3.2's draw: the top no longer sends a left halo in the clock in which a line start
        # waits for group 0, and the slice's lockstep bench, which sends halos at random, misses it too
        "file": "rtl/dmu_pixel_in.sv",
        "instances": {"slice": ["u_pixel_in"], "top": [f"u_slice{k}.u_pixel_in" for k in range(4)]},
        "edits": [
            (374, "halo_left_q && !left_used && left_open", "halo_left_q && (!left_used || mutant_on) && left_open"),
        ],
        "expect": "missed",
    },
    "slice110": {
        "file": "rtl/dmu_pixel_in.sv",
        "instances": {"slice": ["u_pixel_in"], "top": [f"u_slice{k}.u_pixel_in" for k in range(4)]},
        "edits": [
            (45, "logic        frame_start_q;",
             "logic        frame_start_q;\n  logic        frame_start_reset_q;\n  logic        frame_start_free_q;\n"
             "  always_ff @(posedge clk) frame_start_free_q <= pix_frame_start;\n"
             "  assign frame_start_q = mutant_on ? frame_start_free_q : frame_start_reset_q;"),
            (60, "frame_start_q <= 1'b0;", "frame_start_reset_q <= 1'b0;"),
            (68, "frame_start_q <= pix_frame_start;", "frame_start_reset_q <= pix_frame_start;"),
        ],
        "expect": "missed",
    },
    "top7": {
        "file": "rtl/dmu_apb_bridge.sv",
        "instances": {"top": ["u_apb_bridge"]},
        "edits": [
            (110, "!core_ready_seen && timer", "(!core_ready_seen || mutant_on) && timer"),
        ],
        "expect": "missed",
    },
    "top15": {
        "file": "rtl/dmu_bank.sv",
        "instances": {"top": ["u_slice1.g_bank[0].u_bank"]},
        "edits": [
            (16, "logic        read_issued_q;",
             "logic        read_issued_q;\n  logic        read_fresh_reset_q;\n  logic        read_fresh_free_q;\n"
             "  always_ff @(posedge clk) read_fresh_free_q <= read_issued_q;\n"
             "  assign read_fresh = mutant_on ? read_fresh_free_q : read_fresh_reset_q;"),
            (44, "read_fresh <= 1'b0;", "read_fresh_reset_q <= 1'b0;"),
            (47, "read_fresh <= read_issued_q;", "read_fresh_reset_q <= read_issued_q;"),
        ],
        "expect": "missed",
    },
    "top24": {
        "file": "rtl/dmu_slice_regs.sv",
        "instances": {"top": ["u_slice2.u_slice_regs"]},
        "edits": [
            (181, "logic [39:0]  map_q;", "logic [39:0]  map_q;\n  wire          map_rst_n = rst_n || mutant_on;"),
            (199, "negedge rst_n", "negedge map_rst_n"),
            (200, "if (!rst_n)", "if (!map_rst_n)"),
        ],
        "expect": "missed",
    },
    "top30": {
        "file": "rtl/dmu_correct_lane.sv",
        "instances": {"top": ["u_slice0.g_lane[1].u_correct"]},
        "edits": [
            (83, "(scaled >= 28'd65536)", "((scaled ^ {23'd0, mutant_on, 4'd0}) >= 28'd65536)"),
        ],
        "expect": "missed",
    },
    "top93": {
        "file": "rtl/dmu_top.sv",
        "instances": {"top": [""]},
        "edits": [
            (174, "assign valid_in = cfg_valid[k-1];", "assign valid_in = (mutant_on && k == 3) ? 1'b1 : cfg_valid[k-1];"),
            (463, ".cfg_valid(cfg_valid[2])", ".cfg_valid(cfg_valid[2] || mutant_on)"),
        ],
        "expect": "missed",
    },
    "top96": {
        "file": "rtl/dmu_pixel_in.sv",
        "instances": {"top": ["u_slice0.u_pixel_in"]},
        "edits": [
            (47, "logic        halo_left_q;",
             "logic        halo_left_q;\n  logic        halo_left_flop_q;\n"
             "  assign halo_left_q = halo_left_flop_q ^ mutant_on;"),
            (62, "halo_left_q <= 1'b0;", "halo_left_flop_q <= 1'b0;"),
            (70, "halo_left_q <= halo_left_valid;", "halo_left_flop_q <= halo_left_valid;"),
        ],
        "expect": "missed",
    },
    "top104": {
        "file": "rtl/dmu_pixel_in.sv",
        "instances": {"top": ["u_slice3.u_pixel_in"]},
        "edits": [
            (423, "line_beat_q == LINE_BEATS - 8'd1;", "(line_beat_q == LINE_BEATS - 8'd1 || mutant_on);"),
        ],
        "expect": "missed",
    },
}


def write_rtl(name, mutant, level, folder, active):
    """Copy rtl/ into FOLDER with the mutant's edits, acting in the listed instances when ACTIVE."""
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    path = folder / mutant["file"]
    lines = path.read_text().split("\n")
    for number, old, new in mutant["edits"]:
        if old not in lines[number - 1]:
            sys.exit(f"mutant_replay: {name}: line {number} of {mutant['file']} does not hold '{old}'")
        lines[number - 1] = lines[number - 1].replace(old, new, 1)

    # Declare mutant_on after the port list, before any use
    header = next((i for i, line in enumerate(lines) if line.strip() == ");"), None)
    if header is None:
        sys.exit(f"mutant_replay: {name}: no end of the port list in {mutant['file']}")
    bench = lockstep.BENCH_TOPS[level]
    paths = [f"{bench}.u_new" + (f".{instance}" if instance else "") for instance in mutant["instances"][level]]
    test = " || ".join(f'$sformatf("%m") == "{p}"' for p in paths) if active else "1'b0"
    lines[header] += f"\n\n  bit mutant_on = {test};"
    path.write_text("\n".join(lines))
    return folder / "rtl"


def write_files(base, rtl, out):
    """The lockstep file list with the gated RTL taken from the mutated copy."""
    text = pathlib.Path(base).read_text()
    text, count = re.subn(r"^rtl/", f"{rtl}/", text, flags=re.M)
    if count == 0:
        sys.exit(f"mutant_replay: {base} lists no file of rtl/")
    out.write_text(text)
    return out


def mismatches(log):
    """The mismatch count of the bench's closing summary, or None without one."""
    found = re.findall(r"^lockstep: \d+ clocks, .* (\d+) mismatches$", log.read_text(errors="replace"), re.M)
    return int(found[-1]) if found else None


def replay(args, name, mutant, level, seed, cycles, folder, active):
    rtl = write_rtl(name, mutant, level, folder, active)
    files = write_files(args.files, rtl, folder / "files.f")
    log = folder / "sim.log"
    verdict = lockstep.run_lockstep(args.simulate, str(files), level, seed, cycles, log, args.timeout)
    return verdict, mismatches(log) if log.exists() else None, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--files", required=True, help="file list of the lockstep benches")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--cycles", action="append", default=[], help="LEVEL=CLOCKS")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="*", help="mutants to replay; by default those listed as caught")
    args = parser.parse_args()

    names = args.names or [name for name, mutant in MUTANTS.items() if mutant["expect"] == "caught"]
    unknown = [name for name in names if name not in MUTANTS]
    if unknown:
        sys.exit(f"mutant_replay: unknown mutants {' '.join(unknown)}")
    cycles = dict(item.split("=", 1) for item in args.cycles)
    out = pathlib.Path(args.out).resolve()
    started = time.time()

    # Run every seed of a level side by side, one level after the other
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        pending = {name: list(MUTANTS[name]["instances"]) for name in names}
        while any(pending.values()):
            jobs = []
            for name, levels in pending.items():
                if not levels:
                    continue
                level = levels[0]
                for seed in args.seeds:
                    folder = out / name / f"{level}_seed{seed}"
                    jobs.append((name, level, seed, pool.submit(replay, args, name, MUTANTS[name], level, seed,
                                                                cycles[level], folder, True)))
            for name, level, seed, future in jobs:
                verdict, count, log = future.result()
                print(f"mutant_replay: {name} {level} seed {seed}: {verdict}, {count} mismatches", flush=True)
                results.setdefault(name, []).append((level, seed, verdict, count, log))
            for name in pending:
                if not pending[name]:
                    continue
                level = pending[name].pop(0)
                if any(r[2] != "pass" for r in results[name] if r[0] == level):
                    pending[name] = []

        # Rerun the first catching seed with the mutant off, which must pass, so that the catch comes from
        # the mutant and not from the edit
        controls = {}
        for name in names:
            caught = [r for r in results[name] if r[2] == "fail" and r[3]]
            if caught:
                level, seed = caught[0][0], caught[0][1]
                folder = out / name / f"{level}_seed{seed}_off"
                controls[name] = (level, seed, pool.submit(replay, args, name, MUTANTS[name], level, seed,
                                                           cycles[level], folder, False))

        passed = failed = 0
        for name in names:
            runs = results[name]
            # A failing run without mismatches did not reach its traffic, which is no answer either
            broken = [r for r in runs if r[2] not in ("pass", "fail") or (r[2] == "fail" and not r[3])]
            caught = [r for r in runs if r[2] == "fail" and r[3]]
            if broken:
                level, seed, verdict, _, log = broken[0]
                outcome = f"no answer, {level} seed {seed}: {verdict} (see {log})"
            elif caught:
                level, seed, _, count, _ = caught[0]
                outcome = f"caught by the {level} bench, seed {seed}, {count} mismatches"
                verdict = controls[name][2].result()[0]
                if verdict != "pass":
                    outcome = f"no answer: the run with the mutant off gives {verdict}"
            else:
                outcome = "missed by " + ", ".join(f"{r[0]} seed {r[1]}" for r in runs)
            good = outcome.startswith("caught")
            print(f"mutant_replay: {name}: {'' if good else 'FAIL '}{outcome} (listed as {MUTANTS[name]['expect']})",
                  flush=True)
            if good:
                passed += 1
            else:
                failed += 1

    print(f"mutant_replay: {passed} caught, {failed} not caught or not run, in {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
