"""The removed gates of an ECO, as the except list of its sign-off configuration's [frozen] table"""

import argparse
import re
import sys

BEGIN = "# Gates that the ECO removed, written by flow/eco/frozen_except.py from the ECO's removed.txt"
REASON = ("the gates of the changed registers' old fan-in cones, left driving nothing once the registers "
          "took their cones from the patched netlist, and removed by the ECO's sweep")


def names(path):
    found = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                # The layout holds each name as sign-off prints it, with its brackets escaped
                found.append(words[0])
    if not found:
        sys.exit(f"frozen_except: {path} lists no removed gate")
    return sorted(found)


def block(found):
    quoted = ", ".join('"' + name.replace("\\", "\\\\") + '"' for name in found)
    return f'{BEGIN}\nexcept = [{quoted}]\nreason = "{REASON}"\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--removed", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    found = names(args.removed)
    with open(args.config) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN) + r"\nexcept = \[.*?\]\nreason = \".*?\"\n", re.S)
    current = pattern.search(text)
    if args.action == "check":
        if not current:
            sys.exit(f"frozen_except: {args.config} has no except list written by this script")
        if current.group(0) != block(found):
            sys.exit(f"frozen_except: the except list of {args.config} differs from the {len(found)} gates of "
                     f"{args.removed}; run make eco-frozen")
        print(f"frozen_except: {args.config} lists the {len(found)} removed gates")
        return

    if current:
        text = text[:current.start()] + block(found) + text[current.end():]
    else:
        anchor = re.search(r"^\[frozen\]\n(?:[^\[\n].*\n)*", text, re.M)
        if not anchor:
            sys.exit(f"frozen_except: {args.config} has no [frozen] table")
        text = text[:anchor.end()] + block(found) + text[anchor.end():]
    with open(args.config, "w") as handle:
        handle.write(text)
    print(f"frozen_except: wrote {len(found)} removed gates into {args.config}")


if __name__ == "__main__":
    main()
