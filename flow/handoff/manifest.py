#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size and SHA-256."""

import argparse
import hashlib
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("folder")
parser.add_argument("--skip", nargs="*", default=[], help="subfolders that are not handed off")
parser.add_argument("--expect", nargs="*", default=[], help="files that must be there")
parser.add_argument("--name", default="MANIFEST")
args = parser.parse_args()

folder = Path(args.folder)
manifest = folder / args.name
missing = [name for name in args.expect if not (folder / name).is_file()]
if missing:
    for name in missing:
        print(f"manifest: missing {folder / name}")
    print(f"manifest: FAIL, {len(missing)} files missing")
    sys.exit(1)

# Hash every file outside the skipped folders, in name order
entries = []
for path in sorted(folder.rglob("*")):
    relative = path.relative_to(folder)
    if not path.is_file() or path == manifest or relative.parts[0] in args.skip:
        continue
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    entries.append((relative.as_posix(), path.stat().st_size, digest.hexdigest()))

width = max(len(name) for name, _, _ in entries)
lines = [f"{name:<{width}}  {size:>11}  {digest}" for name, size, digest in entries]
manifest.write_text("\n".join(lines) + "\n")
print(f"{'file':<{width}}  {'bytes':>11}  sha256")
print("\n".join(lines))
print(f"manifest: {len(entries)} files, {sum(size for _, size, _ in entries)} bytes, in {manifest}")
