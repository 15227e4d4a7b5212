"""SLVT share of the standard cells over all levels, from each level's final database.

Run as: openroad -python -exit scripts/check_slvt.py --level fib_slice=X.odb --level fib_engine=Y.odb --level fib_bank=Z.odb:4
A level's count is taken as many times as it is placed (four banks)."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_common import ROOT, run_check, verdict  # noqa: E402
import fib_odb  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=DATABASE[:COPIES]")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--lef", action="append", default=[], help="LEFs for a DEF input")
    args = parser.parse_args()
    check = "check-slvt"

    def body():
        details = []
        total = 0
        slvt = 0
        for entry in args.level:
            name, path = entry.split("=", 1)
            copies = 1
            if ":" in path:
                path, copies = path.rsplit(":", 1)
                copies = int(copies)
            block = fib_odb.read_block(path, args.lef)
            cells = fib_odb.standard_cells(block)
            low = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
            total += copies * len(cells)
            slvt += copies * low
            share = 100.0 * low / len(cells) if cells else 0.0
            details.append(f"{name} x{copies}: {low} of {len(cells)} cells SLVT ({share:.1f}%), "
                           f"{os.path.relpath(path, ROOT)}")
        share = 100.0 * slvt / total if total else 100.0
        details.append("fill, tap and decap cells and macros are not counted")
        figure = f"SLVT {share:.1f}% of {total} cells over all levels (limit {args.limit:.0f}%)"
        return verdict(check, total > 0 and share <= args.limit, figure, details)

    return run_check(check, body)


if __name__ == "__main__":
    sys.exit(main())
