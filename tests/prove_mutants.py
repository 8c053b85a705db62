#!/usr/bin/env python3
"""Proofs of the mutants that survive the testbench."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONTEXT = "tests/mutant_context.sv"
CONTEXT_NEEDS = ["rtl/dmu_sync.sv", "rtl/dmu_clock_gate.sv", "rtl/dmu_reset_sync.sv", "rtl/dmu_line_timing.sv",
                 "rtl/dmu_pixel_dist.sv", "rtl/dmu_pixel_in.sv", "rtl/dmu_bank_ctrl.sv"]

# Each mutant: the module and its file, the edits (line, text as it stands, text of the mutant), the
# other files that the proof reads, the clocks, the proof (paired: register by register; reset: free
# registers from the reset), what registers without reset may power up as, and the verdict it must
# give. A mutant with slices is proved in the top's surroundings of each of those slices
# (tests/mutant_context.sv), and one with another top inside the whole slice. Names and lines are
# those of release 2.0's draw on the gated RTL, with the release 1.x names of the same change above.
GATE = "rtl/dmu_clock_gate.sv"
BOXES = "tests/mutant_boxes.sv"
with open(os.path.join(ROOT, "rtl/slice.f")) as handle:
    SLICE_FILES = [BOXES] + [f"rtl/{name}" for name in handle.read().split()]
SLICE_RESET = SLICE_FILES + ["rtl/dmu_reset_sync.sv", "tests/mutant_slice_reset.sv"]

# Registers that lose their reset and keep their clock: read_fresh of a bank (top 15) and map_q (top 24)
READ_FRESH_FREE = [(44, "read_fresh <= 1'b0;", ""),
                   (47, "read_fresh <= read_issued_q;", ""),
                   (17, "logic        capture_clk;",
                    "logic        capture_clk;\n  always_ff @(posedge clk) read_fresh <= read_issued_q;")]
MAP_FREE = [(199, "always_ff @(posedge stage_clk[0] or negedge rst_n) begin", "always_ff @(posedge stage_clk[0]) begin"),
            (200, "if (!rst_n) begin", "if (1'b0) begin")]

MUTANTS = {
    # Release 1.0's top 6 and release 1.1's top 29
    "top30": {
        "module": "dmu_correct_lane",
        "file": "rtl/dmu_correct_lane.sv",
        "edits": [(83, "(scaled >= 28'd65536)", "((scaled ^ 28'h10) >= 28'd65536)")],
        "clocks": ["clk"],
        "proof": "paired",
        "expect": "equivalent",
    },
    # Release 1.x's top 8
    "top7": {
        "module": "dmu_apb_bridge",
        "file": "rtl/dmu_apb_bridge.sv",
        "needs": ["rtl/dmu_sync.sv"],
        "edits": [(110, "state == WAIT_CORE && !core_ready_seen && timer == 5'd0",
                   "state == WAIT_CORE && 1'b1 && timer == 5'd0")],
        "clocks": ["pclk", "clk"],
        "resets": ["presetn=0", "rst_n=0"],
        "proof": "reset",
        "expect": "open",
    },
    # Release 1.x's top 108
    "top104": {
        "module": "dmu_pixel_in",
        "file": "rtl/dmu_pixel_in.sv",
        "edits": [(423, "beat_q && !start && line_beat_q == LINE_BEATS - 8'd1", "beat_q && !start && 1'b1")],
        "slices": [3],
        "clocks": ["clk"],
        "resets": ["rst_n=0"],
        "proof": "reset",
        "expect": "open",
    },
    # Alone, the bank and the configuration registers show the register's old value from the start of
    # reset to the next clock, and the whole slice shows it after a reset pulse with no clock in it
    "top15": {
        "module": "dmu_bank",
        "file": "rtl/dmu_bank.sv",
        "needs": [BOXES, GATE],
        "edits": READ_FRESH_FREE,
        "clocks": ["clk"],
        "resets": ["rst_n=0"],
        "proof": "reset",
        "expect": "not equivalent",
    },
    "top24": {
        "module": "dmu_slice_regs",
        "file": "rtl/dmu_slice_regs.sv",
        "needs": [GATE],
        "edits": MAP_FREE,
        "clocks": ["clk"],
        "resets": ["rst_n=0"],
        "proof": "reset",
        "expect": "not equivalent",
    },
    "top15_slice": {
        "module": "dmu_bank",
        "top": "dmu_slice",
        "file": "rtl/dmu_bank.sv",
        "needs": SLICE_FILES,
        "edits": READ_FRESH_FREE,
        "clocks": ["clk"],
        "resets": ["rst_n=0"],
        "proof": "reset",
        "unset": "coupled",
        "expect": "open",
    },
    "top24_slice": {
        "module": "dmu_slice_regs",
        "top": "dmu_slice",
        "file": "rtl/dmu_slice_regs.sv",
        "needs": SLICE_FILES,
        "edits": MAP_FREE,
        "clocks": ["clk"],
        "resets": ["rst_n=0"],
        "proof": "reset",
        "unset": "coupled",
        "expect": "not equivalent",
    },
    # Top 15 and 24 behind the top's reset synchronizer, which holds each reset of slices 1 and 2 for
    # two clocks at least
    "top15_reset": {
        "module": "dmu_bank",
        "top": "dmu_slice_reset",
        "file": "rtl/dmu_bank.sv",
        "needs": SLICE_RESET,
        "edits": READ_FRESH_FREE,
        "clocks": ["clk"],
        "resets": ["rst_n=0"],
        "proof": "reset",
        "unset": "coupled",
        "expect": "open",
    },
    "top24_reset": {
        "module": "dmu_slice_regs",
        "top": "dmu_slice_reset",
        "file": "rtl/dmu_slice_regs.sv",
        "needs": SLICE_RESET,
        "edits": MAP_FREE,
        "clocks": ["clk"],
        "resets": ["rst_n=0"],
        "proof": "reset",
        "unset": "coupled",
        "expect": "open",
    },
    "slice29": {
        "module": "dmu_slice_regs",
        "top": "dmu_slice",
        "file": "rtl/dmu_slice_regs.sv",
        "needs": SLICE_FILES,
        "edits": [(193, ".enable(stage_enable[g] || !rst_n)", ".enable(stage_enable[g] || !rst_n || g == 0)")],
        "clocks": ["clk"],
        "resets": ["rst_n=0"],
        "proof": "reset",
        "unset": "coupled",
        "expect": "not equivalent",
    },
    "top96": {
        "module": "dmu_pixel_in",
        "file": "rtl/dmu_pixel_in.sv",
        "edits": [(47, "logic        halo_left_q;",
                   "logic        halo_left_q;\n  logic        halo_left_flop_q;\n  assign halo_left_q = !halo_left_flop_q;"),
                  (62, "halo_left_q <= 1'b0;", "halo_left_flop_q <= 1'b0;"),
                  (70, "halo_left_q <= halo_left_valid;", "halo_left_flop_q <= halo_left_valid;")],
        "slices": [0],
        "clocks": ["clk"],
        "resets": ["rst_n=0"],
        "proof": "reset",
        "unset": "chosen_after_reset",
        "expect": "open",
    },
    # Release 1.x's slice 28
    "slice28": {
        "module": "dmu_bank_ctrl",
        "file": "rtl/dmu_bank_ctrl.sv",
        "edits": [(74, "issue_found && (word_index < line_avail_q)", "1'b1 && (word_index < line_avail_q)")],
        "slices": [0, 1, 2, 3],
        "clocks": ["clk"],
        "resets": ["rst_n=0"],
        "proof": "reset",
        "expect": "open",
    },
    # The same with the registers that no reset sets chosen after the reset, as the checker suggests
    "slice28_unset": {
        "module": "dmu_bank_ctrl",
        "file": "rtl/dmu_bank_ctrl.sv",
        "edits": [(74, "issue_found && (word_index < line_avail_q)", "1'b1 && (word_index < line_avail_q)")],
        "slices": [0, 1, 2, 3],
        "clocks": ["clk"],
        "resets": ["rst_n=0"],
        "proof": "reset",
        "unset": "chosen_after_reset",
        "expect": "open",
    },
    # Release 1.x's slice 97, which now drives the enable of the gate of held0_q
    "slice97": {
        "module": "dmu_pixel_in",
        "file": "rtl/dmu_pixel_in.sv",
        "needs": [GATE],
        "edits": [(348, ".enable(beat_in_line && beats_q == 8'd1)", ".enable(1'b1 && beats_q == 8'd1)")],
        "clocks": ["clk"],
        "resets": ["rst_n=0"],
        "proof": "reset",
        "unset": "chosen_after_reset",
        "expect": "open",
    },
    # Release 1.0's slice 111 and release 1.1's slice 111
    "slice110": {
        "module": "dmu_pixel_in",
        "file": "rtl/dmu_pixel_in.sv",
        "needs": [GATE],
        "edits": [(60, "frame_start_q <= 1'b0;", ""),
                  (68, "frame_start_q <= pix_frame_start;", ""),
                  (45, "logic        frame_start_q;",
                   "logic        frame_start_q;\n  always_ff @(posedge clk) frame_start_q <= pix_frame_start;")],
        "clocks": ["clk"],
        "resets": ["rst_n=0"],
        "proof": "reset",
        "expect": "equivalent",
    },
    # Caught by the testbench, so the proofs must refute it, alone and in the surroundings of slice 1
    "top16": {
        "module": "dmu_reset_sync",
        "file": "rtl/dmu_reset_sync.sv",
        "needs": ["rtl/dmu_sync.sv"],
        "edits": [(23, "(test_mode || released)", "(!test_mode || released)")],
        "clocks": ["clk"],
        "resets": ["rst_n=0"],
        "proof": "reset",
        "expect": "not equivalent",
    },
    "top16_context": {
        "module": "dmu_reset_sync",
        "file": "rtl/dmu_reset_sync.sv",
        "edits": [(23, "(test_mode || released)", "(!test_mode || released)")],
        "slices": [1],
        "clocks": ["clk"],
        "resets": ["rst_n=0"],
        "proof": "reset",
        "expect": "not equivalent",
    },
}

# The prover's exit code and its last line must agree, so that a crash never reads as a verdict
VERDICTS = {0: "EQUIVALENT", 1: "NOT EQUIVALENT", 2: "UNDECIDED"}


def write_mutant(name, mutant, folder):
    """Write the mutated copy of the module, checking each edited line against the RTL."""
    with open(os.path.join(ROOT, mutant["file"])) as handle:
        lines = handle.read().split("\n")
    for number, old, new in mutant["edits"]:
        if old not in lines[number - 1]:
            sys.exit(f"prove_mutants: {name}: line {number} of {mutant['file']} does not hold '{old}'")
        lines[number - 1] = lines[number - 1].replace(old, new)
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, os.path.basename(mutant["file"]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def write_context(slice_number, folder):
    """Write the surroundings with the slice's number as the default of SLICE."""
    with open(os.path.join(ROOT, CONTEXT)) as handle:
        text = handle.read()
    text, count = re.subn(r"parameter int SLICE = \d+", f"parameter int SLICE = {slice_number}", text)
    if count != 1:
        sys.exit(f"prove_mutants: {CONTEXT} has no parameter SLICE")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, os.path.basename(CONTEXT))
    with open(path, "w") as handle:
        handle.write(text)
    return path


def prove(label, mutant, source, folder, args, context=None):
    original = os.path.join(ROOT, mutant["file"])
    if context:
        top = "dmu_context"
        needs = [os.path.join(ROOT, path) for path in CONTEXT_NEEDS if path != mutant["file"]]
        original_files = needs + [original, context]
        mutated_files = needs + [source, context]
    else:
        top = mutant.get("top", mutant["module"])
        needs = [os.path.join(ROOT, path) for path in mutant.get("needs", []) if path != mutant["file"]]
        original_files = needs + [original]
        mutated_files = needs + [source]
    env = dict(os.environ)
    env.update({
        "MUTANT_TOP": top,
        "MUTANT_ORIGINAL": " ".join(original_files),
        "MUTANT_SOURCES": " ".join(mutated_files),
        "MUTANT_CLOCKS": " ".join(mutant["clocks"]),
        "MUTANT_RESETS": " ".join(mutant.get("resets", [])),
        "MUTANT_PROOF": mutant["proof"],
        "MUTANT_UNSET": mutant.get("unset", ""),
        "MUTANT_DIR": os.path.join(folder, "work"),
        "MUTANT_BUDGET": str(args.budget),
        "MUTANT_THREADS": str(args.threads),
    })
    print(f"prove_mutants: {label}, {mutant['file']} in {top}, {mutant['proof']} proof", flush=True)
    started = time.time()
    result = subprocess.run(args.prover, shell=True, cwd=ROOT, env=env, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, "prove.log"), "w") as handle:
        handle.write(result.stdout)
    for line in result.stdout.splitlines():
        print(f"  {line}", flush=True)
    lines = result.stdout.strip().splitlines()
    word = VERDICTS.get(result.returncode)
    verdict = word.lower() if word and lines and lines[-1] == f"prove: {top} {word}" else "no verdict"
    print(f"prove_mutants: {label} {verdict} after {time.time() - started:.0f} s", flush=True)
    return verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prover", required=True, help="command that runs one proof")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--budget", type=int, default=900, help="wall time of each proof in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("names", nargs="*", help="mutants to prove; by default all but the open ones")
    args = parser.parse_args()

    names = args.names or [name for name, mutant in MUTANTS.items() if mutant["expect"] != "open"]
    unknown = [name for name in names if name not in MUTANTS]
    if unknown:
        sys.exit(f"prove_mutants: unknown mutants {' '.join(unknown)}")
    out = os.path.abspath(args.out)

    # An open mutant passes only when proved, since an undecided proof is no pass
    passed = 0
    failed = 0
    for name in names:
        mutant = MUTANTS[name]
        wanted = "equivalent" if mutant["expect"] == "open" else mutant["expect"]
        source = write_mutant(name, mutant, os.path.join(out, name, "rtl"))
        if "slices" in mutant:
            runs = [(f"{name} slice {k}", os.path.join(out, name, f"slice{k}"), k) for k in mutant["slices"]]
        else:
            runs = [(name, os.path.join(out, name), None)]
        for label, folder, slice_number in runs:
            context = write_context(slice_number, folder) if slice_number is not None else None
            if prove(label, mutant, source, folder, args, context) == wanted:
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
