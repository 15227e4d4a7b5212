#!/usr/bin/env python3
"""Write the bump feed points of flow/slice/bumps.tcl into the [power] table of the top's
sign-off configuration: replaces the sources.VDD and sources.VSS arrays in place.

  python3 scripts/power_sources.py BUMPS_OUTPUT signoff/fib_slice.toml
"""
import re
import sys


def read_points(path):
    points = {}
    counts = {}
    for line in open(path):
        words = line.split()
        if line.startswith("# ") and len(words) >= 6 and words[3] == "bumps,":
            counts[words[1].rstrip(":")] = int(words[4])
        elif words and words[0] == "source":
            if len(words) != 4:
                sys.exit(f"power_sources: unparsed line in {path}: {line.strip()}")
            net, x, y = words[1], float(words[2]), float(words[3])
            points.setdefault(net, []).append(f'["M9", {x:.3f}, {y:.3f}]')
    for net in ("VDD", "VSS"):
        if not points.get(net):
            sys.exit(f"power_sources: no feed points for {net} in {path}")
        if counts.get(net) != len(points[net]):
            sys.exit(f"power_sources: {net} has {len(points[net])} points, the generator counted {counts.get(net)}")
    return points


def array_text(net, items):
    lines = [f"sources.{net} = ["]
    for start in range(0, len(items), 4):
        lines.append("  " + ", ".join(items[start:start + 4]) + ",")
    lines.append("]")
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    points = read_points(sys.argv[1])
    text = open(sys.argv[2]).read()
    for net, items in points.items():
        pattern = re.compile(r'^sources\.' + net + r' = \[\n(?:.*\n)*?\]$', re.MULTILINE)
        text, count = pattern.subn(lambda _m: array_text(net, items), text)
        if count != 1:
            sys.exit(f"power_sources: sources.{net} found {count} times in {sys.argv[2]}")
        print(f"power_sources: {net} {len(items)} feed points")
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()
