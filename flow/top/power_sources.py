#!/usr/bin/env python3
"""Keep the top's sign-off power sources equal to the feed points that the flow writes.

The power grid step (flow/top/feeds.tcl) writes one line a supply net, 'sources.NET = [...]', into
feed_points.toml. The sign-off configuration holds the same lines under [power].

  power_sources.py check --feeds FEEDS --config CONFIG   fails unless both hold the same lines
  power_sources.py write --feeds FEEDS --config CONFIG   replaces the configuration's lines
"""

import argparse
import re
import sys

LINE = re.compile(r"^sources\.(\w+)\s*=\s*(\[.*\])\s*$")


def read_sources(path, what):
    """Return {net: line} for every sources line of the file; fail on none."""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("sources."):
                match = LINE.match(line.rstrip("\n"))
                if not match:
                    sys.exit(f"power_sources: FAIL, {path}:{number}: unreadable sources line")
                if match.group(1) in found:
                    sys.exit(f"power_sources: FAIL, {path}:{number}: second line for {match.group(1)}")
                found[match.group(1)] = line.rstrip("\n")
    if not found:
        sys.exit(f"power_sources: FAIL, no sources line in the {what} {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("--feeds", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    feeds = read_sources(args.feeds, "feed points")
    config = read_sources(args.config, "configuration")
    if set(feeds) != set(config):
        sys.exit(f"power_sources: FAIL, nets {sorted(feeds)} in the feed points, {sorted(config)} in the configuration")

    if args.action == "check":
        stale = [net for net in sorted(feeds) if feeds[net] != config[net]]
        for net in sorted(feeds):
            count = feeds[net].count("[") - 1
            state = "differs" if net in stale else "equal"
            print(f"power_sources: {net}: {count} feed points, configuration {state}")
        if stale:
            sys.exit(f"power_sources: FAIL, the configuration's sources for {', '.join(stale)} are not the "
                     f"flow's; run make top-sources and commit {args.config}")
        print("power_sources: PASS")
        return

    with open(args.config) as handle:
        lines = handle.read().split("\n")
    out = []
    for line in lines:
        match = LINE.match(line)
        out.append(feeds[match.group(1)] if match else line)
    with open(args.config, "w") as handle:
        handle.write("\n".join(out))
    print(f"power_sources: wrote {', '.join(sorted(feeds))} into {args.config}")


if __name__ == "__main__":
    main()
