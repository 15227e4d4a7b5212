"""Keeps a level's flow results when a checkout is laid anew with new file dates.

The flow's make decides by dates. A fresh checkout gives every source a new
date, so make would run every stage again although no content changed.

  record --level L   writes the content hash of each input file of the flow
                     into build/flow/L/inputs.sha256 (run when a level's run
                     starts from its current inputs)
  restore            gives every input whose content equals that in every
                     level's record an old date (2000-01-01), so that the
                     results made from it count as newer; an input changed
                     against any record keeps its date, and make runs that
                     level again from the first stage that reads it

Inputs are the tracked files under rtl/, flow/ and tb/models/, and the
Makefiles. Without a record, restore changes nothing.
"""

import argparse
import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OLD_DATE = 946684800  # 2000-01-01 00:00:00 UTC
INPUT_FOLDERS = ("rtl", "flow", "tb/models")
INPUT_FILES = ("Makefile",)


def input_files():
    try:
        listed = subprocess.run(["git", "ls-files", "--", *INPUT_FOLDERS, *INPUT_FILES], cwd=ROOT,
                                check=True, capture_output=True, text=True).stdout.split()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"stage_inputs: cannot list the tracked inputs: {error}")
    if not listed:
        sys.exit("stage_inputs: no tracked inputs found")
    return sorted(path for path in listed if os.path.isfile(os.path.join(ROOT, path)))


def digest(path):
    with open(os.path.join(ROOT, path), "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def stamp_path(level):
    return os.path.join(ROOT, "build", "flow", level, "inputs.sha256")


def record(level):
    path = stamp_path(level)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    files = input_files()
    with open(path, "w") as handle:
        for name in files:
            handle.write(f"{digest(name)}  {name}\n")
    print(f"stage_inputs: recorded {len(files)} inputs of {level}")


def read_record(path):
    recorded = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.rstrip("\n").split("  ", 1)
            if len(parts) != 2 or len(parts[0]) != 64:
                sys.exit(f"stage_inputs: {path}:{number}: unreadable line")
            recorded[parts[1]] = parts[0]
    return recorded


def restore():
    folder = os.path.join(ROOT, "build", "flow")
    records = {}
    if os.path.isdir(folder):
        for level in sorted(os.listdir(folder)):
            path = stamp_path(level)
            if os.path.isfile(path):
                records[level] = read_record(path)
    if not records:
        print("stage_inputs: no level has a record; dates left as they are")
        return
    kept = []
    changed = []
    for name in input_files():
        current = digest(name)
        listed = [record[name] for record in records.values() if name in record]
        if listed and all(value == current for value in listed):
            os.utime(os.path.join(ROOT, name), (OLD_DATE, OLD_DATE))
            kept.append(name)
        else:
            changed.append(name)
    print(f"stage_inputs: records of {', '.join(records)}: {len(kept)} inputs unchanged, "
          f"{len(changed)} changed or new against at least one record"
          + (": " + ", ".join(changed[:12]) + (" ..." if len(changed) > 12 else "") if changed else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["record", "restore"])
    parser.add_argument("--level", help="the level whose inputs to record")
    args = parser.parse_args()
    if args.action == "record":
        if not args.level:
            parser.error("record needs --level")
        record(args.level)
    else:
        restore()


if __name__ == "__main__":
    main()
