"""Design description of the patched tree"""

import argparse
import json
import os
import sys

TREE_FOLDERS = ("rtl/", "tb/", "model/", "tests/cases")


def in_tree(path, tree):
    if path.startswith(TREE_FOLDERS):
        return os.path.join(tree, path)
    return path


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
    bench["data"] = [in_tree(path, args.tree) for path in bench.get("data") or []]
    cases = os.path.join(args.tree, "tests/cases")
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
