"""Cell utilization of every level at its floorplan, placement and final databases, against the starting targets.

Run as: openroad -python -exit scripts/check_utilization.py --level fib_bank=RESULTS_DIR:53 ...
The starting utilization is the synthesized netlist's cells and the macros over the core area, read
from the floorplan database (2_1_floorplan.odb, before taps); it must lie within the tolerance of the
target. Placement and final figures are reported beside it."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_common import ROOT, run_check, verdict  # noqa: E402
import fib_odb  # noqa: E402

STAGES = (("floorplan", "2_1_floorplan.odb"), ("placed", "3_place.odb"), ("final", "6_final.odb"))
TOLERANCE = 5.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=RESULTS_DIR[:TARGET_PERCENT]")
    args = parser.parse_args()
    check = "check-utilization"

    def body():
        details = []
        problems = []
        summary = []
        for entry in args.level:
            name, rest = entry.split("=", 1)
            results, target = rest.rsplit(":", 1) if ":" in rest else (rest, None)
            figures = {}
            for stage, file_name in STAGES:
                path = os.path.join(ROOT, results, file_name)
                if not os.path.isfile(path):
                    problems.append(f"{name}: no {stage} database ({os.path.relpath(path, ROOT)})")
                    continue
                figures[stage] = fib_odb.utilization(fib_odb.read_block(path))
            shown = ", ".join(f"{stage} {value:.1f}%" for stage, value in figures.items())
            details.append(f"{name}: {shown or 'no database'}"
                           f"{f' (starting target {float(target):.0f}%)' if target else ' (no target)'}")
            if target and "floorplan" in figures and abs(figures["floorplan"] - float(target)) > TOLERANCE:
                problems.append(f"{name}: starting utilization {figures['floorplan']:.1f}%, target {float(target):.0f}% "
                                f"+/- {TOLERANCE:.0f} points")
            if figures:
                last = list(figures)[-1]
                summary.append(f"{name} {figures[last]:.1f}% {last}")
        details.append("utilization: standard cells (fill and tap cells excluded) and macros over the core area")
        return verdict(check, not problems, "; ".join(summary) or "nothing read", details + problems)

    return run_check(check, body)


if __name__ == "__main__":
    sys.exit(main())
