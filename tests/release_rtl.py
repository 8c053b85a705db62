#!/usr/bin/env python3
"""A release's RTL with renamed modules"""

import argparse
import pathlib
import re
import subprocess
import sys


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"release_rtl: FAIL cannot read {path} at {commit}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lists", nargs="+", default=["rtl/slice.f", "rtl/top.f"])
    args = parser.parse_args()

    # Read the file lists and sources of the release
    names = []
    for listing in args.lists:
        names += [line.strip() for line in git_show(args.commit, listing).splitlines() if line.strip()]
    sources = {name: git_show(args.commit, f"rtl/{name}") for name in names}

    # Collect the modules it declares
    modules = set()
    for text in sources.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
    if not modules:
        sys.exit("release_rtl: FAIL no module found")
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")

    # Write the renamed copies and their list
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, text in sources.items():
        (out / (args.prefix + name)).write_text(pattern.sub(lambda match: args.prefix + match.group(1), text))
    (out / "files.f").write_text("".join(f"{out.resolve() / (args.prefix + name)}\n" for name in names))
    print(f"release_rtl: {len(names)} files and {len(modules)} modules of {args.commit} renamed "
          f"with {args.prefix} into {out}")


if __name__ == "__main__":
    main()
