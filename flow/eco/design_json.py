"""Design description of the patched tree"""

import argparse
import filecmp
import json
import os
import sys

TREE_FOLDERS = ("rtl/", "tb/", "model/", "tests/cases")


def in_tree(path, tree):
    if path.startswith(TREE_FOLDERS):
        return os.path.join(tree, path)
    return path


def same_tree(first, second):
    """Whether two folders hold the same files with the same contents."""
    names = sorted(os.path.relpath(os.path.join(root, name), first)
                   for root, _, files in os.walk(first) for name in files)
    others = sorted(os.path.relpath(os.path.join(root, name), second)
                    for root, _, files in os.walk(second) for name in files)
    if names != others:
        return False
    return all(filecmp.cmp(os.path.join(first, name), os.path.join(second, name), shallow=False) for name in names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--tree", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point the sources, the bench and its cases into the tree
    design["files"] = [in_tree(path, args.tree) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [in_tree(path, args.tree) for path in bench["files"]]
    # Point the bench at the tree's cases only where a patch changed them, so that the runs keep the
    # names that the limits give (the power workload is the run test=workload)
    cases = os.path.join(args.tree, "tests/cases")
    if same_tree("tests/cases", cases):
        print("design_json: the cases are unpatched, the bench reads tests/cases")
    else:
        bench["data"] = [in_tree(path, args.tree) for path in bench.get("data") or []]
        bench["plusargs"] = [f"{plusargs} +case_dir={cases}" for plusargs in bench["plusargs"]]
    design["model"] = in_tree(design["model"], args.tree) if design.get("model") else None

    # Check that every named file is in the tree
    missing = [path for path in design["files"] + bench["files"] + bench["data"] if not os.path.exists(path)]
    if missing:
        sys.exit(f"design_json: missing in the tree: {', '.join(missing)}")

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_json: wrote {args.out}")


if __name__ == "__main__":
    main()
