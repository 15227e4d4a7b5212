"""Collects the hand-off views of each level under one folder a level.

  collect_views.py --out build/views --level NAME RESULTS VIEWS TARGET ...

RESULTS is the level's ECO variant, whose 6_final.gds, .v, .spef and .sdc are taken; VIEWS is the
folder of its abstract (NAME.lef and NAME_slow.lib, NAME_typical.lib, NAME_fast.lib), which the make
target TARGET writes from the variant's 6_final.odb. Each file is copied to OUT/NAME/ under the
level's name (NAME.gds, NAME.lef, NAME_slow.lib, ..., NAME.sdc).

Every level must have its final database, every file, and an abstract newer than that database;
otherwise nothing is copied, and one message names all that is missing or older, and exits 1.
"""

import argparse
import os
import shutil
import sys

FINAL = ("gds", "v", "spef", "sdc")
CORNERS = ("slow", "typical", "fast")


def sources(name, results, views):
    """[(source, copy's name, is part of the abstract)] of one level."""
    found = [(os.path.join(results, f"6_final.{kind}"), f"{name}.{kind}", False) for kind in FINAL]
    found.append((os.path.join(views, f"{name}.lef"), f"{name}.lef", True))
    for corner in CORNERS:
        found.append((os.path.join(views, f"{name}_{corner}.lib"), f"{name}_{corner}.lib", True))
    return found


def problems(name, results, views, target):
    database = os.path.join(results, "6_final.odb")
    if not os.path.isfile(database):
        return [f"{name} has no final database {database}"]
    found = []
    built = os.path.getmtime(database)
    for source, _, abstract in sources(name, results, views):
        if not os.path.isfile(source):
            found.append(f"{name} has no {source}" + (f" (make {target})" if abstract else ""))
        elif abstract and os.path.getmtime(source) < built:
            found.append(f"{name}'s {source} is older than {database} (make {target})")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", nargs=4, action="append", required=True, metavar=("NAME", "RESULTS", "VIEWS", "TARGET"))
    args = parser.parse_args()

    missing = [problem for level in args.level for problem in problems(*level)]
    if missing:
        sys.exit("views: nothing collected: " + "; ".join(missing))

    for name, results, views, _ in args.level:
        folder = os.path.join(args.out, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for source, copy, _ in sources(name, results, views):
            shutil.copy2(source, os.path.join(folder, copy))
        print(f"views: {name}: {', '.join(copy for _, copy, _ in sources(name, results, views))} in {folder}")


if __name__ == "__main__":
    main()
