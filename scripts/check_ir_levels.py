"""Static IR drop added across the levels, per rail.

The requirements set at most 3% of static IR drop per rail and share it out between the levels of
a hierarchy, since their drops add. Each level's sign-off run measures its own drop (the top from
the bumps to the partitions' pins, each partition from its pins to its cells); this check adds the
top's drop to the worst partition's, per rail, from the runs' report.json files. A missing report,
a missing rail or an unparsed figure fails the check.

  python3 scripts/check_ir_levels.py --limit 3 --top build/signoff/fib_slice \
      --partition build/signoff/fib_bank --partition build/signoff/fib_engine
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_common import CheckError, need_file, run_check, verdict  # noqa: E402

RAILS = ("VDD", "VSS")
FIGURE = re.compile(r"^([0-9]+(?:\.[0-9]+)?) % ")


def rail_drops(run_dir):
    """{rail: percent} from a sign-off run's ir check."""
    path = os.path.join(run_dir, "report.json")
    need_file(path, "sign-off report")
    with open(path) as handle:
        report = json.load(handle)
    ir = report.get("checks", {}).get("ir")
    if not ir or not ir.get("items"):
        raise CheckError(f"{path} has no ir items (was the ir check run?)")
    drops = {}
    for item in ir["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = FIGURE.match(item.get("text", ""))
        if not match:
            raise CheckError(f"{path}: unparsed ir item {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match.group(1))
    for rail in RAILS:
        if rail not in drops:
            raise CheckError(f"{path}: no drop figure for {rail}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--limit", type=float, required=True, help="percent per rail, all levels added")
    parser.add_argument("--top", required=True, help="the top's sign-off run folder")
    parser.add_argument("--partition", action="append", required=True, help="a partition's sign-off run folder")
    args = parser.parse_args()

    def body():
        top = rail_drops(args.top)
        partitions = {os.path.basename(os.path.normpath(path)): rail_drops(path) for path in args.partition}
        details = []
        worst = 0.0
        for rail in RAILS:
            name, part = max(((name, drops[rail]) for name, drops in partitions.items()), key=lambda pair: pair[1])
            total = top[rail] + part
            worst = max(worst, total)
            details.append(f"{rail}: top {top[rail]:.3f}% + {name} {part:.3f}% = {total:.3f}% (at most {args.limit}%)")
        return verdict("check-ir-levels", worst <= args.limit, f"worst rail {worst:.3f}% (at most {args.limit}%)", details)

    return run_check("check-ir-levels", body)


if __name__ == "__main__":
    sys.exit(main())
