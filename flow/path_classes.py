#!/usr/bin/env python3
"""Worst slack by path class, from the endpoint list of flow/common/path_list.tcl."""
import argparse
import re
import sys

# Path classes: (name, start pattern, end pattern), first match wins
CLASSES = {
    "dmu_slice": [
        ("SRAM address cycle (1)", r"u_bank_ctrl\.", r"u_sram/A_"),
        ("SRAM read cycle (2)", r"u_sram$|u_sram/", r"u_bank\.read_data"),
        ("capture to crossbar (3)", r"u_bank\.read_data", r"u_gather\."),
        ("crossbar to lane operand (4)", r"u_gather\.", r"u_correct\."),
        ("rendering lane product", r"u_render\.taps_q|u_render\.tap_", r"u_render\..*product"),
        ("rendering lane sum", r"u_render\..*product", r"u_render\.level"),
        ("correction lane", r"u_correct\.", r"u_correct\."),
        ("lane to code output", r"u_correct\.|u_render\.", r"u_code_out\."),
        ("inputs", r"^[a-z_]+(\[\d+\])?$", r"."),
        ("outputs", r".", r"^[a-z_]+(\[\d+\])?$"),
        ("bank control", r"u_bank_ctrl\.", r"."),
        ("pixel input", r"u_pixel_in\.", r"."),
        ("other", r".", r"."),
    ],
    "dmu_top": [
        ("coefficient inputs to loader", r"^coef_", r"u_coef_load\."),
        ("APB held fields to clk side", r"u_apb_bridge\.held_", r"."),
        ("APB crossing", r"u_apb_bridge\.", r"u_apb_bridge\."),
        ("pixel inputs", r"^pix_", r"."),
        ("APB inputs", r"^apb_", r"."),
        ("reset inputs", r"^(rst_n|presetn)$", r"."),
        ("other inputs", r"^[a-z_]+(\[\d+\])?$", r"."),
        ("into slices", r".", r"^u_slice\d/"),
        ("out of slices", r"^u_slice\d/", r"."),
        ("outputs", r".", r"^[a-z_]+(\[\d+\])?$"),
        ("coefficient loader", r"u_coef_load\.", r"."),
        ("registers", r"u_regs\.", r"."),
        ("pixel distributor", r"u_pixel_dist\.", r"."),
        ("line timing", r"u_line_timing\.", r"."),
        ("other", r".", r"."),
    ],
}


def classify(rules, start, end):
    for name, start_pattern, end_pattern in rules:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths")
    parser.add_argument("--level", required=True, choices=sorted(CLASSES))
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    rules = CLASSES[args.level]
    worst = {}
    lines = 0
    with open(args.paths) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0] not in ("max", "min"):
                sys.exit(f"path_classes: unparsed line: {line.rstrip()}")
            kind, slack, start, end = fields[0], float(fields[1]), fields[2], fields[3]
            name = classify(rules, start, end)
            entry = worst.setdefault((kind, name), [slack, 0, start, end])
            if slack < entry[0]:
                entry[:] = [slack, entry[1], start, end]
            if slack < 0:
                entry[1] += 1
            lines += 1
    if lines == 0:
        sys.exit("path_classes: no paths read")
    print(args.title or f"Path classes of {args.level}")
    for kind in ("max", "min"):
        print(f"\n{'setup, slow' if kind == 'max' else 'hold, fast'}:")
        print(f"  {'class':32} {'worst':>8} {'failing':>8}  worst path")
        for (entry_kind, name), (slack, failing, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
            if entry_kind == kind:
                print(f"  {name:32} {slack:8.3f} {failing:8d}  {start} -> {end}")


if __name__ == "__main__":
    main()
