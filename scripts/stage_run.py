"""Runs one stage of make signoff's chain, or skips it when it has already run on the same inputs.

A stage of the chain changes a database in place (an ECO on the finished variant), or runs a
flow step that make always runs (the flow's do-* targets, the abstracts, sign-off). A chain that
is cut off, or started again from a new checkout, must neither repeat nor double such a stage.
Each stage therefore leaves a stamp, build/stages/STAGE.key, whose key is the hash of

  * the stage's name and command line,
  * the content of its input files (tracked files under each --inputs path),
  * the stamps of the stages it runs after (--after; a stamp holds its stage's key and the time
    of the run that wrote it, so that a stage run again makes those after it run again), and
  * the size and date of files made outside the chain (--after-file, such as a partition's
    routed database, which the flow's make decides by dates).

A stage whose stamp holds its current key is skipped. Otherwise the stamp is removed, each --state
folder is put back as the last stage before it left it (build/stages/state/STAGE/, when that stage
kept the folder), the command runs, and on success the --state folders are kept for the next
stage and the stamp is written. A stage that fails or is cut off leaves no stamp, and starts again
from its predecessor's state on the next run. A stage that only reads a folder names it with
--state as well, so that it reads the folder as the stage before it left it, whatever ran on it
since (a stage taken out of the chain, say).

  stage_run.py STAGE [--after STAGE]... [--after-file PATH]... [--inputs PATH]...
               [--state DIR]... -- COMMAND...
"""

import argparse
import hashlib
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = os.path.join(ROOT, "build", "stages")


def fail(message):
    sys.exit(f"stage_run: {message}")


def tracked_files(path):
    try:
        listed = subprocess.run(["git", "ls-files", "--", path], cwd=ROOT, check=True,
                                capture_output=True, text=True).stdout.split()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot list the tracked files under {path}: {error}")
    if not listed:
        fail(f"no tracked file under {path}")
    return sorted(listed)


def stamp_path(stage):
    return os.path.join(STAGES, f"{stage}.key")


def read_stamp(stage):
    """the stamp's key, and its whole text (the key and the time of the run that wrote it), which the
    stages after it hash: a stage that runs again makes them run again, even on the same key"""
    path = stamp_path(stage)
    if not os.path.isfile(path):
        return None, None
    with open(path) as handle:
        text = handle.read()
    fields = dict(line.split(" ", 1) for line in text.splitlines() if " " in line)
    key = fields.get("key", "")
    if len(key) != 64 or "run" not in fields:
        fail(f"{path}: unreadable stamp")
    return key, text


def stage_key(args):
    digest = hashlib.sha256()
    digest.update(f"stage {args.stage}\n".encode())
    digest.update(("command " + "\0".join(args.command) + "\n").encode())
    for path in args.inputs:
        for name in tracked_files(path):
            with open(os.path.join(ROOT, name), "rb") as handle:
                digest.update(f"input {name} {hashlib.sha256(handle.read()).hexdigest()}\n".encode())
    for stage in args.after:
        key, text = read_stamp(stage)
        if key is None:
            fail(f"{args.stage} runs after {stage}, which has not run")
        digest.update(f"after {stage} {text}\n".encode())
    for path in args.after_file:
        full = os.path.join(ROOT, path)
        if not os.path.isfile(full):
            fail(f"{args.stage} needs {path}, which does not exist")
        status = os.stat(full)
        name = os.path.relpath(full, ROOT)
        digest.update(f"file {name} {status.st_size} {status.st_mtime_ns}\n".encode())
    return digest.hexdigest()


def state_copy(stage, folder):
    return os.path.join(STAGES, "state", stage, folder.strip("/").replace("/", "%"))


def owner_path(folder):
    return os.path.join(STAGES, "state", folder.strip("/").replace("/", "%") + ".owner")


def read_owner(folder):
    path = owner_path(folder)
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return handle.read().strip()


def write_owner(folder, stage):
    path = owner_path(folder)
    if stage is None:
        if os.path.exists(path):
            os.remove(path)
        return
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(stage + "\n")


def rsync(source, target, link_dest=None):
    """target becomes a copy of source; with link_dest, files equal there are hard links to it
    (kept copies are never written in place, so they may share files)"""
    os.makedirs(target, exist_ok=True)
    command = ["rsync", "-a", "--delete"]
    if link_dest:
        command.append(f"--link-dest={os.path.abspath(link_dest)}")
    command += [source.rstrip("/") + "/", target.rstrip("/") + "/"]
    try:
        subprocess.run(command, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot copy {source} to {target}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("stage")
    parser.add_argument("--after", action="append", default=[])
    parser.add_argument("--after-file", action="append", default=[])
    parser.add_argument("--inputs", action="append", default=[])
    parser.add_argument("--state", action="append", default=[])
    argv = sys.argv[1:]
    if "--" not in argv:
        parser.error("no command given (after --)")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    args.command = argv[split + 1:]
    if not args.command:
        parser.error("no command given (after --)")
    folders = [os.path.relpath(os.path.join(ROOT, folder), ROOT) for folder in args.state]
    for folder in folders:
        if folder.startswith(".."):
            fail(f"state folder {folder} lies outside the project")

    # make -n runs recipe lines that name $(MAKE), so this script runs under a dry run too; the
    # command would then run nothing and the stamp would be false
    flags = os.environ.get("MAKEFLAGS", "").split(" ", 1)[0]
    if flags and not flags.startswith("-") and "n" in flags:
        fail(f"{args.stage} not run: make was called with -n (a dry run)")

    key = stage_key(args)
    if read_stamp(args.stage)[0] == key:
        print(f"stage_run: {args.stage} has run on these inputs; skipped", flush=True)
        return

    os.makedirs(STAGES, exist_ok=True)
    if os.path.exists(stamp_path(args.stage)):
        os.remove(stamp_path(args.stage))
    # each state folder as the last stage before this one left it: a folder that the stage before
    # left and nothing has touched since is used as it is, any other is put back from the copy
    # that stage kept
    previous = {}
    for folder in folders:
        kept = [stage for stage in args.after if os.path.isdir(state_copy(stage, folder))]
        if len(kept) > 1:
            fail(f"{folder} is kept by more than one of {', '.join(args.after)}")
        if kept:
            previous[folder] = kept[0]
            if read_owner(folder) != kept[0]:
                print(f"stage_run: {folder} put back as {kept[0]} left it", flush=True)
                write_owner(folder, None)
                rsync(state_copy(kept[0], folder), os.path.join(ROOT, folder))
        write_owner(folder, None)

    print(f"stage_run: {args.stage}: {' '.join(args.command)}", flush=True)
    result = subprocess.run(args.command, cwd=ROOT)
    if result.returncode != 0:
        fail(f"{args.stage} failed (exit {result.returncode})")

    for folder in folders:
        full = os.path.join(ROOT, folder)
        if not os.path.isdir(full):
            fail(f"{args.stage} left no folder {folder}")
        link = state_copy(previous[folder], folder) if folder in previous else None
        rsync(full, state_copy(args.stage, folder), link)
        write_owner(folder, args.stage)
    with open(stamp_path(args.stage), "w") as handle:
        handle.write(f"key {key}\nrun {time.time_ns()}\n")
    print(f"stage_run: {args.stage} done", flush=True)


if __name__ == "__main__":
    main()
