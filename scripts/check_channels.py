"""Channel widths between the partitions of the top database.

Run as: openroad -python -exit scripts/check_channels.py --odb TOP.odb --limit 12

From every side of every partition we look straight out and take the first outline met: another
partition, a top macro or the die edge. Each stretch of a side with its first outline is one gap.
A gap is a channel when it lies between two partitions, as the requirement for plain channels
between partitions reads. The middle band between the north and south banks holds the top's
ingress, table and result logic, so a bank's band side counts only where it faces the engine (the
crossbar strips). A bank's side that faces the die edge or a top macro (the west banks beside the
prefix table) meets no partition and is listed with its width but not held to the limit; so are
the engine's sides that face along the band (its lookup and result edges)."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_common import CheckError, ROOT, run_check, verdict  # noqa: E402
import fib_odb  # noqa: E402

PARTITIONS = ("fib_bank", "fib_engine")
BANK = "fib_bank"


def facing_gaps(side, box, others, die):
    """(neighbour or None for the die edge, gap, stretch) along one side of box, in database units."""
    x0, y0, x1, y1 = box
    horizontal = side in ("E", "W")
    low, high = (y0, y1) if horizontal else (x0, x1)
    candidates = []
    for inst, (u0, v0, u1, v1) in others:
        span = (v0, v1) if horizontal else (u0, u1)
        if span[1] <= low or span[0] >= high:
            continue
        if side == "E" and u0 >= x1:
            candidates.append((u0 - x1, span, inst))
        elif side == "W" and u1 <= x0:
            candidates.append((x0 - u1, span, inst))
        elif side == "N" and v0 >= y1:
            candidates.append((v0 - y1, span, inst))
        elif side == "S" and v1 <= y0:
            candidates.append((y0 - v1, span, inst))
    edge = {"E": die[2] - x1, "W": x0 - die[0], "N": die[3] - y1, "S": y0 - die[1]}[side]

    # split the side at every candidate's end and take the nearest outline on each stretch
    cuts = sorted({low, high} | {value for _, span, _ in candidates for value in span if low < value < high})
    gaps = []
    for start, end in zip(cuts, cuts[1:]):
        middle = (start + end) / 2
        covering = [(gap, inst) for gap, span, inst in candidates if span[0] <= middle <= span[1]]
        gap, inst = min(covering, key=lambda item: item[0]) if covering else (edge, None)
        if gaps and gaps[-1][0] is inst and gaps[-1][1] == gap:
            gaps[-1] = (inst, gap, gaps[-1][2] + end - start)
        else:
            gaps.append((inst, gap, end - start))
    return gaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--limit", type=float, required=True, help="widest channel in um")
    parser.add_argument("--lef", action="append", default=[], help="LEFs for a DEF input")
    args = parser.parse_args()
    check = "check-channels"

    def body():
        block = fib_odb.read_block(args.odb, args.lef)
        die_box = block.getDieArea()
        die = (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())
        outlines = []
        for inst in block.getInsts():
            if fib_odb.is_macro(inst):
                box = inst.getBBox()
                outlines.append((inst, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        partitions = [(inst, box) for inst, box in outlines if inst.getMaster().getName() in PARTITIONS]
        if not partitions:
            raise CheckError(f"no partition ({', '.join(PARTITIONS)}) in {args.odb}")

        unplaced = [inst.getName() for inst, _ in partitions if not inst.isPlaced()]
        if unplaced:
            raise CheckError(f"partitions not placed: {', '.join(unplaced)}")

        details = [f"database {os.path.relpath(args.odb, ROOT)}, {len(partitions)} partitions, "
                   f"{len(outlines) - len(partitions)} top macros"]
        problems = []
        widest = 0.0
        measured = 0
        die_centre = (die[1] + die[3]) / 2
        for inst, box in partitions:
            is_bank = inst.getMaster().getName() == BANK
            band_side = "S" if (box[1] + box[3]) / 2 > die_centre else "N"
            others = [(other, other_box) for other, other_box in outlines if other is not inst]
            for side in ("N", "S", "E", "W"):
                for neighbour, gap, stretch in facing_gaps(side, box, others, die):
                    neighbour_kind = None if neighbour is None else neighbour.getMaster().getName()
                    if is_bank and side == band_side:
                        channel = neighbour_kind in PARTITIONS and neighbour_kind != BANK
                    else:
                        channel = neighbour_kind in PARTITIONS
                    width = fib_odb.microns(block, gap)
                    name = "die edge" if neighbour is None else neighbour.getName()
                    line = (f"{inst.getName()} {side} to {name}: {width:.2f} um over "
                            f"{fib_odb.microns(block, stretch):.1f} um")
                    if not channel:
                        if is_bank and side != band_side:
                            details.append(f"not between partitions: {line}")
                        continue
                    measured += 1
                    widest = max(widest, width)
                    if width > args.limit:
                        problems.append(f"channel too wide: {line}")
                    else:
                        details.append(line)
        if measured == 0:
            raise CheckError("no channel found between the partitions")
        figure = f"widest channel {widest:.2f} um of {measured} (limit {args.limit:.0f} um)"
        return verdict(check, not problems, figure, details + problems)

    return run_check(check, body)


if __name__ == "__main__":
    sys.exit(main())
